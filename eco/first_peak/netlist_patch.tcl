# First-peak netlist patch

set block [ord::get_db_block]
set lanes {0 1 2}
set measure_gates {1 2 3}
set eco_cells {}
set eco_removed {}
set eco_flops {}

proc fail {message} {
  error "first-peak patch: $message"
}

# Escape brackets as the database does
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on pin $pin"
  }
  return [$iterm getNet]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Trace a net back through buffers, delay cells and inverters. Returns the
# net that feeds them and the number of inversions.
proc net_source {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [master_name $driver]]} {
      return [list $net $inversions]
    }
    if {[string match sg13g2_inv_* [master_name $driver]]} {
      incr inversions
    }
    set net [pin_net $driver A]
  }
}

proc same_signal {net signal} {
  lassign [net_source $net] source inversions
  lassign [net_source $signal] signal_source signal_inversions
  return [expr {$source eq $signal_source && ($inversions - $signal_inversions) % 2 == 0}]
}

# Trace a clock net up to its clock gate
proc clock_gate_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[master_name $driver] eq "sg13g2_slgcp_1"} {
      return $driver
    }
    if {![string match sg13g2_buf_* [master_name $driver]]} {
      return NULL
    }
    set net [pin_net $driver A]
  }
}

# Points, in database units
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc shifted {point microns rows} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [list [expr {[lindex $point 0] + round($microns * [$block getDefUnits])}] \
    [expr {[lindex $point 1] + $rows * $height}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre a cell on a point, for detailed placement to legalize
proc put_cell {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet [db_name $name]] ne "NULL"} {
    fail "a net $name exists already"
  }
  return [odb::dbNet_create $block [db_name $name]]
}

proc add_cell {master name point connections} {
  set block [ord::get_db_block]
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    fail "no cell $master in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "an instance $name exists already"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
  }
  put_cell $inst $point
  lappend ::eco_cells $inst
  return $inst
}

# Add a gate and its output net. A netlist keeps cells and nets in one name
# space, so the net takes the gate's name with a suffix.
proc add_gate {master name point output inputs} {
  set net [add_net ${name}_net]
  add_cell $master $name $point [dict merge $inputs [list $output $net]]
  return $net
}

# Add a scan flip-flop, its output net named as the RTL register. Clock,
# reset and scan pins are joined once every flip-flop is placed.
proc add_flop {name point data output clock_gate clock_name unit} {
  set inst [add_cell sg13g2_sdfrbpq_1 $name $point [list D $data Q $output]]
  lappend ::eco_flops [list $inst $clock_gate $clock_name $unit]
}

# Check a register's clock gate and return its output
proc register_output {name clock_gate} {
  set flop [find_instance $name]
  if {[clock_gate_of [pin_net $flop CLK]] ne $clock_gate} {
    fail "$name is not clocked through [$clock_gate getName]"
  }
  return [pin_net $flop Q]
}

# Find the buffered copy of a net nearest a point with room for more loads
proc nearest_copy {net point loads} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [master_name $inst]]} {
        lappend copies [pin_net $inst X]
      }
    }
  }
  set best $net
  set best_length -1
  foreach copy $copies {
    if {[load_count $copy] + $loads > 8} {
      continue
    }
    set length [distance $point [cell_point [driver_of $copy]]]
    if {$best_length < 0 || $length < $best_length} {
      set best $copy
      set best_length $length
    }
  }
  return $best
}

# List the free stretches of each row that can take a flip-flop
proc free_stretches {} {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [[[lindex [$block getRows] 0] getBBox] yMin]
  set boxes [lmap inst [$block getInsts] {$inst getBBox}]
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set taken {}
  foreach box $boxes {
    for {set y [expr {[$box yMin] - ([$box yMin] - $bottom) % $height}]} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cursor [$box xMin]
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span left right
      if {min($left, [$box xMax]) - $cursor >= $width} {
        dict lappend stretches $y [list $cursor [expr {min($left, [$box xMax])}]]
      }
      set cursor [expr {max($cursor, $right)}]
    }
  }
  return $stretches
}

