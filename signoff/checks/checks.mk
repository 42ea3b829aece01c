# Own checks on the layout

CHECKS_DIR ?= build/checks
CHECK_SCRIPTS := signoff/checks
PYTHON_EXE ?= python3

# Run a command with its output in a log: $(call LOGGED,COMMAND,LOG)
LOGGED = { $(1) 2>&1; echo $$? > $(2).status; } | tee $(2); test "$$(cat $(2).status)" = 0

.PHONY: own-checks check-reset-timing-final check-topmetal2 check-utilization check-clock-gating check-clocks-final check-pin-positions \
	check-spares check-spare-distance check-spare-reach check-clip-meeting

own-checks: check-reset-x check-reset-x-final check-scan check-clocks check-clocks-final check-topmetal2 \
	check-utilization check-clock-gating check-memory-march check-global-route slice-figure routed-slice-figure \
	check-chains-final check-pin-positions check-lockstep check-spares check-spare-distance check-spare-reach check-clip-meeting \
	check-clip-meeting-final check-mutants check-mutant-proofs check-mutant-proof-faults check-lockstep-repairs \
	check-reset-timing-final

# No TopMetal2 in the GDS, and TM2.bR wherever it appears
FINAL_GDS ?= $(FINAL)/6_final.gds
LAYER_TABLE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

check-topmetal2:
	@mkdir -p $(CHECKS_DIR)
	@$(call LOGGED,$(PYTHON_EXE) $(CHECK_SCRIPTS)/topmetal2.py --layers $(LAYER_TABLE) $(FINAL_GDS),$(CHECKS_DIR)/topmetal2.log)

# Starting utilization after the floorplan, against the target, and final
# utilization after routing
FLOORPLAN_DEF ?= $(CHECKS_DIR)/layout/2_floorplan.def
FINAL_DEF ?= $(FINAL)/6_final.def
UTILIZATION_TARGET := $(shell sed -n 's/^export CORE_UTILIZATION_TARGET *= *//p' flow/config.mk)
UTILIZATION_WINDOW := $(shell sed -n 's/^export START_UTILIZATION_WINDOW *= *//p' flow/config.mk)
UTILIZATION_START_BOUNDS ?= $(if $(UTILIZATION_WINDOW),-minimum $(word 1,$(UTILIZATION_WINDOW)) \
	-maximum $(word 2,$(UTILIZATION_WINDOW)),-target $(UTILIZATION_TARGET))
UTILIZATION_LEFS := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lef/$(memory).lef)
UTILIZATION_LEF_OPTIONS := $(addprefix -lef ,$(UTILIZATION_LEFS))

check-utilization: $(FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call LOGGED,tclsh $(CHECK_SCRIPTS)/utilization.tcl -name start -def $(FLOORPLAN_DEF) \
	  $(UTILIZATION_START_BOUNDS) $(UTILIZATION_LEF_OPTIONS),$(CHECKS_DIR)/utilization_start.log)
	@$(call LOGGED,tclsh $(CHECK_SCRIPTS)/utilization.tcl -name final -def $(FINAL_DEF) \
	  $(UTILIZATION_LEF_OPTIONS),$(CHECKS_DIR)/utilization_final.log)

# Share of flip-flops behind a clock gate on the final layout, and every
# ungated one in the expected list
CLOCK_GATING_ODB ?= $(FINAL)/6_final.odb
CLOCK_GATING_UNGATED ?= $(CHECK_SCRIPTS)/ungated.txt

check-clock-gating:
	@mkdir -p $(CHECKS_DIR)
	@$(call ROUTER_RUN,CLOCK_GATING_ODB=$(CLOCK_GATING_ODB) CLOCK_GATING_LIBERTY="$(SLOW_LIBERTY)" \
	  CLOCK_GATING_UNGATED=$(CLOCK_GATING_UNGATED),$(CHECK_SCRIPTS)/clock_gating.tcl,$(CHECKS_DIR)/clock_gating.log,CLOCK-GATING PASS)

# Clock tree of the final layout on the hand-off parasitics of each corner,
# in both modes
HANDOFF_DESIGN ?= maitland_gpe

check-clocks-final:
	@$(MAKE) --no-print-directory check-clocks CHECKS_DIR=$(CHECKS_DIR)/final CLOCK_ODB=$(FINAL)/6_final.odb \
	  CLOCK_SPEF_SLOW=$(HANDOFF)/$(HANDOFF_DESIGN)_slow.spef CLOCK_SPEF_FAST=$(HANDOFF)/$(HANDOFF_DESIGN)_fast.spef

