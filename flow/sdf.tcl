# Delays of the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "delays need a session with one corner, not $corner"
}

# Load the routed layout with its extracted parasitics
puts "Reading [file tail $::env(SDF_ODB)] and [file tail $::env(SDF_SPEF)]"
read_db $::env(SDF_ODB)
read_spef $::env(SDF_SPEF)

# Read the constraints for the input slews and the propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)

# Time the reset arcs of the flip-flops, which the timer leaves out by
# default. Without them every asynchronous clear would act in zero time.
set sta_preset_clear_arcs_enabled 1

# Write cell, wire and check delays of the corner
file mkdir [file dirname $::env(SDF_FILE)]
write_sdf -corner $corner -divider . -digits 4 -no_timestamp -no_version $::env(SDF_FILE)
puts "Wrote $::env(SDF_FILE)"
