source flow/setup.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# Every endpoint timed in this mode, no loop, one clock at each register. Misses are warnings in the log, which the
# make rule searches.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}
puts "mode check done: [file tail $::env(FLOW_SDC)]"
