# First-peak netlist patch

set block [ord::get_db_block]
set lanes {0 1 2}
set measure_gates {1 2 3}
set eco_cells {}
set eco_removed {}
set eco_flops {}
set held_nets {}
set eco_resized {}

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

# Check that a net feeds a pin within some levels of logic
proc reaches {net target levels} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getId] == [$target getId]} {
      return 1
    }
    if {$levels > 1 && ![string match sg13g2_sdfrbpq_* [master_name [$iterm getInst]]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [reaches [$output getNet] $target [expr {$levels - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Setup slack at an instance pin
# The slacks are read before the patch changes anything, since the timer
# sees half-joined new cells afterwards.
proc read_slack {inst pin} {
  set pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
  if {[llength $pins] != 1} {
    fail "the timer finds no pin $pin of [$inst getName]"
  }
  dict set ::early_slack "[$inst getName]/$pin" [get_property $pins slack_max]
}

proc pin_slack {inst pin} {
  if {![dict exists $::early_slack "[$inst getName]/$pin"]} {
    fail "no slack was read for [$inst getName]/$pin"
  }
  return [dict get $::early_slack "[$inst getName]/$pin"]
}

# Choose where block joins the peak-mode term
# The term must stay a conjunct of its cell's output, so the inputs that
# can take it are those that force the output low on their own: any input of
# an AND, the inverted input B_N of a nor2b, and the OR inputs of an
# AND-OR-invert. A true input takes block through a nor2b (input & ~block),
# an inverted one through an or2 (input | block). Of these inputs, the one
# with the most setup slack is taken.
set term_inputs {
  sg13g2_and2_* {A true B true}
  sg13g2_and3_* {A true B true C true}
  sg13g2_and4_* {A true B true C true D true}
  sg13g2_nor2_* {A inverted B inverted}
  sg13g2_nor3_* {A inverted B inverted C inverted}
  sg13g2_nor4_* {A inverted B inverted C inverted D inverted}
  sg13g2_nor2b_* {A inverted B_N true}
  sg13g2_a21oi_* {B1 inverted}
  sg13g2_a211oi_* {B1 inverted C1 inverted}
  sg13g2_a221oi_* {C1 inverted}
}

proc term_insertion {cell} {
  set master [master_name $cell]
  set inputs {}
  foreach {pattern pins} $::term_inputs {
    if {[string match $pattern $master]} {
      set inputs $pins
      break
    }
  }
  if {[llength $inputs] == 0} {
    fail "the peak-mode term comes from [$cell getName], a $master, which has no input that ANDs into its output"
  }
  set best {}
  foreach {pin sense} $inputs {
    set slack [pin_slack $cell $pin]
    puts [format "  %s %s: %.3f ns" [$cell getName] $pin $slack]
    if {[llength $best] == 0 || $slack > [lindex $best 0]} {
      set best [list $slack $pin [expr {$sense eq "true" ? "sg13g2_nor2b_1" : "sg13g2_or2_1"}]]
    }
  }
  return [lrange $best 1 2]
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

# Find the peak gate wrapper's a21oi that takes the term on B1
proc wrapper_cell {term slot} {
  foreach iterm [$term getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string first [db_name "${slot}u_peak_gate."] [$inst getName]] == 0} {
      if {![string match sg13g2_a21oi_* [master_name $inst]] || [[$iterm getMTerm] getName] ne "B1"} {
        fail "[$inst getName] takes [$term getName] on [[$iterm getMTerm] getName] of a [master_name $inst]"
      }
      return $inst
    }
  }
  fail "no cell of the ${slot}u_peak_gate wrapper takes [$term getName]"
}

# Size up the driver of a late net that the run logic taps
# The run logic adds a pin to the window net and to the window-and-reached
# net, which lie on the peak clock gate enables. Where such a net has less
# than 0.15 ns of setup slack, its driver takes the next drive strength in
# place, into the free room on its east side.
proc size_up_driver {net} {
  set driver [driver_of $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set slack [pin_slack $driver $output]
  if {$slack >= 0.15} {
    return
  }
  set master [master_name $driver]
  set stronger [[ord::get_db] findMaster [regsub {_1$} $master _2]]
  if {![string match *_1 $master] || $stronger eq "NULL"} {
    puts "  driver [$driver getName] ($master) has $slack ns and no stronger size"
    return
  }
  set block [ord::get_db_block]
  set box [$driver getBBox]
  set x_min [$box xMax]
  set x_max [expr {[$box xMin] + [$stronger getWidth]}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $driver && [$other xMin] < $x_max && [$other xMax] > $x_min
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      puts "  driver [$driver getName] ($master) has $slack ns, but [$inst getName] fills the room beside it"
      return
    }
  }
  $driver swapMaster $stronger
  lappend ::eco_resized [$driver getName]
  puts [format "  driver %s: %s to %s, %.3f ns of slack before" [$driver getName] $master \
    [$stronger getName] $slack]
}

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

  # Find the peak-mode term
  # It is the D net of the later-neighbour mark after_pending, and it feeds
  # the peak clock gate's enable a few cells further on.
  set peak_gate [find_instance "${slot}u_peak_gate.u_cell"]
  set after_flop [find_instance "${unit}after_pending\[$gate\]\$_DFFE_PP0P_"]
  set term [pin_net $after_flop D]
  set term_cell [driver_of $term]
  if {$term_cell eq "NULL"} {
    fail "the D net of [$after_flop getName] has no driver"
  }
  if {![reaches $term [$peak_gate findITerm GATE] 5]} {
    fail "[$term getName] does not feed the enable of [$peak_gate getName]"
  }
  set term_point [cell_point $term_cell]
  lassign [term_insertion $term_cell] term_pin term_gate

  # Find the start of sweep, the active mode and the read data
  set sos [pin_net [find_instance "g_lane\[$lane\].u_lane.u_envelope.envelope_sos_q\$_DFF_PP0_"] Q]
  set run_point [roomy_point $hit_point 26]
  set sos [nearest_copy $sos $run_point 2]
  set active_crossing [register_output "${unit}active_crossing\[$gate\]\$_DFF_PP0_" $active_gate]
  set memory [find_instance "${unit}u_gate_memory.u_macro"]
  set crossing_flop "${slot}g_measure_mode.crossing\$_DFF_PP0_"
  register_output $crossing_flop $staging_gate
  if {[pin_net [find_instance $crossing_flop] D] ne [pin_net $memory "A_DOUT\[56\]"]} {
    fail "the staging crossing bit of gate $gate in lane $lane is not read from A_DOUT\[56\]"
  }
  set slot_flop [find_instance "${unit}slot_valid\[$gate\]\$_DFF_PP0_"]

  # Add staging and active first_peak and gap
  # Both copies sit beside the run logic. The read data bits leave the gate
  # memory at its east end, and the rows under the memory are full, so one
  # long net per bit is cheaper there than three staging outputs.
  set bits {}
  set rows -1
  foreach {field bit register active} [list \
      first_peak 58 "${slot}g_measure_mode.first_peak" "${unit}active_first_peak\[$gate\]" \
      gap_0 59 "${slot}g_measure_mode.gap\[0\]" "${unit}active_gap\[$gate\]\[0\]" \
      gap_1 60 "${slot}g_measure_mode.gap\[1\]" "${unit}active_gap\[$gate\]\[1\]"] {
    set staged [add_net $register]
    add_flop ${prefix}_staging_$field [shifted $run_point -54 $rows] [pin_net $memory "A_DOUT\[$bit\]"] $staged \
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
  set block [add_gate sg13g2_nor2b_1 ${prefix}_block [shifted $run_point 60 1] Y [list A $sos B_N $run_ended]]
  set quiet [add_gate sg13g2_nor2_1 ${prefix}_quiet [cell_point [driver_of $reached]] Y [list A $reached B $sos]]
  set low [add_gate sg13g2_and3_1 ${prefix}_low_in_run $hit_point X [list A $window B $hit C $quiet]]
  lappend ::held_nets [$window getName] [$reached getName]
  size_up_driver $window
  size_up_driver $reached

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

  # Hold the peak registers once the run has ended
  # The block term joins the peak-mode term at its cell's input with the
  # most slack. The enable, the later-neighbour mark and the after-neighbour
  # enable all take the term from there, and the enable's last cell stays as
  # it is. The new gate goes to the nearest place with some room, since the
  # term cells of lane 2 sit at the gate memory's west edge, where Metal2 is
  # full.
  set term_input [pin_net $term_cell $term_pin]
  [$term_cell findITerm $term_pin] disconnect
  set hold_point [roomy_point $term_point 2]
  if {$term_gate eq "sg13g2_nor2b_1"} {
    set gated [add_gate sg13g2_nor2b_1 ${prefix}_peak_hold $hold_point Y [list A $block B_N $term_input]]
  } else {
    set gated [add_gate sg13g2_or2_1 ${prefix}_peak_hold $hold_point X [list A $term_input B $block]]
  }
  [$term_cell findITerm $term_pin] connect $gated
  puts "  block joins [$term_cell getName] ([master_name $term_cell]) on $term_pin"

  # Hold the wrapper's other branch where the term comes from an a21oi
  # The a21oi's B1 input is the inverted peak step itself, and the peak
  # gate's wrapper reuses it in the AND branch of its own a21oi, next to the
  # term on B1. That branch takes block as well, where it is not in crossing
  # mode, so that the update stays equal to release 1.0's update and not
  # block. Either form of block agrees with the term, which is low in
  # crossing mode.
  if {[string match sg13g2_a21oi_* [master_name $term_cell]]} {
    set wrapper [wrapper_cell $term $slot]
    set branch_pin [expr {[pin_slack $wrapper A1] >= [pin_slack $wrapper A2] ? "A1" : "A2"}]
    set branch_input [pin_net $wrapper $branch_pin]
    set peak_block [add_gate sg13g2_nor2b_1 ${prefix}_peak_block $hold_point Y \
      [list A $active_crossing B_N $block]]
    [$wrapper findITerm $branch_pin] disconnect
    set branch [add_gate sg13g2_nor2b_1 ${prefix}_peak_branch [cell_point $wrapper] Y \
      [list A $peak_block B_N $branch_input]]
    [$wrapper findITerm $branch_pin] connect $branch
    puts "  block joins [$wrapper getName] ([master_name $wrapper]) on $branch_pin"
  }

  # Report a first-peak result where a run has started
  set slot_next [pin_net $slot_flop D]
  [$slot_flop findITerm D] disconnect
  set result [add_gate sg13g2_mux2_1 ${prefix}_slot_valid_next [cell_point $slot_flop] X \
    [list A0 $slot_next A1 $hit S [dict get $bits first_peak]]]
  [$slot_flop findITerm D] connect $result
}

# Read the slacks of the window drivers, the drivers of hit's next state
# inputs and the peak-mode term cells
set early_slack {}
foreach lane $lanes {
  foreach gate $measure_gates {
    set unit "g_lane\[$lane\].u_lane.u_gate_unit."
    set window_driver [driver_of [pin_net [find_instance "${unit}gate_flags\[$gate\]\$_DFF_PP0_"] D]]
    set next_state [driver_of [pin_net [find_instance "${unit}hit\[$gate\]\$_DFFE_PP0P_"] D]]
    dict for {pin net} [input_nets $next_state] {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            read_slack $driver [[$iterm getMTerm] getName]
          }
        }
      }
    }
    set term [pin_net [find_instance "${unit}after_pending\[$gate\]\$_DFFE_PP0P_"] D]
    set term_cell [driver_of $term]
    foreach iterm [concat [$window_driver getITerms] [$term_cell getITerms]] {
      if {([$iterm isOutputSignal] && [$iterm getInst] eq $window_driver)
          || ([$iterm isInputSignal] && [$iterm getInst] eq $term_cell && [$iterm getNet] ne "NULL")} {
        read_slack [$iterm getInst] [[$iterm getMTerm] getName]
      }
    }
    if {[string match sg13g2_a21oi_* [master_name $term_cell]]} {
      set wrapper [wrapper_cell $term "${unit}g_gate\[$gate\]."]
      read_slack $wrapper A1
      read_slack $wrapper A2
    }
  }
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

# Read the chains of release 1.0
# Each chain is held as a linked list of its elements, and the elements are
# filed by chain in squares of 40 um, so that the links near a point can be
# found quickly.
set scan_square [expr {40 * $dbu}]
set scan_reach [expr {120 * $dbu}]
set scan_element {}
set scan_next {}
set scan_previous {}
set scan_head {}
set scan_count {}
set scan_squares {}

proc square_of {point} {
  return [list [expr {[lindex $point 0] / $::scan_square}] [expr {[lindex $point 1] / $::scan_square}]]
}

proc file_element {name chain} {
  lassign [square_of [dict get $::scan_element $name point]] column row
  dict lappend ::scan_squares "$chain $column $row" $name
}

proc unfile_element {name chain} {
  lassign [square_of [dict get $::scan_element $name point]] column row
  set key "$chain $column $row"
  dict set ::scan_squares $key [lsearch -all -inline -exact -not [dict get $::scan_squares $key] $name]
}

set channel [open $::env(ECO_BASE_CHAINS)]
set last {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name cell clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain $chain holds $name, which the database lacks"
  }
  dict set scan_element $name [dict create chain $chain cell $cell clock $clock point [cell_point $inst]]
  dict set scan_next $name ""
  if {![dict exists $scan_head $chain]} {
    dict set scan_head $chain $name
    dict set scan_count $chain 0
    dict set scan_previous $name ""
  } else {
    dict set scan_next [dict get $last $chain] $name
    dict set scan_previous $name [dict get $last $chain]
  }
  dict set last $chain $name
  if {$cell ne "sg13g2_dllrq_1"} {
    dict incr scan_count $chain
  }
  file_element $name $chain
}
close $channel
set chain_ids [lsort -integer [dict keys $scan_head]]
set old_count 0
foreach chain $chain_ids {
  incr old_count [dict get $scan_count $chain]
}
puts "Scan: $old_count flip-flops in [llength $chain_ids] chains, [llength $eco_flops] to add"

proc link_length {from to} {
  return [distance [dict get $::scan_element $from point] [dict get $::scan_element $to point]]
}

# A flip-flop can go in front of any clk_core flip-flop but a chain's head
proc takes_front {name} {
  return [expr {[dict get $::scan_previous $name] ne "" && [dict get $::scan_element $name clock] eq "clk_core"
    && [dict get $::scan_element $name cell] ne "sg13g2_dllrq_1"}]
}

# Find the cheapest link of a chain near a point to put a flip-flop in
# Returns the added wire and the element the flip-flop goes in front of,
# or nothing where the chain has no link whose ends both lie within 120 um.
proc nearest_link {chain point} {
  lassign [square_of $point] column row
  set best {}
  for {set dx -3} {$dx <= 3} {incr dx} {
    for {set dy -3} {$dy <= 3} {incr dy} {
      set key "$chain [expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $::scan_squares $key]} {
        continue
      }
      foreach name [dict get $::scan_squares $key] {
        foreach after [list $name [dict get $::scan_next $name]] {
          if {$after eq "" || ![takes_front $after]} {
            continue
          }
          set before [dict get $::scan_previous $after]
          set before_point [dict get $::scan_element $before point]
          set after_point [dict get $::scan_element $after point]
          if {[distance $before_point $point] > $::scan_reach || [distance $point $after_point] > $::scan_reach} {
            continue
          }
          set added [expr {[distance $before_point $point] + [distance $point $after_point]
            - [distance $before_point $after_point]}]
          if {[llength $best] == 0 || $added < [lindex $best 0]} {
            set best [list $added $after]
          }
        }
      }
    }
  }
  return $best
}

