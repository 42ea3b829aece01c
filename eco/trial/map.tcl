# Mapping of the trial change onto spare cells

# Name of a base cell as synthesis named it in the source: escapes and the
# register suffix dropped
proc plain_name {name} {
  regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} $name] "" plain
  return $plain
}

proc base_cell {name} {
  if {![info exists ::base_cells]} {
    set ::base_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::base_cells [plain_name [$inst getName]] $inst
    }
  }
  if {![dict exists $::base_cells $name]} {
    error "no cell $name in the base"
  }
  return [dict get $::base_cells $name]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_pin {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "$master has no output"
}

# Tie net that a spare pin sits on: low, high or none
proc tie_kind {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  foreach driver [$net getITerms] {
    switch [[[$driver getInst] getMaster] getName] {
      sg13g2_tielo { return low }
      sg13g2_tiehi { return high }
    }
  }
  return none
}

# Follow a pin's net up through buffers and inverters to its source.
# Returns the source, a port's name or the first cell of another kind, and
# the count of inverters on the way.
proc net_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "no net" $inversions]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list "no driver" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    set iterm [$inst findITerm A]
  }
  return [list "a chain of over 40 buffers" $inversions]
}

proc clock_source {iterm} {
  lassign [net_source $iterm] source inversions
  return [expr {$inversions % 2 == 0 ? $source : "$source, inverted"}]
}

# Spare clock gate of a spare flip-flop, the one that its clock comes from
# through buffers, whose own clock must come from clk_core through buffers.
# Returns the gate's suffix (its band, and its part where a band has more
# than one gate), or "" with the reason in ::band_reason.
proc flop_band {inst} {
  lassign [net_source [$inst findITerm CLK]] source inversions
  if {$inversions % 2 != 0 || ![regexp {^spare_clock_gate_(\d+(?:_\d+)?)$} $source -> band]} {
    set ::band_reason "clocked from $source"
    return ""
  }
  set gate [[ord::get_db_block] findInst $source]
  if {[clock_source [$gate findITerm CLK]] ne "clk_core"} {
    set ::band_reason "its band gate $source is clocked from [clock_source [$gate findITerm CLK]]"
    return ""
  }
  return $band
}

# Find the free spare cells by their name prefix: a logic cell is free while
# its output is open, a flip-flop while its data input sits on a tie cell
# and its clock comes from the given spare clock gate. Every spare
# flip-flop hangs from one of the gates, so the flops under the others are
# left out, and the change may take flops of one gate alone.
# Returns a dict of name to island, role, master, instance and center.
proc free_spares {band} {
  set spares {}
  set other_bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island role]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      set free [expr {[tie_kind $data] eq "low"}]
      set flop_band [flop_band $inst]
      if {$free && $flop_band eq ""} {
        puts "Spare [$inst getName] is $::band_reason, not from a band gate on clk_core: left out"
        set free 0
      } elseif {$free && $flop_band ne $band} {
        dict incr other_bands $flop_band
        set free 0
      }
    } elseif {$master eq "sg13g2_antennanp"} {
      set free [expr {[tie_kind [$inst findITerm A]] ne "none" || [[$inst findITerm A] getNet] eq "NULL"}]
    } else {
      set free [expr {[[$inst findITerm [output_pin $master]] getNet] eq "NULL"}]
    }
    if {$free} {
      dict set spares [$inst getName] [list $island $role $master $inst {*}[cell_center $inst]]
    }
  }
  if {[dict size $spares] == 0} {
    error "no free spare cell named spare_<island>_<role> in the base"
  }
  set flops [llength [lmap {name entry} $spares {expr {[lindex $entry 2] eq "sg13g2_sdfrbpq_1" ? 1 : [continue]}}]]
  puts "Free spare flip-flops: $flops under gate $band, left out under the other gates:\
    [lsort -stride 2 $other_bands]"
  if {$flops == 0} {
    error "spare clock gate $band clocks no free spare flip-flop"
  }
  return $spares
}

