# Clock tree repair

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

# Hold the spare flops now that the tree is built
set spare_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbpq_*" spare_*]
set_dont_touch $spare_flops
puts "Held [llength $spare_flops] spare flops"

# Give every clock gate that drives registers directly a buffer of its own.
# The tree builder may leave a branch of ten registers or fewer without a
# tree, and sign-off fails a clock net that has none.
set mended 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name clock_branch_$mended -net_name clock_branch_$mended
    incr mended
  }
}
puts "Buffered $mended gated branches without a tree"

# Slew aims and memory outlines
set ::leaf_aim $::env(CLOCK_LEAF_SLEW)
set ::inner_aim $::env(CLOCK_INNER_SLEW)
set ::memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A net with pins above and below a memory detours round it when routed,
# by up to the memory's width, which the estimate leaves out. Such a net
# aims at 60% of its level's slew.
proc aim_of {output aim} {
  set xs {}
  set ys {}
  foreach iterm [[[ord::get_db_block] findInst [file dirname $output]] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq [file tail $output]} {
      foreach pin [[$iterm getNet] getITerms] {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  foreach box $::memory_boxes {
    lassign $box left bottom right top
    if {[tcl::mathfunc::max {*}$xs] >= $left && [tcl::mathfunc::min {*}$xs] <= $right
        && [tcl::mathfunc::min {*}$ys] <= $bottom && [tcl::mathfunc::max {*}$ys] >= $top} {
      return [expr {0.6 * $aim}]
    }
  }
  return $aim
}

proc load_slew {output} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $output]]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Give each buffer under a clock gate the smallest size whose slew at its
# loads meets its aim, from the registers up, now that the trunk drives the
# gates with real edges. Each size sets the load of the level above.
estimate_parasitics -placement
set levels {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_level(\d+)_} [$inst getName] -> level]} {
    dict lappend levels $level $inst
  }
}
set db [ord::get_db]
foreach level [lsort -integer [dict keys $levels]] {
  set aim [expr {$level == 0 ? $::leaf_aim : $::inner_aim}]
  set sizes {}
  set worst 0.0
  foreach inst [dict get $levels $level] {
    $inst setDoNotTouch 0
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      $inst swapMaster [$db findMaster $master]
      set slew [load_slew [$inst getName]/X]
      if {$slew <= [aim_of [$inst getName]/X $aim]} {
        break
      }
    }
    $inst setDoNotTouch 1
    dict incr sizes $master
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "Clock buffer level %d: %s, worst slew %.3f ns" $level [lsort -stride 2 $sizes] $worst]
}
detailed_placement

# Size up every buffer and inverter of the tree, trunk included, whose slew
# at its loads is over the aim of its level. The tree builder sizes the
# trunk up to the 200 ps limit of the constraints.
proc tree_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      lappend drivers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers {*}[tree_drivers [$output getNet]]
        }
      }
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend drivers {*}[tree_drivers [[$inst findITerm GCLK] getNet]]
    }
  }
  return $drivers
}

# Give the loads beyond a memory from a driver of the largest size a
# buffer of their own at the nearer end of the memory, halfway round it,
# so that the wire round the memory is cut in two. A net is cut once.
proc split_far_side {inst output} {
  if {[string match clock_split_* [$inst getName]]} {
    return ""
  }
  lassign [$inst getLocation] driver_x driver_y
  set net [[$inst findITerm $output] getNet]
  foreach box $::memory_boxes {
    lassign $box left bottom right top
    set far {}
    set sum_x 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {$x < $left || $x > $right} {
        continue
      }
      if {[string match clock_split_* [[$iterm getInst] getName]]} {
        return ""
      }
      if {($driver_y < $bottom && $y > $top) || ($driver_y > $top && $y < $bottom)} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum_x [expr {$sum_x + $x}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set middle_x [expr {($sum_x / [llength $far] + $driver_x) / 2.0}]
    set end_x [expr {$middle_x - $left < $right - $middle_x ? $left - 5 * $dbu : $right + 5 * $dbu}]
    set name clock_split_[llength $::split_buffers]_
    set held {}
    foreach pin $far {
      set load [[ord::get_db_block] findInst [file dirname $pin]]
      if {[$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend held $load
      }
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $far] -location \
      [list [expr {$end_x / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]] -buffer_name $name -net_name $name]
    foreach load $held {
      $load setDoNotTouch 1
    }
    lappend ::split_buffers [$buffer getName]
    return $buffer
  }
  return ""
}
set ::split_buffers {}

proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(sg13g2_(s?df|dl)|RM_)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Drive a clock port whose loads lie far from its pin from a buffer beside
# the pin. The tree builder puts the root at the centre of its loads, and the
# ring clock's root then lay about 300 um from the pin, where the port's
# driver gave its input 229 ps.
set dbu [$block getDefUnits]
foreach port {clk_core ring_clk} {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$farthest > 50 * $dbu} {
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 4 * $dbu) / double($dbu)}]
    insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name clock_port_$port -net_name clock_port_$port
    puts [format "Clock port %s drives loads up to %.0f um away: buffered at the pin" $port \
      [expr {$farthest / double($dbu)}]]
  }
}
detailed_placement

