# Maitland-GPE synthesis

lassign $argv out_dir threads top memories builds
if {$out_dir eq ""} {
    set out_dir build/synth
}
if {$threads eq ""} {
    set threads 8
}
if {$top eq ""} {
    set top maitland_gpe
}
if {$memories eq ""} {
    set memories {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
}
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Read the layers for wire estimates
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# Bar cells that layout must not receive
# Every register maps to a flip-flop without QN, whose scan twin the layout
# swaps in. The delay cells stay free for hold repair, and clock gates come
# only from the RTL.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlygate4sd*
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}

# Keep every register under its own name
# Equal and constant registers would otherwise be joined or dropped, which the
# register-by-register check against the RTL cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module borders for the cell counts
set_keep_hierarchy -all -across

# Read the RTL
read_rtl -top $top -parameter NUM_LANES=3 [lsort [glob rtl/*.sv]]
link_design
puts "synthesis: linked $top"

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "synthesis: [llength $clock_gates] clock gates from the RTL"

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Leave room for layout
# The build aims at a late cell derate of 10%, twice that of sign-off, because
# the multiply and the filter sums fill most of the period.
set_timing_derate -late 1.10 -cell_delay

# Build
# At high effort the synthesizer also builds at medium and keeps whichever
# its estimate rates better (FLOW-047). With builds "high" a dump of the
# mapped stage keeps it to the high-effort build alone, since dumps leave
# the further builds out. On the 32-law RTL with CLIP the medium build rated
# 0.2% better by the estimate, yet held 1,110 more cells and drew 0.34 mW
# more after layout than the high-effort one.
puts "synthesis: mapping on $threads threads"
if {$builds eq "high"} {
    synthesize -effort high -stages $out_dir/stages -dump map=$out_dir/mapped.tsv
} else {
    synthesize -effort high -stages $out_dir/stages
}

# Write the netlist
set netlist_file $out_dir/$top.v
write_netlist -flat -paths $netlist_file
write_register_record -flat $out_dir/registers.tsv
puts "synthesis: wrote $netlist_file"

# Report at the sign-off derate
set_timing_derate -late 1.05 -cell_delay
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_memories > $out_dir/memories.rpt
report_check_types > $out_dir/design_rules.rpt
report_self_check > $out_dir/self_check.rpt
puts "synthesis: worst slack [worst_slack] ns at ideal clocks"

# Count cells by unit and lane
set units {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
        continue
    }
    set parts [split $name .]
    if {[regexp {^g_lane\[(\d+)\]$} [lindex $parts 0] -> lane]} {
        set column "lane $lane"
        set level 2
        set unit "(lane)"
    } else {
        set column shared
        set level 0
        set unit "(top)"
    }
    if {[llength $parts] > $level + 1 && [string match u_* [lindex $parts $level]]} {
        set unit [lindex $parts $level]
    }
    if {$unit ni $units} {
        lappend units $unit
    }
    incr count($unit,$column)
    incr count(total,$column)
}
close $netlist

# Write the count table
set columns {"lane 0" "lane 1" "lane 2" shared}
set report [open $out_dir/cell_counts.rpt w]
puts $report [format "%-28s %8s %8s %8s %8s %8s" unit {*}$columns all]
foreach unit [concat [lsort $units] total] {
    set row {}
    foreach column $columns {
        lappend row [expr {[info exists count($unit,$column)] ? $count($unit,$column) : 0}]
    }
    puts $report [format "%-28s %8d %8d %8d %8d %8d" $unit {*}$row [expr [join $row +]]]
}
close $report
puts "synthesis: cell counts in $out_dir/cell_counts.rpt"
