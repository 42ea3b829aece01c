# Floorplan without its top rows

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Remove every row piece at the ten highest row positions
set heights [lsort -integer -decreasing -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set highest [lrange $heights 0 9]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] in $highest} {
    puts "  removing [$row getName]"
    odb::dbRow_destroy $row
  }
}

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): [llength [$block getRows]] rows left"
