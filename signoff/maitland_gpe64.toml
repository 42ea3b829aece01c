include = "signoff/maitland_gpe64.limits.toml"
design = "gpe64/design.json"

[files]
synth = "build/gpe64/synth/maitland_gpe64.v"
def = "build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/gpe64/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/gpe64/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# The hand-off views of maitland_gpe64 that the repository keeps
[[rebuilt]]
committed = "views/gpe64/maitland_gpe64.lef"
built = "build/flow/handoff_gpe64/maitland_gpe64.lef"

[[rebuilt]]
committed = "views/gpe64/maitland_gpe64_slow.lib"
built = "build/flow/handoff_gpe64/maitland_gpe64_slow.lib"

[[rebuilt]]
committed = "views/gpe64/maitland_gpe64_fast.lib"
built = "build/flow/handoff_gpe64/maitland_gpe64_fast.lib"

[[rebuilt]]
committed = "views/gpe64/maitland_gpe64_func.sdc"
built = "build/flow/handoff_gpe64/maitland_gpe64_func.sdc"

[[rebuilt]]
committed = "views/gpe64/maitland_gpe64_shift.sdc"
built = "build/flow/handoff_gpe64/maitland_gpe64_shift.sdc"

[[retimed]]
registers = ["u_packer.g_entry[*].word", "g_lane[*].u_lane.u_gate_unit.slot_found"]
reason = "synthesis simplified their next state across the register boundary, which the register-by-register proof cannot follow; the equivalence checker proves the synthesized netlist equal to the RTL"

# Faults of the 64-law cases, each in the copy's RTL

[[fault]]
name = "gpe64_start_law_bit"
patch = "tests/faults/gpe64_start_law_bit.patch"
fails = "bench:run/test=bank_swap,clip,laws,seed=1"

[[fault]]
name = "gpe64_memory_b_one_late"
patch = "tests/faults/gpe64_memory_b_one_late.patch"
fails = "bench:run/test=bank_swap,clip,laws,seed=1"

[[fault]]
name = "gpe64_ring_write_lost_at_prefetch"
patch = "tests/faults/gpe64_ring_write_lost_at_prefetch.patch"
fails = "bench:run/test=bank_swap,clip,laws,seed=1"

[[fault]]
name = "gpe64_gate_law_bit"
patch = "tests/faults/gpe64_gate_law_bit.patch"
fails = "bench:run/test=bank_swap,clip,laws,seed=1"

[[fault]]
name = "gpe64_gate_bank_bit"
patch = "tests/faults/gpe64_gate_bank_bit.patch"
fails = "bench:run/test=bank_swap,clip,laws,seed=1"

[[fault]]
name = "gpe64_unmapped_gate_words"
patch = "tests/faults/gpe64_unmapped_gate_words.patch"
fails = "bench:run/test=ring,seed=1"

# A flag whose missing reset only a clock edge in the reset would hide
[[fault]]
name = "gpe64_filter_flag_without_reset"
patch = "tests/faults/gpe64_filter_flag_without_reset.patch"
fails = "bench:run/test=resets,held_clock_resets,seed=2"

# The 32-law map's decoder, which only the 32-law RTL holds
[[fault]]
name = "unmapped_gate_words_32"
patch = "tests/faults/unmapped_gate_words_32.patch"
command = "make check-unmapped-base"
says = "BENCH FAIL"

# Only the probe testbench sees a CLIP event meet its clearing write
[[fault]]
name = "gpe64_clip_clear_wins"
patch = "tests/faults/gpe64_clip_clear_wins.patch"
command = "make gpe64-clip-meeting"
says = "clear of its CLIP bit at edge"

# Faults of the own checks, each planted in a layout, netlist, list or testbench of the derivative

[[fault]]
name = "gpe64_record_count_without_reset"
patch = "tests/faults/record_count_no_reset.patch"
build = "make gpe64-copy"
command = "make gpe64-check-reset-x-rtl"
says = "RESET-X FAIL"

[[fault]]
name = "gpe64_final_netlist_count_without_reset"
build = "python3 tests/faults/unreset_flops.py build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.v u_packer.count"
command = "make gpe64-check-reset-x-final"
says = "RESET-X FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.v"]

[[fault]]
name = "gpe64_broken_scan_link"
build = "python3 tests/faults/break_scan_link.py build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.v build/flow/results/ihp-sg13g2/maitland_gpe64/base/scan_chains.txt"
command = "make gpe64-check-scan SCAN_NETLIST=build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.v"
says = "SCAN-SHIFT FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.v", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/scan_chains.txt"]

[[fault]]
name = "gpe64_weak_clock_buffer"
build = "make -f tests/faults/faults.mk gpe64-weak-clock-buffer"
command = "make gpe64-check-clocks"
says = "CLOCK-REPORT FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/base/4_cts.odb"]

[[fault]]
name = "gpe64_weak_final_clock_buffer"
build = "make -f tests/faults/faults.mk gpe64-weak-final-clock-buffer"
command = "make gpe64-check-clocks-final"
says = "CLOCK-REPORT FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.odb", "build/flow/handoff_gpe64/maitland_gpe64_slow.spef", "build/flow/handoff_gpe64/maitland_gpe64_fast.spef"]

[[fault]]
name = "gpe64_topmetal2_shape"
build = "python3 tests/faults/add_topmetal2.py build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.gds"
command = "make gpe64-check-topmetal2"
says = "TOPMETAL2 FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.gds"]

[[fault]]
name = "gpe64_floorplan_rows_removed"
build = "make -f tests/faults/faults.mk gpe64-fewer-rows"
command = "make gpe64-check-utilization"
says = "UTILIZATION FAIL start utilization"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def"]

