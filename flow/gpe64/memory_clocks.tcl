# Memory clock offsets

# Bring each memory's clock pin to the offset from the mean clk_core
# register arrival that MEMORY_CLOCK_OFFSET gives for its role, in ns at
# the slow corner, within MEMORY_CLOCK_TOLERANCE. The pin is driven from a
# held buffer of its own beside it, so that neither repair nor the timing
# ECO moves its clock. A late memory takes its clock from a net higher in
# the tree, and an early one gets delay buffers in front of its own.
# Take the lane geometry of the part that BANDS_SCRIPT names, else maitland_gpe's
source [expr {[info exists ::env(BANDS_SCRIPT)] ? $::env(BANDS_SCRIPT) : [file join [file dirname [info script]] .. bands.tcl]}]
set offsets $::env(MEMORY_CLOCK_OFFSET)
set ::memory_tolerance $::env(MEMORY_CLOCK_TOLERANCE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# The nets above a net in the tree, nearest first, through buffers and
# inverters alone, each with the late arrival at the load that leads down
# and whether an odd number of inverters lies between
proc nets_above {net} {
  set found {}
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    lappend found [list $net [get_property [get_pins "[$driver getName]/A"] arrival_max_rise] $inverted]
  }
  return $found
}

# The nearest net above with the same edge, or "". The clock port's own
# net is never taken. Its driver was sized for the root alone, and a tap
# there stays where the last one stood, so the port gains a long stub.
proc same_edge_above {net} {
  foreach entry [nets_above $net] {
    set driven 0
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {![lindex $entry 2] && $driven} {
      return $entry
    }
  }
  return ""
}

# Take out the delay buffer whose input is a pin, joining its input net to
# its load, and return the load's input pin
proc remove_delay {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [file dirname $pin]]
  set above [[$inst findITerm A] getNet]
  set net [[$inst findITerm X] getNet]
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  $load disconnect
  [$inst findITerm A] disconnect
  $load connect $above
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set ::memory_buffers [lsearch -all -inline -not -exact $::memory_buffers [file dirname $pin]]
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# Insert a buffer in front of a pin, at a place
proc insert_before {pin master name x y} {
  return [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name $name -net_name $name]
}

# Drive each pin from a buffer of its own beside it, and feed that from a
# tap buffer on the net above. The tap buffer stands beside the driver of
# the net that it taps, so that the net gains a short stub alone and the
# other branches keep their timing.
set ::memory_buffers {}
set ::memory_heads {}
dict for {lane roles} [lane_memories] {
  dict for {role inst} $roles {
    if {![dict exists $offsets $role]} {
      continue
    }
    set name [$inst getName]
    lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
    set x [expr {$pin_x / double($dbu)}]
    set y [expr {$pin_y / double($dbu) - 4.0}]
    set driver [insert_before $name/A_CLK sg13g2_buf_8 clock_memory_[llength $::memory_buffers]_ $x $y]
    lappend ::memory_buffers [$driver getName]
    set tap [insert_before "[$driver getName]/A" sg13g2_buf_8 clock_memory_[llength $::memory_buffers]_ $x $y]
    lappend ::memory_buffers [$tap getName]
    dict set ::memory_heads $name [list $lane $role [dict get $offsets $role] $x $y [$tap getName] \
      "[$driver getName]/A" 0 0 {}]
  }
}

# Give a buffer whose only load lies more than MEMORY_CLOCK_SPAN um away
# repeaters toward it, so that the edge stays sharp on the long wire from a
# tap high in the tree. The placement's estimate leaves out the detours
# round the memories, and one such wire of 900 um ended at 351 ps. Returns
# the repeaters.
proc repeat_long {driver} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set span [expr {$::env(MEMORY_CLOCK_SPAN) * $dbu}]
  set inst [$block findInst $driver]
  set repeaters {}
  while {1} {
    set load [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lassign [$inst getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span} {
      return $repeaters
    }
    set share [expr {$span / double($distance)}]
    set x [expr {($x1 + ($x0 - $x1) * $share) / double($dbu)}]
    set y [expr {($y1 + ($y0 - $y1) * $share) / double($dbu)}]
    set repeater [insert_before "[[$load getInst] getName]/[[$load getMTerm] getName]" sg13g2_buf_8 \
      clock_memory_[llength $::memory_buffers]_ $x $y]
    lappend ::memory_buffers [$repeater getName]
    lappend repeaters [$repeater getName]
  }
}

# Take out the repeaters behind a tap buffer, joining its output net to
# their last load
proc strip_repeaters {tap repeaters} {
  set block [ord::get_db_block]
  set output [[$block findInst $tap] findITerm X]
  foreach name $repeaters {
    set repeater [$block findInst $name]
    set net [[$repeater findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [$output getNet]
      }
    }
    [$repeater findITerm A] disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    set ::memory_buffers [lsearch -all -inline -not -exact $::memory_buffers $name]
  }
}

# Move a tap buffer's input to the nearest net above with the same edge,
# the buffer beside that net's driver, and the repeaters behind it anew
proc raise_tap {tap repeaters} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set above [same_edge_above [$input getNet]]
  if {$above eq ""} {
    return ""
  }
  strip_repeaters $tap $repeaters
  set net [lindex $above 0]
  $input disconnect
  $input connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  return [list [repeat_long $tap]]
}

# Bring each pin within its tolerance, a memory at a time, in rounds,
# since the mean arrival moves a little with every change
proc fine_tune {name} {
  set tolerance $::memory_tolerance
  lassign [dict get $::memory_heads $name] lane role target x y tap input levels delays repeaters
  for {set step 0} {$step < 12} {incr step} {
    estimate_parasitics -placement
    set offset [expr {[pin_arrival $name/A_CLK] - [mean_register_arrival]}]
    if {$offset > $target + $tolerance} {
      set raised [raise_tap $tap $repeaters]
      if {$raised eq "" && $delays > 0} {
        set input [remove_delay $input]
        incr delays -1
        continue
      }
      if {$raised eq ""} {
        break
      }
      set repeaters [lindex $raised 0]
      incr levels
    } elseif {$offset < $target - $tolerance} {
      set buffer [insert_before $input sg13g2_buf_1 clock_memory_[llength $::memory_buffers]_ $x $y]
      lappend ::memory_buffers [$buffer getName]
      set input "[$buffer getName]/A"
      incr delays
    } else {
      break
    }
  }
  dict set ::memory_heads $name [list $lane $role $target $x $y $tap $input $levels $delays $repeaters]
  return $offset
}
for {set round 1} {$round <= 3} {incr round} {
  dict for {name head} $::memory_heads {
    set offset [fine_tune $name]
    lassign [dict get $::memory_heads $name] lane role target x y tap input levels delays repeaters
    if {$round == 3} {
      puts [format "Lane %d %s memory %s: clock offset %+.3f ns against %+.3f ns, tapped %d nets up, %d repeaters,\
        %d delay buffers" $lane $role [string map {\\ ""} $name] $offset $target $levels [llength $repeaters] $delays]
    }
  }
  detailed_placement
}
set_dont_touch [get_cells $::memory_buffers]

# Report the offsets once the buffers are legalized
estimate_parasitics -placement
set mean [mean_register_arrival]
dict for {lane roles} [lane_memories] {
  dict for {role inst} $roles {
    if {[dict exists $offsets $role]} {
      set offset [expr {[pin_arrival [$inst getName]/A_CLK] - $mean}]
      puts [format "FIGURE memory_clock_offset_lane%d_%s_ns %+.3f" $lane $role $offset]
    }
  }
}
