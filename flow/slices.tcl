# Bit-slice placement

# Take the lane geometry of the part that BANDS_SCRIPT names, else this one's
source [expr {[info exists ::env(BANDS_SCRIPT)] ? $::env(BANDS_SCRIPT) : [file join [file dirname [info script]] bands.tcl]}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bands [lane_bands]
set halo [expr {round(10.0 * $dbu)}]
set capture_reach [expr {round(30.0 * $dbu)}]

# Tell scan flops from other cells
proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# List the cells that a net feeds, with the pin that each one takes it on
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# List the nets that a cell drives
proc cell_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Tell logic from flops, clock gates and memories
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "BLOCK" && [$master findMTerm SCD] eq "NULL"
    && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"}]
}

# Count register stages from the beamformer inputs. A gate reached at
# stage k leads only to flops of stage k + 1 or less, so each gate is
# walked once.
set stage_of {}
set visited {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match bf_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
set stage 0
while {[llength $frontier] > 0} {
  set reached {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach {inst pin} [net_loads $net] {
      if {[is_flop $inst]} {
        if {$pin eq "D" && ![dict exists $stage_of $inst]} {
          dict set stage_of $inst $stage
          lappend reached $inst
        }
      } elseif {[is_logic $inst] && ![dict exists $visited $inst]} {
        dict set visited $inst 1
        lappend frontier {*}[cell_outputs $inst]
      }
    }
  }
  foreach inst $reached {
    lappend frontier [[$inst findITerm Q] getNet]
  }
  incr stage
}

# Find the read-capture registers within three gates of each A_DOUT pin
set capture_of {}
set role_of {}
dict for {lane band} $bands {
  dict for {role memory} [dict get $band memories] {
    dict set role_of [$memory getName] $role
    foreach iterm [$memory getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
      set nets [list [$iterm getNet]]
      for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
          foreach {inst name} [net_loads $net] {
            if {[is_flop $inst] && $name eq "D"} {
              dict lappend capture_of $inst [list $memory {*}$pin]
            } elseif {[is_logic $inst]} {
              lappend next {*}[cell_outputs $inst]
            }
          }
        }
        set nets $next
      }
    }
  }
}

# Widen capture to the whole register, so that an accumulator's low bits
# go with the bits that load from the memory
proc register_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name {} name
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}
set capture_registers {}
dict for {inst pins} $capture_of {
  dict set capture_registers [lindex [register_of $inst] 0] [lindex $pins 0 0]
}

# Collect the slice registers of each lane, and the capture registers
set slice_registers {}
set captures {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.(u_tcg|u_hilbert|u_envelope|u_gate_unit)\.} $name -> lane unit]} {
    continue
  }
  lassign [register_of $inst] base bit
  if {[dict exists $capture_registers $base]} {
    if {![dict exists $capture_of $inst]} {
      dict set capture_of $inst [list [list [dict get $capture_registers $base]]]
    }
    lappend captures $inst
    continue
  }
  if {$unit eq "u_gate_unit"} {
    continue
  }
  set span [expr {$unit eq "u_tcg" ? "west" : "middle"}]
  dict lappend slice_registers [list $lane $span $base] [list $bit $inst]
}

# Give bit b of a W-bit register slice floor(16b/W), and the register the
# earliest stage of its bits. Registers of one stage share a column.
set levels {}
dict for {key bits} $slice_registers {
  lassign $key lane span
  set width [expr {[lindex [lsort -integer -decreasing [lmap pair $bits {lindex $pair 0}]] 0] + 1}]
  set level ""
  foreach pair $bits {
    set inst [lindex $pair 1]
    if {[dict exists $stage_of $inst] && ($level eq "" || [dict get $stage_of $inst] < $level)} {
      set level [dict get $stage_of $inst]
    }
  }
  if {$level eq ""} {
    set level 0
  }
  foreach pair $bits {
    dict lappend levels [list $lane $span $level] [list [expr {16 * [lindex $pair 0] / $width}] [lindex $pair 1]]
  }
}

