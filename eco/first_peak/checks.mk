# Own checks and sign-off of the first-peak ECO

FIRST_PEAK_FINAL := $(LAYOUT_DIR)/results/ihp-sg13g2/maitland_gpe/first_peak
FIRST_PEAK_HANDOFF := $(LAYOUT_DIR)/handoff_first_peak
FIRST_PEAK_CHECKS := build/checks_first_peak
FIRST_PEAK_RTL := $(patsubst rtl/%,$(FIRST_PEAK_COPY)/rtl/%,$(RTL_SOURCES))
FIRST_PEAK_CONFIG := signoff/maitland_gpe_first_peak.toml
FIRST_PEAK_FINAL_FILES := $(addprefix $(FIRST_PEAK_FINAL)/6_final.,gds def v odb spef)
FIRST_PEAK_PLACED_DEF := $(FIRST_PEAK_FINAL)/5_eco_place.def

.PHONY: first-peak-views first-peak-update-views first-peak-compare-views own-checks-first-peak first-peak-bench \
	first-peak-model-test first-peak-memory-march first-peak-slice-figure first-peak-signoff first-peak-equivalence \
	first-peak-picture

# Run a target of the release 1.0 rules on the ECO's layout. Its final files
# are marked old, so that those rules never remake them, and so are the files
# that FIRST_PEAK_OLD names.
FIRST_PEAK_ON_LAYOUT = $(MAKE) --no-print-directory FINAL_VARIANT=first_peak HANDOFF=$(FIRST_PEAK_HANDOFF) \
	COMPARE_DIR=$(PROJECT_DIR)/build/compare_views_first_peak CHECKS_DIR=$(FIRST_PEAK_CHECKS) \
	RTL_SOURCES="$(FIRST_PEAK_RTL)" SCAN_CHAIN_REPORT=$(FIRST_PEAK_FINAL)/scan_chains.txt \
	GLOBAL_ROUTE_LOG=$(FIRST_PEAK_GLOBAL_ROUTE_LOG) $(addprefix -o ,$(FIRST_PEAK_FINAL_FILES) $(FIRST_PEAK_OLD))

# One own check of release 1.0 on the ECO's layout, as first-peak-CHECK
FIRST_PEAK_CHECK_TARGETS := check-reset-x-rtl check-reset-x-final check-scan check-clocks check-clocks-final \
	check-topmetal2 check-utilization check-clock-gating routed-slice-figure

.PHONY: $(addprefix first-peak-,$(FIRST_PEAK_CHECK_TARGETS))

$(addprefix first-peak-,$(FIRST_PEAK_CHECK_TARGETS)): first-peak-%:
	$(FIRST_PEAK_ON_LAYOUT) $*

# Hand-off views of release 1.1
first-peak-views: $(FIRST_PEAK_FINAL)/6_final.gds
	$(FIRST_PEAK_ON_LAYOUT) views

first-peak-update-views:
	$(FIRST_PEAK_ON_LAYOUT) update-views COMMITTED_VIEWS=$(PROJECT_DIR)/views/first_peak

first-peak-compare-views:
	$(FIRST_PEAK_ON_LAYOUT) compare-views

# Slice registers at the ECO's placement, before it routes
first-peak-slice-figure: $(FIRST_PEAK_FINAL)/6_final.gds
	$(call FIRST_PEAK_RUN,$(PROJECT_DIR)/flow/slice_figure.tcl,slice_figure_placed,SLICE_DEF=$(FIRST_PEAK_PLACED_DEF) \
		SLICE_REPORT=$(RESULTS)/slices.txt)

# Reference model of the patched copy, and its cases against their generator
first-peak-model-test: $(FIRST_PEAK_COPY)/patched
	cd $(FIRST_PEAK_COPY) && $(PYTHON) model/test_model.py
	cd $(FIRST_PEAK_COPY) && rm -rf cases_check && $(PYTHON) model/make_cases.py --directory cases_check
	diff -r $(FIRST_PEAK_COPY)/cases_check $(FIRST_PEAK_COPY)/tests/cases

# Testbench on the patched copy, with mutants, through the sign-off command
first-peak-bench: $(FIRST_PEAK_COPY)/patched
	$(SIGNOFF) run $(FIRST_PEAK_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci-first-peak

# March C- through the ring on the patched RTL and testbench
first-peak-memory-march: $(FIRST_PEAK_COPY)/patched
	@$(call SIMULATION_FILES,$(FIRST_PEAK_CHECKS)/march/rtl.f,$(FIRST_PEAK_RTL),$(FIRST_PEAK_COPY)/tb/gpe_tb_pkg.sv \
	  $(FIRST_PEAK_COPY)/tb/maitland_gpe_tb.sv,$(FIRST_PEAK_COPY)/tb)
	@$(call SIMULATE,$(FIRST_PEAK_CHECKS)/march/rtl.f,maitland_gpe_tb,1,$(FIRST_PEAK_CHECKS)/march/memory_march.log,BENCH PASS,+test=memory_march)

# Every own check of release 1.0 on the ECO's layout and the patched RTL. The
# tree stage's clock report reads release 1.0's database, which the ECO
# starts from.
own-checks-first-peak: $(FIRST_PEAK_COPY)/patched $(FIRST_PEAK_FINAL)/6_final.gds
	$(FIRST_PEAK_ON_LAYOUT) check-reset-x-rtl check-reset-x-final check-scan check-clocks check-clocks-final \
	  check-topmetal2 check-utilization check-clock-gating check-global-route routed-slice-figure
	$(MAKE) --no-print-directory first-peak-slice-figure first-peak-memory-march

# The synthesized patched RTL is the reference of the sign-off's equivalence
first-peak-signoff: $(FIRST_PEAK_NETLIST) $(FIRST_PEAK_FINAL)/6_final.gds first-peak-views own-checks-first-peak
	$(SIGNOFF) run $(FIRST_PEAK_CONFIG)

# Equivalence of the patched copy's synthesized netlist with its RTL
first-peak-equivalence: RTL_SOURCES = $(FIRST_PEAK_RTL)
first-peak-equivalence: SYNTH_DIR = $(FIRST_PEAK_COPY)/synth
first-peak-equivalence: $(FIRST_PEAK_COPY)/synth/maitland_gpe.v
	$(call EQUIVALENCE,$(FIRST_PEAK_COPY)/synth/maitland_gpe.v,build/equiv_first_peak)

# Map of the ECO's cells over the memories, from its final DEF
first-peak-picture: $(FIRST_PEAK_FINAL)/6_final.gds
	$(PYTHON_EXE) $(FIRST_PEAK_DIR)/cell_map.py $(FIRST_PEAK_FINAL)/6_final.def $(REPORTS)/first_peak_cells.png