# Find room for a group of flip-flops near a point
# The rows around the gate unit are full, and cells packed into their last
# gaps crowd the routing tiles there beyond the reserve. Each group of new
# cells therefore goes to the nearest place whose rows still fit its
# flip-flops, within 80 um by 11 rows, and that room is struck off. A group
# that fits nowhere within reach asks for less.
proc roomy_point {centre flops} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [[[lindex [$block getRows] 0] getBBox] yMin]
  set half_width [expr {40 * $dbu}]
  set half_rows 5
  lassign $centre centre_x centre_y
  set centre_row [expr {$centre_y - ($centre_y - $bottom) % $height}]
  foreach offset $::room_offsets {
    lassign $offset length dx rows
    set x [expr {$centre_x + $dx}]
    set y [expr {$centre_row + $rows * $height}]
    set slots 0
    for {set row [expr {$y - $half_rows * $height}]} {$row <= $y + $half_rows * $height} {incr row $height} {
      if {![dict exists $::stretches $row]} {
        continue
      }
      foreach stretch [dict get $::stretches $row] {
        lassign $stretch left right
        set free [expr {min($right, $x + $half_width) - max($left, $x - $half_width)}]
        if {$free >= $width} {
          incr slots [expr {$free / $width}]
        }
      }
    }
    if {$slots < $flops} {
      continue
    }

    # Strike off the room, from the middle row out
    set needed $flops
    for {set ring 0} {$ring <= $half_rows && $needed > 0} {incr ring} {
      foreach row [lsort -unique [list [expr {$y - $ring * $height}] [expr {$y + $ring * $height}]]] {
        if {![dict exists $::stretches $row]} {
          continue
        }
        set kept {}
        foreach stretch [dict get $::stretches $row] {
          lassign $stretch left right
          while {$needed > 0 && $left < $x + $half_width && $right > $x - $half_width
                 && min($right, $x + $half_width) - max($left, $x - $half_width) >= $width} {
            if {abs($left - $x) < abs($right - $x)} {
              incr left $width
            } else {
              incr right -$width
            }
            incr needed -1
          }
          if {$right - $left >= $width} {
            lappend kept [list $left $right]
          }
        }
        dict set ::stretches $row $kept
      }
    }
    return [list $x [expr {$y + $height / 2}]]
  }
  if {$flops > 4} {
    return [roomy_point $centre [expr {$flops - 4}]]
  }
  puts "No room for a group within reach of [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] um"
  return $centre
}

# Search up to 250 um across and 66 rows up or down, nearest first
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set room_offsets {}
for {set rows -66} {$rows <= 66} {incr rows 2} {
  for {set dx -250} {$dx <= 250} {incr dx 10} {
    lappend room_offsets [list [expr {abs($dx) * $dbu + abs($rows) * $row_height}] [expr {$dx * $dbu}] $rows]
  }
}
set room_offsets [lsort -integer -index 0 $room_offsets]
set stretches [free_stretches]