# Read the row orientation at each height
set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Note the cells that stand already, the spare islands, so that the slice
# and capture registers step round them
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc is_taken {y left right} {
  if {![dict exists $::taken $y]} {
    return 0
  }
  foreach span [dict get $::taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# Put a cell at the free place of its row nearest to x
proc put_cell {inst x y} {
  upvar orients orients site_width site_width
  set width [[$inst getMaster] getWidth]
  for {set shift 0} {1} {incr shift} {
    set left [expr {$x + $shift * $site_width}]
    if {![is_taken $y $left [expr {$left + $width}]]} {
      break
    }
    set left [expr {$x - $shift * $site_width}]
    if {![is_taken $y $left [expr {$left + $width}]]} {
      break
    }
  }
  dict lappend ::taken $y [list $left [expr {$left + $width}]]
  $inst setOrient [dict get $orients $y]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
}

set flop_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $::env(SLICE_REPORT) w]
puts $report "# slice lane instance slice first_row_y rows_per_slice"
puts $report "# capture lane instance pin_x pin_y memory"

# Place each stage as a column of its lane, slices from the south and
# stages from west to east, with room for the logic between columns
set spans {}
foreach key [lsort -dictionary [dict keys $levels]] {
  lassign $key lane span
  dict lappend spans [list $lane $span] [dict get $levels $key]
}
dict for {lane_span stages} $spans {
  lassign $lane_span lane span
  set band [dict get $bands $lane]
  set rows_per_slice [dict get $band rows_per_slice]
  set tcg_right [dict get $band west_right]
  set gate_left [lindex [dict get $band gate_box] 0]
  if {$span eq "west"} {
    set span_left [dict get $band left]
    set span_right [expr {$tcg_right + $halo}]
  } else {
    set span_left [expr {$tcg_right + $halo}]
    set span_right [expr {$gate_left - $halo}]
  }

  # Size each stage's column by the most flops that one slice holds
  set columns {}
  set used 0
  foreach flops $stages {
    set per_slice {}
    foreach pair [lsort -integer -index 0 $flops] {
      dict lappend per_slice {*}$pair
    }
    set deepest 1
    dict for {slice insts} $per_slice {
      set deepest [expr {max($deepest, ([llength $insts] + $rows_per_slice - 1) / $rows_per_slice)}]
    }
    lappend columns [list $deepest $per_slice]
    incr used [expr {$deepest * $flop_width}]
  }
  set gap [expr {(($span_right - $span_left) - $used) / [llength $columns]}]
  if {$gap < $flop_width / 2} {
    error "lane $lane $span slices need [expr {$used / $dbu}] um of [expr {($span_right - $span_left) / $dbu}] um"
  }

  set x [expr {$span_left + $gap / 2}]
  foreach column $columns {
    lassign $column deepest per_slice
    set x [expr {$span_left + ($x - $span_left) / $site_width * $site_width}]
    dict for {slice insts} $per_slice {
      set index 0
      set slice_bottom [expr {[dict get $band bottom] + $slice * $rows_per_slice * $row_height}]
      foreach inst $insts {
        set y [expr {$slice_bottom + ($index % $rows_per_slice) * $row_height}]
        put_cell $inst [expr {$x + ($index / $rows_per_slice) * $flop_width}] $y
        puts $report "slice $lane [$inst getName] $slice $slice_bottom $rows_per_slice"
        incr index
      }
    }
    set x [expr {$x + $deepest * $flop_width + $gap}]
  }
}

# Pack the capture registers into the rows under their memory, each as
# near its A_DOUT pin as the rows allow. Rows down to twice the 30 um
# reach are searched, and the figure counts those that end up beyond it.
proc capture_target {inst} {
  upvar capture_of capture_of
  set pins [dict get $capture_of $inst]
  set memory [lindex $pins 0 0]
  set sum 0
  set count 0
  foreach pin $pins {
    if {[llength $pin] == 3} {
      incr sum [lindex $pin 1]
      incr count
    }
  }
  set box [$memory getBBox]
  if {$count == 0} {
    return [list $memory [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
  return [list $memory [expr {$sum / $count}] [$box yMin]]
}
# A place costs its shift along the row plus its depth, or where the
# settings ask for it (CAPTURE_BY_DISTANCE = 1) its straight distance, on
# the site grid and among the sites that rows and hard blockages leave.
# Along the 512x64's pin edge, five registers a bit against one pin every
# 11.24 um then form a column under each pin instead of a wide row.
set by_distance [expr {[info exists ::env(CAPTURE_BY_DISTANCE)] && $::env(CAPTURE_BY_DISTANCE)}]
proc capture_cost {shift row} {
  upvar site_width site_width row_height row_height by_distance by_distance
  if {$by_distance} {
    return [expr {hypot($shift * $site_width, $row * $row_height)}]
  }
  return [expr {$shift * $site_width + $row * $row_height}]
}

# Mark the sites of one row that a cell may take
proc usable_sites {y left sites} {
  upvar site_width site_width row_height row_height
  set block [ord::get_db_block]
  set usable [lrepeat $sites 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y} {
      continue
    }
    set first [expr {max(0, ([$box xMin] - $left + $site_width - 1) / $site_width)}]
    set last [expr {min($sites, ([$box xMax] - $left) / $site_width)}]
    for {set site $first} {$site < $last} {incr site} {
      lset usable $site 1
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box yMin] >= $y + $row_height || [$box yMax] <= $y} {
      continue
    }
    set first [expr {max(0, ([$box xMin] - $left) / $site_width)}]
    set last [expr {min($sites, ([$box xMax] - $left + $site_width - 1) / $site_width)}]
    for {set site $first} {$site < $last} {incr site} {
      lset usable $site 0
    }
  }
  return $usable
}
set by_memory {}
foreach inst $captures {
  lassign [capture_target $inst] memory x y
  dict lappend by_memory $memory [list $inst $x $y]
}
dict for {memory entries} $by_memory {
  set box [$memory getBBox]
  set core [$block getCoreArea]
  set left [expr {max([$box xMin] - $halo, [$core xMin])}]
  if {$by_distance} {
    set left [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
  set right [expr {min([$box xMax] + $halo, [$core xMax])}]
  set sites [expr {($right - $left) / $site_width}]
  set edge [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_height * $row_height}]
  set depth [expr {2 * $capture_reach / $row_height}]
  set free {}
  for {set row 0} {$row < $depth} {incr row} {
    if {$by_distance} {
      lappend free [usable_sites [expr {$edge - ($row + 1) * $row_height}] $left $sites]
    } else {
      lappend free [lrepeat $sites 1]
    }
  }
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry inst target_x target_y
    set width [expr {[[$inst getMaster] getWidth] / $site_width + 1}]
    set goal [expr {($target_x - $left) / $site_width - $width / 2}]
    set best ""
    for {set row 0} {$row < $depth} {incr row} {
      set line [lindex $free $row]
      for {set shift 0} {$best eq "" || [capture_cost $shift $row] < [lindex $best 0]} {incr shift} {
        if {$shift > $sites} {
          break
        }
        foreach start [list [expr {$goal - $shift}] [expr {$goal + $shift}]] {
          if {$start >= 0 && $start + $width <= $sites
              && [lsearch -exact [lrange $line $start [expr {$start + $width - 1}]] 0] < 0} {
            set best [list [capture_cost $shift $row] $row $start]
            break
          }
        }
      }
    }
    if {$best eq ""} {
      error "no room for capture register [$inst getName] under [$memory getName]"
    }
    lassign $best cost row start
    lset free $row [lreplace [lindex $free $row] $start [expr {$start + $width - 1}] {*}[lrepeat $width 0]]
    set y [expr {$edge - ($row + 1) * $row_height}]
    put_cell $inst [expr {$left + ($start + 1) * $site_width}] $y
    regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane
    set role [dict get $role_of [$memory getName]]
    puts $report "capture $lane [$inst getName] $target_x $target_y $role"
  }
}
close $report
puts "Placed [llength [dict keys $slice_registers]] slice registers and [llength $captures] capture flops"
