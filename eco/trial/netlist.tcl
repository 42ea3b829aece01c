# Trial change as gates on spare cells

# Each gate names its spare type and, pin by pin, what the pin takes: a new
# net by its label, low (the pin stays on its island's tie-low net), the
# output of a base register (q NAME), the net now on a base cell's pin
# (pin NAME PIN), or the reset that a base register gets, at the leaf of
# its tree nearest the gate (reset NAME). A flip-flop's output keeps its
# net, which the label then names. Base names are the hierarchical names
# of synthesis, without escapes or register suffixes.
set trial_gates {}
set trial_takeovers {}

proc gate {name master pins} {
  lappend ::trial_gates [list $name sg13g2_$master $pins]
}

# Move base cells' pins onto a new net: takeover LABEL {NAME PIN} ...
proc takeover {label args} {
  dict set ::trial_takeovers $label $args
}

# Build the netlist with repeaters on the new nets that the dict of label
# to count names
proc trial_netlist {repeaters} {
  set ::trial_gates {}
  set ::trial_takeovers {}

  # Detect a full-scale sample in lane 1's IN stage register
  # Only +32767 and -32768 have bits 14:0 all equal and unlike bit 15, so a
  # sample is full scale where bits 14:0 are all zeros under bit 15 high or
  # all ones under bit 15 low. The IN stage register holds 0 in a cycle
  # without a sample, which is no full scale. Each half of bits 14:0 is
  # tested in an island of its own, and only the two halves' results and
  # bit 15 cross between islands: two four-bit groups tested for all ones
  # (NAND4, low) and all zeros (NOR4, high), joined by a NOR2 and by a NAND2
  # and an inverter, and bit 15 picks the half's result in a mux. Only two
  # islands lie within 300 um of the register, and four-input cells of a
  # third lay 370 um away. The last group has three bits, with bit 0 on two
  # pins of its NAND4 and a tied pin of its NOR4.
  set input g_lane\[1\].u_lane.u_input
  set sign [list q $input.sample_q\[15\]]
  set halves [list {{14 13 12 11} {10 9 8 7}} {{6 5 4 3} {2 1 0 0}}]
  for {set half 0} {$half < 2} {incr half} {
    set ones {}
    set zeros {}
    foreach group [lindex $halves $half] {
      set k [llength $ones]
      set name ${half}_$k
      set bits [lmap bit $group {list q $input.sample_q\[$bit\]}]
      set last [expr {[lindex $group 3] != [lindex $group 2] ? [lindex $bits 3] : "low"}]
      gate ones_$name nand4_1 [dict create A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] \
        D [lindex $bits 3] Y ones_$name]
      gate zeros_$name nor4_1 [dict create A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D $last \
        Y zeros_$name]
      lappend ones ones_$name
      lappend zeros zeros_$name
    }
    gate all_ones_$half nor2_1 [dict create A [lindex $ones 0] B [lindex $ones 1] Y all_ones_$half]
    gate not_all_zeros_$half nand2_1 [dict create A [lindex $zeros 0] B [lindex $zeros 1] Y not_all_zeros_$half]
    gate all_zeros_$half inv_1 [dict create A not_all_zeros_$half Y all_zeros_$half]
    gate full_$half mux2_1 [dict create A0 all_ones_$half A1 all_zeros_$half S $sign X full_$half]
  }

  # Decode the new register's address in the bridge
  # Register target 0 and address 5 come from the executing request's
  # registers: target bits 1:0 and address bits 4:3 and 1 low, bits 2 and 0
  # high. The write adds a running, non-read request.
  set bridge u_core_bridge
  gate register_target nor4_1 [dict create A [list q $bridge.exec_target\[1\]] B [list q $bridge.exec_target\[0\]] \
    C [list q $bridge.exec_word\[4\]] D [list q $bridge.exec_word\[3\]] Y register_target]
  gate flag_write_near nand4_1 [dict create A register_target B [list q $bridge.exec_word\[2\]] \
    C [list q $bridge.exec_word\[0\]] D [list q $bridge.executing] Y flag_write_near]
  gate flag_write nor4_1 [dict create A flag_write_near B [list q $bridge.exec_word\[1\]] \
    C [list q $bridge.exec_read] D low Y flag_write]
  gate address_bit1_low inv_1 [dict create A [list q $bridge.exec_word\[1\]] Y address_bit1_low]
  gate flag_read_n nand4_1 [dict create A register_target B [list q $bridge.exec_word\[2\]] \
    C [list q $bridge.exec_word\[0\]] D address_bit1_low Y flag_read_n]

  # Hold the flag and widen the read
  # The next state is (full_0 & full_1) | (flag & ~(write & data bit 0)),
  # built as an AND-OR-invert and an inverter. The read takes the flag where
  # the new register is read, which the base reads as 0, and the base's
  # value elsewhere, so it replaces the response word's bit 0 on its way to
  # the four response FIFO entries. The flag's reset comes from the tree of
  # the bridge's status registers.
  gate keep nand2_1 [dict create A flag_write B [list q $bridge.exec_data\[0\]] Y keep]
  gate next_n a22oi_1 [dict create A1 full_0 A2 full_1 B1 input_full B2 keep Y next_n]
  gate next inv_1 [dict create A next_n Y next]
  gate input_full sdfrbpq_1 [dict create D next RESET_B [list reset $bridge.status_clip\[1\]] Q input_full]
  set entry [list pin u_response_fifo.g_entry\[0\].word\[0\] D]
  gate response_bit_0 mux2_1 [dict create A0 input_full A1 $entry S flag_read_n X response_bit_0]
  takeover response_bit_0 {*}[lmap k {0 1 2 3} {list u_response_fifo.g_entry\[$k\].word\[0\] D}]

  # Repeat the long nets through spare buffers: the driver takes the first
  # piece, and the last buffer drives the label's loads
  dict for {label count} $repeaters {
    set index [lsearch -index 0 $::trial_gates [driver_of $label]]
    lassign [lindex $::trial_gates $index] name master pins
    dict set pins [output_pin $master] ${label}_repeated_0
    lset ::trial_gates $index [list $name $master $pins]
    for {set j 1} {$j <= $count} {incr j} {
      set output [expr {$j < $count ? "${label}_repeated_$j" : $label}]
      gate ${label}_repeater_$j buf_4 [dict create A ${label}_repeated_[expr {$j - 1}] X $output]
    }
  }
  return $::trial_gates
}

# Name of the gate whose output carries a label
proc driver_of {label} {
  foreach gate $::trial_gates {
    lassign $gate name master pins
    if {[dict get $pins [output_pin $master]] eq $label} {
      return $name
    }
  }
  error "no gate drives $label"
}
