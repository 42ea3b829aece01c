# Spare pin ECO

# Clear a way out of each spare pin that the reach check found blocked.
# Another net's Metal2 over the pin's column is taken up, the column from
# the pin to one row beyond it is kept out on Metal2, the net is routed
# again round it, and the keep-out is lifted. The pin's own net and the
# ties on the cell's inputs keep their wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set space [$metal2 getSpacing]
set reach [[[lindex [$block getRows] 0] getSite] getHeight]

# Read the blocked pins from the check's log
set pins {}
set log [open $::env(SPARE_REACH_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {^\s+(\S+)/(\S+) \(\S+\) cannot be reached} $line -> inst_name pin_name]} {
    lappend pins [list $inst_name $pin_name]
  } elseif {[regexp {^SPARE-REACH FAIL (\d+) of} $line -> count]} {
    set failed $count
  }
}
close $log
if {![info exists failed]} {
  error "$::env(SPARE_REACH_LOG) holds no failed reach check"
}
if {$failed != [llength $pins]} {
  error "the reach check lists [llength $pins] of its $failed blocked pins"
}

# Tell whether two boxes overlap
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Collect the Metal2 boxes of a net's wire
proc metal2_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal2"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Find each pin's column and the nets in it
set keepouts {}
set moved {}
foreach item $pins {
  lassign $item inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  set ties {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend ties [[$other getNet] getName]
    }
  }

  # Span the pin's Metal1 and the row above it
  set transform [$inst getTransform]
  set x0 ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set rect [$geometry getBox]
      $transform apply $rect
      if {$x0 eq ""} {
        lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$rect xMin])}]
        set y0 [expr {min($y0, [$rect yMin])}]
        set x1 [expr {max($x1, [$rect xMax])}]
        set y1 [expr {max($y1, [$rect yMax])}]
      }
    }
  }
  set column [list [expr {$x0 - $space}] $y0 [expr {$x1 + $space}] [expr {$y1 + $reach}]]
  lappend keepouts $column
  puts "Spare pin $inst_name/$pin_name: keep-out on Metal2 over ($column)"

  # Take up the other nets that cross the column, unless one of their pins
  # lies in it
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name eq $own || $name in $ties} {
      continue
    }
    set crosses 0
    foreach box [metal2_boxes $net] {
      lassign $box bx0 by0 bx1 by1
      if {[overlaps [list [expr {$bx0 - $space}] [expr {$by0 - $space}] [expr {$bx1 + $space}] [expr {$by1 + $space}]] $column]} {
        set crosses 1
        break
      }
    }
    if {!$crosses} {
      continue
    }
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $column]
          && [[$other getInst] getName] ne $inst_name} {
        puts "  $name has a pin of [[$other getInst] getName] under the column and keeps its wires"
        set crosses 0
      }
    }
    if {$crosses} {
      dict set moved $name 1
    }
  }
}
puts "Nets to route again: [join [dict keys $moved] {, }]"
if {[dict size $moved] == 0} {
  error "no other net crosses the blocked pins' columns"
}

# Route them again round the keep-outs
global_route -start_incremental
set obstructions {}
foreach column $keepouts {
  lappend obstructions [odb::dbObstruction_create $block $metal2 {*}$column]
}
foreach name [dict keys $moved] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) spare_reach_eco_drc.rpt] -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

write_db $::env(ECO_ODB)
