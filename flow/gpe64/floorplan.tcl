# Lane bands and memories of the 64-law part

source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
set band_rows [expr {$rows / 3}]
set halo [expr {round(10.08 * $dbu)}]
set halo_rows [expr {($halo + $row_height - 1) / $row_height}]
set capture_rows 6

# Channels and halos: 20 um of routing channel west of memory A, blocked for
# cells, as in the 32-law part. The gate memory's staging registers are held
# at its pins, and their outputs, its write data and the ring's reads crowd
# its west end. Global routing ended up to two tracks over there with 50 um
# blocked on its inner side and the corner below it blocked, one with 65 um,
# and at most one with 79 um and the corner open, where the registers of its
# first five bits then sit at their pins instead of 40 um down. With the
# rail stacks out of that corner, the gate unit's nets from under the memory
# to its cells in the gap still filled Metal2 in every column of a 79 um
# halo where they cross the memory's south edge, and one column ended a
# track over, so the halo is 101 um. The ring's data of the three memories
# of a lane cross the strip upward beside memory B's east end, where a halo
# of 10 um ended two tracks over, so that side keeps 50 um. The channel east
# of the gate memory is 58 um, since with 50 um it ended a track over beside
# the lane 0 memory.
set west_channel [expr {round(20.16 * $dbu)}]
set east_channel [expr {round(57.6 * $dbu)}]
set gate_halo [expr {round(100.8 * $dbu)}]
set b_halo [expr {round(50.4 * $dbu)}]

set route_tile [expr {round(7.2 * $dbu)}]
set track_pitch [expr {round(0.42 * $dbu)}]

# Keep six routing tiles between memories A and B. The ring's write data
# and addresses, the clock and the reset and scan enable trees reach both
# memories' pins through that gap, about 57 nets in lane 0. With two whole
# tiles and with three, global routing filled them on Metal2 and Metal4 and
# overflowed in the part tile beside memory B.
set ab_gap [expr {6 * $route_tile}]
set memories [lane_memories]

# Sum the band from the memory sizes: every memory is 191.34 um tall, and
# with the tile line and the rail clearance below it takes up to 2.5 um
# and a tile more
set masters {}
foreach role {tcg_a tcg_b gate} {
  dict set masters $role [[dict get $memories 0 $role] getMaster]
}
set memory_rows 0
set clearance [expr {round(2.5 * $dbu) + $route_tile}]
dict for {role master} $masters {
  set memory_rows [expr {max($memory_rows, ([$master getHeight] + $clearance + $row_height - 1) / $row_height)}]
}
set planned_rows 0
foreach candidate {2 1} {
  if {16 * $candidate + $capture_rows + $memory_rows + $halo_rows <= $band_rows} {
    set planned_rows $candidate
    break
  }
}
if {$planned_rows == 0} {
  error "band overflow: $band_rows rows per band, 16 slices + $capture_rows capture rows +\
    $memory_rows memory rows + $halo_rows halo rows need [expr {16 + $capture_rows + $memory_rows + $halo_rows}]"
}

# Sum the strip from the memory widths: memory A, the gap to memory B,
# memory B, its halo, the Hilbert and envelope gap, the gate memory's inner
# halo, the gate memory and the two channels
set width_a [[dict get $masters tcg_a] getWidth]
set width_b [[dict get $masters tcg_b] getWidth]
set width_gate [[dict get $masters gate] getWidth]
set gap_width [expr {[$core dx] - $west_channel - $width_a - $ab_gap - $width_b - $b_halo - $gate_halo - $width_gate \
  - $east_channel}]
if {$gap_width < 100 * $dbu} {
  error "band overflow: [expr {$gap_width / $dbu}] um left between memory B and the gate memory"
}
puts "Bands of $band_rows rows, $planned_rows rows per slice, [format %.1f [expr {$gap_width / double($dbu)}]] um\
  between memory B and the gate memory"

# Put the memories' south edge one Metal3 track above a line of the global
# router's 7.2 um tiles, so that their obstruction takes no track of the
# tile row below, at the highest such line under the top halo. The row cuts
# take away a row that ends less than 2.5 um below a memory.
proc memory_y {top height} {
  upvar halo halo route_tile route_tile track_pitch track_pitch
  return [expr {(($top - $halo - $height - $track_pitch) / $route_tile) * $route_tile + $track_pitch}]
}

# Tell whether a memory edge with rows beside it lies under a TopMetal1
# strap of the grid, which pdn.tcl draws 6 um wide, one every 18.9 um from
# 9.45 um into the core. The memory grid's vias under such a strap met the
# stacks of the rails beside the edge, 27 cut faults on TopVia1 along
# memory B's east edge.
proc under_strap {x} {
  upvar core core dbu dbu
  set pitch [expr {round(18.9 * $dbu)}]
  set offset [expr {($x - [$core xMin] - round(9.45 * $dbu)) % $pitch}]
  set reach [expr {round(4.5 * $dbu)}]
  return [expr {$offset < $reach || $pitch - $offset < $reach}]
}

