# CLIP meeting case on a netlist

# The probe testbench of the RTL reads the bridge's STATUS write strobe, a
# decode that a flat netlist does not keep. This probe rebuilds the strobe
# from the bridge's registers, whose flip-flops keep their names, so the
# testbench's clip_meeting test runs on the synthesized or final netlist.
NETLIST ?= $(SYNTH_NETLIST)
CLIP_NETLIST_DIR = $(CHECKS_DIR)/clip_meeting_netlist
CLIP_NETLIST_BENCH = tb/gpe_tb_pkg.sv tb/maitland_gpe_tb.sv tests/clip_meeting/netlist_probe_tb.sv
CLIP_NETLIST_PLUSARGS = +period_ns=$(CORE_PERIOD_NS)

# Run the meeting case on a netlist: $(call CLIP_MEETING_ON_NETLIST,NETLIST,NAME)
define CLIP_MEETING_ON_NETLIST
@test -f $(1) || { echo "CLIP-MEETING FAIL no netlist at $(1)"; exit 1; }
@mkdir -p $(CLIP_NETLIST_DIR)/$(2)
@rm -f $(CLIP_NETLIST_DIR)/$(2)/probe_registers.svh $(CLIP_NETLIST_DIR)/$(2).log.status
@tclsh tests/clip_meeting/probe_registers.tcl $(CLIP_NETLIST_DIR)/$(2)/probe_registers.svh $(1)
@$(call SIMULATION_FILES,$(CLIP_NETLIST_DIR)/$(2).f,$(1),$(CLIP_NETLIST_BENCH),tb $(CLIP_NETLIST_DIR)/$(2))
@echo "CLIP meeting case on $(1)"
@$(call SIMULATE,$(CLIP_NETLIST_DIR)/$(2).f,maitland_gpe_netlist_probe_tb,1,$(CLIP_NETLIST_DIR)/$(2).log,BENCH PASS,+test=clip_meeting $(CLIP_NETLIST_PLUSARGS))
endef

.PHONY: check-clip-meeting-netlist check-clip-meeting-final check-clip-meeting-strobe

check-clip-meeting-netlist:
	$(call CLIP_MEETING_ON_NETLIST,$(NETLIST),$(notdir $(basename $(NETLIST))))

check-clip-meeting-final:
	$(call CLIP_MEETING_ON_NETLIST,$(FINAL_NETLIST),final)

# The rebuilt strobe against the bridge's own in every cycle, on the RTL
# Besides the meeting case, these tests write every register and read STATUS
# between resets, so each term of the decode changes. Each test runs alone,
# because the testbench fails a sweep count read when ring follows clip in
# one run, with the RTL probe too.
CLIP_STROBE_TESTS ?= clip_meeting clip ring random resets

check-clip-meeting-strobe:
	@mkdir -p $(CLIP_NETLIST_DIR)/rtl
	@rm -f $(CLIP_NETLIST_DIR)/rtl/probe_registers.svh $(CLIP_NETLIST_DIR)/strobe_*.log*
	@tclsh tests/clip_meeting/probe_registers.tcl $(CLIP_NETLIST_DIR)/rtl/probe_registers.svh -rtl
	@$(call SIMULATION_FILES,$(CLIP_NETLIST_DIR)/rtl.f,$(RTL_SOURCES),$(CLIP_NETLIST_BENCH),tb $(CLIP_NETLIST_DIR)/rtl)
	@for test in $(CLIP_STROBE_TESTS); do \
	  echo "Rebuilt STATUS write strobe on the RTL, test $$test"; \
	  $(call SIMULATE,$(CLIP_NETLIST_DIR)/rtl.f,maitland_gpe_netlist_probe_tb,1,$(CLIP_NETLIST_DIR)/strobe_$$test.log,BENCH PASS,+test=$$test $(CLIP_NETLIST_PLUSARGS)) \
	    || { echo "CLIP-MEETING FAIL test $$test, see $(CLIP_NETLIST_DIR)/strobe_$$test.log"; exit 1; }; \
	  grep -q '^STROBE-REBUILD PASS' $(CLIP_NETLIST_DIR)/strobe_$$test.log \
	    || { echo "CLIP-MEETING FAIL test $$test gives no comparison or a strobe that differs"; exit 1; }; \
	done
