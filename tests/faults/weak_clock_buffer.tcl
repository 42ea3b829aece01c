# Clock tree with a weak leaf buffer

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Find the clock buffer that drives the most flip-flop clock pins
set widest ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      incr sinks
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && $sinks > $most} {
    set widest $driver
    set most $sinks
  }
}
if {$widest eq ""} {
  puts "no clock buffer drives a flip-flop in $::env(FAULT_ODB)"
  exit 1
}

# Swap it for the smallest buffer
set before [[$widest getMaster] getName]
$widest setDoNotTouch 0
$widest swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(FAULT_ODB)
puts "damaged $::env(FAULT_ODB): [$widest getName] driving $most flip-flops is sg13g2_buf_1, was $before"
