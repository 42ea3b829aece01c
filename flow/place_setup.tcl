# Placement setup

set flow_dir [file dirname [info script]]
source [file join $flow_dir slices.tcl]
source [file join $flow_dir reset_tree.tcl]

# Let the placer move the gate memories' capture registers. Each read bit
# loads four staging registers and the ring's read register, and with all
# five at the pin their outputs ran to the gate unit's logic through the
# tile rows under the memory's west end, where global routing ended at
# capacity. Free, they gather at their loads and one wire a bit runs there.
# A part whose gate memory answers too late for that keeps them at the pins
# (GATE_CAPTURE_HELD = 1).
set held [expr {[info exists ::env(GATE_CAPTURE_HELD)] && $::env(GATE_CAPTURE_HELD)}]
set report [open $::env(SLICE_REPORT)]
set freed 0
while {[gets $report line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {!$held && [lindex $fields 0] eq "capture" && [lindex $fields end] eq "gate"} {
    set inst [[ord::get_db_block] findInst [lindex $fields 2]]
    if {$inst eq "NULL"} {
      error "capture register [lindex $fields 2] is gone"
    }
    $inst setPlacementStatus PLACED
    incr freed
  }
}
close $report
puts "Freed $freed capture registers of the gate memories"
