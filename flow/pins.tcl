# Pin placement

# Take the lane geometry of the part that BANDS_SCRIPT names, else this one's
source [expr {[info exists ::env(BANDS_SCRIPT)] ? $::env(BANDS_SCRIPT) : [file join [file dirname [info script]] bands.tcl]}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bands [lane_bands]

# Group the ports by bus, bits in ascending order
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
dict for {bus bits} $buses {
  set names {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend names [lindex $pair 1]
  }
  dict set buses $bus $names
}
set placed {}

# Place one pin on the nearest track of its edge
proc place_one {name layer x y} {
  upvar placed placed
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed $name
}

# Take the bits of one lane from a bus that carries all lanes
proc lane_bits {bus lane} {
  upvar buses buses
  set names [dict get $buses $bus]
  set width [expr {[llength $names] / 3}]
  return [lrange $names [expr {$lane * $width}] [expr {$lane * $width + $width - 1}]]
}

# Spread pins evenly between two heights on one side
proc spread_side {names layer x low high} {
  upvar placed placed
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  if {$step < 0.84} {
    error "[lindex $names 0] and [expr {$count - 1}] more pins do not fit between $low and $high um"
  }
  set index 0
  foreach name $names {
    place_one $name $layer $x [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

# Put bit b of a W-bit bus beside slice floor(16b/W), LSB to the south
proc place_sliced {bus_list layer x band} {
  upvar placed placed
  set slices {}
  foreach names $bus_list {
    set width [llength $names]
    for {set bit 0} {$bit < $width} {incr bit} {
      dict lappend slices [expr {16 * $bit / $width}] [lindex $names $bit]
    }
  }
  set bottom [expr {[dict get $band bottom] / double([[ord::get_db_block] getDefUnits])}]
  set pitch [expr {[dict get $band slice_pitch] / double([[ord::get_db_block] getDefUnits])}]
  dict for {slice names} $slices {
    set low [expr {$bottom + $slice * $pitch}]
    spread_side $names $layer $x $low [expr {$low + $pitch}]
  }
}

# Keep the pins 20 um below the memories. Routes round a memory's corner
# share the strip outside the core with the pins there, and pins up to the
# corner overflowed it in global routing.
set memory_clearance 20.0

# Beamformer pins on the west edge, compressor pins on the east edge
dict for {lane band} $bands {
  set slice_top [expr {([dict get $band bottom] + 16 * [dict get $band slice_pitch]) / double($dbu)}]

  place_sliced [list [lane_bits bf_data $lane]] Metal3 0 $band
  set west {}
  foreach bus {bf_law bf_sos bf_valid bf_ready} {
    lappend west {*}[lane_bits $bus $lane]
  }
  spread_side $west Metal3 0 $slice_top [expr {[lindex [dict get $band tcg_box] 1] / double($dbu) - $memory_clearance}]

  place_sliced [list [lane_bits cmp_rf $lane] [lane_bits cmp_env $lane]] Metal3 $die_width $band
  set east {}
  foreach bus {cmp_gate cmp_valid cmp_sos} {
    lappend east {*}[lane_bits $bus $lane]
  }

  # Put the record stream beside the middle lane, where the packer sits
  if {$lane == 1} {
    foreach bus {cmp_rec_valid cmp_rec_data cmp_rec_ready} {
      lappend east {*}[dict get $buses $bus]
    }
  }
  spread_side $east Metal3 $die_width $slice_top [expr {[lindex [dict get $band gate_box] 1] / double($dbu) - $memory_clearance}]
}

# Ring, clocks and resets on the north edge, clk_core at its middle
set middle [expr {$die_width / 2.0}]
place_one clk_core Metal2 $middle $die_height
set offset 1
foreach name [list ring_clk ring_rst_n {*}[lreverse [dict get $buses ring_in_data]] ring_in_valid] {
  place_one $name Metal2 [expr {$middle - 5.0 * $offset}] $die_height
  incr offset
}
set offset 1
foreach name [list core_rst_n ring_out_valid {*}[dict get $buses ring_out_data]] {
  place_one $name Metal2 [expr {$middle + 5.0 * $offset}] $die_height
  incr offset
}

# Test pins on the south edge, each chain's pair in its own eighth of the width
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set eighth [expr {[$core dx] / double($dbu) / 8.0}]
foreach scan_input [dict get $buses scan_in] scan_output [dict get $buses scan_out] chain {0 1 2 3 4 5 6 7} {
  set x [expr {$core_left + ($chain + 0.5) * $eighth}]
  place_one $scan_input Metal2 [expr {$x - 2.0}] 0
  place_one $scan_output Metal2 [expr {$x + 2.0}] 0
}
place_one scan_en Metal2 [expr {$middle - 5.0}] 0
place_one test_mode Metal2 [expr {$middle + 5.0}] 0

# Fail on a port that has no place
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the edge"
  }
}
puts "Placed [llength $placed] pins"
