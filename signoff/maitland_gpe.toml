include = "signoff/maitland_gpe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/maitland_gpe.v"
def = "build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.gds"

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
reason = "each reset is asserted at once in its own domain and released there through a two-flop synchronizer, and reaches the crossing logic of the other domain only through a two-flop synchronizer on that domain's clock, which asserts and releases it there"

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

[[fault]]
name = "record_count_without_reset"
patch = "tests/faults/record_count_no_reset.patch"
command = "make check-reset-x-rtl"
says = "RESET-X FAIL"

[[fault]]
name = "final_netlist_count_without_reset"
build = "python3 tests/faults/unreset_flops.py build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.v u_packer.count"
command = "make check-reset-x-final"
says = "RESET-X FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.v"]

[[fault]]
name = "broken_scan_link"
build = "python3 tests/faults/break_scan_link.py build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.v build/flow/results/ihp-sg13g2/maitland_gpe/base/scan_chains.txt"
command = "make check-scan SCAN_NETLIST=build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.v"
says = "SCAN-SHIFT FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.v"]

[[fault]]
name = "topmetal2_shape"
build = "python3 tests/faults/add_topmetal2.py build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.gds"
command = "make check-topmetal2"
says = "TOPMETAL2 FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.gds"]

[[fault]]
name = "weak_clock_buffer"
build = "make -f tests/faults/faults.mk weak-clock-buffer"
command = "make check-clocks"
says = "CLOCK-REPORT FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/4_cts.odb"]

[[fault]]
name = "floorplan_rows_removed"
build = "make -f tests/faults/faults.mk fewer-rows"
command = "make check-utilization"
says = "UTILIZATION FAIL start utilization"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def"]

[[fault]]
name = "port_off_its_edge"
build = "python3 tests/faults/move_pin.py build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def 'cmp_valid[0]'"
command = "make check-floorplan RESULTS=build/flow/results/ihp-sg13g2/maitland_gpe/base REPORTS=build/flow/reports/ihp-sg13g2/maitland_gpe/base -o build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def"
says = "pin cmp_valid[0] is not on the east edge"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def"]

[[fault]]
name = "die_grown_by_a_row"
build = "python3 tests/faults/grow_die.py build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def"
command = "make check-floorplan RESULTS=build/flow/results/ihp-sg13g2/maitland_gpe/base REPORTS=build/flow/reports/ihp-sg13g2/maitland_gpe/base -o build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def"
says = "not the frozen"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def"]

[[fault]]
name = "mirrored_memory"
build = "make -f tests/faults/faults.mk mirrored-memory"
command = "make check-flow RESULTS=build/flow/results/ihp-sg13g2/maitland_gpe/base -o build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.odb"
says = "is MX, not R0"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.odb"]

[[fault]]
name = "scan_link_broken_in_final_layout"
build = "python3 tests/faults/break_routed_scan_link.py build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def build/flow/results/ihp-sg13g2/maitland_gpe/base/scan_chains.txt"
command = "make check-chains-final RESULTS=build/flow/results/ihp-sg13g2/maitland_gpe/base FINAL=build/flow/results/ihp-sg13g2/maitland_gpe/eco -o build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def"
says = "is broken, its SCD pin is driven by"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def"]

[[fault]]
name = "memory_off_its_route_tile_line"
build = "python3 tests/faults/move_memory.py build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def 'g_lane[1].u_lane.u_gate_unit.u_gate_memory.u_macro' --dy-um -0.2"
command = "make check-floorplan RESULTS=build/flow/results/ihp-sg13g2/maitland_gpe/base REPORTS=build/flow/reports/ihp-sg13g2/maitland_gpe/base -o build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def"
says = "lies off its global routing tile line"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/base/3_3_place_gp.def"]

[[fault]]
name = "global_route_over_capacity"
build = "cp tools/excerpts/global_route_run07.log build/flow/logs/ihp-sg13g2/maitland_gpe/base/5_1_grt.log"
command = "make check-global-route"
says = "GLOBAL-ROUTE FAIL 1 gcell edges over capacity"
needs = ["build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_segments.txt", "build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_geometry.txt"]

[[fault]]
name = "global_route_west_end_full"
build = "python3 tests/faults/crowd_west_end.py build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_geometry.txt --lane 1"
command = "make check-global-route"
says = "smallest margin -"
needs = ["build/flow/logs/ihp-sg13g2/maitland_gpe/base/5_1_grt.log", "build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_segments.txt", "build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_geometry.txt"]