[[fault]]
name = "gpe64_flip_flop_ahead_of_its_clock_gate"
build = "make -f tests/faults/faults.mk gpe64-bypassed-clock-gate"
command = "make gpe64-check-clock-gating"
says = "CLOCK-GATING FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.odb"]

[[fault]]
name = "gpe64_slice_registers_off_their_rows_placed"
build = "python3 tests/faults/move_slice_registers.py build/flow/results/ihp-sg13g2/maitland_gpe64/base/3_place.def build/flow/results/ihp-sg13g2/maitland_gpe64/base/slices.txt"
command = "make gpe64-slice-figure -o $PWD/build/flow/results/ihp-sg13g2/maitland_gpe64/base/3_place.def"
says = "SLICE-FIGURE FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/base/3_place.def", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/slices.txt"]

[[fault]]
name = "gpe64_slice_registers_off_their_rows_routed"
build = "python3 tests/faults/move_slice_registers.py build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def build/flow/results/ihp-sg13g2/maitland_gpe64/base/slices.txt"
command = "make gpe64-routed-slice-figure -o $PWD/build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def"
says = "SLICE-FIGURE FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/slices.txt"]

[[fault]]
name = "gpe64_global_route_over_capacity"
build = "cp tools/excerpts/global_route_run07.log build/flow/logs/ihp-sg13g2/maitland_gpe64/base/5_1_grt.log"
command = "make gpe64-check-global-route -o $PWD/build/flow/results/ihp-sg13g2/maitland_gpe64/base/5_1_grt.odb"
says = "GLOBAL-ROUTE FAIL 1 gcell edges over capacity"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/base/5_1_grt.odb", "build/flow/logs/ihp-sg13g2/maitland_gpe64/base/5_1_grt.log", "build/flow/reports/ihp-sg13g2/maitland_gpe64/base/global_route_segments.txt", "build/flow/reports/ihp-sg13g2/maitland_gpe64/base/global_route_geometry.txt", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt"]

[[fault]]
name = "gpe64_global_route_island_crowded"
build = "python3 tests/faults/crowd_island.py build/flow/reports/ihp-sg13g2/maitland_gpe64/base/global_route_geometry.txt --spares build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt --island 20 --over"
command = "make gpe64-check-global-route -o $PWD/build/flow/results/ihp-sg13g2/maitland_gpe64/base/5_1_grt.odb"
says = "at the island 20 ("
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/base/5_1_grt.odb", "build/flow/logs/ihp-sg13g2/maitland_gpe64/base/5_1_grt.log", "build/flow/reports/ihp-sg13g2/maitland_gpe64/base/global_route_segments.txt", "build/flow/reports/ihp-sg13g2/maitland_gpe64/base/global_route_geometry.txt", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt"]

[[fault]]
name = "gpe64_scan_link_broken_in_final_layout"
build = "python3 tests/faults/break_routed_scan_link.py build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def build/flow/results/ihp-sg13g2/maitland_gpe64/base/scan_chains.txt"
command = "make gpe64-chains-final -o $PWD/build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def"
says = "is broken, its SCD pin is driven by"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/scan_chains.txt"]

[[fault]]
name = "gpe64_law_pins_across_bands"
build = "python3 tests/faults/swap_pins.py build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def 'bf_law[11]' 'bf_law[12]'"
command = "make gpe64-pin-plan"
says = "lies outside the band of lane"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def", "build/flow/handoff_gpe64/maitland_gpe64.lef"]

[[fault]]
name = "gpe64_abstract_pin_moved"
build = "python3 tests/faults/move_abstract_pin.py build/flow/handoff_gpe64/maitland_gpe64.lef 'cmp_env[5]'"
command = "make gpe64-pin-plan"
says = "in the abstract"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def", "build/flow/handoff_gpe64/maitland_gpe64.lef"]

[[fault]]
name = "gpe64_spare_cell_moved"
build = "make -f tests/faults/faults.mk gpe64-moved-spare"
command = "make gpe64-check-spares"
says = "SPARES FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.odb", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt"]

[[fault]]
name = "gpe64_band_clock_hold_flop_data_high"
build = "make -f tests/faults/faults.mk gpe64-band-hold-data-high"
command = "make gpe64-check-spares"
says = "/D of band clock gate spare_clock_gate_0 is not tied low"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.odb", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt"]

[[fault]]
name = "gpe64_spare_island_left_out"
build = "python3 tests/faults/drop_island.py build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt --island 20"
command = "make gpe64-check-spare-distance"
says = "SPARE-DISTANCE FAIL"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.def", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt"]

[[fault]]
name = "gpe64_spare_under_metal2"
build = "make -f tests/faults/faults.mk gpe64-covered-spare"
command = "make gpe64-check-spare-reach"
says = "Metal2 of fault_metal2_sheet"
needs = ["build/flow/results/ihp-sg13g2/maitland_gpe64/eco/6_final.odb", "build/flow/results/ihp-sg13g2/maitland_gpe64/base/spares.txt"]

[[fault]]
name = "gpe64_march_half_of_the_breakpoints"
patch = "tests/faults/gpe64_march_half_breakpoints.patch"
build = "make gpe64-copy"
command = "make gpe64-memory-march"
says = "MEMORY-MARCH FAIL"
release = true

[[fault]]
name = "gpe64_memory_b_bit_stuck_at_one"
patch = "tests/faults/gpe64_memory_b_stuck_at.patch"
build = "make gpe64-copy"
command = "make gpe64-memory-march"
says = "BENCH FAIL"
release = true

# Enabling a lane must clear its pending bank swap
[[fault]]
name = "gpe64_swap_kept_on_enable"
patch = "tests/faults/gpe64_swap_kept_on_enable.patch"
fails = "bench:run/test=bank_swap,clip,laws,seed=1"