# Check a scan input against the element in front
# Returns the input pin where the scan link leaves the nets that it shares
# with other loads: the scan input itself, or the input of the first buffer
# or delay cell that serves the link alone.
proc scan_tap {name from} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm SCD]
  lassign [net_source [$iterm getNet]] source inversions
  if {$source ne [pin_net [$block findInst $from] Q] || $inversions % 2 != 0} {
    fail "the scan input of $name does not come from $from"
  }
  while {[load_count [$iterm getNet]] == 1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate4sd\d)_} [master_name $driver]]} {
      break
    }
    set iterm [$driver findITerm A]
  }
  return $iterm
}

# Put a flip-flop into a chain in front of an element
proc stitch_in {name chain after} {
  set block [ord::get_db_block]
  set before [dict get $::scan_previous $after]
  set flop [$block findInst $name]
  set follower [$block findInst $after]
  scan_tap $after $before
  set scan_input [pin_net $follower SCD]
  [$flop findITerm SCD] connect $scan_input
  [$follower findITerm SCD] disconnect
  [$follower findITerm SCD] connect [pin_net $flop Q]
  dict set ::scan_element $name chain $chain
  dict set ::scan_previous $name $before
  dict set ::scan_next $name $after
  dict set ::scan_next $before $name
  dict set ::scan_previous $after $name
  dict incr ::scan_count $chain
  file_element $name $chain
}

