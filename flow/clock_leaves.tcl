# Clock gates and their leaf buffers

set block [ord::get_db_block]
set ::dbu [$block getDefUnits]

# Read the constraints again, so that the tree builder aims at the clock
# slew limit of the current constraints
read_sdc $::env(LAYOUT_SDC_FILE)

# Clock wire capacitance of the platform in pF/um, 12% up for the slow
# corner's extraction at sign-off
set ::clock_wire_cap [expr {1.448e-4 * 1.12}]

# Largest load of a driver of strength X at a slew aim, from the slow
# corner's tables: sg13g2_buf_1 and sg13g2_slgcp_1 reach 160 ps at 23.4 fF
# from about 15 ps unloaded, and each size step doubles the load.
proc largest_load {strength aim} {
  return [expr {$strength * ($aim - 0.015) / 6.2}]
}

set ::leaf_aim $::env(CLOCK_LEAF_SLEW)
set ::inner_aim $::env(CLOCK_INNER_SLEW)

# Widest group of registers under one leaf buffer, in microns
set ::leaf_span 150

# Input capacitance in pF of each master that the tree drives
proc input_cap {master pin} {
  if {![dict exists $::input_caps $master/$pin]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    dict set ::input_caps $master/$pin [expr {$lib_pin eq "" ? 0.003 : [get_property $lib_pin capacitance]}]
  }
  return [dict get $::input_caps $master/$pin]
}
set ::input_caps {}

# Estimate the wire of a net from its driver and loads, as the half
# perimeter of their box stretched for the branches of a Steiner tree
proc wire_cap {x y points} {
  set xs [list $x]
  set ys [list $y]
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set count [llength $xs]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set stretch [expr {1.0 + 0.06 * max(0, $count - 3)}]
  return [expr {$half_perimeter * $stretch * $::clock_wire_cap}]
}

proc load_cap {x y points} {
  set pins 0.0
  foreach point $points {
    set pins [expr {$pins + [lindex $point 2]}]
  }
  return [expr {$pins + [wire_cap $x $y $points]}]
}

# Centroid of points, or the point nearest to it where the centroid falls
# on a memory, so that legalizing does not move a cell to the far side
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  foreach box $::memory_boxes {
    lassign $box left bottom right top
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      continue
    }
    set nearest [lindex $points 0]
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)
          < abs([lindex $nearest 0] - $x) + abs([lindex $nearest 1] - $y)} {
        set nearest $point
      }
    }
    return [lrange $nearest 0 1]
  }
  return [list $x $y]
}

# Smallest buffer that drives a load within an aim
set ::buffer_sizes {1 sg13g2_buf_1 2 sg13g2_buf_2 4 sg13g2_buf_4 8 sg13g2_buf_8 16 sg13g2_buf_16}
proc buffer_for {load aim} {
  foreach {strength master} $::buffer_sizes {
    if {$load <= [largest_load $strength $aim]} {
      return $master
    }
  }
  return sg13g2_buf_16
}

# Split points into groups of at most size, halving along the longer side
# of their box each time. A group wider than the span splits again at its
# widest gap, so that one far register gets a buffer of its own.
proc split_groups {points size {span 0}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]

  # Split first at a memory that lies between the points, since a wire
  # round it costs more than a group of its own
  foreach box $::memory_boxes {
    lassign $box left bottom right top
    if {[tcl::mathfunc::max {*}$xs] < $left || [tcl::mathfunc::min {*}$xs] > $right
        || [tcl::mathfunc::min {*}$ys] > $bottom || [tcl::mathfunc::max {*}$ys] < $top} {
      continue
    }
    set middle [expr {($bottom + $top) / 2.0}]
    set below {}
    set above {}
    foreach point $points {
      if {[lindex $point 1] < $middle} {
        lappend below $point
      } else {
        lappend above $point
      }
    }
    return [concat [split_groups $below $size $span] [split_groups $above $size $span]]
  }

  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  if {$groups <= 1} {
    if {$span == 0 || $count < 2 || max($width, $height) <= $span} {
      return [list $points]
    }
    set widest 0
    set gap 0.0
    for {set i 1} {$i < $count} {incr i} {
      set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set widest $i
      }
    }
    return [concat [split_groups [lrange $sorted 0 [expr {$widest - 1}]] $size $span] \
      [split_groups [lrange $sorted $widest end] $size $span]]
  }
  set first_groups [expr {$groups / 2}]
  set first_count [expr {int(ceil(double($count) * $first_groups / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first_count - 1}]] $size $span] \
    [split_groups [lrange $sorted $first_count end] $size $span]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set master [[$iterm getInst] getMaster]
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
    [input_cap [$master getName] [[$iterm getMTerm] getName]] \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Insert a buffer of the given master at a point to drive a group of pins,