[[fault]]
name = "fast_model_with_slow_delays"
build = "cp build/flow/handoff/maitland_gpe_slow.lib build/flow/handoff/maitland_gpe_fast.lib"
command = "make compare-views -o $PWD/build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.gds -o $PWD/build/flow/handoff/maitland_gpe_slow.spef -o $PWD/build/flow/handoff/maitland_gpe_fast.spef"
says = "of the figures differ, are missing or can't be read"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.odb", "build/flow/handoff/maitland_gpe_slow.spef", "build/flow/handoff/maitland_gpe_fast.spef"]

[[fault]]
name = "slice_registers_off_their_rows"
build = "python3 tests/faults/move_slice_registers.py build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def build/flow/results/ihp-sg13g2/maitland_gpe/base/slices.txt"
command = "make routed-slice-figure FINAL=build/flow/results/ihp-sg13g2/maitland_gpe/eco RESULTS=build/flow/results/ihp-sg13g2/maitland_gpe/base -o build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def"
says = "SLICE-FIGURE FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def"]

[[fault]]
name = "flip_flop_ahead_of_its_clock_gate"
build = "make -f tests/faults/faults.mk bypassed-clock-gate"
command = "make check-clock-gating"
says = "CLOCK-GATING FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.odb"]

[[fault]]
name = "spare_cell_moved"
build = "make -f tests/faults/faults.mk moved-spare"
command = "make check-spares"
says = "SPARES FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.odb", "build/flow/results/ihp-sg13g2/maitland_gpe/base/spares.txt"]

[[fault]]
name = "spare_island_left_out"
build = "python3 tests/faults/drop_island.py build/flow/results/ihp-sg13g2/maitland_gpe/base/spares.txt --island 20"
command = "make check-spare-distance"
says = "SPARE-DISTANCE FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe/eco/6_final.def", "build/flow/results/ihp-sg13g2/maitland_gpe/base/spares.txt"]

[[fault]]
name = "global_route_island_crowded"
build = "python3 tests/faults/crowd_island.py build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_geometry.txt --spares build/flow/results/ihp-sg13g2/maitland_gpe/base/spares.txt --island 20"
command = "make check-global-route"
says = "round the islands"
needs = ["build/flow/logs/ihp-sg13g2/maitland_gpe/base/5_1_grt.log", "build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_segments.txt", "build/flow/reports/ihp-sg13g2/maitland_gpe/base/global_route_geometry.txt", "build/flow/results/ihp-sg13g2/maitland_gpe/base/spares.txt"]

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_abstract_pin.py build/flow/handoff/maitland_gpe.lef 'cmp_env[5]'"
command = "make check-pin-positions"
says = "PIN-POSITIONS FAIL"
needs = ["build/flow/handoff/maitland_gpe.lef"]

[[fault]]
name = "lockstep_output_delay"
patch = "tests/faults/lockstep_output_delay.patch"
command = "make check-lockstep"
says = "LOCKSTEP FAIL"

[[fault]]
name = "lockstep_first_sample_load"
patch = "tests/faults/lockstep_first_sample_load.patch"
command = "make check-lockstep"
says = "LOCKSTEP FAIL"

[[fault]]
name = "sideband_gate_always_open"
patch = "tests/faults/sideband_gate_always_open.patch"
command = "make check-lockstep LOCKSTEP_SCENARIOS=workload"
says = "clocks its sideband lines on"

[[fault]]
name = "lockstep_last_word_peak"
patch = "tests/faults/lockstep_last_word_peak.patch"
command = "make check-lockstep LOCKSTEP_SCENARIOS=last_word"
says = "LOCKSTEP FAIL last_word"

[[fault]]
name = "lockstep_meeting_forward"
patch = "tests/faults/lockstep_meeting_forward.patch"
command = "make check-lockstep LOCKSTEP_SCENARIOS=meeting"
says = "LOCKSTEP FAIL meeting: case meeting"

[[fault]]
name = "memory_bit_stuck_at_one"
patch = "tests/faults/memory_stuck_at.patch"
command = "make check-memory-march"
says = "BENCH FAIL"
release = true

[[fault]]
name = "memory_coupling_between_words"
patch = "tests/faults/memory_coupling.patch"
command = "make check-memory-march"
says = "BENCH FAIL"
release = true

# Faults of the CLIP status bits, each planted in the RTL

