# Spare pin reachability

proc fail {message} {
  puts "SPARE-REACH FAIL $message"
  exit 1
}

foreach name {SPARE_REACH_ODB SPARE_REACH_LIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable file"
  }
}

# Read the spare instances from the insertion list
set spare_names {}
set list_file [open $::env(SPARE_REACH_LIST)]
set number 0
while {[gets $list_file line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "spare"} {
    if {[llength $fields] < 3} {
      fail "line $number of $::env(SPARE_REACH_LIST) does not parse: $line"
    }
    lappend spare_names [lindex $fields 2]
  }
}
close $list_file
if {[llength $spare_names] == 0} {
  fail "$::env(SPARE_REACH_LIST) lists no spare cell"
}

puts "Loading $::env(SPARE_REACH_ODB)"
if {[catch {read_db $::env(SPARE_REACH_ODB)} message]} {
  fail "cannot read $::env(SPARE_REACH_ODB): $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Judge as well the cells that serve the spares without being listed, such
# as the clock gate of each lane band's spare flops and its tie
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $spare_names} {
    lappend spare_names [$inst getName]
  }
}

# Layers, spacings and tracks of the first three metals
foreach name {Metal1 Metal2 Metal3} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "the technology has no layer $name"
  }
  set spacing($name) [$layer getSpacing]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "the layout has no tracks on $name"
  }
  set tracks_x($name) [lsort -integer -unique [$grid getGridX]]
  set tracks_y($name) [lsort -integer -unique [$grid getGridY]]
}
set wire_half [expr {[[$tech findLayer Metal2] getWidth] / 2}]

# Single-cut default vias from Metal1 to Metal2 and from Metal2 to Metal3,
# each as its cut and its pads on the two metals
proc via_pads {bottom top} {
  set pads {}
  foreach via [$::tech getVias] {
    if {![$via isDefault] || [[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} {
      continue
    }
    set cuts 0
    set cut {}
    set lower {}
    set upper {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getType] eq "CUT"} {
        incr cuts
        set cut $rect
      } elseif {[$layer getName] eq $bottom} {
        set lower $rect
      } else {
        set upper $rect
      }
    }
    if {$cuts == 1 && $lower ne "" && $upper ne ""} {
      lappend pads [list [$via getName] $lower $upper $cut]
    }
  }
  if {[llength $pads] == 0} {
    fail "the technology has no single-cut default via from $bottom to $top"
  }
  return $pads
}
set vias1 [via_pads Metal1 Metal2]
set vias2 [via_pads Metal2 Metal3]

# Mark the neighbourhood of every spare in buckets of 5 um, wide enough for
# a way out of the pin's row, one row height above or below it
set bucket [expr {5 * $dbu}]
set reach [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {$reach + 2 * $dbu}]
set spares {}
set interest {}
foreach name $spare_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name of the list is not in the layout"
  }
  lappend spares $inst
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $margin) / $bucket}]} {$bx <= ([$box xMax] + $margin) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $bucket}]} {$by <= ([$box yMax] + $margin) / $bucket} {incr by} {
      dict set interest "$bx,$by" 1
    }
  }
}

# Keep a shape of Metal1 to Metal3 in every marked bucket that it touches,
# with the net that owns it
set shapes {}
set kept 0
proc keep {layer x0 y0 x1 y1 owner} {
  if {$layer ni {Metal1 Metal2 Metal3}} {
    return
  }
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      if {[dict exists $::interest "$bx,$by"]} {
        dict lappend ::shapes "$layer,$bx,$by" [list $x0 $y0 $x1 $y1 $owner]
        incr ::kept
      }
    }
  }
}

# Routed wires and vias of every net
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set owner [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach piece [$sbox getViaBoxes] {
          keep [[$piece getTechLayer] getName] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] $owner
        }
      } else {
        keep [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $owner
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        keep [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
      }
    } else {
      keep [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
    }
  }
}

# Tell whether a box touches a marked bucket
proc near {box} {
  for {set bx [expr {[$box xMin] / $::bucket}]} {$bx <= [$box xMax] / $::bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $::bucket}]} {$by <= [$box yMax] / $::bucket} {incr by} {
      if {[dict exists $::interest "$bx,$by"]} {
        return 1
      }
    }
  }
  return 0
}

