include = "signoff/ranging_rx.limits.toml"
design = "design.json"

# The flat design has about 180,000 cells, so every tool gets three times its usual time.
patience = 3

# The layout folder; a run on a kept copy sets it with -D layout=FOLDER.
[vars]
layout = "build/ranging_rx"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The tester strobes the functional ports on scan_clk while it shifts, and changes the functional inputs no
# earlier than 2 ns after its edge.
[[timing.port]]
name = ["rx0_data*", "rx0_frame", "rx1_data*", "rx1_frame", "h*", "strm_*"]
modes = ["shift"]
input_ns = [2.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.state[2]", "u_reg_bank.hs_ack"]
reason = "four-phase request and acknowledge levels between hclk and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx0.wptr_gray_q", "u_lane_rx1.wptr_gray_q", "u_front_end.u_fifo_read0.rptr_gray_q", "u_front_end.u_fifo_read1.rptr_gray_q"]
gated_by = ["u_lane_rx0.u_sync_reset_request.stage2_q", "u_lane_rx1.u_sync_reset_request.stage2_q", "reset_request_q", "reset_pending_q"]
reason = "Gray-coded lane FIFO pointers, each bit through a two-flop synchronizer. In the lane clock the synchronized FIFO reset request clears the stages with the write side, and in clk_core the request and pending flops clear them with the read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.ctrl"]
gated_by = ["u_lane_rx0.u_sync_reset_request.stage2_q", "u_lane_rx1.u_sync_reset_request.stage2_q", "reset_request_q", "reset_pending_q"]
reason = "lane enable into each lane clock through a two-flop synchronizer, whose stages the synchronized FIFO reset request clears with the write side"

[[crossing]]
scheme = "synchroniser"
from = ["reset_request_q", "u_lane_rx0.reset_ack_q", "u_lane_rx1.reset_ack_q"]
reason = "four-phase FIFO reset request and acknowledge levels between clk_core and each lane clock, each through a two-flop synchronizer. The acknowledge is gated by the lane's own synchronized reset."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hs_write", "u_ahb_slave.hs_addr", "u_ahb_slave.hs_wdata"]
to = ["u_reg_bank.host_write", "u_reg_bank.host_addr", "u_reg_bank.host_wdata"]
reason = "held stable from the request until the acknowledge returns; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.hs_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "held stable with the acknowledge; hclk loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx0.entry_q", "u_lane_rx1.entry_q"]
to = ["u_front_end.u_fifo_read0.head_q", "u_front_end.u_fifo_read1.head_q"]
reason = "FIFO words, written at the same lane edge as the write pointer. The pointer's first synchronizer stage takes the new value at the next core edge at the earliest, and the head register is loaded with its valid flag two core edges later, so at least two core periods (1.63 ns) after the word was written, against a word path bounded to one core period. Each read side leaves reset only once its write pointer has been cleared."

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_rx0.stage2_q", "u_reset_sync_rx1.stage2_q"]
reason = "each lane's synchronized reset clears its FIFO reset acknowledge at once, without a lane clock edge, so that a lane whose clock has not run since its reset never acknowledges; the acknowledge level then crosses into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx0_rst_n", "rx1_rst_n"]
reason = "each domain reset reaches only reset synchronizers, one in its own domain and one in each partner domain"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike; htrans[1] alone marks an active transfer"

# The workload run puts hclk on the core clock's grid at 2.44 ns; power runs it at its own 2.5 ns.
[power]
workload = "test=workload +hclk_ns=2.5"

# Release 2.0 lowers the power under the same workload, mode and corner by 20%, from release 1.1's 193.2 mW (run r16)
# to at most 155 mW.
[[goal]]
figure = "power_mw"
max = 155

# Gated registers read back after host writes and a core reset, and PSS_PEAK for a peak on each lane
[[extra_bench]]
top = "gates_tb"
files = ["tb/model/ranging_model_pkg.sv", "tb/ranging_tb_pkg.sv", "tb/lane_source.sv", "tb/ahb_master.sv", "tests/gates_tb.sv"]
plusargs = ["+test=registers", "+test=search"]
