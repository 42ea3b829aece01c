# Memory clock offsets on the routed layout

# Bring each memory's clock pin back toward the offset that
# MEMORY_CLOCK_OFFSET gives for its role, on the extracted wires of the
# first round. The tree's estimate leaves out the detours of the long
# wires from the taps, and on the first routed layout the memories came
# out up to 0.15 ns earlier than set. A delay buffer of MEMORY_CLOCK_STEP
# goes in front of the buffer beside the pin, or one that the tree put
# there comes out, where the offset misses by more than half a step, so
# that nothing else in the tree changes. Later rounds only report, since
# a step of about 0.16 ns swung the pins back and forth from round to
# round.
# Take the lane geometry of the part that BANDS_SCRIPT names, else maitland_gpe's
source [expr {[info exists ::env(BANDS_SCRIPT)] ? $::env(BANDS_SCRIPT) : [file join [file dirname [info script]] .. bands.tcl]}]

proc memory_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![string match RM_* [get_property [get_property $pin instance] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The instance that drives the input of an instance
proc driver_of {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc hold_memory_offsets {round} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set offsets $::env(MEMORY_CLOCK_OFFSET)
  set step $::env(MEMORY_CLOCK_STEP)
  set tolerance [expr {$round == 1 ? $step / 2.0 : 1e9}]
  set mean [memory_clock_mean]
  set changed 0
  dict for {lane roles} [lane_memories] {
    dict for {role inst} $roles {
      if {![dict exists $offsets $role]} {
        continue
      }
      set target [dict get $offsets $role]
      set offset [expr {[get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise] - $mean}]
      set pin_buffer ""
      foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin_buffer [$iterm getInst]
        }
      }
      if {$pin_buffer eq "" || ![string match clock_memory_* [$pin_buffer getName]]} {
        error "memory [$inst getName] has no clock buffer of its own beside its pin"
      }
      set action "kept"
      if {$offset < $target - $tolerance} {
        set count [expr {max(1, int(round(($target - $offset) / $step)))}]
        lassign [$pin_buffer getLocation] x y
        $pin_buffer setDoNotTouch 0
        for {set i 0} {$i < $count} {incr i} {
          set name eco_memory_delay_${round}_[incr ::memory_eco_delays]_
          set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins "[$pin_buffer getName]/A"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
          $buffer setDoNotTouch 1
        }
        $pin_buffer setDoNotTouch 1
        set action "$count delay buffers added"
        incr changed
      } elseif {$offset > $target + $tolerance} {
        set delay [driver_of $pin_buffer]
        if {$delay ne "" && [[$delay getMaster] getName] eq "sg13g2_buf_1"
            && [regexp {^(clock|eco)_memory_} [$delay getName]]} {
          set above [[$delay findITerm A] getNet]
          set input [$pin_buffer findITerm A]
          set net [$input getNet]
          $pin_buffer setDoNotTouch 0
          $delay setDoNotTouch 0
          $input disconnect
          $input connect $above
          $pin_buffer setDoNotTouch 1
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $net
          set action "a delay buffer taken out"
          incr changed
        } else {
          set action "late, with no delay buffer to take out"
        }
      }
      puts [format "Lane %d %s memory clock offset %+.3f ns against %+.3f ns: %s" $lane $role $offset $target $action]
    }
  }
  return $changed
}
set ::memory_eco_delays 0