# Patch one measure gate
proc patch_gate {lane gate} {
  set unit "g_lane\[$lane\].u_lane.u_gate_unit."
  set slot "${unit}g_gate\[$gate\]."
  set prefix eco_lane${lane}_gate${gate}
  puts "Patching lane $lane gate $gate"

  # Find the clock gates
  set staging_gate [find_instance "${slot}u_staging_gate.u_cell"]
  set active_gate [find_instance "${unit}u_active_gate.u_cell"]
  set count_gate [find_instance "${unit}u_count_gate.u_cell"]
  register_output "${unit}sample_count\[0\]\$_DFF_PP0_" $count_gate

  # Find the window-open net
  set flag [find_instance "${unit}gate_flags\[$gate\]\$_DFF_PP0_"]
  set window [pin_net $flag D]

  # Find hit and window-and-reached
  # The reached net is the input of hit's next-state cell that a two-input
  # cell drives with the window on one side: a nor2b with it on B_N, or an
  # and2.
  set hit_flop [find_instance "${unit}hit\[$gate\]\$_DFFE_PP0P_"]
  set hit [pin_net $hit_flop Q]
  set hit_point [cell_point $hit_flop]
  set next_state [driver_of [pin_net $hit_flop D]]
  if {$next_state eq "NULL" || ![regexp {^sg13g2_(a21o|nand2b)_} [master_name $next_state]]} {
    fail "the next state of hit\[$gate\] in lane $lane is no a21o or nand2b"
  }
  set reached {}
  dict for {pin net} [input_nets $next_state] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inputs [input_nets $driver]
    switch -glob -- [master_name $driver] {
      sg13g2_nor2b_* {
        if {[same_signal [dict get $inputs B_N] $window]} {
          lappend reached $net
        }
      }
      sg13g2_and2_* {
        if {[same_signal [dict get $inputs A] $window] || [same_signal [dict get $inputs B] $window]} {
          lappend reached $net
        }
      }
    }
  }
  if {[llength $reached] != 1} {
    fail "found [llength $reached] window-and-reached nets at hit\[$gate\] of lane $lane, not one"
  }
  set reached [lindex $reached 0]

  # Find the peak clock gate's enable cell
  # It joins the inverted update from the wrapper with the reset, which
  # holds the gate open: a nand2 with the reset, or a nand2b with the
  # inverted reset on A_N.
  set peak_gate [find_instance "${slot}u_peak_gate.u_cell"]
  set enable [pin_net $peak_gate GATE]
  if {[load_count $enable] != 1} {
    fail "the enable of [$peak_gate getName] has other loads"
  }
  set enable_cell [driver_of $enable]
  if {$enable_cell eq "NULL" || ![regexp {^sg13g2_nand2b?_} [master_name $enable_cell]]} {
    fail "the enable of [$peak_gate getName] comes from no nand2 or nand2b"
  }
  set enable_point [cell_point $enable_cell]
  set update_pin {}
  set reset_pin {}
  dict for {pin net} [input_nets $enable_cell] {
    if {[string first "u_peak_gate." [$net getName]] >= 0} {
      lappend update_pin $pin
    } else {
      lappend reset_pin $pin
    }
  }
  if {[llength $update_pin] != 1 || [llength $reset_pin] != 1} {
    fail "[$enable_cell getName] does not take one net of the peak gate wrapper and one reset"
  }
  set update_inverse [pin_net $enable_cell $update_pin]
  set reset [pin_net $enable_cell $reset_pin]
  lassign [net_source $reset] reset_source reset_inversions
  lassign [net_source [pin_net $hit_flop RESET_B]] register_source register_inversions
  if {$reset_source ne $register_source} {
    fail "[$enable_cell getName] takes [$reset getName], which is not the registers' reset"
  }
  set same_polarity [expr {($reset_inversions - $register_inversions) % 2 == 0}]
  if {[master_name $enable_cell] in {sg13g2_nand2_1 sg13g2_nand2_2} && !$same_polarity} {
    fail "[$enable_cell getName] takes the reset inverted"
  }
  if {[string match sg13g2_nand2b_* [master_name $enable_cell]] && ($update_pin ne "B" || $same_polarity)} {
    fail "[$enable_cell getName] does not take the inverted reset on A_N"
  }

  # Find the start of sweep, the active mode and the read data
  set sos [pin_net [find_instance "g_lane\[$lane\].u_lane.u_envelope.envelope_sos_q\$_DFF_PP0_"] Q]
  set sos [nearest_copy $sos $enable_point 2]
  set active_crossing [register_output "${unit}active_crossing\[$gate\]\$_DFF_PP0_" $active_gate]
  set memory [find_instance "${unit}u_gate_memory.u_macro"]
  set crossing_flop "${slot}g_measure_mode.crossing\$_DFF_PP0_"
  register_output $crossing_flop $staging_gate
  if {[pin_net [find_instance $crossing_flop] D] ne [pin_net $memory "A_DOUT\[56\]"]} {
    fail "the staging crossing bit of gate $gate in lane $lane is not read from A_DOUT\[56\]"
  }
  set after_flop [find_instance "${unit}after_pending\[$gate\]\$_DFFE_PP0P_"]
  set slot_flop [find_instance "${unit}slot_valid\[$gate\]\$_DFF_PP0_"]

  # Find room for the run logic and the staging bits
  set run_point [roomy_point $hit_point 20]
  set staging_point [roomy_point [pin_point [$memory findITerm "A_DOUT\[59\]"]] 3]

  # Add staging and active first_peak and gap
  set bits {}
  set rows -1
  foreach {field bit register active} [list \
      first_peak 58 "${slot}g_measure_mode.first_peak" "${unit}active_first_peak\[$gate\]" \
      gap_0 59 "${slot}g_measure_mode.gap\[0\]" "${unit}active_gap\[$gate\]\[0\]" \
      gap_1 60 "${slot}g_measure_mode.gap\[1\]" "${unit}active_gap\[$gate\]\[1\]"] {
    set staged [add_net $register]
    add_flop ${prefix}_staging_$field $staging_point [pin_net $memory "A_DOUT\[$bit\]"] $staged \
      $staging_gate lane${lane}_gate${gate}_staging $unit
    dict set bits $field [add_net $active]
    add_flop ${prefix}_active_$field [shifted $run_point -42 $rows] $staged [dict get $bits $field] $active_gate \
      lane${lane}_active $unit
    incr rows
  }

  # Add the run logic
  # The run has ended before this sample where block = run_ended & ~env_sos.
  # A low sample inside the run is low_in_run = window & ~reached & hit & ~env_sos.
  set count {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend count [add_net "${slot}g_peak.below_count\[$bit\]"]
  }
  set run_ended [add_net "${slot}g_peak.run_ended"]
  set block [add_gate sg13g2_nor2b_1 ${prefix}_block $enable_point Y [list A $sos B_N $run_ended]]
  set quiet [add_gate sg13g2_nor2_1 ${prefix}_quiet [cell_point [driver_of $reached]] Y [list A $reached B $sos]]
  set low [add_gate sg13g2_and3_1 ${prefix}_low_in_run $hit_point X [list A $window B $hit C $quiet]]

  # Count low samples in a row
  # The run logic is laid out as a small datapath, a row for each counter
  # bit, so that its wires run along the rows on Metal3. Metal2 is half
  # reserved for pin access and was the layer that overflowed.
  set row {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend row [expr {$bit - 2}]
  }
  set next [list [add_gate sg13g2_nor2b_1 ${prefix}_count_next_0 [shifted $run_point 14 [lindex $row 0]] Y \
    [list A [lindex $count 0] B_N $low]]]
  set carry [lindex $count 0]
  for {set bit 1} {$bit < 6} {incr bit} {
    set rows [lindex $row $bit]
    if {$bit > 1} {
      set carry [add_gate sg13g2_and2_1 ${prefix}_carry_$bit [shifted $run_point 22 $rows] X \
        [list A $carry B [lindex $count [expr {$bit - 1}]]]]
    }
    set toggle [add_gate sg13g2_xor2_1 ${prefix}_toggle_$bit [shifted $run_point 18 $rows] X \
      [list A [lindex $count $bit] B $carry]]
    lappend next [add_gate sg13g2_and2_1 ${prefix}_count_next_$bit [shifted $run_point 14 $rows] X \
      [list A $low B $toggle]]
  }

  # Compare the count with the gap's last sample: 0, 15, 31 or 63
  set gap_any [add_gate sg13g2_or2_1 ${prefix}_gap_any [shifted $run_point -26 -2] X \
    [list A [dict get $bits gap_0] B [dict get $bits gap_1]]]
  set gap_all [add_gate sg13g2_and2_1 ${prefix}_gap_all [shifted $run_point -26 3] X \
    [list A [dict get $bits gap_0] B [dict get $bits gap_1]]]
  set gap_last [list $gap_any $gap_any $gap_any $gap_any [dict get $bits gap_1] $gap_all]
  set differ {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend differ [add_gate sg13g2_xor2_1 ${prefix}_differ_$bit [shifted $run_point -12 [lindex $row $bit]] X \
      [list A [lindex $count $bit] B [lindex $gap_last $bit]]]
  }
  set match_low [add_gate sg13g2_nor3_1 ${prefix}_match_low [shifted $run_point -18 -1] Y \
    [list A [lindex $differ 0] B [lindex $differ 1] C [lindex $differ 2]]]
  set match_high [add_gate sg13g2_nor3_1 ${prefix}_match_high [shifted $run_point -18 2] Y \
    [list A [lindex $differ 3] B [lindex $differ 4] C [lindex $differ 5]]]

  # End the run
  set mode [add_gate sg13g2_nor2b_1 ${prefix}_first_peak_mode [shifted $run_point -26 0] Y \
    [list A $active_crossing B_N [dict get $bits first_peak]]]
  set gap_reached [add_gate sg13g2_and4_1 ${prefix}_gap_reached [shifted $run_point 30 0] X \
    [list A $match_low B $match_high C $low D $mode]]
  set run_next [add_gate sg13g2_or2_1 ${prefix}_run_next [shifted $run_point 30 1] X [list A $block B $gap_reached]]

  # Add the counter and run-ended registers
  for {set bit 0} {$bit < 6} {incr bit} {
    add_flop ${prefix}_below_count_$bit [shifted $run_point 0 [lindex $row $bit]] [lindex $next $bit] \
      [lindex $count $bit] $count_gate lane${lane}_count $unit
  }
  add_flop ${prefix}_run_ended [shifted $run_point 42 0] $run_next $run_ended $count_gate lane${lane}_count $unit

  # Hold the peak clock gate once the run has ended
  # A nand2 gives way to an o21ai of the same depth, since this enable is the
  # worst setup group of the gate unit. The o21ai pulls up through two
  # transistors in series and comes in one size only, so it sits at the
  # clock gate, and the wrapper's own gate drives the wire between them. The
  # nand2b gates have more slack and take block on their update input.
  if {[string match sg13g2_nand2b_* [master_name $enable_cell]]} {
    set held [add_gate sg13g2_or2_1 ${prefix}_peak_hold $enable_point X [list A $update_inverse B $block]]
    [$enable_cell findITerm B] disconnect
    [$enable_cell findITerm B] connect $held
  } else {
    lappend ::eco_removed [$enable_cell getName]
    odb::dbInst_destroy $enable_cell
    add_cell sg13g2_o21ai_1 ${prefix}_peak_enable [cell_point $peak_gate] \
      [list A1 $update_inverse A2 $block B1 $reset Y $enable]
  }

  # Clear the after mark on a search step after the run
  set after_next [pin_net $after_flop D]
  [$after_flop findITerm D] disconnect
  set pending [add_gate sg13g2_nor2b_1 ${prefix}_after_pending_next [cell_point $after_flop] Y \
    [list A $block B_N $after_next]]
  [$after_flop findITerm D] connect $pending

  # Report a first-peak result where a run has started
  set slot_next [pin_net $slot_flop D]
  [$slot_flop findITerm D] disconnect
  set result [add_gate sg13g2_mux2_1 ${prefix}_slot_valid_next [cell_point $slot_flop] X \
    [list A0 $slot_next A1 $hit S [dict get $bits first_peak]]]
  [$slot_flop findITerm D] connect $result
}

