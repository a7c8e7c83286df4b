// Timestamps of both lanes from the pins to the core's sample time, over every FIFO slot, core phase and lane rate.
`timescale 1ns / 1fs
module timestamp_latency_tb;

  localparam real CORE_NS = 0.8138;
  localparam real LANE_NOMINAL_NS = 4.069;
  localparam real HCLK_NS = 2.5;
  localparam int  SAMPLES = 640;
  localparam int  RESET_INDEX = 12;              // lane resets released as unit interval 0 of this sample starts
  localparam int  SYNC_EVERY = 37;
  localparam int  WRITE_EDGES = 2;               // rising edges after the one that takes unit interval 6
  localparam int  PHASE_BINS = 8;

  // The lane reset synchronizer lets go at the second rising edge after the release, the one that takes unit
  // interval 2 of sample RESET_INDEX. The first frame start seen is then that of the next sample, which gets
  // timestamp 0, and its last bit comes 0.25 + 4 + 3.5 lane cycles after the release.
  localparam real CONSTANT = 7.75;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] LANE0_COUNTS = 16'h090;

  logic        rx0_clk = 1'b0;
  logic [2:0]  rx0_data = '0;
  logic        rx0_frame = 1'b0;
  logic        rx0_rst_n = 1'b0;
  wire         rx1_clk;
  wire  [2:0]  rx1_data;
  wire         rx1_frame;
  wire         rx1_rst_n;
  logic        clk_core = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [63:0] strm_data;
  logic        strm_valid;
  logic [15:0] scan_out;

  // Lane 1 carries the same samples as lane 0, a fixed time later, so both lanes take the same timestamps. The
  // delays are transport delays, since an inertial delay above half a lane cycle would swallow every clock pulse.
  real        lane1_skew_ns = 1.3;               // +lane1_skew_ns=NS, default a third of a lane cycle
  logic       lane1_clk = 1'b0;
  logic [2:0] lane1_data = '0;
  logic       lane1_frame = 1'b0;
  logic       lane1_rst_n = 1'b0;

  always @(rx0_clk) lane1_clk <= #(lane1_skew_ns) rx0_clk;
  always @(rx0_data) lane1_data <= #(lane1_skew_ns) rx0_data;
  always @(rx0_frame) lane1_frame <= #(lane1_skew_ns) rx0_frame;
  always @(rx0_rst_n) lane1_rst_n <= #(lane1_skew_ns) rx0_rst_n;

  assign rx1_clk = lane1_clk;
  assign rx1_data = lane1_data;
  assign rx1_frame = lane1_frame;
  assign rx1_rst_n = lane1_rst_n;

  ranging_rx dut (
    .rx0_clk    (rx0_clk),
    .rx0_data   (rx0_data),
    .rx0_frame  (rx0_frame),
    .rx0_rst_n  (rx0_rst_n),
    .rx1_clk    (rx1_clk),
    .rx1_data   (rx1_data),
    .rx1_frame  (rx1_frame),
    .rx1_rst_n  (rx1_rst_n),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .strm_data  (strm_data),
    .strm_valid (strm_valid),
    .strm_ready (1'b1),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // PROBES
  wire [3:0]  wptr [2];
  wire [56:0] entry [2][8];
  wire [3:0]  rptr [2];
  wire [56:0] head [2];
  wire [31:0] offset [2];
  wire [1:0]  ready;
  wire [1:0]  synced;
  wire        taken_strobe;
  wire [23:0] taken [2];
  wire [31:0] core_time;

`ifdef NETLIST
  // Generated from the netlist: each register bit is the inverse of its flop's QN
  `include "timestamp_probes.svh"
`else
  assign wptr[0] = dut.u_lane_rx0.wptr_bin_q;
  assign wptr[1] = dut.u_lane_rx1.wptr_bin_q;
  for (genvar slot = 0; slot < 8; slot++) begin : entries
    assign entry[0][slot] = dut.u_lane_rx0.entry_q[slot];
    assign entry[1][slot] = dut.u_lane_rx1.entry_q[slot];
  end
  assign rptr[0] = dut.u_front_end.u_fifo_read0.rptr_bin_q;
  assign rptr[1] = dut.u_front_end.u_fifo_read1.rptr_bin_q;
  assign head[0] = dut.u_front_end.u_fifo_read0.head_q;
  assign head[1] = dut.u_front_end.u_fifo_read1.head_q;
  assign offset[0] = dut.u_front_end.u_fifo_read0.offset_q;
  assign offset[1] = dut.u_front_end.u_fifo_read1.offset_q;
  assign ready = {dut.u_front_end.u_fifo_read1.ready_q, dut.u_front_end.u_fifo_read0.ready_q};
  assign synced = {dut.u_front_end.u_fifo_read1.synced_q, dut.u_front_end.u_fifo_read0.synced_q};
  assign taken_strobe = dut.u_front_end.taken_strobe_q;
  assign taken[0] = dut.u_front_end.taken0_q;
  assign taken[1] = dut.u_front_end.taken1_q;
  assign core_time = dut.u_front_end.u_sample_pacer.time_q;
