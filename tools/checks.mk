# Own checks that run the simulator or the router

CHECKS_DIR ?= build/checks
CHECK_SCRIPTS := signoff/checks

# Kit models for simulation
CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog
MEMORY_MODELS := $(KIT_LIBS)/sg13g2_sram/verilog

# Write the argument file of a testbench on the RTL or a netlist, with the
# functional memory models and the kit's cells as a library:
# $(call SIMULATION_FILES,FILE,DESIGN,TESTBENCH,INCLUDE FOLDER)
SIMULATION_FILES = mkdir -p $(dir $(1)) && printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(4)) $(2) \
	$(foreach memory,$(MEMORIES),$(MEMORY_MODELS)/$(memory).v) \
	$(MEMORY_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	'-v $(CELL_MODELS)/sg13g2_stdcell.v' $(CELL_MODELS)/sg13g2_udp.v $(3) > $(1)

# Run a testbench: $(call SIMULATE,FILE,TOP,SEED,LOG,PASS LINE[,PLUSARGS])
# Cells run without their timing. A run passes on exit status 0 and its pass line.
SIMULATION_THREADS ?= 2
SIMULATE = { $(SIMULATOR_EXE) sim -f $(1) --top $(2) -nospecify --threads $(SIMULATION_THREADS) --seed $(3) +seed=$(3) $(6) 2>&1; \
	echo $$? > $(4).status; } | tee $(4); test "$$(cat $(4).status)" = 0 && grep -q '^$(5)' $(4)

# Run an OpenROAD script in the router: $(call ROUTER_RUN,SETTINGS,SCRIPT,LOG,PASS LINE)
ROUTER_RUN = { env $(1) $(PLACE_ROUTE_EXE) -exit $(2) 2>&1; echo $$? > $(3).status; } | tee $(3); \
	test "$$(cat $(3).status)" = 0 && grep -q '^$(4)' $(3)

# Write a database of the flow as DEF for the checks that read one. The
# database is no prerequisite, so that a check never starts the flow.
$(CHECKS_DIR)/layout/%.def: FORCE
	@mkdir -p $(@D)
	@test -f $(RESULTS)/$*.odb || { echo "no database at $(RESULTS)/$*.odb"; exit 1; }
	@$(call ROUTER_RUN,LAYOUT_ODB=$(RESULTS)/$*.odb LAYOUT_DEF=$@,$(CHECK_SCRIPTS)/write_layout.tcl,$(@D)/write_$*.log,wrote)

.PHONY: FORCE check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-final check-scan check-clocks \
	check-memory-march check-global-route check-reset-timing

# Reset from an unknown state, on the RTL and on a netlist
RESET_X_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_X_BENCH ?= tests/reset_x/reset_x_tb.sv
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_NAME ?= synth
FINAL_NETLIST ?= $(FINAL)/6_final.v

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@$(call SIMULATION_FILES,$(CHECKS_DIR)/reset_x/rtl.f,$(RTL_SOURCES),$(RESET_X_BENCH))
	@for seed in $(RESET_X_SEEDS); do \
	  echo "Reset from X on the RTL, seed $$seed"; \
	  $(call SIMULATE,$(CHECKS_DIR)/reset_x/rtl.f,reset_x_tb,$$seed,$(CHECKS_DIR)/reset_x/rtl_$$seed.log,RESET-X PASS) \
	    || exit 1; \
	done

check-reset-x-netlist:
	@test -f $(RESET_X_NETLIST) || { echo "RESET-X FAIL no netlist at $(RESET_X_NETLIST)"; exit 1; }
	@$(call SIMULATION_FILES,$(CHECKS_DIR)/reset_x/$(RESET_X_NAME).f,$(RESET_X_NETLIST),$(RESET_X_BENCH))
	@for seed in $(RESET_X_SEEDS); do \
	  echo "Reset from X on $(RESET_X_NETLIST), seed $$seed"; \
	  $(call SIMULATE,$(CHECKS_DIR)/reset_x/$(RESET_X_NAME).f,reset_x_tb,$$seed,$(CHECKS_DIR)/reset_x/$(RESET_X_NAME)_$$seed.log,RESET-X PASS) \
	    || exit 1; \
	done

check-reset-x-final:
	@$(MAKE) --no-print-directory check-reset-x-netlist RESET_X_NETLIST=$(FINAL_NETLIST) RESET_X_NAME=final

# Reset crossings on the routed netlist with the layout's delays
# Each case sweeps a port reset across one clock edge. The cells' and the
# memories' timing checks act, with negative limits, and a failed check puts
# X on its register. Poppy runs the timed views of the memories, so FUNCTIONAL
# stays undefined. A case passes on its testbench verdict and on its violation
# report, which tools/reset_timing_report.py reads.
RESET_TIMING_NETLIST ?= $(FINAL_NETLIST)
RESET_TIMING_SDF ?= $(LAYOUT_DIR)/sdf/maitland_gpe_slow.sdf
RESET_TIMING_DIR ?= $(CHECKS_DIR)/reset_timing
RESET_TIMING_CASES ?= lanes memory gate_memory fetch
RESET_TIMING_SWEEP ?= +offset_first_ns=-0.5 +offset_last_ns=8 +offset_step_ns=0.025
RESET_TIMING_FILES = printf '%s\n' +incdir+$(RESET_TIMING_DIR) $(RESET_TIMING_NETLIST) \
	$(foreach memory,$(MEMORIES),$(MEMORY_MODELS)/$(memory).v) $(MEMORY_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	'-v $(CELL_MODELS)/sg13g2_stdcell.v' $(CELL_MODELS)/sg13g2_udp.v tests/reset_timing/reset_timing_tb.sv
RESET_TIMING_SIMULATE = $(SIMULATOR_EXE) sim -f $(RESET_TIMING_DIR)/reset_timing.f --top reset_timing_tb --threads 1 \
	--seed 1 -sdf max:reset_timing_tb.dut=$(RESET_TIMING_DIR)/timed.sdf -sdf_mtm max +neg_tchk -tchk_xgen \
	--violations warn -tchk_report $(RESET_TIMING_DIR)/$(1).violations +case=$(1) $(RESET_TIMING_SWEEP)

check-reset-timing:
	@test -f $(RESET_TIMING_NETLIST) || { echo "RESET-TIMING FAIL no netlist at $(RESET_TIMING_NETLIST)"; exit 1; }
	@test -f $(RESET_TIMING_SDF) || { echo "RESET-TIMING FAIL no delays at $(RESET_TIMING_SDF)"; exit 1; }
	@rm -rf $(RESET_TIMING_DIR) && mkdir -p $(RESET_TIMING_DIR)
	@echo "Taking the excluded timing checks out of $(RESET_TIMING_SDF)"
	@$(PYTHON_EXE) tests/reset_timing/sdf_exclude.py $(RESET_TIMING_SDF) tests/reset_timing/exclusions.txt \
	  --output $(RESET_TIMING_DIR)/timed.sdf || { echo "RESET-TIMING FAIL exclusions"; exit 1; }
	@$(PYTHON_EXE) tests/reset_timing/netlist_probes.py $(RESET_TIMING_NETLIST) --sdf $(RESET_TIMING_DIR)/timed.sdf \
	  --output $(RESET_TIMING_DIR)/reset_timing_probes.svh || { echo "RESET-TIMING FAIL probes"; exit 1; }
	@$(RESET_TIMING_FILES) > $(RESET_TIMING_DIR)/reset_timing.f
	@for case in $(RESET_TIMING_CASES); do \
	  echo "Reset timing case $$case on $(RESET_TIMING_NETLIST)"; \
	  { $(call RESET_TIMING_SIMULATE,$$case) > $(RESET_TIMING_DIR)/$$case.log 2>&1; \
	    echo $$? > $(RESET_TIMING_DIR)/$$case.log.status; } & \
	done; wait
	@{ $(PYTHON_EXE) tools/reset_timing_report.py --exclusions tests/reset_timing/exclusions.txt \
	  --groups tests/reset_timing/reset_groups.txt \
	  $(foreach case,$(RESET_TIMING_CASES),--case $(case) $(RESET_TIMING_DIR)/$(case).log $(RESET_TIMING_DIR)/$(case).violations); \
	  echo $$? > $(RESET_TIMING_DIR)/verdict.status; } | tee $(RESET_TIMING_DIR)/verdict.log; \
	  test "$$(cat $(RESET_TIMING_DIR)/verdict.status)" = 0

# Scan shift through every chain of a stitched netlist. The netlist is
# written from the layout database unless SCAN_NETLIST names one.
SCAN_ODB ?= $(FINAL)/6_final.odb
SCAN_CHAIN_REPORT ?= $(RESULTS)/scan_chains.txt
SCAN_NETLIST ?=
SCAN_CHAIN_COUNT := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)
SCAN_BENCH ?= tests/scan_shift/scan_shift_tb.sv
SCAN_SIMULATED = $(or $(SCAN_NETLIST),$(CHECKS_DIR)/scan/maitland_gpe.v)

check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	@$(if $(SCAN_NETLIST),true,test -f $(SCAN_ODB) || { echo "SCAN-SHIFT FAIL no database at $(SCAN_ODB)"; exit 1; })
	@$(if $(SCAN_NETLIST),true,$(call ROUTER_RUN,LAYOUT_ODB=$(SCAN_ODB) LAYOUT_NETLIST=$(SCAN_SIMULATED),$(CHECK_SCRIPTS)/write_layout.tcl,$(CHECKS_DIR)/scan/write_netlist.log,wrote))
	@tclsh $(CHECK_SCRIPTS)/scan_chains.tcl $(SCAN_CHAIN_REPORT) $(SCAN_CHAIN_COUNT) $(CHECKS_DIR)/scan/scan_chains.svh
	@$(call SIMULATION_FILES,$(CHECKS_DIR)/scan/scan.f,$(SCAN_SIMULATED),$(SCAN_BENCH),$(CHECKS_DIR)/scan)
	@$(call SIMULATE,$(CHECKS_DIR)/scan/scan.f,scan_shift_tb,1,$(CHECKS_DIR)/scan/scan_shift.log,SCAN-SHIFT PASS)

# Clock tree report at the slow and the fast corner in each mode, each in a
# session of its own
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_MODES ?= func shift
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_CONSTRAINTS ?= constraints
FAST_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lib/$(memory)_fast_1p32V_m55C.lib)
CLOCK_STOPPED ?=
CLOCK_SETTINGS = CLOCK_ODB=$(CLOCK_ODB) CLOCK_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl CLOCK_STOPPED="$(CLOCK_STOPPED)"

