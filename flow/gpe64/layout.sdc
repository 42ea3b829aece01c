# Maitland-GPE-64 layout constraints

# Take the layout constraints of maitland_gpe, with scan_en and test_mode
# free
source [file join $::env(CONSTRAINTS_DIR) flow.sdc]

# Hold test_mode at 0 from the clock tree on
# The reset bypass that test_mode selects is used in shift alone, at 40 ns.
# Left free, every reset pin was timed from the port through the bypass at
# the functional period and ended 0.5 ns short after the timing ECO, whose
# repair then stopped short of the functional paths.
set_case_analysis 0 [get_ports test_mode]