# Take a flip-flop out of its chain and join its neighbours
proc stitch_out {name} {
  set block [ord::get_db_block]
  set chain [dict get $::scan_element $name chain]
  set before [dict get $::scan_previous $name]
  set after [dict get $::scan_next $name]
  set flop [$block findInst $name]
  scan_tap $name $before
  set tap [scan_tap $after $name]
  set scan_input [pin_net $flop SCD]
  [$flop findITerm SCD] disconnect
  $tap disconnect
  $tap connect $scan_input
  dict set ::scan_next $before $after
  dict set ::scan_previous $after $before
  dict incr ::scan_count $chain -1
  unfile_element $name $chain
}

# Stitch the new flip-flops into the nearest chains
# They go in from west to east, each at the link that takes the least
# added wire, so that the new flip-flops of a gate join one another.
set new_links {}
foreach item $flops_by_x {
  set flop [lindex $item 0 0]
  set name [$flop getName]
  set point [cell_point $flop]
  dict set scan_element $name [dict create chain "" cell sg13g2_sdfrbpq_1 clock clk_core point $point]
  set choice {}
  foreach chain $chain_ids {
    set link [nearest_link $chain $point]
    if {[llength $link] > 0 && ([llength $choice] == 0 || [lindex $link 0] < [lindex $choice 0])} {
      set choice [list {*}$link $chain]
    }
  }
  if {[llength $choice] == 0} {
    fail "no scan chain runs within reach of $name"
  }
  lassign $choice added after chain
  stitch_in $name $chain $after
  lappend new_links $name 2
}
foreach chain $chain_ids {
  puts "Chain $chain: [dict get $scan_count $chain] flip-flops with the new ones"
}