set drivers {}
foreach port {clk_core ring_clk} {
  lappend drivers {*}[tree_drivers [[$block findBTerm $port] getNet]]
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind strength
    set output [expr {$kind eq "buf" ? "X" : "Y"}]
    set aim [expr {[drives_registers $inst] ? $::leaf_aim : $::inner_aim}]
    set slew [load_slew "[$inst getName]/$output"]
    if {$slew <= [aim_of "[$inst getName]/$output" $aim]} {
      continue
    }
    if {$strength >= 16} {
      if {$slew <= $aim} {
        continue
      }
      set buffer [split_far_side $inst $output]
      if {$buffer ne ""} {
        lappend drivers $buffer
        incr resized
      }
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster sg13g2_${kind}_[expr {2 * $strength}]]
    $inst setDoNotTouch $held
    incr resized
  }
  puts "Clock tree sizing round $round: $resized cells sized up or split"
  if {$resized == 0} {
    break
  }
}
detailed_placement

# Balance the gated branches
# The tree builder balances the clock gates against the rest of the trunk,
# but a gate whose registers lie close together still clocks them early,
# and paths from them to later branches then take hold cells. Give such a
# gate small buffers in front of its clock pin until its registers' mean
# arrival comes within 50 ps of the mean of their clock.
proc registers_under {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clock_(level\d+|split)_} [$inst getName]]} {
      lappend pins {*}[registers_under [[$inst findITerm X] getNet]]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The spare flops' own gates are left as they are. Their flops clock in
# shift alone, and hold repair covers the scan paths to and from them.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match spare_clock_gate_* [$inst getName]]} {
    lappend gates $inst
  }
}
set delay_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set clock_means {}
  set register_clock {}
  foreach clock {clk_core ring_clk} {
    set pins [get_pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      expr {[string match RM_* [get_property [get_property $pin instance] ref_name]] ? [continue] : $pin}
    }]]
    dict set clock_means $clock [mean_arrival $pins]
    foreach pin $pins {
      dict set register_clock [get_full_name $pin] $clock
    }
  }
  set added 0
  foreach gate $gates {
    set pins [get_pins [registers_under [[$gate findITerm GCLK] getNet]]]
    if {[llength $pins] == 0} {
      continue
    }
    set clock [dict get $register_clock [get_full_name [lindex $pins 0]]]
    set early [expr {[dict get $clock_means $clock] - [mean_arrival $pins]}]
    set count [expr {int(round($early / 0.1))}]
    if {$early <= 0.05 || $count < 1} {
      continue
    }
    lassign [$gate getLocation] x y
    set dbu [$block getDefUnits]
    for {set i 0} {$i < $count} {incr i} {
      set name clock_delay_[llength $delay_buffers]_
      set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins "[$gate getName]/CLK"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
      lappend delay_buffers [$buffer getName]
      incr added
    }
  }
  puts "Balancing round $round: [format %.3f [dict get $clock_means clk_core]] ns mean clk_core arrival, $added delay buffers"
  if {$added == 0} {
    break
  }
  detailed_placement
}
if {[llength $delay_buffers] > 0} {
  set_dont_touch $delay_buffers
}

# Clock the TCG memories early
# The tree builder balances each TCG memory with a chain of small buffers.
# Its beamformer address path then needs about 1 ns of hold cells at the
# slow corner for 0.3 ns of hold at the fast one, so take the memory clock
# off the chain where it is at least TCG_CLOCK_ADVANCE earlier. The port
# skew check allows a memory on a port path 500 ps from the mean.
# A part whose MEMORY_CLOCK_SCRIPT sets each memory's clock offset takes
# that script in place of the advance.
if {[info exists ::env(MEMORY_CLOCK_SCRIPT)]} {
  source $::env(MEMORY_CLOCK_SCRIPT)
} else {
  set advance $::env(TCG_CLOCK_ADVANCE)
  set memory_buffers {}
  estimate_parasitics -placement
  foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_1P_512x32*"] {
    set memory_inst [$block findInst [get_full_name $memory]]
    set clock_pin [$memory_inst findITerm A_CLK]
    set arrival [get_property [get_pins [get_full_name $memory]/A_CLK] arrival_max_rise]
    set net [$clock_pin getNet]
    set chain {}
    while {1} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        break
      }
      set input [$inst findITerm A]
      lappend chain $inst
      set net [$input getNet]
      if {$arrival - [get_property [get_pins "[$inst getName]/A"] arrival_max_rise] >= $advance} {
        break
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    set gain [expr {$arrival - [get_property [get_pins "[[lindex $chain end] getName]/A"] arrival_max_rise]}]
    $clock_pin disconnect
    $clock_pin connect $net
    foreach inst $chain {
      odb::dbInst_destroy $inst
    }
    puts [format "%s clocked %.3f ns earlier, %d chain buffers removed" [get_full_name $memory] $gain [llength $chain]]

    # Give the clock pin a buffer beside it where the net above the chain
    # lies far from the memory. With the spare flops' levels in the tree, the
    # lane 0 memory hung on a net in lane 1 and its pin saw 188 ps.
    estimate_parasitics -placement
    set pin [get_pins [get_full_name $memory]/A_CLK]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::leaf_aim} {
      lassign [$clock_pin getAvgXY] found pin_x pin_y
      set name clock_tcg_memory_[llength $memory_buffers]_
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location \
        [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 4.0}]] -buffer_name $name -net_name $name]
      lappend memory_buffers [$buffer getName]
      puts [format "%s clock pin saw %.3f ns: buffered beside it" [get_full_name $memory] $slew]
    }
  }
  if {[llength $memory_buffers] > 0} {
    set_dont_touch [get_cells $memory_buffers]
  }
  detailed_placement
}

# Read the constraints again, so that the port budgets count from the
# mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
source [file join $flow_dir clock_report.tcl]

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and slack
source [file join $flow_dir clock_report.tcl]
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