[[fault]]
name = "clip_positive_only"
patch = "tests/faults/clip_positive_only.patch"
fails = "bench:run/test=bank_swap,clip,seed=1"

[[fault]]
name = "clip_negative_only"
patch = "tests/faults/clip_negative_only.patch"
fails = "bench:run/test=bank_swap,clip,seed=1"

[[fault]]
name = "clip_one_step_inside"
patch = "tests/faults/clip_one_step_inside.patch"
fails = "bench:run/test=bank_swap,clip,seed=1"

[[fault]]
name = "clip_one_step_inside_in_vectors"
patch = "tests/faults/clip_one_step_inside.patch"
fails = "bench:run/test=vectors"

[[fault]]
name = "clip_from_input"
patch = "tests/faults/clip_from_input.patch"
fails = "bench:run/test=bank_swap,clip,seed=1"

[[fault]]
name = "clip_clear_every_lane"
patch = "tests/faults/clip_clear_every_lane.patch"
fails = "bench:run/test=bank_swap,clip,seed=1"

[[fault]]
name = "clip_held_output"
patch = "tests/faults/clip_held_output.patch"
fails = "bench:run/test=bank_swap,clip,seed=1"

[[fault]]
name = "clip_kept_through_reset"
patch = "tests/faults/clip_kept_through_reset.patch"
fails = "bench:run/test=resets,seed=1"

# Only the probe testbench sees an event meet its clearing write
[[fault]]
name = "clip_clear_wins"
patch = "tests/faults/clip_clear_wins.patch"
command = "make check-clip-meeting"
says = "clear of its CLIP bit at edge"

# A change outside the CLIP bits, which the lockstep against release 1.4 shows
[[fault]]
name = "clip_onto_lost_bits"
patch = "tests/faults/clip_onto_lost_bits.patch"
command = "make check-lockstep LOCKSTEP_SCENARIOS=clip"
says = "port ring_out_data"

# The meeting case on the synthesized netlist, where the probe rebuilds the
# STATUS write from the bridge's registers
[[fault]]
name = "clip_clear_wins_in_netlist"
patch = "tests/faults/clip_clear_wins.patch"
build = "make synth THREADS=4"
command = "make check-clip-meeting-netlist"
says = "clear of its CLIP bit at edge"
needs = ["build/synth/maitland_gpe.v"]

[[fault]]
name = "clip_probe_register_renamed"
build = "sed -i 's/u_core_bridge[.]exec_word[[]3[]]/u_core_bridge.exec_word_3/' build/synth/maitland_gpe.v"
command = "make check-clip-meeting-netlist"
says = "CLIP-MEETING FAIL 0 flip-flops of u_core_bridge.exec_word[3]"
needs = ["build/synth/maitland_gpe.v"]

[[fault]]
name = "status_write_strobed_by_reads"
patch = "tests/clip_meeting/status_write_on_reads.patch"
command = "make check-clip-meeting-strobe"
says = "rebuilt STATUS write strobe"

# The hand-off views of release 1.6 that the repository keeps
[[rebuilt]]
committed = "views/maitland_gpe.lef"
built = "build/flow/handoff/maitland_gpe.lef"

[[rebuilt]]
committed = "views/maitland_gpe_slow.lib"
built = "build/flow/handoff/maitland_gpe_slow.lib"

[[rebuilt]]
committed = "views/maitland_gpe_fast.lib"
built = "build/flow/handoff/maitland_gpe_fast.lib"

[[rebuilt]]
committed = "views/maitland_gpe_func.sdc"
built = "build/flow/handoff/maitland_gpe_func.sdc"

[[rebuilt]]
committed = "views/maitland_gpe_shift.sdc"
built = "build/flow/handoff/maitland_gpe_shift.sdc"

# Survivors of the mutant draw that the held-clock reset test catches
[[fault]]
name = "request_pointer_sync_without_reset"
patch = "tests/faults/mutant_survivor_15.patch"
fails = "bench:run/test=resets,held_clock_resets,seed=2"

[[fault]]
name = "filter_flag_without_reset"
patch = "tests/faults/mutant_survivor_26.patch"
fails = "bench:run/test=resets,held_clock_resets,seed=2"


# Enabling a lane must clear its pending bank swap
[[fault]]
name = "swap_kept_on_enable"
patch = "tests/faults/swap_kept_on_enable.patch"
fails = "bench:run/test=bank_swap,clip,seed=1"
