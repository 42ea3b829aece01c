# Own checks and sign-off of maitland_gpe64

# The layout's folders are those of the derivative's flow
GPE64_SIGNOFF_CONFIG := signoff/maitland_gpe64.toml
GPE64_CHECKS := build/checks_gpe64
GPE64_FINAL_FILES := $(addprefix $(GPE64_FINAL)/6_final.,gds def v odb spef) \
	$(addprefix $(GPE64_HANDOFF)/$(GPE64_TOP)_,slow.spef fast.spef)

# Start utilization held inside the window that the outline was sized for
GPE64_UTILIZATION_BOUNDS := -minimum 53.5 -maximum 54.0

# The copy's reset and shift testbenches with the top renamed and the law
# port widened, for the checks that simulate the derivative
GPE64_BENCHES := $(GPE64_CHECKS)/benches
GPE64_RESET_X_BENCH := $(GPE64_BENCHES)/reset_x_tb.sv
GPE64_SCAN_BENCH := $(GPE64_BENCHES)/scan_shift_tb.sv

# Run a rule of the base on the derivative's layout and the copy's sources.
# The final files are marked old, so that those rules never remake them.
GPE64_ON_LAYOUT = $(MAKE) --no-print-directory RESULTS=$(GPE64_RESULTS) REPORTS=$(GPE64_REPORTS) LOGS=$(GPE64_LOGS) \
	FINAL=$(GPE64_FINAL) HANDOFF=$(GPE64_HANDOFF) HANDOFF_DESIGN=$(GPE64_TOP) CHECKS_DIR=$(GPE64_CHECKS) \
	RTL_SOURCES="$(GPE64_RTL)" MEMORIES="$(GPE64_MEMORIES)" CLOCK_CONSTRAINTS=$(GPE64_COPY)/constraints \
	RESET_X_BENCH=$(GPE64_RESET_X_BENCH) SCAN_BENCH=$(GPE64_SCAN_BENCH) \
	UTILIZATION_START_BOUNDS="$(GPE64_UTILIZATION_BOUNDS)" CLOCK_GATING_UNGATED=signoff/checks/ungated_gpe64.txt \
	SPARES_BAND_GATES=3 $(addprefix -o ,$(GPE64_FINAL_FILES))

GPE64_BASE_CHECKS := check-reset-x-rtl check-reset-x-final check-scan check-clocks check-clocks-final \
	check-topmetal2 check-utilization check-clock-gating check-spares check-spare-distance check-spare-reach

.PHONY: own-checks-gpe64 gpe64-signoff gpe64-benches gpe64-chains-final gpe64-pin-plan gpe64-memory-march \
	$(addprefix gpe64-,$(GPE64_BASE_CHECKS))

# One own check of the base, as gpe64-CHECK, on the derivative's layout
$(addprefix gpe64-,$(GPE64_BASE_CHECKS)): gpe64-%: gpe64-benches
	@$(GPE64_ON_LAYOUT) $*

# Rename the top and widen bf_law in copies of the copy's testbenches, and
# stop where a line to change is not found
gpe64-benches:
	@test -f $(GPE64_COPY)/configured || { echo "no derivative copy in $(GPE64_COPY); run make gpe64-copy"; exit 1; }
	@mkdir -p $(GPE64_BENCHES)
	@sed -e 's/^\( *\)maitland_gpe dut (/\1$(GPE64_TOP) dut (/' -e 's/\[5\*LANES-1:0\]\( *bf_law\)/[6*LANES-1:0]\1/' \
	  $(GPE64_COPY)/tests/reset_x/reset_x_tb.sv > $(GPE64_RESET_X_BENCH)
	@sed -e 's/^\( *\)maitland_gpe dut (/\1$(GPE64_TOP) dut (/' \
	  $(GPE64_COPY)/tests/scan_shift/scan_shift_tb.sv > $(GPE64_SCAN_BENCH)
	@for bench in $(GPE64_RESET_X_BENCH) $(GPE64_SCAN_BENCH); do \
	  test $$(grep -c '^ *$(GPE64_TOP) dut (' $$bench) = 1 || { echo "the DUT of $$bench is not renamed"; exit 1; }; \
	done
	@grep -q '\[6\*LANES-1:0\] *bf_law' $(GPE64_RESET_X_BENCH) || { echo "bf_law is not widened in $(GPE64_RESET_X_BENCH)"; exit 1; }

