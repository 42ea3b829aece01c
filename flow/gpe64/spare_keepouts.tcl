# Keep-outs over the spare pins

# Keep the router off one way into every open output of every spare: a
# via from Metal1 to Metal2 on the pin and a via to Metal3 stacked on it,
# under keep-outs on Metal2 and Metal3 the size of their pads, so that an
# ECO can reach the output in metal alone. The keep-outs stay one spacing
# clear of the grid's shapes, of the pins of other cells and of one via
# place on each connected spare pin. Connected pins, the tied inputs among
# them, get no keep-out on their via place, since a keep-out also holds
# off the pin's own net. Keep-outs over the tied inputs' ways up as well
# left ties that the router could not finish without spacing faults, in
# 30 islands, so only the tie cells' outputs keep a way up beside their
# via place.

# The flow sources this inside a procedure, and the procedures below share
# these names
global block tech dbu m1_space m2_space m3_space vias1 via2_lower via2_upper bucket near metal1 taken2 taken3 \
  pin_rects m1_step m2_step m3_step layer2 layer3

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

set spacing {}
foreach name {Metal1 Metal2 Metal3} {
  dict set spacing $name [[$tech findLayer $name] getSpacing]
}
set m2_space [dict get $spacing Metal2]
set m3_space [dict get $spacing Metal3]
set m1_space [dict get $spacing Metal1]

# Single-cut default vias, each as its cut and its lower and upper pads
proc single_vias {bottom top} {
  set found {}
  foreach via [$::tech getVias] {
    if {![$via isDefault] || [[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} {
      continue
    }
    set cuts 0
    foreach box [$via getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getType] eq "CUT"} {
        incr cuts
        set cut $rect
      } elseif {$layer eq $bottom} {
        set lower $rect
      } else {
        set upper $rect
      }
    }
    if {$cuts == 1} {
      lappend found [list [$via getName] $cut $lower $upper]
    }
  }
  if {[llength $found] == 0} {
    error "no single-cut default via from $bottom to $top"
  }
  return $found
}
set vias1 [single_vias Metal1 Metal2]

# Take the via to Metal3 whose pad lies along Metal2 and whose pad on
# Metal3 lies along Metal3, the narrowest of them
set via2 ""
foreach via [single_vias Metal2 Metal3] {
  lassign $via name cut lower upper
  lassign $lower lx0 ly0 lx1 ly1
  lassign $upper ux0 uy0 ux1 uy1
  if {$ly1 - $ly0 > $lx1 - $lx0 && $ux1 - $ux0 > $uy1 - $uy0
      && ($via2 eq "" || $lx1 - $lx0 < [lindex [lindex $via2 2] 2] - [lindex [lindex $via2 2] 0])} {
    set via2 $via
  }
}
if {$via2 eq ""} {
  error "no via from Metal2 to Metal3 lies along both layers"
}
lassign $via2 via2_name via2_cut via2_lower via2_upper

proc shifted {rect x y} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}
proc grown {rect by} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc union_box {a b} {
  return [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
    [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
}

# Tell whether a box lies inside the union of rectangles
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

# Shapes in buckets of 5 um, so that a box is compared with its
# neighbourhood only
set bucket [expr {5 * $dbu}]
proc add_shape {store rect owner} {
  upvar #0 $store shapes
  lassign $rect x0 y0 x1 y1
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      dict lappend shapes "$bx,$by" [list $rect $owner]
    }
  }
}
proc meets {store rect owner} {
  upvar #0 $store shapes
  lassign $rect x0 y0 x1 y1
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      if {![dict exists $shapes "$bx,$by"]} {
        continue
      }
      foreach item [dict get $shapes "$bx,$by"] {
        if {[lindex $item 1] ne $owner && [overlap [lindex $item 0] $rect]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Metal1 of the pins and obstructions of every cell near a spare, the
# grid's shapes on Metal2 and Metal3, and the places that the keep-outs
# must leave free
set metal1 {}
set taken2 {}
set taken3 {}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
set near {}
foreach inst $spares {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $bucket) / $bucket}]} {$bx <= ([$box xMax] + $bucket) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $bucket) / $bucket}]} {$by <= ([$box yMax] + $bucket) / $bucket} {incr by} {
      dict set near "$bx,$by" 1
    }
  }
}
proc is_near {box} {
  for {set bx [expr {[$box xMin] / $::bucket}]} {$bx <= [$box xMax] / $::bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $::bucket}]} {$by <= [$box yMax] / $::bucket} {incr by} {
      if {[dict exists $::near "$bx,$by"]} {
        return 1
      }
    }
  }
  return 0
}

