# Spare cell under another net's Metal2

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Take the first spare NAND2 by name
set names [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_nand2_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $names] == 0} {
  puts "no spare NAND2 in $::env(FAULT_ODB)"
  exit 1
}
set inst [$block findInst [lindex $names 0]]

# Lay a Metal2 sheet of a new net over the whole cell
set net [odb::dbNet_create $block fault_metal2_sheet]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
set box [$inst getBBox]
odb::dbSBox_create $wire [$tech findLayer Metal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): [$inst getName] lies under a Metal2 sheet of fault_metal2_sheet"
