# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on the rows and TopMetal1 straps over the whole core.
# The straps are the supply pins of the block. Their width keeps
# TopMetal1 above its least density without fill.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Cross the memory supply pins with Metal5 and join them to TopMetal1.
# The first pair lies below y = 38 um, where VDD! ends and VDDARRAY! begins.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 4.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
