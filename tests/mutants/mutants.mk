# Surviving mutants of the sign-off draw

MUTANTS_DIR ?= build/mutants
MUTANT_NUMBERS := 15 24 26 104
MUTANT_TESTS ?= held_clock_resets
MUTANT_SEED ?= 1

.PHONY: check-mutants check-mutants-rtl check-mutant-proofs check-mutant-proof-faults

# Copy the RTL with one survivor's patch applied
$(MUTANTS_DIR)/%/patched: tests/mutants/survivor%.patch $(RTL_SOURCES)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@cd $(@D) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$< || { echo "MUTANT-TEST FAIL $< does not apply"; exit 1; }
	@touch $@

# Run tests of the testbench on a list of sources: $(call MUTANT_BENCH,NAME,SOURCES)
MUTANT_BENCH = $(call SIMULATION_FILES,$(MUTANTS_DIR)/$(1)/bench.f,$(2),tb/gpe_tb_pkg.sv tb/maitland_gpe_tb.sv,tb) && \
	for test in $(MUTANT_TESTS); do \
	  echo "Test $$test on $(1), seed $(MUTANT_SEED)"; \
	  $(call SIMULATE,$(MUTANTS_DIR)/$(1)/bench.f,maitland_gpe_tb,$(MUTANT_SEED),$(MUTANTS_DIR)/$(1)/$$test.log,BENCH PASS,+test=$$test +period_ns=$(CORE_PERIOD_NS)) \
	    || { echo "Test $$test failed on $(1)"; exit 1; }; \
	done

# The tests pass on the RTL
check-mutants-rtl:
	@( $(call MUTANT_BENCH,rtl,$(RTL_SOURCES)) ) || { echo "MUTANT-TEST FAIL the RTL fails $(MUTANT_TESTS)"; exit 1; }
	@echo "MUTANT-TEST PASS $(MUTANT_TESTS) on the RTL"

# Each survivor that reaches the ports fails one of the tests
CAUGHT_MUTANTS := 15 26

$(addprefix check-mutant-,$(MUTANT_NUMBERS)): check-mutant-%: $(MUTANTS_DIR)/%/patched
	@if ( $(call MUTANT_BENCH,$*,$(sort $(wildcard $(MUTANTS_DIR)/$*/rtl/*.sv))) ); then \
	  echo "MUTANT-TEST FAIL survivor $* passes $(MUTANT_TESTS)"; exit 1; \
	else \
	  echo "MUTANT-TEST PASS survivor $* caught"; \
	fi

check-mutants: check-mutants-rtl $(addprefix check-mutant-,$(CAUGHT_MUTANTS))

# Proofs that survivors 24 and 104 change no port, on the RTL
# The divider's concurrent assertion is dropped from the copy, because the
# formal front end does not read it. Each proof has planted faults that must
# end in a counterexample.
MUTANT_PROOFS := sideband_gate record_interp
MUTANT_PROOF_FAULTS := sideband_gate:pipeline_enable_without_tcg record_interp:slots_reload_on_offer \
	record_interp:grant_without_offer
MUTANT_PROOF_DIR = $(MUTANTS_DIR)/proofs

# Run one proof on a copy of the RTL with an optional patch: $(call MUTANT_PROOF,FOLDER,PROOF,PATCH)
MUTANT_PROOF = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(RTL_SOURCES) $(1)/rtl/ && \
	$(if $(3),( cd $(1) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(3) ) &&) \
	sed -i '/^[[:space:]]*assert property/d' $(1)/rtl/*.sv && \
	cp $(addprefix tests/mutants/formal/,memory_boxes.v clock_gate_cell.v $(2).sv) $(1)/ && \
	sed 's|@RTL@|rtl|' tests/mutants/formal/$(2).sby > $(1)/$(2).sby && \
	( cd $(1) && sby -f $(2).sby > $(2).log 2>&1 ); \
	tail -1 $(1)/$(2).log

check-mutant-proofs:
	@for proof in $(MUTANT_PROOFS); do \
	  echo "Proof $$proof on the RTL"; \
	  $(call MUTANT_PROOF,$(MUTANT_PROOF_DIR)/$$proof,$$proof); \
	  grep -q 'DONE (PASS' $(MUTANT_PROOF_DIR)/$$proof/$$proof.log || { echo "MUTANT-PROOF FAIL $$proof"; exit 1; }; \
	done
	@echo "MUTANT-PROOF PASS $(MUTANT_PROOFS)"

check-mutant-proof-faults:
	@for item in $(MUTANT_PROOF_FAULTS); do \
	  proof=$${item%%:*}; fault=$${item#*:}; \
	  echo "Proof $$proof with the planted fault $$fault"; \
	  $(call MUTANT_PROOF,$(MUTANT_PROOF_DIR)/$$fault,$$proof,tests/mutants/formal/$$fault.patch); \
	  grep -q 'DONE (FAIL' $(MUTANT_PROOF_DIR)/$$fault/$$proof.log || { echo "MUTANT-PROOF FAIL $$fault was not found"; exit 1; }; \
	done
	@echo "MUTANT-PROOF PASS every planted fault found"

# Equivalence of a survivor's synthesized copy with the RTL at the block's ports
$(MUTANTS_DIR)/%/synth/$(DESIGN_TOP).v: $(MUTANTS_DIR)/%/patched
	@$(if $(value MUTANT_SYNTHESIZE),,echo "MUTANT-PROOF FAIL no synthesis command for the copies"; exit 1)
	@$(call MUTANT_SYNTHESIZE,$(MUTANTS_DIR)/$*)

.PHONY: $(addprefix prove-mutant-,$(MUTANT_NUMBERS))

$(addprefix prove-mutant-,$(MUTANT_NUMBERS)): prove-mutant-%: $(MUTANTS_DIR)/%/synth/$(DESIGN_TOP).v
	@$(if $(value MUTANT_EQUIVALENCE),,echo "MUTANT-PROOF FAIL no equivalence command"; exit 1)
	$(call MUTANT_EQUIVALENCE,$(MUTANTS_DIR)/$*,$(MUTANTS_DIR)/$*/equivalence)
