set check uncertainty
source checks/common.tcl
set mode [file rootname [file tail $::env(FLOW_SDC)]]

# UNCERTAINTY ON PATHS
# The uncertainty on the worst path to each endpoint of a class. Setup uncertainty is printed as a negative entry and
# hold as a positive one, and a wrong sign shows as a negative value. A path without an entry, or an incomplete path,
# counts as a value of its own, so it can never match a target.
proc uncertainties {options delay} {
    with_output_to_variable text [list report_checks {*}$options -path_delay $delay -group_path_count 100000 \
                                      -endpoint_path_count 1 -digits 2]
    set values {}
    foreach path [lrange [split [string map [list "\nStartpoint:" \x01] "\n$text"] \x01] 1 end] {
        if {![regexp -line "^Path Type: $delay\$" $path] || ![regexp -line {slack \((MET|VIOLATED)\)$} $path]} {
            lappend values incomplete
            continue
        }
        set sign [expr {$delay eq "max" ? -1.0 : 1.0}]
        set total 0.0
        set entries 0
        foreach {line value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-clock )?clock uncertainty$} $path] {
            set total [expr {$total + $sign * $value}]
            incr entries
        }
        lappend values [expr {$entries ? [format %.1f $total] : "none"}]
    }
    return $values
}

proc judge_class {name options setup} {
    set hold 8.0
    foreach {check delay target} [list setup max $setup hold min $hold] {
        set values [uncertainties $options $delay]
        set found [lsort -unique $values]
        verdict $check:$name [expr {[llength $values] > 0 && $found eq [format %.1f $target]}] \
            "[join $found {, }] ps on [llength $values] paths (target [format %.1f $target] ps)"
    }
}

# PATH CLASSES
# Setup targets by class, 3% of the period where the specification gives no figure of its own; hold is 8 ps on all.
if {$mode eq "func"} {
    judge_class clk_core [list -from [get_clocks clk_core] -to [get_clocks clk_core]] 25
    foreach lane {rx0 rx1} {
        set capture [get_cells "u_lane_$lane.rise_data_q* u_lane_$lane.rise_frame_q* u_lane_$lane.fall_data_q* u_lane_$lane.fall_frame_q*"]
        set capture_names [lmap cell $capture { get_full_name $cell }]
        set internal {}
        foreach pin [all_registers -clock ${lane}_clk -data_pins] {
            if {[get_full_name [get_cells -of_objects $pin]] ni $capture_names} {
                lappend internal $pin
            }
        }
        verdict $lane:capture_flops [expr {[llength $capture] == 8}] "[llength $capture] capture flops"
        judge_class ${lane}_capture [list -from [get_ports "${lane}_data\[*\] ${lane}_frame"] \
                                         -to [get_pins -of_objects $capture -filter "direction == input"]] 85
        judge_class ${lane}_internal [list -from [get_clocks ${lane}_clk] -to $internal] 122
    }
    judge_class hclk [list -from [get_clocks hclk] -to [get_clocks hclk]] 75

    # The crossings are bounded by set_max_delay without clock latency, which the timer takes without uncertainty.
    # The specification gives them no uncertainty, so they are listed and not judged.
    foreach {from to} {rx0_clk clk_core rx1_clk clk_core clk_core rx0_clk clk_core rx1_clk hclk clk_core clk_core hclk} {
        set values [uncertainties [list -from [get_clocks $from] -to [get_clocks $to]] max]
        puts "INFO crossing:$from>$to: [join [lsort -unique $values] {, }] on [llength $values] paths, not judged"
    }
} elseif {$mode eq "shift"} {
    judge_class scan_clk [list -from [get_clocks scan_clk] -to [get_clocks scan_clk]] 300
} else {
    verdict mode 0 "no path classes for the constraints $::env(FLOW_SDC)"
}

finish
