# Maitland-GPE layout constraints

# Read the functional constraints without their case analysis, so that
# scan_en and test_mode stay free and the scan shift paths get hold repair.
# The hold exceptions between the clocks go too, because in shift mode the
# two clocks run as one synchronous pair and the crossing paths must then
# meet hold. Sign-off times each mode with its own constraints.
set func_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
set channel [open $func_sdc]
set func_text [read $channel]
close $channel
regsub -all -line {^\s*set_case_analysis\s.*$} $func_text {} func_text
regsub -all -line {^\s*set_false_path -hold -from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$} $func_text {} func_text
eval $func_text

# Hold at the memories
# Add 0.15 ns of hold uncertainty at the memories' clock pins. Their clock
# comes through long wires that sign-off, with its own RC rules, found up to
# 0.16 ns later at the fast corner than the flow did, and their large input
# hold leaves these paths no slack of their own.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.2 $memory_clocks
