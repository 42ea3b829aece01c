# Global route setup of the 64-law part

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve a third of Metal2 for pin access, 10% of Metal3 and none above.
# The ring's read and write data of nine memories cross the memory strips
# upward, on Metal2 and Metal4 alone. With half of Metal2 reserved, as in
# maitland_gpe, the columns beside memory B's east end in lane 1 ended two
# tracks over, and with 40% a column beside a gate memory's west end ended
# one over. The gate memory's staging registers stay at its pins, and
# their outputs leave westward under its west end on Metal3 and Metal5,
# where 15% of Metal3 reserved left a track over.
set_global_routing_layer_adjustment Metal2 0.33
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0

# Keep a way into every spare pin
source [file join [file dirname [info script]] spare_keepouts.tcl]