check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@for mode in $(CLOCK_MODES); do \
	  $(call ROUTER_RUN,$(CLOCK_SETTINGS) CLOCK_SDC=$(CLOCK_CONSTRAINTS)/$$mode.sdc CLOCK_CORNER=slow CLOCK_LIBERTY="$(SLOW_LIBERTY)" CLOCK_SPEF=$(CLOCK_SPEF_SLOW),$(CHECK_SCRIPTS)/clock_report.tcl,$(CHECKS_DIR)/clocks/$${mode}_slow.log,CLOCK-REPORT PASS) || exit 1; \
	  $(call ROUTER_RUN,$(CLOCK_SETTINGS) CLOCK_SDC=$(CLOCK_CONSTRAINTS)/$$mode.sdc CLOCK_CORNER=fast CLOCK_LIBERTY="$(FAST_LIBERTY)" CLOCK_SPEF=$(CLOCK_SPEF_FAST),$(CHECK_SCRIPTS)/clock_report.tcl,$(CHECKS_DIR)/clocks/$${mode}_fast.log,CLOCK-REPORT PASS) || exit 1; \
	done

# March C- over every word of the six memories through the register ring,
# the testbench's memory_march run on the RTL
check-memory-march:
	@$(call SIMULATION_FILES,$(CHECKS_DIR)/march/rtl.f,$(RTL_SOURCES),tb/gpe_tb_pkg.sv tb/maitland_gpe_tb.sv,tb)
	@$(call SIMULATE,$(CHECKS_DIR)/march/rtl.f,maitland_gpe_tb,1,$(CHECKS_DIR)/march/memory_march.log,BENCH PASS,+test=memory_march +period_ns=$(CORE_PERIOD_NS))

