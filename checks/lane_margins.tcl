set check lane-margins
source checks/common.tcl
extract_routed_wires

# WORST PATH
# Slack of the worst path from a lane's pins to a group of its capture flops. The report must name the corner, the
# kind of check and an endpoint of the group, or the margin is not measured.
proc worst_slack {inputs pins endpoint_pattern delay corner} {
    with_output_to_variable text [list report_checks -from $inputs -to $pins -path_delay $delay -scenes $corner -digits 2]
    if {![regexp -line {^Endpoint: (\S+)} $text -> endpoint] ||
        ![regexp -line {^Path Type: (\S+)} $text -> type] ||
        ![regexp -line {^Corner: (\S+)} $text -> found_corner] ||
        ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no complete $delay path at $corner to $endpoint_pattern"
    }
    if {![string match $endpoint_pattern $endpoint] || $type ne $delay || $found_corner ne $corner} {
        error "report for $endpoint_pattern at $corner gave $endpoint, $type, $found_corner"
    }
    return $slack
}

# MARGINS
# Setup and hold of each lane's rising and falling capture flops at SS and FF, as the constraints give them.
set table [open $::env(CHECK_DIR)/lane_margins.txt w]
puts $table [format "%-5s %-5s %12s %12s %12s %12s" lane edge "setup SS" "hold SS" "setup FF" "hold FF"]
foreach lane {rx0 rx1} {
    set inputs [get_ports "${lane}_data\[*\] ${lane}_frame"]
    foreach edge {rise fall} {
        set pins [get_pins "u_lane_$lane.${edge}_data_q*/D u_lane_$lane.${edge}_frame_q*/D"]
        if {[llength $inputs] != 4 || [llength $pins] != 4} {
            verdict $lane:$edge 0 "[llength $inputs] lane inputs and [llength $pins] capture flop inputs, not 4 and 4"
            continue
        }
        set row {}
        foreach corner {slow fast} {
            foreach {name delay} {setup max hold min} {
                set item $lane:$edge:$name:$corner
                if {[catch {worst_slack $inputs $pins "u_lane_$lane.${edge}_*" $delay $corner} slack]} {
                    verdict $item 0 "not measured: $slack"
                    lappend row "-"
                    continue
                }
                verdict $item [expr {$slack >= 0.0}] "$slack ps"
                lappend row $slack
            }
        }
        puts $table [format "%-5s %-5s %12s %12s %12s %12s" $lane $edge {*}$row]
    }
}
close $table

finish
