# Floorplan and scan checks

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

# Check every rule unless CHECK_RULES names some
set rules {outline memories pins layers chains}
if {[info exists ::env(CHECK_RULES)]} {
  foreach rule $::env(CHECK_RULES) {
    if {$rule ni $rules} {
      fail "no rule named $rule"
    }
  }
  set rules $::env(CHECK_RULES)
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows [expr {([$core dy] / $row_height) / 3}]

# Check the outline and the starting utilization
if {"outline" in $rules} {
  puts "Checking the outline"
  if {abs([$die dx] - 2 * [$die dy]) > $dbu / 100} {
    fail "die is [microns [$die dx]] x [microns [$die dy]] um, not twice as wide as tall"
  }
  set report [open $::env(FLOORPLAN_REPORT)]
  set text [read $report]
  close $report
  # The frozen core holds a smaller netlist at a lower start, unless the
  # settings give a window (START_UTILIZATION_WINDOW, low and high in %)
  set low 0
  set high [expr {$::env(CORE_UTILIZATION_TARGET) + 0.5}]
  set named $::env(CORE_UTILIZATION_TARGET)
  if {[info exists ::env(START_UTILIZATION_WINDOW)]} {
    lassign $::env(START_UTILIZATION_WINDOW) low high
    set named $high
  }
  if {![regexp {starting utilization \(%\)\s+([\d.]+)} $text -> utilization]} {
    fail "the floorplan report gives no starting utilization"
  } elseif {$utilization > $high} {
    fail "starting utilization is $utilization%, above $named%"
  } elseif {$utilization < $low} {
    fail "starting utilization is $utilization%, below $low%"
  }
  if {![regexp {die width x height \(um\)\s+([\d.]+) x ([\d.]+)} $text -> width height]
      || abs($width - [$die dx] / double($dbu)) > 0.01 || abs($height - [$die dy] / double($dbu)) > 0.01} {
    fail "the floorplan report and the layout give different dies"
  }

  # Hold the die and core frozen at RTL freeze
  foreach {name box frozen} [list die $die $::env(DIE_AREA) core $core $::env(CORE_AREA)] {
    set layout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach edge $layout value $frozen {
      if {$edge != round($value * $dbu)} {
        fail "$name is [join [lmap edge $layout {microns $edge}]] um, not the frozen [join $frozen]"
        break
      }
    }
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts [format "  starting utilization %s%%, now %.2f%%" $utilization \
    [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]
}

# Check the memories: R0, fixed, one row at the north of each band, each
# with its top halo and inner side halo blocked. The outer memories keep a
# blocked channel to the core's edge. With BANDS_SCRIPT, breakpoint memory
# B stands between them, with both its sides blocked.
if {"memories" in $rules} {
  puts "Checking the memories and their halos"
  set halo [expr {10 * $dbu}]
  set side_of {}
  if {[info exists ::env(BANDS_SCRIPT)]} {
    source $::env(BANDS_SCRIPT)
    dict for {lane roles} [lane_memories] {
      foreach {role side} {tcg_a west tcg_b middle gate east} {
        dict set side_of [[dict get $roles $role] getName] $side
      }
    }
  }
  proc blocked {left bottom right top} {
    foreach blockage [[ord::get_db_block] getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $left && [$box yMin] <= $bottom
          && [$box xMax] >= $right && [$box yMax] >= $top} {
        return 1
      }
    }
    return 0
  }
  set memories 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    incr memories
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "memory $name is [$inst getOrient], not R0"
    }
    if {![$inst isFixed]} {
      fail "memory $name is not fixed"
    }
    set lane [expr {([$box yMin] - [$core yMin]) / ($band_rows * $row_height)}]
    if {![regexp "g_lane.?\\\[$lane.?\\\]" $name]} {
      fail "memory $name lies in the band of lane $lane"
    }
    set band_top [expr {$lane == 2 ? [$core yMax] : [$core yMin] + ($lane + 1) * $band_rows * $row_height}]
    if {$band_top - [$box yMax] < $halo || ![blocked [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]} {
      fail "memory $name has no 10 um halo on its top edge"
    }
    if {[dict exists $side_of $name]} {
      set side [dict get $side_of $name]
    } else {
      set side [expr {[string match *512x32* [[$inst getMaster] getName]] ? "west" : "east"}]
    }
    set east_halo [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    set west_halo [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    switch -- $side {
      west {
        set inner [list $east_halo]
        set outer [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
      }
      east {
        set inner [list $west_halo]
        set outer [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
      }
      middle {
        set inner [list $west_halo $east_halo]
        set outer {}
      }
    }
    foreach box_side $inner {
      if {![blocked {*}$box_side]} {
        fail "memory $name has no 10 um halo on its inner side"
      }
    }
    if {$outer ne "" && ([lindex $outer 2] - [lindex $outer 0] < 20 * $dbu || ![blocked {*}$outer])} {
      fail "memory $name has no blocked routing channel of 20 um or more to the core's edge"
    }
    # The south edge lies one Metal3 track (0.42 um) above a line of the
    # global router's 7.2 um tiles
    set offset [expr {([$box yMin] - [$die yMin]) % round(7.2 * $dbu)}]
    if {$offset != round(0.42 * $dbu)} {
      fail "memory $name lies off its global routing tile line: its south edge is [microns $offset] um above a line, not 0.42"
    }
  }
  set expected [expr {[info exists ::env(MEMORY_COUNT)] ? $::env(MEMORY_COUNT) : 6}]
  if {$memories != $expected} {
    fail "the layout holds $memories memories, not $expected"
  }
}

# Check each pin's edge, layer and band, and the bit order
if {"pins" in $rules} {
  puts "Checking the pins"
  set layers {Metal2 Metal3 Metal4 Metal5}
  set band_height [expr {$band_rows * $row_height}]
  set lane_width {}
  foreach bus {bf_valid bf_sos bf_law bf_data bf_ready cmp_valid cmp_sos cmp_env cmp_rf cmp_gate} {
    dict set lane_width $bus [expr {[llength [lsearch -all [lmap term [$block getBTerms] {
      regsub {\[\d+\]$} [$term getName] {}}] $bus]] / 3}]
  }
  set last_y {}
  foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
    lassign $bterm name bterm
    set box [$bterm getBBox]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$pin getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bus $name
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
    if {$layer ni $layers && ![string match *VDD* $name] && ![string match *VSS* $name]} {
      fail "pin $name is on $layer"
    }
    if {[string match bf_* $name]} {
      set edge west
    } elseif {[string match cmp_* $name]} {
      set edge east
    } elseif {[regexp {^(ring_.*|clk_core|core_rst_n)$} $name]} {
      set edge north
    } elseif {[regexp {^(scan_.*|test_mode)$} $name]} {
      set edge south
    } else {
      continue
    }
    set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $at $edge]} {
      fail "pin $name is not on the $edge edge"
    }
    if {[dict exists $lane_width $bus]} {
      set lane [expr {$bit / [dict get $lane_width $bus]}]
      set band_bottom [expr {[$core yMin] + $lane * $band_height}]
      if {$y < $band_bottom || ($lane < 2 && $y > $band_bottom + $band_height)} {
        fail "pin $name lies outside the band of lane $lane"
      }
      if {[dict exists $last_y $bus] && $bit % [dict get $lane_width $bus] != 0 && $y <= [dict get $last_y $bus]} {
        fail "pin $name is not north of the bit below it"
      }
      dict set last_y $bus $y
    }
  }
  set clock [[$block findBTerm clk_core] getBBox]
  if {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
    fail "clk_core is not at the middle of the north edge"
  }
}

# Check the routing layers of the settings, wires and grid
if {"layers" in $rules} {
  puts "Checking the routing layers"
  if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2} || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signals may route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getName] ni $signal_layers} {
          fail "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer eq "TopMetal2"} {
          fail "net [$net getName] has a TopMetal2 shape"
          break
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            fail "$net has a pin on [[$box getTechLayer] getName]"
          }
          incr pins
        }
      }
    }
    if {$pins == 0} {
      fail "$net has no TopMetal1 pins"
    }
  }
}

