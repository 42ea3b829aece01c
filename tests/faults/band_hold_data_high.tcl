# Band clock gate of the spare flops left open by its hold flop

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Take the first hold flop by name and move its D to its high tie. The
# flop and both tie nets are released for the move and the flop held again.
set names [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_clock_hold_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $names] == 0} {
  puts "no hold flop of a spare band clock gate in $::env(FAULT_ODB)"
  exit 1
}
set hold [$block findInst [lindex $names 0]]
set data [$hold findITerm D]
set high [[$hold findITerm RESET_B] getNet]
$hold setDoNotTouch false
[$data getNet] setDoNotTouch false
$high setDoNotTouch false
$data disconnect
$data connect $high
$high setDoNotTouch true
$hold setDoNotTouch true

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): the D of [$hold getName] is on its high tie [$high getName]"
