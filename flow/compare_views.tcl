# Timing model check

set compare_dir $::env(COMPARE_DIR)
set side $::env(COMPARE_SIDE)
set corners {slow fast}
set clock_periods {clk_core 7.692 ring_clk 40.0}
file mkdir $compare_dir

# Port paths, each with the clock of its port
set inputs {
  bf_data[0] clk_core
  bf_data[47] clk_core
  bf_valid[1] clk_core
  cmp_rec_ready clk_core
  ring_in_data[0] ring_clk
  ring_in_valid ring_clk
}
set outputs {
  cmp_env[0] clk_core
  cmp_env[71] clk_core
  cmp_rec_data[0] clk_core
  cmp_rec_data[63] clk_core
  bf_ready[0] clk_core
  ring_out_data[0] ring_clk
}

# Names of the figures, in the order of the table
set figures {}
foreach {port clock} $inputs {
  lappend figures [list $port setup] [list $port hold]
}
foreach {port clock} $outputs {
  lappend figures [list $port max] [list $port min]
}

# Compare the figures of both sides and write the table
if {$side eq "table"} {
  set tolerance $::env(COMPARE_TOLERANCE)
  set failures {}
  set rows {}
  foreach corner $corners {
    set found [dict create]
    foreach source {layout model bare} {
      set file [file join $compare_dir ${source}_$corner.txt]
      if {![file exists $file]} {
        lappend failures "no figures from the $source at the $corner corner ($file)"
        continue
      }
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+) (setup|hold|max|min) (-?[0-9]+\.[0-9]+|none)( .*)?$} $line -> port kind value]} {
          dict set found $source $port $kind $value
        } else {
          lappend failures "unreadable line in $file: $line"
        }
      }
      close $channel
    }

    foreach figure $figures {
      lassign $figure port kind
      set values {}
      foreach source {layout model bare} {
        if {![dict exists $found $source $port $kind]} {
          set value none
        } else {
          set value [dict get $found $source $port $kind]
        }
        lappend values $value
      }
      lassign $values layout model bare
      if {$layout eq "none" || $model eq "none"} {
        lappend failures "$port $kind at $corner: no figure (layout $layout, model $model)"
        lappend rows [list $port $kind $corner $layout $model - $bare]
        continue
      }
      set difference [expr {$model - $layout}]
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s at %s: model %.4f ns, layout %.4f ns, %+.1f ps" \
          $port $kind $corner $model $layout [expr {1000.0 * $difference}]]
      }
      lappend rows [list $port $kind $corner $layout $model [format %+.1f [expr {1000.0 * $difference}]] $bare]
    }
  }

  # Write the table, one row a path and corner
  set table [file join $compare_dir compare_views.rst]
  set channel [open $table w]
  puts $channel ".. list-table:: Liberty models against the final layout, in ns (written by flow/compare_views.tcl)"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  set header {Port Check Corner Layout Model {Difference (ps)} {Model without derate}}
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $channel [format "   %s %s" [expr {$first ? "* -" : "  -"}] $cell]
      set first 0
    }
  }
  close $channel
  puts [format "%-18s %-6s %-6s %9s %9s %9s %9s" Port Check Corner Layout Model Diff/ps {No derate}]
  foreach row $rows {
    puts [format "%-18s %-6s %-6s %9s %9s %9s %9s" {*}$row]
  }
  puts "Wrote $table"

  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 0} {
    puts "FAIL [llength $failures] of the figures differ, are missing or can't be read"
    exit 1
  }
  puts "PASS [llength $rows] figures within [expr {1000.0 * $tolerance}] ps"
  exit
}

# Time the one corner of this session
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
if {[llength $view_corner] != 1} {
  error "the check needs a session with one corner, not $view_corner"
}
set liberty [file join $::env(COMPARE_LIBERTY_DIR) ${design}_$view_corner.lib]
if {![file exists $liberty]} {
  error "no timing model $liberty"
}

