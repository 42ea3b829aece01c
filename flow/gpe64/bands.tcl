# Lane band geometry of the 64-law part

# Read each lane's band back from the rows and the placed memories.
# Lengths are in database units. The keys of the 32-law part's bands
# stand for the same things here: tcg is breakpoint memory A at the west
# end, gate the gate memory at the east end, and the west span of the TCG
# slices reaches past memory B.
proc lane_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
  set band_rows [expr {$rows / 3}]
  set memories [lane_memories]
  set bands {}
  foreach lane {0 1 2} {
    set bottom [expr {[$core yMin] + $lane * $band_rows * $row_height}]
    if {$lane == 2} {
      set top [$core yMax]
    } else {
      set top [expr {$bottom + $band_rows * $row_height}]
    }
    set roles {}
    foreach role {tcg_a tcg_b gate} {
      set inst [dict get $memories $lane $role]
      set box [$inst getBBox]
      dict set roles $role [list $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    lassign [dict get $roles tcg_a] tcg tcg_box
    lassign [dict get $roles tcg_b] tcg_b tcg_b_box
    lassign [dict get $roles gate] gate gate_box
    set lowest [tcl::mathfunc::min [lindex $tcg_box 1] [lindex $tcg_b_box 1] [lindex $gate_box 1]]
    set free_rows [expr {($lowest - $bottom) / $row_height - 6}]
    set rows_per_slice [expr {min(2, $free_rows / 16)}]
    dict set bands $lane [dict create \
      bottom $bottom top $top left [$core xMin] right [$core xMax] \
      row_height $row_height rows_per_slice $rows_per_slice \
      slice_pitch [expr {$rows_per_slice * $row_height}] \
      tcg $tcg gate $gate tcg_b $tcg_b \
      tcg_box $tcg_box gate_box $gate_box tcg_b_box $tcg_b_box \
      memories [dict create tcg_a $tcg tcg_b $tcg_b gate $gate] \
      west_right [lindex $tcg_b_box 2]]
  }
  return $bands
}

# Tell the memories of each lane apart. The gate memory is the one 512x64.
# Of the two 512x32, memory A is the one whose address a beamformer law pin
# reaches through logic alone, since a start of sweep reads it at the port.
proc lane_memories {} {
  set block [ord::get_db_block]
  set memories {}
  set breakpoint {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}} {
      continue
    }
    if {![regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
      error "memory [$inst getName] belongs to no lane"
    }
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      dict set memories $lane gate $inst
    } else {
      dict lappend breakpoint $lane $inst
    }
  }
  set port_reach [law_port_reach]
  foreach lane {0 1 2} {
    if {![dict exists $memories $lane gate]} {
      error "lane $lane has no gate memory"
    }
    if {![dict exists $breakpoint $lane] || [llength [dict get $breakpoint $lane]] != 2} {
      error "lane $lane does not hold two breakpoint memories"
    }
    set reached {}
    foreach inst [dict get $breakpoint $lane] {
      if {[dict exists $port_reach [$inst getName]]} {
        lappend reached $inst
      }
    }
    if {[llength $reached] != 1} {
      error "lane $lane: [llength $reached] breakpoint memories have an address reached from bf_law, not one"
    }
    set memory_a [lindex $reached 0]
    dict set memories $lane tcg_a $memory_a
    dict set memories $lane tcg_b [lindex [lsearch -all -inline -not -exact [dict get $breakpoint $lane] $memory_a] 0]
  }
  return $memories
}

# Walk forward from the bf_law ports through logic, and return the
# instances whose A_ADDR pins are reached
proc law_port_reach {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[string match bf_law* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
  set visited {}
  set reached {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        if {[string match A_ADDR* [[$iterm getMTerm] getName]]} {
          dict set reached [$inst getName] 1
        }
        continue
      }
      if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"
          || [dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $reached
}

# Find the west side of the blockage beside a gate memory's west edge
proc gate_halo_left {memory} {
  set box [$memory getBBox]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set halo [$blockage getBBox]
    if {[$halo xMax] == [$box xMin] && [$halo yMin] == [$box yMin] && [$halo yMax] == [$box yMax]} {
      return [$halo xMin]
    }
  }
  error "gate memory [$memory getName] has no blockage on its west side"
}
