# Spare pins cleared in the timing ECO

# Route again, round a Metal2 keep-out over the pin, every net whose wire
# covers a spare pin that ECO_SPARE_PINS names, since the spare reach check
# found such pins that no via could reach. The router counts the pin's own
# wires against the keep-out as shorts, which go with the keep-out.
set block [ord::get_db_block]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set space [$metal2 getSpacing]
set keepouts {}
set covering {}
foreach pin $::env(ECO_SPARE_PINS) {
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "no spare pin $pin"
  }
  set iterm [$inst findITerm $pin_name]
  set own {}
  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL" && ([$other isInputSignal] || $other eq $iterm)} {
      dict set own [[$other getNet] getName] 1
    }
  }

  # Keep Metal2 off the pin's Metal1 shapes
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "Metal1"} {
        set rect [$geometry getBox]
        $transform apply $rect
        set box [list [expr {[$rect xMin] - $space}] [expr {[$rect yMin] - $space}] \
          [expr {[$rect xMax] + $space}] [expr {[$rect yMax] + $space}]]
        lappend boxes $box
        lappend keepouts [odb::dbObstruction_create $block $metal2 {*}$box]
      }
    }
  }

  # Find the other nets whose Metal2 crosses the keep-out
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $own [$net getName]]} {
      continue
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal2} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          dict set covering [$net getName] 1
        }
      }
    }
  }
}
puts "Spare pins to clear: [llength $::env(ECO_SPARE_PINS)], nets covering them: [join [dict keys $covering] {, }]"

# Route the covering nets again with the keep-outs in place
if {[dict size $covering] > 0} {
  global_route -start_incremental
  foreach name [dict keys $covering] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc_spare_pins.rpt] -verbose 1

  # Mend the antennas that the new routes make
  if {[repair_antennas]} {
    detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc_spare_pins_antennas.rpt] -verbose 1
  }
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
