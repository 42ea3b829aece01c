# Core utilization of a layout

proc fail {message} {
  puts "UTILIZATION FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the options
set name ""
set def_path ""
set lef_paths {}
set target ""
set tolerance 0.5
set minimum ""
set maximum ""
foreach {option value} $argv {
  switch -- $option {
    -name { set name $value }
    -def { set def_path $value }
    -lef { lappend lef_paths $value }
    -target { set target $value }
    -tolerance { set tolerance $value }
    -minimum { set minimum $value }
    -maximum { set maximum $value }
    default { fail "unknown option $option" }
  }
}
if {$name eq "" || $def_path eq "" || [llength $lef_paths] == 0} {
  fail "usage: tclsh utilization.tcl -name NAME -def DEF -lef LEF ... \[-target PERCENT -tolerance PERCENT\]\
    \[-minimum PERCENT -maximum PERCENT\]"
}

# Take the size and class of every cell and site from the LEF files
set sizes {}
set classes {}
foreach path $lef_paths {
  set cell ""
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO - SITE { set cell [lindex $words 1] }
      CLASS {
        if {$cell ne ""} {
          dict set classes $cell [lrange $words 1 end]
        }
      }
      SIZE {
        if {$cell ne "" && [lindex $words 2] eq "BY"} {
          dict set sizes $cell [list [lindex $words 1] [lindex $words 3]]
        }
      }
      END {
        if {[lindex $words 1] eq $cell} {
          set cell ""
        }
      }
    }
  }
}
puts "Read [dict size $sizes] cell and site sizes from [llength $lef_paths] LEF files"

# Read units, rows and components of the layout
puts "Reading $def_path"
set units ""
set rows {}
set declared ""
set components {}
set section ""
set statement ""
set complete 0
foreach line [split [read_text $def_path] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {$section eq "COMPONENTS"} {
    if {[lindex $words 0] eq "END"} {
      set section done
      continue
    }
    append statement " " $line
    if {[string match *\;* $line]} {
      set words [regexp -all -inline {\S+} $statement]
      if {[lindex $words 0] eq "-"} {
        lappend components [lindex $words 1] [lindex $words 2]
      }
      set statement ""
    }
    continue
  }
  switch -- [lindex $words 0] {
    UNITS { set units [lindex $words 3] }
    ROW { lappend rows [lrange $words 2 4] [lrange $words 7 12] }
    COMPONENTS {
      set declared [lindex $words 1]
      set section COMPONENTS
    }
    END {
      set complete [expr {[lindex $words 1] eq "DESIGN"}]
    }
  }
}
if {!$complete} {
  fail "$def_path does not end with END DESIGN"
}
if {![string is integer -strict $units]} {
  fail "$def_path gives no distance units"
}
if {[llength $rows] == 0} {
  fail "$def_path has no rows"
}
if {$section ne "done"} {
  fail "$def_path has no complete COMPONENTS section"
}

# Take the core as the box around every row
set left Inf
set bottom Inf
set right -Inf
set top -Inf
foreach {place repeat} $rows {
  lassign $place site x y
  lassign $repeat columns - lines - step_x step_y
  if {![dict exists $sizes $site]} {
    fail "row site $site is in no LEF file"
  }
  set site_height [expr {round([lindex [dict get $sizes $site] 1] * $units)}]
  set site_width [expr {round([lindex [dict get $sizes $site] 0] * $units)}]
  set row_right [expr {$x + ($columns - 1) * $step_x + $site_width}]
  set row_top [expr {$y + ($lines - 1) * $step_y + $site_height}]
  set left [expr {min($left, $x)}]
  set bottom [expr {min($bottom, $y)}]
  set right [expr {max($right, $row_right)}]
  set top [expr {max($top, $row_top)}]
}
set core_area [expr {double($right - $left) * ($top - $bottom) / $units / $units}]

# Sum cells and memories, leaving out fillers
set cell_area 0.0
set memory_area 0.0
set cells 0
set memories 0
set fillers 0
set count 0
foreach {instance master} $components {
  incr count
  if {![dict exists $sizes $master]} {
    fail "component $instance is a $master, which is in no LEF file"
  }
  lassign [dict get $sizes $master] width height
  set class [expr {[dict exists $classes $master] ? [dict get $classes $master] : ""}]
  if {$class eq "CORE SPACER"} {
    incr fillers
  } elseif {[lindex $class 0] eq "BLOCK"} {
    set memory_area [expr {$memory_area + $width * $height}]
    incr memories
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
  }
}
if {$count != $declared} {
  fail "$def_path declares $declared components and lists $count"
}

# Report
set utilization [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
set density [expr {100.0 * $cell_area / ($core_area - $memory_area)}]
puts [format "  core %.3f x %.3f um, %d rows" [expr {($right - $left) / double($units)}] \
  [expr {($top - $bottom) / double($units)}] [expr {[llength $rows] / 2}]]
puts [format "  %d cells of %.1f um2, %d memories of %.1f um2, %d fillers left out" \
  $cells $cell_area $memories $memory_area $fillers]
puts [format "FIGURE utilization_%s_pct %.2f" $name $utilization]
puts [format "FIGURE cell_density_%s_pct %.2f" $name $density]
puts [format "FIGURE core_area_%s_um2 %.1f" $name $core_area]
# Hold the start to the target from above only. The outline was frozen at the
# target for the netlist of RTL freeze, and a later netlist with fewer cells
# starts lower in the same core.
if {$target ne "" && $utilization > $target + $tolerance} {
  fail [format "%s utilization is %.2f%%, above %s%% + %s" $name $utilization $target $tolerance]
}

# Hold it within a window where one is given, for an outline sized from
# its own netlist
if {$minimum ne "" && $utilization < $minimum} {
  fail [format "%s utilization is %.2f%%, below %s%%" $name $utilization $minimum]
}
if {$maximum ne "" && $utilization > $maximum} {
  fail [format "%s utilization is %.2f%%, above %s%%" $name $utilization $maximum]
}
set held {}
if {$target ne ""} {
  lappend held "at most $target% + $tolerance"
}
if {$minimum ne "" || $maximum ne ""} {
  lappend held "within [expr {$minimum eq "" ? "0" : $minimum}]% to [expr {$maximum eq "" ? "100" : $maximum}]%"
}
puts [format "UTILIZATION PASS %s utilization %.2f%%%s" $name $utilization \
  [expr {[llength $held] > 0 ? ", [join $held { and }]" : ""}]]
