# Clock tree report

# Report skew and insertion delay of each clock
foreach clock {clk_core ring_clk} {
  report_clock_skew -clock $clock -digits 3
  report_clock_latency -clock $clock -digits 3
}

# Compare each memory's clock pin with the mean late arrival at the
# clk_core registers. The memories are left out of the mean, as the
# port budgets leave them out.
set arrival_sum 0.0
set register_count 0
set memory_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
    lappend memory_pins $pin
    continue
  }
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
set mean_arrival [expr {$arrival_sum / $register_count}]
puts [format "Mean clk_core arrival at %d registers: %.3f ns" $register_count $mean_arrival]
set worst_offset 0.0
foreach pin $memory_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean_arrival}]
  puts [format "  %-60s %+.3f ns" [get_full_name $pin] $offset]
  set worst_offset [expr {max($worst_offset, abs($offset))}]
}
puts [format "FIGURE clock_latency_ns %.3f" $mean_arrival]
puts [format "FIGURE memory_clock_offset_ns %.3f" $worst_offset]