foreach lane $lanes {
  foreach gate $measure_gates {
    patch_gate $lane $gate
  }
}

# Legalize the new cells
# Clock leaves, resets and scan neighbours are then chosen by the distance
# from where the new flip-flops stay.
place_new_cells

# Join the clock leaves
# Each new flip-flop joins the nearest leaf of its gated clock that has room
# under Liberty's fanout limit of 8. Where none lies within 60 um, a new leaf
# buffer of its neighbours' size hangs on the branch above them, so that the
# new sinks see the latency of the old ones.
set clock_reach [expr {60 * $dbu}]
set clock_buffers {}

proc clock_nets {clock_gate} {
  set leaves {}
  set parents {}
  set nets [list [list [pin_net $clock_gate GCLK] ""]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parent
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [master_name $inst]]} {
        lappend nets [list [pin_net $inst X] $net]
      } elseif {[string match sg13g2_inv_* [master_name $inst]]} {
        fail "the clock tree of [$clock_gate getName] holds an inverter"
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
      if {$parent ne ""} {
        dict set parents $parent 1
      }
    }
  }
  return [list $leaves [dict keys $parents]]
}

proc nearest_with_room {nets point} {
  set best NULL
  set best_length 0
  foreach net $nets {
    if {[load_count $net] >= 8} {
      continue
    }
    set length [distance $point [cell_point [driver_of $net]]]
    if {$best eq "NULL" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  return [list $best $best_length]
}

set flops_by_x [lsort -integer -index 1 [lmap entry $eco_flops {
  list $entry [lindex [cell_point [lindex $entry 0]] 0]
}]]
foreach item $flops_by_x {
  lassign [lindex $item 0] flop clock_gate clock_name unit
  set point [cell_point $flop]
  lassign [clock_nets $clock_gate] leaves branches
  lassign [nearest_with_room $leaves $point] leaf length
  if {$leaf eq "NULL" || $length > $clock_reach} {
    lassign [nearest_with_room $branches $point] branch length
    if {$branch eq "NULL"} {
      fail "no branch above the leaves of [$clock_gate getName] can take another leaf"
    }
    set sibling ""
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal]} {
        set sibling [master_name [$iterm getInst]]
      }
    }
    set name eco_${clock_name}_clock_[llength [lsearch -all -glob $clock_buffers *_${clock_name}_clock_*]]
    set leaf [add_net ${name}_net]
    add_cell $sibling $name $point [list A $branch X $leaf]
    lappend clock_buffers $name
    puts "Clock leaf $name ($sibling) on [$branch getName]"
  }
  [$flop findITerm CLK] connect $leaf
}