# Scan chains of the final layout against the stitched report: members,
# order, lengths, ends and the lockup latch, past the hold cells on the links
gpe64-chains-final: $(GPE64_FINAL)/6_final.def
	$(call GPE64_FINAL_RUN,$(PROJECT_DIR)/flow/check_floorplan.tcl,check_chains_final,CHECK_DEF=$< \
	  CHECK_CHAINS=$(GPE64_RESULTS)/scan_chains.txt CHECK_RULES=chains)

# Pins of the final layout by interface, edge, lane band and bit order, and
# the hand-off abstract against them. There is no earlier release of this
# part to compare with.
gpe64-pin-plan:
	@mkdir -p $(GPE64_CHECKS)
	@$(call LOGGED,$(PYTHON_EXE) $(CHECK_SCRIPTS)/pin_plan.py $(GPE64_FINAL)/6_final.def \
	  --abstract $(GPE64_HANDOFF)/$(GPE64_TOP).lef --law-bits 6,$(GPE64_CHECKS)/pin_plan.log)

# March C- over every word of the nine memories through the ring, the
# testbench's memory_march run on the copy, with a monitor bound to every
# memory model that counts the writes and reads of each word
GPE64_MARCH := $(GPE64_CHECKS)/march
GPE64_MARCH_MEMORIES := 9

gpe64-memory-march: MEMORIES = $(GPE64_MEMORIES)
gpe64-memory-march:
	@test -f $(GPE64_COPY)/configured || { echo "BENCH FAIL no derivative copy in $(GPE64_COPY); run make gpe64-copy"; exit 1; }
	@$(call SIMULATION_FILES,$(GPE64_MARCH)/rtl.f,$(GPE64_RTL) tests/memory_march/word_coverage.sv, \
	  $(GPE64_COPY)/tb/gpe_tb_pkg.sv $(GPE64_COPY)/tb/maitland_gpe_tb.sv,$(GPE64_COPY)/tb)
	@$(call SIMULATE,$(GPE64_MARCH)/rtl.f,maitland_gpe_tb,1,$(GPE64_MARCH)/memory_march.log,BENCH PASS,+test=memory_march +period_ns=$(CORE_PERIOD_NS))
	@$(PYTHON_EXE) tests/memory_march/word_coverage.py $(GPE64_MARCH)/memory_march.log --memories $(GPE64_MARCH_MEMORIES)

# Every own check of the derivative, each with its own log
GPE64_OWN_CHECKS := gpe64-check-reset-x-rtl gpe64-check-reset-x-final gpe64-check-scan gpe64-check-clocks \
	gpe64-check-clocks-final gpe64-check-topmetal2 gpe64-check-utilization gpe64-check-clock-gating \
	gpe64-slice-figure gpe64-routed-slice-figure gpe64-check-global-route gpe64-chains-final gpe64-pin-plan \
	gpe64-memory-march check-lockstep-gpe64 gpe64-check-spares gpe64-check-spare-distance gpe64-check-spare-reach

# The layout rules' own files are marked old, so that a check never starts
# the flow; a check whose layout is missing fails. The placed DEF is written
# from its database first.
GPE64_CHECKED_FILES := $(GPE64_RESULTS)/3_place.def $(GPE64_RESULTS)/5_1_grt.odb $(GPE64_FINAL)/6_final.def

own-checks-gpe64: gpe64-copy
	$(MAKE) --no-print-directory $(GPE64_RESULTS)/3_place.def -o $(GPE64_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $(GPE64_OWN_CHECKS) $(addprefix -o ,$(GPE64_CHECKED_FILES))

# The views, every own check, then the sign-off command
gpe64-signoff: gpe64-views
	$(MAKE) --no-print-directory own-checks-gpe64
	$(SIGNOFF) run $(GPE64_SIGNOFF_CONFIG)
