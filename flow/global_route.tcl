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

# Keep a way into every spare pin, as in maitland_gpe64
source [file join [file dirname [info script]] gpe64 spare_keepouts.tcl]
