# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
file mkdir $view_dir

# Write the mode's constraints as read on the final layout
if {$::env(VIEW) eq "constraints"} {
  puts "Writing the $mode constraints"
  read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
  write_sdc [file join $view_dir maitland_gpe_$mode.sdc]
  exit
}

# Read the constraints without the driving cell of the inputs, which the
# timing model would otherwise count into every arc of the block
set channel [open [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set model_sdc [file join $::env(OBJECTS_DIR) views_$mode.sdc]
set channel [open $model_sdc w]
puts $channel $constraints
close $channel
read_sdc $model_sdc

# Write the timing model of the one corner loaded
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "timing views need a session with one corner, not $corner"
}
puts "Writing the $corner timing model"
write_timing_model -library_name maitland_gpe_$corner [file join $view_dir maitland_gpe_$corner.lib]

# Write the abstract with the slow model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir maitland_gpe.lef]
}
