# Trial metal-only ECO of a spare clock gate

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set script_dir [file dirname [file normalize [info script]]]
set ::flow_dir [file join [file dirname [file dirname $script_dir]] flow]
foreach name {route.tcl netlist.tcl map.tcl paths.tcl} {
  source [file join $script_dir $name]
}
set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set band $::env(TRIAL_BAND)
if {![regexp {^\d+(_\d+)?$} $band]} {
  error "TRIAL_BAND is $band, not the suffix of a spare clock gate, such as 1 or 1_0"
}
set change [expr {[info exists ::env(TRIAL_CHANGE)] ? $::env(TRIAL_CHANGE) : "flag"}]
if {$change ni {flag none}} {
  error "TRIAL_CHANGE is $change, not flag or none"
}
set started [clock milliseconds]
proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}
set cell_count [llength [$block getInsts]]

# Set the flow's routing layers and layer adjustments. Its global route
# script also inserts the spare keep-outs, which the start already holds,
# so it is not sourced, and its region adjustments are left out.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0

# Find the free spares, with the flops under the trial's gate alone
set spares [accessible_spares [free_spares $band]]
set islands [lsort -unique [lmap entry [dict values $spares] {lindex $entry 0}]]
puts "Found [dict size $spares] free spare cells in [llength $islands] islands"

