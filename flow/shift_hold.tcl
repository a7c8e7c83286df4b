source flow/setup.tcl

# The shift mode's constraints on the built trees: scan_clk reaches every register through a domain mux, so each
# scan_in pin needs about 1 ns of hold delay ahead of its first flop. The functional repair never sees these paths,
# because scan_en holds the scan inputs off there.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

with_output_to_variable before {report_worst_slack -min}

# SCAN CLOCK
# The scan clock runs from its south pin to the four domain muxes; long wires get buffers for their slew.
source flow/clock_report.tcl
set block [ord::get_db_block]
repair_clock_nets
estimate_parasitics -placement

# In shift, paths that cross domains in function are timed on the one scan clock, and the core tree is the
# deepest. The scan clock therefore reaches the lane and host muxes through buffers, added one at a time until the
# registers that launch into the core see it no earlier than the core registers that capture. Arrivals are at FF
# with the derates off, where hold binds.
proc mean_arrival {pattern} {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        error "no clock pins match $pattern"
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin scan_clk rise fast]}]
    }
    expr {$total / [llength $pins]}
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set core_arrival [mean_arrival {u_front_end.u_fifo_read*.head_q*/CLK u_reg_bank.host_*/CLK}]
set balance {}
foreach {port pattern} {
    rx0_clk {u_lane_rx0.entry_q*/CLK}
    rx1_clk {u_lane_rx1.entry_q*/CLK}
    hclk {u_ahb_slave.hs_*/CLK}
} {
    set driver ""
    foreach inst [$block getInsts] {
        if {[string match "scan_clock_${port}*" [$inst getName]]} {
            set driver $inst
        }
    }
    if {$driver eq ""} {
        error "no scan clock buffer for $port"
    }
    set location [lmap value [$driver getLocation] { ord::dbu_to_microns $value }]
    set start [mean_arrival $pattern]
    set count 0
    while {[mean_arrival $pattern] < $core_arrival && $count < 24} {
        set net [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
        set driver [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
                        -buffer_name scan_delay_$port -net_name scan_delay_$port -location $location]
        set driver [$block findInst [get_full_name $driver]]
        estimate_parasitics -placement
        incr count
    }
    lappend balance [format "%s %.1f to %.1f ps with %d buffers (core %.1f ps)" $port $start [mean_arrival $pattern] $count $core_arrival]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# First the scan paths, then the functional D pins under the scan clock: the scan flops' hold checks at D have no
# enable condition, so sign-off times them in shift too, and there the crossings from the lane and host trees into
# the later core tree miss by up to 0.17 ns.
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
with_output_to_variable functional {report_worst_slack -min}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
with_output_to_variable after {report_worst_slack -min}
set report [open $::env(FLOW_OUTPUT)_timing.txt w]
puts $report "stage shift hold"
puts $report "shift hold before: [string trim $before]"
puts $report "shift hold at functional D pins before: [string trim $functional]"
puts $report "shift hold after: [string trim $after]"
puts $report "scan clock balance: [join $balance {; }]"
close $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_hold.txt
write_def $::env(FLOW_OUTPUT).def
