# Tool commands of the copies of the sources

# Synthesize a patched copy of the sources with the project's script, from the
# copy's own folder, into its synth/ folder: $(call SYNTHESIZE_COPY,FOLDER)
# keeps the better of both builds, $(call SYNTHESIZE_COPY,FOLDER,high) the
# high-effort build alone. The exit status is kept across the tee.
SYNTHESIZE_COPY = mkdir -p $(1)/synth && \
	{ cd $(1) && $(SYNTHESIS_EXE) $(abspath tools/synthesis.tcl) synth $(THREADS) $(DESIGN_TOP) "$(MEMORIES)" $(2) 2>&1; \
	  echo $$? > $(abspath $(1))/synth/synthesis.status; } | tee $(1)/synth/synthesis.log && \
	exit $$(cat $(1)/synth/synthesis.status)