# Check the chains against the layout: members, order, lengths, ends and lockup
if {"chains" in $rules} {
  puts "Checking the scan chains"
  set chain_file [open $::env(CHECK_CHAINS)]
  set chains {}
  while {[gets $chain_file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] chain position name cell clock
    dict lappend chains $chain [list $position $name $clock]
  }
  close $chain_file
  if {[dict size $chains] != $::env(SCAN_CHAINS)} {
    fail "the chain report holds [dict size $chains] chains, not $::env(SCAN_CHAINS)"
  }

  # Follow a net back to the port or instance that drives it, past buffers,
  # delay cells and inverters, and count the cells and inverters passed
  proc scan_source {net} {
    set cells 0
    set inverters 0
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $cells $inverters]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_inv_} $master]} {
        incr inverters
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        incr cells
      } else {
        return [list $driver $cells $inverters]
      }
      set net [[$driver findITerm A] getNet]
    }
    return [list "" $cells $inverters]
  }

  # Check that a scan link reaches its pin or port from the expected
  # driver, without inverting
  set link_cells 0
  set inverter_pairs 0
  proc check_link {chain expected from to sink net} {
    lassign [scan_source $net] source cells inverters
    if {$source ne $expected} {
      if {$source eq ""} {
        set driver "nothing"
      } elseif {[string match *dbInst $source]} {
        set driver "[$source getName] ([[$source getMaster] getName])"
      } else {
        set driver "port $source"
      }
      fail "chain $chain: scan link $from -> $to is broken, $sink is driven by $driver"
    } elseif {$inverters % 2 != 0} {
      fail "chain $chain: scan link $from -> $to passes $inverters inverters and inverts the data"
    }
    incr ::link_cells $cells
    incr ::inverter_pairs [expr {$inverters / 2}]
  }

  set clock_of {}
  dict for {chain elements} $chains {
    foreach element $elements {
      set name [lindex $element 1]
      if {[dict exists $clock_of $name]} {
        fail "chain $chain: $name is listed twice"
      }
      dict set clock_of $name [lindex $element 2]
    }
  }
  set lengths {}
  set chained 0
  set links 0
  dict for {chain elements} $chains {
    set previous "scan_in\[$chain\]"
    set last ""
    set flops 0
    set clocks {}
    foreach element $elements {
      lassign $element position name clock
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "chain $chain element $name is not in the layout"
        continue
      }
      set input [expr {$position eq "-" ? "D" : "SCD"}]
      set pin [$inst findITerm $input]
      if {$pin eq "NULL"} {
        fail "chain $chain element $name is a [[$inst getMaster] getName], which has no $input pin"
        continue
      }
      set expected [expr {[string match scan_in* $previous] ? $previous : [$block findInst $previous]}]
      check_link $chain $expected $previous $name "its $input pin" [$pin getNet]
      incr links
      if {$position ne "-"} {
        incr flops
        lappend clocks $clock
      }
      set previous $name
      set last $inst
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
      fail "chain $chain has no port scan_out\[$chain\]"
    } else {
      check_link $chain $last $previous "scan_out\[$chain\]" "the port" [$output getNet]
      incr links
    }
    if {$last eq ""} {
      continue
    }

    # A ring_clk part must lead, and a lockup latch must follow it
    set first_core [lsearch $clocks clk_core]
    if {$first_core >= 0 && [lsearch [lrange $clocks $first_core end] ring_clk] >= 0} {
      fail "chain $chain has ring_clk flops after its clk_core flops"
    }
    if {[lsearch $clocks ring_clk] >= 0 && [lsearch $clocks clk_core] >= 0
        && [lsearch -index 0 $elements -] < 0} {
      fail "chain $chain changes clock without a lockup latch"
    }

    # A synchronizer's first stage takes D from a constant or another clock
    set driver [lindex [scan_source [[$last findITerm D] getNet]] 0]
    if {[string match *dbInst $driver]} {
      set driver_name [$driver getName]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]
          || ([dict exists $clock_of $driver_name] && [dict get $clock_of $driver_name] ne [lindex $clocks end])} {
        fail "chain $chain ends on the synchronizer stage $previous"
      }
    }
    lappend lengths $flops
    incr chained $flops
  }
  set scan_flops 0
  set unchained {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr scan_flops
      if {![dict exists $clock_of [$inst getName]]} {
        lappend unchained [$inst getName]
      }
    }
  }
  if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops of the layout are in no chain, [lindex $unchained 0] among them"
  }
  if {$chained != $scan_flops} {
    fail "the chains hold $chained flops of $scan_flops"
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "chain lengths run from [lindex $lengths 0] to [lindex $lengths end]"
  }
  puts "  chain lengths [lindex $lengths 0] to [lindex $lengths end], $chained flops"
  puts "  $links scan links, $link_cells buffers and delay cells on them, $inverter_pairs inverter pairs"
}

if {$failures > 0} {
  puts "Floorplan and scan checks: $failures failed"
  exit 1
}
puts "Floorplan and scan checks: all passed"
