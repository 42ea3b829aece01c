# Global route setup

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve half of Metal2 for pin access, little of Metal3 and none above.
# The memories block Metal1 to Metal4 over a fifth of the core, and routes
# crowd round their corners. With 0.65, 0.5 and 0.15, the global route
# left 1,800 gcell edges over the reserved capacity there.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0

# Take one Metal2 track out of the tile column west of each gate memory,
# from a tile row under its south edge to its top, as maitland_gpe64 does.
# The memory's west edge stands on a tile line, and its obstruction takes
# the column's last track, which the router counts as free. With the
# high-effort netlist it filled that track beside the lane 0 memory.
source [file join [file dirname [info script]] bands.tcl]
set units [[ord::get_db_block] getDefUnits]
set tile 7.2
dict for {lane band} [lane_bands] {
  lassign [dict get $band gate_box] x0 y0 x1 y1
  set west [expr {$x0 / double($units)}]
  set_global_routing_region_adjustment [list [expr {$west - $tile}] [expr {$y0 / double($units) - $tile}] $west \
    [expr {$y1 / double($units)}]] -layer Metal2 -adjustment 0.95
}

# Keep a way into every spare pin, as in maitland_gpe64
source [file join [file dirname [info script]] gpe64 spare_keepouts.tcl]
