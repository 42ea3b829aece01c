# Die size of the 64-law part

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SIZE_NETLIST)
suppress_message ORD 2011
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
lassign $::env(START_UTILIZATION_WINDOW) low high
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]

# Sum cell and memory areas as the floorplan's start utilization does,
# each flop at the size of its scan twin
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1} twin]} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set netlist_area $cell_area

# Add the islands of the plan and the clock gate of each band
set island_area 0.0
set island_count 0
set band_clock_area 0.0
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    content { set island_area [expr {$island_area + [master_area [$db findMaster [lindex $fields 2]]]}] }
    island { incr island_count }
    band_clock { set band_clock_area [expr {$band_clock_area + 3 * [master_area [$db findMaster [lindex $fields 2]]]}] }
  }
}
close $plan
if {$island_count == 0} {
  error "$::env(SPARE_PLAN) holds no island"
}
set cell_area [expr {$cell_area + $island_count * $island_area + $band_clock_area}]
set total_area [expr {$cell_area + $macro_area}]

# Keep the core offsets of maitland_gpe: 21 sites left and right, three
# rows top and bottom. The die's width is twice its height, and the core
# takes the whole sites that fit, so the right offset grows by up to a site.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set offset_x [expr {21 * $site_width}]
set offset_y [expr {3 * $row_height}]

# Take the row count whose utilization lies nearest the target
set rows_estimate [expr {int(sqrt($total_area / $target / 2.0) / $row_height)}]
set best ""
for {set rows [expr {$rows_estimate - 10}]} {$rows <= $rows_estimate + 10} {incr rows} {
  set die_height [expr {$rows * $row_height + 2 * $offset_y}]
  set die_width [expr {2.0 * $die_height}]
  set sites [expr {int(($die_width - 2 * $offset_x) / $site_width + 1e-6)}]
  set utilization [expr {$total_area / ($sites * $site_width * $rows * $row_height)}]
  if {$best eq "" || abs($utilization - $target) < abs([lindex $best 4] - $target)} {
    set best [list $rows $sites $die_width $die_height $utilization]
  }
}
lassign $best rows sites die_width die_height utilization
set percent [expr {100.0 * $utilization}]
if {$percent < $low || $percent > $high} {
  error [format "no row count gives a start utilization between %s%% and %s%%: %.2f%% at %d rows" $low $high \
    $percent $rows]
}

puts [format "Netlist %s: %d cells, %.1f um2 with %d flops at scan size, %d macros %.1f um2" \
  [file tail $::env(SIZE_NETLIST)] [llength [$block getInsts]] $netlist_area $flop_count $macro_count $macro_area]
puts [format "Spare plan %s: %d islands of %.1f um2, band clock gates %.1f um2" \
  [file tail $::env(SPARE_PLAN)] $island_count $island_area $band_clock_area]
puts [format "Total %.1f um2, %d rows x %d sites, start utilization %.2f%%" $total_area $rows $sites $percent]
puts [format "Die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $offset_x $offset_y \
  [expr {$offset_x + $sites * $site_width}] [expr {$offset_y + $rows * $row_height}]]
