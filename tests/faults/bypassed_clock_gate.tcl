# Flip-flop clocked ahead of its clock gate

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Take the first clock gate by name and its clock input net
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match *lgcp* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $gates] == 0} {
  puts "no clock gate in $::env(FAULT_ODB)"
  exit 1
}
set gate [$block findInst [lindex $gates 0]]
set source [[$gate findITerm CLK] getNet]

# Follow its gated clock through buffers to the first flip-flop
set nets [list [[$gate findITerm GCLK] getNet]]
set flop ""
while {$flop eq "" && [llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      set flop $iterm
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {$flop eq ""} {
  puts "clock gate [$gate getName] clocks no flip-flop"
  exit 1
}

# Move its clock pin onto the gate's input clock
$flop disconnect
$flop connect $source

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): [[$flop getInst] getName] clocked from [$source getName], ahead of [$gate getName]"
