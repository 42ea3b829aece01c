# Global route reports

# Write the routes and what takes tracks from them, for the margin check.
# The router's own report names only the gcell edges over capacity, so the
# check counts each edge's tracks and routes from these two files.
write_global_route_segments [file join $::env(REPORTS_DIR) global_route_segments.txt]

# Take the lane geometry of the part that BANDS_SCRIPT names, else this one's
source [expr {[info exists ::env(BANDS_SCRIPT)] ? $::env(BANDS_SCRIPT) : [file join [file dirname [info script]] bands.tcl]}]
set block [ord::get_db_block]
set geometry [open [file join $::env(REPORTS_DIR) global_route_geometry.txt] w]
set die [$block getDieArea]
puts $geometry "units [$block getDefUnits]"
puts $geometry "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# List the signal layers with their tracks across the routing direction
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set across [$grid getGridY]
  } else {
    set across [$grid getGridX]
  }
  puts $geometry "layer [$layer getName] [$layer getDirection] [$layer getWidth] [lindex $across 0]\
    [expr {[lindex $across 1] - [lindex $across 0]}] [llength $across]"
  dict set signal_layers [$layer getName] $layer
}

# Widen a shape across the tracks by the spacing that a track's wire must
# keep from it, which the spacing table sets by its width and run length
proc write_blockage {channel kind layer box} {
  lassign $box x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing $width [expr {$x1 - $x0}]]}]
    set y0 [expr {$y0 - $keep}]
    set y1 [expr {$y1 + $keep}]
  } else {
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing $width [expr {$y1 - $y0}]]}]
    set x0 [expr {$x0 - $keep}]
    set x1 [expr {$x1 + $keep}]
  }
  puts $channel "$kind [$layer getName] $x0 $y0 $x1 $y1"
}

# Write the memories' obstructions and supply pins as blockages and their
# signal pins as pins, which the router reaches through the obstruction
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set box [$inst getBBox]
  puts $geometry "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [dict exists $signal_layers [$layer getName]]} {
      set rect [$shape getBox]
      $transform apply $rect
      write_blockage $geometry blockage $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "blockage" : "pin"}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ![dict exists $signal_layers [$layer getName]]} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        if {$kind eq "pin"} {
          puts $geometry "pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        } else {
          write_blockage $geometry blockage $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
}

# Write the grid's wires and via stacks on the signal layers
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set shapes [$wire getViaBoxes]
      } else {
        set shapes [list $wire]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [dict exists $signal_layers [$layer getName]]} {
          write_blockage $geometry blockage $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}

# Write the width and spacing of each net with a wide rule
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $rule eq ""} {
    continue
  }
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[dict exists $signal_layers [$layer getName]]} {
      puts $geometry "wide [$net getName] [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]"
    }
  }
}

# Mark the west end of each gate memory: the blockage on its inner side,
# from the foot of the lane's band to the memory's top
dict for {lane band} [lane_bands] {
  lassign [dict get $band gate_box] x0 y0 x1 y1
  set halo [gate_halo_left [dict get $band gate]]
  puts $geometry "west_end $lane $halo [dict get $band bottom] $x0 $y1"
}
close $geometry
