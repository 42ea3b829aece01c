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
# Only the capacitances are scaled: the total of each net and every ground
# and coupling capacitor. Resistance stays as extracted.
file mkdir $::env(SPEF_DIR)
foreach {corner factor} $::env(SPEF_SCALES) {
  set spef [file join $::env(SPEF_DIR) maitland_gpe_$corner.spef]
  puts "Writing $corner parasitics, capacitance times $factor"
  set input [open $nominal]
  set output [open $spef.tmp w]
  set section ""
  set nets 0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)$} $line -> net total]} {
        set line [format "*D_NET %s %.6g" $net [expr {$total * $factor}]]
        incr nets
      }
      set section [lindex $line 0]
    } elseif {$section eq "*CAP" && [regexp {^(\S+\s.*\s)(\S+)$} $line -> head value]} {
      set line "$head[format %.6g [expr {$value * $factor}]]"
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $spef.tmp $spef
  puts "Wrote $spef with $nets nets"
}
