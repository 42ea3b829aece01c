# Maitland-GPE build

.DEFAULT_GOAL := test

include flow/flow.mk
include tools/checks.mk
include signoff/checks/checks.mk
include tests/clip_meeting/clip_meeting.mk
include tests/mutants/mutants.mk
include tools/mutants.mk
include gpe64/gpe64.mk
include gpe64/bench.mk
include gpe64/lockstep.mk
include gpe64/flow.mk
include gpe64/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/maitland_gpe.toml
PYTHON ?= python3
STAMPS := build/stamps

# The functional clock period, as design.json gives it to the testbench
CORE_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk_core'))")
ifeq ($(CORE_PERIOD_NS),)
$(error the clk_core period can't be read from design.json)
endif

.PHONY: test model-test cases bench ci-signoff synth equivalence early signoff FORCE

# Stamp the content of a stage's inputs, so that a fresh checkout with an old
# build folder redoes only the stages whose inputs really changed
$(STAMPS)/synthesis.sha: FORCE
	@mkdir -p $(@D)
	@cat $(RTL_SOURCES) constraints/func.sdc tools/synthesis.tcl tools/tools.mk | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Synthesis, named by its full path as the layout flow names it
SYNTH_TARGET := $(abspath $(SYNTH_NETLIST))

synth: $(SYNTH_TARGET)

$(SYNTH_TARGET): $(STAMPS)/synthesis.sha
	$(SYNTHESIZE)

# Equivalence of the synthesized netlist with the RTL
equivalence: $(SYNTH_TARGET)
	$(call EQUIVALENCE,$(SYNTH_NETLIST),build/equiv)

# Reference model self-test, and the committed cases against their generator
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/hilbert_design.py
	$(PYTHON) model/make_cases.py --directory build/cases
	diff -r build/cases tests/cases

cases:
	$(PYTHON) model/make_cases.py

# Testbench on the RTL, with coverage and mutants, through the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Constraints and placement of the placed design, before routing
early: $(RESULTS)/3_3_place_gp.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $<

# Checks that run on every landing
test: model-test ci-signoff ci-place equivalence check-clip-meeting-strobe check-clip-meeting-netlist early check-lockstep check-lockstep-repairs check-clip-meeting gpe64-ci gpe64-lockstep gpe64-ci-place gpe64-equivalence gpe64-early

# Every level from a clean checkout to GDS, the sign-off command and the own
# checks: maitland_gpe, then maitland_gpe64
signoff: $(BASE_FINAL)/6_final.gds views $(RESULTS)/3_3_place_gp.def
	$(MAKE) own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG)
	$(MAKE) gpe64-signoff
