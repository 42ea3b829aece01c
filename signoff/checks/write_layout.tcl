# Netlist or DEF of a layout database

read_db $::env(LAYOUT_ODB)

if {[info exists ::env(LAYOUT_NETLIST)]} {
  write_verilog $::env(LAYOUT_NETLIST)
  puts "wrote $::env(LAYOUT_NETLIST)"
}

if {[info exists ::env(LAYOUT_DEF)]} {
  write_def $::env(LAYOUT_DEF)
  puts "wrote $::env(LAYOUT_DEF)"
}
