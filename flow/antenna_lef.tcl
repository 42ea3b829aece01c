# Abstract antenna areas

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Sum the gate and diffusion areas on each signal pin's net
# The areas are given on the highest layer of the net's wiring inside the
# block, since every gate and diffusion of the net has joined the pin once
# that layer is made.
set areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "pin $name has no net"
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set model [$mterm getDefaultAntennaModel]
    if {$model ne "NULL"} {
      foreach pair [$model getGateArea] {
        set gate [expr {$gate + [lindex $pair 0]}]
      }
    }
    foreach pair [$mterm getDiffArea] {
      set diff [expr {$diff + [lindex $pair 0]}]
    }
  }
  if {$gate == 0.0 && $diff == 0.0} {
    error "pin $name reaches no gate and no diffusion"
  }

  set top_layer ""
  set top_level 0
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [$box getTechLayer]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers $layer
      }
    }
  }
  foreach layer $layers {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      set top_level [$layer getRoutingLevel]
      set top_layer [$layer getName]
    }
  }
  dict set areas $name [list $gate $diff $top_layer]
}
puts "Antenna areas of [dict size $areas] signal pins"

# Rewrite the antenna statements of each signal pin in LEF 5.8 order
# The partial metal and cut areas and the ratios of the abstract writer stay.
# Where its gate area differs from the database, its ratios are dropped,
# since they were worked out from that area.
set input [open $::env(ABSTRACT_RAW)]
set output [open $::env(ABSTRACT_LEF).tmp w]
set target [expr {[info exists ::env(VIEWS_TARGET)] ? $::env(VIEWS_TARGET) : "views"}]
puts $output "# Written by flow/views.tcl and flow/antenna_lef.tcl (make $target)"
set pin ""
set written {}
set agreed 0
set dropped 0
while {[gets $input line] >= 0} {
  if {$pin eq "" && [string index [string trimleft $line] 0] eq "#"} {
    continue
  }
  if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name] && [dict exists $areas $name]} {
    set pin $name
    set head [list $line]
    set partial {}
    set ratios {}
    set rest {}
    set old_gate ""
    continue
  }
  if {$pin eq ""} {
    puts $output $line
    continue
  }

  set keyword [lindex [string trim $line] 0]
  if {[llength $rest] > 0 || $keyword eq "PORT"} {
    lappend rest $line
  } elseif {$keyword eq "ANTENNAGATEAREA"} {
    set old_gate [expr {[lindex $line 1] + ($old_gate eq "" ? 0.0 : $old_gate)}]
  } elseif {$keyword in {ANTENNADIFFAREA ANTENNAMODEL}} {
    continue
  } elseif {[string match ANTENNAMAX* $keyword]} {
    lappend ratios $line
  } elseif {[string match ANTENNA* $keyword]} {
    lappend partial $line
  } else {
    lappend head $line
  }
  if {![regexp {^\s*END\s+(\S+)\s*$} $line -> name] || $name ne $pin} {
    continue
  }

  lassign [dict get $areas $pin] gate diff layer
  if {$old_gate ne "" && abs($old_gate - $gate) <= 0.005 * $gate} {
    incr agreed
  } elseif {[llength $ratios] > 0} {
    puts "Pin $pin: writer's gate area $old_gate, database $gate; its ratios are dropped"
    set ratios {}
    incr dropped
  }
  foreach statement [concat $head $partial] {
    puts $output $statement
  }
  if {$diff > 0.0} {
    puts $output [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diff $layer]
  }
  if {$gate > 0.0} {
    puts $output "    ANTENNAMODEL OXIDE1 ;"
    puts $output [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $layer]
    foreach statement $ratios {
      puts $output $statement
    }
  }
  foreach statement $rest {
    puts $output $statement
  }
  lappend written $pin
  set pin ""
}
close $input
close $output

# Every signal pin of the database must have been written
set missing {}
foreach name [dict keys $areas] {
  if {$name ni $written} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "abstract lacks [llength $missing] signal pins: [lrange $missing 0 9]"
}
file rename -force $::env(ABSTRACT_LEF).tmp $::env(ABSTRACT_LEF)
puts "Wrote $::env(ABSTRACT_LEF): [llength $written] pins, writer's gate area equal on $agreed, ratios dropped on $dropped"
