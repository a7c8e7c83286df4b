// Self-checking top-level testbench of the ranging receiver, checked against the reference model.
`timescale 1ns / 1ps
module ranging_rx_tb;
  import ranging_tb_pkg::*;
  import ranging_model::*;
  import ranging_check::*;

  localparam longint GUARD = 256;          // samples sent as zero after a predicted sync

  // CLOCKS AND RESETS
  // Runs that need no rate offset put hclk and the lanes on the grid of clk_core half periods: hclk at 6 half
  // periods (2.44 ns) and a unit interval of 5 (the nominal 20 core cycles a sample). Every event then falls on
  // a clk_core edge, which more than halves the simulation time. The lane timing and pacing runs keep hclk at
  // 2.5 ns and free-running lane clocks.
  real core_period_ns = 0.8138;
  real grid_ns;                            // clk_core half period as simulated
  bit on_grid = 0;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    grid_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(grid_ns) clk_core = ~clk_core;
    end
  end

  function automatic bit grid_run(string name);
    return name != "lane_timing" && name != "pacing";
  endfunction

  initial begin
    real half_ns;
    real hclk_ns;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    grid_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    on_grid = grid_run(name);
    half_ns = on_grid ? 3.0 * grid_ns : 1.25;
    // The power workload keeps hclk at its own 2.5 ns with +hclk_ns=2.5, because the grid's hclk is faster.
    if ($value$plusargs("hclk_ns=%f", hclk_ns)) begin
      half_ns = hclk_ns / 2.0;
    end
    #(on_grid ? 3.0 * grid_ns : 0.9);
    forever begin
      #(half_ns) hclk = ~hclk;
    end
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
  logic        strm_ready;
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
    .strm_ready(strm_ready),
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

  stream_sink sink (
    .clk(clk_core),
    .core_rst_n(core_rst_n),
    .strm_data(strm_data),
    .strm_valid(strm_valid),
    .strm_ready(strm_ready)
  );

  // BENCH STATE
  string test_name = "workload";
  int corr_lanes = 16;
  int beams = 16;
  bit feeding = 0;
  real access_start;
  real access_ns = 25.0;                  // measured time of one AHB access

  // sample periods that a number of AHB accesses take; a write takes longer than the reads timed
  function automatic longint access_periods(int accesses);
    return longint'(1.6 * real'(accesses) * access_ns / (20.0 * core_period_ns)) + 1;
  endfunction

  // burst reference far enough ahead for the beams about to be configured
  function automatic longint burst_start(int beam_count);
    return dut_time() + access_periods(139 * beam_count + 30) + 320;
  endfunction


  // FAILURES
  function automatic void fail(string message);
    board.fail(message);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] expected, logic [63:0] got);
    board.expect_equal(what, expected, got);
  endfunction

  function automatic longint dut_time();
    return board.dut_time();
  endfunction

  function automatic void feed_all();
    board.feed_all();
  endfunction

  // stream words join the AHB ones in arrival order
  function automatic void check_words();
    while (sink.words.size() > 0) begin
      board.dut_words.push_back(sink.words.pop_front());
    end
    board.check_words();
  endfunction

  function automatic void settle_words(string when);
    check_words();
    board.settle_words(when);
  endfunction

  function automatic void mirror_write(logic [15:0] address, logic [31:0] data);
    board.mirror_write(address, data);
    sink.stream_enabled = board.ctrl_value[0];
  endfunction

  function automatic void new_epoch();
    board.new_epoch(corr_lanes);
    sink.stream_enabled = 0;
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction



  // core time the DUT has reached, a little behind the lanes





  // every word the DUT gave is matched, and the board.model has no record more

  // background feeding and word checks
  initial begin
    forever begin
      #500;
      if (feeding) begin
        feed_all();
        check_words();
      end
    end
  end

  // AHB ACCESS

  task automatic ahb_raw(input logic [15:0] address, input bit write, input logic [31:0] data,
                         output logic [31:0] rdata, output outcome_e outcome);
    ahb.transfer(address, write, data, 2'b10, 3'd2, 0, rdata, outcome);
    if (outcome == AHB_HUNG) begin
      fail($sformatf("AHB access to 0x%04h hung", address));
    end
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    outcome_e outcome;
    ahb_raw(address, 0, 0, data, outcome);
    if (outcome != AHB_OKAY) begin
      fail($sformatf("read of 0x%04h ended with %s", address, outcome.name()));
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    outcome_e outcome;
    logic [31:0] unused;
    ahb_raw(address, 1, data, unused, outcome);
    if (outcome != AHB_OKAY) begin
      fail($sformatf("write of 0x%04h ended with %s", address, outcome.name()));
    end else begin
      mirror_write(address, data);
    end
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_reg(address, data);
    expect_equal($sformatf("%s (0x%04h)", name, address), expected, data);
  endtask



  // WAITS

  task automatic wait_time(longint t);
    while (dut_time() < t) begin
      #100;
    end
  endtask

  task automatic wait_samples(int lane, longint k);
    if (lane == 0) begin
      wait (lane0.sample_index >= k);
    end else begin
      wait (lane1.sample_index >= k);
    end
  endtask

  function automatic longint lane_index(int lane);
    return lane == 0 ? lane0.sample_index : lane1.sample_index;
  endfunction

  function automatic longint newest_index();
    return lane0.sample_index > lane1.sample_index ? lane0.sample_index : lane1.sample_index;
  endfunction

  task automatic release_lane(int lane);
    if (lane == 0) begin
      lane0.release_reset();
    end else begin
      lane1.release_reset();
    end
  endtask

  // BRING-UP

  task automatic read_identity();
    logic [31:0] id;
    read_reg(REG_ID, id);
    if (id[31:16] != 16'h5258 || id[15:8] != 8'd1 || id[7:0] < 12 || id[7:0] > 24) begin
      fail($sformatf("ID register reads 0x%08h", id));
    end
    corr_lanes = id[7:0] >= 12 && id[7:0] <= 24 ? id[7:0] : 16;
    beams = corr_lanes < 16 ? corr_lanes : 16;
  endtask

  // both lanes take the first sync after now, which sets the map from ADC instant to core time
  task automatic sync_both();
    longint predicted;
    logic [31:0] status;
    logic [31:0] sync_ts[2];
    logic [31:0] sync_time[2];
    logic [31:0] offset[2];
    predicted = stim.next_sync(newest_index() + 24);
    stim.unblank(0, predicted + GUARD);
    stim.unblank(1, predicted + GUARD);
    wait_samples(0, predicted + 4);
    wait_samples(1, predicted + 4);
    status = 0;
    while (status[11:10] != 2'b11 && newest_index() < predicted + 160) begin
      read_reg(REG_STATUS, status);
    end
    if (status[11:10] != 2'b11 || status[9:8] != 2'b11) begin
      fail($sformatf("lanes not live after the sync sample at ADC instant %0d: STATUS 0x%08h", predicted, status));
    end
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_SYNC_TS + 4 * lane, sync_ts[lane]);
      read_reg(REG_LANE_SYNC_TIME + 4 * lane, sync_time[lane]);
      read_reg(REG_LANE_OFFSET + 4 * lane, offset[lane]);
      expect_equal($sformatf("LANE%0d_SYNC_TS, samples counted from its reset to the sync sample", lane),
                   32'(predicted - stim.k_first[lane]), sync_ts[lane]);
      expect_equal($sformatf("LANE%0d_OFFSET", lane), 32'(sync_ts[lane] - sync_time[lane]), offset[lane]);
    end
    expect_equal("LANE1_SYNC_TIME against LANE0_SYNC_TIME, one ADC instant", sync_time[0], sync_time[1]);
    stim.set_mapping(predicted, sync_time[0]);
    note($sformatf("lanes synchronized at ADC instant %0d, core time %0d, counts %0d and %0d", predicted,
                   sync_time[0], sync_ts[0], sync_ts[1]));
    feeding = 1;
  endtask

  // one lane takes the first sync after now, and must land on the core time of the other lane's map
  task automatic resync_lane(int lane);
    longint predicted;
    logic [31:0] status;
    logic [31:0] sync_ts;
    logic [31:0] sync_time;
    logic [31:0] offset;
    predicted = stim.next_sync(lane_index(lane) + 24);
    stim.unblank(lane, predicted + GUARD);
    wait_samples(lane, predicted + 4);
    status = 0;
    while (status[10 + lane] != 1'b1 && lane_index(lane) < predicted + 160) begin
      read_reg(REG_STATUS, status);
    end
    if (status[10 + lane] != 1'b1 || status[8 + lane] != 1'b1) begin
      fail($sformatf("lane %0d not live after the sync at ADC instant %0d: STATUS 0x%08h", lane, predicted, status));
    end
    read_reg(REG_LANE_SYNC_TS + 4 * lane, sync_ts);
    read_reg(REG_LANE_SYNC_TIME + 4 * lane, sync_time);
    read_reg(REG_LANE_OFFSET + 4 * lane, offset);
    expect_equal($sformatf("LANE%0d_SYNC_TS after its resync", lane), 32'(predicted - stim.k_first[lane]), sync_ts);
    expect_equal($sformatf("LANE%0d_SYNC_TIME after its resync, core time of that ADC instant", lane),
                 32'(stim.core_time(predicted)), sync_time);
    expect_equal($sformatf("LANE%0d_OFFSET after its resync", lane), 32'(sync_ts - sync_time), offset);
  endtask

  // resets released, identity read, lanes enabled and synchronized
  task automatic bring_up(bit stream_enable, int lane1_lag);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #30;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    wait (lane0.running && lane1.running);
    release_lane(0);
    wait_samples(1, lane0.sample_index + lane1_lag);
    release_lane(1);
    read_identity();
    new_epoch();
    access_start = $realtime;
    check_reset_values();
    access_ns = ($realtime - access_start) / 25.0;
    write_reg(REG_CTRL, {29'd0, 1'b1, 1'b1, stream_enable});
    sync_both();
  endtask

  // GLOBAL SETTINGS

  task automatic write_trs_offsets(int o0, int o1, int o2, int o3);
    write_reg(REG_TRS_OFFSET, o0);
    write_reg(REG_TRS_OFFSET + 4, o1);
    write_reg(REG_TRS_OFFSET + 8, o2);
    write_reg(REG_TRS_OFFSET + 12, o3);
  endtask

  task automatic write_loop_gains(int disc_shift, int dll_shift, int kp_c, int ki_c, int kp_d, int ki_d,
                                  logic [31:0] clamp_c, logic [31:0] clamp_d, int pll_entry, int lock_min,
                                  int coast_limit);
    write_reg(REG_DISC_SHIFT, disc_shift);
    write_reg(REG_DLL_SHIFT, dll_shift);
    write_reg(REG_KP_C, kp_c);
    write_reg(REG_KI_C, ki_c);
    write_reg(REG_KP_D, kp_d);
    write_reg(REG_KI_D, ki_d);
    write_reg(REG_CLAMP_C, clamp_c);
    write_reg(REG_CLAMP_D, clamp_d);
    write_reg(REG_PLL_ENTRY, pll_entry);
    write_reg(REG_LOCK_MIN, lock_min);
    write_reg(REG_COAST_LIMIT, coast_limit);
  endtask

  // registers read back against a list of expected values
  logic [15:0] list_address[$];
  logic [31:0] list_value[$];
  string list_name[$];

  function automatic void add_check(logic [15:0] address, logic [31:0] value, string name);
    list_address.push_back(address);
    list_value.push_back(value);
    list_name.push_back(name);
  endfunction

  task automatic check_list();
    while (list_address.size() > 0) begin
      check_reg(list_address.pop_front(), list_value.pop_front(), list_name.pop_front());
    end
  endtask

  // every written global register reads back
  task automatic check_globals();
    add_check(REG_CTRL, board.ctrl_value, "CTRL");
    add_check(REG_REQ_SHIFT, board.cfg.req_shift, "REQ_SHIFT");
    add_check(REG_CP_LEN, board.cfg.cp_len, "CP_LEN");
    for (int q = 0; q < 4; q++) begin
      add_check(REG_TRS_OFFSET + 4 * q, board.cfg.trs_offset[q], "TRS_OFFSET");
    end
    add_check(REG_P_TRS, 32'(board.cfg.p_trs), "P_TRS");
    add_check(REG_P_SSB, 32'(board.cfg.p_ssb), "P_SSB");
    add_check(REG_LEAD, board.cfg.lead, "LEAD");
    add_check(REG_DISC_SHIFT, board.cfg.disc_shift, "DISC_SHIFT");
    add_check(REG_DLL_SHIFT, board.cfg.dll_shift, "DLL_SHIFT");
    add_check(REG_KP_C, board.cfg.kp_c, "KP_C");
    add_check(REG_KI_C, board.cfg.ki_c, "KI_C");
    add_check(REG_CLAMP_C, 32'(board.cfg.clamp_c), "CLAMP_C");
    add_check(REG_KP_D, board.cfg.kp_d, "KP_D");
    add_check(REG_KI_D, board.cfg.ki_d, "KI_D");
    add_check(REG_CLAMP_D, 32'(board.cfg.clamp_d), "CLAMP_D");
    add_check(REG_PLL_ENTRY, board.cfg.pll_entry, "PLL_ENTRY");
    add_check(REG_LOCK_MIN, board.cfg.lock_min, "LOCK_MIN");
    add_check(REG_COAST_LIMIT, board.cfg.coast_limit, "COAST_LIMIT");
    add_check(REG_BEAM_EN, board.beam_enable_value, "BEAM_EN");
    add_check(REG_SLOT_RESERVE, board.cfg.slot_reserve, "SLOT_RESERVE");
    check_list();
  endtask

  // reset values of the global registers
  task automatic check_reset_values();
    logic [31:0] data;
    add_check(REG_CTRL, 0, "CTRL after reset");
    add_check(REG_REQ_SHIFT, 0, "REQ_SHIFT after reset");
    add_check(REG_CP_LEN, 18, "CP_LEN after reset");
    add_check(REG_TRS_OFFSET, 0, "TRS_OFFSET_0 after reset");
    add_check(REG_TRS_OFFSET + 4, 2192, "TRS_OFFSET_1 after reset");
    add_check(REG_TRS_OFFSET + 8, 30720, "TRS_OFFSET_2 after reset");
    add_check(REG_TRS_OFFSET + 12, 32912, "TRS_OFFSET_3 after reset");
    add_check(REG_P_TRS, 1228800, "P_TRS after reset");
    add_check(REG_P_SSB, 1228800, "P_SSB after reset");
    add_check(REG_LEAD, 256, "LEAD after reset");
    add_check(REG_DISC_SHIFT, 0, "DISC_SHIFT after reset");
    add_check(REG_KI_C, 0, "KI_C after reset");
    add_check(REG_CLAMP_C, 32'h7FFF_FFFF, "CLAMP_C after reset");
    add_check(REG_CLAMP_D, 32'h7FFF_FFFF, "CLAMP_D after reset");
    add_check(REG_PLL_ENTRY, 32'h400, "PLL_ENTRY after reset");
    add_check(REG_LOCK_MIN, 0, "LOCK_MIN after reset");
    add_check(REG_COAST_LIMIT, 8, "COAST_LIMIT after reset");
    add_check(REG_BEAM_EN, 0, "BEAM_EN after reset");
    add_check(REG_SLOT_RESERVE, 0, "SLOT_RESERVE after reset");
    add_check(REG_MEAS_COUNT, 0, "MEAS_COUNT after reset");
    add_check(REG_SCHED_COUNTS, 0, "SCHED_COUNTS after reset");
    add_check(REG_PSS_PEAK, 0, "PSS_PEAK_0 after reset");
    add_check(REG_PSS_PEAK + 4, 0, "PSS_PEAK_1 after reset");
    check_list();
    read_reg(REG_STATUS, data);
    expect_equal("STATUS after reset", 0, data);
  endtask

  // BEAMS

  task automatic write_trs_replica(beam_signal b);
    logic [63:0] word;
    logic [15:0] address;
    for (int q = 0; q < 4; q++) begin
      for (int u = 0; u < 16; u++) begin
        for (int j = 0; j < 32; j++) begin
          word[2 * j + 1] = b.trs_i[q][32 * u + j];
          word[2 * j] = b.trs_q[q][32 * u + j];
        end
        address = TRS_REPLICA_BASE + 16'h0800 * q + 8 * (16 * b.beam + u);
        write_reg(address, word[31:0]);
        write_reg(address + 4, word[63:32]);
      end
    end
  endtask

  task automatic write_dmrs_replica(beam_signal b);
    logic [63:0] word;
    logic [15:0] address;
    for (int q = 0; q < 3; q++) begin
      for (int u = 0; u < 16; u++) begin
        for (int j = 0; j < 16; j++) begin
          word[4 * j + 2 +: 2] = 2'(b.dmrs_i[q][16 * u + j]);
          word[4 * j +: 2] = 2'(b.dmrs_q[q][16 * u + j]);
        end
        address = DMRS_REPLICA_BASE + 16'h0800 * q + 8 * (16 * b.beam + u);
        write_reg(address, word[31:0]);
        write_reg(address + 4, word[63:32]);
      end
    end
  endtask

  task automatic write_pss_replica();
    logic [31:0] word;
    for (int i = 0; i < 128; i++) begin
      stim.pss_i[i] = stim.rng.range(0, 3);
      stim.pss_q[i] = stim.rng.range(0, 3);
    end
    for (int w = 0; w < 16; w++) begin
      for (int j = 0; j < 8; j++) begin
        word[4 * j + 2 +: 2] = 2'(stim.pss_i[8 * w + j]);
        word[4 * j +: 2] = 2'(stim.pss_q[8 * w + j]);
      end
      write_reg(PSS_REPLICA_BASE + 4 * w, word);
    end
  endtask

  // replicas, configuration and loop state of a disabled beam; the signal gets its burst at w_trs
  task automatic configure_beam(beam_signal b, longint w_trs, bit ref_antenna, bit trs_enable, bit ssb_enable,
                                longint r_ssb, real frequency_estimate);
    logic [15:0] cfg_base;
    logic [15:0] loop_base;
    logic [31:0] flags;
    real cycles;
    cfg_base = BEAM_CFG_BASE + 64 * b.beam;
    loop_base = LOOP_BASE + 64 * b.beam;
    if (trs_enable) begin
      write_trs_replica(b);
      b.burst_reference.push_back(w_trs);
    end
    board.trs_reference[b.beam] = w_trs;
    if (ssb_enable) begin
      write_dmrs_replica(b);
      b.ssb = 1;
      b.ssb_reference = r_ssb;
    end
    write_reg(cfg_base, {27'd0, trs_enable, ssb_enable, 2'(b.comb), ref_antenna});
    write_reg(cfg_base + 4, 32'(w_trs));
    write_reg(cfg_base + 8, 32'(r_ssb));

    // carrier phase at T0 = 0 as a fraction of a cycle
    cycles = b.phase[ref_antenna];
    write_reg(loop_base + 0, 32'(longint'(cycles * 4294967296.0)));
    write_reg(loop_base + 4, 32'(longint'(frequency_estimate / SAMPLE_RATE * 4294967296.0)));
    write_reg(loop_base + 8, 32'(longint'(frequency_estimate / SAMPLE_RATE * 4294967296.0)) + stim.rng.range(-64, 64));
    write_reg(loop_base + 12, stim.rng.range(-24000, 24000));
    write_reg(loop_base + 16, stim.rng.range(-2048, 2048));
    write_reg(loop_base + 20, stim.rng.range(-4096, 4096));
    write_reg(loop_base + 24, 0);
    flags = {8'd0, 8'(stim.rng.range(0, 255)), 8'(stim.rng.range(0, 3)), 6'd0, 1'(stim.rng.range(0, 1)),
             1'(stim.rng.range(0, 1))};
    write_reg(loop_base + 28, flags);
  endtask

  function automatic logic [15:0] beam_mask(int list[$]);
    logic [15:0] mask;
    mask = 0;
    foreach (list[n]) begin
      mask[list[n]] = 1'b1;
    end
    return mask;
  endfunction

  task automatic enable_beams(logic [15:0] mask);
    write_reg(REG_BEAM_EN, board.beam_enable_value | mask);
  endtask

  // beam state words of a beam against the board.model
  task automatic check_beam_state(int beam);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    logic [15:0] address;
    for (int a = 0; a < 2; a++) begin
      for (int d = 0; d < 8; d++) begin
        address = STATE_BASE + 16'h0400 * a + 8 * (8 * beam + d);
        read_reg(address, low);
        read_reg(address + 4, high);
        expected = board.model.beam_state(a, 8 * beam + d);
        expect_equal($sformatf("beam state of beam %0d antenna %0d tap %0d", beam, a, d), expected, {high, low});
      end
    end
  endtask

  // loop state, prompt copies and the scheduler's next reference of a beam against the board.model
  task automatic check_loop_state(int beam);
    loop_state s;
    logic [31:0] data[16];
    logic [31:0] flags;
    for (int i = 0; i < 16; i++) begin
      read_reg(LOOP_BASE + 64 * beam + 4 * i, data[i]);
    end
    s = board.model.get_loop_state(beam);
    flags = {8'd0, 8'(s.burst_count), 8'(s.coast_count), 6'd0, s.pll, s.locked};
    expect_equal($sformatf("THETA0 of beam %0d", beam), s.theta0, data[0]);
    expect_equal($sformatf("FREQ of beam %0d", beam), s.freq, data[1]);
    expect_equal($sformatf("IC of beam %0d", beam), s.ic, data[2]);
    expect_equal($sformatf("TAU0 of beam %0d", beam), s.tau0, data[3]);
    expect_equal($sformatf("RHO of beam %0d", beam), s.rho, data[4]);
    expect_equal($sformatf("ID of beam %0d", beam), s.id, data[5]);
    expect_equal($sformatf("T0 of beam %0d", beam), s.t0, data[6]);
    expect_equal($sformatf("FLAGS of beam %0d", beam), flags, data[7]);
    expect_equal($sformatf("P1_0_I of beam %0d", beam), s.p1_i[0], data[8]);
    expect_equal($sformatf("P1_0_Q of beam %0d", beam), s.p1_q[0], data[9]);
    expect_equal($sformatf("P1_1_I of beam %0d", beam), s.p1_i[1], data[10]);
    expect_equal($sformatf("P1_1_Q of beam %0d", beam), s.p1_q[1], data[11]);
    for (int i = 12; i < 16; i++) begin
      expect_equal($sformatf("loop state offset 0x%0h of beam %0d", 4 * i, beam), 0, data[i]);
    end
  endtask

  task automatic check_next_reference(int beam);
    logic [31:0] data;
    read_reg(BEAM_CFG_BASE + 64 * beam + 4, data);
    expect_equal($sformatf("R_TRS of beam %0d after its burst opened", beam), 32'(board.trs_reference[beam] + board.cfg.p_trs),
                 data);
  endtask

  task automatic check_beams(int list[$]);
    feed_all();
    foreach (list[n]) begin
      check_beam_state(list[n]);
      check_loop_state(list[n]);
      check_next_reference(list[n]);
    end
  endtask

  // reported prompt magnitude against the signal, to show that the taps correlate (comb phase, delay)


  // DRAINING MEASUREMENTS

  task automatic wait_stream_words(int count, longint limit);
    while (board.dut_words.size() + sink.words.size() < count && dut_time() < limit) begin
      #200;
    end
    check_words();
    if (board.dut_words.size() < count) begin
      fail($sformatf("%0d measurement words arrived on the stream, %0d expected", board.dut_words.size(), count));
    end
  endtask

  task automatic drain_by_ahb(int max_words);
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    for (int n = 0; n < max_words; n++) begin
      read_reg(REG_MEAS_COUNT, count);
      if (count[4:0] == 0) begin
        break;
      end
      read_reg(REG_MEAS_LO, low);
      read_reg(REG_MEAS_HI, high);
      read_reg(REG_MEAS_HI, again);
      expect_equal("MEAS_HI read twice", high, again);
      board.dut_words.push_back({high, low});
    end
    check_words();
  endtask

  // counters that must not move in a clean run
  logic [31:0] count_base[8];

  task automatic snapshot_counts();
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_COUNTS + 4 * lane, count_base[2 * lane]);
      read_reg(REG_LANE_ERRORS + 4 * lane, count_base[2 * lane + 1]);
    end
    read_reg(REG_SCHED_COUNTS, count_base[4]);
    read_reg(REG_MEAS_COUNT, count_base[5]);
  endtask

  // no sample lost, late or mismatched on either lane after lane resets
  task automatic check_counts_after_resync();
    logic [31:0] data;
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_ERRORS + 4 * lane, data);
      expect_equal($sformatf("LANE%0d_ERRORS (lost, mismatch, late)", lane), 0, data);
      read_reg(REG_LANE_COUNTS + 4 * lane, data);
      note($sformatf("LANE%0d_COUNTS 0x%08h after its last resync", lane, data));
    end
    check_reg(REG_SCHED_COUNTS, 0, "SCHED_COUNTS");
  endtask

  task automatic check_lane_counts_unchanged();
    logic [31:0] data;
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_COUNTS + 4 * lane, data);
      expect_equal($sformatf("LANE%0d_COUNTS (missing, dropped) unchanged", lane), count_base[2 * lane], data);
      read_reg(REG_LANE_ERRORS + 4 * lane, data);
      expect_equal($sformatf("LANE%0d_ERRORS (lost, mismatch, late) unchanged", lane), count_base[2 * lane + 1],
                   data);
    end
  endtask

  task automatic check_counts_unchanged();
    logic [31:0] data;
    check_lane_counts_unchanged();
    read_reg(REG_SCHED_COUNTS, data);
    expect_equal("SCHED_COUNTS unchanged", count_base[4], data);
    read_reg(REG_MEAS_COUNT, data);
    expect_equal("MEAS_COUNT words dropped unchanged", count_base[5][31:16], data[31:16]);
  endtask

  // burst-buffer words of a slot against the board.model
  task automatic check_burst_words(int slot, int first, int last);
    logic [127:0] word;
    logic [31:0] part;
    logic [15:0] address;
    feed_all();
    for (int w = first; w <= last; w++) begin
      address = BURST_BASE + 16'h1000 * (slot / 2) + 16 * (128 * (slot % 2) + w);
      for (int i = 0; i < 4; i++) begin
        read_reg(address + 4 * i, part);
        word[32 * i +: 32] = part;
      end
      expect_equal($sformatf("burst buffer slot %0d word %0d, high half", slot, w),
                   board.model.burst_word(slot, w)[127:64], word[127:64]);
      expect_equal($sformatf("burst buffer slot %0d word %0d, low half", slot, w),
                   board.model.burst_word(slot, w)[63:0], word[63:0]);
    end
  endtask

  // PSS replica word from the model's copy of the host writes
  function automatic logic [31:0] pss_replica_word(int w);
    logic [31:0] word;
    for (int j = 0; j < 8; j++) begin
      word[4 * j + 2 +: 2] = 2'(board.cfg.pss_rep_i[8 * w + j]);
      word[4 * j +: 2] = 2'(board.cfg.pss_rep_q[8 * w + j]);
    end
    return word;
  endfunction

  // PSS replica, every beam job result and prompt copy, and the references of beams never enabled, against the
  // model
  task automatic check_host_memories(string when);
    loop_state s;
    feed_all();
    for (int w = 0; w < 16; w++) begin
      add_check(PSS_REPLICA_BASE + 4 * w, pss_replica_word(w), $sformatf("PSS replica word %0d %s", w, when));
    end
    for (int m = 0; m < beams; m++) begin
      for (int q = 1; q <= 3; q++) begin
        add_check(JOB_BASE + 16 * m + 4 * (q - 1), board.model.beam_job_result(m, q),
                  $sformatf("beam job result, beam %0d symbol %0d %s", m, q, when));
      end
      s = board.model.get_loop_state(m);
      for (int a = 0; a < 2; a++) begin
        add_check(LOOP_BASE + 64 * m + 32 + 8 * a, s.p1_i[a], $sformatf("P1_%0d_I of beam %0d %s", a, m, when));
        add_check(LOOP_BASE + 64 * m + 36 + 8 * a, s.p1_q[a], $sformatf("P1_%0d_Q of beam %0d %s", a, m, when));
      end
      if (!board.model.beam_on[m]) begin
        add_check(BEAM_CFG_BASE + 64 * m + 4, 32'(board.cfg.r_trs[m]), $sformatf("R_TRS of beam %0d %s", m, when));
        add_check(BEAM_CFG_BASE + 64 * m + 8, 32'(board.cfg.r_ssb[m]), $sformatf("R_SSB of beam %0d %s", m, when));
      end
    end
    check_list();
  endtask

  // the first words of a beam's TRS replicas, and the first word of its DMRS replicas, read back as written
  task automatic check_trs_replica(int beam, int symbols, int words);
    logic [63:0] word;
    for (int q = 0; q < symbols; q++) begin
      for (int u = 0; u < words; u++) begin
        for (int j = 0; j < 32; j++) begin
          word[2 * j + 1] = board.cfg.trs_rep_i[q][beam][32 * u + j];
          word[2 * j] = board.cfg.trs_rep_q[q][beam][32 * u + j];
        end
        for (int half = 0; half < 2; half++) begin
          add_check(TRS_REPLICA_BASE + 16'h0800 * q + 8 * (16 * beam + u) + 4 * half, word[32 * half +: 32],
                    $sformatf("TRS replica %0d of beam %0d, word %0d half %0d", q, beam, u, half));
        end
      end
    end
    check_list();
  endtask

  task automatic check_dmrs_replica(int beam);
    logic [63:0] word;
    for (int q = 0; q < 3; q++) begin
      for (int j = 0; j < 16; j++) begin
        word[4 * j + 2 +: 2] = 2'(board.cfg.dmrs_rep_i[q][beam][j]);
        word[4 * j +: 2] = 2'(board.cfg.dmrs_rep_q[q][beam][j]);
      end
      for (int half = 0; half < 2; half++) begin
        add_check(DMRS_REPLICA_BASE + 16'h0800 * q + 8 * (16 * beam) + 4 * half, word[32 * half +: 32],
                  $sformatf("DMRS replica %0d of beam %0d, word 0 half %0d", q, beam, half));
      end
    end
    check_list();
  endtask

  // R_SSB of an enabled beam, which the scheduler has advanced past every window it opened
  task automatic check_next_ssb_reference(int beam);
    logic [31:0] data;
    feed_all();
    read_reg(BEAM_CFG_BASE + 64 * beam + 8, data);
    expect_equal($sformatf("R_SSB of beam %0d after its window opened", beam), board.model.next_reference(beam, 1),
                 data);
  endtask

  task automatic check_sched_counts(string when);
    logic [31:0] data;
    feed_all();
    read_reg(REG_SCHED_COUNTS, data);
    expect_equal($sformatf("SCHED_COUNTS (skipped, refused) %s", when),
                 {16'(board.model.windows_skipped), 16'(board.model.opens_refused)}, data);
  endtask

  // STANDARD TRACKING SCENARIO PIECES

  // random beam signal on the prompt tap, with a weaker path on the late tap for the DLL
  function automatic beam_signal new_beam(int beam, real amplitude, real frequency);
    beam_signal b;
    b = stim.add_beam(beam);
    b.amplitude = '{amplitude, amplitude * (0.6 + 0.4 * stim.rng.uniform())};
    b.frequency = frequency;
    b.echo = 0.4 * stim.rng.uniform();
    b.comb = beam % 4;
    return b;
  endfunction

  function automatic longint burst_end(longint w);
    return w + board.cfg.trs_offset[3] + 2048 + 8 + 64 + 24;
  endfunction

  // RUN: WORKLOAD
  // Sustained peak: every beam's TRS burst opened in one sample period (R1), comb phases 0 to 3 (R3),
  // PSS search and a beam job running through the last TRS symbol (R2).
  task automatic run_workload();
    beam_signal b;
    beam_signal ssb_beam;
    longint now;
    longint host_t0;
    longint ssb_start;
    longint w;
    longint peak_from;
    longint peak_to;
    longint search_start;
    logic [31:0] status;
    logic [31:0] data;
    int list[$];
    int passes;
    lane0.ppm = 12.0;
    lane1.ppm = 12.0;
    lane1.start_ns = 21.7;
    sink.ready_percent = 70;
    bring_up(1, 19);
    snapshot_counts();

    write_reg(REG_REQ_SHIFT, 3);
    write_reg(REG_CP_LEN, 8);
    write_trs_offsets(0, 2120, 4240, 6360);
    write_loop_gains(0, 12, 2, 4, 3, 5, 32'h0100_0000, 32'h0040_0000, 32'h200, 600, 3);
    write_reg(REG_SLOT_RESERVE, 16'h8000);
    write_pss_replica();

    // host window for the PSS search, slot 15 on antenna 1
    now = dut_time();
    host_t0 = now + 200;
    stim.pss_on = 1;
    stim.pss_reference = host_t0;
    stim.pss_position = 8 + 150;
    stim.pss_amplitude = 60.0;
    write_reg(REG_SEARCH_T0, 32'(host_t0));
    write_reg(REG_SEARCH_CTRL, 32'h0F);

    // beam 0 also sends an SSB, whose beam job then runs through the last TRS symbol
    ssb_beam = new_beam(0, 40.0, 150.0);
    ssb_start = host_t0 + 1100;
    for (int m = 1; m < beams; m++) begin
      b = new_beam(m, 24.0 + 4.0 * (m % 5), -400.0 + 50.0 * m);
    end
    // two weak beams fall below LOCK_MIN and coast
    b = stim.find_beam(beams - 1);
    b.amplitude = '{4.0, 3.0};
    b = stim.find_beam(beams - 2);
    b.amplitude = '{5.0, 4.0};

    // beam 0 is enabled first for its SSB window; the others follow, all with one burst reference
    w = burst_start(beams);
    configure_beam(ssb_beam, w, 0, 1, 1, ssb_start, ssb_beam.frequency);
    enable_beams(16'h0001);
    for (int m = 1; m < beams; m++) begin
      b = stim.find_beam(m);
      configure_beam(b, w, m % 2, 1, 0, 0, b.frequency);
    end
    if (dut_time() > w - 260) begin
      fail($sformatf("bench: configuration ended at core time %0d, after the bursts due at %0d", dut_time(), w));
    end
    enable_beams(16'((1 << beams) - 1));
    check_globals();

    // search over slot 15 as soon as it is full, covering the last symbol
    wait_time(host_t0 + 8 * 4 * (8 + 256) + 80);
    read_reg(REG_STATUS, status);
    passes = int'((w + 6360 + 2100 - dut_time()) / 175) + 1;
    if (passes > 255) begin
      passes = 255;
    end
    write_reg(REG_PSS_START, 0);
    search_start = dut_time();
    write_reg(REG_PSS_CTRL, {16'd0, 8'(passes), 8'h0F});

    // peak interval: last TRS symbol of every beam
    peak_from = w + 6360 + 8;
    peak_to = w + 6360 + 2040;
    if (search_start < 0 || search_start > peak_from || search_start + 175 * passes < peak_to) begin
      fail($sformatf("bench: the PSS search from %0d for %0d passes does not cover the peak interval %0d to %0d",
                     search_start, passes, peak_from, peak_to));
    end
    if (board.fed_next >= peak_from) begin
      fail("bench: the model passed the peak interval before it was marked");
    end
    board.probe_from = peak_from;
    board.probe_to = peak_to;

    // records of every beam, then every tap sum
    wait_stream_words(4 * beams, burst_end(w) + 400);
    feed_all();
    for (int m = 0; m < beams; m++) begin
      check_beam_state(m);
      check_next_reference(m);
    end
    list = '{0, 1, 2, 3, beams - 2, beams - 1};
    foreach (list[n]) begin
      check_loop_state(list[n]);
    end
    for (int m = 0; m < beams - 2; m++) begin
      board.check_prompt(m, board.record_word(m, 0), 3, 0);
    end

    // search and beam job results
    status = 1;
    while (status[1:0] != 0 && dut_time() < burst_end(w) + 30000) begin
      read_reg(REG_STATUS, status);
    end
    feed_all();
    check_reg(REG_PSS_PEAK, board.model.pss_peak(0), "PSS_PEAK_0");
    check_reg(REG_PSS_PEAK + 4, board.model.pss_peak(1), "PSS_PEAK_1");
    note($sformatf("PSS peak 0x%08h, placed at slot sample %0d", board.model.pss_peak(1), stim.pss_position - 8));
    for (int q = 1; q <= 3; q++) begin
      check_reg(JOB_BASE + 4 * (q - 1), board.model.beam_job_result(0, q), $sformatf("beam job result, beam 0 symbol %0d", q));
    end
    check_burst_words(15, 0, 7);
    check_burst_words(15, 120, 127);
    settle_words("workload");
    check_counts_unchanged();
    check_host_memories("at the end");

    if (board.failures == 0) begin
      $display("FIGURE tracked_beams %0d", beams);
      $display("FIGURE macs_per_sample %0d", (board.macs_to - board.macs_from) / (peak_to - peak_from));
    end
  endtask

  // words of the two lane-timing windows, read as they become final: slot 0 at 7.68 Msps, 64 periods a
  // word, and slot 8 at 3.84 Msps, 128 periods a word
  int reader_word[2] = '{0, 0};
  int reader_last[2] = '{128, 128};
  longint reader_label[2] = '{0, 0};
  bit reader_on = 0;

  task automatic wait_time_reading(longint t);
    int slot;
    int period;
    bit busy;
    busy = 1;
    while (busy) begin
      busy = t != NEVER ? dut_time() < t : reader_word[0] < reader_last[0] || reader_word[1] < reader_last[1];
      for (int n = 0; n < 2 && reader_on; n++) begin
        slot = 8 * n;
        period = 64 << n;
        if (reader_word[n] < reader_last[n]
            && dut_time() > reader_label[n] + period * (reader_word[n] + 1) + 2 * period / 8 + 16) begin
          check_burst_words(slot, reader_word[n], reader_word[n]);
          reader_word[n]++;
        end
      end
      #100;
    end
  endtask

  // RUN: LANE TIMING
  // Two windows, one per antenna (SSB mode and search mode), fill while each lane in turn is reset alone and resynchronized with a new
  // phase and a new count. The lanes run 200 ppm fast, so over the 5,200 periods of the run their phase
  // against clk_core, and with it the FIFO pointer phase, slides through more than a whole sample period.
  // Bring-up releases both lane resets after unit interval 2. The resets here are released after units 0, 6, 4
  // and 0, so each lane's FIFO write side starts on both parities of lane clock cycles against the sample.
  task automatic run_lane_timing();
    longint host_t0;
    longint k;
    real shift[4] = '{1.37, 2.91, 0.55, 3.73};
    int release_unit[4] = '{0, 6, 4, 0};
    stim.sync_spacing = 256;
    stim.sync_phase = 100;
    lane0.ppm = 200.0;
    lane1.ppm = 200.0;
    lane1.start_ns = 23.3;
    sink.ready_percent = 100;
    bring_up(0, 37);
    write_reg(REG_REQ_SHIFT, 2);
    write_reg(REG_CP_LEN, 0);
    stim.noise_sigma = 200.0;

    host_t0 = dut_time() + 150;
    write_reg(REG_SEARCH_T0, 32'(host_t0));
    write_reg(REG_SEARCH_CTRL, 32'h00);
    write_reg(REG_SEARCH_CTRL, 32'h18);
    reader_label[0] = host_t0 + (7 - host_t0 % 8) % 8;
    reader_label[1] = host_t0 + (15 - host_t0 % 16) % 16;
    reader_last = '{80, 40};
    reader_on = 1;

    for (int step = 0; step < 4; step++) begin
      int lane;
      lane = step % 2;
      wait_time_reading(host_t0 + 700 + 1100 * step);
      k = lane_index(lane);
      stim.blank(lane, k + 8, NEVER);
      wait_samples(lane, k + 24);
      if (lane == 0) begin
        lane0.assert_reset();
      end else begin
        lane1.assert_reset();
      end
      wait_samples(lane, k + 24 + 20 + 7 * step);
      if (lane == 0) begin
        lane0.phase_step_ns = shift[step];
        lane0.release_unit = release_unit[step];
      end else begin
        lane1.phase_step_ns = shift[step];
        lane1.release_unit = release_unit[step];
      end
      release_lane(lane);
      resync_lane(lane);
      note($sformatf("lane %0d resynchronized with its phase moved %0.2f ns, reset released after unit interval %0d",
                     lane, shift[step], release_unit[step]));
    end

    wait_time_reading(NEVER);
    check_counts_after_resync();
  endtask


  // RESET HELPERS

  // access whose address phase is in the first hclk cycle after core_rst_n rises: either outcome, nothing else
  task automatic access_after_core_reset(int run_step);
    logic [31:0] rdata;
    outcome_e outcome;
    logic [31:0] value;
    value = 32'h3;
    if (hclk) begin
      @(negedge hclk);
    end
    ahb.transfer(REG_REQ_SHIFT, 1, value, 2'b10, 3'd2, 1, rdata, outcome);
    read_reg(REG_REQ_SHIFT, rdata);
    if (outcome == AHB_OKAY) begin
      expect_equal("REQ_SHIFT after a write in the first hclk cycle after core reset ended OKAY", value, rdata);
      mirror_write(REG_REQ_SHIFT, value);
    end else if (outcome == AHB_ERROR) begin
      expect_equal("REQ_SHIFT after a write in the first hclk cycle after core reset ended ERROR", 0, rdata);
    end else begin
      fail($sformatf("write in the first hclk cycle after core reset ended %s", outcome.name()));
    end
    note($sformatf("core reset %0d: write in its first hclk cycle ended %s", run_step, outcome.name()));
  endtask

  // core reset in mid-traffic; a read is pending when it arrives if pending is set
  task automatic core_reset(bit pending, string label);
    logic [31:0] rdata;
    outcome_e outcome;
    longint k;
    k = newest_index();
    stim.blank(0, k, NEVER);
    stim.blank(1, k, NEVER);
    if (pending) begin
      fork
        begin
          ahb_raw(REG_CORE_TIME, 0, 0, rdata, outcome);
          if (outcome != AHB_ERROR) begin
            fail($sformatf("%s: read pending at the core reset ended %s", label, outcome.name()));
          end
        end
        begin
          // assert in the data phase, while hreadyout is low
          @(negedge hclk);
          @(negedge hclk);
          @(negedge hclk);
          if (hreadyout !== 1'b0) begin
            fail($sformatf("%s: hreadyout high two cycles into a core access", label));
          end
          #0.3 core_rst_n = 1'b0;
        end
      join
    end else begin
      @(negedge clk_core);
      core_rst_n = 1'b0;
    end

    // an access during the reset
    repeat (3) @(negedge hclk);
    ahb_raw(REG_CORE_TIME, 0, 0, rdata, outcome);
    if (outcome != AHB_ERROR) begin
      fail($sformatf("%s: read while clk_core is in reset ended %s", label, outcome.name()));
    end
    ahb_raw(REG_REQ_SHIFT, 1, 32'h2, rdata, outcome);
    if (outcome != AHB_ERROR) begin
      fail($sformatf("%s: write while clk_core is in reset ended %s", label, outcome.name()));
    end

    // the old epoch's words that left are all checked; the rest died with the reset
    feed_all();
    check_words();
    repeat (20) @(negedge clk_core);
    if (strm_valid !== 1'b0) begin
      fail($sformatf("%s: strm_valid is %b during the core reset", label, strm_valid));
    end
    if (board.words_checked != board.dut_words.size()) begin
      fail($sformatf("%s: %0d measurement words before the reset have no match in the board.model", label,
                     board.dut_words.size() - board.words_checked));
    end
    feeding = 0;
    new_epoch();
    @(negedge hclk);
    #0.1 core_rst_n = 1'b1;
    ahb.accesses = 0;
  endtask

  // RUN: CORE RESET
  task automatic run_reset_core();
    beam_signal b;
    longint w;
    int list[$];
    logic [31:0] data;
    lane0.ppm = -30.0;
    lane1.ppm = -30.0;
    lane1.start_ns = 22.4;
    sink.ready_percent = 60;
    bring_up(1, 5);
    write_reg(REG_REQ_SHIFT, 3);
    write_trs_offsets(0, 2120, 4240, 6360);
    w = burst_start(2);
    for (int m = 0; m < 2; m++) begin
      b = new_beam(m, 40.0, 50.0);
      configure_beam(b, w, 0, 1, 0, 0, b.frequency);
    end
    enable_beams(16'h0003);

    // the PSS replica and the references of a disabled beam, all of which the core reset must clear
    for (int word = 0; word < 16; word++) begin
      write_reg(PSS_REPLICA_BASE + 4 * word, 32'h5AC3_96E1 ^ (32'h0101_1011 * word));
    end
    write_reg(BEAM_CFG_BASE + 64 * 4 + 4, 32'h00C0_FFEE);
    write_reg(BEAM_CFG_BASE + 64 * 4 + 8, 32'h0BAD_CAFE);
    check_host_memories("before the core reset");

    // first reset mid-burst, an odd number of accesses since reset, a read pending
    wait_time(w + 700);
    if (ahb.accesses % 2 == 0) begin
      read_reg(REG_CORE_TIME, data);
    end
    core_reset(1, "core reset after an odd number of accesses");
    access_after_core_reset(1);
    repeat (4) @(negedge hclk);
    check_reset_values_after_write();
    check_host_memories("after the core reset");
    if (strm_valid !== 1'b0) begin
      fail("strm_valid high after the core reset");
    end

    // second reset after an even number of accesses, nothing pending
    if (ahb.accesses % 2 == 1) begin
      read_reg(REG_ID, data);
    end
    core_reset(0, "core reset after an even number of accesses");
    access_after_core_reset(2);
    repeat (4) @(negedge hclk);
    read_reg(REG_CORE_TIME, data);
    if (data > 200) begin
      fail($sformatf("CORE_TIME is %0d shortly after the core reset", data));
    end

    // lanes keep their counts and resynchronize; beams on lanes busy and idle before the reset
    write_reg(REG_CTRL, 32'h7);
    sync_both();
    snapshot_counts();
    write_reg(REG_REQ_SHIFT, 7);
    write_trs_offsets(0, 2120, 4240, 6360);
    w = burst_start(3);
    foreach (stim.beams[n]) begin
      stim.beams[n].burst_reference.delete();
    end
    list = '{1, 2, 5};
    foreach (list[n]) begin
      b = stim.find_beam(list[n]);
      if (b == null) begin
        b = new_beam(list[n], 36.0, -80.0);
      end
      configure_beam(b, w + 3 * n, n % 2, 1, 0, 0, b.frequency);
    end
    enable_beams(beam_mask(list));
    wait_stream_words(12, burst_end(w + 6) + 400);
    check_beams(list);
    // REQ_SHIFT 7 acts as 4
    foreach (list[n]) begin
      board.check_prompt(list[n], board.record_word(list[n], 0), 4, 0);
    end
    check_counts_unchanged();
  endtask

  // reset values after the core reset; REQ_SHIFT holds whatever the first-cycle write left
  task automatic check_reset_values_after_write();
    logic [31:0] data;
    logic [31:0] time_now;
    add_check(REG_CTRL, 0, "CTRL after the core reset");
    add_check(REG_BEAM_EN, 0, "BEAM_EN after the core reset");
    add_check(REG_CP_LEN, 18, "CP_LEN after the core reset");
    add_check(REG_TRS_OFFSET + 4, 2192, "TRS_OFFSET_1 after the core reset");
    add_check(REG_P_TRS, 1228800, "P_TRS after the core reset");
    add_check(REG_LEAD, 256, "LEAD after the core reset");
    add_check(REG_CLAMP_C, 32'h7FFF_FFFF, "CLAMP_C after the core reset");
    add_check(REG_PLL_ENTRY, 32'h400, "PLL_ENTRY after the core reset");
    add_check(REG_COAST_LIMIT, 8, "COAST_LIMIT after the core reset");
    add_check(REG_MEAS_COUNT, 0, "MEAS_COUNT after the core reset");
    add_check(REG_SCHED_COUNTS, 0, "SCHED_COUNTS after the core reset");
    add_check(REG_LANE_COUNTS, 0, "LANE0_COUNTS after the core reset");
    add_check(REG_LANE_COUNTS + 4, 0, "LANE1_COUNTS after the core reset");
    add_check(REG_LANE_ERRORS, 0, "LANE0_ERRORS after the core reset");
    add_check(REG_LANE_ERRORS + 4, 0, "LANE1_ERRORS after the core reset");
    add_check(REG_PSS_PEAK, 0, "PSS_PEAK_0 after the core reset");
    add_check(LOOP_BASE + 4, 0, "FREQ of beam 0 after the core reset");
    add_check(BEAM_CFG_BASE, 0, "BEAM_CFG of beam 0 after the core reset");
    check_list();
    read_reg(REG_STATUS, data);
    expect_equal("STATUS after the core reset (lanes disabled)", 0, data);
    read_reg(REG_CORE_TIME, time_now);
    if (time_now > 200) begin
      fail($sformatf("CORE_TIME is %0d shortly after the core reset", time_now));
    end
  endtask

  // hresetn pulse with an access pending; then an access in the first hclk cycle after it ends
  task automatic hclk_reset(bit write_pending, string label);
    logic [31:0] rdata;
    logic [31:0] before_time;
    logic [31:0] after_time;
    logic [31:0] data;
    outcome_e outcome;
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    target = REG_LOCK_MIN;
    old_value = board.cfg.lock_min;
    new_value = old_value ^ 32'h0055;
    read_reg(REG_CORE_TIME, before_time);
    fork
      begin
        if (write_pending) begin
          ahb_raw(target, 1, new_value, rdata, outcome);
        end else begin
          ahb_raw(REG_CORE_TIME, 0, 0, rdata, outcome);
        end
        if (outcome != AHB_ABORTED) begin
          fail($sformatf("%s: access pending at hresetn ended %s", label, outcome.name()));
        end
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        @(negedge hclk);
        #0.4 hresetn = 1'b0;
      end
    join
    repeat (4) @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("%s: hreadyout %b hresp %b during hresetn", label, hreadyout, hresp));
    end

    // release on a falling edge, address phase at the next rising edge
    @(negedge hclk);
    hresetn = 1'b1;
    ahb.transfer(REG_SEARCH_T0, 1, 32'h0BAD_F00D, 2'b10, 3'd2, 1, rdata, outcome);
    read_reg(REG_SEARCH_T0, data);
    if (outcome == AHB_OKAY) begin
      expect_equal($sformatf("%s: SEARCH_T0 after a write in the first hclk cycle ended OKAY", label),
                   32'h0BAD_F00D, data);
      board.search_t0_value = 32'h0BAD_F00D;
    end else if (outcome == AHB_ERROR) begin
      expect_equal($sformatf("%s: SEARCH_T0 after a write in the first hclk cycle ended ERROR", label),
                   board.search_t0_value, data);
    end else begin
      fail($sformatf("%s: write in the first hclk cycle after hresetn ended %s", label, outcome.name()));
    end
    note($sformatf("%s: write in the first hclk cycle after it ended %s", label, outcome.name()));

    // the pending write was carried out or not; core state otherwise unchanged
    read_reg(target, data);
    if (write_pending) begin
      if (data != old_value && data != (new_value & 32'hFFFF)) begin
        fail($sformatf("%s: LOCK_MIN reads 0x%0h, neither old 0x%0h nor new 0x%0h", label, data, old_value,
                       new_value));
      end
      if (data != old_value) begin
        mirror_write(target, data);
      end
    end else begin
      expect_equal($sformatf("%s: LOCK_MIN unchanged", label), old_value, data);
    end
    read_reg(REG_CORE_TIME, after_time);
    if (after_time <= before_time || after_time > before_time + 2000) begin
      fail($sformatf("%s: CORE_TIME went from %0d to %0d across hresetn", label, before_time, after_time));
    end
    check_globals();
  endtask

  // interface rules of the AHB slave
  task automatic check_ahb_rules();
    logic [31:0] rdata;
    logic [31:0] lead_before;
    outcome_e outcome;
    int cycles;

    // halfword size and misaligned address end with ERROR and have no effect
    read_reg(REG_LEAD, lead_before);
    ahb.transfer(REG_LEAD, 1, 32'h1234, 2'b10, 3'd1, 0, rdata, outcome);
    if (outcome != AHB_ERROR) begin
      fail($sformatf("write with hsize 1 ended %s", outcome.name()));
    end
    ahb.transfer(REG_LEAD + 2, 1, 32'h1234, 2'b10, 3'd2, 0, rdata, outcome);
    if (outcome != AHB_ERROR) begin
      fail($sformatf("write to a misaligned address ended %s", outcome.name()));
    end
    ahb.transfer(REG_LEAD + 1, 0, 0, 2'b10, 3'd2, 0, rdata, outcome);
    if (outcome != AHB_ERROR) begin
      fail($sformatf("read of a misaligned address ended %s", outcome.name()));
    end
    check_reg(REG_LEAD, lead_before, "LEAD after refused writes");

    // IDLE and BUSY get a zero-wait OKAY
    cycles = ahb.wait_cycles_max;
    ahb.wait_cycles_max = 0;
    ahb.transfer(REG_LEAD, 1, 32'h77, 2'b00, 3'd2, 0, rdata, outcome);
    if (outcome != AHB_OKAY || ahb.wait_cycles_max != 0) begin
      fail($sformatf("IDLE transfer ended %s after %0d wait cycles", outcome.name(), ahb.wait_cycles_max));
    end
    ahb.transfer(REG_LEAD, 1, 32'h77, 2'b01, 3'd2, 0, rdata, outcome);
    if (outcome != AHB_OKAY || ahb.wait_cycles_max != 0) begin
      fail($sformatf("BUSY transfer ended %s after %0d wait cycles", outcome.name(), ahb.wait_cycles_max));
    end
    ahb.wait_cycles_max = cycles;
    check_reg(REG_LEAD, lead_before, "LEAD after IDLE and BUSY transfers");

    // read-only and unmapped addresses
    write_reg(REG_ID, 32'hFFFF_FFFF);
    check_reg(REG_ID, {16'h5258, 8'd1, 8'(corr_lanes)}, "ID after a write");
    write_reg(16'h00F0, 32'hFFFF_FFFF);
    check_reg(16'h00F0, 0, "unmapped global offset 0x0F0");
    check_reg(16'h0C00, 0, "unmapped address 0x0C00");
    check_reg(BEAM_CFG_BASE + 64 * 3 + 12, 0, "offset 0x0C of beam 3 configuration");
  endtask


  // R_TRS of an enabled beam keeps the scheduler's value, never a host write
  task automatic check_next_reference_or_written(int beam, longint w);
    logic [31:0] data;
    read_reg(BEAM_CFG_BASE + 64 * beam + 4, data);
    if (data == 32'h1234_5678) begin
      fail($sformatf("R_TRS of enabled beam %0d took a host write", beam));
    end
    read_reg(LOOP_BASE + 64 * beam + 4, data);
    expect_equal($sformatf("FREQ of enabled beam %0d after a host write", beam), board.host_loop[beam].freq, data);
  endtask

  // one lane reset alone in mid-traffic, with its samples zero around it
  task automatic lane_reset(int lane);
    longint k;
    logic [31:0] data;
    logic [31:0] other_counts;
    logic [31:0] time_before;
    outcome_e outcome;
    read_reg(REG_LANE_COUNTS + 4 * (1 - lane), other_counts);
    read_reg(REG_CORE_TIME, time_before);
    k = lane_index(lane);
    stim.blank(lane, k + 8, NEVER);
    wait_samples(lane, k + 24);
    if (lane == 0) begin
      lane0.assert_reset();
    end else begin
      lane1.assert_reset();
    end
    wait_samples(lane, k + 90);

    // release, then an access in the first hclk cycle after it
    release_lane(lane);
    if (hclk) begin
      @(negedge hclk);
    end
    ahb.transfer(REG_LANE_COUNTS + 4 * lane, 0, 0, 2'b10, 3'd2, 1, data, outcome);
    if (outcome != AHB_OKAY) begin
      fail($sformatf("read of LANE%0d_COUNTS just after its reset ended %s", lane, outcome.name()));
    end
    expect_equal($sformatf("LANE%0d_COUNTS just after its reset", lane), 0, data);
    read_reg(REG_STATUS, data);
    expect_equal($sformatf("STATUS lane %0d synchronized just after its reset", lane), 0, data[10 + lane]);
    expect_equal($sformatf("STATUS lane %0d synchronized just after the other lane's reset", 1 - lane), 1,
                 data[11 - lane]);
    resync_lane(lane);
    read_reg(REG_CORE_TIME, data);
    if (data <= time_before) begin
      fail($sformatf("CORE_TIME went from %0d to %0d across a lane reset", time_before, data));
    end
    read_reg(REG_LANE_COUNTS + 4 * (1 - lane), data);
    expect_equal($sformatf("LANE%0d_COUNTS across the other lane's reset", 1 - lane), other_counts, data);
    read_reg(REG_LANE_ERRORS + 4 * lane, count_base[2 * lane + 1]);
    read_reg(REG_LANE_COUNTS + 4 * lane, count_base[2 * lane]);
  endtask

  // RUN: HCLK AND LANE RESETS
  // hresetn, rx0_rst_n and rx1_rst_n, each alone, at different points of one burst with three beams tracked
  task automatic run_reset_domains();
    beam_signal b;
    longint w;
    int list[$];
    logic [31:0] data;
    lane0.ppm = 0.0;
    lane1.ppm = 0.0;
    lane1.start_ns = 24.2;
    sink.ready_percent = 75;
    bring_up(1, 9);
    write_reg(REG_REQ_SHIFT, 3);
    write_trs_offsets(0, 2120, 4240, 6360);
    write_reg(REG_LOCK_MIN, 16'h0010);
    w = burst_start(3) + 200;
    for (int m = 0; m < 3; m++) begin
      b = new_beam(2 * m + 3, 44.0, 60.0 * m - 60.0);
      configure_beam(b, w + 2 * m, m % 2, 1, 0, 0, b.frequency);
      list.push_back(b.beam);
    end
    enable_beams(beam_mask(list));
    snapshot_counts();
    check_ahb_rules();

    // writes to an enabled beam's configuration and loop state are ignored
    write_reg(BEAM_CFG_BASE + 64 * 3 + 4, 32'h1234_5678);
    write_reg(LOOP_BASE + 64 * 3 + 4, 32'h1234_5678);
    check_next_reference_or_written(3, w);

    wait_time(w + 1200);
    if (ahb.accesses % 2 == 0) begin
      read_reg(REG_CORE_TIME, data);
    end
    hclk_reset(1, "hresetn after an odd number of accesses, write pending");
    ahb.accesses = 0;
    wait_time(w + 2600);
    lane_reset(0);
    wait_time(w + 4600);
    if (ahb.accesses % 2 == 1) begin
      read_reg(REG_CORE_TIME, data);
    end
    hclk_reset(0, "hresetn after an even number of accesses, read pending");
    wait_time(w + 6800);
    lane_reset(1);

    wait_stream_words(12, burst_end(w + 4) + 400);
    check_beams(list);
    foreach (list[n]) begin
      board.check_prompt(list[n], board.record_word(list[n], 0), 3, 0);
    end
    check_counts_unchanged();
  endtask

  // RUN: PACING AND CARRIER OFFSET
  // The lanes run 400 ppm fast for symbols 0 and 1 of the burst and 400 ppm slow for symbols 2 and 3. At
  // 20 ppm a short or long period comes once in 2,500, so a run this short would see about three; at 400 ppm
  // one comes every 125 periods, dozens in every TRS symbol.
  // Beam 0 at +233 Hz on antenna 0 only and beam 1 at -233 Hz on antenna 1 only, each its own reference
  // antenna, so neither sees the other's TRS. Loop state starts at zero frequency, so the FLL error of the
  // one burst measures the offset: ef = f * D / fs * 2^16, where D = 4240 samples lies between the two
  // halves of the burst (mean of offsets 2 and 3 less mean of offsets 0 and 1).
  // Phase noise of one half, 4096 samples of amplitude A = 200 / 4 with noise sigma 10 / 4 per component
  // after the shift of 2: sigma / (A * sqrt(2 * 4096)) = 5.5e-4 rad, 7.8e-4 rad for the difference, which
  // is 8.1 angle units. The CORDIC phase is within 2 units. Six sigma and the CORDIC give 52 units, 11.5 Hz.
  task automatic run_pacing();
    beam_signal b[2];
    longint w;
    int list[$];
    real measured;
    real delta;
    logic [63:0] word3;
    logic [63:0] word2;
    logic signed [15:0] fll;
    lane0.ppm = 400.0;
    lane1.ppm = 400.0;
    lane1.start_ns = 22.0;
    sink.ready_percent = 100;
    bring_up(1, 3);
    snapshot_counts();
    write_reg(REG_REQ_SHIFT, 2);
    write_trs_offsets(0, 2120, 4240, 6360);
    write_loop_gains(2, 14, 3, 3, 1, 2, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'd100, 0, 8);
    stim.noise_sigma = 10.0;
    w = burst_start(2);
    b[0] = new_beam(0, 200.0, 233.0);
    b[1] = new_beam(1, 200.0, -233.0);
    b[0].amplitude = '{200.0, 0.0};
    b[1].amplitude = '{0.0, 200.0};
    b[0].echo = 0.0;
    b[1].echo = 0.0;
    configure_beam(b[0], w, 0, 1, 0, 0, 0.0);
    configure_beam(b[1], w, 1, 1, 0, 0, 0.0);
    list = '{0, 1};
    enable_beams(16'h0003);
    wait_time(w + 4200);
    lane0.ppm = -400.0;
    lane1.ppm = -400.0;
    note("lanes switched from 400 ppm fast to 400 ppm slow");
    wait_stream_words(8, burst_end(w) + 400);
    check_beams(list);
    check_counts_unchanged();
    delta = real'(board.cfg.trs_offset[2] + board.cfg.trs_offset[3] - board.cfg.trs_offset[0] - board.cfg.trs_offset[1]) / 2.0;
    for (int m = 0; m < 2; m++) begin
      word3 = board.record_word(m, 3);
      word2 = board.record_word(m, 2);
      fll = word3[47:32];
      measured = real'(fll) / 65536.0 / delta * SAMPLE_RATE;
      note($sformatf("beam %0d: FLL error %0d, %0.1f Hz against %0.1f Hz; frequency word %0d", m, fll, measured,
                     b[m].frequency, $signed(word2[31:0])));
      if (measured < b[m].frequency - 11.5 || measured > b[m].frequency + 11.5) begin
        fail($sformatf("beam %0d: frequency from the FLL error is %0.1f Hz, offset %0.1f Hz", m, measured,
                       b[m].frequency));
      end
      board.check_prompt(m, board.record_word(m, 0), 2, 2);
    end
  endtask

  // RUN: STREAM
  // Records of beams spaced 200 samples apart. Beam 0's over AHB with STREAM_EN clear; STREAM_EN set, beams
  // 1 to 5 stalled so that beam 5's record is dropped, then drained with a random ready while AHB reads;
  // STREAM_EN clear again for beam 6.
  task automatic run_stream();
    beam_signal b;
    longint w;
    logic [31:0] data;
    logic [31:0] count;
    int list[$];
    lane0.ppm = 20.0;
    lane1.ppm = 20.0;
    lane1.start_ns = 20.4;
    sink.ready_percent = 50;
    bring_up(0, 2);
    write_reg(REG_REQ_SHIFT, 3);
    write_trs_offsets(0, 2120, 4240, 6360);
    snapshot_counts();
    w = burst_start(7);
    for (int m = 0; m < 7; m++) begin
      b = new_beam(m, 40.0, 10.0 * m);
      configure_beam(b, w + 200 * m, m % 2, 1, 0, 0, b.frequency);
      list.push_back(m);
    end
    enable_beams(16'h007F);

    // beam 0 over AHB, the stream held off
    wait_time(burst_end(w) + 60);
    read_reg(REG_MEAS_COUNT, count);
    expect_equal("MEAS_COUNT words waiting after one record", 4, count[4:0]);
    drain_by_ahb(8);
    if (board.dut_words.size() != 4) begin
      fail($sformatf("%0d words read over AHB for one record", board.dut_words.size()));
    end

    // stream on, stalled over five records
    sink.ready_percent = 0;
    write_reg(REG_CTRL, 32'h7);
    wait_time(burst_end(w + 200 * 5) + 60);
    read_reg(REG_MEAS_COUNT, count);
    read_reg(REG_MEAS_LO, data);
    expect_equal("MEAS_LO with STREAM_EN set", 0, data);
    read_reg(REG_MEAS_COUNT, data);
    expect_equal("MEAS_COUNT after MEAS_LO with STREAM_EN set", count, data);
    expect_equal("MEAS_COUNT words dropped, beam 5's record", 4, count[31:16] - count_base[5][31:16]);
    count_base[5][31:16] = count[31:16];
    board.skip_record_at.push_back(20);

    // drain with a random ready while AHB reads
    sink.ready_percent = 40;
    for (int n = 0; n < 10; n++) begin
      read_reg(REG_MEAS_LO, data);
      expect_equal("MEAS_LO while the stream drains", 0, data);
    end
    wait_stream_words(20, burst_end(w + 200 * 5) + 300);
    read_reg(REG_MEAS_COUNT, count);
    expect_equal("MEAS_COUNT words waiting after the stream drained", 0, count[4:0]);

    // back to AHB for beam 6
    wait (strm_valid === 1'b0);
    write_reg(REG_CTRL, 32'h6);
    sink.ready_percent = 50;
    wait_time(burst_end(w + 200 * 6) + 60);
    drain_by_ahb(8);
    check_beams(list);
    check_counts_unchanged();
  endtask

  // REOPENED BURST

  task automatic read_tap_sums(int beam, output logic [63:0] sums[2][8]);
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] address;
    for (int a = 0; a < 2; a++) begin
      for (int d = 0; d < 8; d++) begin
        address = STATE_BASE + 16'h0400 * a + 8 * (8 * beam + d);
        read_reg(address, low);
        read_reg(address + 4, high);
        sums[a][d] = {high, low};
      end
    end
  endtask

  task automatic disable_beam(int beam);
    write_reg(REG_BEAM_EN, board.beam_enable_value & ~(32'd1 << beam));
  endtask

  // Beam 10 tracks part of symbol 0 of a burst and is disabled. Its second burst opens in the period after the
  // enable lands, which falls 12 samples after a segment close of lane 10, so the lane sees no segment of the
  // first burst again. No record reaches the taps before the first segment of the second burst, and the sums of
  // the first one must read back unchanged in its lead.
  task automatic check_reopened_burst();
    beam_signal b;
    int beam;
    longint close_phase;
    longint w;
    longint enable_at;
    logic [63:0] first_sums[2][8];
    logic [63:0] lead_sums[2][8];
    bit nonzero;
    beam = 10;
    close_phase = 64 * beam / corr_lanes;
    disable_beam(beam);
    b = stim.find_beam(beam);
    w = burst_start(1);
    configure_beam(b, w, 0, 1, 0, 0, b.frequency);
    enable_beams(16'(1 << beam));
    wait_time(w + 200);
    disable_beam(beam);
    read_tap_sums(beam, first_sums);

    enable_at = dut_time() + 20;
    enable_at += (close_phase + 12 - enable_at % 64 + 128) % 64;
    w = enable_at + board.cfg.lead + 4;
    write_reg(BEAM_CFG_BASE + 64 * beam + 4, 32'(w));
    board.trs_reference[beam] = w;
    wait_time(enable_at);
    enable_beams(16'(1 << beam));
    wait_time(enable_at + 80);
    read_tap_sums(beam, lead_sums);
    if (dut_time() > w - 40) begin
      fail($sformatf("bench: tap sums of beam %0d read until core time %0d, too close to its burst at %0d", beam,
                     dut_time(), w));
    end
    disable_beam(beam);

    nonzero = 0;
    for (int a = 0; a < 2; a++) begin
      for (int d = 0; d < 8; d++) begin
        expect_equal($sformatf("beam state of beam %0d antenna %0d tap %0d in the lead of its second burst", beam, a,
                               d), first_sums[a][d], lead_sums[a][d]);
        nonzero |= first_sums[a][d] != 0;
      end
    end
    if (!nonzero) begin
      fail($sformatf("bench: the first burst of beam %0d left every tap sum at zero", beam));
    end
  endtask

  // RUN: WINDOWS
  // All four write channels open at once, the SSB windows of beams 10 and 15 in slots 7 and 10 behind the host
  // reserve, and a fifth host window refused. Host window A holds a PSS at slot sample 55, a hypothesis of lane 2,
  // and its search dumps while six TRS bursts end. The carrier integrator is limited to 0x400 with KI_C at 8, so
  // every update with a carrier error of 9 or more in size clamps it. Replica words written during the bursts, at
  // configuration and one half at a time read back, a third SSB beam takes slot 7 again once beam 10's job has
  // freed it, a fourth takes slot 4 once the reserve frees it, a last search runs over slot 1, and beam 10 opens a
  // second TRS burst.
  task automatic run_windows();
    beam_signal b;
    longint window_a;
    longint window_b;
    longint ssb_reference[2];
    longint w;
    longint first_close;
    longint search_start;
    logic [31:0] status;
    int ssb_list[2];
    int list[$];
    lane0.ppm = 0.0;
    lane1.ppm = 0.0;
    lane1.start_ns = 21.1;
    sink.ready_percent = 80;
    bring_up(1, 6);
    check_host_memories("after reset");
    snapshot_counts();

    // single-half rewrites of TRS replica words of beam 13, with no lane reading the macro
    // Each word is written in both halves and then in one half alone. A fault in the merge register can flip the
    // same bit on both writes of a pair and cancel out, whereas a lone half write leaves it in the word.
    write_reg(TRS_REPLICA_BASE + 8 * (16 * 13), 32'h3C5A_96F0);
    write_reg(TRS_REPLICA_BASE + 8 * (16 * 13) + 4, 32'hC3A5_690F);
    write_reg(TRS_REPLICA_BASE + 8 * (16 * 13 + 1), 32'h0F69_A5C3);
    write_reg(TRS_REPLICA_BASE + 8 * (16 * 13 + 1) + 4, 32'hF096_5A3C);
    write_reg(TRS_REPLICA_BASE + 8 * (16 * 13), 32'h5A3C_F096);
    write_reg(TRS_REPLICA_BASE + 8 * (16 * 13 + 1) + 4, 32'hA5C3_0F69);
    check_trs_replica(13, 1, 2);

    write_reg(REG_REQ_SHIFT, 3);
    write_reg(REG_CP_LEN, 8);
    write_trs_offsets(0, 2120, 4240, 6360);
    write_loop_gains(0, 12, 2, 8, 3, 6, 32'h0000_0400, 32'h0000_2000, 32'h200, 0, 8);
    write_reg(REG_SLOT_RESERVE, 16'h037F);
    write_pss_replica();
    check_host_memories("after the PSS replica write");

    // host windows A (slot 9, PSS inside) and B (slot 1), channels 0 and 1; the start of window B sees a full-scale
    // square wave, so every halfband stage saturates at both ends
    window_a = dut_time() + 150;
    window_b = window_a + 16;
    stim.square_antenna = 0;
    stim.square_from = window_b - 64;
    stim.square_to = window_b + 640;
    stim.square_half = 65;
    stim.square_amplitude = 2000.0;
    stim.pss_on = 1;
    stim.pss_reference = window_a;
    stim.pss_position = 8 + 55;
    stim.pss_amplitude = 60.0;
    write_reg(REG_SEARCH_T0, 32'(window_a));
    write_reg(REG_SEARCH_CTRL, 32'h09);
    write_reg(REG_SEARCH_T0, 32'(window_b));
    write_reg(REG_SEARCH_CTRL, 32'h01);

    // SSB beams 10 and 15 take channels 2 and 3, and the lowest free slots 7 (the only one of antenna 0) and 10
    ssb_list = '{10, beams - 1};
    ssb_reference[0] = dut_time() + access_periods(2 * 110 + 10) + board.cfg.lead + 40;
    ssb_reference[1] = ssb_reference[0] + 40;
    for (int n = 0; n < 2; n++) begin
      b = new_beam(ssb_list[n], 30.0, 100.0 * n - 50.0);
      configure_beam(b, 0, n, 0, 1, ssb_reference[n], b.frequency);
    end
    enable_beams(16'((1 << ssb_list[0]) | (1 << ssb_list[1])));

    // TRS beams 0 to 5; lane 0 closes in the period of the last tap sample, the others follow 4 periods apart
    w = dut_time() + access_periods(6 * 139 + 20) + 320;
    w += (64 - (w + 6360 + 2047 + 7) % 64) % 64;
    first_close = w + 6360 + 2047 + 7;
    for (int m = 0; m < 6; m++) begin
      b = new_beam(m, 28.0 + 4.0 * m, 120.0 - 40.0 * m);
      configure_beam(b, w, m % 2, 1, 0, 0, 0.0);
      list.push_back(m);
    end
    if (dut_time() > w - 260) begin
      fail($sformatf("bench: configuration ended at core time %0d, after the bursts due at %0d", dut_time(), w));
    end
    enable_beams(beam_mask(list));

    // a fifth window while all four channels are busy is refused
    wait_time(ssb_reference[1] - board.cfg.lead + 40);
    read_reg(REG_STATUS, status);
    expect_equal("STATUS write channels busy", 4'hF, status[5:2]);
    feed_all();
    write_reg(REG_SEARCH_T0, 32'(dut_time() + 100));
    write_reg(REG_SEARCH_CTRL, 32'h02);
    check_sched_counts("after a window with every channel busy");
    foreach (ssb_list[n]) begin
      check_next_ssb_reference(ssb_list[n]);
    end

    // PSS search over slot 9 whose second pass dumps while the TRS updates run
    search_start = first_close - 175 - 127 - 4;
    if (search_start < window_a + 4 * (8 + 256) * 8 + 40) begin
      fail($sformatf("bench: search at %0d would start before window A is written", search_start));
    end
    // TRS replica words of beam 12, which is never enabled, written while the lanes read the same macro
    // Which of these writes wait for a free cycle depends on the AHB timing.
    wait_time(w + 64);
    for (int u = 0; u < 8; u++) begin
      write_reg(TRS_REPLICA_BASE + 8 * (16 * 12 + u), stim.rng.next());
      write_reg(TRS_REPLICA_BASE + 8 * (16 * 12 + u) + 4, stim.rng.next());
    end
    check_trs_replica(12, 1, 8);

    wait_time(search_start);
    write_reg(REG_PSS_START, 0);
    write_reg(REG_PSS_CTRL, {16'd0, 8'd3, 8'h09});
    check_burst_words(9, 0, 9);
    check_burst_words(9, 124, 127);
    check_burst_words(1, 0, 3);
    check_burst_words(1, 124, 127);

    // records of the TRS beams, then the jobs of the SSB beams
    wait_stream_words(4 * list.size(), first_close + 64 + 400);
    check_beams(list);
    status = 1;
    while (status[1:0] != 0 && dut_time() < ssb_reference[1] + 4 * (8 + 256) * 8 + 2 * 768 + 400) begin
      read_reg(REG_STATUS, status);
    end
    expect_equal("STATUS search and beam job busy at the end", 0, status[1:0]);
    feed_all();
    if (board.model.pss_peak(1) >> 16 != 55) begin
      fail($sformatf("bench: the model's PSS peak 0x%08h is not at hypothesis 55", board.model.pss_peak(1)));
    end
    check_reg(REG_PSS_PEAK, board.model.pss_peak(0), "PSS_PEAK_0");
    check_reg(REG_PSS_PEAK + 4, board.model.pss_peak(1), "PSS_PEAK_1");
    check_host_memories("after the beam jobs");
    check_trs_replica(0, 4, 2);
    check_dmrs_replica(ssb_list[0]);
    check_burst_words(7, 0, 3);
    check_burst_words(7, 124, 127);
    check_burst_words(10, 0, 3);
    check_burst_words(10, 124, 127);
    check_sched_counts("after the beam jobs");

    // beam 11 on antenna 0 takes slot 7 again, which the end of beam 10's job freed
    b = new_beam(11, 30.0, 20.0);
    ssb_reference[0] = dut_time() + access_periods(120) + board.cfg.lead + 40;
    configure_beam(b, 0, 0, 0, 1, ssb_reference[0], b.frequency);
    enable_beams(16'(1 << 11));
    wait_time(ssb_reference[0] + 4 * (8 + 256) * 8);
    status = 1;
    while (status[1:0] != 0 && dut_time() < ssb_reference[0] + 4 * (8 + 256) * 8 + 768 + 400) begin
      read_reg(REG_STATUS, status);
    end
    expect_equal("STATUS beam job busy after the job of beam 11", 0, status[1:0]);
    check_host_memories("after the job of beam 11");
    check_burst_words(7, 0, 3);
    check_burst_words(7, 124, 127);

    // with slot 4 out of the reserve, beam 12 on antenna 0 takes it, and its job reads macro 2
    write_reg(REG_SLOT_RESERVE, 16'h036F);
    b = new_beam(12, 30.0, -20.0);
    ssb_reference[0] = dut_time() + access_periods(120) + board.cfg.lead + 40;
    configure_beam(b, 0, 0, 0, 1, ssb_reference[0], b.frequency);
    enable_beams(16'(1 << 12));
    wait_time(ssb_reference[0] + 4 * (8 + 256) * 8);
    status = 1;
    while (status[1:0] != 0 && dut_time() < ssb_reference[0] + 4 * (8 + 256) * 8 + 768 + 400) begin
      read_reg(REG_STATUS, status);
    end
    expect_equal("STATUS beam job busy after the job of beam 12", 0, status[1:0]);
    check_host_memories("after the job of beam 12");
    check_burst_words(4, 0, 3);
    check_burst_words(4, 124, 127);

    // a one-pass search over slot 1, in another burst buffer macro than the first search
    write_reg(REG_PSS_START, 0);
    write_reg(REG_PSS_CTRL, {16'd0, 8'd1, 8'h01});
    status = 1;
    search_start = dut_time();
    while (status[0] != 0 && dut_time() < search_start + 175 + 48 + 400) begin
      read_reg(REG_STATUS, status);
    end
    expect_equal("STATUS search busy after the search of slot 1", 0, status[0]);
    feed_all();
    check_reg(REG_PSS_PEAK, board.model.pss_peak(0), "PSS_PEAK_0 of slot 1");
    check_reg(REG_PSS_PEAK + 4, board.model.pss_peak(1), "PSS_PEAK_1 of slot 1");
    check_reopened_burst();
    check_sched_counts("at the end");
    check_lane_counts_unchanged();
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 800.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %0.0f us", test_name, limit_us);
    $finish;
  end

  // RUN SELECTION
  initial begin
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (on_grid) begin
      lane0.grid_ns = grid_ns;
      lane1.grid_ns = grid_ns;
    end
    stim = new(seed * 1000 + test_name.len());
    board = new(test_name);
    case (test_name)
      "workload": run_workload();
      "lane_timing": run_lane_timing();
      "pacing": run_pacing();
      "reset_core": run_reset_core();
      "reset_domains": run_reset_domains();
      "stream": run_stream();
      "windows": run_windows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    settle_words("end of run");
    if (stim.mapping_late) begin
      fail("bench: a lane sent a sample before the core-time map was known");
    end
    if (sink.stability_errors != 0) begin
      fail($sformatf("strm_data or strm_valid changed %0d times while stalled", sink.stability_errors));
    end
    if (sink.reset_valid_errors != 0) begin
      fail($sformatf("strm_valid high in %0d cycles of core reset", sink.reset_valid_errors));
    end
    if (sink.valid_while_disabled != 0) begin
      fail($sformatf("strm_valid high in %0d cycles with STREAM_EN clear", sink.valid_while_disabled));
    end
    if (ahb.protocol_errors != 0) begin
      fail($sformatf("%0d ERROR responses were not two cycles long", ahb.protocol_errors));
    end
    if (ahb.held_data_errors != 0) begin
      fail($sformatf("%0d writes changed the held read data, first: %s", ahb.held_data_errors, ahb.held_data_first));
    end
    $display("NOTE run %s: %0d measurement records checked, core time %0d, AHB wait at most %0d cycles",
             test_name, board.records_checked, dut_time(), ahb.wait_cycles_max);
    if (board.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", board.failures);
    end
    $finish;
  endtask

endmodule
