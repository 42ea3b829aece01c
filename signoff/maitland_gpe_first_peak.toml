include = "signoff/maitland_gpe.limits.toml"
design = "eco/first_peak/design.json"

[files]
synth = "build/first_peak/synth/maitland_gpe.v"
def = "build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.def"
gds = "build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latch are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the ring_clk and clk_core parts of scan chain 7"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once in every domain that it clears and released there through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.read_gray", "u_request_fifo.write_gray", "u_response_fifo.read_gray", "u_response_fifo.write_gray"]
stages = 3
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].word", "u_response_fifo.g_entry[*].word"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[retimed]]
registers = ["u_packer.g_entry[*].word", "g_lane[*].u_lane.u_gate_unit.slot_found"]
reason = "synthesis simplified their next state across the register boundary, which the register-by-register proof cannot follow; the equivalence checker proves the synthesized netlist equal to the RTL"


# The first-peak ECO starts from the final layout of release 1.0
[frozen]
start = "build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the first-peak ECO adds registers and clock leaves to the gate units and replaces the enable cell of eight peak clock gates"
except = [
  # New flip-flops on the staging, active and sample-count clocks of each
  # measure gate: first_peak and gap, staged and active, the below-threshold
  # count and the run-ended flag. They are new sinks of the clock tree.
  "eco_lane0_gate1_staging_first_peak", "eco_lane0_gate1_staging_gap_0", "eco_lane0_gate1_staging_gap_1",
  "eco_lane0_gate1_active_first_peak", "eco_lane0_gate1_active_gap_0", "eco_lane0_gate1_active_gap_1",
  "eco_lane0_gate1_below_count_0", "eco_lane0_gate1_below_count_1", "eco_lane0_gate1_below_count_2",
  "eco_lane0_gate1_below_count_3", "eco_lane0_gate1_below_count_4", "eco_lane0_gate1_below_count_5",
  "eco_lane0_gate1_run_ended", "eco_lane0_gate2_staging_first_peak", "eco_lane0_gate2_staging_gap_0",
  "eco_lane0_gate2_staging_gap_1", "eco_lane0_gate2_active_first_peak", "eco_lane0_gate2_active_gap_0",
  "eco_lane0_gate2_active_gap_1", "eco_lane0_gate2_below_count_0", "eco_lane0_gate2_below_count_1",
  "eco_lane0_gate2_below_count_2", "eco_lane0_gate2_below_count_3", "eco_lane0_gate2_below_count_4",
  "eco_lane0_gate2_below_count_5", "eco_lane0_gate2_run_ended", "eco_lane0_gate3_staging_first_peak",
  "eco_lane0_gate3_staging_gap_0", "eco_lane0_gate3_staging_gap_1", "eco_lane0_gate3_active_first_peak",
  "eco_lane0_gate3_active_gap_0", "eco_lane0_gate3_active_gap_1", "eco_lane0_gate3_below_count_0",
  "eco_lane0_gate3_below_count_1", "eco_lane0_gate3_below_count_2", "eco_lane0_gate3_below_count_3",
  "eco_lane0_gate3_below_count_4", "eco_lane0_gate3_below_count_5", "eco_lane0_gate3_run_ended",
  "eco_lane1_gate1_staging_first_peak", "eco_lane1_gate1_staging_gap_0", "eco_lane1_gate1_staging_gap_1",
  "eco_lane1_gate1_active_first_peak", "eco_lane1_gate1_active_gap_0", "eco_lane1_gate1_active_gap_1",
  "eco_lane1_gate1_below_count_0", "eco_lane1_gate1_below_count_1", "eco_lane1_gate1_below_count_2",
  "eco_lane1_gate1_below_count_3", "eco_lane1_gate1_below_count_4", "eco_lane1_gate1_below_count_5",
  "eco_lane1_gate1_run_ended", "eco_lane1_gate2_staging_first_peak", "eco_lane1_gate2_staging_gap_0",
  "eco_lane1_gate2_staging_gap_1", "eco_lane1_gate2_active_first_peak", "eco_lane1_gate2_active_gap_0",
  "eco_lane1_gate2_active_gap_1", "eco_lane1_gate2_below_count_0", "eco_lane1_gate2_below_count_1",
  "eco_lane1_gate2_below_count_2", "eco_lane1_gate2_below_count_3", "eco_lane1_gate2_below_count_4",
  "eco_lane1_gate2_below_count_5", "eco_lane1_gate2_run_ended", "eco_lane1_gate3_staging_first_peak",
  "eco_lane1_gate3_staging_gap_0", "eco_lane1_gate3_staging_gap_1", "eco_lane1_gate3_active_first_peak",
  "eco_lane1_gate3_active_gap_0", "eco_lane1_gate3_active_gap_1", "eco_lane1_gate3_below_count_0",
  "eco_lane1_gate3_below_count_1", "eco_lane1_gate3_below_count_2", "eco_lane1_gate3_below_count_3",
  "eco_lane1_gate3_below_count_4", "eco_lane1_gate3_below_count_5", "eco_lane1_gate3_run_ended",
  "eco_lane2_gate1_staging_first_peak", "eco_lane2_gate1_staging_gap_0", "eco_lane2_gate1_staging_gap_1",
  "eco_lane2_gate1_active_first_peak", "eco_lane2_gate1_active_gap_0", "eco_lane2_gate1_active_gap_1",
  "eco_lane2_gate1_below_count_0", "eco_lane2_gate1_below_count_1", "eco_lane2_gate1_below_count_2",
  "eco_lane2_gate1_below_count_3", "eco_lane2_gate1_below_count_4", "eco_lane2_gate1_below_count_5",
  "eco_lane2_gate1_run_ended", "eco_lane2_gate2_staging_first_peak", "eco_lane2_gate2_staging_gap_0",
  "eco_lane2_gate2_staging_gap_1", "eco_lane2_gate2_active_first_peak", "eco_lane2_gate2_active_gap_0",
  "eco_lane2_gate2_active_gap_1", "eco_lane2_gate2_below_count_0", "eco_lane2_gate2_below_count_1",
  "eco_lane2_gate2_below_count_2", "eco_lane2_gate2_below_count_3", "eco_lane2_gate2_below_count_4",
  "eco_lane2_gate2_below_count_5", "eco_lane2_gate2_run_ended", "eco_lane2_gate3_staging_first_peak",
  "eco_lane2_gate3_staging_gap_0", "eco_lane2_gate3_staging_gap_1", "eco_lane2_gate3_active_first_peak",
  "eco_lane2_gate3_active_gap_0", "eco_lane2_gate3_active_gap_1", "eco_lane2_gate3_below_count_0",
  "eco_lane2_gate3_below_count_1", "eco_lane2_gate3_below_count_2", "eco_lane2_gate3_below_count_3",
  "eco_lane2_gate3_below_count_4", "eco_lane2_gate3_below_count_5", "eco_lane2_gate3_run_ended",
  # Enable cells of the peak clock gates that take the run-ended term. Each
  # nand2 gives way to an o21ai at the clock gate, and the nand2b of lane 0
  # gate 2 stays with an or2 in front of it, so it is not listed.
  "g_lane[0].u_lane.u_gate_unit.g_gate[1].u_peak_gate._06_",
  "g_lane[0].u_lane.u_gate_unit.g_gate[3].u_peak_gate._06_",
  "g_lane[1].u_lane.u_gate_unit.g_gate[1].u_peak_gate._06_",
  "g_lane[1].u_lane.u_gate_unit.g_gate[2].u_peak_gate._06_",
  "g_lane[1].u_lane.u_gate_unit.g_gate[3].u_peak_gate._06_",
  "g_lane[2].u_lane.u_gate_unit.g_gate[1].u_peak_gate._06_",
  "g_lane[2].u_lane.u_gate_unit.g_gate[2].u_peak_gate._06_",
  "g_lane[2].u_lane.u_gate_unit.g_gate[3].u_peak_gate._08_",
  # Leaf buffers of the gated clocks, hung beside full leaves on the branch
  # above them, each for up to eight of the new flip-flops
  "eco_lane0_active_clock_0", "eco_lane0_active_clock_1", "eco_lane0_active_clock_2", "eco_lane0_active_clock_3",
  "eco_lane0_count_clock_0", "eco_lane0_count_clock_1", "eco_lane0_count_clock_2", "eco_lane0_count_clock_3",
  "eco_lane0_count_clock_4", "eco_lane0_gate1_staging_clock_0", "eco_lane0_gate2_staging_clock_0",
  "eco_lane0_gate3_staging_clock_0", "eco_lane1_active_clock_0", "eco_lane1_active_clock_1",
  "eco_lane1_active_clock_2", "eco_lane1_count_clock_0", "eco_lane1_count_clock_1", "eco_lane1_count_clock_2",
  "eco_lane1_gate1_staging_clock_0", "eco_lane1_gate2_staging_clock_0", "eco_lane1_gate3_staging_clock_0",
  "eco_lane2_active_clock_0", "eco_lane2_active_clock_1", "eco_lane2_count_clock_0", "eco_lane2_count_clock_1",
  "eco_lane2_count_clock_2", "eco_lane2_count_clock_3", "eco_lane2_gate1_staging_clock_0",
  "eco_lane2_gate2_staging_clock_0", "eco_lane2_gate3_staging_clock_0",
]

# Size of the ECO
# Cells added: 9 measure gates of 13 flip-flops and 34 gates each give 423
# cells. The new sinks need about one leaf buffer for every 8 on the count
# and active clocks of each lane and one on each staging clock, 25 to 35.
# Repair adds about one buffer for every four new cells, about 100, for the
# new scan links, the read-data bits and the start-of-sweep copies. That is
# about 560, bounded at 600.
[[goal]]
figure = "cells_added"
max = 600

# Every cell of release 1.0 is locked while the ECO places, repairs and routes
[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: about 560 new nets, one for each new cell, and some 400 nets of
# release 1.0 whose pins change (9 gates of window, reached, hit, start of
# sweep, active crossing, after-pending and slot-valid inputs and the three
# nets of the enable cell; 9 read-data bits; about 120 reset and scan-enable
# nets; 117 scan links taken over; about 40 clock leaves). The router also
# moves the wires of neighbours to make room in the full gate-unit channels,
# taken as 40% more. That is about 1,340, bounded at 1,500.
[[goal]]
figure = "nets_rerouted"
max = 1500
