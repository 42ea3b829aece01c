# Decoupling capacitors

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_count [llength $rows]

# Decap cells, widest first, with their capacitance in fF at the typical
# corner (small-signal, from the kit's transistor models at 1.2 V)
set decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set decap_masters {}
foreach {name capacitance} $decap_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no decap cell $name in the libraries"
  }
  lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}

# Reach of a hot cell along its row, in sites
set clock_reach [expr {round(10.0 * $dbu / $site_width)}]
set datapath_reach [expr {round(5.0 * $dbu / $site_width)}]

proc row_of {y} {
  upvar core core row_height row_height
  return [expr {($y - [$core yMin]) / $row_height}]
}

proc site_of {x} {
  upvar core core site_width site_width
  return [expr {($x - [$core xMin]) / $site_width}]
}

# Find the clock cells: every buffer, inverter and gate between a clock
# port and the clock pins of the flip-flops and latches
set clock_cells {}
set frontier {}
foreach port {clk_core ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock port $port"
  }
  lappend frontier [$bterm getNet]
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]
          || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      dict set clock_cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Mark the hot spans of each row: around the clock cells, on their row and
# the rows next to it, and along the TCG and Hilbert datapath cells
set hot {}
set datapath 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    set reach $clock_reach
    set row_span 1
  } elseif {[regexp {^g_lane\\?\[\d+\\?\]\.u_lane\.u_(tcg|hilbert)\.} $name]} {
    set reach $datapath_reach
    set row_span 0
    incr datapath
  } else {
    continue
  }
  set box [$inst getBBox]
  set row [row_of [$box yMin]]
  set left [expr {[site_of [$box xMin]] - $reach}]
  set right [expr {[site_of [$box xMax]] + $reach}]
  for {set other [expr {$row - $row_span}]} {$other <= $row + $row_span} {incr other} {
    if {$other >= 0 && $other < $row_count} {
      dict lappend hot $other [list $left $right]
    }
  }
}
puts "Hot spans from [dict size $clock_cells] clock cells and $datapath TCG and Hilbert cells"

# Note what each row already holds: cells, memories and hard blockages
set taken {}
proc take {box} {
  upvar taken taken core core row_height row_height site_width site_width row_count row_count
  set first [expr {max(0, ([$box yMin] - [$core yMin]) / $row_height)}]
  set last [expr {min($row_count - 1, ([$box yMax] - [$core yMin] - 1) / $row_height)}]
  set left [expr {([$box xMin] - [$core xMin]) / $site_width}]
  set right [expr {([$box xMax] - [$core xMin] + $site_width - 1) / $site_width}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend taken $row [list $left $right]
  }
}
foreach inst [$block getInsts] {
  take [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    take [$blockage getBBox]
  }
}

# Merge spans that touch or overlap
proc merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {[llength $merged] > 0 && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
    } else {
      lappend merged [list $left $right]
    }
  }
  return $merged
}

# Fill the middle half of each free stretch inside a hot span, so that the
# ends next to the logic stay free for the repair buffers of later steps
set placed 0
set capacitance 0.0
set area 0
set count {}
foreach row $rows {
  set box [$row getBBox]
  set index [row_of [$box yMin]]
  if {![dict exists $hot $index]} {
    continue
  }
  set row_left [site_of [$box xMin]]
  set row_right [site_of [$box xMax]]
  set busy [merge [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
  set free {}
  set cursor $row_left
  foreach span $busy {
    lassign $span left right
    if {$left > $cursor} {
      lappend free [list $cursor [expr {min($left, $row_right)}]]
    }
    set cursor [expr {max($cursor, $right)}]
  }
  if {$cursor < $row_right} {
    lappend free [list $cursor $row_right]
  }
  foreach span [merge [dict get $hot $index]] {
    lassign $span hot_left hot_right
    foreach stretch $free {
      lassign $stretch free_left free_right
      set left [expr {max($hot_left, $free_left)}]
      set right [expr {min($hot_right, $free_right)}]
      set length [expr {$right - $left}]
      set used [expr {$length / 2}]
      if {$used < 4} {
        continue
      }
      set site [expr {$left + ($length - $used) / 2}]
      set end [expr {$site + $used}]
      foreach entry $decap_masters {
        lassign $entry master width cell_capacitance
        while {$site + $width <= $end} {
          set inst [odb::dbInst_create $block $master decap_$placed]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {[$core xMin] + $site * $site_width}] [$box yMin]
          $inst setPlacementStatus FIRM
          incr placed
          dict incr count [$master getName]
          set capacitance [expr {$capacitance + $cell_capacitance}]
          set area [expr {$area + [$master getWidth] * [$master getHeight]}]
          incr site $width
        }
      }
    }
  }
}
global_connect
puts [format "Placed %d decap cells (%s), %.1f um2, %.1f pF at the typical corner" $placed \
  [join [lmap {name number} $count {format "%d %s" $number $name}] ", "] \
  [expr {$area / double($dbu) / $dbu}] [expr {$capacitance / 1000.0}]]
