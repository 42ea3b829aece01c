# ECO layout against its start

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(COMPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]

# Name a via by its cut layer and itself
proc via_words {via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [list [$layer getName] [$via getName] $x $y]
    }
  }
  return [list VIA [$via getName] $x $y]
}

# List a regular net's wire shapes, each led by its layer
proc wire_shapes {wire} {
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [via_words $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# List a special net's shapes
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list {*}[via_words $via {*}[$box getViaXY]] [$box getWireShapeType]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType]]
      }
    }
  }
  return [lsort $shapes]
}

# Describe the layout: outline, rows, tracks, blockages, cells, pin
# connections, ports and every net's shapes, one item a line
proc write_record {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  foreach {name area} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $channel [list outline $name [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  foreach row [$block getRows] {
    puts $channel [list row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing] [$row getDirection]]
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns [list x {*}[$grid getGridPatternX $i]]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [list y {*}[$grid getGridPatternY $i]]
    }
    puts $channel [list tracks [$layer getName] $patterns]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $channel [list obstruction [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach inst [$block getInsts] {
    puts $channel [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        puts $channel [list pin [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set net [$bterm getNet]
    puts $channel [list port [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [$bterm getIoType] \
      [lsort $boxes]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      puts $channel [list special [$net getName] [$net getSigType] [special_shapes $net]]
    } else {
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
      puts $channel [list net [$net getName] [$net getSigType] $length [wire_shapes $wire]]
    }
  }
  close $channel
}

# Read a record back as a dict of kind, name and the rest
proc read_record {path} {
  set record {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set rest [lassign $line kind name]
    dict set record $kind $name $rest
  }
  close $channel
  return $record
}

# Shapes of a pin of a cell or port, each with its layer
proc terminal_shapes {terminal} {
  set shapes {}
  if {[string match *dbITerm* $terminal]} {
    set transform [[$terminal getInst] getTransform]
    foreach mpin [[$terminal getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  } else {
    foreach bpin [$terminal getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Metal of a wire shape, with each via split into its layers
proc metal_shapes {shape} {
  lassign $shape layer name x y
  if {[[[ord::get_db_tech] findLayer $layer] getType] ne "CUT"} {
    return [list $shape]
  }
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $shapes
}

# Find the pieces of a net that its metal does not join: its pins and wire
# shapes are joined where they touch on one layer. Returns the number of
# pieces.
proc net_pieces {net} {
  set nodes {}
  foreach terminal [concat [$net getITerms] [$net getBTerms]] {
    lappend nodes [terminal_shapes $terminal]
  }
  foreach shape [wire_shapes [$net getWire]] {
    lappend nodes [metal_shapes $shape]
  }
  set count [llength $nodes]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach first [lindex $nodes $i] {
        foreach second [lindex $nodes $j] {
          lassign $first layer x0 y0 x1 y1
          lassign $second other u0 v0 u1 v1
          if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set a $i
        while {[lindex $parent $a] != $a} {
          set a [lindex $parent $a]
        }
        set b $j
        while {[lindex $parent $b] != $b} {
          set b [lindex $parent $b]
        }
        lset parent $a $b
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    set a $i
    while {[lindex $parent $a] != $a} {
      set a [lindex $parent $a]
    }
    dict set roots $a 1
  }
  return [dict size $roots]
}

# Write the start's record and stop there
if {$::env(COMPARE_SIDE) eq "start"} {
  write_record $::env(COMPARE_RECORD)
  puts "Wrote the record of $::env(COMPARE_ODB)"
  exit
}

# Read both records
set final_record [file rootname $::env(COMPARE_RECORD)]_final.txt
write_record $final_record
set start [read_record $::env(COMPARE_RECORD)]
set final [read_record $final_record]
set faults {}
set report [open $::env(COMPARE_REPORT) w]
puts $report "Start: $::env(COMPARE_START)"
puts $report "Final: $::env(COMPARE_ODB)"
puts $report ""

# Compare the items of one kind, and note what differs
proc differences {kind} {
  upvar start start final final
  set before [expr {[dict exists $start $kind] ? [dict get $start $kind] : {}}]
  set after [expr {[dict exists $final $kind] ? [dict get $final $kind] : {}}]
  set added {}
  set removed {}
  set changed {}
  dict for {name rest} $after {
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne $rest} {
      lappend changed $name
    }
  }
  dict for {name rest} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list $added $removed $changed]
}

# Check outline, rows, tracks, blockages and ports
foreach {kind title} {outline outline row rows tracks tracks blockage blockages port ports special "supply nets"} {
  lassign [differences $kind] added removed changed
  set count [expr {[llength $added] + [llength $removed] + [llength $changed]}]
  puts $report [format "%-14s %s" $title [expr {$count == 0 ? "unchanged" : "$count differ"}]]
  if {$count > 0} {
    lappend faults "$title: [lrange [concat $added $removed $changed] 0 4]"
  }
}

# Check the keep-outs: none added, and every one removed listed by the
# stage as lying over a spare pin that the change connects. A keep-out is
# no mask shape, only a hold on the router.
lassign [differences obstruction] added removed changed
set listed {}
if {[info exists ::env(COMPARE_KEEPOUTS)]} {
  set channel [open $::env(COMPARE_KEEPOUTS)]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      error "unread line in $::env(COMPARE_KEEPOUTS): $line"
    }
    dict set listed [lrange $line 0 4] [lindex $line 5]
  }
  close $channel
}
set unlisted [lmap item $removed {expr {[dict exists $listed $item] ? [continue] : $item}}]
set pins [lsort -unique [lmap item $removed {expr {[dict exists $listed $item] ? [dict get $listed $item] : [continue]}}]]
puts $report [format "%-14s %d removed over %d spare pins that the change connects, %d added, %d removed unlisted" \
  keep-outs [llength $removed] [llength $pins] [llength $added] [llength $unlisted]]
if {[llength $added] > 0 || [llength $unlisted] > 0} {
  lappend faults "keep-outs added or removed beyond the stage's list: [lrange [concat $added $unlisted] 0 4]"
}

# Check the cells: none added, removed, moved, resized or swapped
lassign [differences cell] added removed changed
set moved {}
set resized {}
foreach name $changed {
  lassign [dict get $start cell $name] master x y orient status
  lassign [dict get $final cell $name] new_master new_x new_y new_orient new_status
  if {$master ne $new_master} {
    lappend resized "$name $master -> $new_master"
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient || $status ne $new_status} {
    lappend moved "$name"
  }
}
puts $report [format "%-14s %d, of which %d unchanged; %d added, %d removed, %d moved, %d resized or swapped" cells \
  [dict size [dict get $final cell]] [expr {[dict size [dict get $final cell]] - [llength $added] - [llength $changed]}] \
  [llength $added] [llength $removed] [llength $moved] [llength $resized]]
foreach {list title} [list $added added $removed removed $moved moved $resized resized] {
  if {[llength $list] > 0} {
    lappend faults "cells $title: [lrange $list 0 4]"
  }
}

# List the pin connections that changed
lassign [differences pin] added removed changed
set connections {}
foreach name [concat $added $changed] {
  set before [expr {[dict exists $start pin $name] ? [dict get $start pin $name] : "(none)"}]
  lappend connections [list $name $before [dict get $final pin $name]]
}
foreach name $removed {
  lappend connections [list $name [dict get $start pin $name] "(none)"]
}
puts $report [format "%-14s %d changed" connections [llength $connections]]

# Sort the nets whose wiring changed into declared and held ones
set declared {}
if {[info exists ::env(COMPARE_NETS)]} {
  set channel [open $::env(COMPARE_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set declared $name 1
  }
  close $channel
}
lassign [differences net] added removed changed
set rerouted {}
set layers {}
foreach name [concat $added $removed $changed] {
  set before [expr {[dict exists $start net $name] ? [lindex [dict get $start net $name] 2] : {}}]
  set after [expr {[dict exists $final net $name] ? [lindex [dict get $final net $name] 2] : {}}]
  if {$before eq $after} {
    continue
  }
  lappend rerouted $name
  if {![dict exists $declared $name]} {
    lappend faults "net $name is not one of the nets to route, but its wiring changed"
  }
  set type [lindex [expr {[dict exists $final net $name] ? [dict get $final net $name] : [dict get $start net $name]}] 0]
  if {$type eq "CLOCK"} {
    lappend faults "clock net $name was rerouted"
  }
  set old {}
  foreach shape $before {
    dict incr old $shape
  }
  set new {}
  foreach shape $after {
    dict incr new $shape
  }
  foreach shape $before {
    if {![dict exists $new $shape]} {
      dict incr layers [lindex $shape 0]
    }
  }
  foreach shape $after {
    if {![dict exists $old $shape]} {
      dict incr layers [lindex $shape 0]
    }
  }
}
set held_count [expr {[dict size [dict get $final net]] - [llength $rerouted]}]
puts $report [format "%-14s %d rerouted, %d held exactly as built" nets [llength $rerouted] $held_count]
set layer_counts [lmap layer [lsort [dict keys $layers]] {expr {"$layer ([dict get $layers $layer] shapes)"}}]
puts $report [format "%-14s %s" layers [expr {[dict size $layers] == 0 ? "none changed" : [join $layer_counts ", "]}]]

# Check the rerouted nets: whole, and clean of violations
set drc_report [file rootname $::env(COMPARE_REPORT)]_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set drc_text [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $drc_text]
puts $report [format "%-14s %d, in %s" violations $violations [file tail $drc_report]]
if {$violations > 0} {
  lappend faults "$violations routing violations"
}
set antennas [check_antennas]
puts $report [format "%-14s %d" antennas $antennas]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set open {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set pieces [net_pieces $net]] > 1} {
    lappend open "$name ($pieces pieces)"
  }
}
puts $report [format "%-14s %d of the rerouted nets" open [llength $open]]
if {[llength $open] > 0} {
  lappend faults "open nets: [lrange $open 0 4]"
}

# Table of the rerouted nets
puts $report "\nRerouted nets\n"
puts $report [format "| %-50s | %11s | %11s | %-56s |" Net "Before (um)" "After (um)" "Layers changed"]
puts $report "|[string repeat - 52]|[string repeat - 13]|[string repeat - 13]|[string repeat - 58]|"
foreach name [lsort $rerouted] {
  set before [expr {[dict exists $start net $name] ? [dict get $start net $name] : {SIGNAL 0 {}}}]
  set after [expr {[dict exists $final net $name] ? [dict get $final net $name] : {SIGNAL 0 {}}}]
  set touched {}
  foreach shape [concat [lindex $before 2] [lindex $after 2]] {
    if {([lsearch -exact [lindex $before 2] $shape] < 0) != ([lsearch -exact [lindex $after 2] $shape] < 0)} {
      dict set touched [lindex $shape 0] 1
    }
  }
  puts $report [format "| %-50s | %11.1f | %11.1f | %-56s |" $name [expr {[lindex $before 1] / double($dbu)}] \
    [expr {[lindex $after 1] / double($dbu)}] [join [lsort [dict keys $touched]] ", "]]
}

# Table of the changed connections
if {[llength $connections] > 0} {
  puts $report "\nChanged connections\n"
  puts $report [format "| %-50s | %-40s | %-40s |" Pin Before After]
  puts $report "|[string repeat - 52]|[string repeat - 42]|[string repeat - 42]|"
  foreach connection [lsort -index 0 $connections] {
    puts $report [format "| %-50s | %-40s | %-40s |" {*}$connection]
  }
}

# Give the verdict
puts $report ""
foreach fault $faults {
  puts $report "FAULT $fault"
}
close $report
set channel [open $::env(COMPARE_REPORT)]
puts [read $channel]
close $channel
if {[llength $faults] > 0} {
  puts "ECO-COMPARE FAIL [llength $faults] faults"
  exit 1
}
puts "ECO-COMPARE PASS [llength $rerouted] nets rerouted, every other net and every cell as built"
