# Writes a copy of the netlist in which lane 0's Gray write pointer enters the core's synchronizer with bits 0 and 1
# swapped, by exchanging the D nets of the two first-stage flops.
lassign $argv netlist_file output_file
set victims [list u_front_end.u_fifo_read0.u_sync_wptr.stage1_q\[0\] u_front_end.u_fifo_read0.u_sync_wptr.stage1_q\[1\]]

proc flop_of {line} {
    if {[regexp {^\s+\w+_ASAP7_75t_\w+\s+\\(\S+)\s+\(} $line -> name]} {
        return [lindex [split $name \$] 0]
    }
    return ""
}

# D NETS
set nets [dict create]
set input [open $netlist_file]
set current ""
while {[gets $input line] >= 0} {
    set flop [flop_of $line]
    if {$flop ne ""} {
        set current $flop
    }
    if {$current in $victims && [regexp {\.D\(([^)]+)\)} $line -> net]} {
        dict set nets $current $net
        set current ""
    }
}
close $input
if {[dict size $nets] != 2} {
    error "found the D nets of [dict size $nets] of the 2 flops"
}

# SWAPPED COPY
set swap [dict create [lindex $victims 0] [dict get $nets [lindex $victims 1]] \
                      [lindex $victims 1] [dict get $nets [lindex $victims 0]]]
set input [open $netlist_file]
set output [open $output_file w]
set current ""
set swapped 0
while {[gets $input line] >= 0} {
    set flop [flop_of $line]
    if {$flop ne ""} {
        set current $flop
    }
    if {$current in $victims && [regexp {\.D\([^)]+\)} $line]} {
        regsub {\.D\([^)]+\)} $line ".D([dict get $swap $current])" line
        set current ""
        incr swapped
    }
    puts $output $line
}
close $input
close $output
if {$swapped != 2} {
    error "swapped $swapped D nets"
}
puts "swapped the D nets of [join $victims { and }]"
