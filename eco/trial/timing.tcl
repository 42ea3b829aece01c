# Trial timing at one corner and mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $script_dir]] flow]
source [file join $script_dir paths.tcl]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "trial timing needs a session with one corner, not $corner"
}
set mode [file rootname [file tail $::env(TIMING_SDC)]]
set label $::env(TIMING_LABEL)
puts "Trial timing of $::env(TIMING_ODB) at the $corner corner in $mode mode"
set band $::env(TRIAL_BAND)

# Extract the wires once for each layout and scale them to the corner, as
# the hand-off views are
source [file join $flow_dir cut_resistance.tcl]
source [file join $flow_dir scale_spef.tcl]
set nominal [file join $::env(TIMING_DIR) ${label}_nominal.spef]
if {![file exists $nominal] || [file mtime $nominal] < [file mtime $::env(TIMING_ODB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SPEF_RULES)
  write_spef $nominal.tmp
  file rename -force $nominal.tmp $nominal
}
set factor [dict get $::env(SPEF_SCALES) $corner]
set spef [file join $::env(TIMING_DIR) ${label}_$corner.spef]
scale_spef $nominal $spef $factor
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Read the mapped gates of the change, if any
set instances {}
if {[info exists ::env(TIMING_GATES)] && $::env(TIMING_GATES) ne ""} {
  set channel [open $::env(TIMING_GATES)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^gate\s+(\S+)\s+(\S+)} $line -> gate cell]} {
      dict set instances $gate $cell
    }
  }
  close $channel
  if {[dict size $instances] == 0} {
    error "no gate in $::env(TIMING_GATES)"
  }
}

# Report the whole design and the change's groups
set report [open [file join $::env(TIMING_DIR) ${label}_${mode}_$corner.txt] w]
puts $report "# $label, $mode mode, $corner corner, extracted wires times $factor"
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  puts $report [format "%-34s %-6s %10.3f" "whole design $name" $corner $worst]
  puts [format "FIGURE %s_%s_%s_%s_ws_ns %.3f" $label $mode $corner $name $worst]
}
set groups [trial_groups $instances $band]
print_slacks [group_slacks $groups $corner] $report ${label}_$mode
if {[dict exists $groups "gate $band enable"]} {
  report_checks -path_delay max {*}[dict get $groups "gate $band enable"] -fields {fanout cap slew} -digits 3
  report_checks -path_delay min {*}[dict get $groups "gate $band enable"] -fields {fanout cap slew} -digits 3
}
if {[dict size $instances] > 0} {
  foreach group {"full-scale detect to flag" "clearing write to flag" "flag to read data"} {
    report_checks -path_delay max {*}[dict get $groups $group] -fields {fanout cap slew} -digits 3
    report_checks -path_delay min {*}[dict get $groups $group] -fields {fanout cap slew} -digits 3
  }

  # Clock arrival of the flag against the registers that feed it and the
  # mean of clk_core. The gate's levels were built for shift alone.
  set flag_clock [get_pins [dict get $instances input_full]/CLK]
  set sources [get_pins {g_lane\[1\].u_lane.u_input.sample_q\[*\]*/CLK}]
  set arrivals [lmap pin [get_pins [all_registers -clock clk_core -edge_triggered -clock_pins]] {
    get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set source_mean [expr {[tcl::mathop::+ {*}[lmap pin $sources {get_property $pin arrival_max_rise}]] / double([llength $sources])}]
  set flag_arrival [get_property $flag_clock arrival_max_rise]
  puts $report [format "flag clock arrival %.3f ns, sample registers %.3f ns, clk_core mean %.3f ns" \
    $flag_arrival $source_mean $mean]
  puts [format "FIGURE %s_%s_%s_flag_clock_offset_ns %.3f" $label $mode $corner [expr {$flag_arrival - $mean}]]
}

# Write every clock pin's slew, and compare with the base's where given.
# No clock net is routed again, but new wires beside clock wires add
# coupling, so the change may slow a clock pin. It may not bring one over
# the limit, and the pins slowed by over 5 ps are counted.
set slews [clock_pin_slews $corner]
set slew_file [file join $::env(TIMING_DIR) ${label}_${mode}_${corner}_clock_slews.txt]
set channel [open $slew_file w]
dict for {pin slew} $slews {
  puts $channel "$pin $slew"
}
close $channel
set limit 0.2
set over [llength [lmap slew [dict values $slews] {expr {$slew > $limit ? 1 : [continue]}}]]
puts $report [format "clock pins %d, worst slew %.3f ns, %d over %.3f ns" [dict size $slews] \
  [tcl::mathfunc::max {*}[dict values $slews]] $over $limit]
set faults {}
if {[info exists ::env(TIMING_BASE_SLEWS)] && $::env(TIMING_BASE_SLEWS) ne ""} {
  set base_slews {}
  set channel [open $::env(TIMING_BASE_SLEWS)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> pin slew]} {
      error "unread line in $::env(TIMING_BASE_SLEWS): $line"
    }
    dict set base_slews $pin $slew
  }
  close $channel
  set worst_change 0.0
  set worst_pin ""
  set slower 0
  set much_slower 0
  dict for {pin slew} $slews {
    if {![dict exists $base_slews $pin]} {
      lappend faults "clock pin $pin is not in the base"
      continue
    }
    set before [dict get $base_slews $pin]
    set change [expr {$slew - $before}]
    if {$change > 0.0005} {
      incr slower
    }
    if {$worst_pin eq "" || $change > $worst_change} {
      set worst_change $change
      set worst_pin $pin
    }
    if {$change > 0.005} {
      incr much_slower
    }
    if {$slew > $limit && $before <= $limit} {
      lappend faults [format "clock pin %s: %.4f ns against %.4f ns in the base" $pin $slew $before]
    }
  }
  dict for {pin slew} $base_slews {
    if {![dict exists $slews $pin]} {
      lappend faults "base clock pin $pin is gone"
    }
  }
  puts $report [format "clock pins against the base: %d slower by over 0.5 ps, %d by over 5 ps, largest change %+.4f ns at %s (%.4f ns)" \
    $slower $much_slower $worst_change $worst_pin [dict get $slews $worst_pin]]
  puts [format "FIGURE %s_%s_%s_clock_slew_change_ns %.4f" $label $mode $corner $worst_change]
}
foreach fault [lrange $faults 0 19] {
  puts $report "FAULT $fault"
}
close $report
set channel [open [file join $::env(TIMING_DIR) ${label}_${mode}_$corner.txt]]
puts [read $channel]
close $channel
if {[llength $faults] > 0} {
  puts "TRIAL-TIMING FAIL [llength $faults] clock pins over the limit or unmatched against the base"
  exit 1
}
puts "TRIAL-TIMING DONE $label $mode $corner"
