# Stage timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [file rootname [file tail $::env(TIMING_ODB)]]
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set flow_dir [file dirname [info script]]

# Take the parasitics that the stage has: the placement before routing,
# the global routes after it, and extracted wires once detailed routing
# is done
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} elseif {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} elseif {[string index $stage 0] >= 5} {
  set spef $::env(OBJECTS_DIR)/$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Read the constraints after the parasitics, so that the port budgets count
# from the mean clock arrival of this layout once the tree is built
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
if {[info exists ::env(TIMING_SDC)]} {
  set sdc_file $::env(TIMING_SDC)
} else {
  set sdc_file $::env(LAYOUT_SDC_FILE)
}
set label ${stage}_[file rootname [file tail $sdc_file]]
puts "Timing $stage with [file tail $sdc_file] at corners $::env(CORNERS)"
read_sdc $sdc_file

# Report slack, worst paths and limits at each corner
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner $corner -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner $corner -fields {fanout cap slew} -digits 3
  foreach {side name} {max setup min hold} {
    puts [format "FIGURE %s_%s_%s_ws_ns %.3f" $label $corner $name [worst_slack -$side -corner $corner]]
    puts [format "FIGURE %s_%s_%s_tns_ns %.3f" $label $corner $name [total_negative_slack -$side -corner $corner]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

# Count the hold cells in front of each memory's inputs
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set hold_cells {}
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    while {[llength $net] > 0} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 0} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![string match hold* [get_name $cell]]} {
        break
      }
      lappend hold_cells [get_name $cell]
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  puts [format "Hold cells before %s: %d" [get_full_name $memory] [llength [lsort -unique $hold_cells]]]
}

# Report the tree once it is built
if {$::clock_tree_built} {
  source [file join $flow_dir clock_report.tcl]
}
