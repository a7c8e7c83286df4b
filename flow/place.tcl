source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Setup is timed and repaired at the slow corner (SS) and hold at the fast one (FF): each report takes the worst corner.
set_wire_rc -signal -layers {M2 M3 M4 M5}

proc report_stage {stage} {
    set report [open $::env(FLOW_OUTPUT)_timing.txt w]
    puts $report "stage $stage"
    foreach {label command} {
        setup {report_worst_slack -max}
        setup_tns {report_tns -max}
        hold {report_worst_slack -min}
        hold_tns {report_tns -min}
        area {report_design_area}
    } {
        with_output_to_variable text $command
        puts $report "$label: [string trim $text]"
    }
    close $report
}

if {$::env(PLACE_STEP) eq "global"} {
    # GLOBAL PLACEMENT
    # A first timing-driven placement puts the flops where their logic wants them; the chains are then stitched in
    # that order, and the placement is redone with the chains in place.
    global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
    source flow/scan_stitch.tcl
    global_placement -timing_driven -incremental -density 0.70 -pad_left 1 -pad_right 1

    estimate_parasitics -placement
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    report_stage global
    write_verilog $::env(FLOW_OUTPUT).v
} else {
    # PORT BUFFERS
    # Every port meets a buffer at its pin. Port buffering leaves out clock inputs and the inputs that a mode holds
    # by case analysis (scan and test ports), so each of those gets its own buffer beside its pin here, the clocks an
    # SLVT clock buffer.
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
    set clock_ports {clk_core hclk rx0_clk rx1_clk scan_clk}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        set iterms [$net getITerms]
        set cell [expr {$port in $clock_ports ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set name [string map {[ _ ] {}} $port]_port
        if {[llength $iterms] == 0} continue
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
                -buffer_name $name -net_name $name -location $location
        } else {
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name $name -net_name $name -location $location
        }
    }

    # REPAIR AND DETAILED PLACEMENT
    estimate_parasitics -placement
    repair_design
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap
    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_setup.txt
    report_checks -path_delay min -group_path_count 10 > $::env(FLOW_OUTPUT)_hold.txt
    report_stage detailed
}
write_def $::env(FLOW_OUTPUT).def
