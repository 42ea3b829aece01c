# Release before detailed placement

source [file join [file dirname [file dirname [info script]]] release_slices.tcl]

# Let the legalizer move the memory input drivers held under the pin edges
set block [ord::get_db_block]
set channel [open $::env(MEMORY_DRIVERS)]
set released 0
while {[gets $channel name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "memory input driver $name is gone"
  }
  $inst setPlacementStatus PLACED
  incr released
}
close $channel
puts "Released $released memory input drivers"