# Centre each new clock buffer on its sinks
foreach name $clock_buffers {
  set buffer [$block findInst $name]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[pin_net $buffer X] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [cell_point [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr sinks
    }
  }
  put_cell $buffer [list [expr {$x / $sinks}] [expr {$y / $sinks}]]
}

# Join reset and scan enable
# Each comes from the net of the nearest register of the same gate unit that
# has room on it.
set unit_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [master_name $inst]] || [string match eco_* [$inst getName]]} {
    continue
  }
  if {[regexp {^(g_lane\\\[\d\\\]\.u_lane\.u_gate_unit\.)} [$inst getName] -> unit]} {
    dict lappend unit_registers $unit [list [cell_point $inst] [pin_net $inst RESET_B] [pin_net $inst SCE]]
  }
}

proc neighbour_net {flop unit field} {
  set point [cell_point $flop]
  set best NULL
  set best_length 0
  foreach register [dict get $::unit_registers [db_name $unit]] {
    set net [lindex $register $field]
    if {[load_count $net] >= 8} {
      continue
    }
    set length [distance $point [lindex $register 0]]
    if {$best eq "NULL" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq "NULL"} {
    fail "no register of $unit has room for [$flop getName]"
  }
  return $best
}

foreach entry $eco_flops {
  lassign $entry flop clock_gate clock_name unit
  [$flop findITerm RESET_B] connect [neighbour_net $flop $unit 1]
  [$flop findITerm SCE] connect [neighbour_net $flop $unit 2]
}

# Stitch the scan chains
# Each new flip-flop goes in front of a clk_core flip-flop of a chain and
# takes over its scan input. The cheapest insertion of all, in added wire,
# is made first, as long as the chain stays within one flip-flop of the
# others. A new flip-flop in a chain is a cheap neighbour for the next, so
# the new flip-flops of a gate end up in short runs, mostly on one clock.
proc read_chains {path} {
  set chains {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position name cell clock
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain holds $name, which the database lacks"
    }
    dict lappend chains $chain [list $name $cell $clock [cell_point $inst]]
  }
  close $channel
  return $chains
}

