# Clock tree report at one corner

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
foreach path [concat $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_LIBERTY) $::env(CLOCK_RC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Load the design with this corner's views alone
puts "Loading $::env(CLOCK_ODB) at the $corner corner"
foreach path $::env(CLOCK_LIBERTY) {
  read_liberty $path
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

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

# Skew and insertion delay over the flops of each clock
set lane_arrivals {}
set clocked {}
foreach clock {clk_core ring_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the constraints define no clock $clock"
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[string match RM_* [get_property $instance ref_name]]} {
      continue
    }
    set value [arrival $pin]
    dict set clocked [get_full_name $pin] $clock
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
  puts [format "%s at %s: %d flops, arrivals %.3f to %.3f ns" $clock $corner [llength $arrivals] $earliest $latest]
  puts [format "FIGURE %s_%s_skew_ns %.3f" $clock $corner [expr {$latest - $earliest}]]
  puts [format "FIGURE %s_%s_insertion_mean_ns %.3f" $clock $corner [mean $arrivals]]
  puts [format "FIGURE %s_%s_insertion_max_ns %.3f" $clock $corner $latest]
}

# Every flop must be on one of the two clocks
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match RM_* [get_property [get_property $pin instance] ref_name]]
      && ![dict exists $clocked [get_full_name $pin]]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
}

# Collect every input pin on the clock tree, from each clock port through
# buffers, inverters and clock gates to the clock pins of the registers and
# memories
proc clock_tree_pins {} {
  set pins {}
  set seen {}
  set nets [get_nets -of_objects [get_ports {clk_core ring_clk}]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        lappend pins $pin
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

# Slew at every pin of the clock tree. The clock pins of the registers,
# memories and clock gates are held to 150 ps at the slow and fast corners,
# the bound that sign-off holds at the typical corner. The inputs of the
# tree's buffers are only reported, since their slew sets no register's
# timing; they read up to 250 ps at the slow corner, within the cells'
# limits.
set slew_limit 0.150
set worst {sink 0.0 trunk 0.0}
set worst_pin {sink "" trunk ""}
set slow_pins 0
set tree_pins [clock_tree_pins]
set register_pins [llength [all_registers -clock_pins]]
if {[llength $tree_pins] < $register_pins} {
  fail "the clock tree reaches [llength $tree_pins] pins, fewer than the $register_pins register clock pins"
}
foreach pin $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[regexp {^(sg13g2_(s?df|dl|s?lgcp)|RM_)} $cell] ? "sink" : "trunk"}]
  if {$slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
    dict set worst_pin $kind [get_full_name $pin]
  }
  if {$kind eq "sink" && $slew > $slew_limit} {
    incr slow_pins
    if {$slow_pins <= 5} {
      puts [format "  %s: slew %.3f ns" [get_full_name $pin] $slew]
    }
  }
}
puts [format "Clock tree pins at %s: %d" $corner [llength $tree_pins]]
foreach kind {sink trunk} {
  puts [format "  worst %s slew %.3f ns at %s" $kind [dict get $worst $kind] [dict get $worst_pin $kind]]
  puts [format "FIGURE clock_%s_slew_%s_max_ns %.3f" $kind $corner [dict get $worst $kind]]
}
if {$slow_pins > 0} {
  fail [format "%d clock pins of registers, memories or clock gates see a slew over %.3f ns at the %s corner" \
    $slow_pins $slew_limit $corner]
}

# Each memory's clock against the mean of its lane's flops
set memories [get_cells -quiet -filter "ref_name =~ RM_*"]
if {[llength $memories] == 0} {
  fail "the design holds no memory"
}
set largest 0.0
foreach memory [lsort [lmap cell $memories {get_full_name $cell}]] {
  if {![regexp {^g_lane\\?\[(\d+)\\?\].*u_(\w+)_memory} $memory -> lane role]} {
    fail "memory $memory belongs to no lane"
  }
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
