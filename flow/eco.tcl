# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
set eco_dir $::env(ECO_RESULTS)
file mkdir $eco_dir

# Extract the routed wires for the timer
# Each corner reads its own copy with the capacitance factor of the hand-off
# views, which extract as sign-off does. On the nominal extraction alone the
# slow corner read up to 0.3 ns better than sign-off, so the repair left
# paths that it saw above its margin.
source [file join [file dirname [info script]] scale_spef.tcl]
proc read_routed_parasitics {name} {
  set nominal [file join $::env(OBJECTS_DIR) $name.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner factor} $::env(SPEF_SCALES) {
    set spef [file join $::env(OBJECTS_DIR) ${name}_$corner.spef]
    scale_spef $nominal $spef $factor
    read_spef -corner $corner $spef
  }
}

# Report what is left to mend
proc report_misses {when} {
  puts "Timing $when"
  foreach corner $::env(CORNERS) {
    puts [format "  %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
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

# Give each clock pin of a register, memory or clock gate that sees more
# than the limit at the slow corner a buffer of its own beside it. The tree
# builder clusters sinks on both sides of a memory, and the wire round the
# memory slows the edge at the far sink (206 ps at one clock gate).
proc buffer_slow_clock_sinks {limit} {
  set count 0
  foreach pin [get_pins -quiet {*/CLK */A_CLK}] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || ![string match clknet_* [get_full_name $net]]} {
      continue
    }
    if {[get_property $pin slew_max_rise] <= $limit && [get_property $pin slew_max_fall] <= $limit} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDefUnits]
    puts [format "Clock pin %s sees %.3f ns: buffered" [get_full_name $pin] \
      [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
    incr count
  }
  puts "Buffered $count slow clock pins"
}

# Drive the slow loads of a clock net from a buffer at the point of the
# net's route farthest from its driver and from them. A wire that runs round
# a memory, whose Metal5 holds the grid's straps, can be several times the
# distance between its ends, and a buffer on the straight line between them
# lands beside one end.
proc split_clock_wire {net driver limit} {
  set block [ord::get_db_block]
  set slow {}
  set held {}
  set ends {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      lappend slow $pin
      set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend held $load
      }
      lappend ends [$load getLocation]
    }
  }
  lappend ends [$driver getLocation]
  set best -1
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [[$block findNet [get_full_name $net]] getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    foreach x [list [$shape xMin] [$shape xMax]] y [list [$shape yMin] [$shape yMax]] {
      set nearest ""
      foreach end $ends {
        lassign $end ex ey
        set distance [expr {abs($x - $ex) + abs($y - $ey)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $best} {
        set best $nearest
        set point [list $x $y]
      }
    }
  }
  set dbu [$block getDefUnits]
  lassign $point x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $slow -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name clock_split_buffer -net_name clock_split_net
  foreach load $held {
    $load setDoNotTouch 1
  }
}

# Size up each buffer of the clock tree whose loads see more than the limit
# on the extracted wires, and give a clock gate whose loads do a buffer of
# its own. The placement estimate leaves out the detours round the
# memories, so a leaf level that met its aim when the tree was built can
# miss the limit once routed.
proc size_slow_clock_drivers {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set nets [get_nets -of_objects [get_ports {clk_core ring_clk}]]
  set seen {}
  set sized 0
  set buffered 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set worst 0.0
      set driver ""
      set net_limit $limit
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          set driver [get_cells -of_objects $pin]
          continue
        }
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[regexp {^(sg13g2_(s?df|dl)|RM_)} [get_property $cell ref_name]]} {
          if {[info exists ::env(ECO_CLOCK_LEAF_SLEW)]} {
            set net_limit $::env(ECO_CLOCK_LEAF_SLEW)
          }
          continue
        }
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net] > 0} {
            lappend next $output_net
          }
        }
      }
      if {$worst <= $net_limit || $driver eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $driver]]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind strength] && $strength < 16} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster sg13g2_${kind}_[expr {2 * $strength}]]
        $inst setDoNotTouch $held
        puts [format "Clock net %s sees %.3f ns: %s sized up from %s" [get_full_name $net] $worst [$inst getName] $master]
        incr sized
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        lassign [$inst getLocation] x y
        set dbu [$block getDefUnits]
        insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_gate_buffer_$buffered -net_name clock_gate_net_$buffered
        puts [format "Clock net %s sees %.3f ns: buffered at its gate" [get_full_name $net] $worst]
        incr buffered
      } elseif {[info exists ::env(ECO_CLOCK_SPLIT_SLEW)] && $worst > $::env(ECO_CLOCK_SPLIT_SLEW)} {
        split_clock_wire $net $inst $net_limit
        puts [format "Clock net %s sees %.3f ns and its driver %s can't be sized up: split" [get_full_name $net] $worst \
          $master]
        incr buffered
      } else {
        puts [format "Clock net %s sees %.3f ns and its driver %s can't be sized up" [get_full_name $net] $worst $master]
      }
    }
    set nets $next
  }
  puts "Clock tree drivers sized up: $sized, clock gates buffered: $buffered"
}

# Run one round of repairs on extracted wires, route what it changed and
# extract again. Buffers that a round adds get their wires only when it is
# routed, so the next round finds the loads that these wires bring. Returns
# the number of nets that the round touched.
proc eco_round {round} {
  set block [ord::get_db_block]
  report_misses "before round $round"
  lassign [layout_state] cells_before nets_before

  # Mend slow clock edges, then slew, load, setup and hold
  global_route -start_incremental
  if {$round == 1} {
    buffer_slow_clock_sinks $::env(ECO_CLOCK_SLEW)
  }
  if {[info exists ::env(ECO_CLOCK_TREE_SLEW)]} {
    size_slow_clock_drivers $::env(ECO_CLOCK_TREE_SLEW)
  }
  if {[info exists ::env(ECO_MEMORY_CLOCK_SCRIPT)]} {
    hold_memory_offsets $round
  }
  repair_design_helper
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # Legalize the new and resized cells alone
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Free the wires of every net whose pins changed or moved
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
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added,\
    [dict size $touched] nets to route again"

  # Route the touched nets again
  global_route -end_incremental
  if {[dict size $touched] > 0} {
    detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc_$round.rpt] -verbose 1
    read_routed_parasitics eco_round_$round
  }
  return [dict size $touched]
}

# Take the procedure that holds each memory's clock offset, where a part
# sets the offsets
if {[info exists ::env(ECO_MEMORY_CLOCK_SCRIPT)]} {
  source $::env(ECO_MEMORY_CLOCK_SCRIPT)
}

# Read the constraints against the extracted wires, then repair in rounds
# with the fill cells out of the way until one changes nothing. The decap
# cells stay where routing found them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
read_routed_parasitics eco_start
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
for {set round 1} {$round <= 3} {incr round} {
  if {[eco_round $round] == 0} {
    break
  }
}
check_antennas

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result on the last extraction
report_misses "after the ECO"

# Write the patched layout as the fill stage of the ECO variant
write_db [file join $eco_dir 6_1_fill.odb]
write_sdc [file join $eco_dir 6_1_fill.sdc]