proc flop_count {chain} {
  return [llength [lsearch -all -exact -index 1 -not $chain sg13g2_dllrq_1]]
}

proc added_wire {before after point} {
  return [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
}

# Find the cheapest insertion into a chain and the flip-flop behind it
proc best_insertion {chain point} {
  set best {}
  set before [lindex $chain 0 3]
  foreach entry [lrange $chain 1 end] {
    lassign $entry name cell clock after
    if {$clock eq "clk_core" && $cell ne "sg13g2_dllrq_1"} {
      set added [added_wire $before $after $point]
      if {[llength $best] == 0 || $added < [lindex $best 0]} {
        set best [list $added $name]
      }
    }
    set before $after
  }
  return $best
}

set chains [read_chains $::env(ECO_BASE_CHAINS)]
set chain_ids [dict keys $chains]
set old_count 0
foreach chain $chain_ids {
  incr old_count [flop_count [dict get $chains $chain]]
}
set total [expr {$old_count + [llength $eco_flops]}]
set share [expr {$total / [llength $chain_ids]}]
set spare [expr {$total % [llength $chain_ids]}]
puts "Scan: $old_count flip-flops in [llength $chain_ids] chains, [llength $eco_flops] to add"

# Share out the room
set room {}
set taken {}
foreach chain $chain_ids {
  set length [flop_count [dict get $chains $chain]]
  if {$length > $share} {
    fail "chain $chain already holds $length flip-flops, more than $share"
  }
  dict set room $chain [expr {$share - $length}]
  dict set taken $chain 0
}

# Cost each insertion
set waiting {}
foreach entry $eco_flops {
  set flop [lindex $entry 0]
  dict set waiting [$flop getName] [cell_point $flop]
}
set best {}
dict for {name point} $waiting {
  foreach chain $chain_ids {
    dict set best $name $chain [best_insertion [dict get $chains $chain] $point]
  }
}

set scan_wire 0
while {[dict size $waiting] > 0} {
  # Take the cheapest insertion with room
  set choice {}
  dict for {name point} $waiting {
    foreach chain $chain_ids {
      set used [dict get $taken $chain]
      if {$used > [dict get $room $chain] || ($used == [dict get $room $chain] && $spare == 0)} {
        continue
      }
      set added [lindex [dict get $best $name $chain] 0]
      if {[llength $choice] == 0 || $added < [lindex $choice 0]} {
        set choice [list $added $name $chain]
      }
    }
  }
  lassign $choice added name chain_id
  if {[dict get $taken $chain_id] == [dict get $room $chain_id]} {
    incr spare -1
  }
  dict incr taken $chain_id
  set scan_wire [expr {$scan_wire + $added}]

  # Check the link against the database and take over its scan input
  set chain [dict get $chains $chain_id]
  set after_name [lindex [dict get $best $name $chain_id] 1]
  set index [lsearch -exact -index 0 $chain $after_name]
  set flop [$block findInst $name]
  set before [$block findInst [lindex $chain [expr {$index - 1}] 0]]
  set after [$block findInst $after_name]
  set scan_input [pin_net $after SCD]
  lassign [net_source $scan_input] source inversions
  if {$source ne [pin_net $before Q] || $inversions % 2 != 0} {
    fail "the scan input of [$after getName] does not come from [$before getName]"
  }
  [$flop findITerm SCD] connect $scan_input
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [pin_net $flop Q]
  set point [dict get $waiting $name]
  set before_point [lindex $chain [expr {$index - 1}] 3]
  set after_point [lindex $chain $index 3]
  dict set chains $chain_id [linsert $chain $index [list $name sg13g2_sdfrbpq_1 clk_core $point]]
  dict unset waiting $name

  # Cost the two new links of this chain
  dict for {other other_point} $waiting {
    lassign [dict get $best $other $chain_id] other_added other_after
    if {$other_after eq $after_name} {
      dict set best $other $chain_id [best_insertion [dict get $chains $chain_id] $other_point]
      continue
    }
    foreach link [list [list $before_point $point $name] [list $point $after_point $after_name]] {
      lassign $link from to link_after
      set link_added [added_wire $from $to $other_point]
      if {$link_added < [lindex [dict get $best $other $chain_id] 0]} {
        dict set best $other $chain_id [list $link_added $link_after]
      }
    }
  }
}
puts [format "Scan: %.0f um of wire added to the chains" [expr {$scan_wire / double($dbu)}]]

# Write the chain list
set report [open $::env(ECO_SCAN_CHAINS) w]
puts $report "# chain position instance cell clock"
foreach chain $chain_ids {
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry name cell clock
    if {$cell eq "sg13g2_dllrq_1"} {
      puts $report "$chain - $name $cell $clock"
      continue
    }
    puts $report "$chain $position $name $cell $clock"
    incr position
  }
  puts "Chain $chain: $position flip-flops, [dict get $taken $chain] new"
}
close $report

puts "Patch: [llength $eco_cells] cells added, [llength $eco_flops] of them flip-flops and\
  [llength $clock_buffers] clock buffers"
