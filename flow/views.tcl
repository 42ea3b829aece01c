# Hand-off views

set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set abstract [file join $view_dir $design.lef]
file mkdir $view_dir

# Put the name of this script in place of the writer's own first line, so
# that a view written again from the same layout is equal to the last one
proc mark_view {file prefix suffix} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[string match "${prefix}*generated-by:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set channel [open $file w]
  set target [expr {[info exists ::env(VIEWS_TARGET)] ? $::env(VIEWS_TARGET) : "views"}]
  puts $channel "${prefix}Written by flow/views.tcl (make $target)${suffix}"
  puts $channel [join $lines \n]
  close $channel
}

# Read the abstract back into an empty session, as the chip's flow reads it
if {$::env(VIEW) eq "readback"} {
  puts "Reading back [file tail $abstract]"
  read_lef $::env(TECH_LEF)
  read_lef $abstract
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "the abstract gives no macro $design"
  }

  # Collect the areas as written
  set written [dict create]
  set pins 0
  set channel [open $abstract]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      incr pins
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s+LAYER\s+\S+\s*;} $line -> kind value]} {
      dict set written $pin $kind $value
    }
  }
  close $channel
  if {[llength [$master getMTerms]] != $pins} {
    error "the router read [llength [$master getMTerms]] of the $pins pins"
  }

  # Compare them with what the router took
  set gates 0
  set diffusions 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    set gate 0.0
    set model [$mterm getDefaultAntennaModel]
    if {$model ne "NULL"} {
      foreach pair [$model getGateArea] {
        set gate [expr {$gate + [lindex $pair 0]}]
      }
    }
    set diff 0.0
    foreach pair [$mterm getDiffArea] {
      set diff [expr {$diff + [lindex $pair 0]}]
    }
    foreach {kind value} [list GATE $gate DIFF $diff] {
      set expected [expr {[dict exists $written $pin $kind] ? [dict get $written $pin $kind] : 0.0}]
      if {abs($value - $expected) > 1e-6} {
        error "pin $pin: [string tolower $kind] area $expected written, $value read"
      }
    }
    if {$gate == 0.0 && $diff == 0.0} {
      error "pin $pin has no antenna area"
    }
    incr gates [expr {$gate > 0.0}]
    incr diffusions [expr {$diff > 0.0}]
  }
  puts "Abstract read back: $pins pins, $gates with gate area, $diffusions with diffusion area"
  exit
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

# Write the abstract, whose antenna areas the next step rewrites from the
# database
if {$::env(VIEW) eq "abstract"} {
  puts "Writing the abstract"
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW)
  exit
}

# Time the one corner loaded with its own parasitics
if {[llength $view_corner] != 1} {
  error "views need a session with one corner, not $view_corner"
}
read_spef [file join $view_dir ${design}_$view_corner.spef]

# Write the mode's constraints as read on the final layout
if {$::env(VIEW) eq "constraints"} {
  puts "Writing the $mode constraints"
  set sdc [file join $view_dir ${design}_$mode.sdc]
  read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
  write_sdc $sdc
  mark_view $sdc "# " ""
  exit
}

# Read the constraints without the driving cell of the inputs, which the
# timing model would otherwise count into every arc of the block
set channel [open [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set model_sdc [file join $::env(OBJECTS_DIR) views_$mode.sdc]
set channel [open $model_sdc w]
puts $channel $constraints
close $channel
read_sdc $model_sdc

# Write the timing model of the corner
puts "Writing the $view_corner timing model"
set model [file join $view_dir ${design}_$view_corner.lib]
write_timing_model -library_name ${design}_$view_corner $model
mark_view $model "/* " " */"
