# Lane band geometry

# Read each lane's band back from the rows and the placed memories.
# Lengths are in database units.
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
    set tcg [dict get $memories $lane tcg]
    set gate [dict get $memories $lane gate]
    set tcg_box [$tcg getBBox]
    set gate_box [$gate getBBox]
    set free_rows [expr {([$tcg_box yMin] - $bottom) / $row_height - 6}]
    set rows_per_slice [expr {min(2, $free_rows / 16)}]
    dict set bands $lane [dict create \
      bottom $bottom top $top left [$core xMin] right [$core xMax] \
      row_height $row_height rows_per_slice $rows_per_slice \
      slice_pitch [expr {$rows_per_slice * $row_height}] \
      tcg $tcg gate $gate \
      tcg_box [list [$tcg_box xMin] [$tcg_box yMin] [$tcg_box xMax] [$tcg_box yMax]] \
      gate_box [list [$gate_box xMin] [$gate_box yMin] [$gate_box xMax] [$gate_box yMax]] \
      memories [dict create tcg $tcg gate $gate] west_right [$tcg_box xMax]]
  }
  return $bands
}

# Find the two memories of each lane by their masters
proc lane_memories {} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
      set role tcg
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      set role gate
    } else {
      continue
    }
    if {![regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
      error "memory [$inst getName] belongs to no lane"
    }
    dict set memories $lane $role $inst
  }
  foreach lane {0 1 2} {
    foreach role {tcg gate} {
      if {![dict exists $memories $lane $role]} {
        error "lane $lane has no $role memory"
      }
    }
  }
  return $memories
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