# Place the three memories R0 along the north of each band, pins facing
# the lane
foreach lane {0 1 2} {
  set bottom [expr {[$core yMin] + $lane * $band_rows * $row_height}]
  set top [expr {$lane == 2 ? [$core yMax] : $bottom + $band_rows * $row_height}]
  set y [memory_y $top [[dict get $masters tcg_a] getHeight]]

  set memory_a [dict get $memories $lane tcg_a]
  set a_x [expr {[$core xMin] + $west_channel}]

  # Move memory B east, by less than a tile, until its east edge lies on a
  # line of the routing tiles. The column beside that edge then keeps its
  # tracks for the routes that turn round the memory's corner.
  set memory_b [dict get $memories $lane tcg_b]
  set b_right [expr {$a_x + $width_a + $ab_gap + $width_b}]
  set b_right [expr {(($b_right + $route_tile - 1) / $route_tile) * $route_tile}]
  while {[under_strap $b_right]} {
    incr b_right $route_tile
  }
  set b_x [expr {$b_right - $width_b}]

  # Move the gate memory west onto a line of the routing tiles
  set gate [dict get $memories $lane gate]
  set gate_x [expr {[$core xMin] + (([$core dx] - $width_gate - $east_channel) / $site_width) * $site_width}]
  set gate_x [expr {($gate_x / $route_tile) * $route_tile}]
  while {[under_strap $gate_x]} {
    incr gate_x -$route_tile
  }

  foreach memory [list $memory_a $memory_b $gate] x [list $a_x $b_x $gate_x] {
    if {($x - [$core xMin]) % $site_width != 0} {
      error "memory [$memory getName] at x [expr {$x / double($dbu)}] um is off the site grid"
    }
    $memory setOrient R0
    $memory setLocation $x $y
    $memory setPlacementStatus FIRM
  }

  # Block the top halo of each memory, the west channel, the space between
  # A and B, B's east halo, the gate memory's inner side and the east channel
  foreach memory [list $memory_a $memory_b $gate] {
    set box [$memory getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [$box yMax] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] $top
  }
  set box_a [$memory_a getBBox]
  set box_b [$memory_b getBBox]
  odb::dbBlockage_create $block [$core xMin] [$box_a yMin] [$box_a xMin] $top
  odb::dbBlockage_create $block [$box_a xMax] [$box_a yMin] [$box_b xMin] [$box_a yMax]
  odb::dbBlockage_create $block [$box_b xMax] [$box_b yMin] [expr {[$box_b xMax] + $b_halo}] [$box_b yMax]
  set box [$gate getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $gate_halo}] [$box yMin] [$box xMin] [$box yMax]

  # Keep cells out of four tiles on either side of the gate memory's south
  # west corner and four tile rows under it. The routes north of the cells
  # and repair buffers there climbed the tile column beside the memory,
  # whose last Metal2 track the memory's obstruction takes, and filled it
  # with two tiles blocked.
  odb::dbBlockage_create $block [expr {[$box xMin] - 4 * $route_tile}] [expr {[$box yMin] - 4 * $route_tile}] \
    [expr {[$box xMin] + 4 * $route_tile}] [$box yMin]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] $top
}

# Check the bands as the later steps will read them
set report [open $::env(FLOORPLAN_REPORT) a]
puts $report "\nLane bands (um)"
puts $report [format "  %-4s %9s %9s %14s %10s %10s %10s %10s %13s" lane bottom top "rows per slice" \
  "memory A" "memory B" "gate" "y" "channel rows"]
dict for {lane band} [lane_bands] {
  dict with band {
    set slice_top [expr {$bottom + 16 * $slice_pitch}]
    set channel [expr {([lindex $tcg_box 1] - $slice_top) / $row_height}]
    if {$rows_per_slice != $planned_rows || $channel < $capture_rows} {
      error "lane $lane band does not hold its slices and capture rows"
    }
    puts $report [format "  %-4d %9.2f %9.2f %14d %10.2f %10.2f %10.2f %10.2f %13d" $lane \
      [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $rows_per_slice \
      [expr {[lindex $tcg_box 0] / double($dbu)}] [expr {[lindex $tcg_b_box 0] / double($dbu)}] \
      [expr {[lindex $gate_box 0] / double($dbu)}] [expr {[lindex $tcg_box 1] / double($dbu)}] $channel]
  }
}
close $report
