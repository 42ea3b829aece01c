# Band clock gate of the spare flops with its enable on scan_en

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Take the first band clock gate by name and move its enable off its tie
set names [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_clock_gate_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $names] == 0} {
  puts "no spare band clock gate in $::env(FAULT_ODB)"
  exit 1
}
set gate [$block findInst [lindex $names 0]]
set enable [$gate findITerm GATE]
[$enable getNet] setDoNotTouch false
$enable disconnect
$enable connect [$block findNet scan_en]

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): the enable of [$gate getName] is on scan_en"
