# Floorplan without its top rows

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Remove the ten highest rows
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
foreach entry [lrange $rows 0 9] {
  puts "  removing [[lindex $entry 1] getName]"
  odb::dbRow_destroy [lindex $entry 1]
}

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): [llength [$block getRows]] rows left"
