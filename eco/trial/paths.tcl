# Timing of the trial paths

# Pins of mapped gates by a name pattern: $instances maps gate to cell
proc gate_pins {instances pattern pin} {
  set pins {}
  dict for {gate cell} $instances {
    if {[string match $pattern $gate]} {
      lappend pins [get_pins $cell/$pin]
    }
  }
  if {[llength $pins] == 0} {
    error "no gate matches $pattern"
  }
  return $pins
}

# Ends of the response word's bit 0 at the response FIFO
proc response_ends {} {
  set pins {}
  foreach cell [get_cells -quiet "u_response_fifo.g_entry\\\[*\\\].word\\\[0\\\]*"] {
    lappend pins [get_pins [get_full_name $cell]/D]
  }
  if {[llength $pins] != 4} {
    error "expected 4 response FIFO entries of bit 0, found [llength $pins]"
  }
  return $pins
}

# Enable of a spare clock gate, from its hold flop
proc band_enable {band} {
  set pin [get_pins -quiet spare_clock_gate_$band/GATE]
  if {[llength $pin] != 1} {
    error "no clock gate spare_clock_gate_$band"
  }
  return $pin
}

# Tell whether a pin sits on a tie cell's net
proc on_tie {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Path groups of the change, or of the base alone when no gate is mapped.
# A spare clock gate whose enable sits on a tie has no path to it.
proc trial_groups {instances band} {
  set groups [list "response bit 0" [list -to [response_ends]]]
  if {![on_tie [band_enable $band]]} {
    lappend groups "gate $band enable" [list -to [band_enable $band]]
  }
  if {[dict size $instances] == 0} {
    return $groups
  }
  set flag [get_cells -of_objects [gate_pins $instances input_full Q]]
  set data [gate_pins $instances input_full D]
  lappend groups \
    "full-scale detect to flag" [list -through [concat [gate_pins $instances next_n A1] \
      [gate_pins $instances next_n A2]] -to $data] \
    "clearing write to flag" [list -through [gate_pins $instances keep Y] -to $data] \
    "flag held" [list -from $flag -through [gate_pins $instances next_n B1] -to $data] \
    "flag to read data" [list -from $flag -through [gate_pins $instances response_bit_0 A0]] \
    "register read select" [list -through [gate_pins $instances response_bit_0 S]] \
    "base read data through the mux" [list -through [gate_pins $instances response_bit_0 A1]]
  return $groups
}

# Worst setup and hold slack of each group at each corner. Returns a dict
# of group to corner to setup and hold slack; a group without a path fails.
proc group_slacks {groups corners} {
  set slacks {}
  foreach {group ends} $groups {
    foreach corner $corners {
      set pair {}
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -corner $corner {*}$ends -group_path_count 1 \
          -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          error "no $side path in group $group at the $corner corner"
        }
        lappend pair [get_property [lindex $paths 0] slack]
      }
      dict set slacks $group $corner $pair
    }
  }
  return $slacks
}

proc print_slacks {slacks channel label} {
  puts $channel [format "%-34s %-6s %10s %10s" group corner "setup ns" "hold ns"]
  dict for {group corners} $slacks {
    dict for {corner pair} $corners {
      puts $channel [format "%-34s %-6s %10.3f %10.3f" $group $corner {*}$pair]
      set key [string map {" " _ ":" _ "-" _} $group]
      puts [format "FIGURE %s_%s_%s_setup_ns %.3f" $label $key $corner [lindex $pair 0]]
      puts [format "FIGURE %s_%s_%s_hold_ns %.3f" $label $key $corner [lindex $pair 1]]
    }
  }
}

# Slew at every pin of the clock nets, the larger of rise and fall
proc clock_pin_slews {corner} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet [string map {\\ \\\\} $name]]
      if {[llength $pin] == 0} {
        error "the timer has no pin $name"
      }
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      dict set slews $name [expr {max($rise, $fall)}]
    }
  }
  if {[dict size $slews] == 0} {
    error "no clock net found"
  }
  return $slews
}