# Drop the spares whose output cannot be reached. The base routed nothing
# to an open output, and another net's Metal2 wire may run over it on every
# track that crosses the pin. Such wires stay where they are, so a spare is
# kept only where one Metal2 track over its output pin is clear of other
# metal by the layer's spacing for the via and a short run. Returns the
# spares left.
proc accessible_spares {spares} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal2]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set reach 400
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] first_track track_count track_step

  # Collect the output pins and the boxes of their islands
  set pins {}
  set boxes {}
  dict for {name entry} $spares {
    lassign $entry island role master inst
    if {[$inst findITerm SCD] ne "NULL" || $master eq "sg13g2_antennanp"} {
      continue
    }
    set transform [$inst getTransform]
    set shapes {}
    foreach mpin [[[$inst findITerm [output_pin $master]] getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    dict set pins $name [list $island $shapes]
    set box [$inst getBBox]
    if {[dict exists $boxes $island]} {
      lassign [dict get $boxes $island] x0 y0 x1 y1
    } else {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }

  # Index the islands by columns of 10 um, with a margin of 1 um
  set columns {}
  dict for {island box} $boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - 1000}] [expr {$y0 - 1000}] [expr {$x1 + 1000}] [expr {$y1 + 1000}]]
    dict set boxes $island $box
    for {set column [expr {[lindex $box 0] / 10000}]} {$column <= [lindex $box 2] / 10000} {incr column} {
      dict lappend columns $column $island
    }
  }

  # Collect the Metal2 shapes of every net near them
  set near {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set rects {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer} {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      $walk begin [$net getWire]
      while {[$walk next $shape]} {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set seen {}
      for {set column [expr {$x0 / 10000}]} {$column <= $x1 / 10000} {incr column} {
        if {![dict exists $columns $column]} {
          continue
        }
        foreach island [dict get $columns $column] {
          if {[dict exists $seen $island]} {
            continue
          }
          dict set seen $island 1
          lassign [dict get $boxes $island] bx0 by0 bx1 by1
          if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            dict lappend near $island [list {*}$rect [$net getName]]
          }
        }
      }
    }
  }

  # Keep a spare if a track over its output is clear. The island's tie nets
  # count as clear, since they are routed again once the spare's inputs
  # leave them; the ones that cover the track are noted for that.
  set kept {}
  set dropped {}
  set ::spare_output_ties {}
  dict for {name entry} $spares {
    if {![dict exists $pins $name]} {
      dict set kept $name $entry
      continue
    }
    set clear 0
    lassign [dict get $pins $name] island shapes
    set rects [expr {[dict exists $near $island] ? [dict get $near $island] : {}}]
    foreach pin $shapes {
      lassign $pin px0 py0 px1 py1
      set k [expr {max(0, ($px0 - $first_track + $track_step - 1) / $track_step)}]
      for {set x [expr {$first_track + $k * $track_step}]} {$x <= $px1} {incr x $track_step} {
        set ties {}
        set free 1
        foreach rect $rects {
          lassign $rect x0 y0 x1 y1 owner
          if {$x0 < $x + $half && $x1 > $x - $half && $y0 < $py1 + $reach && $y1 > $py0 - $reach} {
            if {[string match spare_* $owner]} {
              lappend ties $owner
            } else {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set clear 1
          dict set ::spare_output_ties $name [lsort -unique $ties]
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {$clear} {
      dict set kept $name $entry
    } else {
      lappend dropped $name
    }
  }
  puts "Dropped [llength $dropped] spares whose output is covered by other wires"
  return $kept
}

# Resolve a pin's reference to a base net and the point its new branch
# leaves from. Labels, low and resets are left to the mapping.
proc base_reference {reference} {
  switch [lindex $reference 0] {
    q {
      set inst [base_cell [lindex $reference 1]]
      set net [[$inst findITerm Q] getNet]
      return [list $net [cell_center $inst]]
    }
    pin {
      set inst [base_cell [lindex $reference 1]]
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return [list $net [cell_center [$iterm getInst]]]
        }
      }
      error "net [$net getName] has no driver"
    }
  }
  return {}
}

# Cost of a net from its points: length plus a square term that makes long
# nets dear, so that repeaters share a long run evenly (lengths in um)
proc net_cost {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  return [expr {$length + $length * $length / 100.0}]
}

# Half perimeter of a net's points in um
proc net_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc mapping_net_points {key} {
  upvar #0 mapping_fixed fixed mapping_members members mapping_place place spares spares
  set points [dict get $fixed $key]
  foreach cell [dict get $members $key] {
    if {[dict exists $place $cell]} {
      lappend points [lrange [dict get $spares [dict get $place $cell]] 4 5]
    }
  }
  return $points
}

proc mapping_cost {cells} {
  upvar #0 mapping_nets nets
  set keys {}
  foreach cell $cells {
    foreach key [dict get $nets $cell] {
      dict set keys $key 1
    }
  }
  set cost 0.0
  foreach key [dict keys $keys] {
    set cost [expr {$cost + [net_cost [mapping_net_points $key]]}]
  }
  return $cost
}

# Map every gate onto a free spare of its type, nearest the points it
# connects, then improve by moves and swaps. Gates that the dict held maps
# stay on their spares. Returns a dict of gate to spare.
proc map_gates {gates spares {held {}}} {
  global mapping_fixed mapping_members mapping_place mapping_nets
  set mapping_fixed {}
  set mapping_members {}
  set mapping_place {}
  set mapping_nets {}
  set masters {}

  # Collect each net's fixed points and gates
  foreach gate $gates {
    lassign $gate name master pins
    dict set masters $name $master
    set keys {}
    dict for {pin reference} $pins {
      if {$reference eq "low" || [lindex $reference 0] eq "reset"} {
        continue
      }
      set base [base_reference $reference]
      if {[llength $base] > 0} {
        set key [[lindex $base 0] getName]
        dict lappend mapping_fixed $key [lindex $base 1]
      } else {
        set key $reference
        if {![dict exists $mapping_fixed $key]} {
          dict set mapping_fixed $key {}
        }
      }
      dict lappend mapping_members $key $name
      lappend keys $key
    }
    dict set mapping_nets $name [lsort -unique $keys]
  }
  dict for {label loads} $::trial_takeovers {
    foreach load $loads {
      dict lappend mapping_fixed $label [cell_center [base_cell [lindex $load 0]]]
    }
  }
  dict for {key points} $mapping_fixed {
    dict set mapping_fixed $key [lsort -unique $points]
  }

  # Place gates one by one, the held ones first and then the best connected
  set owner {}
  dict for {name spare} $held {
    dict set mapping_place $name $spare
    dict set owner $spare $name
  }
  while {[dict size $mapping_place] < [llength $gates]} {
    set best ""
    set best_known -1
    foreach gate $gates {
      set name [lindex $gate 0]
      if {[dict exists $mapping_place $name]} {
        continue
      }
      set known 0
      foreach key [dict get $mapping_nets $name] {
        incr known [llength [mapping_net_points $key]]
      }
      if {$known > $best_known} {
        set best $name
        set best_known $known
      }
    }
    set points {}
    foreach key [dict get $mapping_nets $best] {
      lappend points {*}[mapping_net_points $key]
    }
    if {[llength $points] == 0} {
      error "gate $best connects to nothing placed"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set nearest ""
    set nearest_distance 0
    dict for {spare entry} $spares {
      if {[lindex $entry 2] ne [dict get $masters $best] || [dict exists $owner $spare]} {
        continue
      }
      set distance [expr {abs([lindex $entry 4] - $x) + abs([lindex $entry 5] - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $spare
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no free spare [dict get $masters $best] left for gate $best"
    }
    dict set mapping_place $best $nearest
    dict set owner $nearest $best
  }

  # Anneal: move or swap a random gate, and take a loss now and then while
  # the temperature is high, so that groups of gates can leave a poor first
  # island together. A pair of gates on the same four inputs, first placed
  # an island too far, lost about 5,000 when one of them moved alone, so the
  # temperature starts above that. One seed left half of the detector an
  # island away on one layout and not on another, so eight fixed seeds run
  # from the same start and the cheapest result is kept; a run repeats.
  set by_master {}
  dict for {spare entry} $spares {
    dict lappend by_master [lindex $entry 2] $spare
  }
  set names [lmap gate $gates {expr {[dict exists $held [lindex $gate 0]] ? [continue] : [lindex $gate 0]}}]
  set steps [expr {[llength $names] > 0 ? 60000 : 0}]
  set start_place $mapping_place
  set start_owner $owner
  set best_cost ""
  foreach seed {1 2 3 4 5 6 7 8} {
    set mapping_place $start_place
    set owner $start_owner
    expr {srand($seed)}
    set temperature 10000.0
    set cooling [expr {pow(0.2 / $temperature, 1.0 / $steps)}]
    for {set step 0} {$step < $steps} {incr step} {
      set name [lindex $names [expr {int(rand() * [llength $names])}]]
      set choices [dict get $by_master [dict get $masters $name]]
      set spare [lindex $choices [expr {int(rand() * [llength $choices])}]]
      set current [dict get $mapping_place $name]
      set temperature [expr {$temperature * $cooling}]
      if {$spare eq $current} {
        continue
      }
      set other [expr {[dict exists $owner $spare] ? [dict get $owner $spare] : ""}]
      if {[dict exists $held $other]} {
        continue
      }
      set touched [concat $name $other]
      set before [mapping_cost $touched]
      dict set mapping_place $name $spare
      if {$other ne ""} {
        dict set mapping_place $other $current
      }
      set loss [expr {[mapping_cost $touched] - $before}]
      if {$loss < 0 || rand() < exp(-$loss / $temperature)} {
        dict unset owner $current
        dict set owner $spare $name
        if {$other ne ""} {
          dict set owner $current $other
        }
      } else {
        dict set mapping_place $name $current
        if {$other ne ""} {
          dict set mapping_place $other $spare
        }
      }
    }

    # Move or swap gates while that lowers the cost
    for {set pass 1} {$pass <= 20} {incr pass} {
      set improved 0
      foreach name $names {
        set master [dict get $masters $name]
        set current [dict get $mapping_place $name]
        foreach spare [dict keys $spares] {
          if {[lindex [dict get $spares $spare] 2] ne $master || $spare eq $current} {
            continue
          }
          set other [expr {[dict exists $owner $spare] ? [dict get $owner $spare] : ""}]
          if {[dict exists $held $other]} {
            continue
          }
          set touched [concat $name $other]
          set before [mapping_cost $touched]
          dict set mapping_place $name $spare
          if {$other ne ""} {
            dict set mapping_place $other $current
          }
          set after [mapping_cost $touched]
          if {$after < $before - 0.01} {
            dict unset owner $current
            dict set owner $spare $name
            if {$other ne ""} {
              dict set owner $current $other
            }
            set current $spare
            set improved 1
          } else {
            dict set mapping_place $name $current
            if {$other ne ""} {
              dict set mapping_place $other $spare
            }
          }
        }
      }
      if {!$improved} {
        break
      }
    }
    set cost [mapping_cost [lmap gate $gates {lindex $gate 0}]]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_place $mapping_place
      set best_seed $seed
      set best_pass $pass
    }
  }
  set mapping_place $best_place
  puts [format "Mapped %d gates, best of seed %d after %d passes, cost %.0f" [llength $gates] $best_seed $best_pass \
    $best_cost]
  return $mapping_place
}

# Length in um between two mapped gates, along the axes
proc mapped_distance {place spares first second} {
  lassign [lrange [dict get $spares [dict get $place $first]] 4 5] x0 y0
  lassign [lrange [dict get $spares [dict get $place $second]] 4 5] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# Pick the reset net nearest a point among the leaves of one register's
# reset tree: those that reach the same source through buffers, with the
# same polarity. A unit may hold registers on another reset, as the bridge
# does on the crossing reset.
# A leaf that already drives eight loads is passed over, since Liberty's
# fanout limit of 8 binds the new pin too.
proc nearest_reset {register point} {
  set reference [[base_cell $register] findITerm RESET_B]
  set source [net_source $reference]
  set best NULL
  set best_distance inf
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [dict exists $seen [[$reset getNet] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [cell_center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance >= $best_distance} {
      continue
    }
    dict set seen [[$reset getNet] getName] 1
    if {[net_source $reset] eq $source && [net_load_count [$reset getNet]] < 8} {
      set best [$reset getNet]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the reset tree of $register has room for another load"
  }
  puts [format "Reset of %s near (%.1f, %.1f) um: %s, from %s" $register [expr {[lindex $point 0] / double($::dbu)}] \
    [expr {[lindex $point 1] / double($::dbu)}] [$best getName] [join $source ", inverters "]]
  return $best
}

# Count the loads of a net: input pins and output ports
proc net_load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Connect the mapped gates. Every reference is resolved before the first
# change, so that a pin reference names the base's net. Returns the names
# of the nets whose pins changed.
proc connect_gates {gates place spares} {
  set block [ord::get_db_block]
  set changed {}
  set resolved {}
  foreach gate $gates {
    lassign $gate name master pins
    set spare [dict get $spares [dict get $place $name]]
    dict for {pin reference} $pins {
      if {$reference eq "low"} {
        continue
      }
      if {[lindex $reference 0] eq "reset"} {
        dict set resolved $name $pin [nearest_reset [lindex $reference 1] [lrange $spare 4 5]]
      } elseif {[llength [set base [base_reference $reference]]] > 0} {
        dict set resolved $name $pin [lindex $base 0]
      }
    }
  }
  set takeovers {}
  dict for {label loads} $::trial_takeovers {
    dict set takeovers $label [lmap load $loads {[base_cell [lindex $load 0]] findITerm [lindex $load 1]}]
  }

  # Give each output its net: a new one, or a flip-flop's own
  set labels {}
  foreach gate $gates {
    lassign $gate name master pins
    set inst [lindex [dict get $spares [dict get $place $name]] 3]
    set output [output_pin $master]
    set label [dict get $pins $output]
    if {[$inst findITerm SCD] ne "NULL"} {
      set net [[$inst findITerm $output] getNet]
    } else {
      if {[$block findNet trial_$label] ne "NULL"} {
        error "net trial_$label exists in the base"
      }
      set net [odb::dbNet_create $block trial_$label]
      [$inst findITerm $output] connect $net
    }
    dict set labels $label $net
    dict set changed [$net getName] 1
  }

  # Take the inputs off their ties onto their nets
  foreach gate $gates {
    lassign $gate name master pins
    set inst [lindex [dict get $spares [dict get $place $name]] 3]
    set output [output_pin $master]
    dict for {pin reference} $pins {
      if {$pin eq $output} {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$reference eq "low"} {
        if {[tie_kind $iterm] ne "low"} {
          error "[$inst getName]/$pin should stay low but sits on [[$iterm getNet] getName]"
        }
        continue
      }
      if {[dict exists $resolved $name $pin]} {
        set net [dict get $resolved $name $pin]
      } elseif {[dict exists $labels $reference]} {
        set net [dict get $labels $reference]
      } else {
        error "gate $name pin $pin: nothing drives $reference"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set changed [$net getName] 1
    }
  }

  # Move the taken-over loads onto their new nets
  dict for {label iterms} $takeovers {
    foreach iterm $iterms {
      dict set changed [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [dict get $labels $label]
    }
  }
  return [dict keys $changed]
}

# Metal1 shapes of a pin, each as a box
proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
        continue
      }
      set rect [$geometry getBox]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# Remove the keep-outs of the spare pins on the changed nets
# The layout keeps a way into every open spare output, and one up from
# every tie output, under keep-outs on Metal2 and Metal3 that hold off
# every net, the pin's own included. Each keep-out belongs to the spare pin
# nearest it. Those of the pins on the changed nets are removed before
# routing, and the others stay for a later change. Returns the removed
# keep-outs, each as its layer, box and pin.
proc remove_keepouts {changed} {
  set block [ord::get_db_block]
  set bucket [expr {5 * [$block getDefUnits]}]
  set reach [expr {3 * [$block getDefUnits]}]
  set pins {}
  set used {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
        dict set used $name 1
      }
      foreach box [pin_boxes $iterm] {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
          for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend pins "$bx,$by" [list $box $name]
          }
        }
      }
    }
  }
  set removed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3}} {
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set nearest ""
    set nearest_gap $reach
    for {set bx [expr {[$box xMin] / $bucket - 1}]} {$bx <= [$box xMax] / $bucket + 1} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket - 1}]} {$by <= [$box yMax] / $bucket + 1} {incr by} {
        if {![dict exists $pins "$bx,$by"]} {
          continue
        }
        foreach item [dict get $pins "$bx,$by"] {
          set gap [box_gap $rect [lindex $item 0]]
          if {$gap < $nearest_gap} {
            set nearest [lindex $item 1]
            set nearest_gap $gap
          }
        }
      }
    }
    if {$nearest ne "" && [dict exists $used $nearest]} {
      lappend removed [list $layer {*}$rect $nearest]
      odb::dbObstruction_destroy $obstruction
    }
  }
  set freed [lsort -unique [lmap item $removed {lindex $item end}]]
  puts "Removed [llength $removed] keep-outs over [llength $freed] of the [dict size $used] spare pins on the changed nets"
  return $removed
}
