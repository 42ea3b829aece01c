# Row cuts of the 64-law part

source [file join [file dirname [info script]] bands.tcl]

# Cut the rows 1 um clear of each memory's sides, so that the Metal1 rails
# end short of its obstruction
cut_rows -halo_width_x 1 -halo_width_y 0

# Remove the row pieces in the outer channels, west of memory A and east of
# the gate memory, which are kept for routing, and between memories A and B
# up through the top halo
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
dict for {lane roles} [lane_memories] {
  set box [[dict get $roles tcg_a] getBBox]
  set box_b [[dict get $roles tcg_b] getBBox]
  set channels [list [list [$core xMin] [$box xMin] [$box yMin] [$box yMax]] \
    [list [$box xMax] [$box_b xMin] [$box yMin] [expr {[$box yMax] + round(12.0 * [$block getDefUnits])}]]]
  set box [[dict get $roles gate] getBBox]
  lappend channels [list [$box xMax] [$core xMax] [$box yMin] [$box yMax]]
  foreach channel $channels {
    lassign $channel left right bottom top
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] >= $left && [$row_box xMax] <= $right
          && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
  }
}
puts "Removed $removed row pieces from the channels beside the memories"

# Take away the row under a memory whose top lies less than 2.5 um below
# it, and the row over a memory that starts less than 2.5 um above it. The
# rail then keeps the 0.6 um that Metal1 needs beside the memory's wide
# obstruction, and a cell's N-well, which reaches 0.39 um above its row,
# the 1.8 um that NW.b1 asks from the memory's, 0.225 um below its edge.
# The rest of such a row stays, cut 1 um clear of the memories, and clear
# of the narrow space between two of them, where no strap reaches a rail.
set dbu [$block getDefUnits]
set clearance [expr {round(2.5 * $dbu)}]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [expr {[$box xMin] - $dbu}] [$box yMin] [expr {[$box xMax] + $dbu}] [$box yMax]]
  }
}
set lowered 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set under {}
  foreach box $memory_boxes {
    lassign $box left bottom right top
    set below [expr {[$row_box yMax] <= $bottom && [$row_box yMax] > $bottom - $clearance}]
    set above [expr {[$row_box yMin] >= $top && [$row_box yMin] < $top + $clearance}]
    if {($below || $above) && [$row_box xMax] > $left && [$row_box xMin] < $right} {
      lappend under [list $left $right]
    }
  }
  if {[llength $under] == 0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set end [$row_box xMax]
  odb::dbRow_destroy $row
  incr lowered
  set spans {}
  foreach span [lsort -integer -index 0 $under] {
    if {[llength $spans] > 0 && [lindex $span 0] - [lindex $spans end 1] < 40 * $dbu} {
      lset spans end 1 [expr {max([lindex $spans end 1], [lindex $span 1])}]
    } else {
      lappend spans $span
    }
  }
  set piece 0
  foreach span [concat $spans [list [list $end $end]]] {
    lassign $span left right
    set sites [expr {($left - $x) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $sites $site_width
      incr piece
    }
    set x [expr {$x + (($right - $x + $site_width - 1) / $site_width) * $site_width}]
  }
}
puts "Cut $lowered rows less than 2.5 um from a memory"
