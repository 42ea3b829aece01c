# Lane bands and memories

source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
set band_rows [expr {$rows / 3}]
set halo [expr {round(10.0 * $dbu)}]
set halo_rows [expr {($halo + $row_height - 1) / $row_height}]
set capture_rows 6

# Leave a routing channel between each memory and the core's outer edge,
# blocked for cells. The memories block Metal1 to Metal4, so a net between
# the rows below a memory and the logic above it must pass round one of its
# ends. With the memories flush with the core, only the 10 um strip outside
# the core led past the outer ends, and global routing overflowed there.
# About 130 nets pass the east end of the middle gate memory (mostly its
# and lane 0's read data on their way to the bridge), so the east channel
# is 50 um wide, about 150 tracks on Metal2 and Metal4. The west channel
# carries about 25 nets past the TCG memories.
set east_channel [expr {round(50.4 * $dbu)}]
set west_channel [expr {round(20.16 * $dbu)}]

# Widen the halo on the inner side of each gate memory to 50 um. The
# capture registers' outputs leave westward under the memory and turn north
# round that corner. With 10 um, global routing overflowed there by 2 to 4
# tracks, with 30 um by 2 and with 50 um by 1.
set gate_halo [expr {round(50.4 * $dbu)}]
set corner_depth [expr {round(36.0 * $dbu)}]

# Lift each memory 2.5 um off its row edge. The rail below then keeps the
# 0.6 um that Metal1 needs beside the memory's wide obstruction. A cell's
# N-well reaches 0.39 um above its row and the memory's N-well 0.225 um
# below its edge, so 2.5 um leaves the 1.8 um that NW.b1 asks between them.
set rail_clearance [expr {round(2.5 * $dbu)}]
set memories [lane_memories]

# Sum the tallest band from the memory sizes
set tcg_master [[dict get $memories 0 tcg] getMaster]
set gate_master [[dict get $memories 0 gate] getMaster]
set tcg_rows [expr {([$tcg_master getHeight] + $rail_clearance + $row_height - 1) / $row_height}]
set gate_rows [expr {([$gate_master getHeight] + $rail_clearance + $row_height - 1) / $row_height}]
set planned_rows 0
foreach candidate {2 1} {
  if {16 * $candidate + $capture_rows + $tcg_rows + $halo_rows <= $band_rows} {
    set planned_rows $candidate
    break
  }
}
if {$planned_rows == 0} {
  error "band overflow: $band_rows rows per band, 16 slices + $capture_rows capture rows +\
    $tcg_rows memory rows + $halo_rows halo rows need [expr {16 + $capture_rows + $tcg_rows + $halo_rows}]"
}
set free_width [expr {[$core dx] - [$tcg_master getWidth] - [$gate_master getWidth] - $halo - $gate_halo \
  - $west_channel - $east_channel}]
if {$free_width < 100 * $dbu} {
  error "band overflow: [expr {$free_width / $dbu}] um left between the memories"
}
puts "Bands of $band_rows rows, $planned_rows rows per slice"

# Put each memory's south edge one Metal3 track above a line of the global
# router's 7.2 um tiles. On a line or just below one, the memory's
# obstruction takes the top tracks of the whole row of tiles under it. The
# tiles under the lane 1 gate memory then had 25 tracks across on Metal3
# and Metal5, against 27 further down, and the last edge over capacity lay
# at its south-west corner.
set route_tile [expr {round(7.2 * $dbu)}]
# Metal3 track pitch, as flow/tracks.tcl makes the tracks
set track_pitch [expr {round(0.42 * $dbu)}]
proc on_route_grid {y height top} {
  upvar halo halo route_tile route_tile track_pitch track_pitch dbu dbu
  set line [expr {(($y - $track_pitch + $route_tile - 1) / $route_tile) * $route_tile}]
  set raised [expr {$line + $track_pitch}]
  if {$raised + $height + $halo > $top} {
    error "a memory at y [expr {$y / double($dbu)}] um can't reach a track above a tile line of global\
      routing below its top halo"
  }
  return $raised
}

# Place each pair R0 at the north of its band, pins facing the lane
foreach lane {0 1 2} {
  set bottom [expr {[$core yMin] + $lane * $band_rows * $row_height}]
  set top [expr {$lane == 2 ? [$core yMax] : $bottom + $band_rows * $row_height}]
  set top_rows [expr {($top - $bottom) / $row_height}]

  set tcg [dict get $memories $lane tcg]
  set tcg_y [on_route_grid [expr {$bottom + ($top_rows - $halo_rows - $tcg_rows) * $row_height + $rail_clearance}] \
    [$tcg_master getHeight] $top]
  $tcg setOrient R0
  $tcg setLocation [expr {[$core xMin] + $west_channel}] $tcg_y
  $tcg setPlacementStatus FIRM

  set gate [dict get $memories $lane gate]
  set gate_width [$gate_master getWidth]
  set gate_x [expr {[$core xMin] + (([$core dx] - $gate_width - $east_channel) / $site_width) * $site_width}]

  # Move the gate memory west onto a line of the routing tiles, by less
  # than a tile. With its west edge inside a tile, that column kept only a
  # few tracks up beside the memory, and the routes round the corner filled
  # them.
  set gate_x [expr {($gate_x / $route_tile) * $route_tile}]
  if {($gate_x - [$core xMin]) % $site_width != 0} {
    error "the gate memory's west edge at [expr {$gate_x / double($dbu)}] um is off the site grid"
  }
  set gate_y [on_route_grid [expr {$bottom + ($top_rows - $halo_rows - $gate_rows) * $row_height + $rail_clearance}] \
    [$gate_master getHeight] $top]
  $gate setOrient R0
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus FIRM

  # Block the top halo, the inner side and the outer channel of each memory
  foreach memory [list $tcg $gate] {
    set box [$memory getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [$box yMax] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] $top
  }
  set box [$tcg getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
  odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] $top
  set box [$gate getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $gate_halo}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] $top

  # Keep cells out of the top of the channel round the gate memory's west
  # corner. Nets between cells on both sides of that corner filled the top
  # tile rows under the memory's west end, while the rows below had tracks
  # to spare.
  odb::dbBlockage_create $block [expr {[$box xMin] - 2 * $gate_halo}] [expr {[$box yMin] - $corner_depth}] \
    [expr {[$box xMin] + $gate_halo}] [$box yMin]
}

# Check the bands as the later steps will read them
set report [open $::env(FLOORPLAN_REPORT) a]
puts $report "\nLane bands (um)"
puts $report [format "  %-4s %9s %9s %14s %12s %14s %12s %14s" lane bottom top "rows per slice" \
  "tcg memory" "tcg channel" "gate memory" "gate channel"]
dict for {lane band} [lane_bands] {
  dict with band {
    set slice_top [expr {$bottom + 16 * $slice_pitch}]
    set tcg_channel [expr {([lindex $tcg_box 1] - $slice_top) / $row_height}]
    set gate_channel [expr {([lindex $gate_box 1] - $slice_top) / $row_height}]
    if {$rows_per_slice != $planned_rows || $tcg_channel < $capture_rows} {
      error "lane $lane band does not hold its slices and capture rows"
    }
    puts $report [format "  %-4d %9.2f %9.2f %14d %12.2f %9d rows %12.2f %9d rows" $lane \
      [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $rows_per_slice \
      [expr {[lindex $tcg_box 1] / double($dbu)}] $tcg_channel \
      [expr {[lindex $gate_box 1] / double($dbu)}] $gate_channel]
  }
}
close $report