# and return the point of its input
proc insert_level_buffer {master x y group name} {
  set pins [get_pins [lmap point $group {lindex $point 3}]]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set buffer_name [$buffer getName]
  lappend ::clock_leaf_buffers $buffer_name
  return [list $x $y [input_cap $master A] "$buffer_name/A"]
}

# Build the tree under one clock gate: registers in groups of at most eight
# under leaf buffers at their centroids, and inner levels likewise until
# eight or fewer loads are left, since the fanout limit of the kit's Liberty
# binds clock nets too. The gate drives these loads itself where its weak
# output meets the slew aim, else through one buffer beside it.
proc build_under_gate {gate index} {
  set net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_point $iterm]
    }
  }
  set register_count [llength $points]
  if {$register_count == 0} {
    return 0
  }

  # Place the gate at the centroid of its registers
  lassign [centroid $points] gate_x gate_y
  $gate setLocation [expr {round($gate_x * $::dbu)}] [expr {round($gate_y * $::dbu)}]
  $gate setPlacementStatus PLACED

  # Add levels of buffers from the registers up
  set levels 0
  set aim $::leaf_aim
  while {1} {
    set next {}
    set number 0
    foreach group [split_groups $points 8 [expr {$levels == 0 ? $::leaf_span : 0}]] {
      lassign [centroid $group] x y
      set master [buffer_for [load_cap $x $y $group] $aim]
      lappend next [insert_level_buffer $master $x $y $group clock_level${levels}_gate${index}_${number}_]
      incr number
    }
    set points $next
    set aim $::inner_aim
    incr levels
    if {[llength $points] <= 8} {
      break
    }
  }

  # Drive the top level from a buffer beside the gate where the gate alone
  # is too weak. Inner buffers move halfway toward it first, so that the
  # wire of one driver does not span the whole group.
  set load [load_cap $gate_x $gate_y $points]
  if {$load > [largest_load 1 $::inner_aim]} {
    if {$levels > 1} {
      set moved {}
      foreach point $points {
        lassign $point x y cap pin
        set x [expr {($x + $gate_x) / 2.0}]
        set y [expr {($y + $gate_y) / 2.0}]
        set buffer [[ord::get_db_block] findInst [file dirname $pin]]
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        lappend moved [list $x $y $cap $pin]
      }
      set points $moved
      set load [load_cap $gate_x $gate_y $points]
    }
    insert_level_buffer [buffer_for $load $::inner_aim] $gate_x $gate_y $points clock_level${levels}_gate${index}_0_
    incr levels
  }
  puts [format "  %s: %d registers, %d levels" [$gate getName] $register_count $levels]
  return $levels
}

# Outlines of the memories in microns
set ::memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::memory_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($::dbu)}}]
  }
}

# Build the leaves of every clock gate
set ::clock_leaf_buffers {}
set level_counts {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set levels [build_under_gate $inst $index]
  dict incr level_counts $levels
  incr index
}
puts "Clock gates by buffer levels under them: $level_counts"

# Give the spare flops on the ungated clock levels of their own in the same
# way. Left to the tree builder, its clusters of eight joined flops of
# islands 300 um apart and memories, and a lane 2 TCG memory clock pin saw
# 204 ps. It now sees a few buffers in their place. Spare flops behind a
# clock gate of their own got their levels with the gates above.
set points {}
set clock_net [$block findNet clk_core]
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend points [pin_point [$inst findITerm CLK]]
  }
}
set spare_flops [llength $points]
set levels 0
set aim $::leaf_aim
while {[llength $points] > 8} {
  set next {}
  set number 0
  foreach group [split_groups $points 8 [expr {$levels == 0 ? $::leaf_span : 0}]] {
    lassign [centroid $group] x y
    set master [buffer_for [load_cap $x $y $group] $aim]
    lappend next [insert_level_buffer $master $x $y $group clock_level${levels}_spare_${number}_]
    incr number
  }
  set points $next
  set aim $::inner_aim
  incr levels
}
puts "Spare flops: $spare_flops under $levels levels, [llength $points] buffers left to the tree builder"
puts "Leaf buffers under the clock gates: [llength $::clock_leaf_buffers]"

# Keep timing repair off the leaves, then legalize gates and buffers
set_dont_touch $::clock_leaf_buffers
detailed_placement
