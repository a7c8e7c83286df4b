lassign $argv netlist_file chain_file output_file
set chain_count 16
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# NETLIST SCAN FLOPS
set netlist_master [dict create]
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(SDF[HL]x\d+_ASAP7_75t_\w+)\s+\\?(\S+)\s+\(} $line -> master name]} {
        dict set netlist_master $name $master
    }
}
close $channel

# CHAIN LIST
set chains [dict create]
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock stated]} {
        dict set chains $index [dict create clock $clock stated $stated cells {}]
    } elseif {[regexp {^(\S+) (\S+)$} $line -> name master]} {
        dict with chains $index { lappend cells [list [string map {\\ {}} $name] $master] }
    } else {
        fail "unparsed line in the chain list: $line"
    }
}
close $channel

# LIST AGAINST NETLIST
set listed [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $chains $index]} {
        fail "chain $index is not in the chain list"
        continue
    }
    set cells [dict get $chains $index cells]
    if {[llength $cells] != [dict get $chains $index stated]} {
        fail "chain $index lists [llength $cells] flops under a header of [dict get $chains $index stated]"
    }
    foreach cell $cells {
        lassign $cell name master
        if {[dict exists $listed $name]} {
            fail "$name is listed twice"
        }
        dict set listed $name $index
        if {![dict exists $netlist_master $name]} {
            fail "$name is no scan flop of the netlist"
        } elseif {[dict get $netlist_master $name] ne $master} {
            fail "$name is [dict get $netlist_master $name] in the netlist, $master in the list"
        }
    }
}
foreach name [dict keys $netlist_master] {
    if {![dict exists $listed $name]} {
        fail "scan flop $name is in no chain"
    }
}

# SHIFT DELAY
# scan_in changes 2 ns after a rising scan_clk edge. A rising-edge stage takes it at the next rising edge and a
# falling-edge stage at the next falling edge, so a run of falling-edge stages followed by a rising one shifts one
# bit in one cycle fewer than its stage count. scan_out is sampled just before each rising edge. Each stage
# drives only QN, so a chain inverts once per stage.
puts [format "%-6s %-9s %8s %8s %8s %6s" chain clock flops falling delay invert]
set delays {}
set inverts {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set time 0.2
    set falling 0
    set cells [expr {[dict exists $chains $index] ? [dict get $chains $index cells] : {}}]
    foreach cell $cells {
        if {[string match SDFL* [lindex $cell 1]]} {
            set time [expr {floor($time - 0.5) + 1.5}]
            incr falling
        } else {
            set time [expr {floor($time) + 1.0}]
        }
    }
    set delay [expr {int(floor($time))}]
    set invert [expr {[llength $cells] % 2}]
    lappend delays $delay
    lappend inverts $invert
    lappend lengths [llength $cells]
    set clock [expr {[dict exists $chains $index] ? [dict get $chains $index clock] : "-"}]
    puts [format "%-6d %-9s %8d %8d %8d %6d" $index $clock [llength $cells] $falling $delay $invert]
}
puts "netlist scan flops [dict size $netlist_master], listed [dict size $listed]"

set channel [open $output_file w]
puts $channel "localparam int CHAIN_FLOPS \[$chain_count\] = '{[join $lengths {, }]};"
puts $channel "localparam int CHAIN_DELAY \[$chain_count\] = '{[join $delays {, }]};"
puts $channel "localparam bit CHAIN_INVERT \[$chain_count\] = '{[join $inverts {, }]};"
close $channel

if {$failures} {
    puts "chain list check: $failures failed"
    exit 1
}
puts "chain list check: PASS"
