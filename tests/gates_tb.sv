`timescale 1ns / 1ps
module gates_tb;
  import ranging_tb_pkg::*;
  import ranging_model::cordic_vector;

  localparam int SEARCH_SLOT = 5;           // antenna 0, macro 2, upper half
  localparam int PSS_AT = 100;              // slot sample where the placed PSS starts
  localparam int READ_WORDS = 36;           // slot words read back, past PSS_AT + 47 + 127
  localparam longint GUARD = 256;

  // CLOCKS
  // The search run puts hclk and the lanes on the grid of clk_core half periods to save simulation time; the
  // register run keeps hclk at its own 2.5 ns.
  string test_name = "registers";
  real core_period_ns = 0.8138;
  real grid_ns;
  bit on_grid;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    real hclk_half_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    grid_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    on_grid = test_name != "registers";
    hclk_half_ns = on_grid ? 3.0 * grid_ns : 1.25;
    fork
      forever #(grid_ns) clk_core = ~clk_core;
      begin
        #(on_grid ? 3.0 * grid_ns : 0.9);
        forever #(hclk_half_ns) hclk = ~hclk;
      end
    join_none
  end

  // DUT AND BENCH UNITS
  logic        rx0_clk;
  logic [2:0]  rx0_data;
  logic        rx0_frame;
  logic        rx0_rst_n;
  logic        rx1_clk;
  logic [2:0]  rx1_data;
  logic        rx1_frame;
  logic        rx1_rst_n;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [63:0] strm_data;
  logic        strm_valid;
  logic [15:0] scan_out;

  ranging_rx dut (
    .rx0_clk(rx0_clk),
    .rx0_data(rx0_data),
    .rx0_frame(rx0_frame),
    .rx0_rst_n(rx0_rst_n),
    .rx1_clk(rx1_clk),
    .rx1_data(rx1_data),
    .rx1_frame(rx1_frame),
    .rx1_rst_n(rx1_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .strm_data(strm_data),
    .strm_valid(strm_valid),
    .strm_ready(1'b1),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  lane_source #(.LANE(0)) lane0 (
    .rx_clk(rx0_clk),
    .rx_data(rx0_data),
    .rx_frame(rx0_frame),
    .rx_rst_n(rx0_rst_n)
  );

  lane_source #(.LANE(1)) lane1 (
    .rx_clk(rx1_clk),
    .rx_data(rx1_data),
    .rx_frame(rx1_frame),
    .rx_rst_n(rx1_rst_n)
  );

  ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  // FAILURES
  int failures = 0;
  int checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL: %s at %0.3f ns", message, $realtime);
    end
  endfunction

  function automatic void expect_equal(string what, logic [31:0] expected, logic [31:0] got);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, got));
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  // AHB ACCESS
  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    outcome_e outcome;
    ahb.transfer(address, 0, 0, 2'b10, 3'd2, 0, data, outcome);
    if (outcome != AHB_OKAY) begin
      fail($sformatf("read of 0x%04h ended with %s", address, outcome.name()));
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    outcome_e outcome;
    logic [31:0] unused;
    ahb.transfer(address, 1, data, 2'b10, 3'd2, 0, unused, outcome);
    if (outcome != AHB_OKAY) begin
      fail($sformatf("write of 0x%04h ended with %s", address, outcome.name()));
    end
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_reg(address, data);
    expect_equal($sformatf("%s (0x%04h)", name, address), expected, data);
  endtask

  task automatic read_time(output logic [31:0] t);
    read_reg(REG_CORE_TIME, t);
  endtask

  task automatic wait_time(logic [31:0] t);
    logic [31:0] now;
    read_time(now);
    while ($signed(now - t) < 0) begin
      #200;
      read_time(now);
    end
  endtask

  // RESETS
  int beams = 16;

  task automatic power_on();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #30;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (40) @(negedge hclk);
    read_identity();
  endtask

  task automatic read_identity();
    logic [31:0] id;
    read_reg(REG_ID, id);
    if (id[31:8] != 24'h525801 || id[7:0] < 12 || id[7:0] > 24) begin
      fail($sformatf("ID register reads 0x%08h", id));
    end else begin
      beams = id[7:0] < 16 ? id[7:0] : 16;
    end
  endtask

  // Core reset between two accesses, so that none is pending; the first accesses after the release wait out the
  // reset synchronizers and the core's settle cycles.
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (40) @(negedge hclk);
  endtask

  // HOST VALUES
  // Every word gets a value of its own, so a write that lands in another beam or word shows in the read back.
  function automatic logic [31:0] pattern(int round, int beam, int word);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (round * 256 + beam * 16 + word + 1);
    return value ^ {4'(beam), 4'(word), 4'(round), 20'h0} ^ 32'h0101_0101;
  endfunction

  localparam logic [31:0] FLAGS_BITS = 32'h00FF_FF03;

  function automatic logic [31:0] loop_value(int round, int beam, int word);
    return word == 7 ? pattern(round, beam, word) & FLAGS_BITS : pattern(round, beam, word);
  endfunction

  function automatic logic [31:0] cfg_value(int round, int beam, int word);
    return word == 0 ? pattern(round, beam, word) & 32'h1F : pattern(round, beam, word);
  endfunction

  task automatic write_beam_words(int round);
    for (int m = 0; m < beams; m++) begin
      for (int k = 0; k < 3; k++) begin
        write_reg(BEAM_CFG_BASE + 64 * m + 4 * k, cfg_value(round, m, k));
      end
      for (int k = 0; k < 8; k++) begin
        write_reg(LOOP_BASE + 64 * m + 4 * k, loop_value(round, m, k));
      end
    end
  endtask

  // configuration, references, loop words, prompt copies and the unnamed offsets of every beam
  task automatic check_beam_words(int round, string when);
    for (int m = 0; m < beams; m++) begin
      check_reg(BEAM_CFG_BASE + 64 * m, round < 0 ? 0 : cfg_value(round, m, 0), $sformatf("BEAM_CFG of beam %0d %s", m, when));
      check_reg(BEAM_CFG_BASE + 64 * m + 4, round < 0 ? 0 : cfg_value(round, m, 1), $sformatf("R_TRS of beam %0d %s", m, when));
      check_reg(BEAM_CFG_BASE + 64 * m + 8, round < 0 ? 0 : cfg_value(round, m, 2), $sformatf("R_SSB of beam %0d %s", m, when));
      for (int k = 0; k < 8; k++) begin
        check_reg(LOOP_BASE + 64 * m + 4 * k, round < 0 ? 0 : loop_value(round, m, k),
                  $sformatf("loop word %0d of beam %0d %s", k, m, when));
      end
      for (int k = 8; k < 16; k++) begin
        check_reg(LOOP_BASE + 64 * m + 4 * k, 0, $sformatf("loop offset 0x%0h of beam %0d %s", 4 * k, m, when));
      end
    end
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] now;
    logic [31:0] r_trs[16];
    logic [31:0] r_ssb[16];
    logic [31:0] period;
    logic [31:0] data;
    power_on();
    check_beam_words(-1, "after power-on reset");

    // distinct values in every beam, read back
    write_beam_words(0);
    check_beam_words(0, "after host writes");

    // Each beam enabled with both references just past: the scheduler skips one TRS and one SSB window per beam
    // and advances each reference by its period, far enough that it opens nothing.
    period = 32'd3_000_000;
    write_reg(REG_P_TRS, period);
    write_reg(REG_P_SSB, period + 7);
    read_time(now);
    for (int m = 0; m < beams; m++) begin
      r_trs[m] = now - 32'd50 - 32'(m);
      r_ssb[m] = now - 32'd500 - 32'(3 * m);
      write_reg(BEAM_CFG_BASE + 64 * m, 32'h18);
      write_reg(BEAM_CFG_BASE + 64 * m + 4, r_trs[m]);
      write_reg(BEAM_CFG_BASE + 64 * m + 8, r_ssb[m]);
    end
    write_reg(REG_BEAM_EN, 32'((1 << beams) - 1));
    repeat (20) @(negedge hclk);
    read_time(now);
    wait_time(now + 4);
    for (int m = 0; m < beams; m++) begin
      check_reg(BEAM_CFG_BASE + 64 * m + 4, r_trs[m] + period, $sformatf("R_TRS of beam %0d after its skipped burst", m));
      check_reg(BEAM_CFG_BASE + 64 * m + 8, r_ssb[m] + period + 7, $sformatf("R_SSB of beam %0d after its skipped SSB", m));
    end
    check_reg(REG_SCHED_COUNTS, {16'(2 * beams), 16'd0}, "SCHED_COUNTS after the skipped windows");

    // writes to enabled beams are ignored
    write_reg(BEAM_CFG_BASE + 64 * 2 + 8, 32'h1234_5678);
    write_reg(LOOP_BASE + 64 * 2 + 28, 32'h0012_3401);
    check_reg(BEAM_CFG_BASE + 64 * 2 + 8, r_ssb[2] + period + 7, "R_SSB of enabled beam 2 after an ignored write");
    check_reg(LOOP_BASE + 64 * 2 + 28, loop_value(0, 2, 7), "FLAGS of enabled beam 2 after an ignored write");
    for (int m = 0; m < beams; m++) begin
      for (int k = 0; k < 8; k++) begin
        check_reg(LOOP_BASE + 64 * m + 4 * k, loop_value(0, m, k),
                  $sformatf("loop word %0d of enabled beam %0d", k, m));
      end
    end

    // core reset with every beam enabled, then the same words again with new values
    write_reg(REG_BEAM_EN, 32'h0);
    write_beam_words(1);
    write_reg(REG_BEAM_EN, 32'((1 << beams) - 1));
    core_reset(6);
    check_reg(REG_BEAM_EN, 0, "BEAM_EN after the core reset");
    check_reg(REG_SCHED_COUNTS, 0, "SCHED_COUNTS after the core reset");
    check_reg(REG_P_SSB, 1228800, "P_SSB after the core reset");
    check_beam_words(-1, "after the core reset");
    write_beam_words(2);
    check_beam_words(2, "after host writes following the core reset");
  endtask

  // RUN: SEARCH
  logic signed [7:0] slot_i[8 * READ_WORDS];
  logic signed [7:0] slot_q[8 * READ_WORDS];
  int corr_lanes = 16;

  // both lanes take the next sync sample, which maps ADC instants to core time
  task automatic sync_lanes();
    longint predicted;
    longint newest;
    logic [31:0] status;
    logic [31:0] sync_time;
    newest = lane0.sample_index > lane1.sample_index ? lane0.sample_index : lane1.sample_index;
    predicted = stim.next_sync(newest + 24);
    stim.unblank(0, predicted + GUARD);
    stim.unblank(1, predicted + GUARD);
    wait (lane0.sample_index >= predicted + 4 && lane1.sample_index >= predicted + 4);
    status = 0;
    while (status[11:8] != 4'hF && lane0.sample_index < predicted + 160) begin
      read_reg(REG_STATUS, status);
    end
    if (status[11:8] != 4'hF) begin
      fail($sformatf("lanes not live after the sync sample at ADC instant %0d: STATUS 0x%08h", predicted, status));
    end
    read_reg(REG_LANE_SYNC_TIME, sync_time);
    stim.set_mapping(predicted, sync_time);
  endtask

  task automatic write_pss_replica();
    logic [31:0] word;
    for (int w = 0; w < 16; w++) begin
      for (int j = 0; j < 8; j++) begin
        word[4 * j + 2 +: 2] = 2'(stim.pss_i[8 * w + j]);
        word[4 * j +: 2] = 2'(stim.pss_q[8 * w + j]);
      end
      write_reg(PSS_REPLICA_BASE + 4 * w, word);
    end
  endtask

  task automatic read_slot();
    logic [31:0] part;
    logic [15:0] address;
    for (int w = 0; w < READ_WORDS; w++) begin
      address = BURST_BASE + 16'h1000 * (SEARCH_SLOT / 2) + 16 * (128 * (SEARCH_SLOT % 2) + w);
      for (int i = 0; i < 4; i++) begin
        read_reg(address + 4 * i, part);
        for (int h = 0; h < 2; h++) begin
          slot_i[8 * w + 2 * i + h] = part[16 * h + 8 +: 8];
          slot_q[8 * w + 2 * i + h] = part[16 * h +: 8];
        end
      end
    end
  endtask

  // Peak of one pass from h0 over the slot samples read back: C(h0 + j) for every hypothesis, vectored, compared on
  // M[21:6] in increasing j, so that the lowest of equal peaks stays.
  function automatic logic [31:0] expected_peak(int h0, output int margin);
    int sum_i;
    int sum_q;
    int pi;
    int pq;
    int n;
    int second;
    logic [21:0] magnitude;
    logic [15:0] phase;
    logic [31:0] peak;
    peak = 0;
    second = 0;
    for (int j = 0; j < 3 * corr_lanes && j < 48; j++) begin
      sum_i = 0;
      sum_q = 0;
      for (int i = 0; i < 128; i++) begin
        n = h0 + j + i;
        pi = 2 * stim.pss_i[i] - 3;
        pq = 2 * stim.pss_q[i] - 3;
        sum_i += int'(slot_i[n]) * pi - int'(slot_q[n]) * pq;
        sum_q += int'(slot_i[n]) * pq + int'(slot_q[n]) * pi;
      end
      cordic_vector(20'(sum_i), 20'(sum_q), magnitude, phase);
      if (magnitude[21:6] > peak[15:0]) begin
        second = peak[15:0];
        peak = {16'(h0 + j), magnitude[21:6]};
      end else if (magnitude[21:6] > second) begin
        second = magnitude[21:6];
      end
    end
    margin = int'(peak[15:0]) - second;
    return peak;
  endfunction

  task automatic wait_search_done(string what);
    logic [31:0] status;
    int polls;
    status = 1;
    polls = 0;
    while (status[0] && polls < 400) begin
      read_reg(REG_STATUS, status);
      polls++;
    end
    if (status[0]) begin
      fail($sformatf("%s: STATUS still shows the search busy", what));
    end
  endtask

  // TRACKED BEAMS
  // A few beams run one TRS burst each while the window fills. Whatever the loop filters make of the noise, every
  // update raises the burst count by one, and the count written by the host is where it starts.
  int tracked[$] = '{4, 13};
  logic [31:0] tracked_flags[16];

  task automatic start_tracked_bursts();
    logic [31:0] now;
    logic [15:0] mask;
    write_reg(REG_TRS_OFFSET, 0);
    write_reg(REG_TRS_OFFSET + 4, 2120);
    write_reg(REG_TRS_OFFSET + 8, 4240);
    write_reg(REG_TRS_OFFSET + 12, 6360);
    mask = 0;
    foreach (tracked[n]) begin
      for (int q = 0; q < 4; q++) begin
        for (int w = 0; w < 32; w++) begin
          write_reg(TRS_REPLICA_BASE + 16'h0800 * q + 8 * 16 * tracked[n] + 4 * w, stim.rng.next());
        end
      end
      tracked_flags[tracked[n]] = {8'd0, 8'(8'h5A + 8'(37 * n)), 8'd0, 8'd0};
      for (int k = 0; k < 7; k++) begin
        write_reg(LOOP_BASE + 64 * tracked[n] + 4 * k, 0);
      end
      write_reg(LOOP_BASE + 64 * tracked[n] + 28, tracked_flags[tracked[n]]);
      mask[tracked[n]] = 1'b1;
    end
    read_time(now);
    foreach (tracked[n]) begin
      write_reg(BEAM_CFG_BASE + 64 * tracked[n], 32'h10);
      write_reg(BEAM_CFG_BASE + 64 * tracked[n] + 4, now + 600);
    end
    write_reg(REG_BEAM_EN, 32'(mask));
  endtask

  task automatic check_tracked_bursts();
    logic [31:0] count;
    logic [31:0] flags;
    logic [31:0] low;
    logic [31:0] high;
    int polls;
    count = 0;
    polls = 0;
    while (count[4:0] < 5'(4 * tracked.size()) && polls < 2000) begin
      read_reg(REG_MEAS_COUNT, count);
      polls++;
    end
    expect_equal("MEAS_COUNT words waiting after the tracked bursts", 4 * tracked.size(), count);
    write_reg(REG_BEAM_EN, 0);
    foreach (tracked[n]) begin
      read_reg(LOOP_BASE + 64 * tracked[n] + 28, flags);
      expect_equal($sformatf("burst count in FLAGS of beam %0d after one burst", tracked[n]),
                   8'(tracked_flags[tracked[n]][23:16] + 8'd1), flags[23:16]);
    end
    for (int w = 0; w < 4 * tracked.size(); w++) begin
      read_reg(REG_MEAS_LO, low);
      read_reg(REG_MEAS_HI, high);
      if (w % 4 == 0) begin
        expect_equal($sformatf("beam of measurement record %0d", w / 4), tracked[w / 4], high[31:28]);
      end
    end
  endtask

  // one pass whose placed PSS lies at hypothesis j, on lane j / 3
  task automatic search_on_hypothesis(int j, string when);
    logic [31:0] expected;
    int h0;
    int margin;
    h0 = PSS_AT - j;
    expected = expected_peak(h0, margin);
    if (expected[31:16] != PSS_AT || margin < 4) begin
      fail($sformatf("bench: peak of the pass from %0d is 0x%08h with margin %0d, not at slot sample %0d",
                     h0, expected, margin, PSS_AT));
    end
    write_reg(REG_PSS_START, 32'(h0));
    write_reg(REG_PSS_CTRL, {16'd0, 8'd1, 8'(SEARCH_SLOT)});
    wait_search_done($sformatf("search for lane %0d", j / 3));
    note($sformatf("pass from %0d: peak 0x%08h on lane %0d, margin %0d%s", h0, expected, j / 3, margin, when));
    check_reg(REG_PSS_PEAK, expected, $sformatf("PSS_PEAK_0, peak on hypothesis %0d of lane %0d%s", j, j / 3, when));
    check_reg(REG_PSS_PEAK + 4, 0, $sformatf("PSS_PEAK_1, peak on lane %0d%s", j / 3, when));
  endtask

  task automatic run_search();
    logic [31:0] now;
    logic [31:0] host_t0;
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    int after_reset_lanes[$] = '{6, 12};
    lane0.grid_ns = grid_ns;
    lane1.grid_ns = grid_ns;
    power_on();
    corr_lanes = beams;
    wait (lane0.running && lane1.running);
    lane0.release_reset();
    lane1.release_reset();
    write_reg(REG_CTRL, 32'h6);
    sync_lanes();

    write_reg(REG_REQ_SHIFT, 3);
    write_reg(REG_CP_LEN, 8);
    for (int i = 0; i < 128; i++) begin
      stim.pss_i[i] = stim.rng.range(0, 3);
      stim.pss_q[i] = stim.rng.range(0, 3);
    end
    write_pss_replica();

    // SSB window with the PSS at slot sample PSS_AT of its first symbol
    read_time(now);
    host_t0 = now + 200;
    stim.pss_on = 1;
    stim.pss_reference = host_t0;
    stim.pss_position = 8 + PSS_AT;
    stim.pss_amplitude = 60.0;
    write_reg(REG_SEARCH_T0, host_t0);
    write_reg(REG_SEARCH_CTRL, 32'(SEARCH_SLOT));
    start_tracked_bursts();
    wait_time(host_t0 + 8 * 4 * (8 + 256) + 80);
    status = 32'h3C;
    polls = 0;
    while (status[5:2] != 0 && polls < 200) begin
      read_reg(REG_STATUS, status);
      polls++;
    end
    if (status[5:2] != 0) begin
      fail($sformatf("window on slot %0d not done: STATUS 0x%08h", SEARCH_SLOT, status));
    end
    read_slot();

    // peak on every hypothesis of every lane
    for (int j = 0; j < 3 * corr_lanes && j < 48; j++) begin
      search_on_hypothesis(j, "");
    end
    check_tracked_bursts();

    // The placed PSS correlates in phase with its replica, so every sum above lies in I. Against the replica
    // turned by 90 degrees the same slot puts each hypothesis's sum in Q.
    for (int i = 0; i < 128; i++) begin
      int turned_i;
      turned_i = 3 - stim.pss_q[i];
      stim.pss_q[i] = stim.pss_i[i];
      stim.pss_i[i] = turned_i;
    end
    write_pss_replica();
    for (int j = 0; j < 3 * corr_lanes && j < 48; j++) begin
      search_on_hypothesis(j, " with the replica turned");
    end

    // core reset in the middle of a search; the slot keeps its contents, and the searches run again without lanes
    write_reg(REG_PSS_START, 32'(PSS_AT - 36));
    write_reg(REG_PSS_CTRL, {16'd0, 8'd2, 8'(SEARCH_SLOT)});
    read_time(now);
    wait_time(now + 90);
    core_reset(5);
    check_reg(REG_PSS_PEAK, 0, "PSS_PEAK_0 after the core reset");
    check_reg(REG_PSS_PEAK + 4, 0, "PSS_PEAK_1 after the core reset");
    check_reg(REG_CTRL, 0, "CTRL after the core reset");
    read_reg(REG_STATUS, data);
    expect_equal("STATUS after the core reset", 0, data);
    for (int w = 0; w < 16; w++) begin
      check_reg(PSS_REPLICA_BASE + 4 * w, 0, $sformatf("PSS replica word %0d after the core reset", w));
    end
    for (int m = 0; m < beams; m++) begin
      for (int k = 0; k < 16; k++) begin
        check_reg(LOOP_BASE + 64 * m + 4 * k, 0, $sformatf("loop offset 0x%0h of beam %0d after the core reset", 4 * k, m));
      end
    end
    begin
      logic signed [7:0] kept_i[8 * READ_WORDS];
      logic signed [7:0] kept_q[8 * READ_WORDS];
      kept_i = slot_i;
      kept_q = slot_q;
      read_slot();
      for (int n = 0; n < 8 * READ_WORDS; n++) begin
        expect_equal($sformatf("slot %0d sample %0d after the core reset", SEARCH_SLOT, n),
                     {kept_i[n], kept_q[n]}, {slot_i[n], slot_q[n]});
      end
    end
    write_pss_replica();
    foreach (after_reset_lanes[n]) begin
      for (int s = 0; s < 3; s++) begin
        search_on_hypothesis(3 * after_reset_lanes[n] + s, " after the core reset");
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(1500.0 * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after 1500 us", test_name);
    $finish;
  end

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    stim = new(7000 + test_name.len());
    case (test_name)
      "registers": run_registers();
      "search": run_search();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("NOTE run %s: %0d checks, %0d AHB accesses", test_name, checks, ahb.accesses);
    if (ahb.protocol_errors != 0) begin
      fail($sformatf("%0d ERROR responses were not two cycles long", ahb.protocol_errors));
    end
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
