lassign $argv netlist_file output_file
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# REGISTERS OBSERVED
# Bench wire, register name in the netlist, and width (0 for a single bit).
set probes {}
foreach lane {0 1} {
    lappend probes [list "wptr\[$lane\]" u_lane_rx$lane.wptr_bin_q 4]
    for {set slot 0} {$slot < 8} {incr slot} {
        lappend probes [list "entry\[$lane\]\[$slot\]" "u_lane_rx$lane.entry_q\[$slot\]" 57]
    }
    lappend probes [list "rptr\[$lane\]" u_front_end.u_fifo_read$lane.rptr_bin_q 4]
    lappend probes [list "head\[$lane\]" u_front_end.u_fifo_read$lane.head_q 57]
    lappend probes [list "offset\[$lane\]" u_front_end.u_fifo_read$lane.offset_q 32]
    lappend probes [list "ready\[$lane\]" u_front_end.u_fifo_read$lane.ready_q 0]
    lappend probes [list "synced\[$lane\]" u_front_end.u_fifo_read$lane.synced_q 0]
    lappend probes [list "taken\[$lane\]" u_front_end.taken${lane}_q 24]
}
lappend probes [list taken_strobe u_front_end.taken_strobe_q 0]
lappend probes [list core_time u_front_end.u_sample_pacer.time_q 32]

# NETLIST FLOPS
# Synthesis keeps each register's name, with a suffix after '$', and its polarity, so the bit is the inverse of QN.
set flops [dict create]
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\w+_ASAP7_75t_\w+)\s+\\(\S+)\s+\(} $line -> master name]} {
        set register [lindex [split $name \$] 0]
        if {[dict exists $flops $register]} {
            dict set flops $register duplicate 1
        } else {
            dict set flops $register [dict create master $master name $name duplicate 0]
        }
    }
}
close $channel

# PROBE ASSIGNMENTS
set lines {}
foreach probe $probes {
    lassign $probe wire register width
    if {$width == 0} {
        set bits [list [list $wire $register]]
    } else {
        set bits {}
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits [list "$wire\[$bit\]" "$register\[$bit\]"]
        }
    }
    foreach pair $bits {
        lassign $pair target key
        if {![dict exists $flops $key]} {
            fail "no flop for $key"
            continue
        }
        set flop [dict get $flops $key]
        if {[dict get $flop duplicate]} {
            fail "more than one instance named $key"
        } elseif {![regexp {^(SDFH|DFFHQN)x\d+_} [dict get $flop master]]} {
            fail "$key is a [dict get $flop master], not a rising-edge flop with QN"
        } else {
            lappend lines "assign $target = ~dut.\\[dict get $flop name] .QN;"
        }
    }
}

if {$failures} {
    puts "probe list: $failures failed"
    exit 1
}
set channel [open $output_file w]
puts $channel "// Written by tests/timestamp_probes.tcl from $netlist_file"
puts $channel [join $lines \n]
close $channel
puts "probe list: [llength $lines] register bits"
