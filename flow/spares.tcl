# Spare-cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Read the island plan
set content {}
set islands {}
set band_clock {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    content { lappend content [lrange $fields 1 2] }
    island { lappend islands [lrange $fields 1 5] }
    band_clock { dict set band_clock [lindex $fields 1] [lindex $fields 2] }
  }
}
close $plan
# A plan without islands serves only to lay out the floorplan that the
# islands are planned on
if {[llength $content] == 0} {
  error "$::env(SPARE_PLAN) holds no content"
}
if {[llength $islands] == 0} {
  puts "$::env(SPARE_PLAN) holds no islands yet"
}

# Find the row pieces and their orientation at each height
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect what an island must not touch: memories and placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "a placement blockage"]
}

# Give each input of the logic its tie: the flops' reset high, every other
# input low, at most eight loads on one tie cell
set low_ties {}
set high_ties {}
foreach entry $content {
  lassign $entry role master
  if {[string match tielo_* $role]} {
    lappend low_ties $role
  } elseif {[string match tiehi_* $role]} {
    lappend high_ties $role
  }
}
set flow_pins {CLK SCD SCE}
set tie_loads 8

# Split the cells over the island's rows, widest first into the emptiest row
set island_rows 3
set widths {}
foreach entry $content {
  lassign $entry role master
  dict set widths $role [[$db findMaster $master] getWidth]
}
set row_cells [lrepeat $island_rows {}]
set row_used [lrepeat $island_rows 0]
foreach role [lsort -command {apply {{a b} {
  upvar widths widths
  expr {[dict get $widths $b] - [dict get $widths $a]}
}}} [dict keys $widths]] {
  set emptiest 0
  for {set row 1} {$row < $island_rows} {incr row} {
    if {[lindex $row_used $row] < [lindex $row_used $emptiest]} {
      set emptiest $row
    }
  }
  lset row_cells $emptiest [concat [lindex $row_cells $emptiest] [list $role]]
  lset row_used $emptiest [expr {[lindex $row_used $emptiest] + [dict get $widths $role]}]
}

proc spare_name {island role} {
  return [format "spare_%s_%s" $island $role]
}

# Check that a cell lies on one row piece and clear of every obstacle
proc check_place {name x y width} {
  upvar row_pieces row_pieces obstacles obstacles row_height row_height
  if {![dict exists $row_pieces $y]} {
    error "$name at y [expr {$y / 1000.0}] um lies on no row"
  }
  set orient ""
  foreach piece [dict get $row_pieces $y] {
    lassign $piece left right piece_orient
    if {$x >= $left && $x + $width <= $right} {
      set orient $piece_orient
    }
  }
  if {$orient eq ""} {
    error "$name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um lies off every row piece"
  }
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top what
    if {$x < $right && $x + $width > $left && $y < $top && $y + $row_height > $bottom} {
      error "$name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um overlaps $what"
    }
  }
  return $orient
}

set clock_net [$block findNet clk_core]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "clk_core or scan_en has no net"
}

