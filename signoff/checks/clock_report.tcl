# Clock tree report at one corner and mode

proc fail {message} {
  puts "CLOCK-REPORT FAIL $message"
  exit 1
}

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_CORNER CLOCK_LIBERTY CLOCK_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set mode [file rootname [file tail $::env(CLOCK_SDC)]]
foreach path [concat $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_LIBERTY) $::env(CLOCK_RC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Load the design with this corner's views alone
puts "Loading $::env(CLOCK_ODB) at the $corner corner in $mode mode"
foreach path $::env(CLOCK_LIBERTY) {
  read_liberty $path
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    fail "cannot read $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Release 1.2 figures at the slow corner, for comparison
set reference_latest 1.90
set reference_port_skew [dict create func 0.141 shift 0.213]

# Read the late arrival of the rising edge at a clock pin
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flip-flops whose clock this mode stops on purpose, from CLOCK_STOPPED
# items of the form MODE:PATTERN
set stopped_patterns {}
if {[info exists ::env(CLOCK_STOPPED)]} {
  foreach item $::env(CLOCK_STOPPED) {
    lassign [split $item :] item_mode pattern
    if {$item_mode eq $mode} {
      lappend stopped_patterns $pattern
    }
  }
}
proc stopped {name} {
  foreach pattern $::stopped_patterns {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return 1
    }
  }
  return 0
}

# Skew and insertion delay over the flops of each clock
set lane_arrivals {}
set clocked {}
set clock_means {}
foreach clock {clk_core ring_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the constraints define no clock $clock"
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[string match RM_* [get_property $instance ref_name]] || [stopped [get_full_name $instance]]} {
      continue
    }
    set value [arrival $pin]
    dict set clocked [get_full_name $instance] [list $clock $value]
    lappend arrivals $value
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} [get_full_name $instance] -> lane] && $clock eq "clk_core"} {
      dict lappend lane_arrivals $lane $value
    }
  }
  if {[llength $arrivals] == 0} {
    fail "clock $clock reaches no flop"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  dict set clock_means $clock [mean $arrivals]
  puts [format "%s at %s: %d flops, arrivals %.3f to %.3f ns" $clock $corner [llength $arrivals] $earliest $latest]
  puts [format "FIGURE %s_%s_skew_ns %.3f" $clock $corner [expr {$latest - $earliest}]]
  puts [format "FIGURE %s_%s_insertion_mean_ns %.3f" $clock $corner [mean $arrivals]]
  puts [format "FIGURE %s_%s_insertion_max_ns %.3f" $clock $corner $latest]
}

# Every flop must be on one of the two clocks, but those stopped in this
# mode, which must have none
set stopped_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  if {[string match RM_* [get_property $instance ref_name]]} {
    continue
  }
  if {[stopped $name]} {
    if {[dict exists $clocked $name]} {
      fail "[get_full_name $pin] is clocked in $mode mode, where its clock must be stopped"
    }
    incr stopped_flops
  } elseif {![dict exists $clocked $name]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
}
if {[llength $stopped_patterns] > 0} {
  if {$stopped_flops == 0} {
    fail "no flop matches the stopped clocks of $mode mode ([join $stopped_patterns {, }])"
  }
  puts "Flops with their clock stopped in $mode mode: $stopped_flops ([join $stopped_patterns {, }])"
  puts [format "FIGURE clock_stopped_flops_%s %d" $mode $stopped_flops]
}

# Latest arrival at a clk_core flop against release 1.2
set latest [tcl::mathfunc::max {*}[lmap {name entry} $clocked {lindex $entry 1}]]
puts [format "Latest clock arrival in %s mode at %s: %.3f ns (release 1.2: %.3f ns at the slow corner)" \
  $mode $corner $latest $reference_latest]
puts [format "FIGURE clock_latest_%s_%s_ns %.3f" $mode $corner $latest]

