# CLOCK TREE REPORT
# Insertion and skew of each clock at each corner, from its pin to the register clock pins, with the derates taken
# off so that the figures are the tree's own. Clock gates are not counted as registers; the SRAM clock pins and the
# lane capture flops are reported apart. The derates stay off: the caller reads the SDC again or ends the session.
proc clock_arrival {pin clock edge corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    set transition [expr {$edge eq "rise" ? "r" : "f"}]
    if {![regexp "\\($clock $mark\\)\[^(\]* $transition \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no $edge arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

proc report_clock_trees {file} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0

    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set macro_names [lmap inst $macros { $inst getName }]

    set report [open $file w]
    puts $report [format "%-10s %-6s %-10s %6s %8s %8s %8s" clock corner sinks count min_ps max_ps skew_ps]
    foreach corner {slow fast} {
        foreach clock {clk_core hclk rx0_clk rx1_clk} {
            set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
            set groups [dict create registers {} macros {} capture {}]
            foreach edge {rise fall} {
                foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                    set cell [get_cells -of_objects $pin]
                    if {[get_full_name $cell] in $macro_names || [string match ICG* [get_property $cell ref_name]]} continue
                    set time [clock_arrival $pin $clock $edge $corner]
                    if {$edge eq "fall"} {
                        set time [expr {$time - $half_period}]
                    }
                    if {[regexp {^u_lane_rx[01]\.(rise|fall)_(data|frame)_q} [get_full_name $cell]]} {
                        dict lappend groups capture $time
                    } else {
                        dict lappend groups registers $time
                    }
                }
            }
            if {$clock eq "clk_core"} {
                foreach inst $macros {
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
                        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                        dict lappend groups macros [clock_arrival $pin $clock rise $corner]
                    }
                }
            }
            dict for {group times} $groups {
                if {![llength $times]} continue
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                puts $report [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f" $clock $corner $group [llength $times] \
                                  $low $high [expr {$high - $low}]]
            }
        }
    }
    close $report
}
