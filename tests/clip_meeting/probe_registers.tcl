# Bridge registers of the CLIP meeting probe

# Registers that the STATUS write strobe is decoded from
set registers {
    executing exec_read exec_target[0] exec_target[1]
    exec_word[0] exec_word[1] exec_word[2] exec_word[3] exec_word[4]
}

proc fail {message} {
    puts "CLIP-MEETING FAIL $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh probe_registers.tcl OUTPUT.svh NETLIST, or -rtl in place of NETLIST"
}
lassign $argv output source

# Name each register in the RTL
if {$source eq "-rtl"} {
    set header "`define PROBE_ON_RTL"
    foreach register $registers {
        set path($register) "bench.dut.u_core_bridge.$register"
    }
}

# Find each register's flip-flop in a flat netlist
# Synthesis appends its own suffix after a '$' to a register's name, and the
# suffix follows the register's enable and reset, so only the part before it
# is matched, on cells whose name holds "df", the kit's flip-flops. A name
# found on no flip-flop, or on more than one, fails.
if {$source ne "-rtl"} {
    if {![file readable $source]} {
        fail "can't read the netlist $source"
    }
    set header "// Bridge flip-flops of $source"
    foreach register $registers {
        set found($register) {}
    }
    set netlist [open $source]
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s*(\w+)\s+\\(u_core_bridge\.[^\s$]+)(\$\S*)?\s+\(} $line -> cell name suffix]} {
            continue
        }
        set register [string range $name [string length u_core_bridge.] end]
        if {[info exists found($register)] && [string match *df* $cell]} {
            lappend found($register) [list $cell "\\$name$suffix "]
        }
    }
    close $netlist
    foreach register $registers {
        set count [llength $found($register)]
        if {$count != 1} {
            fail "$count flip-flops of u_core_bridge.$register in $source, expected exactly one"
        }
        lassign [lindex $found($register) 0] cell instance
        puts "clip meeting probe: u_core_bridge.$register is $instance (${cell})"
        set path($register) "bench.dut.$instance.Q"
    }
}

# Write the assignments
set file [open $output w]
puts $file "// Written by tests/clip_meeting/probe_registers.tcl"
puts $file $header
foreach register $registers {
    puts $file "assign $register = $path($register);"
}
close $file
puts "clip meeting probe: [llength $registers] registers written to $output"