# Pin rectangles on Metal1 of every signal pin, by instance and pin
set pin_rects {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_near [$inst getBBox]]} {
    continue
  }
  set transform [$inst getTransform]
  set spare [string match spare_* [$inst getName]]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "Metal1"} {
      set rect [$obstruction getBox]
      $transform apply $rect
      add_shape metal1 [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "[$inst getName] obstruction"
    }
  }
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set power [expr {[$iterm getSigType] in {POWER GROUND}}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set rect [$geometry getBox]
        $transform apply $rect
        set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        add_shape metal1 $rect $pin
        if {!$power} {
          dict lappend pin_rects $pin $rect
          # The pins of other cells keep every way in that they have
          if {!$spare} {
            add_shape taken2 [grown $rect [expr {$m2_space + 100}]] $pin
          }
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set shapes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {Metal2 Metal3} || ![is_near $shape]} {
          continue
        }
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        add_shape [expr {[$layer getName] eq "Metal2" ? "taken2" : "taken3"}] [grown $rect \
          [dict get $spacing [$layer getName]]] [$net getName]
      }
    }
  }
}

# Places for a via cut on a pin: the Metal2 tracks of the router's two
# sets across it, 0.24 um apart, and the middle of each of its pieces,
# against the Metal1 tracks up it and the middles
set m2_step [expr {round(0.24 * $dbu)}]
set m1_step [expr {round(0.42 * $dbu)}]
set m3_step [expr {round(0.42 * $dbu)}]
proc places {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set x [expr {(($x0 + $::m2_step - 1) / $::m2_step) * $::m2_step}]} {$x <= $x1} {incr x $::m2_step} {
      lappend xs $x
    }
    for {set y [expr {(($y0 + $::m1_step - 1) / $::m1_step) * $::m1_step}]} {$y <= $y1} {incr y $::m1_step} {
      lappend ys $y
    }
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
  }
  set found {}
  foreach x [lsort -integer -unique $xs] {
    foreach y [lsort -integer -unique $ys] {
      lappend found [list $x $y]
    }
  }
  return $found
}

# Vias from Metal1 on a pin at a place: the Metal2 pad of each variant
# whose cut lies on the pin and whose Metal1 pad is clear of other shapes
proc via1_pads {pin rects x y} {
  set pads {}
  foreach via $::vias1 {
    lassign $via name cut lower upper
    if {[inside [shifted $cut $x $y] $rects] && ![meets metal1 [grown [shifted $lower $x $y] $::m1_space] $pin]} {
      lappend pads [shifted $upper $x $y]
    }
  }
  return $pads
}

# The way up from a via pad at a place: the stacked via to Metal3, as its
# keep-outs on Metal2 and Metal3
proc ways {pad x y} {
  set metal2 [union_box $pad [shifted $::via2_lower $x $y]]
  return [list [list $metal2 [shifted $::via2_upper $x $y]]]
}

# Keep-outs of an open output, or "" where they would meet a place that
# must stay free. The vias stack on a Metal3 track.
proc reservation {pin} {
  set rects [dict get $::pin_rects $pin]
  foreach place [places $rects] {
    lassign $place x y
    if {$y % ($::m3_step / 2) != 0} {
      continue
    }
    foreach pad [via1_pads $pin $rects $x $y] {
      foreach way [ways $pad $x $y] {
        lassign $way metal2 metal3
        if {![meets taken2 $metal2 $pin] && ![meets taken3 $metal3 $pin]} {
          return [list $x $y $pad $metal2 $metal3]
        }
      }
    }
  }
  return ""
}

