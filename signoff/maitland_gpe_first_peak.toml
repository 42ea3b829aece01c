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
reason = "the first-peak ECO adds registers, gates and clock leaves to the gate units; the two drivers that it sizes up keep their places"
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
  # Leaf buffers of the gated clocks, each hung on the net that drives its
  # sibling leaves, for up to eight of the new flip-flops
  "eco_lane0_active_clock_0", "eco_lane0_active_clock_1", "eco_lane0_active_clock_2", "eco_lane0_active_clock_3",
  "eco_lane0_count_clock_0", "eco_lane0_count_clock_1", "eco_lane0_count_clock_2", "eco_lane0_count_clock_3",
  "eco_lane0_gate1_staging_clock_0", "eco_lane0_gate2_staging_clock_0", "eco_lane0_gate3_staging_clock_0",
  "eco_lane1_active_clock_0", "eco_lane1_active_clock_1", "eco_lane1_count_clock_0", "eco_lane1_count_clock_1",
  "eco_lane1_count_clock_2", "eco_lane1_count_clock_3", "eco_lane1_gate1_staging_clock_0",
  "eco_lane1_gate2_staging_clock_0", "eco_lane1_gate3_staging_clock_0", "eco_lane2_active_clock_0",
  "eco_lane2_active_clock_1", "eco_lane2_count_clock_0", "eco_lane2_count_clock_1", "eco_lane2_count_clock_2",
  "eco_lane2_count_clock_3", "eco_lane2_gate1_staging_clock_0", "eco_lane2_gate2_staging_clock_0",
  "eco_lane2_gate3_staging_clock_0",
]

# Size of the ECO
# Cells added: 9 measure gates of 13 flip-flops and 36 gates each, and two
# more gates in each of the two gates whose term comes from an a21oi, give
# 445 cells (the run, the counter and the gap compare, the block term, its
# gate on the peak-mode term and the result's multiplexer). The new sinks need
# about one leaf buffer for every 8 on the count and active clocks of each
# lane and one on each staging clock, 25 to 35. Repair adds buffers on the
# three long read-data nets of each lane, the new scan links and the
# start-of-sweep copies, about 100 to 130. That is about 600. The bound of
# 620 was set after a run of this form that added 579 cells, and the final
# form adds 602, 447 of them from the patch and 29 of those clock buffers.
[[goal]]
figure = "cells_added"
max = 620

# Every cell of release 1.0 is locked while the ECO places, repairs and routes
[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: about 600 new nets, one for each new cell, and some 400 nets of
# release 1.0 whose pins change (9 gates of window, window-and-reached, hit,
# start of sweep, active crossing, the peak-mode term's input and the
# slot-valid inputs; 9 read-data bits; about 120 reset and scan-enable nets;
# 117 scan links taken over and about 80 more for the flip-flops handed
# between chains; about 40 clock leaves), about 1,000 in all. The router
# also moves the wires of neighbours in the full gate-unit channels, and
# these add about half again, about 1,500. Two runs of this form measured
# 1,382 and 1,532 (the stage itself counted 914 and 939), and the bound of
# 1,700 was set after them.
[[goal]]
figure = "nets_rerouted"
max = 1700

# Hand-off views of release 1.1
[[rebuilt]]
committed = "views/first_peak/maitland_gpe.lef"
built = "build/flow/handoff_first_peak/maitland_gpe.lef"

[[rebuilt]]
committed = "views/first_peak/maitland_gpe_slow.lib"
built = "build/flow/handoff_first_peak/maitland_gpe_slow.lib"

[[rebuilt]]
committed = "views/first_peak/maitland_gpe_fast.lib"
built = "build/flow/handoff_first_peak/maitland_gpe_fast.lib"

[[rebuilt]]
committed = "views/first_peak/maitland_gpe_func.sdc"
built = "build/flow/handoff_first_peak/maitland_gpe_func.sdc"

[[rebuilt]]
committed = "views/first_peak/maitland_gpe_shift.sdc"
built = "build/flow/handoff_first_peak/maitland_gpe_shift.sdc"

# Planted faults of the own checks, on the ECO's layout and the patched copy
[[fault]]
name = "record_count_without_reset"
patch = "tests/faults/record_count_no_reset.patch"
build = "make first-peak-copy"
command = "make first-peak-check-reset-x-rtl"
says = "RESET-X FAIL"

[[fault]]
name = "final_netlist_count_without_reset"
build = "python3 tests/faults/unreset_flops.py build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.v u_packer.count"
command = "make first-peak-check-reset-x-final"
says = "RESET-X FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.v"]

[[fault]]
name = "broken_scan_link"
build = "python3 tests/faults/break_scan_link.py build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.v build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/scan_chains.txt"
command = "make first-peak-check-scan SCAN_NETLIST=build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.v"
says = "SCAN-SHIFT FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.v"]

[[fault]]
name = "topmetal2_shape"
build = "python3 tests/faults/add_topmetal2.py build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.gds"
command = "make first-peak-check-topmetal2"
says = "TOPMETAL2 FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.gds"]

[[fault]]
name = "weak_clock_buffer"
build = "make -f tests/faults/faults.mk weak-clock-buffer"
command = "make first-peak-check-clocks"
says = "CLOCK-REPORT FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/4_cts.odb"]

[[fault]]
name = "floorplan_rows_removed"
build = "make -f tests/faults/faults.mk fewer-rows"
command = "make first-peak-check-utilization"
says = "UTILIZATION FAIL start utilization"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.def"]

[[fault]]
name = "global_route_over_capacity"
build = "cp tools/excerpts/global_route_run07.log build/flow/logs/ihp-sg13g2/maitland_gpe/first_peak/eco.log"
command = "make first-peak-check-global-route"
says = "GLOBAL-ROUTE FAIL 1 gcell edges over capacity"

[[fault]]
name = "fast_model_with_slow_delays"
build = "cp build/flow/handoff_first_peak/maitland_gpe_slow.lib build/flow/handoff_first_peak/maitland_gpe_fast.lib"
command = "make first-peak-compare-views FIRST_PEAK_OLD='$PWD/build/flow/handoff_first_peak/maitland_gpe_slow.spef $PWD/build/flow/handoff_first_peak/maitland_gpe_fast.spef'"
says = "of the figures differ, are missing or can't be read"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.odb", "build/flow/handoff_first_peak/maitland_gpe_slow.spef", "build/flow/handoff_first_peak/maitland_gpe_fast.spef"]

[[fault]]
name = "slice_registers_off_their_rows"
build = "python3 tests/faults/move_slice_registers.py build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.def build/flow/results/ihp-sg13g2/maitland_gpe/base/slices.txt"
command = "make first-peak-routed-slice-figure"
says = "SLICE-FIGURE FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.def"]

[[fault]]
name = "flip_flop_ahead_of_its_clock_gate"
build = "make -f tests/faults/faults.mk bypassed-clock-gate FAULT_FINAL=build/flow/results/ihp-sg13g2/maitland_gpe/first_peak"
command = "make first-peak-check-clock-gating"
says = "CLOCK-GATING FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/first_peak/6_final.odb"]

[[fault]]
name = "memory_bit_stuck_at_one"
patch = "tests/faults/memory_stuck_at.patch"
build = "make first-peak-copy"
command = "make first-peak-memory-march"
says = "BENCH FAIL"
release = true

[[fault]]
name = "memory_coupling_between_words"
patch = "tests/faults/memory_coupling.patch"
build = "make first-peak-copy"
command = "make first-peak-memory-march"
says = "BENCH FAIL"
release = true
