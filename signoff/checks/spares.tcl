# Spare cells against their insertion list

proc fail {message} {
  puts "SPARES FAIL $message"
  exit 1
}

foreach name {SPARES_ODB SPARES_LIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable file"
  }
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Lane bands whose spare flops hang from a clock gate of their own, or none
set band_gates [expr {[info exists ::env(SPARES_BAND_GATES)] ? $::env(SPARES_BAND_GATES) : ""}]
if {$band_gates ne "" && ![string is integer -strict $band_gates]} {
  fail "SPARES_BAND_GATES is $band_gates, not a number of lane bands"
}

# Follow a net back through buffers and inverters to a port, and fail on
# any other cell on the way, a clock gate above all
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "nothing" : "[$driver getName] ([[$driver getMaster] getName])"}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return nothing
}

# Follow a net back through buffers and inverters to the first net that
# another cell or a port drives
proc root_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Follow a net back through buffers and hold delay cells to the pin that
# drives it, or none. Hold repair may pad a band gate's enable.
proc buffered_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Collect the input pins that a net reaches through buffers and hold delay
# cells
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach level_net $nets {
      if {$level_net eq "NULL"} {
        continue
      }
      foreach iterm [$level_net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
          lappend next [[$cell findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return $loads
}

# Read the list
set expected {}
set islands 0
set list_file [open $::env(SPARES_LIST)]
set number 0
while {[gets $list_file line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    island { incr islands }
    spare {
      if {[llength $fields] < 8} {
        fail "line $number of $::env(SPARES_LIST) does not parse: $line"
      }
      dict set expected [lindex $fields 2] [lrange $fields 3 end]
    }
    default {
      if {![string match #* $line] && [string trim $line] ne ""} {
        fail "line $number of $::env(SPARES_LIST) does not parse: $line"
      }
    }
  }
}
close $list_file
if {[dict size $expected] == 0} {
  fail "$::env(SPARES_LIST) lists no spare cell"
}
puts "Comparing [dict size $expected] spare cells in $islands islands with $::env(SPARES_LIST)"

# Compare master, place, hold and every connection of each spare
set problems {}
set tie_loads {}
set band_flops {}
dict for {name entry} $expected {
  set connections [lassign $entry master x y orient]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is gone"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "$name is a [[$inst getMaster] getName], not a $master"
  }
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != round($x * $dbu) || $actual_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
    lappend problems [format "%s stands at (%.3f, %.3f) %s, not at (%s, %s) %s" $name \
      [expr {$actual_x / double($dbu)}] [expr {$actual_y / double($dbu)}] [$inst getOrient] $x $y $orient]
  }
  if {![$inst isFixed]} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    lappend problems "$name is not held from repair (dont_touch)"
  }
  set listed {}
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    dict set listed $pin $net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend problems "$name has no pin $pin"
      continue
    }
    set net [$iterm getNet]
    switch -- $net_name {
      - {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "$name/$pin drives [$net getName], which the list leaves open"
        }
      }
      scan {
        if {$net eq "NULL"} {
          lappend problems "$name/$pin is not stitched into a chain"
        }
      }
      clk_core - scan_en {
        set port [port_behind $net]
        if {$port ne $net_name} {
          lappend problems "$name/$pin is driven from $port, not from the port $net_name through buffers"
        }
      }
      default {
        if {$band_gates ne "" && $pin eq "CLK"} {
          set root [root_net $net]
          if {$root eq "NULL" || [$root getName] ne $net_name} {
            lappend problems "$name/$pin is clocked from [expr {$root eq "NULL" ? "nothing" : [$root getName]}]\
              through buffers, not from $net_name"
          } else {
            dict lappend band_flops $net_name $inst
          }
          continue
        }
        if {$net eq "NULL" || [$net getName] ne $net_name} {
          lappend problems "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
        } elseif {![$iterm isOutputSignal]} {
          dict lappend tie_loads $net_name "$name/$pin"
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ni {POWER GROUND} && ![dict exists $listed $pin] && [$iterm getNet] ne "NULL"} {
      lappend problems "$name/$pin is on [[$iterm getNet] getName], which the list does not name"
    }
  }
}

# Every tie net drives exactly its listed loads, from its own tie cell
dict for {net_name loads} $tie_loads {
  set net [$block findNet $net_name]
  set actual {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend actual "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[lsort $actual] ne [lsort $loads]} {
    lappend problems "$net_name loads [llength $actual] pins, the list [llength $loads]"
  }
}