# Balance the chains
# The chains that took the new flip-flops hand existing ones over to a
# chain that runs beside them, each flip-flop to the cheapest link within
# 120 um, until every chain holds its share. A flip-flop whose neighbours
# would then lie more than 120 um apart stays. The spare flip-flop stays in
# the longest chain. The cost of a hand-over is the wire it adds to the
# taking chain less the wire it saves in the giving one. Where no chain
# short of its share lies beside the chains still over it, a chain at its
# share may take a flip-flop and pass another on, at a cost of 40 um more
# per step, but never back to the chain that gave it one.
set total [expr {$old_count + [llength $eco_flops]}]
set share [expr {$total / [llength $chain_ids]}]
set spare [expr {$total % [llength $chain_ids]}]
set target {}
set by_length [lsort -integer -decreasing -stride 2 -index 1 $scan_count]
foreach {chain length} $by_length {
  dict set target $chain [expr {$share + ($spare > 0 ? 1 : 0)}]
  incr spare -1
}

proc handover_cost {name} {
  set chain [dict get $::scan_element $name chain]
  set passing [expr {40 * $::dbu}]
  set before [dict get $::scan_previous $name]
  set after [dict get $::scan_next $name]
  set saved [expr {[link_length $before $name] + [link_length $name $after] - [link_length $before $after]}]
  set point [dict get $::scan_element $name point]
  set best {}
  dict for {other wanted} $::target {
    set extra 0
    if {[dict get $::scan_count $other] >= $wanted} {
      if {!$::passing_on || $other == $chain || [dict get $::scan_count $other] > $wanted
          || [dict exists $::passed "$other $chain"]} {
        continue
      }
      set extra $passing
    }
    set link [nearest_link $other $point]
    if {[llength $link] > 0 && ([llength $best] == 0 || [lindex $link 0] + $extra - $saved < [lindex $best 0])} {
      set best [list [expr {[lindex $link 0] + $extra - $saved}] [lindex $link 1] $other]
    }
  }
  return $best
}

