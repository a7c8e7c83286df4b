# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# OCV DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file models are typical-only views, so they carry 10% instead of the 5% of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously and only reaches reset synchronizers (and their test bypass), so it has no
# clock of its own. The bound keeps the assertion skew across each domain's synchronizers within one core cycle.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {core_rst_n hresetn rx0_rst_n rx1_rst_n}]
# Release is retimed by the synchronizers, so no hold relation exists at their reset pins.
set_false_path -hold -from [get_ports {core_rst_n hresetn rx0_rst_n rx1_rst_n}]