# Clock the spare flops of each lane band from a clock gate of their own
# where the plan names one, with its enable tied low and its scan enable on
# scan_en, so that neither the flops nor the levels under the gate toggle
# in function. The placer puts the gate and its tie, and the hook before
# the tree moves the gate to its flops.
set held_cells {}
set held_nets {}
set band_nets {}
if {[dict size $band_clock] > 0} {
  set core [$block getCoreArea]
  set band_height [expr {([$core dy] / $row_height) / 3 * $row_height}]
  foreach band {0 1 2} {
    set gate [odb::dbInst_create $block [$db findMaster [dict get $band_clock gate]] spare_clock_gate_$band]
    set tie [odb::dbInst_create $block [$db findMaster [dict get $band_clock tie]] spare_clock_tie_$band]
    set enable [odb::dbNet_create $block spare_clock_enable_$band]
    set gated [odb::dbNet_create $block spare_clock_$band]
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $gated
    dict set band_nets $band $gated
    lappend held_cells [$tie getName]

    # Hold the enable low from a flop on the ungated clock whose data is
    # tied low, where the plan names one. The timer takes a gate whose
    # enable is tied low as stopped whatever its scan enable, so its flops
    # would go unclocked in shift as well. An ECO ties the gate's enable to
    # the nearest free tie-high of an island. Moving the flop's data to its
    # high tie instead leaves the gate shut at the first edge after
    # power-up, and the changed netlist can't be proved equal to its RTL.
    if {[dict exists $band_clock flop]} {
      set flop [odb::dbInst_create $block [$db findMaster [dict get $band_clock flop]] spare_clock_hold_$band]
      set high [odb::dbInst_create $block [$db findMaster [dict get $band_clock tiehi]] spare_clock_high_$band]
      set low_net [odb::dbNet_create $block spare_clock_low_$band]
      set high_net [odb::dbNet_create $block spare_clock_reset_$band]
      [$tie findITerm L_LO] connect $low_net
      [$flop findITerm D] connect $low_net
      [$high findITerm L_HI] connect $high_net
      [$flop findITerm RESET_B] connect $high_net
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SCE] connect $scan_enable
      [$flop findITerm Q] connect $enable
      [$flop findITerm SCD] connect $enable
      lappend held_cells [$high getName]
      lappend held_nets [$low_net getName] [$high_net getName]
    } else {
      [$tie findITerm L_LO] connect $enable
      lappend held_nets [$enable getName]
    }
  }
}

set list_file [open $::env(SPARE_LIST) w]
puts $list_file "# Spare cells, written when they were inserted"
puts $list_file "# island INDEX LEFT BOTTOM RIGHT TOP (um)"
puts $list_file "# spare INDEX INSTANCE MASTER X Y ORIENT PIN=NET ... (um; scan = stitched later, - = open)"
set spare_count 0
foreach island $islands {
  lassign $island index left bottom right top
  puts $list_file "island $index $left $bottom $right $top"
  set island_left [expr {round($left * $dbu)}]
  set island_bottom [expr {round($bottom * $dbu)}]
  set island_right [expr {round($right * $dbu)}]
  set sites [expr {($island_right - $island_left) / $site_width}]

  # Create the cells and place each row with the spare sites shared out
  # between them
  set places {}
  for {set row 0} {$row < $island_rows} {incr row} {
    set roles [lindex $row_cells $row]
    set y [expr {$island_bottom + $row * $row_height}]
    set used 0
    foreach role $roles {
      incr used [expr {[dict get $widths $role] / $site_width}]
    }
    if {$used > $sites} {
      error "island $index row $row needs $used sites of $sites"
    }
    set gap [expr {($sites - $used) / [llength $roles]}]
    set x [expr {$island_left + ($sites - $used - $gap * [llength $roles] + $gap) / 2 * $site_width}]
    foreach role $roles {
      set name [spare_name $index $role]
      set master [$db findMaster [lindex [lsearch -inline -index 0 $content $role] 1]]
      set orient [check_place $name $x $y [$master getWidth]]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict set places $role [list $inst $x $y $orient]
      set x [expr {$x + [$master getWidth] + $gap * $site_width}]
      incr spare_count
    }
  }

  # Tie the inputs, and leave the outputs open
  set low_index 0
  set high_index 0
  set tie_nets {}
  foreach role [list {*}$low_ties {*}$high_ties] {
    set inst [lindex [dict get $places $role] 0]
    set net [odb::dbNet_create $block [spare_name $index [string map {tielo low tiehi high} $role]]]
    [$inst findITerm [expr {[string match tielo_* $role] ? "L_LO" : "L_HI"}]] connect $net
    dict set tie_nets $role $net
    lappend held_nets [$net getName]
  }
  set pins {}
  foreach entry $content {
    lassign $entry role master
    if {[string match tie* $role]} {
      continue
    }
    set inst [lindex [dict get $places $role] 0]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || $pin in $flow_pins} {
        continue
      }
      if {$pin eq "RESET_B"} {
        set tie [lindex $high_ties [expr {$high_index / $tie_loads}]]
        incr high_index
      } else {
        set tie [lindex $low_ties [expr {$low_index / $tie_loads}]]
        incr low_index
      }
      if {$tie eq ""} {
        error "island $index has too few tie cells for its inputs"
      }
      $iterm connect [dict get $tie_nets $tie]
    }

    # Clock a flop from the ungated clock or its band's gate, with its scan
    # input on its own output until the chains are stitched
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[dict size $band_nets] > 0} {
        set band [expr {min(2, ($island_bottom - [$core yMin]) / $band_height)}]
        [$inst findITerm CLK] connect [dict get $band_nets $band]
      } else {
        [$inst findITerm CLK] connect $clock_net
      }
      [$inst findITerm SCE] connect $scan_enable
      set output [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
    } else {
      lappend held_cells [$inst getName]
    }
  }
  foreach role [list {*}$low_ties {*}$high_ties] {
    lappend held_cells [[lindex [dict get $places $role] 0] getName]
  }

  # Write each cell and its connections
  foreach entry $content {
    set role [lindex $entry 0]
    lassign [dict get $places $role] inst x y orient
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin in {SCD Q}} {
        lappend connections $pin=scan
      } elseif {$net eq "NULL"} {
        lappend connections $pin=-
      } else {
        lappend connections $pin=[$net getName]
      }
    }
    puts $list_file [format "spare %s %s %s %.2f %.2f %s %s" $index [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [join $connections]]
  }
}
close $list_file