proc handover_candidates {} {
  set candidates {}
  dict for {chain wanted} $::target {
    if {[dict get $::scan_count $chain] <= $wanted} {
      continue
    }
    for {set name [dict get $::scan_head $chain]} {$name ne ""} {set name [dict get $::scan_next $name]} {
      if {[string match eco_* $name] || [dict exists $::handed $name] || ![takes_front $name]
          || [dict get $::scan_next $name] eq "" || ![takes_front [dict get $::scan_next $name]]
          || [link_length [dict get $::scan_previous $name] [dict get $::scan_next $name]] > $::scan_reach} {
        continue
      }
      set cost [handover_cost $name]
      if {[llength $cost] > 0} {
        lappend candidates [list [lindex $cost 0] $name]
      }
    }
  }
  return [lsort -integer -index 0 $candidates]
}

set handed {}
set passed {}
set passing_on 0
set candidates [handover_candidates]
set handed_wire 0
while {1} {
  set giving 0
  dict for {chain wanted} $target {
    incr giving [expr {max(0, [dict get $scan_count $chain] - $wanted)}]
  }
  if {$giving == 0} {
    break
  }
  if {[llength $candidates] == 0 && !$passing_on} {
    puts "Scan: $giving flip-flops over after direct hand-overs, passing on through chains at their share"
    set passing_on 1
    set candidates [handover_candidates]
  }
  if {[llength $candidates] == 0 || [dict size $handed] > 400} {
    fail "the chains cannot be balanced by hand-overs within reach, $giving flip-flops over"
  }
  set candidates [lassign $candidates candidate]
  set name [lindex $candidate 1]
  set chain [dict get $scan_element $name chain]
  if {[dict get $scan_count $chain] <= [dict get $target $chain] || [dict exists $handed $name]
      || [dict get $scan_next $name] eq "" || ![takes_front [dict get $scan_next $name]]
      || ![takes_front $name]
      || [link_length [dict get $scan_previous $name] [dict get $scan_next $name]] > $scan_reach} {
    continue
  }

  # Cost it again, since the links near it may have changed
  set cost [handover_cost $name]
  if {[llength $cost] == 0} {
    continue
  }
  if {[llength $candidates] > 0 && [lindex $cost 0] > [lindex $candidates 0 0]} {
    set index [lsearch -bisect -integer -index 0 $candidates [lindex $cost 0]]
    set candidates [linsert $candidates [expr {$index + 1}] [list [lindex $cost 0] $name]]
    continue
  }
  lassign $cost added after other
  set from_before [dict get $scan_previous $name]
  set from_after [dict get $scan_next $name]
  stitch_out $name
  stitch_in $name $other $after
  dict set handed $name "$chain $other"
  set handed_wire [expr {$handed_wire + $added}]
  lappend new_links $name 2 $from_after 1
  dict set passed "$chain $other" 1
  if {$passing_on} {
    set candidates [handover_candidates]
  }
}
set moves {}
dict for {name move} $handed {
  dict incr moves $move
}
dict for {move flops} $moves {
  lassign $move from to
  puts "Scan: $flops flip-flops handed from chain $from to chain $to"
}
puts [format "Scan: hand-overs add %.0f um of scan wire" [expr {$handed_wire / double($dbu)}]]

