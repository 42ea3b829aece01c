# Slice release

# Let the legalizer move the slice and capture registers again, now
# that the rest of the logic has been placed around them. Where the gate
# memory's capture registers are held at its pins (GATE_CAPTURE_HELD = 1),
# they stay. Legalized among the cells that the placer put over them, two
# in five ended over 30 um from their pin.
set block [ord::get_db_block]
set held [expr {[info exists ::env(GATE_CAPTURE_HELD)] && $::env(GATE_CAPTURE_HELD)}]
set report [open $::env(SLICE_REPORT)]
set released 0
set kept 0
while {[gets $report line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {$held && [lindex $fields 0] eq "capture" && [lindex $fields end] eq "gate"} {
    if {[$block findInst [lindex $fields 2]] eq "NULL"} {
      error "capture register [lindex $fields 2] is gone"
    }
    incr kept
    continue
  }
  set name [lindex $fields 2]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slice register $name is gone"
  }
  $inst setPlacementStatus PLACED
  incr released
}
close $report
puts "Released $released slice and capture registers, kept $kept at the gate memories' pins"
