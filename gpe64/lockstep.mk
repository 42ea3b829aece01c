# Lockstep of the 64-law derivative against release 1.4

# Release 1.4's RTL comes from its commit with its CLIP patch applied. The
# derivative's RTL is taken from its copy as it stands, so that a fault
# planted in the copy stays in place; gpe64-lockstep makes the copy first.
GPE64_LOCKSTEP_COMMIT ?= 29d5c77
GPE64_LOCKSTEP_SCENARIOS ?= workload random stall resets ring
GPE64_LOCKSTEP_DIR = $(CHECKS_DIR)/lockstep_gpe64
GPE64_LOCKSTEP_MODELS = $(MEMORY_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: check-lockstep-gpe64 gpe64-lockstep

gpe64-lockstep: gpe64-copy
	@$(MAKE) --no-print-directory check-lockstep-gpe64

# One simulation thread for each scenario, run one after another
check-lockstep-gpe64: SIMULATION_THREADS = 1
check-lockstep-gpe64:
	@test -f $(GPE64_COPY)/configured || { echo "LOCKSTEP FAIL no derivative copy in $(GPE64_COPY); run make gpe64-copy"; exit 1; }
	@for source in $(GPE64_RTL); do \
	  test -f $$source || { echo "LOCKSTEP FAIL no derivative source $$source"; exit 1; }; \
	done
	@sh tests/lockstep64/reference_rtl.sh $(GPE64_LOCKSTEP_COMMIT) $(GPE64_LOCKSTEP_DIR)/reference $(LOCKSTEP_REPAIRS)
	@$(call SIMULATION_FILES,$(GPE64_LOCKSTEP_DIR)/lockstep.f,$(GPE64_RTL) $(GPE64_LOCKSTEP_MODELS) \
	  $$(cat $(GPE64_LOCKSTEP_DIR)/reference/files.txt),tests/lockstep64/lockstep64_tb.sv)
	@for scenario in $(GPE64_LOCKSTEP_SCENARIOS); do \
	  echo "Lockstep of the derivative against release 1.4, scenario $$scenario, seed $(LOCKSTEP_SEED)"; \
	  start=$$(date +%s); \
	  $(call SIMULATE,$(GPE64_LOCKSTEP_DIR)/lockstep.f,lockstep64_tb,$(LOCKSTEP_SEED),$(GPE64_LOCKSTEP_DIR)/$$scenario.log,LOCKSTEP PASS,+scenario=$$scenario) \
	    || { grep -m1 '^LOCKSTEP FAIL' $(GPE64_LOCKSTEP_DIR)/$$scenario.log >/dev/null || \
	           echo "LOCKSTEP FAIL $$scenario: the simulation ended without a verdict"; \
	         echo "LOCKSTEP FAIL scenario $$scenario, see $(GPE64_LOCKSTEP_DIR)/$$scenario.log"; exit 1; }; \
	  echo "Scenario $$scenario passed in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "LOCKSTEP PASS $(words $(GPE64_LOCKSTEP_SCENARIOS)) scenarios of the derivative against release 1.4"