# Report the longest of the new links
# New and handed flip-flops have new links on both sides, and the element
# behind a flip-flop that left its chain has a new link in front.
set longest 0
set longest_link ""
foreach {name sides} $new_links {
  set links [list [dict get $scan_previous $name] $name]
  if {$sides == 2} {
    lappend links $name [dict get $scan_next $name]
  }
  foreach {from to} $links {
    if {$from ne "" && $to ne "" && [link_length $from $to] > $longest} {
      set longest [link_length $from $to]
      set longest_link "$from -> $to"
    }
  }
}
puts [format "Scan: longest new link %.1f um, %s" [expr {$longest / double($dbu)}] $longest_link]

# Write the chain list
set report [open $::env(ECO_SCAN_CHAINS) w]
puts $report "# chain position instance cell clock"
foreach chain $chain_ids {
  set position 0
  for {set name [dict get $scan_head $chain]} {$name ne ""} {set name [dict get $scan_next $name]} {
    set cell [dict get $scan_element $name cell]
    set clock [dict get $scan_element $name clock]
    if {$cell eq "sg13g2_dllrq_1"} {
      puts $report "$chain - [db_name $name] $cell $clock"
      continue
    }
    puts $report "$chain $position [db_name $name] $cell $clock"
    incr position
  }
  puts "Chain $chain: $position flip-flops"
  if {$position != [dict get $target $chain]} {
    fail "chain $chain holds $position flip-flops, not [dict get $target $chain]"
  }
}
close $report

puts "Patch: [llength $eco_cells] cells added, [llength $eco_flops] of them flip-flops and\
  [llength $clock_buffers] clock buffers"
