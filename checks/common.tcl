# VERDICTS
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global check failures
    puts "$check check: $failures failed"
    if {$failures} {
        exit 1
    }
}

# DESIGN
# A missing database is a failure of its own, before the reader stops on it.
if {![file readable $::env(FLOW_INPUT_DEF)]} {
    verdict design 0 "cannot read $::env(FLOW_INPUT_DEF)"
    finish
}
source flow/setup.tcl
set block [ord::get_db_block]
verdict design 1 "$::env(FLOW_INPUT_DEF) with [file tail $::env(FLOW_SDC)]"

# EXTRACTED WIRES
# As the routing stage does: extraction with the platform's rules, then the constraints again with the built trees
# and propagated clocks. A database without routed wires has nothing to extract, so it fails here.
proc extract_routed_wires {} {
    global block platform_dir
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open_nets
        }
    }
    verdict routed [expr {$open_nets == 0}] "$open_nets signal nets without routed wires"
    if {$open_nets} {
        finish
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
