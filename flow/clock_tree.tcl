# Clock tree repair

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

# Give every clock gate that drives registers directly a buffer of its own.
# The tree builder may leave a branch of ten registers or fewer without a
# tree, and sign-off fails a clock net that has none.
set mended 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name clock_branch_$mended -net_name clock_branch_$mended
    incr mended
  }
}
puts "Buffered $mended gated branches without a tree"

# Read the constraints again, so that the port budgets count from the
# mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
source [file join $flow_dir clock_report.tcl]

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and slack
source [file join $flow_dir clock_report.tcl]
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
