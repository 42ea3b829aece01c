# Clock gating share

proc fail {message} {
  puts "CLOCK-GATING FAIL $message"
  exit 1
}

foreach name {CLOCK_GATING_ODB CLOCK_GATING_LIBERTY CLOCK_GATING_UNGATED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(CLOCK_GATING_ODB) $::env(CLOCK_GATING_LIBERTY) $::env(CLOCK_GATING_UNGATED)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the expected ungated groups, a pattern and its reason on each line
set expected {}
set channel [open $::env(CLOCK_GATING_UNGATED)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason]} {
    fail "$::env(CLOCK_GATING_UNGATED) line $number gives no reason: $line"
  }
  lappend expected [list $pattern [string map {\[ \\\[ \] \\\] ? \\?} $pattern] $reason]
}
close $channel
if {[llength $expected] == 0} {
  fail "$::env(CLOCK_GATING_UNGATED) lists no group"
}

# Load the layout with the cell views
puts "Loading $::env(CLOCK_GATING_ODB)"
foreach path $::env(CLOCK_GATING_LIBERTY) {
  if {[catch {read_liberty $path} message]} {
    fail "cannot read $path: $message"
  }
}
if {[catch {read_db $::env(CLOCK_GATING_ODB)} message]} {
  fail "cannot read $::env(CLOCK_GATING_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CLOCK_GATING_ODB) holds no design"
}

# Classify each master as clock gate, buffer, inverter or other
set kinds {}
proc kind_of {master} {
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 0} {
      set kind other
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } else {
      set kind other
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

# Follow a clock pin back through buffers and inverters to the clock gate,
# port or other cell that drives it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 200} {incr hops} {
    if {$net eq "NULL"} {
      return [list open "unconnected clock pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port "port [$bterm getName]"]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list open "undriven net [$net getName]"]
    }
    set master [$driver getMaster]
    switch -- [kind_of $master] {
      gate {
        return [list gate [$driver getName]]
      }
      buffer {
        set input ""
        foreach candidate [$driver getITerms] {
          if {[$candidate isInputSignal]} {
            set input $candidate
          }
        }
        if {$input eq ""} {
          return [list open "[$master getName] [$driver getName] has no input"]
        }
        set net [$input getNet]
      }
      default {
        return [list other "[$master getName] [$driver getName]"]
      }
    }
  }
  return [list open "more than 200 buffers deep"]
}

# Trace every register's clock pin
set flops 0
set gated 0
set gates {}
set ungated {}
set others {}
set latches [lmap cell [all_registers -level_sensitive] {get_full_name $cell}]
set clock_pins [all_registers -clock_pins]
puts "Tracing [llength $clock_pins] register clock pins"
foreach pin $clock_pins {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} {
    fail "no instance for [get_full_name $pin]"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} {
    fail "no pin [get_full_name $pin]"
  }
  lassign [clock_source $iterm] kind source
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend others [list memory $name $kind $source]
  } elseif {$name in $latches} {
    lappend others [list latch $name $kind $source]
  } else {
    incr flops
    if {$kind eq "gate"} {
      incr gated
      dict set gates $source 1
    } else {
      lappend ungated [list $name $source]
    }
  }
}
if {$flops == 0} {
  fail "found no flip-flop in $::env(CLOCK_GATING_ODB)"
}
puts "Flip-flops: $flops, behind [dict size $gates] clock gates: $gated"

# Group the ungated flip-flops by name, with bit and generate indices
# taken out, and match each group to the expected list
set groups {}
foreach entry $ungated {
  lassign $entry name source
  regsub {\$.*$} $name {} group
  regsub -all {\[\d+\]} $group {[*]} group
  dict lappend groups $group $entry
}
set unexpected 0
set used {}
puts "Ungated flip-flops by group:"
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set reason ""
  set misses {}
  foreach entry $members {
    lassign $entry name source
    set match ""
    foreach item $expected {
      if {[string match [lindex $item 1] $name]} {
        set match $item
        break
      }
    }
    if {$match eq ""} {
      lappend misses $entry
    } else {
      set reason [lindex $match 2]
      dict set used [lindex $match 0] 1
    }
  }
  set sources [lsort -unique [lmap entry $members {lindex $entry 1}]]
  puts [format "  %5d  %s  (%s)" [llength $members] $group [join $sources ", "]]
  if {[llength $misses] > 0} {
    incr unexpected [llength $misses]
    puts "         not in the expected list: [lindex $misses 0 0]"
  } else {
    puts "         $reason"
  }
}
if {[dict size $groups] == 0} {
  puts "  none"
}
foreach item $expected {
  if {![dict exists $used [lindex $item 0]]} {
    puts "  note: [lindex $item 0] matches no ungated flip-flop"
  }
}

# Memories and the lockup latch are reported apart from the figure
foreach entry $others {
  lassign $entry type name kind source
  set state [expr {$kind eq "gate" ? "behind clock gate $source" : "ungated, from $source"}]
  puts "  not counted: $type $name, $state"
}

# Write the figure with a thousands separator
proc thousands {value} {
  set text $value
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
set share [expr {100.0 * $gated / $flops}]
puts [format "FIGURE clock_gated_pct %.1f" $share]
set summary [format "%.1f%% of %s flip-flops behind a clock gate" $share [thousands $flops]]
if {$unexpected > 0} {
  fail "$unexpected ungated flip-flops are not in $::env(CLOCK_GATING_UNGATED); $summary"
}
puts "CLOCK-GATING PASS $summary"