# Keep routing off the open outputs of the spare logic, on the layers that
# SPARE_PIN_KEEPOUT names, so that a later ECO can reach them. Another
# net's wire over such a pin can't be moved in metal only. Every input is
# tied, and its tie wire holds an access point that the ECO takes over when
# it takes the pin off the tie. Keep-outs over the inputs as well left 98
# NAND4 inputs with no access for their tie at all. One shape of each output
# is kept clear, the largest whose keep-out stays 0.5 um clear of the cell's
# inputs, with 0.3 um round it or else none. Over all of the NAND4's output
# shapes, which wrap round input A, the keep-out again shut A in, and
# within 0.5 um of an input the ties' wires broke Metal2 spacing to it.
# Outputs with no such shape are listed.
set keepouts 0
if {[info exists ::env(SPARE_PIN_KEEPOUT)]} {
  set tech [ord::get_db_tech]
  set margin [expr {round(0.3 * $dbu)}]
  set distance [expr {round(0.5 * $dbu)}]
  set unkept {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]
        || [string match spare_clock_* [$inst getName]]} {
      continue
    }
    set transform [$inst getTransform]
    set others {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            set box [$shape getBox]
            $transform apply $box
            lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set best ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set box [$shape getBox]
          $transform apply $box
          foreach bloat [list $margin 0] {
            set keep [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
              [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
            set clear 1
            foreach other $others {
              if {[lindex $keep 0] < [lindex $other 2] + $distance && [lindex $other 0] - $distance < [lindex $keep 2]
                  && [lindex $keep 1] < [lindex $other 3] + $distance && [lindex $other 1] - $distance < [lindex $keep 3]} {
                set clear 0
              }
            }
            set score [expr {$bloat + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
            if {$clear && ($best eq "" || $score > [lindex $best 0])} {
              set best [list $score $keep]
            }
          }
        }
      }
      if {$best eq ""} {
        lappend unkept "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach layer $::env(SPARE_PIN_KEEPOUT) {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lindex $best 1]
        incr keepouts
      }
    }
  }
  puts "Kept $keepouts output shapes of the spares clear on $::env(SPARE_PIN_KEEPOUT),\
    [llength $unkept] outputs with no shape clear of their inputs: [lsort -unique [lmap pin $unkept {regsub {^spare_\d+_} $pin {}}]]"
}

# Hold the logic and the ties from repair. The flops get the same hold once
# the clock tree is built, since the tree builder stops on a held sink.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "Inserted $spare_count spare cells in [llength $islands] islands"
