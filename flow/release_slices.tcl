# Slice release

# Let the legalizer move the slice and capture registers again, now
# that the rest of the logic has been placed around them
set block [ord::get_db_block]
set report [open $::env(SLICE_REPORT)]
set released 0
while {[gets $report line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set name [lindex [regexp -all -inline {\S+} $line] 2]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slice register $name is gone"
  }
  $inst setPlacementStatus PLACED
  incr released
}
close $report
puts "Released $released slice and capture registers"
