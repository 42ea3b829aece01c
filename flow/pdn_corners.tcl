# Via stacks round the gate memories

# Take the lane geometry of the part that BANDS_SCRIPT names, else this one's
source [expr {[info exists ::env(BANDS_SCRIPT)] ? $::env(BANDS_SCRIPT) : [file join [file dirname [info script]] bands.tcl]}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the rail stacks out round each gate memory's west corner. A stack
# from Metal1 to TopMetal1 takes four tracks of Metal2 to Metal5 from every
# tile edge that it lies on, and the routes that turn round that corner
# filled the tracks left beside it. The window holds the memory's halo, the
# blocked corner of the channel and three more tile rows, where few cells
# draw from the rails, which stay fed from the stacks on either side.
# RAIL_STACK_WINDOW gives a part's own reach west and east of the corner
# and below and above the memory, in um.
set window_um [expr {[info exists ::env(RAIL_STACK_WINDOW)] ? $::env(RAIL_STACK_WINDOW) : {57.6 57.6 43.2 7.2}}]
lassign [lmap value $window_um {expr {round($value * $dbu)}}] west east below above
set windows {}
dict for {lane band} [lane_bands] {
  lassign [dict get $band gate_box] left bottom right top
  lappend windows [list [expr {$left - $west}] [expr {$bottom - $below}] [expr {$left + $east}] [expr {$top + $above}]]
}

# Keep the memories' own stacks
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Remove the vias of the grid whose centre lies in a window, and the small
# metal patches of their stacks, which would be left floating
set patch [expr {round(2.0 * $dbu)}]
set removed 0
set patches 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![inside $x $y $windows] || [inside $x $y $memory_boxes]} {
        continue
      }
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        incr removed
      } elseif {[$box getDX] < $patch && [$box getDY] < $patch} {
        odb::dbSBox_destroy $box
        incr patches
      }
    }
  }
}
puts "Removed $removed vias and $patches patches of the grid round the gate memories' west corners"
