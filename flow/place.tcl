source flow/setup.tcl
source flow/port_buffers.tcl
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
    # by case analysis (scan and test ports), and those get their own buffers here.
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
    buffer_bare_ports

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