# Port skew: the registers that start or end a path at a port, against the
# mean arrival of their clock. The paths are taken from the timer, so that
# the mode's case analysis decides which registers face a port.
set port_registers {}
set count [llength [all_registers -edge_triggered -clock_pins]]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk_core]
set inputs [lsearch -all -inline -not -exact $inputs ring_clk]
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count $count \
    -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  if {[string first / $end] > 0} {
    dict set port_registers [file dirname $end] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $count \
    -endpoint_path_count 64 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] > 0} {
    dict set port_registers [file dirname $start] 1
  }
}
foreach clock {clk_core ring_clk} {
  set worst 0.0
  set worst_name ""
  set registers 0
  foreach name [dict keys $port_registers] {
    if {![dict exists $clocked $name] || [lindex [dict get $clocked $name] 0] ne $clock} {
      continue
    }
    incr registers
    set offset [expr {abs([lindex [dict get $clocked $name] 1] - [dict get $clock_means $clock])}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  if {$registers == 0} {
    fail "no $clock register faces a port in $mode mode"
  }
  set reference ""
  if {$clock eq "clk_core"} {
    set reference [format " (release 1.2: %.3f ns at the slow corner)" [dict get $reference_port_skew $mode]]
  }
  puts [format "Port skew of %s in %s mode at %s: %.3f ns at %s, %d port registers%s" \
    $clock $mode $corner $worst $worst_name $registers $reference]
  puts [format "FIGURE port_skew_%s_%s_%s_ns %.3f" $clock $mode $corner $worst]
}

# Collect every pin of the clock tree, from each clock port through
# buffers, inverters, clock gates and muxes to the clock pins of the
# registers and memories
proc clock_tree_pins {} {
  set pins {}
  set seen {}
  set nets [get_nets -of_objects [get_ports {clk_core ring_clk}]]
  set ::tree_levels 0
  while {[llength $nets] > 0} {
    incr ::tree_levels
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(sg13g2_(s?df|dl)|RM_)} [get_property $cell ref_name]]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net] > 0} {
            lappend next $output_net
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Slew at every pin of the clock tree. Every pin is held to the 200 ps
# clock-path limit of the constraints, and the clock pins of registers and
# memories to 150 ps besides. Sign-off holds those to 150 ps at the typical
# corner only.
set tree_limit 0.200
set sink_limit 0.150
set tree_pins [clock_tree_pins]
set register_pins [llength [all_registers -clock_pins]]
if {[llength $tree_pins] < $register_pins} {
  fail "the clock tree reaches [llength $tree_pins] pins, fewer than the $register_pins register clock pins"
}
set worst {sink 0.0 gate 0.0 buffer 0.0}
set worst_pin {sink "" gate "" buffer ""}
set slow_pins 0
set buffers {}
foreach pin $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^(sg13g2_(s?df|dl)|RM_)} $master]} {
    set kind sink
    set limit $sink_limit
  } elseif {[string match sg13g2_*lgcp_* $master]} {
    set kind gate
    set limit $tree_limit
  } else {
    set kind buffer
    set limit $tree_limit
    dict set buffers [get_full_name $cell] $master
  }
  if {$slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
    dict set worst_pin $kind [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr slow_pins
    if {$slow_pins <= 10} {
      puts [format "  %s (%s): slew %.3f ns, limit %.3f ns" [get_full_name $pin] $master $slew $limit]
    }
  }
}

# Count the buffers and inverters of the tree by master
set by_master {}
dict for {name master} $buffers {
  dict incr by_master $master
}
puts "Clock tree pins at $corner in $mode mode: [llength $tree_pins], buffers and other cells: [dict size $buffers]"
puts "  by master: [lsort -stride 2 $by_master]"
puts [format "FIGURE clock_buffers %d" [dict size $buffers]]
puts "  cells from a clock port to the deepest register, clock gates included: [expr {$::tree_levels - 1}]"
puts [format "FIGURE clock_levels %d" [expr {$::tree_levels - 1}]]
foreach kind {sink gate buffer} {
  puts [format "  worst %s pin slew %.3f ns at %s" $kind [dict get $worst $kind] [dict get $worst_pin $kind]]
  puts [format "FIGURE clock_%s_slew_%s_%s_max_ns %.3f" $kind $mode $corner [dict get $worst $kind]]
}
if {$slow_pins > 0} {
  fail [format "%d clock tree pins over their slew limit (%.3f ns, %.3f ns at register and memory clock pins) at the %s corner in %s mode" \
    $slow_pins $tree_limit $sink_limit $corner $mode]
}

# Each memory's clock against the mean of its lane's flops
set memories [get_cells -quiet -filter "ref_name =~ RM_*"]
if {[llength $memories] == 0} {
  fail "the design holds no memory"
}
set largest 0.0
foreach memory [lsort [lmap cell $memories {get_full_name $cell}]] {
  if {![regexp {^g_lane\\?\[(\d+)\\?\].*u_(\w+)_memory(_\w+)?} $memory -> lane role suffix]} {
    fail "memory $memory belongs to no lane"
  }
  append role $suffix
  if {![dict exists $lane_arrivals $lane]} {
    fail "lane $lane has no clk_core flops"
  }
  set pin [get_pins -quiet "$memory/A_CLK"]
  if {[llength $pin] != 1} {
    fail "memory $memory has no A_CLK pin"
  }
  set lane_mean [mean [dict get $lane_arrivals $lane]]
  set offset [expr {[arrival $pin] - $lane_mean}]
  set largest [expr {max($largest, abs($offset))}]
  puts [format "  %s: arrival %.3f ns, lane %s flops %.3f ns" $memory [arrival $pin] $lane $lane_mean]
  puts [format "FIGURE memory_offset_%s_lane%s_%s_ns %.3f" $corner $lane $role $offset]
}
puts [format "FIGURE memory_offset_%s_largest_ns %.3f" $corner $largest]
puts "CLOCK-REPORT PASS"
