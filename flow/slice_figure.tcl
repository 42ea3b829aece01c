# Slice figure

proc fail {message} {
  puts "SLICE-FIGURE FAIL $message"
  exit 1
}

# Read the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach name {SLICE_DEF SLICE_REPORT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $name"
  }
}
read_def $::env(SLICE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Count the slice registers within two rows of their slice, and the
# capture registers within 30 um of their A_DOUT pin
set report [open $::env(SLICE_REPORT)]
set slice_total 0
set slice_near 0
# Memory roles of the capture registers, as the slice placement names them
set roles {tcg gate}
if {[info exists ::env(SLICE_CAPTURE_ROLES)]} {
  set roles $::env(SLICE_CAPTURE_ROLES)
}
set capture_total {}
set capture_near {}
foreach role $roles {
  dict set capture_total $role 0
  dict set capture_near $role 0
}
set misses {}
while {[gets $report line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] kind lane name first second rows
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "register $name is not in the layout"
  }
  set box [$inst getBBox]
  if {$kind eq "slice"} {
    incr slice_total
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set first_row [expr {($second - [$core yMin]) / $row_height}]
    set distance [expr {max($first_row - $row, $row - ($first_row + $rows - 1), 0)}]
    if {$distance <= 2} {
      incr slice_near
    } else {
      lappend misses [list "$distance rows" $name]
    }
  } else {
    set role $rows
    dict incr capture_total $role
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $first}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - $second}]
    if {hypot($x, $y) <= 30.0 * $dbu} {
      dict incr capture_near $role
    } else {
      lappend misses [list "[format %.1f [expr {hypot($x, $y) / $dbu}]] um" $name]
    }
  }
}
close $report
if {$slice_total == 0 || [llength [lsearch -all -exact [dict values $capture_total] 0]] > 0
    || [dict size $capture_total] != [llength $roles]} {
  fail "the slice report lists $slice_total slice registers and capture registers $capture_total"
}

foreach miss [lrange [lsort -dictionary -decreasing -index 0 $misses] 0 9] {
  puts "  [lindex $miss 1] is [lindex $miss 0] away"
}
puts "Slice registers within two rows: $slice_near of $slice_total"
foreach role $roles {
  puts "Capture registers of the $role memories within 30 um:\
    [dict get $capture_near $role] of [dict get $capture_total $role]"
}
puts [format "FIGURE slice_share_pct %.1f" [expr {100.0 * $slice_near / $slice_total}]]
foreach role $roles {
  puts [format "FIGURE capture_${role}_share_pct %.1f" \
    [expr {100.0 * [dict get $capture_near $role] / [dict get $capture_total $role]}]]
}

# At least 95% of the slice registers must lie within two rows of their slice
set slice_share [expr {100.0 * $slice_near / $slice_total}]
if {$slice_share < 95.0} {
  fail [format "%.1f%% of the slice registers lie within two rows, under 95%%" $slice_share]
}
puts [format "SLICE-FIGURE PASS %.1f%% of %d slice registers within two rows" $slice_share $slice_total]
