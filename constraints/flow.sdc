# Maitland-GPE layout constraints

# Read the functional constraints without their case analysis. With scan_en
# and test_mode left free, the scan shift paths get hold repair in the layout
# flow. Sign-off holds both controls by case analysis in each mode.
set func_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
set channel [open $func_sdc]
set func_text [read $channel]
close $channel
eval [regsub -all -line {^\s*set_case_analysis\s.*$} $func_text {}]
