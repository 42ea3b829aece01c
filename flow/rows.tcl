# Row cuts

# Cut the rows 1 um clear of each memory's sides, so that the Metal1 rails
# end short of its obstruction instead of touching it. The halos are
# placement blockages, and the row under each memory must stay whole.
cut_rows -halo_width_x 1 -halo_width_y 0

# Remove the row pieces in each memory's outer channel. Those channels are
# blocked for cells and kept for routing, so their rails would only add via
# stacks to the grid, and a strap of their own where the grid's straps pass
# over the memory instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *512x32* [[$inst getMaster] getName]]} {
    set left [$core xMin]
    set right [$box xMin]
  } else {
    set left [$box xMax]
    set right [$core xMax]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $left && [$row_box xMax] <= $right
        && [$row_box yMin] >= [$box yMin] - 1 && [$row_box yMax] <= [$box yMax] + 1} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "Removed $removed row pieces from the memories' outer channels"