# Pins of the hand-off abstract where release 1.4 put them. Its abstract is
# read from the release commit, so a checkout without that history fails.
PIN_RELEASE := 29d5c77
PIN_RELEASE_NAME := release 1.4
PIN_RELEASE_ABSTRACT := views/maitland_gpe.lef
PIN_ABSTRACT ?= $(HANDOFF)/maitland_gpe.lef

check-pin-positions:
	@mkdir -p $(CHECKS_DIR)/pins
	@git show $(PIN_RELEASE):$(PIN_RELEASE_ABSTRACT) > $(CHECKS_DIR)/pins/reference.lef \
	  || { echo "PIN-POSITIONS FAIL cannot read $(PIN_RELEASE_ABSTRACT) of $(PIN_RELEASE_NAME) ($(PIN_RELEASE))"; exit 1; }
	@$(call LOGGED,$(PYTHON_EXE) $(CHECK_SCRIPTS)/pin_positions.py --reference $(CHECKS_DIR)/pins/reference.lef \
	  --reference-name "$(PIN_RELEASE_NAME) ($(PIN_RELEASE))" $(PIN_ABSTRACT),$(CHECKS_DIR)/pin_positions.log)

# Spare cells of the final layout against the list written when they were
# inserted: master, place, hold and every connection. SPARES_BAND_GATES
# gives the number of lane bands whose spare flops hang from a clock gate
# of their own, with its enable held low by a flop whose D is tied low.
SPARES_ODB ?= $(FINAL)/6_final.odb
SPARES_LIST ?= $(RESULTS)/spares.txt
SPARES_BAND_GATES ?= 3

check-spares:
	@mkdir -p $(CHECKS_DIR)
	@$(call ROUTER_RUN,SPARES_ODB=$(SPARES_ODB) SPARES_LIST=$(SPARES_LIST) SPARES_BAND_GATES=$(SPARES_BAND_GATES),$(CHECK_SCRIPTS)/spares.tcl,$(CHECKS_DIR)/spares.log,SPARES PASS)

# Every input and output pin of every spare reachable by the router on the
# final layout: a clear Via1 on the pin and a clear Metal2 way up to Metal3
check-spare-reach:
	@mkdir -p $(CHECKS_DIR)
	@$(call ROUTER_RUN,SPARE_REACH_ODB=$(SPARES_ODB) SPARE_REACH_LIST=$(SPARES_LIST),$(CHECK_SCRIPTS)/spare_reach.tcl,$(CHECKS_DIR)/spare_reach.log,SPARE-REACH PASS)

# Worst distance from a placement site of the final layout to a spare island
check-spare-distance:
	@mkdir -p $(CHECKS_DIR)
	@$(call LOGGED,$(PYTHON_EXE) $(CHECK_SCRIPTS)/spare_distance.py $(FINAL_DEF) --spares $(SPARES_LIST) \
	  $(addprefix --lef ,$(UTILIZATION_LEFS)),$(CHECKS_DIR)/spare_distance.log)

# Judge a CLIP event in the cycle of its clearing write on the RTL. The ports
# do not fix that cycle, so the probe testbench takes it from the core
# bridge's STATUS write.
CLIP_MEETING_DIR = $(CHECKS_DIR)/clip_meeting
CLIP_PROBE_BENCH = tb/gpe_tb_pkg.sv tb/maitland_gpe_tb.sv tb/maitland_gpe_probe_tb.sv

check-clip-meeting:
	@$(call SIMULATION_FILES,$(CLIP_MEETING_DIR)/rtl.f,$(RTL_SOURCES),$(CLIP_PROBE_BENCH),tb)
	@$(call SIMULATE,$(CLIP_MEETING_DIR)/rtl.f,maitland_gpe_probe_tb,1,$(CLIP_MEETING_DIR)/clip_meeting.log,BENCH PASS,+test=clip_meeting +period_ns=$(CORE_PERIOD_NS))

# The reset crossings in a simulation of the final netlist with the layout's
# delays, at each corner
check-reset-timing-final:
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory sdf SDF_CORNER=$$corner || exit 1; \
	  $(MAKE) --no-print-directory check-reset-timing RESET_TIMING_SDF=$(LAYOUT_DIR)/sdf/maitland_gpe_$$corner.sdf \
	    RESET_TIMING_DIR=$(CHECKS_DIR)/reset_timing_$$corner || exit 1; \
	done
