# Tool commands for the surviving mutants

# Synthesize a survivor's patched copy in its folder, with the constraints
# beside its RTL: $(call MUTANT_SYNTHESIZE,COPY)
MUTANT_SYNTHESIZE = rm -rf $(1)/constraints && cp -r constraints $(1)/constraints && \
	$(call SYNTHESIZE_COPY,$(1))

# Compare a survivor's synthesized copy with the RTL from both resets held
# for MUTANT_RESET_CYCLES ticks, on the inputs and outputs of the block:
# $(call MUTANT_EQUIVALENCE,COPY,FOLDER). The RTL is the golden, the copy's
# netlist the candidate, and both designs' registers are free. Only exit
# status 0 is a proof.
MUTANT_RESET_CYCLES ?= 4
MUTANT_BUDGET ?= 840
MUTANT_CONSTANTS ?= scan_en: 0
MUTANT_CLOCK_GATES ?= as_cells
define MUTANT_EQUIVALENCE
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTHESIS_EXE) ref --top $(DESIGN_TOP) -G NUM_LANES=3 $(addprefix --lib ,$(SLOW_LIBERTY)) --threads $(THREADS) \
	--remove-port scan_out --findings $(2)/in/reference.found -o $(2)/in/reference.v $(RTL_SOURCES)
perl -0777 -pe 's/(module\s+$(DESIGN_TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	$(1)/synth/$(DESIGN_TOP).v > $(2)/in/netlist.v
cp -r $(1)/synth/stages $(2)/in/stages
sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|" -e 's|@BUDGET@|$(MUTANT_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
	-e 's|@RESET_CYCLES@|$(MUTANT_RESET_CYCLES)|' -e 's|@CONSTANTS@|$(MUTANT_CONSTANTS)|' -e 's|@CLOCK_GATES@|$(MUTANT_CLOCK_GATES)|' \
	tools/mutant_equivalence.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && $(EQUIVALENCE_EXE) --config job.yaml
endef
