# Trial ECO of a spare clock gate on the routed layout

include Makefile

# The spare clock gate to turn on, by its suffix: BAND (band 0 to 2 from
# the south) where each band has one gate, as in release 1.6, or BAND_PART
# (part 0 west and 1 east) where it has two. The way: gate moves the gate's
# GATE pin onto the nearest island tie-high, tie onto the gate's own high
# tie where the layout puts that beside it, and hold moves the D of the
# gate's hold flop to its high tie, which fails the proof. TRIAL_CHANGE=none maps no change and
# only turns the gate on. Nothing here is released. The flow variants are
# trial_gate, trial and trial_hold for the change turned on by gate, tie and
# hold, and trial_on_GATE for a gate turned on alone; the patched copy goes
# to build/trial, the checks to build/checks_VARIANT and the power runs to
# build/signoff-trial*.
TRIAL_SCRIPTS := $(PROJECT_DIR)/eco/trial
TRIAL_GATES ?= 0 1 2
TRIAL_BAND ?= 1
TRIAL_ENABLE ?= gate
TRIAL_CHANGE ?= flag
ifeq ($(shell echo '$(TRIAL_BAND)' | grep -xE '[0-9]+(_[0-9]+)?'),)
$(error TRIAL_BAND is $(TRIAL_BAND), not the suffix of a spare clock gate, such as 1 or 1_0)
endif
ifeq ($(filter $(TRIAL_ENABLE),tie gate hold),)
$(error TRIAL_ENABLE is $(TRIAL_ENABLE), not tie, gate or hold)
endif
ifeq ($(filter $(TRIAL_CHANGE),flag none),)
$(error TRIAL_CHANGE is $(TRIAL_CHANGE), not flag or none)
endif
TRIAL_VARIANT ?= $(if $(filter none,$(TRIAL_CHANGE)),trial_on_$(TRIAL_BAND),$(if $(filter tie,$(TRIAL_ENABLE)),trial,trial_$(TRIAL_ENABLE)))
TRIAL_SETTINGS := gate $(TRIAL_BAND) enable $(TRIAL_ENABLE) change $(TRIAL_CHANGE)

# The start and its MD5, release 1.6's final database. Every target stops
# on any other unless TRIAL_START_MD5 names it.
TRIAL_START ?= $(BASE_FINAL)/6_final.odb
TRIAL_START_MD5 ?= 62ee46f9361412ab9b035f8466012f62
TRIAL_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/maitland_gpe/$(TRIAL_VARIANT)
TRIAL_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/maitland_gpe/$(TRIAL_VARIANT)
TRIAL_CHECKS := build/checks_$(TRIAL_VARIANT)
TRIAL_HANDOFF := $(TRIAL_CHECKS)/handoff
TRIAL_FINAL_FILES := $(addprefix $(TRIAL_RESULTS)/6_final.,gds def v odb spef)

# Four threads for every step
THREADS := 4
NUM_CORES := 4

# Run a script of the trial in its flow variant: $(call TRIAL_RUN,SCRIPT,LOG,VARIABLES)
TRIAL_RUN = $(LAYOUT) run RUN_SCRIPT=$(TRIAL_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2) FLOW_VARIANT=$(TRIAL_VARIANT) \
	NUM_CORES=$(NUM_CORES) TRIAL_BAND=$(TRIAL_BAND) TRIAL_ENABLE=$(TRIAL_ENABLE) TRIAL_CHANGE=$(TRIAL_CHANGE) $(3)

# Run a rule of the base on the trial's layout. The trial's final files are
# marked old, so that those rules never remake them.
TRIAL_ON_LAYOUT = $(MAKE) --no-print-directory FINAL_VARIANT=$(TRIAL_VARIANT) HANDOFF=$(abspath $(TRIAL_HANDOFF)) \
	CHECKS_DIR=$(TRIAL_CHECKS) NUM_CORES=$(NUM_CORES) THREADS=$(THREADS) $(addprefix -o ,$(TRIAL_FINAL_FILES))