# Pins and obstructions of cells and macros, the spares' own among them.
# The block's own routing obstructions are left out, since an ECO lifts
# any that the flow left over the spares before it routes.
foreach inst [$block getInsts] {
  if {![near [$inst getBBox]]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer in {Metal1 Metal2 Metal3}} {
      set rect [$obstruction getBox]
      $transform apply $rect
      keep $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "[$inst getName] obstruction"
    }
  }
  foreach iterm [$inst getITerms] {
    set owner [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        if {$layer in {Metal1 Metal2 Metal3}} {
          set rect [$geometry getBox]
          $transform apply $rect
          keep $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
        }
      }
    }
  }
}
puts "Kept $kept shapes of Metal1 to Metal3 round [llength $spares] spare cells"

# Tell whether a box, grown by its layer's spacing, meets a shape of
# another net
proc blocked {layer x0 y0 x1 y1 own} {
  set space $::spacing($layer)
  set x0 [expr {$x0 - $space}]
  set y0 [expr {$y0 - $space}]
  set x1 [expr {$x1 + $space}]
  set y1 [expr {$y1 + $space}]
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      if {![dict exists $::shapes "$layer,$bx,$by"]} {
        continue
      }
      foreach item [dict get $::shapes "$layer,$bx,$by"] {
        lassign $item sx0 sy0 sx1 sy1 owner
        if {$owner ni $own && $sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
          return $owner
        }
      }
    }
  }
  return ""
}

# Tell whether a box lies inside the union of a pin's rectangles
proc inside {box rects} {
  set pieces [list $box]
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    set left {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$rx0 >= $x1 || $rx1 <= $x0 || $ry0 >= $y1 || $ry1 <= $y0} {
        lappend left $piece
        continue
      }
      if {$x0 < $rx0} { lappend left [list $x0 $y0 $rx0 $y1] }
      if {$rx1 < $x1} { lappend left [list $rx1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $rx0)}]
      set mx1 [expr {min($x1, $rx1)}]
      if {$y0 < $ry0} { lappend left [list $mx0 $y0 $mx1 $ry0] }
      if {$ry1 < $y1} { lappend left [list $mx0 $ry1 $mx1 $y1] }
    }
    set pieces $left
  }
  return [expr {[llength $pieces] == 0}]
}

# Tracks of a sorted list from low to high
proc tracks_within {values low high} {
  set first [expr {[lsearch -sorted -integer -bisect $values [expr {$low - 1}]] + 1}]
  set last [lsearch -sorted -integer -bisect $values $high]
  return [lrange $values $first $last]
}

# Find a way out from a Metal1 pin: a Via1 whose cut lies on the pin, on a
# Metal2 track or at the middle of a piece of the pin, with both pads clear
# of other nets and of the cell's other pins, then a clear Metal2 stub out
# of the row or to a clear Via2 on a Metal3 track within it. Beyond that the
# global route check's margin round the islands holds the room.
proc access_point {rects own} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs {*}[tracks_within $::tracks_x(Metal2) $x0 $x1] [expr {($x0 + $x1) / 2}]
    lappend ys {*}[tracks_within $::tracks_y(Metal1) $y0 $y1] [expr {($y0 + $y1) / 2}]
  }
  set ::last_blocker ""
  foreach x [lsort -integer -unique $xs] {
    foreach y [lsort -integer -unique $ys] {
      foreach via $::vias1 {
        lassign $via via_name lower upper cut
        lassign $cut cx0 cy0 cx1 cy1
        if {![inside [list [expr {$x + $cx0}] [expr {$y + $cy0}] [expr {$x + $cx1}] [expr {$y + $cy1}]] $rects]} {
          continue
        }
        lassign $lower lx0 ly0 lx1 ly1
        set blocker [blocked Metal1 [expr {$x + $lx0}] [expr {$y + $ly0}] [expr {$x + $lx1}] [expr {$y + $ly1}] $own]
        if {$blocker ne ""} {
          set ::last_blocker "Metal1 of $blocker"
          continue
        }
        lassign $upper ux0 uy0 ux1 uy1
        set blocker [blocked Metal2 [expr {$x + $ux0}] [expr {$y + $uy0}] [expr {$x + $ux1}] [expr {$y + $uy1}] $own]
        if {$blocker ne ""} {
          set ::last_blocker "Metal2 of $blocker"
          continue
        }
        set up [escape $x $y $own]
        if {$up ne ""} {
          return "$via_name at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]), $up"
        }
      }
    }
  }
  return ""
}