# No gcell edge over the adjusted capacity after the last global route, read
# from the table at the end of the global route step's log, and at least one
# track to spare on every edge, counted from the routes and routing geometry
# that the step writes beside its reports
GLOBAL_ROUTE_LOG ?= $(LOGS)/5_1_grt.log
GLOBAL_ROUTE_SEGMENTS ?= $(REPORTS)/global_route_segments.txt
GLOBAL_ROUTE_GEOMETRY ?= $(REPORTS)/global_route_geometry.txt
GLOBAL_ROUTE_DATABASE ?= 5_1_grt.odb

# The edges round each spare-cell island keep three tracks. A layout without
# islands names none (GLOBAL_ROUTE_ISLANDS=).
GLOBAL_ROUTE_ISLANDS ?= $(RESULTS)/spares.txt

check-global-route:
	@mkdir -p $(CHECKS_DIR)
	@$(call LOGGED,$(PYTHON_EXE) tools/global_route_check.py $(GLOBAL_ROUTE_LOG) --segments $(GLOBAL_ROUTE_SEGMENTS) \
	  --geometry $(GLOBAL_ROUTE_GEOMETRY) --database $(GLOBAL_ROUTE_DATABASE) \
	  $(if $(GLOBAL_ROUTE_ISLANDS),--islands $(GLOBAL_ROUTE_ISLANDS)) \
	  $(if $(GLOBAL_ROUTE_LIST_WITHIN),--list-within $(GLOBAL_ROUTE_LIST_WITHIN)),$(CHECKS_DIR)/global_route.log)