# The first via place of a connected pin whose pad is clear of other pins,
# or ""
proc via_place {pin} {
  set rects [dict get $::pin_rects $pin]
  foreach place [places $rects] {
    foreach pad [via1_pads $pin $rects {*}$place] {
      if {![meets taken2 $pad $pin]} {
        return $pad
      }
    }
  }
  return ""
}

# Ways up from a connected pin's via pad: a stub on Metal2 to a via to
# Metal3 one or two tracks above or below, behind a gap of one spacing
# that leaves the pad to the pin's own net
proc stub_ways {pad x y} {
  set found {}
  foreach tracks {1 2} {
    set up [expr {(($y + ($tracks + 1) * $::m3_step - 1) / $::m3_step) * $::m3_step}]
    set down [expr {(($y - $tracks * $::m3_step) / $::m3_step) * $::m3_step}]
    set upper_pad [shifted $::via2_lower $x $up]
    set lower_pad [shifted $::via2_lower $x $down]
    lappend found \
      [list [list [lindex $upper_pad 0] [expr {[lindex $pad 3] + $::m2_space}] [lindex $upper_pad 2] \
        [lindex $upper_pad 3]] [shifted $::via2_upper $x $up]] \
      [list [list [lindex $lower_pad 0] [lindex $lower_pad 1] [lindex $lower_pad 2] \
        [expr {[lindex $pad 1] - $::m2_space}]] [shifted $::via2_upper $x $down]]
  }
  return $found
}

proc keep_out {pin metal2 metal3} {
  odb::dbObstruction_create $::block $::layer2 {*}$metal2
  odb::dbObstruction_create $::block $::layer3 {*}$metal3
  add_shape taken2 [grown $metal2 $::m2_space] $pin
  add_shape taken3 [grown $metal3 $::m3_space] $pin
}

# Keep one via place of each connected pin free, then stack the vias of
# the open outputs clear of those places
set connected {}
set open {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_rects $pin]} {
      error "spare pin $pin has no Metal1 shape"
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend open $pin
    } else {
      lappend connected $pin
    }
  }
}
set layer2 [$tech findLayer Metal2]
set layer3 [$tech findLayer Metal3]
set missed {}
set pads {}
foreach pin $connected {
  set pad [via_place $pin]
  if {$pad eq ""} {
    lappend missed $pin
    continue
  }
  dict set pads $pin $pad
  add_shape taken2 [grown $pad $m2_space] $pin
}
set count 0
foreach pin $open {
  set chosen [reservation $pin]
  if {$chosen eq ""} {
    lappend missed $pin
    continue
  }
  keep_out $pin {*}[lrange $chosen 3 4]
  incr count
}

# Give the tie cells' outputs a way up from their via place as well. Their
# pins are small, and other nets' Metal2 covered three of them where only
# the via place was kept free.
set ties 0
dict for {pin pad} $pads {
  if {![string match sg13g2_tie* [[[$block findInst [file dirname $pin]] getMaster] getName]]} {
    continue
  }
  set x [expr {([lindex $pad 0] + [lindex $pad 2]) / 2}]
  set y [expr {([lindex $pad 1] + [lindex $pad 3]) / 2}]
  set chosen ""
  foreach way [stub_ways $pad $x $y] {
    lassign $way metal2 metal3
    if {![meets taken2 $metal2 $pin] && ![meets taken3 $metal3 $pin]} {
      set chosen $way
      break
    }
  }
  if {$chosen eq ""} {
    lappend missed $pin
    continue
  }
  keep_out $pin {*}$chosen
  incr ties
}
puts "Kept a way into $count open outputs and $ties tie outputs of spares, and a via place free on\
  [expr {[llength $connected] - [llength $missed]}] of [llength $connected] connected spare pins"
if {[llength $missed] > 0} {
  error "[llength $missed] spare pins have no way in that the keep-outs can hold: [lrange $missed 0 9]"
}
