# CLOCKS
create_clock -name clk_core -period 813.8 [get_ports clk_core]
create_clock -name rx0_clk -period 4069 [get_ports rx0_clk]
create_clock -name rx1_clk -period 4069 [get_ports rx1_clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 122 [get_clocks {rx0_clk rx1_clk}]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Capture flops at the lane pins take the 85 ps of setup of the lane budget in place of the lane-internal 122 ps, and
# the 8 ps of hold of every path. Their clock pins carry both sides.
set_clock_uncertainty -setup 85 [get_pins {u_lane_rx*.rise_data_q*/CLK u_lane_rx*.rise_frame_q*/CLK u_lane_rx*.fall_data_q*/CLK u_lane_rx*.fall_frame_q*/CLK}]
set_clock_uncertainty -hold 8 [get_pins {u_lane_rx*.rise_data_q*/CLK u_lane_rx*.rise_frame_q*/CLK u_lane_rx*.fall_data_q*/CLK u_lane_rx*.fall_frame_q*/CLK}]

# MODE
# Functional mode selects the port clocks at the four clock muxes and keeps every scan multiplexer on its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Scan inputs are held low outside shift; they only reach scan multiplexer inputs, which scan_en deselects.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The scan clock is held low outside test; the clock muxes deselect it.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] common.sdc]

# LANE 0
set rx0_inputs [get_ports {rx0_data[*] rx0_frame}]
set_input_delay -clock rx0_clk -max 1734.5 $rx0_inputs
set_input_delay -clock rx0_clk -min 300 $rx0_inputs
set_input_delay -clock rx0_clk -clock_fall -max 1734.5 -add_delay $rx0_inputs
set_input_delay -clock rx0_clk -clock_fall -min 300 -add_delay $rx0_inputs

# LANE 1
set rx1_inputs [get_ports {rx1_data[*] rx1_frame}]
set_input_delay -clock rx1_clk -max 1734.5 $rx1_inputs
set_input_delay -clock rx1_clk -min 300 $rx1_inputs
set_input_delay -clock rx1_clk -clock_fall -max 1734.5 -add_delay $rx1_inputs
set_input_delay -clock rx1_clk -clock_fall -min 300 -add_delay $rx1_inputs

# AHB
source /opt/signoff/sdc.tcl
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set host_side [at_mean_arrival hclk]
set_input_delay {*}$host_side -max 1000 $host_inputs
set_input_delay {*}$host_side -min 0 $host_inputs
set_output_delay {*}$host_side -max 1100 $host_outputs
set_output_delay {*}$host_side -min 0 $host_outputs

# MEASUREMENT STREAM
set stream_side [at_mean_arrival clk_core]
set_input_delay {*}$stream_side -max 330 [get_ports strm_ready]
set_input_delay {*}$stream_side -min 0 [get_ports strm_ready]
set_output_delay {*}$stream_side -max 360 [get_ports {strm_data[*] strm_valid}]
set_output_delay {*}$stream_side -min 0 [get_ports {strm_data[*] strm_valid}]

# LANE TO CORE
# FIFO Gray pointers, FIFO words, the FIFO reset acknowledge and the lane reset cross through two-flop synchronizers
# into the core. The bound of one core period keeps the pointer bits, and the words they qualify, within one core
# cycle of each other.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks rx0_clk] -to [get_clocks clk_core]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks rx1_clk] -to [get_clocks clk_core]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks rx0_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx1_clk] -to [get_clocks clk_core]

# CORE TO LANE
# The lane enable, the FIFO read pointer, the FIFO reset request and the core reset cross through two-flop
# synchronizers, bounded by one core period so a multi-bit pointer stays within one cycle of the faster side.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx0_clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx1_clk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx0_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx1_clk]

# HOST AND CORE
# The four-phase request and acknowledge levels pass two-flop synchronizers, and the address and data they qualify
# are held stable for the whole handshake. One core period bounds both directions.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