# Load the final layout with its corner's parasitics
if {$side eq "layout"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef [file join $::env(COMPARE_SPEF_DIR) ${design}_$view_corner.spef]
} elseif {$side eq "model"} {

  # Wrap the model alone, with its own ports
  define_corners $view_corner
  read_liberty -corner $view_corner $liberty
  set cell [sta::find_liberty_cell $design]
  if {$cell eq "NULL" || $cell eq ""} {
    error "$liberty has no cell $design"
  }
  set ports [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set name [$port name]
    set index ""
    regexp {^(\w+)\[([0-9]+)\]$} $name -> name index
    dict lappend ports $name $index
    dict set directions $name $direction
  }
  $iterator finish
  set wrapper [file join $compare_dir wrapper_$view_corner.v]
  set channel [open $wrapper w]
  puts $channel "module wrapper ([join [dict keys $ports] {, }]);"
  dict for {name indices} $ports {
    if {[lindex $indices 0] eq ""} {
      puts $channel "  [dict get $directions $name] $name;"
    } else {
      set indices [lsort -integer $indices]
      puts $channel "  [dict get $directions $name] \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    }
  }
  set connections {}
  foreach name [dict keys $ports] {
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design wrapper
} else {
  error "unknown side $side"
}

# Write the constraints of the check
# Every port delay is zero at the clock port, so that a figure is the arc of
# the model itself. The derates are those of sign-off, and at the model they
# fall on the block's own arcs as on any other cell.
set sdc [file join $compare_dir ports_${side}_$view_corner.sdc]
set channel [open $sdc w]
dict for {clock period} $clock_periods {
  puts $channel "create_clock -name $clock -period $period \[get_ports $clock\]"
}
puts $channel "set_propagated_clock \[all_clocks\]"
foreach {kind factor} {early 0.95 late 1.05} {
  puts $channel "set_timing_derate -$kind $factor -cell_delay"
  puts $channel "set_timing_derate -$kind $factor -net_delay"
}
puts $channel "set_case_analysis 0 \[get_ports {scan_en test_mode}\]"
puts $channel "set_load 0.020 \[all_outputs\]"
foreach {port clock} $inputs {
  puts $channel "set_input_delay 0 -clock $clock \[get_ports {$port}\]"
}
foreach {port clock} $outputs {
  puts $channel "set_output_delay 0 -clock $clock \[get_ports {$port}\]"
}
close $channel
read_sdc $sdc

# Find the worst path of a port and check, within the port's clock
proc port_figure {port clock direction delay period} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
      -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] \
      -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$direction eq "in"} {
    set far [get_full_name [get_property $path endpoint]]
    set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
  } else {
    set far [get_full_name [get_property $path startpoint]]
    set value [expr {$delay eq "max" ? $period - $slack : $slack}]
  }
  return [format "%.4f %s" $value $far]
}

# Record the figures of every port path
proc record_figures {file inputs outputs clock_periods} {
  set channel [open $file w]
  foreach {direction list} [list in $inputs out $outputs] {
    foreach {port clock} $list {
      set period [dict get $clock_periods $clock]
      set kinds [expr {$direction eq "in" ? {setup max hold min} : {max max min min}}]
      foreach {kind delay} $kinds {
        set figure [port_figure $port $clock $direction $delay $period]
        puts $channel "$port $kind $figure"
        puts "  $port $kind $figure"
      }
    }
  }
  close $channel
}

puts "Timing the port paths at the $view_corner corner on the $side"
record_figures [file join $compare_dir ${side}_$view_corner.txt] $inputs $outputs $clock_periods

# Time the model again without derates
# This shows which arcs of the model already contain the derate.
if {$side eq "model"} {
  puts "Timing the port paths at the $view_corner corner on the model without derates"
  unset_timing_derate
  record_figures [file join $compare_dir bare_$view_corner.txt] $inputs $outputs $clock_periods
}
