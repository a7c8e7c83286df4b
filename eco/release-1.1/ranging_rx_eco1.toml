include = "signoff/ranging_rx.limits.toml"
design = "eco/ranging_rx_eco1.json"

# The flat design has about 180,000 cells, so every tool gets three times its usual time.
patience = 3

# Release 1.0's layout folder, where the ECO starts, and the ECO's own; a run on kept copies sets them with
# -D release=FOLDER -D layout=FOLDER.
[vars]
release = "build/ranging_rx"
layout = "build/eco1"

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
reason = "Gray-coded lane FIFO pointers, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.ctrl"]
reason = "lane enable into each lane clock through a two-flop synchronizer"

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
reason = "FIFO words, written a cycle before the write pointer moves and read only behind the synchronized pointer"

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

# ECO
# The ECO is carried out on release 1.0's routed database and changes only the cells of the patch's cones, their
# nets and the timing repair of those nets.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# The new flop is bit 3 of the handshake's settle count, on the clock tree leaf of the other three bits. The other
# names are the gates and repair buffers of the changed registers' released D cones, which drive nothing once the
# new cones are in; the list is the output of make eco-except.
except = [
  "eco1_u_reg_bank_settle_count_3",
  "_154497_", "_154499_", "_157520_", "_157829_", "_175736_", "_190652_", "_195490_", "_206206_",
  "_206208_", "_206209_", "_206364_", "_206365_", "_206366_", "_206367_", "_206368_", "_206369_",
  "_206370_", "_206371_", "_206372_", "_206373_", "_206374_", "_206375_", "_206376_", "_206377_",
  "_206380_", "_206401_", "_206402_", "_206403_", "_206404_", "_206405_", "_206406_", "_206407_",
  "_206408_", "_206409_", "_206410_", "_206411_", "_206412_", "_206413_", "_206414_", "_206415_",
  "_206416_", "_206417_", "_206418_", "_206419_", "_206420_", "_206421_", "_206422_", "_206543_",
  "_206544_", "_206548_", "_206564_", "_206615_", "_206619_", "_206651_", "_206895_", "_207110_",
  "_207112_", "_211654_", "_211655_", "_211656_", "_211956_", "_211994_", "_222200_", "_222201_",
  "_222962_", "_223179_", "_223180_", "_223181_", "_223182_", "_223183_", "_223184_", "_223185_",
  "_223186_", "_223187_", "_223188_", "_223205_", "_223206_", "_223207_", "_223208_", "_223319_",
  "_223320_", "_223321_", "_223322_", "_223323_", "_223324_", "_223415_", "_223416_", "_223417_",
  "_223418_", "_223419_", "_223420_", "_223421_", "_223422_", "_223423_", "_223424_", "_223441_",
  "_228321_", "_228322_", "_228323_", "_228324_", "_228364_", "_228365_", "_228366_", "_228367_",
  "_228368_", "_228369_", "_228370_", "_228371_", "_228372_", "_228373_", "_228374_", "_228375_",
  "_228376_", "_228377_", "_228378_", "_228379_", "_228380_", "_228433_", "_228434_", "_228435_",
  "_228436_", "_228462_", "_228463_", "_228464_", "_228621_", "_232420_", "_232421_", "_232423_",
  "_232744_", "_232759_", "_240948_", "load_slew371", "rebuffer11733", "rebuffer11734", "rebuffer11918", "rebuffer11921",
  "rebuffer11926", "rebuffer12011", "rebuffer12622", "rebuffer12627", "rebuffer12725", "rebuffer12948", "rebuffer12962", "rebuffer13323",
  "rebuffer13858", "rebuffer13894", "rebuffer14365", "rebuffer15081", "rebuffer15278", "rebuffer15279", "rebuffer15645", "rebuffer15753",
  "rebuffer2453", "rebuffer2454", "rebuffer2455", "rebuffer2456", "rebuffer2457", "rebuffer2458", "rebuffer2459", "rebuffer2460",
  "rebuffer2461", "rebuffer2462", "rebuffer2463", "rebuffer2464", "rebuffer2465", "rebuffer2466", "rebuffer2467", "rebuffer2468",
  "rebuffer2469", "rebuffer2470", "rebuffer2471", "rebuffer2472", "rebuffer2473", "rebuffer2474", "rebuffer2475", "rebuffer2476",
  "rebuffer2477", "rebuffer2478", "rebuffer2479", "rebuffer2480", "rebuffer2481", "rebuffer2482", "rebuffer2483", "rebuffer2484",
  "rebuffer2485", "rebuffer2486", "rebuffer2487", "rebuffer2488", "rebuffer2489", "rebuffer2490", "rebuffer2491", "rebuffer2492",
  "rebuffer2493", "rebuffer2494", "rebuffer2495", "rebuffer2496", "rebuffer2497", "rebuffer2498", "rebuffer2499", "rebuffer2500",
  "rebuffer2501", "rebuffer2502", "rebuffer2503", "rebuffer2504", "rebuffer2505", "rebuffer2506", "rebuffer2507", "rebuffer2508",
  "rebuffer2509", "rebuffer2510", "rebuffer2511", "rebuffer2512", "rebuffer2513", "rebuffer2514", "rebuffer2515", "rebuffer2516",
  "rebuffer2519", "rebuffer2520", "rebuffer2521", "rebuffer2522", "rebuffer2523", "rebuffer2524", "rebuffer2525", "rebuffer2526",
  "rebuffer2527", "rebuffer2528", "rebuffer2529", "rebuffer2530", "rebuffer2531", "rebuffer2532", "rebuffer2533", "rebuffer2534",
  "rebuffer2535", "rebuffer2536", "rebuffer2537", "rebuffer2538", "rebuffer2539", "rebuffer2540", "rebuffer2541", "rebuffer2542",
  "rebuffer2543", "rebuffer2544", "rebuffer2545", "rebuffer2546", "rebuffer2547", "rebuffer2548", "rebuffer2549", "rebuffer2550",
  "rebuffer2551", "rebuffer2552", "rebuffer2553", "rebuffer2554", "rebuffer2555", "rebuffer2556", "rebuffer2557", "rebuffer2558",
  "rebuffer2559", "rebuffer2560", "rebuffer2561", "rebuffer2562", "rebuffer2563", "rebuffer2564", "rebuffer2567", "rebuffer2568",
  "rebuffer2569", "rebuffer2570", "rebuffer2571", "rebuffer2572", "rebuffer2575", "rebuffer2576", "rebuffer2577", "rebuffer2578",
  "rebuffer2579", "rebuffer2580", "rebuffer3507", "rebuffer3520", "rebuffer3522", "rebuffer3763", "rebuffer3774", "rebuffer5620",
  "rebuffer5624", "rebuffer5625", "rebuffer5628", "rebuffer5633", "rebuffer5634", "rebuffer5877", "rebuffer5878", "rebuffer5879",
  "rebuffer5881", "rebuffer5883", "rebuffer6233", "rebuffer8165", "rebuffer8325", "rebuffer8331", "rebuffer8332", "rebuffer8355",
  "rebuffer8356", "rebuffer8386",
]
reason = "the patch adds one flop, and the released cones that it replaces are removed"

[[goal]]
figure = "setup_slack_ns"
min = 0.0138

[[goal]]
figure = "hold_slack_ns"
min = 0.0115

# Twice the estimate of the patch's cones, 171 cells and 1,043 nets (build/eco1/eco_estimate.txt), written before
# the layout stage first ran.
[[goal]]
figure = "cells_added"
max = 342

[[goal]]
figure = "nets_rerouted"
max = 2086