# Each band's spare flops hang from one clock gate at the root of their own
# levels: its clock from the port clk_core through buffers, its scan enable
# from scan_en, no other register below it, and its enable held low by a
# flop on the ungated clock whose D is tied low and RESET_B high. A gate
# whose enable is tied low would be taken by the timer as stopped in shift
# as well.
set band_cells {}
if {$band_gates ne ""} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_height [expr {([$core dy] / $row_height) / $band_gates * $row_height}]
  set bands_served {}
  dict for {net_name flops} $band_flops {
    set net [$block findNet $net_name]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} {
      lappend problems "$net_name is not driven by a clock gate"
      continue
    }
    set gate_name [$gate getName]
    dict set band_cells $gate_name 1
    foreach {pin port} {CLK clk_core SCE scan_en} {
      set source [port_behind [[$gate findITerm $pin] getNet]]
      if {$source ne $port} {
        lappend problems "band clock gate $gate_name/$pin is driven from $source, not from the port $port through buffers"
      }
    }

    # Enable held low by a flop on the ungated clock
    set hold [buffered_driver [[$gate findITerm GATE] getNet]]
    if {$hold eq "" || [[$hold getMTerm] getName] ne "Q" || ![regexp {^sg13g2_sdfrbpq_} [[[$hold getInst] getMaster] getName]]} {
      lappend problems "the enable of band clock gate $gate_name is not held low by a flop\
        ([expr {$hold eq "" ? "no driver" : "driven by [[$hold getInst] getName]/[[$hold getMTerm] getName]"}])"
    } else {
      set hold [$hold getInst]
      set hold_name [$hold getName]
      dict set band_cells $hold_name 1
      if {![$hold isDoNotTouch]} {
        lappend problems "the hold flop $hold_name of band clock gate $gate_name is not held from repair (dont_touch)"
      }
      foreach {pin port} {CLK clk_core SCE scan_en} {
        set source [port_behind [[$hold findITerm $pin] getNet]]
        if {$source ne $port} {
          lappend problems "hold flop $hold_name/$pin is driven from $source, not from the port $port through buffers"
        }
      }
      if {[[$hold findITerm SCD] getNet] eq "NULL"} {
        lappend problems "hold flop $hold_name/SCD is on no net"
      }

      # Its Q drives the gate's enable and scan inputs alone
      foreach load [buffered_loads [[$hold findITerm Q] getNet]] {
        set load_pin [[$load getMTerm] getName]
        if {!(([$load getInst] eq $gate && $load_pin eq "GATE") || $load_pin eq "SCD")} {
          lappend problems "hold flop $hold_name/Q also drives [[$load getInst] getName]/$load_pin"
        }
      }

      # D on a tie-low and RESET_B on a tie-high, each held, each on its own
      foreach {pin master level} {D sg13g2_tielo low RESET_B sg13g2_tiehi high} {
        set net [[$hold findITerm $pin] getNet]
        set tie ""
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set tie [$iterm getInst]
            }
          }
        }
        if {$tie eq "" || [[$tie getMaster] getName] ne $master} {
          lappend problems "hold flop $hold_name/$pin of band clock gate $gate_name is not tied $level"
          continue
        }
        dict set band_cells [$tie getName] 1
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
          lappend problems "the tie [$tie getName] of hold flop $hold_name/$pin drives [expr {[llength [$net getITerms]] - 1}] pins, not $pin alone"
        }
        if {![$tie isDoNotTouch] || ![$net isDoNotTouch]} {
          lappend problems "the tie [$tie getName] of hold flop $hold_name/$pin or its net is not held from repair (dont_touch)"
        }
      }
    }

    # Walk the levels under the gate to their registers
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach level_net $nets {
        foreach iterm [$level_net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set cell [$iterm getInst]
          if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            lappend next [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
          } else {
            lappend sinks [$cell getName]
          }
        }
      }
      set nets $next
    }
    set flop_names [lsort [lmap flop $flops {$flop getName}]]
    if {[lsort $sinks] ne $flop_names} {
      set strangers {}
      foreach sink $sinks {
        if {$sink ni $flop_names} {
          lappend strangers $sink
        }
      }
      lappend problems "band clock gate $gate_name clocks [llength $sinks] cells, its list's flops are [llength $flop_names]\
        ([join [lrange $strangers 0 2] {, }] not among them)"
    }
    set bands {}
    foreach flop $flops {
      dict set bands [expr {min($band_gates - 1, ([lindex [$flop getLocation] 1] - [$core yMin]) / $band_height)}] 1
    }
    if {[dict size $bands] != 1} {
      lappend problems "band clock gate $gate_name clocks spare flops of lane bands [join [dict keys $bands] {, }]"
    } elseif {[dict exists $bands_served [dict keys $bands]]} {
      lappend problems "lane band [dict keys $bands] has more than one spare clock gate"
    } else {
      dict set bands_served [dict keys $bands] $gate_name
    }
  }
  if {[dict size $bands_served] != $band_gates} {
    lappend problems "[dict size $bands_served] lane bands have a spare clock gate, not $band_gates"
  }
}

# No spare that the list does not name
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]
      && ![dict exists $band_cells [$inst getName]]} {
    lappend problems "[$inst getName] is a spare that the list does not name"
  }
}

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  fail "[llength $problems] differences from the insertion list, the first: [lindex $problems 0]"
}
if {$band_gates ne ""} {
  puts "SPARES PASS [dict size $expected] spare cells in $islands islands as inserted, held and tied, their flops clocked\
    from clk_core through $band_gates band clock gates whose enables are held low by flops with their D tied low"
} else {
  puts "SPARES PASS [dict size $expected] spare cells in $islands islands as inserted, held, tied and clocked from clk_core"
}
