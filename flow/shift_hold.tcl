source flow/setup.tcl

# The shift mode's constraints on the built trees: scan_clk reaches every register through a domain mux, so each
# scan_in pin needs about 1 ns of hold delay ahead of its first flop. The functional repair never sees these paths,
# because scan_en holds the scan inputs off there.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

with_output_to_variable before {report_worst_slack -min}

# REPAIR
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
with_output_to_variable after {report_worst_slack -min}
set report [open $::env(FLOW_OUTPUT)_timing.txt w]
puts $report "stage shift hold"
puts $report "shift hold before: [string trim $before]"
puts $report "shift hold after: [string trim $after]"
close $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(FLOW_OUTPUT)_hold.txt
write_def $::env(FLOW_OUTPUT).def
