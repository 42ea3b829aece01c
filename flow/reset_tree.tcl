# Reset and scan enable trees

# Build a buffer tree by location on every net that reaches many reset or
# scan enable pins. Left to repair, such a net became a chain of buffers
# that missed recovery by 8 ns. The trees are kept from later repair.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set fanout 8

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads across their longer side until each group fits, keeping
# every group but one full
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {$groups / 2 * $limit}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# Pick a buffer that can drive the span of its group
proc tree_buffer {xs ys} {
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDefUnits]
  if {$span < 150 * $dbu} {
    return sg13g2_buf_4
  } elseif {$span < 600 * $dbu} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

set trees 0
set tree_names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set loads {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B" || $pin eq "SCE"} {
        incr count
      }
      lappend loads [list $iterm {*}[pin_location $iterm]]
    }
  }
  if {$count < 64} {
    continue
  }
  set root [$net getName]
  set tree $trees
  set level 0
  set made 0

  # Add a level of buffers until the root drives one
  while {[llength $loads] > 1} {
    set next {}
    foreach group [split_loads $loads $fanout] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      set name "buffer_tree_${tree}_${level}_$made"
      set buffer [odb::dbInst_create $block [$db findMaster [tree_buffer $xs $ys]] $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree_names $name
      lappend next [list [$buffer findITerm A] $x $y]
      incr made
    }
    set loads $next
    incr level
  }
  puts "Buffer tree on $root: $count reset or enable pins, $made buffers in $level levels"
  incr trees
}
foreach name $tree_names {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets $name]
}
global_connect
puts "Built $trees buffer trees"
