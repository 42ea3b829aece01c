# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Replace each flop by its mux-D twin under the same name and hold it in
# function. Until the chains are stitched, each scan input reads the
# flop's own Q.
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] {sg13g2_s\1} twin]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_q"]
  }
  [$inst findITerm SCD] connect [$output getNet]
  incr swapped
}

# Fail on a flop that has no twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
      && [$master findMTerm SCD] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "Swapped $swapped flops for scan flops"
