# Placed design with a mirrored memory

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Mirror the first memory by name about its x axis
set memories [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}
}]]
if {[llength $memories] == 0} {
  puts "no memory in $::env(FAULT_ODB)"
  exit 1
}
set memory [$block findInst [lindex $memories 0]]
set status [$memory getPlacementStatus]
$memory setPlacementStatus PLACED
$memory setOrient MX
$memory setPlacementStatus $status

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): [$memory getName] is [$memory getOrient]"
