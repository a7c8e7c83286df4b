# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode routes scan_clk through all four clock muxes, holds every scan multiplexer on its scan input and opens
# every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while the tester shifts; the clock muxes deselect them.
set_case_analysis 0 [get_ports {clk_core hclk rx0_clk rx1_clk}]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# The tester's budgets count from the mean arrival of the scan clock at the registers, as the chip's own tree
# would clock the tester side at that latency.
source /opt/signoff/sdc.tcl
set tester_side [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$tester_side -max 4000 $scan_inputs
set_input_delay {*}$tester_side -min 0 $scan_inputs
set_output_delay {*}$tester_side -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_side -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester strobes every other port on the scan clock while it shifts, with the scan ports' budget, and changes
# the functional inputs no earlier than 2 ns after the scan clock edge. Those inputs reach only the functional D
# pins of scan flops, which shift deselects.
set functional_inputs [get_ports {rx0_data[*] rx0_frame rx1_data[*] rx1_frame hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready strm_ready}]
set functional_outputs [get_ports {hrdata[*] hreadyout hresp strm_data[*] strm_valid}]
set_input_delay {*}$tester_side -max 4000 $functional_inputs
set_input_delay {*}$tester_side -min 2000 $functional_inputs
set_output_delay {*}$tester_side -max 4000 $functional_outputs
set_output_delay {*}$tester_side -min 0 $functional_outputs
