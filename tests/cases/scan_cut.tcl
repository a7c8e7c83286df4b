# Writes a copy of the netlist with the scan input of flop 1000 of chain 3 left open.
lassign $argv netlist_file chain_file output_file

set channel [open $chain_file]
set chain -1
set position 0
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        set position 0
    } elseif {$chain == 3 && [incr position] == 1000} {
        set victim [string map {\\ {}} [lindex $line 0]]
        break
    }
}
close $channel

set input [open $netlist_file]
set output [open $output_file w]
set inside 0
set cut 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s+SDF\w+\s+\\?(\S+)\s+\(} $line -> name]} {
        set inside [expr {$name eq $victim}]
    }
    if {$inside && [regsub {\.SI\([^)]*\)} $line {.SI()} line]} {
        set inside 0
        incr cut
    }
    puts $output $line
}
close $input
close $output
if {$cut != 1} {
    error "scan input of $victim not found"
}
puts "cut the scan input of $victim"