# Lockstep of the RTL against release 1.4 with its CLIP change, taken from its commit. LOCKSTEP_RTL
# names the design under test, as source files or folders of them.
LOCKSTEP_RTL ?= $(RTL_SOURCES)
LOCKSTEP_COMMIT ?= 29d5c77
LOCKSTEP_SCENARIOS ?= config workload random sweeps resets directed clip
LOCKSTEP_SEED ?= 1
LOCKSTEP_DIR = $(CHECKS_DIR)/lockstep
# Repairs of later releases, applied to release 1.4's RTL too, since the design
# differs from it by them. check-lockstep-repairs leaves each out in turn and
# expects its scenario to show the difference.
LOCKSTEP_REPAIRS ?= tests/lockstep/repairs/bank_swap_enable.patch tests/lockstep/repairs/crossing_resets.patch
LOCKSTEP_REPAIR_SCENARIOS ?= bank_swap_enable:random crossing_resets:resets
LOCKSTEP_SOURCES = $(foreach item,$(LOCKSTEP_RTL),$(if $(wildcard $(item)/*.sv),$(sort $(wildcard $(item)/*.sv)),$(item)))

.PHONY: check-lockstep check-lockstep-repairs

check-lockstep:
	@for source in $(LOCKSTEP_SOURCES); do \
	  test -f $$source || { echo "LOCKSTEP FAIL no design source $$source"; exit 1; }; \
	done
	@sh tests/lockstep/reference_rtl.sh $(LOCKSTEP_COMMIT) $(LOCKSTEP_DIR)/reference $(LOCKSTEP_REPAIRS)
	@$(call SIMULATION_FILES,$(LOCKSTEP_DIR)/lockstep.f,$(LOCKSTEP_SOURCES) $$(cat $(LOCKSTEP_DIR)/reference/files.txt),tests/lockstep/lockstep_tb.sv)
	@for scenario in $(LOCKSTEP_SCENARIOS); do \
	  echo "Lockstep against release 1.4, scenario $$scenario, seed $(LOCKSTEP_SEED)"; \
	  start=$$(date +%s); \
	  $(call SIMULATE,$(LOCKSTEP_DIR)/lockstep.f,lockstep_tb,$(LOCKSTEP_SEED),$(LOCKSTEP_DIR)/$$scenario.log,LOCKSTEP PASS,+scenario=$$scenario) \
	    || { echo "LOCKSTEP FAIL scenario $$scenario, see $(LOCKSTEP_DIR)/$$scenario.log"; exit 1; }; \
	  echo "Scenario $$scenario passed in $$(( $$(date +%s) - start )) s"; \
	done

# Show each repair as the difference from release 1.4: without it in the
# reference, its scenario must differ at a port
check-lockstep-repairs:
	@for pair in $(LOCKSTEP_REPAIR_SCENARIOS); do \
	  repair=$${pair%%:*}; scenario=$${pair#*:}; \
	  folder=$(LOCKSTEP_DIR)_without_$$repair; \
	  others=$$(for item in $(LOCKSTEP_REPAIRS); do case $$item in */$$repair.patch) ;; *) echo $$item;; esac; done); \
	  test "$$(echo $$others | wc -w)" -lt "$(words $(LOCKSTEP_REPAIRS))" || \
	    { echo "LOCKSTEP-REPAIRS FAIL no repair $$repair in LOCKSTEP_REPAIRS"; exit 1; }; \
	  sh tests/lockstep/reference_rtl.sh $(LOCKSTEP_COMMIT) $$folder/reference $$others || exit 1; \
	  $(call SIMULATION_FILES,$$folder/lockstep.f,$(LOCKSTEP_SOURCES) $$(cat $$folder/reference/files.txt),tests/lockstep/lockstep_tb.sv); \
	  echo "Lockstep against release 1.4 without the repair $$repair, scenario $$scenario"; \
	  if $(call SIMULATE,$$folder/lockstep.f,lockstep_tb,$(LOCKSTEP_SEED),$$folder/$$scenario.log,LOCKSTEP PASS,+scenario=$$scenario) >/dev/null; then \
	    echo "LOCKSTEP-REPAIRS FAIL scenario $$scenario meets no change of the repair $$repair"; exit 1; \
	  fi; \
	  difference=$$(grep -m1 '^LOCKSTEP FAIL .* port ' $$folder/$$scenario.log); \
	  test -n "$$difference" || \
	    { echo "LOCKSTEP-REPAIRS FAIL scenario $$scenario without $$repair ended without a port difference, see $$folder/$$scenario.log"; exit 1; }; \
	  echo "Repair $$repair: $${difference#LOCKSTEP FAIL }"; \
	done
	@echo "LOCKSTEP-REPAIRS PASS each repair is the difference that its scenario shows"
