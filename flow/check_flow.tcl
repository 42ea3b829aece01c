# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Read the constraints, looking up each name alone. Options that select
# by property or relation are checked on the whole result.
puts "Checking that every constraint matches a name"
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::design_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[lsearch -regexp $args {^-(of_objects|filter|regexp)$}] >= 0} {
      set result [uplevel 1 [list ::design_COMMAND {*}$args]]
      if {[llength $result] == 0} {
        lappend ::unmatched "COMMAND $args"
      }
      return $result
    }
    set options [lsearch -all -inline -regexp $args {^-}]
    foreach pattern [concat {*}[lsearch -all -inline -not -regexp $args {^-}]] {
      if {[llength [uplevel 1 [list ::design_COMMAND -quiet {*}$options $pattern]]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [uplevel 1 [list ::design_COMMAND {*}$args]]
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::design_$command ::$command
}
foreach miss $::unmatched {
  fail "constraint name matches nothing: $miss"
}

# Find endpoints that no constraint reaches
puts "Checking for unconstrained endpoints"
tee -quiet -variable found {check_setup -verbose}
if {[string trim $found] ne ""} {
  fail "the constraints leave gaps:"
  puts [join [lrange [split $found "\n"] 0 40] "\n"]
}

# Check each macro: fixed, R0, on the grid, inside the core, alone
puts "Checking the macros"
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "macro $name is [$inst getOrient], not R0"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
set expected [expr {[info exists ::env(MEMORY_COUNT)] ? $::env(MEMORY_COUNT) : 6}]
if {[llength $macros] != $expected} {
  fail "the design holds [llength $macros] macros, not $expected"
}

# Check that every supply pin is on a supply net and every fixed part
# of each net reaches the grid
puts "Checking the supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 20} {
  fail "[expr {$open_pins - 20}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid is broken: $message"
  }
}

if {$failures > 0} {
  puts "Placed design checks: $failures failed"
  exit 1
}
puts "Placed design checks: all passed"
