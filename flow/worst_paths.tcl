# Worst setup endpoints by path group

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "worst paths need a session with one corner, not $corner"
}

# Name the group of a path by its ends
proc path_group {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  if {[string match *u_macro/* $start]} {
    return "memory read"
  }
  foreach {pattern group} {*u_tcg.* multiply *u_hilbert.* filter *u_envelope.* filter *u_gate_unit.* "gate unit"} {
    if {[string match $pattern $end]} {
      return $group
    }
  }
  return other
}

# Take the worst path to each endpoint and keep ten of each group
set groups {crossing port "memory read" multiply filter "gate unit" other}
set count [expr {[info exists ::env(WORST_ENDPOINTS)] ? $::env(WORST_ENDPOINTS) : 20000}]
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
puts "Read [llength $paths] setup endpoints at the $corner corner"
if {[llength $paths] == 0} {
  error "no setup path found"
}
set kept {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set group [path_group $start $end $start_clock $end_clock]
  if {[dict exists $kept $group] && [llength [dict get $kept $group]] >= 10} {
    continue
  }
  dict lappend kept $group [list [get_property $path slack] $start $end]
}

# Write the table
set report [open $::env(WORST_REPORT) w]
puts $report [format "%-12s %9s  %-s" group "slack ns" "startpoint -> endpoint"]
foreach group $groups {
  if {![dict exists $kept $group]} {
    continue
  }
  foreach entry [dict get $kept $group] {
    lassign $entry slack start end
    puts $report [format "%-12s %9.3f  %s -> %s" $group $slack $start $end]
  }
}
close $report
puts "Wrote $::env(WORST_REPORT)"
