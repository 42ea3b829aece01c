# Corner parasitics

read_db $::env(RESULTS_DIR)/6_final.odb

source [file join [file dirname [info script]] cut_resistance.tcl]

# Extract once with the kit's rules
puts "Extracting with [file tail $::env(SPEF_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
set nominal [file join $::env(OBJECTS_DIR) 6_final_nominal.spef]
write_spef $nominal

# Write each corner with its capacitance factor
source [file join [file dirname [info script]] scale_spef.tcl]
file mkdir $::env(SPEF_DIR)
foreach {corner factor} $::env(SPEF_SCALES) {
  set spef [file join $::env(SPEF_DIR) $::env(DESIGN_NAME)_$corner.spef]
  puts "Writing $corner parasitics, capacitance times $factor"
  set nets [scale_spef $nominal $spef $factor]
  puts "Wrote $spef with $nets nets"
}
