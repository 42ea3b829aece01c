# Bench of Maitland-GPE-64

GPE64_CONFIG := signoff/maitland_gpe64.toml

.PHONY: gpe64-model-test gpe64-bench gpe64-clip-meeting gpe64-ci check-unmapped-base

# Reference model of the copy at both law counts, and the copy's cases against
# their generator
gpe64-model-test: $(GPE64_COPY)/configured
	cd $(GPE64_COPY) && $(PYTHON) model/test_model.py
	cd $(GPE64_COPY) && rm -rf cases_check && $(PYTHON) model/make_cases.py --directory cases_check
	diff -r $(GPE64_COPY)/cases_check $(GPE64_COPY)/tests/cases

# Testbench on the copy with coverage and mutants, through the sign-off command
gpe64-bench: $(GPE64_COPY)/configured
	$(SIGNOFF) run $(GPE64_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-gpe64-ci

# Judge a CLIP event in the cycle of its clearing write on the copy, with the
# probe testbench of the CLIP change, on the RTL only. It runs on the copy as
# it stands, so that a fault planted in it stays in place.
GPE64_MEETING_DIR = $(CHECKS_DIR)/gpe64_clip_meeting
GPE64_PROBE_BENCH = $(addprefix $(GPE64_COPY)/tb/,gpe_tb_pkg.sv maitland_gpe_tb.sv maitland_gpe_probe_tb.sv)

gpe64-clip-meeting: MEMORIES = $(GPE64_MEMORIES)
gpe64-clip-meeting:
	@test -f $(GPE64_COPY)/configured || { echo "BENCH FAIL: clip_meeting no derivative copy in $(GPE64_COPY); run make gpe64-copy"; exit 1; }
	@$(call SIMULATION_FILES,$(GPE64_MEETING_DIR)/rtl.f,$(GPE64_RTL),$(GPE64_PROBE_BENCH),$(GPE64_COPY)/tb)
	@$(call SIMULATE,$(GPE64_MEETING_DIR)/rtl.f,maitland_gpe_probe_tb,1,$(GPE64_MEETING_DIR)/clip_meeting.log,BENCH PASS,+test=clip_meeting +period_ns=$(CORE_PERIOD_NS))

# Checks of the derivative's function that run on every landing
gpe64-ci: gpe64-model-test gpe64-bench
	@$(MAKE) --no-print-directory gpe64-clip-meeting

# Run the testbench's ring test on the 32-law RTL in the simulator. Its
# unmapped reads of the 32-law map are judged here by a planted fault of the
# 32-law decoder, which the derivative's bench cannot see.
UNMAPPED_BASE_DIR = $(CHECKS_DIR)/unmapped_base

check-unmapped-base:
	@$(call SIMULATION_FILES,$(UNMAPPED_BASE_DIR)/rtl.f,$(RTL_SOURCES),tb/gpe_tb_pkg.sv tb/maitland_gpe_tb.sv,tb)
	@$(call SIMULATE,$(UNMAPPED_BASE_DIR)/rtl.f,maitland_gpe_tb,1,$(UNMAPPED_BASE_DIR)/ring.log,BENCH PASS,+test=ring +period_ns=$(CORE_PERIOD_NS))
