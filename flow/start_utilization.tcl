# Start utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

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
# Add the spare islands, which go in after the floorplan, and the clock
# gate of each lane band's spare flops where the plan has them
set spare_area 0.0
set band_clock_area 0.0
set island_count 0
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    content {
      set master [$db findMaster [lindex $fields 2]]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    island { incr island_count }
    band_clock {
      set master [$db findMaster [lindex $fields 2]]
      set band_clock_area [expr {$band_clock_area + 3.0 * [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
}
close $plan
set spare_area [expr {$spare_area * $island_count + $band_clock_area}]
set cell_area [expr {$cell_area + $spare_area}]
set total_area [expr {$cell_area + $macro_area}]

# Die and core, frozen at RTL freeze
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set rows [expr {round(($core_top - $core_bottom) * $dbu / [$site getHeight])}]
set sites [expr {round(($core_right - $core_left) * $dbu / [$site getWidth])}]
set utilization [expr {$total_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]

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
puts $report [format "  of which %2d spare islands (um2) %12.1f" $island_count $spare_area]
puts $report [format "  memory area (um2)               %12.1f" $macro_area]
puts $report [format "  starting utilization (%%)        %10.2f" [expr {100.0 * $utilization}]]
close $report
puts "Die [format %.3f $die_width] x [format %.3f $die_height] um,\
  starting utilization [format %.2f [expr {100.0 * $utilization}]]%"
