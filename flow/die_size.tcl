# Die size

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]

# Sum cell and memory areas, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1} twin]} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set total_area [expr {$cell_area + $macro_area}]

# Read the row site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Keep about 10 um between core and die for the pins, on the site grid
set offset_x [expr {ceil(10.0 / $site_width) * $site_width}]
set offset_y [expr {3 * $row_height}]

# Try row counts around the estimate and keep the one nearest the target
set core_estimate [expr {$total_area / $target}]
set rows_estimate [expr {int(sqrt($core_estimate / 2.0) / $row_height)}]
set best_error 1.0
for {set rows [expr {$rows_estimate - 30}]} {$rows <= $rows_estimate + 30} {incr rows} {
  set die_height [expr {$rows * $row_height + 2 * $offset_y}]
  set die_width [expr {2.0 * $die_height}]
  set sites [expr {int(($die_width - 2 * $offset_x) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set utilization [expr {$total_area / ($core_width * $core_height)}]
  if {abs($utilization - $target) < $best_error} {
    set best_error [expr {abs($utilization - $target)}]
    set best [list $rows $sites $die_width $die_height $utilization]
  }
}
lassign $best rows sites die_width die_height utilization

set core_left $offset_x
set core_bottom $offset_y
set core_right [expr {$core_left + $sites * $site_width}]
set core_top [expr {$core_bottom + $rows * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# Write the sizes for the floorplan report
file mkdir [file dirname $::env(FLOORPLAN_REPORT)]
set report [open $::env(FLOORPLAN_REPORT) w]
puts $report "Die and core"
puts $report [format "  die width x height (um)         %10.3f x %.3f" $die_width $die_height]
puts $report [format "  core box (um)                   %s" $::env(CORE_AREA)]
puts $report [format "  core offsets left bottom (um)   %10.3f %.3f" $core_left $core_bottom]
puts $report [format "  core offsets right top (um)     %10.3f %.3f" \
  [expr {$die_width - $core_right}] [expr {$die_height - $core_top}]]
puts $report [format "  rows x sites                    %10d x %d" $rows $sites]
puts $report [format "  cell area with scan flops (um2) %12.1f" $cell_area]
puts $report [format "  flops counted as scan flops     %10d" $flop_count]
puts $report [format "  memory area (um2)               %12.1f" $macro_area]
puts $report [format "  starting utilization (%%)        %10.2f" [expr {100.0 * $utilization}]]
close $report
puts "Die [format %.3f $die_width] x [format %.3f $die_height] um,\
  starting utilization [format %.2f [expr {100.0 * $utilization}]]%"
