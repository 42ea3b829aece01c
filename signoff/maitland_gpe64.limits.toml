# Maitland-GPE-64 sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned 38,000 cells (release 1.4 with the law bit, memory B's capture rank and CLIP); the ceiling is twice that
cells = 76000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossings between clk_core and ring_clk are bounded to one clk_core period
[timing]
max_delay_ns = 7.692

# Clocks by mode; clk_core at 130 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Beamformer port, west edge
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Compressor port, east edge
[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Register ring, north edge, 16 ns of ring_clk each way
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Other ports, test ports among them, 40% of their clock each way
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Three samples per cycle at 130 MHz, from the workload run
[[goal]]
figure = "bench_throughput_msps"
min = 390.0

# Envelope and gate flags within 18 cycles of the sample
[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline about 3,446,500 um2 at 53.75% start utilization of the planned area; the ceiling allows 2% for the estimate
[[goal]]
figure = "die_area_um2"
max = 3523000

# Workload power at 130 MHz: the 32-law part's 20.86 mW with three more macros and a larger tree, less stopped spare clocks, and 0.7 mW for repair
[[goal]]
figure = "power_mw"
max = 21.8