`endif

  // FAILURES
  int failures;

  task automatic fail(string text);
    if (failures < 10) begin
      $display("FAIL: %s at %.3f ns", text, $realtime);
    end
    failures++;
  endtask

  // CLOCKS
  // Edges are placed at absolute times, so a lane period off the nominal one by 100 ppm does not drift by rounding.
  real lane_ns;
  real core_start_ns;
  bit  core_running = 0;

  always begin
    real start;
    longint half;
    wait (core_running);
    start = core_start_ns;
    half = 0;
    #(start - $realtime);
    while (core_running) begin
      clk_core = ~clk_core;
      half++;
      #(start + half * CORE_NS / 2.0 - $realtime);
    end
    clk_core = 1'b0;
  end

  initial begin
    #0.77;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // SERIALIZER
  // Data and frame move a quarter lane cycle before their edge. The sample word carries its own index.
  int  rising_edges [2];
  int  ui6_edge [SAMPLES];
  real ui7_time [SAMPLES];
  real release_time;
  int  sent;
  int  index_of [logic [23:0]];

  function automatic logic [23:0] word_of(int index);
    return 24'(index * 24'h9E37 + 24'h5A5);
  endfunction

  task automatic send_stream(real start);
    logic [23:0] word;
    longint quarter;
    int edges;
    quarter = 0;
    edges = 0;
    for (int index = 0; index < SAMPLES; index++) begin
      word = word_of(index);
      for (int ui = 0; ui < 8; ui++) begin
        quarter++;
        #(start + quarter * lane_ns / 4.0 - $realtime);
        rx0_data = word[23 - 3 * ui -: 3];
        rx0_frame = (ui < 2) || (index % SYNC_EVERY == 0);
        if (index == RESET_INDEX && ui == 0) begin
          rx0_rst_n = 1'b1;
          release_time = $realtime;
        end
        quarter++;
        #(start + quarter * lane_ns / 4.0 - $realtime);
        rx0_clk = (ui % 2 == 0);
        edges += ui % 2 == 0;
        if (ui == 6) begin
          ui6_edge[index] = edges;
        end
        if (ui == 7) begin
          ui7_time[index] = $realtime;
        end
      end
      sent = index + 1;
    end
  endtask

  // WRITE SIDE
  // A write shows as a new write pointer after a rising edge; its entry is read back from the slot at the falling
  // edge after. The pin time of the last bit is the falling edge that takes unit interval 7.
  real run_constant_min;
  real run_constant_max;
  real constant_min = 1.0e9;
  real constant_max = -1.0e9;
  int  written [2];
  int  last_written [2];
  int  write_edges_min;
  int  write_edges_max;
  bit  write_cover [2][2][8][PHASE_BINS];        // lane clock slow, lane, slot, core phase of the write edge
  bit  run_cover [2][8][PHASE_BINS];
  bit  run_slots_written [2][8];
  bit  probing = 0;
  bit  slow;
  logic [3:0] wptr_seen [2];
  real rise_time [2];
  logic [31:0] ts_of [2][SAMPLES];

  function automatic int phase_bin(real time_ns);
    real cycles;
    cycles = (time_ns - core_start_ns) / CORE_NS;
    return int'($floor((cycles - $floor(cycles)) * PHASE_BINS)) % PHASE_BINS;
  endfunction

  task automatic note_constant(real value, string what);
    if (value > CONSTANT + 1.0e-6 || value < CONSTANT - 1.0e-6) begin
      fail($sformatf("%s: last bit %.6f lane cycles after the reset release less 4 per count, not %.2f",
                     what, value, CONSTANT));
    end
    run_constant_min = value < run_constant_min ? value : run_constant_min;
    run_constant_max = value > run_constant_max ? value : run_constant_max;
    constant_min = value < constant_min ? value : constant_min;
    constant_max = value > constant_max ? value : constant_max;
  endtask

  task automatic check_write(int lane, real edge_time);
    int slot;
    int index;
    int edges;
    logic [56:0] stored;
    slot = wptr_seen[lane][2:0];
    stored = entry[lane][slot];
    if (!index_of.exists(stored[23:0])) begin
      fail($sformatf("lane %0d slot %0d holds no sample that was sent", lane, slot));
      return;
    end
    index = index_of[stored[23:0]];
    if (written[lane] > 0 && index != last_written[lane] + 1) begin
      fail($sformatf("lane %0d wrote sample %0d after %0d", lane, index, last_written[lane]));
    end
    if (stored[56] != (index % SYNC_EVERY == 0)) begin
      fail($sformatf("lane %0d sample %0d written with sync flag %0d", lane, index, stored[56]));
    end
    edges = rising_edges[lane] - ui6_edge[index];
    if (edges != WRITE_EDGES) begin
      fail($sformatf("lane %0d sample %0d written %0d rising edges after unit interval 6", lane, index, edges));
    end
    write_edges_min = edges < write_edges_min ? edges : write_edges_min;
    write_edges_max = edges > write_edges_max ? edges : write_edges_max;
    note_constant((ui7_time[index] - release_time) / lane_ns - 4.0 * real'(stored[55:24]),
                  $sformatf("lane %0d write of sample %0d", lane, index));
    ts_of[lane][index] = stored[55:24];
    write_cover[slow][lane][slot][phase_bin(edge_time)] = 1'b1;
    run_cover[lane][slot][phase_bin(edge_time)] = 1'b1;
    run_slots_written[lane][slot] = 1'b1;
    last_written[lane] = index;
    written[lane]++;
  endtask

  always @(posedge rx0_clk) begin
    rising_edges[0]++;
    rise_time[0] = $realtime;
  end

  always @(posedge rx1_clk) begin
    rising_edges[1]++;
    rise_time[1] = $realtime;
  end

  always @(negedge rx0_clk) begin
    if (probing && wptr[0] !== wptr_seen[0]) begin
      check_write(0, rise_time[0]);
    end
    wptr_seen[0] = wptr[0];
  end

  always @(negedge rx1_clk) begin
    if (probing && wptr[1] !== wptr_seen[1]) begin
      check_write(1, rise_time[1]);
    end
    wptr_seen[1] = wptr[1];
  end

  // READ SIDE
  // A period starts at the rising edge before taken_strobe is seen. A lane that was live and ready at that edge
  // consumed its head word, which the head register still holds for this cycle, under the new core time.
  logic [1:0]  was_ready;
  logic [1:0]  was_synced;
  logic [3:0]  was_rptr [2];
  int  consumed [2];
  int  last_consumed [2];
  int  learning_misses [2];
  int  first_taken [2];
  bit  no_learning_miss;                         // +no_learning_miss: a lane must be ready from its learning on
  int  periods;
  int  period_cycles;
  int  period_count [3];                         // 19, 20 and 21 to 24 cycles
  int  depth_max;
  real arrival_min;
  real arrival_max;
  bit  run_slots_read [2][8];
  logic [31:0] last_time;

  always @(negedge clk_core) begin
    int index [2];
    real start;
    real arrival;
    if (probing && taken_strobe) begin
      start = $realtime - CORE_NS / 2.0;
      if (periods > 0) begin
        if (core_time != last_time + 32'd1) begin
          fail($sformatf("core time went from %0d to %0d", last_time, core_time));
        end
        if (period_cycles < 19 || period_cycles > 24) begin
          fail($sformatf("period of %0d cycles", period_cycles));
        end
        period_count[period_cycles < 20 ? 0 : period_cycles == 20 ? 1 : 2]++;
      end
      last_time = core_time;
      periods++;
      period_cycles = 0;
      for (int lane = 0; lane < 2; lane++) begin
        index[lane] = -1;
        if (was_synced[lane] && !was_ready[lane] && consumed[lane] == 0) begin
          learning_misses[lane]++;
          if (no_learning_miss) begin
            fail($sformatf("lane %0d missed core time %0d between learning and its first ready word", lane,
                           core_time));
          end
        end else if (was_synced[lane] && !was_ready[lane]) begin
          fail($sformatf("lane %0d live without a ready word at core time %0d", lane, core_time));
        end
        if (was_synced[lane] && was_ready[lane]) begin
          if (head[lane][23:0] != taken[lane] || !index_of.exists(taken[lane])) begin
            fail($sformatf("lane %0d period %0d took %h, head %h", lane, core_time, taken[lane], head[lane][23:0]));
            continue;
          end
          index[lane] = index_of[taken[lane]];
          if (consumed[lane] > 0 && index[lane] != last_consumed[lane] + 1) begin
            fail($sformatf("lane %0d took sample %0d after %0d", lane, index[lane], last_consumed[lane]));
          end
          if (head[lane][55:24] != core_time + offset[lane]) begin
            fail($sformatf("lane %0d sample %0d: timestamp %0d, core time %0d, offset %0d", lane, index[lane],
                           head[lane][55:24], core_time, offset[lane]));
          end
          if (head[lane][55:24] != ts_of[lane][index[lane]]) begin
            fail($sformatf("lane %0d sample %0d read with timestamp %0d, written with %0d", lane, index[lane],
                           head[lane][55:24], ts_of[lane][index[lane]]));
          end
          note_constant((ui7_time[index[lane]] - release_time) / lane_ns - 4.0 * real'(head[lane][55:24]),
                        $sformatf("lane %0d read of sample %0d", lane, index[lane]));
          arrival = (start - ui7_time[index[lane]] - lane * lane1_skew_ns) / CORE_NS;
          arrival_min = arrival < arrival_min ? arrival : arrival_min;
          arrival_max = arrival > arrival_max ? arrival : arrival_max;
          run_slots_read[lane][was_rptr[lane][2:0]] = 1'b1;
          if (consumed[lane] == 0) begin
            first_taken[lane] = index[lane];
          end
          last_consumed[lane] = index[lane];
          consumed[lane]++;
        end
      end
      if (index[0] >= 0 && index[1] >= 0 && index[0] != index[1]) begin
        fail($sformatf("core time %0d paired sample %0d of lane 0 with %0d of lane 1", core_time, index[0],
                       index[1]));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (probing && int'(4'(wptr[lane] - rptr[lane])) > depth_max) begin
        depth_max = 4'(wptr[lane] - rptr[lane]);
      end
    end
    period_cycles++;
    was_ready = ready;
    was_synced = synced;
    was_rptr = rptr;
  end

  // BUS
  task automatic access(input logic [15:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        break;
      end
    end
    if (hreadyout !== 1'b1) begin
      fail($sformatf("access to %h still waiting after 64 cycles", address));
    end
    if (hresp !== 1'b0) begin
      fail($sformatf("access to %h answered ERROR", address));
    end
    read_data = hrdata;
  endtask

  // RUNS
  // Every run starts from reset, with the lane stream at its time zero and clk_core at a fraction of a cycle after.
  // At 100 ppm the phase walks 1.2 core cycles in a run, at 1000 ppm 12 and at 10000 ppm 120; the fast lane at
  // 10000 ppm builds a backlog that needs 19-cycle periods. The core reset is released a different number of
  // cycles late in each run, which moves the period boundaries against the lane samples.
  localparam int RUNS = 16;
  real ppms [RUNS] = '{100.0, 100.0, 100.0, 100.0, -100.0, -100.0, -100.0, -100.0,
                       1000.0, 1000.0, -1000.0, -1000.0, 10000.0, 10000.0, -10000.0, -10000.0};
  real phases [RUNS] = '{0.0, 0.25, 0.5, 0.75, 0.0, 0.25, 0.5, 0.75,
                         0.125, 0.625, 0.125, 0.625, 0.375, 0.875, 0.375, 0.875};
  int  core_delays [RUNS] = '{0, 7, 14, 1, 8, 15, 2, 9, 16, 3, 10, 17, 4, 11, 18, 5};

  initial begin
    #(300000.0);
    $display("TIMESTAMP LATENCY FAIL: no end after 300 us");
    $fatal(1, "timestamp latency timed out");
  end

  initial begin
    real start;
    logic [31:0] data;
    logic [31:0] expected;
    int cover_count;
    int run_failures;
    int pairs [2];
    int misses;
    int drops;

    failures = 0;
    no_learning_miss = $test$plusargs("no_learning_miss");
    void'($value$plusargs("lane1_skew_ns=%f", lane1_skew_ns));
    for (int index = 0; index < SAMPLES; index++) begin
      index_of[word_of(index)] = index;
    end
    $display("Per run: lane rate offset (ppm), core phase at the start and core reset delay (core cycles),");
    $display("samples written and taken by the core (lanes 0 and 1), lane 0 slots written and read, slot and");
    $display("core phase pairs written of 64 (lanes 0 and 1), rising edges from unit interval 6 to the write");
    $display("(least, most), most words in a FIFO, periods of 19, 20 and 21 to 24 cycles, periods missed");
    $display("between learning and the first ready word (lanes 0 and 1), core cycles from the last bit to the");
    $display("period start that takes the sample (least, most), lane offset, and lane cycles from the reset");
    $display("release to the last bit less 4 per count (least, most). Lane 1 follows lane 0 by %.3f ns.",
             lane1_skew_ns);
    $display("   ppm phase dl  wr0  wr1 tk0 tk1 sw sr pr0 pr1 e- e+ dp p19 p20 p21 ml0 ml1  arr-  arr+ off     c-     c+");
    for (int run = 0; run < RUNS; run++) begin
      run_failures = failures;
      lane_ns = LANE_NOMINAL_NS / (1.0 + ppms[run] * 1.0e-6);
      slow = ppms[run] < 0.0;
      rx0_rst_n = 1'b0;
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      core_running = 0;
      probing = 0;
      #(20.0);
      rising_edges = '{0, 0};
      written = '{0, 0};
      consumed = '{0, 0};
      wptr_seen = '{4'd0, 4'd0};
      learning_misses = '{0, 0};
      periods = 0;
      period_cycles = 0;
      period_count = '{0, 0, 0};
      depth_max = 0;
      write_edges_min = 1000;
      write_edges_max = -1000;
      arrival_min = 1.0e9;
      arrival_max = -1.0e9;
      run_constant_min = 1.0e9;
      run_constant_max = -1.0e9;
      run_slots_written = '{default: 1'b0};
      run_cover = '{default: 1'b0};
      run_slots_read = '{default: 1'b0};
      sent = 0;
      start = $realtime;
      core_start_ns = start + 3.0 + phases[run] * CORE_NS;
      core_running = 1;

      fork
        send_stream(start);
        begin
          #(15.0 + core_delays[run] * CORE_NS);
          core_rst_n = 1'b1;
          hresetn = 1'b1;
          repeat (8) @(posedge hclk);
          access(CTRL, 1'b1, 32'h6, data);
          wait (sent == RESET_INDEX);
          probing = 1;
          // A lane that missed periods between learning its offset and its first ready word must show each of
          // them as missing and late, and nothing else. It dropped every word from the sync sample that it learned
          // on to its first word taken. With +no_learning_miss every counter must read 0.
          wait (sent == SAMPLES - 16);
          for (int register = 0; register < 4; register++) begin
            access(LANE0_COUNTS + 16'(4 * register), 1'b0, 32'd0, data);
            misses = no_learning_miss ? 0 : learning_misses[register % 2];
            drops = no_learning_miss ? 0 : first_taken[register % 2] % SYNC_EVERY;
            expected = register < 2 ? {16'(misses), 16'(drops)} : 32'(misses);
            if (data != expected) begin
              fail($sformatf("lane %0d %s register reads %h, not %h", register % 2,
                             register < 2 ? "COUNTS" : "ERRORS", data, expected));
            end
          end
        end
      join
      #(3.0 * lane_ns);
      probing = 0;

      for (int lane = 0; lane < 2; lane++) begin
        if (written[lane] < SAMPLES - RESET_INDEX - 4 || consumed[lane] < SAMPLES - SYNC_EVERY - 16) begin
          fail($sformatf("lane %0d wrote %0d and the core took %0d of %0d samples", lane, written[lane],
                         consumed[lane], SAMPLES));
        end
        if (run_slots_written[lane].sum() with (int'(item)) != 8
            || run_slots_read[lane].sum() with (int'(item)) != 8) begin
          fail($sformatf("lane %0d did not use all 8 slots", lane));
        end
      end
      if (offset[0] != offset[1]) begin
        fail($sformatf("lane offsets %0d and %0d", offset[0], offset[1]));
      end
      for (int lane = 0; lane < 2; lane++) begin
        pairs[lane] = 0;
        for (int slot = 0; slot < 8; slot++) begin
          for (int bin = 0; bin < PHASE_BINS; bin++) begin
            pairs[lane] += run_cover[lane][slot][bin];
          end
        end
      end
      $write("%6.0f %5.3f %2d %4d %4d %3d %3d %2d %2d %3d %3d %2d %2d %2d ", ppms[run], phases[run],
             core_delays[run], written[0], written[1], consumed[0], consumed[1],
             run_slots_written[0].sum() with (int'(item)), run_slots_read[0].sum() with (int'(item)), pairs[0],
             pairs[1], write_edges_min, write_edges_max, depth_max);
      $display("%3d %3d %3d %3d %3d %5.2f %5.2f %3d %6.4f %6.4f", period_count[0], period_count[1], period_count[2],
               learning_misses[0], learning_misses[1], arrival_min, arrival_max, $signed(offset[0]), run_constant_min,
               run_constant_max);
      if (failures != run_failures) begin
        $display("run with %.0f ppm at phase %.2f: %0d failures", ppms[run], phases[run], failures - run_failures);
      end
    end

    // Every slot at every core phase of the write edge, for each lane and each sign of the rate offset
    for (int rate = 0; rate < 2; rate++) begin
      for (int lane = 0; lane < 2; lane++) begin
        cover_count = 0;
        for (int slot = 0; slot < 8; slot++) begin
          for (int bin = 0; bin < PHASE_BINS; bin++) begin
            cover_count += write_cover[rate][lane][slot][bin];
          end
        end
        $display("lane %0d, lane clock %s: %0d of %0d slot and core phase pairs written", lane,
                 rate ? "slow" : "fast", cover_count, 8 * PHASE_BINS);
        if (cover_count != 8 * PHASE_BINS) begin
          fail($sformatf("lane %0d left slot and phase pairs unwritten", lane));
        end
      end
    end
    $display("timestamp constant: last bit %.6f to %.6f lane cycles after the lane reset release, less 4 per count",
             constant_min, constant_max);

    if (failures != 0) begin
      $display("TIMESTAMP LATENCY FAIL: %0d", failures);
      $fatal(1, "timestamp latency failed");
    end
    $display("TIMESTAMP LATENCY PASS");
    $finish;
  end

endmodule
