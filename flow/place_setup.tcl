# Placement setup

set flow_dir [file dirname [info script]]
source [file join $flow_dir slices.tcl]
source [file join $flow_dir reset_tree.tcl]
