kind = "block"
kit = "asap7"
cells = 290000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk"]
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.085]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["rx0_data*", "rx0_frame", "rx1_data*", "rx1_frame"]
modes = ["func"]
input_ns = [0.3, 1.734]
both_edges = true
against = "pin"

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["strm_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_tracked_beams"
min = 12

[[goal]]
figure = "mac_rate_margin"
value = "bench_macs_per_sample - 16 * bench_tracked_beams - 48"
min = 0

[[goal]]
figure = "die_area_um2"
max = 77250
