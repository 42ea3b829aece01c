# Scan chain table for the shift testbench

if {$argc != 3} {
  puts stderr "usage: tclsh scan_chains.tcl CHAIN_REPORT CHAIN_COUNT OUTPUT.svh"
  exit 2
}
lassign $argv report_path chain_count output_path

proc fail {message} {
  puts "SCAN-CHAINS FAIL $message"
  exit 1
}

# Read the report, one element a line: chain, position or "-", instance, cell, clock
if {![file readable $report_path]} {
  fail "no chain report at $report_path"
}
set report [open $report_path]
set chains {}
set line_number 0
while {[gets $report line] >= 0} {
  incr line_number
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5} {
    fail "line $line_number of $report_path is not chain, position, instance, cell, clock: $line"
  }
  lassign $fields chain position name cell clock
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count} {
    fail "line $line_number names chain $chain, outside 0 to [expr {$chain_count - 1}]"
  }
  if {$position eq "-"} {
    continue
  }

  # Drop the database's escapes, so that the name is the netlist's
  set name [regsub -all {\\(.)} $name {\1}]
  set expected [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position ne $expected} {
    fail "line $line_number gives position $position of chain $chain, where $expected was due"
  }
  dict lappend chains $chain $name
}
close $report

# Every chain must hold at least one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain has no flops in $report_path"
  }
  lappend lengths [llength [dict get $chains $chain]]
}
set longest [tcl::mathfunc::max {*}$lengths]

# Write the table and tap the Q pin of every flop in chain order
set output [open $output_path w]
puts $output "// Scan chains read from [file normalize $report_path]"
puts $output ""
puts $output "localparam int CHAINS = $chain_count;"
puts $output "localparam int MAX_LENGTH = $longest;"
puts $output "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $output ""
puts $output "wire \[MAX_LENGTH-1:0\] chain_q \[CHAINS\];"
puts $output ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $output "assign chain_q\[$chain\]\[$position\] = dut.\\$name .Q;"
    incr position
  }
  if {$position < $longest} {
    puts $output "assign chain_q\[$chain\]\[MAX_LENGTH-1:$position\] = '0;"
  }
}
puts $output ""
puts $output "function automatic string flop_name(int chain, int position);"
puts $output "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $output "    $chain: case (position)"
  set position 0
  foreach name [dict get $chains $chain] {
    puts $output "      $position: return \"[string map {\\ \\\\ \" \\\"} $name]\";"
    incr position
  }
  puts $output "      default: return \"\";"
  puts $output "    endcase"
}
puts $output "    default: return \"\";"
puts $output "  endcase"
puts $output "endfunction"
close $output

puts "Scan chains: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to $longest flops,\
  [expr [join $lengths +]] in all"
