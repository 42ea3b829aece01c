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
