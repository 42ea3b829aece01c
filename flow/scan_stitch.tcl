# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Find the instance that drives a net, past buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Sort the scan flops by clock and mark synchronizer first stages,
# whose D comes from a constant or from a flop on the other clock
set core_flops {}
set ring_flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  dict set domain $inst $clock
  lassign [$inst getLocation] x y
  switch -- $clock {
    clk_core { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { error "[$inst getName] is clocked by neither clk_core nor ring_clk" }
  }
}
set first_stages {}
foreach inst [dict keys $domain] {
  set source [net_source [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    continue
  }
  set source_master [$source getMaster]
  if {[string match sg13g2_tie* [$source_master getName]]
      || ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])} {
    dict set first_stages $inst 1
  }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
puts "Scan flops: [llength $core_flops] on clk_core, [llength $ring_flops] on ring_clk,\
  [dict size $first_stages] synchronizer first stages"

# Give each chain its length, equal within one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set last [expr {$chain_count - 1}]
set core_share [lreplace $lengths $last $last [expr {[lindex $lengths $last] - [llength $ring_flops]}]]
if {[lindex $core_share $last] < 1} {
  error "the last chain cannot hold all [llength $ring_flops] ring_clk flops"
}

# Order each chain up the west half of its strip and back down the east half
proc strip_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach entry [lsort -real -index 2 [lrange $flops 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -real -decreasing -index 2 [lrange $flops $half end]] {
    lappend order [lindex $entry 0]
  }
  return $order
}
set core_flops [lsort -real -index 1 $core_flops]
set chains {}
set start 0
foreach share $core_share {
  lappend chains [strip_order [lrange $core_flops $start [expr {$start + $share - 1}]]]
  incr start $share
}
set ring_order [strip_order $ring_flops]

# Move a synchronizer first stage away from the end of a chain
set chain_index 0
foreach order $chains {
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && [dict exists $first_stages [lindex $order $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain_index holds only synchronizer first stages"
  }
  set tail [lindex $order end]
  lset order end [lindex $order $position]
  lset order $position $tail
  lset chains $chain_index $order
  incr chain_index
}

# Add the lockup latch behind the ring_clk flops of the last chain
set ring_tail [lindex $ring_order end]
set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
set lockup_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
lassign [$ring_tail getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
$lockup_tie setLocation $x $y
$lockup_tie setPlacementStatus PLACED
[$lockup findITerm D] connect [[$ring_tail findITerm Q] getNet]
[$lockup findITerm GATE_N] connect [[$ring_tail findITerm CLK] getNet]
set reset_net [odb::dbNet_create $block scan_lockup_reset_n]
[$lockup_tie findITerm L_HI] connect $reset_net
[$lockup findITerm RESET_B] connect $reset_net
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net

# Drive a port net from a new or existing buffer, dropping the tie behind it
proc drive_port {port_net source_net name} {
  set block [ord::get_db_block]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $source_net
      remove_dangling_tie $old_net
      return
    }
    $iterm disconnect
    remove_dangling_tie $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $port_net
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $buffer setPlacementStatus PLACED
}

proc remove_dangling_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}

# Stitch scan_in[i], the chain and scan_out[i], and write the order
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report "# chain position instance cell clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set elements {}
  if {$chain == $last} {
    set elements $ring_order
  }
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set previous_net [$scan_input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous_net
  }
  set position 0
  foreach inst [concat $elements $order] {
    if {$chain == $last && $position == [llength $ring_order]} {
      puts $report "$chain - scan_lockup sg13g2_dllrq_1 ring_clk"
      set previous_net $lockup_net
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    puts $report "$chain $position [$inst getName] [[$inst getMaster] getName] [dict get $domain $inst]"
    incr position
  }
  set port_net [$scan_output getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_output connect $port_net
  }
  drive_port $port_net $previous_net "scan_out_buffer_$chain"
  puts "Chain $chain: $position flops"
}
close $report

# Join the new cells to the supplies
global_connect
