# First-peak mode, release 1.1, as a functional ECO on release 1.0

FIRST_PEAK_DIR := eco/first_peak
FIRST_PEAK_COPY := build/first_peak
FIRST_PEAK_PATCHES := $(sort $(wildcard $(FIRST_PEAK_DIR)/*.patch))
FIRST_PEAK_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/cells/*.v model/*.py tests/cases/* tests/reset_x/*.sv \
	tests/scan_shift/*.sv constraints/*.sdc))

.PHONY: first-peak-copy

first-peak-copy: $(FIRST_PEAK_COPY)/patched

# Copy the release 1.0 sources and apply the patches of the change to the copy
$(FIRST_PEAK_COPY)/patched: $(FIRST_PEAK_PATCHES) $(FIRST_PEAK_SOURCES)
	rm -rf $(FIRST_PEAK_COPY)/rtl $(FIRST_PEAK_COPY)/tb $(FIRST_PEAK_COPY)/model $(FIRST_PEAK_COPY)/tests \
		$(FIRST_PEAK_COPY)/constraints $@
	mkdir -p $(FIRST_PEAK_COPY)
	cp -r rtl tb model tests constraints $(FIRST_PEAK_COPY)/
	@for patch in $(FIRST_PEAK_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(FIRST_PEAK_COPY) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

include tools/eco.mk

FIRST_PEAK_NETLIST := $(FIRST_PEAK_COPY)/synth/maitland_gpe.v
RELEASE_FINAL := $(LAYOUT_DIR)/results/ihp-sg13g2/maitland_gpe/eco
RELEASE_SLOW_SPEF := $(LAYOUT_DIR)/handoff/maitland_gpe_slow.spef
FIRST_PEAK_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/maitland_gpe/first_peak
FIRST_PEAK_LOGS := $(LAYOUT_DIR)/logs/ihp-sg13g2/maitland_gpe/first_peak
FIRST_PEAK_GLOBAL_ROUTE_LOG := $(FIRST_PEAK_LOGS)/eco.log
FIRST_PEAK_SCRIPTS := $(addprefix $(PROJECT_DIR)/$(FIRST_PEAK_DIR)/,eco.tcl netlist_patch.tcl)
FIRST_PEAK_RUN = $(LAYOUT) run FLOW_VARIANT=first_peak RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3)

.PHONY: first-peak first-peak-synth first-peak-chains first-peak-check-global-route first-peak-worst-paths

first-peak: $(FIRST_PEAK_NETLIST) $(FIRST_PEAK_RESULTS)/6_final.gds
first-peak-synth: $(FIRST_PEAK_NETLIST)
first-peak-chains: $(FIRST_PEAK_RESULTS)/scan_chains.txt

# Synthesize the patched copy, the reference of the ECO's equivalence.
# Synthesis leaves an unchanged netlist with its old time, so the netlist
# is touched to mark the run.
$(FIRST_PEAK_NETLIST): $(FIRST_PEAK_COPY)/patched tools/synthesis.tcl tools/eco.mk
	$(call SYNTHESIZE_COPY,$(FIRST_PEAK_COPY))
	touch $@

# The scan chain list of release 1.0 comes with its placement
$(RESULTS)/scan_chains.txt: $(RESULTS)/3_3_place_gp.odb
	@test -f $@

# Patch the final layout of release 1.0. The stage writes the fill stage, the
# placed layout before routing (5_eco_place.def) and the scan chain list of
# the first-peak variant, from which the stock steps make the final database,
# DEF, netlist, parasitics and GDS. Release 1.0 is named by its own variant,
# since FINAL may name this one, and its hand-off parasitics by their folder.
$(FIRST_PEAK_RESULTS)/6_1_fill.odb $(FIRST_PEAK_RESULTS)/6_1_fill.sdc $(FIRST_PEAK_RESULTS)/scan_chains.txt &: \
		$(RELEASE_FINAL)/6_final.odb $(RELEASE_SLOW_SPEF) $(RESULTS)/scan_chains.txt $(FIRST_PEAK_SCRIPTS)
	$(call FIRST_PEAK_RUN,$(PROJECT_DIR)/$(FIRST_PEAK_DIR)/eco.tcl,eco,ECO_ODB=$(RELEASE_FINAL)/6_final.odb \
		ECO_START_SPEF=$(RELEASE_SLOW_SPEF) ECO_BASE_CHAINS=$(RESULTS)/scan_chains.txt \
		ECO_SCAN_CHAINS=$(FIRST_PEAK_RESULTS)/scan_chains.txt)

$(FIRST_PEAK_RESULTS)/6_final.gds: $(FIRST_PEAK_RESULTS)/6_1_fill.odb
	cp $(FIRST_PEAK_RESULTS)/6_1_fill.sdc $(FIRST_PEAK_RESULTS)/6_final.sdc
	$(LAYOUT) FLOW_VARIANT=first_peak do-6_report do-gds

# The release 1.0 rules give these where FINAL names this variant
ifneq ($(FINAL_VARIANT),first_peak)
$(FIRST_PEAK_RESULTS)/6_final.def $(FIRST_PEAK_RESULTS)/6_final.v $(FIRST_PEAK_RESULTS)/6_final.spef: \
		$(FIRST_PEAK_RESULTS)/6_final.gds
	@test -f $@
endif

# No gcell edge over the reserve after the ECO's last global route
first-peak-check-global-route:
	@$(MAKE) --no-print-directory check-global-route GLOBAL_ROUTE_LOG=$(FIRST_PEAK_GLOBAL_ROUTE_LOG) \
		CHECKS_DIR=$(CHECKS_DIR)/first_peak

# Ten worst setup endpoints of each path group at the slow corner, on the
# slow parasitics extracted as for the hand-off views
FIRST_PEAK_SPEF := $(FIRST_PEAK_RESULTS)/maitland_gpe_slow.spef $(FIRST_PEAK_RESULTS)/maitland_gpe_fast.spef

$(FIRST_PEAK_SPEF) &: $(FIRST_PEAK_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/spef.tcl
	$(call FIRST_PEAK_RUN,$(PROJECT_DIR)/flow/spef.tcl,spef,SPEF_DIR=$(FIRST_PEAK_RESULTS) \
		SPEF_RULES=$(SPEF_RULES) SPEF_SCALES="$(SPEF_SCALES)")

first-peak-worst-paths: $(FIRST_PEAK_SPEF)
	$(call FIRST_PEAK_RUN,$(PROJECT_DIR)/flow/worst_paths.tcl,worst_paths,CORNERS=slow \
		WORST_SPEF=$(FIRST_PEAK_RESULTS)/maitland_gpe_slow.spef WORST_SDC=$(PROJECT_DIR)/constraints/func.sdc \
		WORST_REPORT=$(FIRST_PEAK_RESULTS)/worst_paths.txt)
