# Worst setup slack by path group

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [file rootname [file tail $::env(GROUP_ODB)]]
read_db $::env(GROUP_ODB)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "group slack needs a session with one corner, not $corner"
}

# Take the parasitics of the stage
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(GROUP_SPEF)]} {
  read_spef $::env(GROUP_SPEF)
  set parasitics "extracted ([file tail $::env(GROUP_SPEF)])"
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(GROUP_SDC)

# Collect the ends of each group
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set tcg_memories {}
set gate_memories {}
foreach memory $memories {
  if {[string match *u_tcg_memory* [get_full_name $memory]]} {
    lappend tcg_memories $memory
  } elseif {[string match *u_gate_memory* [get_full_name $memory]]} {
    lappend gate_memories $memory
  }
}
if {[llength $tcg_memories] != 3 || [llength $gate_memories] != 3} {
  error "expected three TCG and three gate memories, found [llength $tcg_memories] and [llength $gate_memories]"
}
set tcg_memory_inputs [get_pins -of_objects $tcg_memories -filter "direction == input && name != A_CLK"]

proc register_inputs {pattern} {
  set cells [get_cells -quiet -filter "is_sequential == true" $pattern]
  if {[llength $cells] == 0} {
    error "no register matches $pattern"
  }
  return [get_pins -of_objects $cells -filter "name == D"]
}

set gate_unit_gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *u_gate_unit.*]
if {[llength $gate_unit_gates] == 0} {
  error "no clock gate found in the gate units"
}
set group_ends [list \
  "gate-unit clock-gate enables" [list -to [get_pins -of_objects $gate_unit_gates -filter "name == GATE"]] \
  "beamformer inputs to TCG memory address" [list -from [get_ports bf_*] -to $tcg_memory_inputs] \
  "Hilbert sums" [list -to [register_inputs *u_hilbert.*]] \
  "TCG multiply" [list -to [register_inputs *u_tcg.product_*]] \
  "TCG saturation" [list -to [register_inputs *u_tcg.tcg_q*]] \
  "TCG memory reads" [list -from $tcg_memories] \
  "gate memory reads" [list -from $gate_memories] \
  "divider" [list -to [register_inputs *u_divider.*]] \
  "packer" [list -to [register_inputs *u_packer.*]] \
  "crossings, clk_core to ring_clk" [list -from [get_clocks clk_core] -to [get_clocks ring_clk]] \
  "crossings, ring_clk to clk_core" [list -from [get_clocks ring_clk] -to [get_clocks clk_core]] \
  "output ports" [list -to [all_outputs]] \
  "all paths" {}]

# Split the groups of the lanes by lane
proc lane_of {object} {
  if {![regexp {g_lane\[(\d+)\]} [string map {\\ ""} [get_full_name $object]] -> lane]} {
    error "[get_full_name $object] belongs to no lane"
  }
  return $lane
}
proc split_by_lane {objects} {
  set split {}
  foreach object $objects {
    dict lappend split [lane_of $object] $object
  }
  return $split
}
set lane_memory {}
foreach memory [concat $tcg_memories $gate_memories] {
  set role [expr {[string match *u_tcg_memory* [get_full_name $memory]] ? "TCG" : "gate"}]
  dict set lane_memory [lane_of $memory] $role $memory
}
set lane_gates [split_by_lane [get_pins -of_objects $gate_unit_gates -filter "name == GATE"]]
set lane_hilbert [split_by_lane [register_inputs *u_hilbert.*]]
foreach lane {0 1 2} {
  set tcg [dict get $lane_memory $lane TCG]
  set gate [dict get $lane_memory $lane gate]
  lappend group_ends \
    "lane $lane TCG memory reads" [list -from $tcg] \
    "lane $lane gate memory reads" [list -from $gate] \
    "lane $lane Hilbert sums" [list -to [dict get $lane_hilbert $lane]] \
    "lane $lane gate-unit enables" [list -to [dict get $lane_gates $lane]] \
    "lane $lane beamformer address" [list -from [get_ports bf_*] \
      -to [get_pins -of_objects $tcg -filter "direction == input && name != A_CLK"]]
}

# Sum the delay of the hold cells on a path, with the delay cells that a
# later repair renamed
proc hold_cell_delay {path} {
  set total 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {$previous ne "" && [llength $cell] > 0 && [get_property $pin direction] eq "output"
        && ([string match hold* [get_name $cell]] || [string match sg13g2_dlygate* [get_property $cell ref_name]])} {
      set total [expr {$total + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $total
}

# Report the worst path of each group
puts "Group slack of $stage at the $corner corner, $parasitics, [file tail $::env(GROUP_SDC)]"
set report [open $::env(GROUP_REPORT) w]
puts $report "# Worst setup slack by group: $stage, $corner corner, $parasitics, [file tail $::env(GROUP_SDC)]"
puts $report [format "%-40s %9s  %-s" group "slack ns" "startpoint -> endpoint"]
foreach {group ends} $group_ends {
  set paths [find_timing_paths -path_delay max -corner $corner {*}$ends -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no setup path in group $group"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set line [format "%-40s %9.3f  %s -> %s" $group $slack $start $end]
  if {$group eq "beamformer inputs to TCG memory address"} {
    append line [format "  (hold cells %.3f ns)" [hold_cell_delay $path]]
  }
  puts $line
  puts $report $line
  set key [string map {" " _ "," "" "-" _} $group]
  puts [format "FIGURE group_%s_%s_ws_ns %.3f" $stage $key $slack]
}

# Report each memory's clock offset from the mean late arrival at the
# clk_core registers, once the tree is built
if {$::clock_tree_built} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![string match RM_* [get_property [get_property $pin instance] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  puts $report [format "\n# Memory clock offsets from the mean clk_core register arrival of %.3f ns" $mean]
  foreach lane {0 1 2} {
    foreach role {TCG gate} {
      set pin [get_pins "[get_full_name [dict get $lane_memory $lane $role]]/A_CLK"]
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set line [format "lane %d %-32s %+9.3f" $lane "$role memory clock offset" $offset]
      puts $line
      puts $report $line
      puts [format "FIGURE memory_clock_offset_%s_lane%d_%s_ns %+.3f" $stage $lane [string tolower $role] $offset]
    }
  }
}
close $report
puts "Wrote $::env(GROUP_REPORT)"

# Show the worst address and memory read paths in full
if {[info exists ::env(GROUP_DETAIL)] && $::env(GROUP_DETAIL)} {
  report_checks -path_delay max -corner $corner -from [get_ports bf_*] -to $tcg_memory_inputs \
    -fields {fanout cap slew} -digits 3
  report_checks -path_delay max -corner $corner -from $tcg_memories -fields {fanout cap slew} -digits 3
  report_checks -path_delay max -corner $corner -from $gate_memories -fields {fanout cap slew} -digits 3
}
