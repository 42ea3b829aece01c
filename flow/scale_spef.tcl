# Corner scaling of parasitics

# Write a copy of an extracted SPEF with every capacitance times a factor:
# the total of each net and every ground and coupling capacitor. Resistance
# stays as extracted.
proc scale_spef {nominal spef factor} {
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
  return $nets
}
