// Host search windows at unaligned start times, stepped across a span, beside an SSB-mode window.
`timescale 1ns / 1ps
module search_window_tb;

  localparam real CORE_NS = 0.8138;
  localparam int  PERIOD = 20;
  localparam int  WINDOWS = 3;
  localparam int  FIRST_T0 = 5003;
  localparam int  STEP = 14352;                   // 897 samples at 3.84 Msps, so neighbours share 127
  localparam int  SSB_T0 = 9001;
  localparam int  CP = 18;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         win_open = 1'b0;
  logic [3:0]   win_slot = '0;
  logic         win_mode = 1'b0;
  logic [31:0]  win_t0 = '0;
  logic         win_result;
  logic         win_accepted;
  logic         win_done;
  logic [3:0]   win_done_slot;
  logic         stream_valid = 1'b0;
  logic         stream_search = 1'b0;
  logic         stream_antenna = 1'b0;
  logic [7:0]   stream_i = '0;
  logic [7:0]   stream_q = '0;
  logic [31:0]  stream_time = '0;
  logic         bb_write;
  logic [2:0]   bb_write_macro;
  logic [7:0]   bb_write_addr;
  logic [127:0] bb_write_data;
  logic [3:0]   channels_busy;

  window_writer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .win_open       (win_open),
    .win_slot       (win_slot),
    .win_mode       (win_mode),
    .win_t0         (win_t0),
    .cp_len         (6'(CP)),
    .win_result     (win_result),
    .win_accepted   (win_accepted),
    .win_done       (win_done),
    .win_done_slot  (win_done_slot),
    .stream_valid   (stream_valid),
    .stream_search  (stream_search),
    .stream_antenna (stream_antenna),
    .stream_i       (stream_i),
    .stream_q       (stream_q),
    .stream_time    (stream_time),
    .bb_write       (bb_write),
    .bb_write_macro (bb_write_macro),
    .bb_write_addr  (bb_write_addr),
    .bb_write_data  (bb_write_data),
    .channels_busy  (channels_busy)
  );

  initial forever #(CORE_NS / 2.0) clk = ~clk;

  // DECIMATED STREAMS
  // Each output carries its own index: 7.68 Msps output n is labelled 8n + 7, 3.84 Msps output n 16n + 15.
  // Bit 15 marks antenna 1 and bit 14 the 3.84 Msps stream.
  int now = 0;

  function automatic logic [15:0] label_sample(bit search, bit antenna, int index);
    return {antenna, search, 14'(index)};
  endfunction

  initial begin
    int cycle;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    forever begin
      now++;
      for (cycle = 0; cycle < PERIOD; cycle++) begin
        @(posedge clk);
        #0.1;
        stream_valid = 1'b0;
        if (cycle >= 4 && cycle < 8) begin
          stream_search = cycle >= 6;
          stream_antenna = cycle[0];
          if (stream_search ? now % 16 == 15 : now % 8 == 7) begin
            stream_valid = 1'b1;
            stream_time = now;
            {stream_i, stream_q} = label_sample(stream_search, stream_antenna, stream_search ? now / 16 : now / 8);
          end
        end
      end
    end
  end

  // BURST BUFFER
  logic [127:0] buffer [16][128];
  int           done_count [16];

  always @(posedge clk) begin
    if (rst_n && bb_write) begin
      buffer[{bb_write_macro, bb_write_addr[7]}][bb_write_addr[6:0]] <= bb_write_data;
    end
    if (rst_n && win_done) begin
      done_count[win_done_slot]++;
    end
  end

  // WINDOWS
  int failures = 0;

  task automatic fail(string text);
    if (failures < 10) begin
      $display("FAIL: %s", text);
    end
    failures++;
  endtask

  task automatic open_window(int slot, bit search, int t0);
    wait (now == t0 - 40);
    @(posedge clk);
    #0.2;
    win_open = 1'b1;
    win_slot = 4'(slot);
    win_mode = search;
    win_t0 = t0;
    @(posedge clk);
    #0.2;
    win_open = 1'b0;
    @(posedge clk);
    if (!win_accepted) begin
      fail($sformatf("window on slot %0d refused", slot));
    end
  endtask

  // first index of a stream labelled at or after t0
  function automatic int first_index(bit search, int t0);
    int step;
    step = search ? 16 : 8;
    return (t0 - (step - 1) + step - 1) / step;
  endfunction

  task automatic check_slot(int slot, bit search, int t0);
    int first;
    int stored;
    logic [15:0] expected;
    logic [15:0] got;
    first = first_index(search, t0);
    if (done_count[slot] != 1) begin
      fail($sformatf("slot %0d reported done %0d times", slot, done_count[slot]));
    end
    for (int n = 0; n < 1024; n++) begin
      // SSB mode drops CP samples before each 256
      stored = search ? first + n : first + (n / 256 + 1) * CP + n;
      expected = label_sample(search, slot[3], stored);
      got = buffer[slot][n / 8][16 * (n % 8) +: 16];
      if (got !== expected) begin
        fail($sformatf("slot %0d sample %0d is %h, expected %h", slot, n, got, expected));
      end
    end
    $display("slot %0d, %s mode, T0 %0d: samples %0d to %0d of the %s stream", slot, search ? "search" : "SSB", t0,
             first, search ? first + 1023 : first + 1023 + 4 * CP, search ? "3.84 Msps" : "7.68 Msps");
  endtask

  initial begin
    fork
      for (int k = 0; k < WINDOWS; k++) begin
        open_window(8 + k, 1'b1, FIRST_T0 + STEP * k - 7 * k);
      end
      open_window(0, 1'b0, SSB_T0);
    join
    wait (now == FIRST_T0 + STEP * (WINDOWS - 1) - 7 * (WINDOWS - 1) + 16 * 1024 + 100);

    for (int k = 0; k < WINDOWS; k++) begin
      check_slot(8 + k, 1'b1, FIRST_T0 + STEP * k - 7 * k);
    end
    check_slot(0, 1'b0, SSB_T0);

    // a PSS of 128 samples anywhere in the span lies whole in one window
    for (int k = 1; k < WINDOWS; k++) begin
      if (first_index(1'b1, FIRST_T0 + STEP * k - 7 * k) - first_index(1'b1, FIRST_T0 + STEP * (k - 1) - 7 * (k - 1))
          > 1024 - 127) begin
        fail($sformatf("windows %0d and %0d share fewer than 127 samples", k - 1, k));
      end
    end
    if (failures != 0) begin
      $display("SEARCH WINDOW FAIL");
      $fatal(1, "search window check failed");
    end
    $display("SEARCH WINDOW PASS");
    $finish;
  end

endmodule
