// Lane receiver write latency at several lane-to-core phases, with the lane clock 100 ppm fast and a reader in clk_core.
`timescale 1ns / 1fs
module lane_latency_tb;

  localparam real CORE_NS = 0.8138;
  localparam real LANE_NS = 4.069 / (1.0 + 100.0e-6);
  localparam int SAMPLES = 400;
  localparam int SYNC_EVERY = 37;
  localparam int WRITE_EDGES = 2;                // rising edges after the one that takes unit interval 6
  localparam real LIMIT_CYCLES = 4.0;            // after the edge that takes unit interval 7

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [2:0]  data_in = '0;
  logic        frame_in = 1'b0;
  logic        clk_core = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  wptr_gray;
  logic [3:0]  rptr_gray;
  logic [455:0] fifo_words;

  lane_rx dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .core_rst_in_rx_n (rx_rst_n),
    .data_in          (data_in),
    .frame_in         (frame_in),
    .lane_enable      (1'b1),
    .reset_request    (1'b0),
    .reset_ack        (),
    .wptr_gray        (wptr_gray),
    .rptr_gray        (rptr_gray),
    .fifo_words       (fifo_words)
  );

  // READER
  // Pops one entry whenever more than read_level are waiting, so each run holds the FIFO at its own depth.
  int read_level;
  logic [3:0] wptr_meta;
  logic [3:0] wptr_seen;
  logic [3:0] rptr_bin;
  logic [3:0] wptr_bin;
  int occupancy;

  function automatic logic [3:0] gray_to_bin(logic [3:0] gray);
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      gray_to_bin[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  assign wptr_bin = gray_to_bin(wptr_seen);
  assign occupancy = 4'(wptr_bin - rptr_bin);
  assign rptr_gray = rptr_bin ^ (rptr_bin >> 1);

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      wptr_meta <= '0;
      wptr_seen <= '0;
      rptr_bin <= '0;
    end else begin
      wptr_meta <= wptr_gray;
      wptr_seen <= wptr_meta;
      if (occupancy > read_level) begin
        rptr_bin <= rptr_bin + 4'd1;
      end
    end
  end

  // CORE CLOCK
  real core_start_ns;
  bit core_running = 0;

  always begin
    wait (core_running);
    #(core_start_ns - $realtime);
    while (core_running) begin
      clk_core = 1'b1;
      #(CORE_NS / 2.0);
      clk_core = 1'b0;
      #(CORE_NS / 2.0);
    end
  end

  // SERIALIZER
  // Data and frame move half a unit interval before their edge. The sample word carries its own index.
  int rising_edges;
  int ui6_edge [SAMPLES];
  real ui7_time [SAMPLES];

  function automatic logic [23:0] word_of(int index);
    return 24'(index * 24'h9E37 + 24'h5A5);
  endfunction

  task automatic send(int index, bit sync);
    logic [23:0] word;
    word = word_of(index);
    for (int ui = 0; ui < 8; ui++) begin
      #(LANE_NS / 4.0);
      data_in = word[23 - 3 * ui -: 3];
      frame_in = (ui < 2) || sync;
      #(LANE_NS / 4.0);
      if (ui % 2 == 0) begin
        rising_edges++;
      end
      rx_clk = (ui % 2 == 0);
      if (ui == 6) begin
        ui6_edge[index] = rising_edges;
      end
      if (ui == 7) begin
        ui7_time[index] = $realtime;
      end
    end
  endtask

  // WRITE PROBE
  // A write happens at the rising edge when dut.write is high just before it; the entry is read back from its slot
  // at the falling edge after.
  int written;
  int first_index;
  int failures;
  int edges_min;
  int edges_max;
  real cycles_max;
  bit slots_seen [8];
  int occupancy_max;

  always @(posedge rx_clk) begin
    int slot;
    int edge_index;
    real edge_time;
    int index;
    int edges;
    real cycles;
    logic [56:0] entry;
    if (dut.write) begin
      slot = dut.wptr_bin_q[2:0];
      edge_index = rising_edges;
      edge_time = $realtime;
      @(negedge rx_clk);
      entry = dut.entry_q[slot];
      index = -1;
      for (int candidate = 0; candidate < SAMPLES; candidate++) begin
        if (word_of(candidate) == entry[23:0]) begin
          index = candidate;
        end
      end
      if (index < 0) begin
        $display("FAIL: write %0d carries no sample that was sent", written);
        $fatal(1, "lane latency failed");
      end
      if (written == 0) begin
        first_index = index;
      end
      edges = edge_index - ui6_edge[index];
      cycles = (edge_time - ui7_time[index]) / LANE_NS;
      if (index != first_index + written) begin
        if (failures < 3) $display("FAIL: write %0d carries sample %0d, expected %0d", written, index, first_index + written);
        failures++;
      end else if (entry[55:24] != index - 4 || entry[56] != (index % SYNC_EVERY == 0)) begin
        if (failures < 3) $display("FAIL: sample %0d written with timestamp %0d and sync %0d", index, entry[55:24], entry[56]);
        failures++;
      end else if (edges != WRITE_EDGES || cycles > LIMIT_CYCLES) begin
        if (failures < 3) $display("FAIL: sample %0d written %0d rising edges after unit interval 6, %.2f cycles after its last bit",
                 index, edges, cycles);
        failures++;
      end
      edges_min = edges < edges_min ? edges : edges_min;
      edges_max = edges > edges_max ? edges : edges_max;
      cycles_max = cycles > cycles_max ? cycles : cycles_max;
      slots_seen[slot] = 1'b1;
      written++;
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n)
      occupancy_max = occupancy > occupancy_max ? occupancy : occupancy_max;
  end

  // RUNS
  real phases_ns [4] = '{0.0, 0.2035, 0.4069, 0.6104};
  int levels [3] = '{0, 2, 4};

  initial begin
    int slots;
    int total_failures;
    total_failures = 0;
    $display("phase_ps  depth  written  edges_after_ui6  cycles_after_last_bit  slots  max_occupancy");
    foreach (phases_ns[phase]) begin
      foreach (levels[level]) begin
        rx_rst_n = 1'b0;
        core_rst_n = 1'b0;
        core_running = 0;
        read_level = levels[level];
        written = 0;
        failures = 0;
        edges_min = 1000;
        edges_max = -1000;
        cycles_max = 0.0;
        occupancy_max = 0;
        slots_seen = '{default: 1'b0};
        rising_edges = 0;
        #(10.0);
        core_start_ns = $realtime + 2.0 + phases_ns[phase];
        core_running = 1;

        // reset through four samples, so sample 4 is the first counted (timestamp 0)
        for (int index = 0; index < SAMPLES; index++) begin
          if (index == 4) begin
            rx_rst_n = 1'b1;
            core_rst_n = 1'b1;
          end
          send(index, index % SYNC_EVERY == 0);
        end
        #(3.0 * LANE_NS);

        slots = 0;
        foreach (slots_seen[slot]) begin
          slots += slots_seen[slot];
        end
        if (written < SAMPLES - 10 || slots != 8) begin
          $display("FAIL: %0d samples written, %0d FIFO slots used", written, slots);
          failures++;
        end
        $display("%8.0f  %5d  %7d  %7d to %0d  %21.2f  %5d  %13d", phases_ns[phase] * 1000.0, read_level, written,
                 edges_min, edges_max, cycles_max, slots, occupancy_max);
        total_failures += failures;
      end
    end

    if (total_failures != 0) begin
      $display("LANE LATENCY FAIL: %0d", total_failures);
      $fatal(1, "lane latency failed");
    end
    $display("LANE LATENCY PASS");
    $finish;
  end

endmodule
