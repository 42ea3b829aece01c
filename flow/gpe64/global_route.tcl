# Global route setup of the 64-law part

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve a quarter of Metal2 for pin access, 10% of Metal3 and none
# above. The ring's read and write data of nine memories cross the memory
# strips upward, on Metal2 and Metal4 alone. With half of Metal2 reserved,
# as in maitland_gpe, the columns beside memory B's east end in lane 1
# ended two tracks over, and with 40% a column beside a gate memory's west
# end ended one over. With a third, every tile column in the halo west of
# the lane 1 gate memory kept two tracks or less where it crosses the
# memory's south edge, the gate unit's nets from under the memory climbing
# there to its logic west of the halo and lane 2's nets to the core bridge
# and packer below. The gate memory's staging registers stay at its pins,
# and their outputs leave westward under its west end on Metal3 and
# Metal5, where 15% of Metal3 reserved left a track over.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0

# Take one Metal2 track out of the tile column west of each gate memory,
# from a tile row under its south edge to its top. The memory stands on a
# tile line, and its obstruction with the wide-metal spacing takes the
# column's last track, which the router counts as free. It filled that
# track at the lane 1 memory's south edge, a track more than the column
# holds. Note that the router cuts a region one tile wide by the tracks
# that it covers times one less the adjustment, so 0.95 takes 0.75 of a
# track from each edge, and the capacity rounds down to one track less.
source [file join [file dirname [info script]] bands.tcl]
set units [[ord::get_db_block] getDefUnits]
set tile 7.2
dict for {lane band} [lane_bands] {
  lassign [dict get $band gate_box] x0 y0 x1 y1
  set west [expr {$x0 / double($units)}]
  set_global_routing_region_adjustment [list [expr {$west - $tile}] [expr {$y0 / double($units) - $tile}] $west \
    [expr {$y1 / double($units)}]] -layer Metal2 -adjustment 0.95
}

# Keep a way into every spare pin
source [file join [file dirname [info script]] spare_keepouts.tcl]
