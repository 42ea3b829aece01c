# Maitland-GPE functional mode

# Clocks
set core_period 7.692
set ring_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock slew
# Hold every pin of the clock network to 200 ps rather than the registers'
# 150 ps. A clock gate reaches 160 ps at 23 fF at the slow corner, so 150 ps
# would put a buffer level under every gate, at about 0.25 ns of its enable
# path.
set_max_transition -clock_path 0.2 [all_clocks]

# Use the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls off
# Scan shift and the reset synchronizer bypass are not used in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival ring_clk]

# Beamformer port
set beamformer_inputs [get_ports {bf_valid bf_sos bf_law bf_data}]
set_input_delay {*}$core_outside -max 3.3 $beamformer_inputs
set_input_delay {*}$core_outside -min 0.0 $beamformer_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports bf_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports bf_ready]

# Compressor port
set compressor_outputs [get_ports {cmp_valid cmp_sos cmp_env cmp_rf cmp_gate cmp_rec_valid cmp_rec_data}]
set_input_delay {*}$core_outside -max 3.8 [get_ports cmp_rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports cmp_rec_ready]
set_output_delay {*}$core_outside -max 3.8 $compressor_outputs
set_output_delay {*}$core_outside -min 0.0 $compressor_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Resets
# Both resets take their budget from clk_core, the faster clock, because each
# one also feeds a synchronizer of the other domain. A budget of 16 ns of
# ring_clk would leave that path no room inside the crossing bound below.
set core_budget [expr {0.4 * $core_period}]
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside -max $core_budget $resets
set_input_delay {*}$core_outside -min 0.0 $resets

# Test ports
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
# Chain 7 starts on the ring_clk flip-flops.
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max $core_budget [get_ports scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out]

# Clock crossings
# Every path between the clocks passes a crossing FIFO or a synchronizer, so
# it is bounded to one clk_core period instead of timed between edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# The synchronizers take the place of a hold check on these paths.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
