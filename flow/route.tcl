source flow/setup.tcl
source flow/clock_report.tcl
set block [ord::get_db_block]

# Signals on M2 to M7, with M1 left to the cells' pins and rails; M8 and M9 carry only the power mesh. Clock trunks
# stay on M5 and M6, as in the tree's estimates.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_hold.txt
}

if {$::env(ROUTE_STEP) eq "global"} {
    # GLOBAL ROUTE
    # Capacity is cut most on M2 and M3, which the cells' pins and the rails crowd, and least on the upper layers,
    # so that the guides leave the detailed router room where it needs it.
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15

    # An overflowing route stops the flow here, with its congestion report, before detailed routing.
    set congestion $::env(FLOW_OUTPUT)_congestion.rpt
    if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion} message]} {
        error "global route did not converge: $message (see $congestion)"
    }

    # REPAIR
    # Timing on the global routes, repaired in one incremental round.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin 10
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage global_route
    write_guides $::env(FLOW_OUTPUT).guide
    write_def $::env(FLOW_OUTPUT).def
    report_clock_trees $::env(FLOW_OUTPUT)_clocks.txt
} else {
    # DETAILED ROUTE
    read_guides $::env(FLOW_INPUT_GUIDE)
    detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

    # Markers that the router leaves are counted from its report and judged at sign-off.
    set drc_report [open $::env(FLOW_OUTPUT)_drc.rpt]
    set router_violations [regexp -all -line {^violation type:} [read $drc_report]]
    close $drc_report

    # ASAP7 has no antenna rules, so this check finds nothing; it runs so that a kit with rules would show them.
    set antenna_violations [check_antennas -report_file $::env(FLOW_OUTPUT)_antenna.rpt]

    # FILL
    # Filler cells close every row gap after routing; they hold only the rails.
    set fillers [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    filler_placement $fillers
    global_connect
    check_placement -verbose

    # The DEF and netlist are written before extraction, which drops the router's patches.
    write_def $::env(FLOW_OUTPUT).def
    write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(FLOW_OUTPUT).v

    # REPORTS
    # Timing on extracted wires, with the platform's extraction rules.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    report_stage detailed_route
    set report [open $::env(FLOW_OUTPUT)_timing.txt a]
    puts $report "router_violations: $router_violations"
    puts $report "antenna: $antenna_violations"
    close $report
    report_clock_trees $::env(FLOW_OUTPUT)_clocks.txt
}
