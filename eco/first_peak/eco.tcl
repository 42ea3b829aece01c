# First-peak ECO on the routed layout of release 1.0

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]
source [file join $flow_dir cut_resistance.tcl]
source [file join $flow_dir global_route.tcl]
set block [ord::get_db_block]

# Extract the routed wires for the timer
proc read_routed_parasitics {name} {
  set spef [file join $::env(OBJECTS_DIR) $name.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Report slack, limits and the peak clock gate enables
proc report_misses {when} {
  puts "Timing $when"
  foreach corner $::env(CORNERS) {
    puts [format "  %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  puts "Peak clock gate enables, setup at the slow corner"
  foreach lane {0 1 2} {
    foreach gate {1 2 3} {
      set pin [get_pins "g_lane\\\[$lane\\\].u_lane.u_gate_unit.g_gate\\\[$gate\\\].u_peak_gate.u_cell/GATE"]
      set path [find_timing_paths -to $pin -path_delay max -corner slow]
      puts [format "  lane %d gate %d: %.3f ns from %s" $lane $gate [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}

# Note each cell's master and place, and each net's pins
proc layout_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Loads on the outputs of a cell
proc output_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
  }
  return $loads
}

# Legalize the new cells
proc place_new_cells {} {
  set block [ord::get_db_block]
  set wanted {}
  foreach inst [$block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      dict set wanted $inst [$inst getLocation]
    }
  }
  detailed_placement
  set farthest 0
  dict for {inst place} $wanted {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
  }
  puts [format "Placed %d new cells, the farthest %.1f um from where it was put" [dict size $wanted] \
    [expr {$farthest / double([$block getDefUnits])}]]
}

# Free the wires of every net whose pins changed or moved
proc free_touched_nets {cells_before nets_before} {
  set block [ord::get_db_block]
  lassign [layout_state] cells_after nets_after
  set touched {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set freed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    dict set ::rerouted $name 1
  }
  puts "[dict size $touched] nets to route again, $freed of them with wires"
  return [dict size $touched]
}

# Count gcell edges over the reserve
# They are the markers of the last global route. A route that finds none
# keeps the markers of the route before it, so they are cleared ahead of
# each route.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc edges_over {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# Read the edges over the reserve from the congestion report
proc edge_boxes {congestion} {
  set dbu [[ord::get_db_block] getDefUnits]
  set boxes {}
  set channel [open $congestion]
  foreach {all x_min y_min x_max y_max} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $channel]] {
    lappend boxes [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
  }
  close $channel
  return $boxes
}

# Move new cells away from the edges over the reserve
# New cells within 20 um of such an edge go to the nearest place with room
# for six flip-flops, and their nets lose any wires.
proc spread_from_edges {boxes} {
  set block [ord::get_db_block]
  set reach [expr {20 * [$block getDefUnits]}]
  set moved {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    foreach inst [$block getInsts] {
      if {[dict exists $::start_cells [$inst getName]] || [dict exists $moved $inst]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] < $x_min - $reach || [$cell xMin] > $x_max + $reach
          || [$cell yMax] < $y_min - $reach || [$cell yMin] > $y_max + $reach} {
        continue
      }
      put_cell $inst [roomy_point [cell_point $inst] 6]
      dict set moved $inst 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          dict set ::rerouted [$net getName] 1
        }
      }
    }
  }
  puts "Moved [dict size $moved] new cells away from [llength $boxes] edges over the reserve"
  return [dict size $moved]
}

# Route the touched nets
# The channels beside the gate memories are full in the released layout. The
# global route gets up to ten more passes while an edge is over the
# reserve, and new cells beside an edge that stays over are moved, twice at
# most. The ECO stops on any edge still over the reserve. The global route is
# written as the variant's own, and violations left by the detailed route
# are counted.
proc route_edits {round} {
  set congestion [file join $::env(REPORTS_DIR) eco_congestion_$round.rpt]
  clear_route_markers
  global_route -end_incremental -verbose -congestion_iterations 100 -congestion_report_file $congestion
  for {set pass 1} {$pass <= 12 && [edges_over] > 0} {incr pass} {
    puts "Global route of round $round: [edges_over] gcell edges over the reserve, another pass"
    set boxes [edge_boxes $congestion]
    global_route -start_incremental
    if {$pass > 10} {
      spread_from_edges $boxes
      place_new_cells
    }
    clear_route_markers
    global_route -end_incremental -verbose -congestion_iterations 100 -congestion_report_file $congestion
  }
  if {[edges_over] > 0} {
    write_db [file join $::env(OBJECTS_DIR) eco_failed.odb]
    error "first-peak ECO: [edges_over] gcell edges over the reserve after the global route of round $round"
  }
  log_cmd write_db [file join $::env(RESULTS_DIR) 5_1_grt.odb]
  set report [file join $::env(REPORTS_DIR) eco_drc_$round.rpt]
  detailed_route -output_drc $report -verbose 1
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "Detailed route of round $round: $violations violations"
  return $violations
}

# Repair slew, load, setup and hold
# The cells of the released layout and the nets that the patch left alone
# are held, so that the repair mends the new nets only. The window and
# window-and-reached nets that the run logic taps are held as well. They
# lie on the peak clock gate enables, and a buffer there costs more than
# the added pin.
proc repair_edits {} {
  set block [ord::get_db_block]
  set held {}
  foreach name $::locked {
    lappend held [$block findInst $name]
  }
  foreach name [lsort -unique $::held_nets] {
    lappend held [$block findNet $name]
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $::start_nets $name]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[lsort $pins] eq [dict get $::start_nets $name]} {
      lappend held $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  repair_design_helper
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Remove the fill cells
# The decap cells stay where routing found them.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "Removed $fill_count fill cells"

# Time the released layout
# The slow corner takes the release's hand-off parasitics, on which the
# patch chooses the input where the block term joins each peak-mode term.
read_routed_parasitics eco_start
read_spef -corner slow $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
report_misses "of release 1.0"

# Lock the released layout
# Its cells stay locked to the end, since the placer, the repair and the
# router each move cells beside their work otherwise.
lassign [layout_state] start_cells start_nets
set live_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[output_loads $inst] > 0} {
    dict set live_cells [$inst getName] 1
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set rerouted {}

# Apply the patch
global_route -start_incremental
source [file join $eco_dir netlist_patch.tcl]
set kept {}
foreach name $locked {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept $name
  }
}
set locked $kept

# Legalize the clock leaf buffers
place_new_cells

# Remove gates left without loads
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[dict exists $live_cells [$inst getName]] && [output_loads $inst] == 0} {
      puts "Removing [$inst getName], which drives nothing now"
      lappend eco_removed [$inst getName]
      set locked [lsearch -all -inline -exact -not $locked [$inst getName]]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
global_connect

# Repair and route in rounds until one changes nothing
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    report_misses "before round $round"
    global_route -start_incremental
  }
  lassign [layout_state] cells_before nets_before
  repair_edits
  place_new_cells
  global_connect
  if {$round == 1} {
    write_def [file join $::env(RESULTS_DIR) 5_eco_place.def]
    set touched [free_touched_nets $start_cells $start_nets]
  } else {
    set touched [free_touched_nets $cells_before $nets_before]
  }
  set violations [route_edits $round]
  read_routed_parasitics eco_round_$round
  if {$round > 1 && $touched == 0} {
    break
  }
}
report_misses "after the ECO"
if {$violations > 0} {
  write_db [file join $::env(OBJECTS_DIR) eco_failed.odb]
  error "first-peak ECO: detailed routing left $violations violations"
}
if {[check_antennas] > 0} {
  write_db [file join $::env(OBJECTS_DIR) eco_failed.odb]
  error "first-peak ECO: antenna violations remain"
}

# Release the locked cells
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# Count the changes against release 1.0
lassign [layout_state] final_cells final_nets
set added 0
set moved 0
set resized 0
dict for {name state} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex $state 0] ne [lindex [dict get $start_cells $name] 0]} {
    incr resized
  } elseif {$state ne [dict get $start_cells $name]} {
    incr moved
    puts "Moved: $name from [dict get $start_cells $name] to $state"
  }
}
puts "ECO against release 1.0, fill aside: $added cells added, [llength $eco_removed] removed,\
  $resized resized, $moved moved, [dict size $rerouted] nets routed again"
puts "Removed: [join $eco_removed {, }]"

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the fill stage of the first-peak variant
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
