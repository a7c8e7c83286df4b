set check clock-tree
source checks/common.tcl
source flow/clock_report.tcl
extract_routed_wires

# The tree's own delays, without the OCV derates of the constraints.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# SINKS
# Register clock pins of each edge with their instance names; a falling-edge register counts at its falling edge.
# Clock gates are not registers, and macros are taken by their clock pins below.
set macro_names {}
set macro_pins {}
set unclocked_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_names [$inst getName]
    set count [llength $macro_pins]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $macro_pins] == $count} {
        lappend unclocked_macros [$inst getName]
    }
}

proc register_pins {clock} {
    global macro_names
    set found {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] in $macro_names || [string match ICG* [get_property $cell ref_name]]} continue
            lappend found [list $pin $edge [get_full_name $cell]]
        }
    }
    return $found
}

# Insertion of each sink at a corner; a sink without an arrival is reported and left out, so its count fails.
set sink_report [open $::env(CHECK_DIR)/sinks.txt w]
puts $sink_report [format "%-8s %-6s %8s  %s" clock corner ps pin]
proc insertions {clock sinks corner} {
    global sink_report
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set times {}
    foreach sink $sinks {
        lassign $sink pin edge
        if {[catch {clock_arrival $pin $clock $edge $corner} time]} {
            puts "no arrival: $time"
            continue
        }
        if {$edge eq "fall"} {
            set time [expr {$time - $half_period}]
        }
        lappend times $time
        puts $sink_report [format "%-8s %-6s %8.1f  %s" $clock $corner $time [get_full_name $pin]]
    }
    return $times
}

proc judge {name clock sinks insertion_limit skew_limit} {
    foreach corner {slow fast} {
        set times [insertions $clock $sinks $corner]
        if {[llength $times] != [llength $sinks]} {
            verdict $name:arrivals 0 "[llength $times] of [llength $sinks] sinks have an arrival at $corner"
            return
        }
        set high($corner) [tcl::mathfunc::max {*}$times]
        set skew($corner) [expr {$high($corner) - [tcl::mathfunc::min {*}$times]}]
    }
    verdict $name:insertion [expr {$high(slow) <= $insertion_limit}] \
        [format "%.1f ps at slow (limit %.0f ps), %.1f ps at fast" $high(slow) $insertion_limit $high(fast)]
    verdict $name:skew [expr {$skew(slow) <= $skew_limit}] \
        [format "%.1f ps at slow (limit %.0f ps), %.1f ps at fast" $skew(slow) $skew_limit $skew(fast)]
}

# CORE CLOCK
# Every register and every SRAM clock pin on clk_core, judged as one set.
set core_sinks [register_pins clk_core]
set register_count [llength $core_sinks]
foreach pin $macro_pins {
    lappend core_sinks [list $pin rise [get_full_name $pin]]
}
set detail "$register_count registers and [llength $macro_pins] clock pins of [llength $macro_names] macros"
if {[llength $unclocked_macros]} {
    append detail "; no clock pin on [join $unclocked_macros {, }]"
}
verdict clk_core:sinks [expr {$register_count > 0 && [llength $macro_pins] > 0 && ![llength $unclocked_macros]}] $detail
if {$register_count > 0 && [llength $macro_pins] > 0} {
    judge clk_core clk_core $core_sinks 350 80
}

# The clock paths of the earliest and the latest register at SS, stage by stage, from the paths that they launch.
set arrivals {}
foreach sink [register_pins clk_core] {
    lassign $sink pin edge
    if {$edge eq "rise" && ![catch {clock_arrival $pin clk_core rise slow} time]} {
        lappend arrivals [list $time $pin]
    }
}
set arrivals [lsort -real -index 0 $arrivals]
set stage_report [open $::env(CHECK_DIR)/stages.txt w]
foreach {label entry} [list earliest [lindex $arrivals 0] latest [lindex $arrivals end]] {
    lassign $entry time pin
    puts $stage_report [format "%s clk_core register at SS: %.1f ps, %s" $label $time [get_full_name $pin]]
    with_output_to_variable path [list report_checks -from $pin -scenes slow -path_delay max \
                                      -format full_clock_expanded -fields {cap slew fanout input_pin} -digits 1]
    puts $stage_report $path
}
close $stage_report

# LANE CAPTURE
# The eight flops at each lane's pins, four on each edge, found by name among the lane clock's registers.
foreach lane {rx0 rx1} {
    set capture {}
    set edges {}
    foreach sink [register_pins ${lane}_clk] {
        lassign $sink pin edge name
        if {[regexp "^u_lane_$lane\\.${edge}_(data|frame)_q" $name]} {
            lappend capture $sink
            lappend edges $edge
        }
    }
    set rising [llength [lsearch -all $edges rise]]
    set falling [llength [lsearch -all $edges fall]]
    verdict $lane:sinks [expr {$rising == 4 && $falling == 4}] "$rising rising and $falling falling capture flops"
    if {[llength $capture]} {
        judge $lane ${lane}_clk $capture 200 15
    }
}
close $sink_report

finish
