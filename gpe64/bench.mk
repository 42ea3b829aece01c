# Bench of Maitland-GPE-64

GPE64_CONFIG := signoff/maitland_gpe64.toml

.PHONY: gpe64-model-test gpe64-bench gpe64-ci check-unmapped-base

# Reference model of the copy at both law counts, and the copy's cases against
# their generator
gpe64-model-test: $(GPE64_COPY)/configured
	cd $(GPE64_COPY) && $(PYTHON) model/test_model.py
	cd $(GPE64_COPY) && rm -rf cases_check && $(PYTHON) model/make_cases.py --directory cases_check
	diff -r $(GPE64_COPY)/cases_check $(GPE64_COPY)/tests/cases

# Testbench on the copy with coverage and mutants, through the sign-off command
gpe64-bench: $(GPE64_COPY)/configured
	$(SIGNOFF) run $(GPE64_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-gpe64-ci

# Checks of the derivative's function that run on every landing
gpe64-ci: gpe64-model-test gpe64-bench

# Run the testbench's ring test on the 32-law RTL in the simulator. Its
# unmapped reads of the 32-law map are judged here by a planted fault of the
# 32-law decoder, which the derivative's bench cannot see.
UNMAPPED_BASE_DIR = $(CHECKS_DIR)/unmapped_base

check-unmapped-base:
	@$(call SIMULATION_FILES,$(UNMAPPED_BASE_DIR)/rtl.f,$(RTL_SOURCES),tb/gpe_tb_pkg.sv tb/maitland_gpe_tb.sv,tb)
	@$(call SIMULATE,$(UNMAPPED_BASE_DIR)/rtl.f,maitland_gpe_tb,1,$(UNMAPPED_BASE_DIR)/ring.log,BENCH PASS,+test=ring +period_ns=$(CORE_PERIOD_NS))
