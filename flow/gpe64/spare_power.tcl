# Spare-cell power

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPARE_POWER_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
set block [ord::get_db_block]

# Collect the island cells, and each band's clock gate with the buffers
# under it down to the spare flops
set islands {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_clock_* $name]} {
    lappend gates $name
  } elseif {[string match spare_* $name]} {
    lappend islands $name
  }
}
set levels {}
set frontier {}
foreach name $gates {
  set gclk [[$block findInst $name] findITerm GCLK]
  if {$gclk ne "NULL"} {
    lappend frontier [$gclk getNet]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend levels [$inst getName]
        lappend next [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  set frontier $next
}
if {[llength $islands] == 0 || [llength $gates] == 0} {
  error "no spare islands or no band clock gates in the layout"
}

# Sum the power of each group with the activity that the constraints give:
# the gates' enables are tied low and scan_en is held at 0 in function
proc group_power {names} {
  set total 0.0
  foreach name $names {
    set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
  }
  return $total
}
set flops [lsearch -all -inline $islands *_flop_*]
proc report_groups {label} {
  upvar islands islands flops flops gates gates levels levels
  set total [expr {[group_power $islands] + [group_power $gates] + [group_power $levels]}]
  puts [format "%s: islands %.4f mW (flops %.4f mW), band gates and the %d buffers under them %.4f mW, in all %.4f mW" \
    $label [expr {1000.0 * [group_power $islands]}] [expr {1000.0 * [group_power $flops]}] [llength $levels] \
    [expr {1000.0 * ([group_power $gates] + [group_power $levels])}] [expr {1000.0 * $total}]]
  return $total
}
puts "Spare islands: [llength $islands] cells, [llength $flops] flops; band clock gates and ties: [llength $gates]"

# The timer propagates a clock through a clock gate whatever its enable, so
# the first figure counts the spare clocks as running. In function the
# gates' enables are tied low and scan_en is 0, so their outputs stay low,
# which the second figure sets.
report_groups "Clock propagated through the band gates"
set outputs [get_pins -of_objects [get_cells spare_clock_gate_*] -filter "direction == output"]
set_power_activity -pins $outputs -activity 0 -duty 0
set stopped [report_groups "Band gate outputs held low"]
puts [format "FIGURE spare_power_mw %.4f" [expr {1000.0 * $stopped}]]
