# Maitland-GPE sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossings between clk_core and ring_clk are bounded to one clk_core period
[timing]
max_delay_ns = 7.692

# Clocks by mode; clk_core at 130 MHz from release 1.3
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

# Outline fixed at RTL freeze: 2,298.24 x 1,149.12 um
[[goal]]
figure = "die_area_um2"
max = 2640954

# Workload power at 130 MHz with CLIP: release 1.4's 20.86 mW less the stopped spare clocks, with one lane band's spares kept for an ECO
[[goal]]
figure = "power_mw"
max = 20.4