proc escape {x y own} {
  foreach {low high} [list $y [expr {$y + $::reach}] [expr {$y - $::reach}] $y] {
    set blocker [blocked Metal2 [expr {$x - $::wire_half}] $low [expr {$x + $::wire_half}] $high $own]
    if {$blocker eq ""} {
      return "Metal2 to [expr {($low == $y ? $high : $low) / double($::dbu)}] um"
    }
    set ::last_blocker "Metal2 of $blocker"
  }
  set targets [tracks_within $::tracks_y(Metal3) [expr {$y - $::reach}] [expr {$y + $::reach}]]
  foreach target [lsort -command {apply {{a b} {upvar y y; expr {abs($a - $y) - abs($b - $y)}}}} $targets] {
    set low [expr {min($y, $target)}]
    set high [expr {max($y, $target)}]
    set blocker [blocked Metal2 [expr {$x - $::wire_half}] $low [expr {$x + $::wire_half}] $high $own]
    if {$blocker ne ""} {
      set ::last_blocker "Metal2 of $blocker"
      continue
    }
    foreach via $::vias2 {
      lassign $via via_name lower upper
      lassign $lower lx0 ly0 lx1 ly1
      lassign $upper ux0 uy0 ux1 uy1
      set blocker [blocked Metal2 [expr {$x + $lx0}] [expr {$target + $ly0}] [expr {$x + $lx1}] [expr {$target + $ly1}] $own]
      if {$blocker eq ""} {
        set blocker [blocked Metal3 [expr {$x + $ux0}] [expr {$target + $uy0}] [expr {$x + $ux1}] [expr {$target + $uy1}] $own]
        if {$blocker eq ""} {
          return "$via_name at [expr {$target / double($::dbu)}] um"
        }
        set ::last_blocker "Metal3 of $blocker"
      } else {
        set ::last_blocker "Metal2 of $blocker"
      }
    }
  }
  return ""
}

# Judge every signal pin of every spare, inputs and outputs, connected or
# open. Shapes of the pin's own net never block it, and neither do those of
# the ties on the cell's inputs: an ECO that uses the cell takes its inputs
# off their ties and routes those nets again.
set pins 0
set unreachable {}
set covered 0
foreach inst $spares {
  set transform [$inst getTransform]
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend ties [$net getName]
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set own [concat [list [expr {[$iterm getNet] eq "NULL" ? $pin : [[$iterm getNet] getName]}]] $ties]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "Metal1"} {
          set rect [$geometry getBox]
          $transform apply $rect
          lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {[llength $rects] == 0} {
      lappend unreachable "$pin has no Metal1 shape to reach"
      continue
    }
    foreach rect $rects {
      if {[blocked Metal2 {*}$rect $own] ne ""} {
        incr covered
        break
      }
    }
    set found [access_point $rects $own]
    if {$found eq ""} {
      set why [expr {$::last_blocker eq "" ? "no via cut fits on the pin" : "blocked last by $::last_blocker"}]
      lappend unreachable "$pin ([[$inst getMaster] getName]) cannot be reached, $why"
    }
  }
}

puts "Spare pins judged: $pins of [llength $spares] spare cells"
puts "FIGURE spare_pins $pins"
puts "FIGURE spare_pins_under_other_metal2 $covered"
puts "FIGURE spare_pins_unreachable [llength $unreachable]"
if {$pins == 0} {
  fail "the spares have no signal pins"
}
if {[llength $unreachable] > 0} {
  foreach problem [lrange $unreachable 0 19] {
    puts "  $problem"
  }
  fail "[llength $unreachable] of $pins spare pins cannot be reached from Metal2, the first: [lindex $unreachable 0]"
}
puts "SPARE-REACH PASS every one of $pins pins of [llength $spares] spare cells has a clear Via1 and a clear Metal2 way\
  out of its row or up to Metal3; $covered pins lie partly under other nets' Metal2"