# Map the change once without repeaters to measure each new net, then
# place a spare buffer for every 250 um of the nets driven by logic gates,
# with the gates held where the first mapping put them. A size-1 NOR4
# drove 260 um with a slew of 1.8 ns at the slow corner. A flip-flop's
# output keeps its scan net, and is left as it is. TRIAL_CHANGE=none maps
# nothing and only turns the gate on, to measure its power.
set gates {}
set place {}
if {$change eq "flag"} {
  set repeater_spacing 250.0
  trial_netlist {}
  set place [map_gates $::trial_gates $spares]
  set repeaters {}
  foreach gate $::trial_gates {
    lassign $gate name master pins
    if {$master eq "sg13g2_sdfrbpq_1"} {
      continue
    }
    set label [dict get $pins [output_pin $master]]
    set points [mapping_net_points $label]
    set run [expr {[llength $points] < 2 ? 0.0 : [net_span $points]}]
    set count [expr {int($run / $repeater_spacing)}]
    if {$count > 0} {
      dict set repeaters $label $count
      puts [format "Net %s runs %.0f um: %d repeaters" $label $run $count]
    }
  }
  set gates [trial_netlist $repeaters]
  set place [map_gates $gates $spares $place]
  foreach gate $gates {
    lassign [dict get $spares [dict get $place [lindex $gate 0]]] island role master inst x y
    puts [format "  %-20s on %-20s island %s at (%.1f, %.1f) um" [lindex $gate 0] [$inst getName] $island \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
}

# Connect the mapped spares, with their hold from repair lifted meanwhile
set used [lmap gate $gates {lindex [dict get $spares [dict get $place [lindex $gate 0]]] 3}]
foreach inst $used {
  $inst setDoNotTouch 0
}
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
set changed_names [connect_gates $gates $place $spares]
set changed {}
foreach name $changed_names {
  dict set changed $name 1
}

# Turn the gate on, by one of three ways that TRIAL_ENABLE names. The way
# tie moves the gate's GATE pin onto the net of the high tie placed beside
# it, which also holds the hold flop's reset off, and gate moves it onto
# the nearest island tie-high with room for a load, where no tie stands
# beside the gate. The old way, hold, moves the hold flop's D from its low
# tie to its high tie instead. The flop's output is unknown until the
# first edge of clk_core after power-up, so the gate stays shut for that
# edge, and the changed netlist could not be proved equal to its RTL.
set band_gate [$block findInst spare_clock_gate_$band]
set hold_flop [$block findInst spare_clock_hold_$band]
set high_tie [$block findInst spare_clock_high_$band]
if {$band_gate eq "NULL" || $hold_flop eq "NULL" || $high_tie eq "NULL"} {
  error "no clock gate spare_clock_gate_$band with its hold flop spare_clock_hold_$band and high tie\
    spare_clock_high_$band"
}
if {[[$high_tie getMaster] getName] ne "sg13g2_tiehi"} {
  error "spare_clock_high_$band is a [[$high_tie getMaster] getName], not a high tie"
}
set to_net [[$high_tie findITerm L_HI] getNet]
if {$to_net eq "NULL" || [[$hold_flop findITerm RESET_B] getNet] ne $to_net} {
  error "spare_clock_high_$band does not hold the reset of spare_clock_hold_$band"
}
if {$::env(TRIAL_ENABLE) eq "tie"} {
  set moved_pin [$band_gate findITerm GATE]
  lassign [cell_center $band_gate] gate_x gate_y
  lassign [cell_center $high_tie] tie_x tie_y
  set distance [expr {(abs($tie_x - $gate_x) + abs($tie_y - $gate_y)) / double($::dbu)}]
  puts [format "spare_clock_high_%s lies %.1f um from spare_clock_gate_%s" $band $distance $band]

  # Stop where the tie is not beside the gate, since the new wire would
  # then cross the core
  set tie_reach 30.0
  if {$distance > $tie_reach} {
    error [format "spare_clock_high_%s lies %.1f um from its gate, over %.0f um: use TRIAL_ENABLE=gate" $band \
      $distance $tie_reach]
  }
  set held_cells [list $band_gate $high_tie]
} elseif {$::env(TRIAL_ENABLE) eq "gate"} {
  set moved_pin [$band_gate findITerm GATE]
  lassign [cell_center $band_gate] gate_x gate_y
  set to_net ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_tiehi_\d+$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [net_load_count $net] >= 8} {
      continue
    }
    lassign [cell_center $inst] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$to_net eq "" || $distance < $to_distance} {
      set to_net $net
      set to_distance $distance
    }
  }
  if {$to_net eq ""} {
    error "no island tie-high has room for the GATE pin of spare_clock_gate_$band"
  }
  puts [format "The nearest island tie-high with room, on %s, lies %.0f um from spare_clock_gate_%s" \
    [$to_net getName] [expr {$to_distance / double($::dbu)}] $band]
  set held_cells [list $band_gate]
} elseif {$::env(TRIAL_ENABLE) eq "hold"} {
  set moved_pin [$hold_flop findITerm D]
  if {[tie_kind $moved_pin] ne "low"} {
    error "spare_clock_hold_$band/D sits on [[$moved_pin getNet] getName], not on a low tie"
  }
  set held_cells [list $hold_flop $high_tie]
} else {
  error "TRIAL_ENABLE is $::env(TRIAL_ENABLE), not tie, gate or hold"
}
set from_net [$moved_pin getNet]
if {$from_net eq "NULL"} {
  error "[[$moved_pin getInst] getName]/[[$moved_pin getMTerm] getName] is on no net"
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net [list $from_net $to_net] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
$moved_pin disconnect
$moved_pin connect $to_net
dict set changed [$from_net getName] 1
dict set changed [$to_net getName] 1
puts "Gate $band turned on: [[$moved_pin getInst] getName]/[[$moved_pin getMTerm] getName] moved from\
  [$from_net getName] to [$to_net getName]"

# Route again the tie nets that run over a used output
foreach gate $gates {
  set spare [dict get $place [lindex $gate 0]]
  if {[dict exists $::spare_output_ties $spare]} {
    foreach name [dict get $::spare_output_ties $spare] {
      dict set changed $name 1
    }
  }
}
puts "Connected [llength $gates] gates, [dict size $changed] nets changed ([elapsed])"

# Free the ways into the pins that the change connects
set keepouts [remove_keepouts $changed]

# Route a set of changed nets: free their wires, route the whole changed
# design globally and stop on any edge over the reserve, then route them in
# detail with every other net held
proc route_changed {changed label} {
  set block [ord::get_db_block]
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
      error "[$net getName] is a clock or supply net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set over [route_globally $changed [file join $::env(REPORTS_DIR) ${label}_congestion.rpt]]
  if {$over > 0} {
    error "trial ECO: $over gcell edges over the reserve in the global route"
  }
  puts "Global route done ([elapsed])"
  set violations [route_alone $changed [file join $::env(REPORTS_DIR) ${label}_drc.rpt]]
  if {$violations > 0} {
    error "trial ECO: $violations violations left by the detailed route"
  }
  puts "Detailed route of [dict size $changed] nets done ([elapsed])"
}
route_changed $changed trial

# Extract the wires and time the change at both corners
source [file join $::flow_dir cut_resistance.tcl]
source [file join $::flow_dir scale_spef.tcl]
proc read_routed_parasitics {name} {
  set nominal [file join $::env(OBJECTS_DIR) $name.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner factor} $::env(SPEF_SCALES) {
    set spef [file join $::env(OBJECTS_DIR) ${name}_$corner.spef]
    scale_spef $nominal $spef $factor
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics trial_route
set instances {}
foreach gate $gates {
  dict set instances [lindex $gate 0] [[lindex [dict get $spares [dict get $place [lindex $gate 0]]] 3] getName]
}
set slacks [group_slacks [trial_groups $instances $band] $::env(CORNERS)]
print_slacks $slacks stdout trial_route

# Put a free spare buffer on a net, in front of the given loads, at the
# spare nearest a point, and no farther than a distance in um where one is
# given. Returns the spare and the nets that changed.
proc insert_spare_buffer {net loads point {reach ""}} {
  global spares taken
  set block [ord::get_db_block]
  set best ""
  dict for {spare entry} $spares {
    if {[lindex $entry 2] ne "sg13g2_buf_4" || [dict exists $taken $spare]} {
      continue
    }
    set distance [expr {abs([lindex $entry 4] - [lindex $point 0]) + abs([lindex $entry 5] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare buffer left for [$net getName]"
  }
  if {$reach ne "" && $best_distance > $reach * $::dbu} {
    error [format "trial ECO: the free spare buffer nearest the driver of %s lies %.0f um away, over %.0f um" \
      [$net getName] [expr {$best_distance / double($::dbu)}] $reach]
  }
  dict set taken $best 1
  set inst [lindex [dict get $spares $best] 3]
  $inst setDoNotTouch 0
  set changed [dict create [$net getName] 1]
  set output [odb::dbNet_create $block trial_repair_[dict size $taken]_[$inst getName]]
  [$inst findITerm X] connect $output
  dict set changed [$output getName] 1
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  set input [$inst findITerm A]
  if {[$input getNet] ne "NULL"} {
    dict set changed [[$input getNet] getName] 1
    $input disconnect
  }
  $input connect $net
  if {[dict exists $::spare_output_ties $best]} {
    foreach name [dict get $::spare_output_ties $best] {
      dict set changed $name 1
    }
  }
  puts "Spare buffer $best on [$net getName] before [llength $loads] loads"
  return [list $best $changed]
}

# Find the changed nets, tie nets aside, whose slowest pin is over an aim.
# Returns each net's name and slew.
proc slow_nets {changed aim} {
  set slow {}
  foreach name [lsort [dict keys $changed]] {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0 || [string match spare_*_low_* $name] || [string match spare_*_high_* $name]
        || [string match spare_clock_* $name]} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $aim} {
      lappend slow [list $name $worst]
    }
  }
  return $slow
}

# Repair the change's paths in metal only: a setup miss gets a spare buffer
# halfway along the longest new wire of its path, a hold miss a spare buffer
# beside its end, and a changed net whose slew is over the aim a spare
# buffer within 100 um of its driver, in front of the spare inputs on it,
# since a farther buffer leaves the driver its long wire. The aim is the
# flow's own: Liberty's 2.507 ns at the slow corner less SLEW_MARGIN.
# Each round is routed and extracted again.
set slew_aim [expr {2.507 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set setup_margin 0.0
set hold_margin $::env(ECO_HOLD_MARGIN)
set taken {}
foreach gate $gates {
  dict set taken [dict get $place [lindex $gate 0]] 1
}
set repairs {}
for {set round 1} {$round <= 3} {incr round} {
  set repair_changed {}
  foreach {group ends} [trial_groups $instances $band] {
    foreach corner $::env(CORNERS) {
      lassign [dict get $slacks $group $corner] setup hold
      if {$setup < $setup_margin} {
        set path [lindex [find_timing_paths -path_delay max -corner $corner {*}$ends -group_path_count 1] 0]
        set longest ""
        set longest_length 0
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set name [get_full_name [get_nets -of_objects $pin]]
          if {![dict exists $changed $name] || [get_property $pin direction] ne "input"} {
            continue
          }
          set wire [[$block findNet $name] getWire]
          set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
          if {$length > $longest_length} {
            set longest $name
            set longest_length $length
          }
        }
        if {$longest eq ""} {
          error "trial ECO: group $group misses setup at $corner by [expr {-$setup}] ns with no new wire to mend"
        }
        set net [$block findNet $longest]
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
          lassign [cell_center [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lassign [insert_spare_buffer $net $loads $point] spare nets
      } elseif {$hold < $hold_margin} {
        set path [lindex [find_timing_paths -path_delay min -corner $corner {*}$ends -group_path_count 1] 0]
        set end [get_property $path endpoint]
        set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
        if {[string match spare_clock_* [$inst getName]]} {
          error "trial ECO: group $group misses hold at $corner by [expr {-$hold}] ns at the band gate"
        }
        set iterm [$inst findITerm [get_property $end lib_pin_name]]
        lassign [insert_spare_buffer [$iterm getNet] [list $iterm] [cell_center $inst]] spare nets
      } else {
        continue
      }
      lappend repairs [list $group $corner $spare]
      set repair_changed [dict merge $repair_changed $nets]
      set changed [dict merge $changed $nets]
      break
    }
  }
  foreach item [slow_nets $changed $slew_aim] {
    lassign $item name slew
    set net [$block findNet $name]
    if {[dict exists $repair_changed $name]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ([string match trial_* $name] || [string match spare_* [[$iterm getInst] getName]])} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      error "trial ECO: net $name sees [format %.3f $slew] ns with no driver or no spare load to move"
    }
    puts [format "Net %s sees %.3f ns, over the %.3f ns aim" $name $slew $slew_aim]
    lassign [insert_spare_buffer $net $loads [cell_center $driver] 100] spare nets
    lappend repairs [list "slew of $name" slow $spare]
    set repair_changed [dict merge $repair_changed $nets]
    set changed [dict merge $changed $nets]
  }
  if {[dict size $repair_changed] == 0} {
    break
  }
  set keepouts [concat $keepouts [remove_keepouts $repair_changed]]
  route_changed $repair_changed trial_repair_$round
  read_routed_parasitics trial_repair_$round
  set slacks [group_slacks [trial_groups $instances $band] $::env(CORNERS)]
  print_slacks $slacks stdout trial_repair_$round
}
dict for {group corners} $slacks {
  dict for {corner pair} $corners {
    lassign $pair setup hold
    if {$setup < $setup_margin || $hold < $hold_margin} {
      error "trial ECO: group $group at $corner left at setup $setup, hold $hold ns after repair"
    }
  }
}
set slow [slow_nets $changed $slew_aim]
if {[llength $slow] > 0} {
  error "trial ECO: [llength $slow] changed nets left over the slew aim after repair: [lrange $slow 0 4]"
}
puts "Repairs: [expr {[llength $repairs] == 0 ? "none needed" : $repairs}]"

# Report slew, capacitance and fanout misses of the whole design
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Check the antenna rules on the changed nets
set antennas [check_antennas]
if {$antennas > 0} {
  error "trial ECO: $antennas antenna violations"
}

# Put the spares' hold from repair back
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach repair $repairs {
  [lindex [dict get $spares [lindex $repair 2]] 3] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cell_count} {
  error "the cell count changed from $cell_count to [llength [$block getInsts]]"
}

# Write the fill stage of the variant, the gates, the keep-outs removed and
# the nets routed. The constraints are the start's, since no clock pin moved.
log_cmd write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file rootname $::env(ECO_ODB)].sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
set channel [open [file join $::env(RESULTS_DIR) rerouted_nets.txt] w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open [file join $::env(RESULTS_DIR) removed_keepouts.txt] w]
puts $channel "# LAYER XMIN YMIN XMAX YMAX (database units) PIN"
foreach item $keepouts {
  puts $channel [join $item]
}
close $channel
set channel [open [file join $::env(RESULTS_DIR) spares_used.txt] w]
puts $channel "# gate CELL MASTER X Y ISLAND (um); enable GATE PIN FROM_NET TO_NET"
foreach gate $gates {
  set name [lindex $gate 0]
  lassign [dict get $spares [dict get $place $name]] island role master inst x y
  puts $channel [format "gate %-26s %-20s %-18s %8.2f %8.2f %s" $name [$inst getName] $master \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $island]
}
foreach repair $repairs {
  lassign [dict get $spares [lindex $repair 2]] island role master inst x y
  puts $channel [format "repair %-24s %-20s %-18s %8.2f %8.2f %s" [string map {" " _} [lindex $repair 0]] \
    [$inst getName] $master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $island]
}
puts $channel "enable $band [[$moved_pin getInst] getName]/[[$moved_pin getMTerm] getName] [$from_net getName] [$to_net getName]"
close $channel

# Record the longest rerouted net and the longest new one
foreach {kind pattern} {rerouted * new trial_*} {
  set longest ""
  set longest_length 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[string match $pattern $name] && $net ne "NULL" && [$net getWire] ne "NULL"
        && [[$net getWire] getLength] > $longest_length} {
      set longest $name
      set longest_length [[$net getWire] getLength]
    }
  }
  if {$longest ne ""} {
    puts [format "Longest %s net: %s, %.1f um" $kind $longest [expr {$longest_length / double($::dbu)}]]
  }
}
puts "Trial ECO: [llength $gates] spare cells in [llength [lsort -unique [lmap gate $gates {
  lindex [dict get $spares [dict get $place [lindex $gate 0]]] 0}]]] islands, gate $band on,\
  [dict size $changed] nets routed ([elapsed])"
