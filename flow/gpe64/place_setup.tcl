# Placement setup of the 64-law part

set gpe64_dir [file dirname [info script]]
source [file join [file dirname $gpe64_dir] place_setup.tcl]

# Hold the cells that drive a memory's inputs under its pin edge while the
# design is placed. The three memories of a band wall off Metal1 to Metal4
# for 1,700 um, and the ring's request logic north of them pulled the last
# gates of memory A's enables in lane 0 over memory B, so that the path
# from bf_valid crossed the strip three times (-0.74 ns at placement).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set held {}
set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Move a cell that the first placement put north of a memory's pin edge to
# the row below that edge, at the pin that it serves
proc hold_under {cell box pin_x} {
  upvar held held core core row_height row_height site_width site_width orients orients
  if {[$cell isFixed] || [[$cell getMaster] findMTerm CLK] ne "NULL" || [dict exists $held [$cell getName]]} {
    return 0
  }
  lassign [$cell getLocation] x y
  if {$y < [$box yMin]} {
    return 0
  }
  set row [expr {([$box yMin] - [$core yMin]) / $row_height - 2}]
  set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + $row * $row_height}]
  $cell setOrient [dict get $orients $y]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  dict set held [$cell getName] 1
  return 1
}

# Take the driver of each input and the drivers of its inputs
proc drivers_of {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach driver [drivers_of [$iterm getNet]] {
      hold_under $driver $box $pin_x
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach second [drivers_of [$input getNet]] {
            hold_under $second $box $pin_x
          }
        }
      }
    }
  }
}
set channel [open $::env(MEMORY_DRIVERS) w]
foreach name [dict keys $held] {
  puts $channel $name
}
close $channel
puts "Held [dict size $held] memory input drivers under their memory's pin edge"