.PHONY: trial trial-copy trial-synth trial-eco trial-compare trial-spef trial-timing trial-paths trial-scan \
	trial-clocks trial-equivalence trial-equivalence-tied trial-power trial-power-start trial-power-rows trial-spares \
	trial-start trial-gates

# Patched copy of the RTL and its synthesis
TRIAL_COPY := build/trial
TRIAL_PATCH := $(TRIAL_SCRIPTS)/rtl.patch
TRIAL_RTL := $(patsubst rtl/%,$(TRIAL_COPY)/rtl/%,$(RTL_SOURCES))
TRIAL_NETLIST := $(TRIAL_COPY)/synth/maitland_gpe.v

trial-copy: $(TRIAL_COPY)/patched
trial-synth: $(TRIAL_NETLIST)

$(TRIAL_COPY)/patched: $(TRIAL_PATCH) $(RTL_SOURCES) $(wildcard constraints/*.sdc)
	rm -rf $(TRIAL_COPY)/rtl $(TRIAL_COPY)/constraints $@
	mkdir -p $(TRIAL_COPY)
	cp -r rtl constraints $(TRIAL_COPY)/
	patch -d $(TRIAL_COPY) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(TRIAL_PATCH)
	touch $@

# Synthesis leaves an unchanged netlist with its old time, so the netlist is
# touched to mark the run
$(TRIAL_NETLIST): $(TRIAL_COPY)/patched tools/synthesis.tcl tools/eco.mk
	$(call SYNTHESIZE_COPY,$(TRIAL_COPY))
	touch $@

# The ECO stage: map the change onto spares under the gate, turn the gate
# on, route the changed nets alone, time and repair them, and write the fill
# stage of the variant, from which the stock steps make its final database,
# DEF, netlist, parasitics and GDS. The start's MD5 is kept beside them.
TRIAL_STAGE := $(addprefix $(TRIAL_SCRIPTS)/,eco.tcl netlist.tcl map.tcl paths.tcl route.tcl) \
	$(addprefix $(PROJECT_DIR)/flow/,global_route_reports.tcl cut_resistance.tcl scale_spef.tcl)

# The start is no prerequisite, so that the stage never starts the layout
# flow. Its MD5 stands in for it, and the stage stops on any other start
# than the one named. The settings are kept beside it, so that a change of
# gate or way runs the stage again.
$(TRIAL_RESULTS)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(TRIAL_SETTINGS)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(TRIAL_RESULTS)/start.md5: FORCE
	@test -f $(TRIAL_START) || { echo "TRIAL FAIL no start database at $(TRIAL_START)"; exit 1; }
	@sum=$$(md5sum < $(TRIAL_START) | cut -c1-32); test "$$sum" = "$(TRIAL_START_MD5)" || \
	  { echo "TRIAL FAIL $(TRIAL_START) has MD5 $$sum, not $(TRIAL_START_MD5); name it in TRIAL_START_MD5 to run on it"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(TRIAL_START) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(TRIAL_RESULTS)/6_1_fill.odb: $(TRIAL_RESULTS)/start.md5 $(TRIAL_RESULTS)/settings.txt $(TRIAL_STAGE)
	$(call TRIAL_RUN,eco.tcl,trial_eco,ECO_ODB=$(TRIAL_START) SPEF_SCALES="$(SPEF_SCALES)")

$(TRIAL_RESULTS)/6_final.gds: $(TRIAL_RESULTS)/6_1_fill.odb
	cp $(TRIAL_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_final.sdc
	$(LAYOUT) FLOW_VARIANT=$(TRIAL_VARIANT) NUM_CORES=$(NUM_CORES) do-6_report do-gds

$(TRIAL_RESULTS)/6_final.odb $(TRIAL_RESULTS)/6_final.def $(TRIAL_RESULTS)/6_final.v $(TRIAL_RESULTS)/6_final.spef: \
		$(TRIAL_RESULTS)/6_final.gds
	@test -f $@

trial-eco: $(TRIAL_RESULTS)/6_final.gds

# Fail when the stage has not run, or ran with other settings or on another
# start than the named one, or when the start has changed since
trial-start:
	@test -f $(TRIAL_RESULTS)/start.md5 -a -f $(TRIAL_RESULTS)/6_final.odb || { echo "TRIAL FAIL the stage has not run"; exit 1; }
	@test "$$(cat $(TRIAL_RESULTS)/settings.txt 2>/dev/null)" = "$(TRIAL_SETTINGS)" || \
	  { echo "TRIAL FAIL the stage of $(TRIAL_VARIANT) ran with other settings than $(TRIAL_SETTINGS)"; exit 1; }
	@test $(TRIAL_RESULTS)/6_final.odb -nt $(TRIAL_RESULTS)/start.md5 || { echo "TRIAL FAIL the stage is older than its start"; exit 1; }
	@test "$$(cut -c1-32 $(TRIAL_RESULTS)/start.md5)" = "$(TRIAL_START_MD5)" || \
	  { echo "TRIAL FAIL the stage ran on $$(cut -c1-32 $(TRIAL_RESULTS)/start.md5), not on $(TRIAL_START_MD5)"; exit 1; }
	@md5sum --status -c $(TRIAL_RESULTS)/start.md5 || \
	  { echo "TRIAL FAIL $(TRIAL_START) is no longer the start of the trial: make -f eco/trial/trial.mk trial"; exit 1; }
	@echo "Trial $(TRIAL_VARIANT): start $$(cut -c1-8 $(TRIAL_RESULTS)/start.md5), final $$(md5sum < $(TRIAL_RESULTS)/6_final.odb | cut -c1-8)"

# Compare the trial's final layout with its start: every cell in place, every
# net but the rerouted ones wired as built, only the listed keep-outs gone
TRIAL_KEEPOUT_LIST ?= $(TRIAL_RESULTS)/removed_keepouts.txt

trial-compare: trial-start
	$(call TRIAL_RUN,compare.tcl,compare_start,COMPARE_SIDE=start COMPARE_ODB=$(TRIAL_START) \
		COMPARE_RECORD=$(TRIAL_REPORTS)/layout_record.txt)
	$(call TRIAL_RUN,compare.tcl,compare_final,COMPARE_SIDE=final COMPARE_ODB=$(TRIAL_RESULTS)/6_final.odb \
		COMPARE_START=$(TRIAL_START) COMPARE_RECORD=$(TRIAL_REPORTS)/layout_record.txt \
		COMPARE_NETS=$(TRIAL_RESULTS)/rerouted_nets.txt COMPARE_KEEPOUTS=$(TRIAL_KEEPOUT_LIST) \
		COMPARE_REPORT=$(TRIAL_REPORTS)/layout_comparison.txt)

# Corner parasitics of the trial, as the hand-off views extract them
trial-spef: trial-start
	rm -f $(TRIAL_HANDOFF)/maitland_gpe_slow.spef $(TRIAL_HANDOFF)/maitland_gpe_fast.spef
	$(TRIAL_ON_LAYOUT) spef

# Whole-design timing of the trial in each mode at each corner, on its
# extracted parasitics, one session each
trial-timing: trial-start
	$(TRIAL_ON_LAYOUT) timing-final

# The change's path groups, the gate's enable and every clock pin's slew at
# each corner in each mode, the start's against the trial's
TRIAL_TIMING_DIR := $(TRIAL_CHECKS)/timing
TRIAL_TIMING = $(call TRIAL_RUN,timing.tcl,timing_$(1)_$(2)_$(3),TIMING_ODB=$(4) TIMING_LABEL=$(1) CORNERS=$(3) \
	TIMING_SDC=$(PROJECT_DIR)/constraints/$(2).sdc TIMING_DIR=$(abspath $(TRIAL_TIMING_DIR)) SPEF_RULES=$(SPEF_RULES) \
	SPEF_SCALES="$(SPEF_SCALES)" $(5))

trial-paths: trial-start $(TRIAL_SCRIPTS)/timing.tcl $(TRIAL_SCRIPTS)/paths.tcl
	mkdir -p $(TRIAL_TIMING_DIR)
	$(foreach mode,func shift,$(foreach corner,slow fast, \
		$(call TRIAL_TIMING,start,$(mode),$(corner),$(TRIAL_START)) && \
		$(call TRIAL_TIMING,trial,$(mode),$(corner),$(TRIAL_RESULTS)/6_final.odb, \
			TIMING_GATES=$(TRIAL_RESULTS)/spares_used.txt \
			TIMING_BASE_SLEWS=$(abspath $(TRIAL_TIMING_DIR))/start_$(mode)_$(corner)_clock_slews.txt) &&)) true

# Scan shift through the eight chains of the trial's netlist
trial-scan: trial-start
	$(TRIAL_ON_LAYOUT) check-scan SCAN_NETLIST=$(TRIAL_RESULTS)/6_final.v

# Clock report of the trial's layout on its own corner parasitics, which
# are written again when they are older than the layout
trial-clocks: trial-start
	@test $(TRIAL_HANDOFF)/maitland_gpe_slow.spef -nt $(TRIAL_RESULTS)/6_final.odb -a \
	  $(TRIAL_HANDOFF)/maitland_gpe_fast.spef -nt $(TRIAL_RESULTS)/6_final.odb || $(MAKE) -f eco/trial/trial.mk trial-spef
	$(TRIAL_ON_LAYOUT) check-clocks-final

# Spare check of the trial's layout against the list written when the
# spares were inserted. It is expected to fail on the gate that the trial
# turned on and the spares that it used.
trial-spares: trial-start
	$(TRIAL_ON_LAYOUT) check-spares SPARES_ODB=$(TRIAL_RESULTS)/6_final.odb

# Prove the trial's final netlist equal to the patched RTL. The spare
# flip-flop that holds the flag is renamed in a copy of the netlist to the
# name that synthesis gives the RTL's register, which pairs them for the
# checker and changes no function.
TRIAL_EQUIVALENCE_NETLIST := $(TRIAL_CHECKS)/equivalence_netlist.v

trial-equivalence: RTL_SOURCES = $(TRIAL_RTL)
trial-equivalence: SYNTH_DIR = $(TRIAL_COPY)/synth
trial-equivalence: trial-start $(TRIAL_NETLIST)
	@test "$(TRIAL_CHANGE)" = flag || { echo "TRIAL FAIL variant $(TRIAL_VARIANT) maps no change to prove"; exit 1; }
	mkdir -p $(TRIAL_CHECKS)
	cp $(TRIAL_RESULTS)/6_final.v $(TRIAL_EQUIVALENCE_NETLIST)
	@cell=$$(awk '$$1 == "gate" && $$2 == "input_full" {print $$3}' $(TRIAL_RESULTS)/spares_used.txt); \
	  test -n "$$cell" || { echo "no cell holds the flag in $(TRIAL_RESULTS)/spares_used.txt"; exit 1; }; \
	  grep -qF 'u_core_bridge.input_full$$_DFF_PP0_ ' $(TRIAL_NETLIST) || \
	    { echo 'the patched copy has no register u_core_bridge.input_full$$_DFF_PP0_'; exit 1; }; \
	  CELL=$$cell perl -pi -e 's/^(\s*sg13g2_sdfrbpq_\d+\s+)\Q$$ENV{CELL}\E(\s+\()/$$1\\u_core_bridge.input_full\$$_DFF_PP0_ $$2/' \
	    $(TRIAL_EQUIVALENCE_NETLIST); \
	  grep -qF 'input_full$$_DFF_PP0_ ' $(TRIAL_EQUIVALENCE_NETLIST) || { echo "$$cell was not renamed"; exit 1; }; \
	  echo "Renamed $$cell to the register of the patched RTL, u_core_bridge.input_full"
	$(call EQUIVALENCE,$(TRIAL_EQUIVALENCE_NETLIST),$(TRIAL_CHECKS)/equivalence)

# The same proof on a copy whose gate has its GATE pin tied high, in place
# of the hold flop's output. On the variant trial_hold it tells whether the
# hold flop, which no reset sets, is what the proof lacks.
TRIAL_TIED_NETLIST := $(TRIAL_CHECKS)/equivalence_tied_netlist.v

trial-equivalence-tied: RTL_SOURCES = $(TRIAL_RTL)
trial-equivalence-tied: SYNTH_DIR = $(TRIAL_COPY)/synth
trial-equivalence-tied: trial-start $(TRIAL_NETLIST)
	@test -f $(TRIAL_EQUIVALENCE_NETLIST) -a $(TRIAL_EQUIVALENCE_NETLIST) -nt $(TRIAL_RESULTS)/6_final.v || \
	  { echo "no renamed netlist of this stage; run make -f eco/trial/trial.mk trial-equivalence"; exit 1; }
	perl -pe 's/^(\s*sg13g2_slgcp_\d+\s+spare_clock_gate_$(TRIAL_BAND)\s+\(\.GATE\()[^)]*\)/$${1}1'"'"'b1)/' \
	  $(TRIAL_EQUIVALENCE_NETLIST) > $(TRIAL_TIED_NETLIST)
	@grep -q "spare_clock_gate_$(TRIAL_BAND) (.GATE(1'b1)" $(TRIAL_TIED_NETLIST) || \
	  { echo "the GATE pin of spare_clock_gate_$(TRIAL_BAND) was not tied high"; exit 1; }
	$(call EQUIVALENCE,$(TRIAL_TIED_NETLIST),$(TRIAL_CHECKS)/equivalence_tied)

# Workload power by the sign-off command's power check, from a scratch
# configuration: the base's, with the locked limits, the given files and
# none of its planted faults. The start is measured the same way, for the
# cost of the gate: $(call POWER_CONFIG,FILE,NAME,SYNTH,LAYOUT FOLDER)
POWER_CONFIG = mkdir -p $(dir $(1)) && \
	{ echo '\# Scratch configuration of the trial ECO, written by make -f eco/trial/trial.mk'; \
	  echo 'name = "$(2)"'; \
	  sed -n '/^\[/q;p' $(SIGNOFF_CONFIG); \
	  echo '[files]'; \
	  echo 'synth = "$(3)"'; \
	  echo 'def = "$(4)/6_final.def"'; \
	  echo 'gds = "$(4)/6_final.gds"'; \
	  echo; \
	  sed -e '1,/^\[files\]/d' $(SIGNOFF_CONFIG) | sed -e '1,/^$$/d' -e '/^\#/d' -e '/^\[\[fault\]\]/,/^$$/d'; } > $(1) && \
	$(SIGNOFF) validate $(1)

# The power runs, each judged against the specification's limit, which the
# locked limits give as the goal on power_mw
POWER_LIMITS := signoff/maitland_gpe.limits.toml
POWER_LIMIT = $(PYTHON) $(TRIAL_SCRIPTS)/power_limit.py --limits $(POWER_LIMITS) $(1)

TRIAL_POWER_CONFIG := $(TRIAL_CHECKS)/maitland_gpe_trial.toml
TRIAL_POWER_DIR := build/signoff-$(TRIAL_VARIANT)-power
START_POWER_CONFIG := $(TRIAL_CHECKS)/maitland_gpe_start.toml
START_POWER_DIR := build/signoff-trial-power-start-$(shell printf %.8s $(TRIAL_START_MD5))
TRIAL_RESULTS_PATH := $(patsubst $(PROJECT_DIR)/%,%,$(TRIAL_RESULTS))
START_RESULTS_PATH := $(patsubst $(PROJECT_DIR)/%,%,$(dir $(TRIAL_START)))

# A variant that maps no change keeps the base's function, so it is measured
# with the base's netlist, which is read here and never rebuilt
TRIAL_POWER_NETLIST := $(if $(filter none,$(TRIAL_CHANGE)),$(SYNTH_NETLIST),$(TRIAL_NETLIST))

trial-power: trial-start $(if $(filter flag,$(TRIAL_CHANGE)),$(TRIAL_NETLIST))
	@test -f $(TRIAL_POWER_NETLIST) || { echo "TRIAL FAIL no netlist $(TRIAL_POWER_NETLIST)"; exit 1; }
	$(call POWER_CONFIG,$(TRIAL_POWER_CONFIG),maitland_gpe-$(TRIAL_VARIANT),$(TRIAL_POWER_NETLIST),$(TRIAL_RESULTS_PATH))
	$(SIGNOFF) run $(TRIAL_POWER_CONFIG) --only power --out $(TRIAL_POWER_DIR)
	$(call POWER_LIMIT,$(TRIAL_VARIANT)=$(TRIAL_POWER_DIR)/report.json)

# The start's power, in a folder named by the start's MD5, which is kept
# beside it
trial-power-start: trial-start
	@test -f $(SYNTH_NETLIST) || { echo "TRIAL FAIL no netlist $(SYNTH_NETLIST)"; exit 1; }
	$(call POWER_CONFIG,$(START_POWER_CONFIG),maitland_gpe-start,$(SYNTH_NETLIST),$(patsubst %/,%,$(START_RESULTS_PATH)))
	$(SIGNOFF) run $(START_POWER_CONFIG) --only power --out $(START_POWER_DIR)
	cp $(TRIAL_RESULTS)/start.md5 $(START_POWER_DIR)/start.md5
	$(call POWER_LIMIT,start=$(START_POWER_DIR)/report.json)

# Power of the gate, its hold flop, its clock levels and spare flip-flops
# and of the spare logic used, on the start and on the trial, from both runs
trial-power-rows: trial-start
	@cmp -s $(START_POWER_DIR)/start.md5 $(TRIAL_RESULTS)/start.md5 || \
	  { echo "TRIAL FAIL the start's power run is missing or of another start: make -f eco/trial/trial.mk trial-power-start"; exit 1; }
	@test $(TRIAL_POWER_DIR)/power/instances.tsv -nt $(TRIAL_RESULTS)/6_final.odb || \
	  { echo "TRIAL FAIL the power run of $(TRIAL_VARIANT) is missing or older than its layout"; exit 1; }
	$(PYTHON) $(TRIAL_SCRIPTS)/spare_power.py --netlist $(TRIAL_RESULTS)/6_final.v --band $(TRIAL_BAND) \
	  --start $(START_POWER_DIR)/power/instances.tsv --trial $(TRIAL_POWER_DIR)/power/instances.tsv \
	  --used $(TRIAL_RESULTS)/spares_used.txt > $(TRIAL_CHECKS)/spare_power.txt
	cat $(TRIAL_CHECKS)/spare_power.txt

# Each gate turned on alone, with no change mapped: stage,
# comparison with the start, power and its rows, then every gate against the
# limit. A gate over the limit does not stop the others, and the last step
# fails on it. Run trial-power-start first.
TRIAL_GATE_MAKE = $(MAKE) --no-print-directory -f eco/trial/trial.mk TRIAL_CHANGE=none TRIAL_BAND=$$gate TRIAL_VARIANT=trial_on_$$gate

trial-gates:
	for gate in $(TRIAL_GATES); do \
	  $(TRIAL_GATE_MAKE) trial-eco trial-compare || exit 1; \
	  $(TRIAL_GATE_MAKE) trial-power; \
	  $(TRIAL_GATE_MAKE) trial-power-rows || exit 1; \
	done
	$(call POWER_LIMIT,start=$(START_POWER_DIR)/report.json \
	  $(foreach gate,$(TRIAL_GATES),trial_on_$(gate)=build/signoff-trial_on_$(gate)-power/report.json))

# The stage and the checks that take minutes. The proof and each power run
# take a few minutes more.
trial: trial-eco
	$(MAKE) -f eco/trial/trial.mk trial-compare trial-spef trial-timing trial-paths trial-scan trial-clocks
