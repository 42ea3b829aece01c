# Routing of changed nets alone

# Copy the shapes of a net's wire into a special wire of the net
proc copy_to_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  return $swire
}

# Set aside the wires of every regular net outside the changed ones.
# Returns net, wire and special wire of each, for restore_wires.
proc set_aside_wires {changed as_special} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      if {$as_special} {
        set swire [copy_to_special $net $wire]
      }
      $wire detach
    }
    if {$as_special} {
      $net setSpecial
    }
    lappend held $net $wire $swire
  }
  return $held
}

proc restore_wires {held} {
  foreach {net wire swire} $held {
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# Count the entries of a violation report
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Global route of the whole changed design, as the flow's last global
# route ran it, for the gcell edges over the reserve and the guides of the
# changed nets. The router skips every net that has a wire, and counts no
# detailed wire against a gcell's tracks, so every wire is set aside first.
# Detailed routing added a second set of Metal2 and Metal3 tracks, which
# halves the gcells, so those layers get their global route tracks back
# for the route. Returns the number of edges over the reserve.
proc route_globally {changed congestion} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grids {}
  foreach name {Metal2 Metal3} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set across {}
    set up {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend across [$grid getGridPatternX $i]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend up [$grid getGridPatternY $i]
    }
    dict set grids $name [list $across $up]
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX {*}[lindex $across 0]
    $grid addGridPatternY {*}[lindex $up 0]
  }
  set held [set_aside_wires $changed 0]

  # Clear the markers of any earlier route, which a clean route keeps
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $congestion
  global_route -congestion_iterations 100 -verbose -allow_congestion -congestion_report_file $congestion
  set category [$block findMarkerCategory "Global route"]
  set over [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]

  # Write the route's segments and geometry for the margin check
  source [file join $::flow_dir global_route_reports.tcl]

  # Put the wires and tracks back
  restore_wires $held
  dict for {name patterns} $grids {
    set layer [$tech findLayer $name]
    odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern [lindex $patterns 0] {
      $grid addGridPatternX {*}$pattern
    }
    foreach pattern [lindex $patterns 1] {
      $grid addGridPatternY {*}$pattern
    }
  }
  puts "Global route: $over gcell edges over the reserve"
  return $over
}

# Route the changed nets in detail with every other net held as built.
# The router moves the wires of regular nets beside its work, clock trunks
# included, whatever their wire type or dont_touch, so each other net
# becomes special for the route, with its shapes as special wires. Its
# wire is set aside meanwhile and goes back unchanged. Returns the count
# of violations left.
proc route_alone {changed drc_report} {
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set held [set_aside_wires $changed 1]
  puts "Holding [expr {[llength $held] / 3}] nets, routing [dict size $changed]"
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  restore_wires $held

  # Stop on any cell that the router's antenna repair added
  if {[llength [$block getInsts]] != $cells} {
    error "detailed routing changed the cell count from $cells to [llength [$block getInsts]]"
  }
  return [count_violations $drc_report]
}
