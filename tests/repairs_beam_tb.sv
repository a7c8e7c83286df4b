`timescale 1ns / 1ps
module repairs_beam_tb;
  import ranging_tb_pkg::*;
  import ranging_model::cordic_rotate;
  import ranging_model::cordic_vector;
  import ranging_model::disc_scale;
  import ranging_model::requantize;

  localparam longint GUARD = 256;
  localparam int SYMBOL_SAMPLES = 2048;
  localparam int TAPS = 8;
  localparam int MINIMAL_OFFSETS [4] = '{0, 2120, 4240, 6360};

  // CLOCKS
  // hclk and the lanes sit on the grid of clk_core half periods, as in the gated registers bench.
  string test_name = "dll";
  real core_period_ns = 0.8138;
  real grid_ns;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    grid_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    fork
      forever #(grid_ns) clk_core = ~clk_core;
      begin
        #(3.0 * grid_ns);
        forever #(3.0 * grid_ns) hclk = ~hclk;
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
  // Each item prints its first three failures and a count at the end.
  typedef enum int {
    BENCH,
    DLL_TAP3,
    DLL_TAP5,
    DLL_VALUE,
    CUT_ACCUMULATED,
    CUT_UPDATED,
    CUT_RECORD,
    NEW_UPDATE,
    LEAD_SUMS,
    CONTROL_SUMS,
    CLEAR_IDLE_TRS,
    CLEAR_LEAD_TRS,
    CLEAR_LEAD_SSB,
    CLEAR_IDLE_SSB,
    CLEAR_COUNTS,
    CLEAR_TRACKING,
    CLEAR_REWRITE,
    ITEMS
  } item_e;

  int failures [ITEMS];
  int checks = 0;

  function automatic string item_text(item_e item);
    case (item)
      BENCH:           return "bench or bus errors";
      DLL_TAP3:        return "updates with the signal at tap 3 that left RHO at zero or above";
      DLL_TAP5:        return "updates with the signal at tap 5 that left RHO at zero or below";
      DLL_VALUE:       return "DLL errors, ID or RHO that differ from the late-minus-early sums of the taps";
      CUT_ACCUMULATED: return "beam-state words or prompt copies changed between a cut and the new window";
      CUT_UPDATED:     return "loop state words changed between a cut and the new window";
      CUT_RECORD:      return "measurement records sent before the new window's burst ended";
      NEW_UPDATE:      return "first updates not made by the new window's burst";
      LEAD_SUMS:       return "first-segment taps at a small LEAD that differ from the sums of the samples";
      CONTROL_SUMS:    return "first-segment taps at the control LEAD that differ from the sums of the samples";
      CLEAR_IDLE_TRS:  return "R_TRS values moved after a BEAM_EN clear with no window due";
      CLEAR_LEAD_TRS:  return "R_TRS values moved after a BEAM_EN clear within LEAD before R_TRS";
      CLEAR_LEAD_SSB:  return "R_SSB values moved after a BEAM_EN clear within LEAD before R_SSB";
      CLEAR_IDLE_SSB:  return "R_SSB values moved after a BEAM_EN clear with SSB_EN clear";
      CLEAR_COUNTS:    return "SCHED_COUNTS reads that rose after BEAM_EN clears";
      CLEAR_TRACKING:  return "references after a BEAM_EN clear while tracking that differ from the windows due before it";
      CLEAR_REWRITE:   return "R_TRS or R_SSB writes just after a BEAM_EN clear that read back otherwise";
      default:         return "unnamed";
    endcase
  endfunction

  function automatic void fail(item_e item, string message);
    if (failures[item] < 3) begin
      $display("FAIL: %s at %0.3f ns", message, $realtime);
    end
    failures[item]++;
  endfunction

  function automatic void expect_equal(item_e item, string what, logic [63:0] expected, logic [63:0] got);
    checks++;
    if (got !== expected) begin
      fail(item, $sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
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
      fail(BENCH, $sformatf("read of 0x%04h ended with %s", address, outcome.name()));
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    outcome_e outcome;
    logic [31:0] unused;
    ahb.transfer(address, 1, data, 2'b10, 3'd2, 0, unused, outcome);
    if (outcome != AHB_OKAY) begin
      fail(BENCH, $sformatf("write of 0x%04h ended with %s", address, outcome.name()));
    end
  endtask

  task automatic read_time(output longint t);
    logic [31:0] data;
    read_reg(REG_CORE_TIME, data);
    t = longint'(data);
  endtask

  // polls CORE_TIME, one read after the other, so it returns within about one period of t
  task automatic wait_time(longint t);
    longint now;
    read_time(now);
    while (now < t) begin
      if (t - now > 40) begin
        #((t - now - 20) * 20.0 * 2.0 * grid_ns);
      end
      read_time(now);
    end
  endtask

  // core time from the lanes' sample count, a few periods ahead of CORE_TIME, without a bus access
  function automatic longint bench_time();
    return stim.core_time(lane0.sample_index < lane1.sample_index ? lane0.sample_index : lane1.sample_index) - 4;
  endfunction

  // RESETS AND LANES
  int corr_lanes = 16;

  task automatic read_identity();
    logic [31:0] id;
    read_reg(REG_ID, id);
    if (id[31:8] != 24'h525801 || id[7:0] < 12 || id[7:0] > 24) begin
      fail(BENCH, $sformatf("ID register reads 0x%08h", id));
    end else begin
      corr_lanes = id[7:0];
    end
  endtask

  task automatic power_on();
    lane0.grid_ns = grid_ns;
    lane1.grid_ns = grid_ns;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #30;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    wait (lane0.running && lane1.running);
    lane0.release_reset();
    lane1.release_reset();
    repeat (40) @(negedge hclk);
    read_identity();
  endtask

  // Core reset between two accesses. Both lanes must be enabled again and take the next sync sample.
  task automatic core_reset();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (6) @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (40) @(negedge hclk);
  endtask

  // both lanes enabled and live from the next sync sample, which maps ADC instants to core time
  task automatic sync_lanes();
    longint predicted;
    logic [31:0] status;
    logic [31:0] sync_ts[2];
    logic [31:0] sync_time[2];
    write_reg(REG_CTRL, 32'h6);
    predicted = stim.next_sync((lane0.sample_index > lane1.sample_index ? lane0.sample_index : lane1.sample_index) + 24);
    stim.unblank(0, predicted + GUARD);
    stim.unblank(1, predicted + GUARD);
    wait (lane0.sample_index >= predicted + 4 && lane1.sample_index >= predicted + 4);
    status = 0;
    while (status[11:8] != 4'hF && lane0.sample_index < predicted + 160) begin
      read_reg(REG_STATUS, status);
    end
    if (status[11:8] != 4'hF) begin
      fail(BENCH, $sformatf("lanes not live after the sync sample at ADC instant %0d: STATUS 0x%08h", predicted, status));
    end
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_SYNC_TS + 4 * lane, sync_ts[lane]);
      read_reg(REG_LANE_SYNC_TIME + 4 * lane, sync_time[lane]);
      expect_equal(BENCH, $sformatf("LANE%0d_SYNC_TS after the sync sample at ADC instant %0d", lane, predicted),
                   32'(predicted - stim.k_first[lane]), sync_ts[lane]);
    end
    expect_equal(BENCH, "LANE1_SYNC_TIME against LANE0_SYNC_TIME", sync_time[0], sync_time[1]);
    stim.set_mapping(predicted, sync_time[0]);
  endtask

  task automatic write_trs_offsets(int offsets[4]);
    for (int q = 0; q < 4; q++) begin
      write_reg(REG_TRS_OFFSET + 4 * q, offsets[q]);
      stim.trs_offset[q] = offsets[q];
    end
  endtask

  // BEAMS
  logic [15:0] beam_enable = 0;

  task automatic set_beam_enable(logic [15:0] mask);
    beam_enable = mask;
    write_reg(REG_BEAM_EN, 32'(mask));
  endtask

  // all four symbols, so that no replica word is unknown in the simulation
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

  task automatic read_beam_state(int beam, output logic [63:0] words[2][TAPS]);
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] address;
    for (int a = 0; a < 2; a++) begin
      for (int d = 0; d < TAPS; d++) begin
        address = STATE_BASE + 16'h0400 * a + 8 * (TAPS * beam + d);
        read_reg(address, low);
        read_reg(address + 4, high);
        words[a][d] = {high, low};
      end
    end
  endtask

  task automatic read_loop_words(int beam, int count, output logic [31:0] words[16]);
    for (int i = 0; i < count; i++) begin
      read_reg(LOOP_BASE + 64 * beam + 4 * i, words[i]);
    end
  endtask

  // lane k closes its segments after the periods with T mod 64 = floor(64 k / CORR_LANES)
  function automatic longint close_phase(int beam);
    return longint'(64 * beam / corr_lanes);
  endfunction

  function automatic longint next_close(int beam, longint t);
    return t + (close_phase(beam) - t % 64 + 64) % 64;
  endfunction

  // close of the segment that holds tap 7's last sample of symbol 3
  function automatic longint burst_end(int beam, longint w, int offset3);
    return next_close(beam, w + offset3 + SYMBOL_SAMPLES - 1 + TAPS - 1);
  endfunction

  task automatic read_record(output logic [63:0] words[4]);
    logic [31:0] low;
    logic [31:0] high;
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_MEAS_LO, low);
      read_reg(REG_MEAS_HI, high);
      words[i] = {high, low};
    end
  endtask

  // waits for words in the measurement FIFO until core time limit; returns the words waiting
  task automatic wait_words(int count, longint limit, output int waiting);
    logic [31:0] data;
    longint now;
    read_reg(REG_MEAS_COUNT, data);
    read_time(now);
    while (data[4:0] < count && now < limit) begin
      #200;
      read_reg(REG_MEAS_COUNT, data);
      read_time(now);
    end
    waiting = data[4:0];
  endtask

  // RUN: DLL
  // One beam with its signal one sample early (tap 3), then one sample late (tap 5), each from zero loop state.
  // KI_D 0 is a shift of 0, so ID takes ed and RHO takes ed + (ed <<< 8).
  task automatic dll_burst(beam_signal b, int delay, item_e sign_item);
    longint w;
    longint now;
    longint t_end;
    int waiting;
    logic [63:0] record[4];
    logic [63:0] state[2][TAPS];
    logic [31:0] loop_words[16];
    logic [21:0] magnitude;
    logic [15:0] phase;
    longint tap_magnitude[2][TAPS];
    longint power[TAPS];
    longint early;
    longint late;
    longint difference;
    logic signed [15:0] error_dll;
    logic signed [31:0] id;
    logic signed [31:0] rho;
    int strongest;

    b.delay = delay;
    b.burst_reference.delete();
    for (int i = 0; i < 8; i++) begin
      write_reg(LOOP_BASE + 64 * b.beam + 4 * i, 0);
    end
    read_time(now);
    w = now + 200;
    b.burst_reference.push_back(w);
    write_reg(BEAM_CFG_BASE + 64 * b.beam, 32'h10);
    write_reg(BEAM_CFG_BASE + 64 * b.beam + 4, 32'(w));
    set_beam_enable(16'(1 << b.beam));
    t_end = burst_end(b.beam, w, MINIMAL_OFFSETS[3]);
    wait_time(t_end);
    wait_words(4, t_end + 100, waiting);
    expect_equal(BENCH, $sformatf("words waiting after the burst with the signal at tap %0d", delay), 4, waiting);
    set_beam_enable(0);
    read_record(record);
    read_beam_state(b.beam, state);
    read_loop_words(b.beam, 8, loop_words);

    // magnitudes M[21:6] of every tap, DISC_SHIFT 0
    strongest = 0;
    for (int d = 0; d < TAPS; d++) begin
      power[d] = 0;
      for (int a = 0; a < 2; a++) begin
        cordic_vector(disc_scale(state[a][d][63:32], 0), disc_scale(state[a][d][31:0], 0), magnitude, phase);
        tap_magnitude[a][d] = magnitude[21:6];
        power[d] += tap_magnitude[a][d] * tap_magnitude[a][d];
      end
      if (power[d] > power[strongest]) begin
        strongest = d;
      end
    end
    note($sformatf("signal at tap %0d: tap magnitudes %0d %0d %0d %0d %0d %0d %0d %0d (antenna 0)", delay,
                   tap_magnitude[0][0], tap_magnitude[0][1], tap_magnitude[0][2], tap_magnitude[0][3],
                   tap_magnitude[0][4], tap_magnitude[0][5], tap_magnitude[0][6], tap_magnitude[0][7]));
    if (strongest != delay) begin
      fail(BENCH, $sformatf("bench: the signal at tap %0d gives its strongest beam-state tap at %0d", delay, strongest));
    end

    // expected errors from the taps that the update read
    early = tap_magnitude[0][3] * tap_magnitude[0][3] + tap_magnitude[1][3] * tap_magnitude[1][3];
    late = tap_magnitude[0][5] * tap_magnitude[0][5] + tap_magnitude[1][5] * tap_magnitude[1][5];
    difference = (late - early) >>> 12;
    error_dll = 16'(difference > 32767 ? 32767 : (difference < -32768 ? -32768 : difference));
    id = error_dll;
    rho = 32'(longint'(id) + longint'(id) * 256);
    note($sformatf("signal at tap %0d: record T_end %0d, DLL error %0d, RHO %0d; E %0d, L %0d give DLL error %0d",
                   delay, record[0][31:0], $signed(record[3][31:16]), $signed(record[1][31:0]), early, late, error_dll));

    expect_equal(BENCH, $sformatf("beam and T_end of the record, signal at tap %0d", delay),
                 {4'(b.beam), 32'(t_end)}, {record[0][63:60], record[0][31:0]});
    expect_equal(DLL_VALUE, $sformatf("DLL error in record word 3, signal at tap %0d", delay), {error_dll},
                 record[3][31:16]);
    expect_equal(DLL_VALUE, $sformatf("rho in record word 1, signal at tap %0d", delay), {rho}, record[1][31:0]);
    expect_equal(DLL_VALUE, $sformatf("RHO after the update, signal at tap %0d", delay), {rho}, loop_words[4]);
    expect_equal(DLL_VALUE, $sformatf("ID after the update, signal at tap %0d", delay), {id}, loop_words[5]);
    checks++;
    if (delay < 4 ? $signed(loop_words[4]) >= 0 : $signed(loop_words[4]) <= 0) begin
      fail(sign_item, $sformatf("RHO reads %0d after a burst whose signal starts at tap %0d; it must be %s", $signed(loop_words[4]),
                                delay, delay < 4 ? "negative" : "positive"));
    end
  endtask

  task automatic run_dll();
    beam_signal b;
    power_on();
    stim.noise_sigma = 2.0;
    sync_lanes();
    b = stim.add_beam(3);
    b.amplitude = '{10.0, 7.5};
    b.frequency = 0.0;
    write_trs_replica(b);
    write_trs_offsets(MINIMAL_OFFSETS);
    write_reg(REG_LEAD, 64);
    write_reg(REG_KP_D, 8);
    write_reg(REG_KI_D, 0);
    write_reg(REG_DLL_SHIFT, 12);
    write_reg(REG_LOCK_MIN, 0);
    dll_burst(b, 3, DLL_TAP3);
    dll_burst(b, 5, DLL_TAP5);
  endtask

  // RUN: REENABLE
  // Four beams run one burst each from one reference W and are cut at different points, in time order. Beams 2, 6
  // and 10 are cut in symbols 0, 1 and 2, get new loop state and R_TRS = W + TRS_OFFSET_3 + 4000, and are enabled
  // again 45, 62 and 76 periods after the cut. Beam 14 is cut in symbol 1 and enabled again by the next AHB write,
  // so its new window comes from the reference that the scheduler advanced, W + P_TRS.
  localparam int CUT_BEAMS = 4;
  localparam int CUT_BEAM [CUT_BEAMS] = '{2, 6, 14, 10};
  localparam int CUT_SYMBOL [CUT_BEAMS] = '{0, 1, 1, 2};
  localparam int CUT_AT [CUT_BEAMS] = '{640, 700, 1500, 900};    // samples into the symbol, up to the next close
  localparam int CUT_DELAY [CUT_BEAMS] = '{45, 62, 0, 76};
  localparam int P_TRS_CUT = 10460;
  localparam int RECORDS_IN = 8;              // periods after a close by which its records are in the beam state

  task automatic run_reenable();
    longint w;
    longint now;
    longint close;
    longint cut_from[CUT_BEAMS];
    longint cut_to[CUT_BEAMS];
    longint enable_to;
    longint new_w[CUT_BEAMS];
    longint new_end[CUT_BEAMS];
    longint last_end;
    longint first_new_close;
    logic [31:0] first_loop[CUT_BEAMS][16];
    logic [31:0] written_loop[CUT_BEAMS][16];
    logic [31:0] loop_words[16];
    logic [63:0] cut_state[CUT_BEAMS][2][TAPS];
    logic [63:0] state[2][TAPS];
    logic [31:0] prompts[CUT_BEAMS][16];
    logic [31:0] data;
    logic [63:0] record[4];
    bit seen[CUT_BEAMS];
    int waiting;
    int beam;
    int found;
    random_source values;

    power_on();
    sync_lanes();
    values = new(2024);
    write_trs_offsets(MINIMAL_OFFSETS);
    write_reg(REG_LEAD, 64);
    write_reg(REG_P_TRS, P_TRS_CUT);
    for (int s = 0; s < CUT_BEAMS; s++) begin
      beam_signal b;
      b = stim.add_beam(CUT_BEAM[s]);
      write_trs_replica(b);
      for (int i = 0; i < 8; i++) begin
        first_loop[s][i] = i == 7 ? {8'd0, 8'(8'h21 + s), 16'd0} : (i == 0 ? values.next() : 32'd0);
        write_reg(LOOP_BASE + 64 * CUT_BEAM[s] + 4 * i, first_loop[s][i]);
      end
    end
    read_time(now);
    w = now + 240;
    for (int s = 0; s < CUT_BEAMS; s++) begin
      stim.beams[s].burst_reference.push_back(w);
      write_reg(BEAM_CFG_BASE + 64 * CUT_BEAM[s], 32'h10);
      write_reg(BEAM_CFG_BASE + 64 * CUT_BEAM[s] + 4, 32'(w));
    end
    set_beam_enable(16'h4444);
    note($sformatf("bursts of beams 2, 6, 10 and 14 at W = %0d", w));

    // Cuts, in time order, each 12 periods before a close of the lane. The sums at the cut are read while the beam
    // is disabled and before the first close at which it is enabled again; both taps 4 are also read just before
    // the cut, so that a record taken while the beam was disabled shows too. Beam 14 has no time for that between
    // its cut, 8 periods before a close, and its enable, so its sums are read in the segment before the cut once
    // the last records are in, and its prompt copies are still at their reset value of 0 in symbol 1 of its first
    // burst.
    for (int s = 0; s < CUT_BEAMS; s++) begin
      longint enable_from;
      longint enable_due;
      longint reads_end;
      logic [63:0] prior[2];
      bit enabled;
      beam = CUT_BEAM[s];
      close = next_close(beam, w + MINIMAL_OFFSETS[CUT_SYMBOL[s]] + CUT_AT[s]);

      if (CUT_DELAY[s] == 0) begin
        wait_time(close - 64 + RECORDS_IN);
        read_beam_state(beam, cut_state[s]);
        for (int i = 8; i < 12; i++) begin
          prompts[s][i] = 0;
        end
        wait_time(close - 8);
        read_time(cut_from[s]);
        set_beam_enable(beam_enable & ~(16'd1 << beam));
        read_time(cut_to[s]);
        enable_from = cut_to[s];
        set_beam_enable(beam_enable | (16'd1 << beam));
        read_time(enable_to);
        if (enable_to > close - 2) begin
          fail(BENCH, $sformatf("bench: cut of beam %0d at core time %0d, enabled again by %0d, not both before its close at %0d",
                                beam, cut_from[s], enable_to, close));
        end
        new_w[s] = w + P_TRS_CUT;
        for (int i = 0; i < 8; i++) begin
          written_loop[s][i] = first_loop[s][i];
        end
      end else begin
        wait_time(close - 22);
        for (int a = 0; a < 2; a++) begin
          read_reg(STATE_BASE + 16'h0400 * a + 8 * (TAPS * beam + 4), prior[a][31:0]);
          read_reg(STATE_BASE + 16'h0400 * a + 8 * (TAPS * beam + 4) + 4, prior[a][63:32]);
        end
        wait_time(close - 12);
        read_time(cut_from[s]);
        set_beam_enable(beam_enable & ~(16'd1 << beam));
        read_time(cut_to[s]);
        if (cut_to[s] > close - 3) begin
          fail(BENCH, $sformatf("bench: cut of beam %0d at core time %0d to %0d, not before its close at %0d", beam,
                                cut_from[s], cut_to[s], close));
        end

        // new loop state and reference, then the sums, with the enable put in among the reads when it falls due
        new_w[s] = w + MINIMAL_OFFSETS[3] + 4000;
        for (int i = 0; i < 8; i++) begin
          written_loop[s][i] = values.next();
        end
        written_loop[s][7] &= 32'h00FF_FF03;
        written_loop[s][1] = 32'($signed(written_loop[s][1]) >>> 12);
        written_loop[s][4] = 32'($signed(written_loop[s][4]) >>> 12);
        for (int i = 0; i < 8; i++) begin
          write_reg(LOOP_BASE + 64 * beam + 4 * i, written_loop[s][i]);
        end
        write_reg(BEAM_CFG_BASE + 64 * beam + 4, 32'(new_w[s]));
        enable_due = cut_from[s] + CUT_DELAY[s];
        enabled = 0;
        enable_from = 0;
        for (int i = 0; i < 36; i++) begin
          if (!enabled && bench_time() >= enable_due) begin
            read_time(enable_from);
            set_beam_enable(beam_enable | (16'd1 << beam));
            read_time(enable_to);
            enabled = 1;
          end
          if (i < 4) begin
            read_reg(LOOP_BASE + 64 * beam + 32 + 4 * i, prompts[s][8 + i]);
          end else begin
            read_reg(STATE_BASE + 16'h0400 * ((i - 4) / 16) + 8 * (TAPS * beam + ((i - 4) % 16) / 2) + 4 * (i % 2),
                     data);
            if (i % 2 == 0) begin
              cut_state[s][(i - 4) / 16][((i - 4) % 16) / 2][31:0] = data;
            end else begin
              cut_state[s][(i - 4) / 16][((i - 4) % 16) / 2][63:32] = data;
            end
          end
        end
        read_time(reads_end);
        if (!enabled) begin
          wait_time(enable_due);
          read_time(enable_from);
          set_beam_enable(beam_enable | (16'd1 << beam));
          read_time(enable_to);
        end
        if (enable_from - cut_to[s] < 40 || enable_to - cut_from[s] > 80) begin
          fail(BENCH, $sformatf("bench: beam %0d enabled again at core time %0d to %0d after its cut at %0d to %0d", beam,
                                enable_from, enable_to, cut_from[s], cut_to[s]));
        end
        if (reads_end >= next_close(beam, enable_from - 1)) begin
          fail(BENCH, $sformatf("bench: sums of beam %0d read until core time %0d, past its first close %0d after the enable",
                                beam, reads_end, next_close(beam, enable_from - 1)));
        end
        for (int a = 0; a < 2; a++) begin
          expect_equal(CUT_ACCUMULATED, $sformatf("beam state of beam %0d antenna %0d tap 4 (word %0d) from before its cut to the read after it",
                                                  beam, a, TAPS * beam + 4), prior[a], cut_state[s][a][4]);
        end
      end
      stim.beams[s].burst_reference.push_back(new_w[s]);
      new_end[s] = burst_end(beam, new_w[s], MINIMAL_OFFSETS[3]);
      note($sformatf("beam %0d cut in symbol %0d at core time %0d to %0d, enabled again by %0d, new window at %0d", beam,
                     CUT_SYMBOL[s], cut_from[s], cut_to[s], enable_to, new_w[s]));
    end

    // after the cut bursts would have ended, before any new window closes its first segment
    last_end = 0;
    first_new_close = new_w[0] + 64;
    for (int s = 0; s < CUT_BEAMS; s++) begin
      close = burst_end(CUT_BEAM[s], w, MINIMAL_OFFSETS[3]);
      last_end = close > last_end ? close : last_end;
      close = next_close(CUT_BEAM[s], new_w[s]);
      first_new_close = close < first_new_close ? close : first_new_close;
    end
    wait_time(last_end + 300);
    read_reg(REG_MEAS_COUNT, data);
    checks++;
    if (data != 0) begin
      note($sformatf("MEAS_COUNT reads 0x%08h after the cut bursts would have ended", data));
      if (data[31:16] != 0 || data[1:0] != 0) begin
        fail(CUT_RECORD, $sformatf("MEAS_COUNT reads 0x%08h after the cut bursts would have ended", data));
      end
      for (int n = 0; n < data[4:0] / 4; n++) begin
        read_record(record);
        fail(CUT_RECORD, $sformatf("record before the new windows: word 0 = 0x%016h, beam %0d, T_end %0d", record[0],
                                   record[0][63:60], record[0][31:0]));
      end
    end
    for (int s = 0; s < CUT_BEAMS; s++) begin
      int changed_state;
      int changed_loop;
      beam = CUT_BEAM[s];
      read_beam_state(beam, state);
      read_loop_words(beam, 12, loop_words);
      changed_state = 0;
      changed_loop = 0;
      for (int a = 0; a < 2; a++) begin
        for (int d = 0; d < TAPS; d++) begin
          changed_state += state[a][d] !== cut_state[s][a][d];
        end
      end
      for (int i = 0; i < 8; i++) begin
        changed_loop += loop_words[i] !== written_loop[s][i];
      end
      note($sformatf("beam %0d, cut in symbol %0d, enabled again %0s: %0d of 16 beam-state words and %0d of 8 loop words changed",
                     beam, CUT_SYMBOL[s], CUT_DELAY[s] == 0 ? "by the next write" : $sformatf("%0d periods later", CUT_DELAY[s]),
                     changed_state, changed_loop));
      for (int a = 0; a < 2; a++) begin
        for (int d = 0; d < TAPS; d++) begin
          expect_equal(CUT_ACCUMULATED, $sformatf("beam state of beam %0d antenna %0d tap %0d (word %0d) after its cut",
                                                  beam, a, d, TAPS * beam + d), cut_state[s][a][d], state[a][d]);
        end
      end
      for (int i = 0; i < 8; i++) begin
        expect_equal(CUT_UPDATED, $sformatf("loop state offset 0x%02h of beam %0d before its new window", 4 * i, beam),
                     written_loop[s][i], loop_words[i]);
      end
      for (int i = 8; i < 12; i++) begin
        expect_equal(CUT_ACCUMULATED, $sformatf("prompt copy offset 0x%02h of beam %0d before its new window", 4 * i,
                                                beam), prompts[s][i], loop_words[i]);
      end
    end
    read_time(now);
    if (now >= first_new_close) begin
      fail(BENCH, $sformatf("bench: cut checks ran until core time %0d, past the first close %0d of a new window", now,
                            first_new_close));
    end

    // one record a beam, from its new window
    last_end = 0;
    for (int s = 0; s < CUT_BEAMS; s++) begin
      last_end = new_end[s] > last_end ? new_end[s] : last_end;
      seen[s] = 0;
    end
    wait_time(last_end);
    wait_words(4 * CUT_BEAMS, last_end + 100, waiting);
    expect_equal(NEW_UPDATE, "words waiting after the new windows' bursts", 4 * CUT_BEAMS, waiting);
    for (int n = 0; n < waiting / 4; n++) begin
      read_record(record);
      found = -1;
      for (int s = 0; s < CUT_BEAMS; s++) begin
        if (record[0][63:60] == CUT_BEAM[s] && !seen[s]) begin
          found = s;
        end
      end
      if (found < 0) begin
        fail(NEW_UPDATE, $sformatf("record word 0 = 0x%016h names no beam whose new window ended", record[0]));
        continue;
      end
      seen[found] = 1;
      expect_equal(NEW_UPDATE, $sformatf("T_end in the first record of beam %0d after its cut", CUT_BEAM[found]),
                   32'(new_end[found]), record[0][31:0]);
      expect_equal(NEW_UPDATE, $sformatf("burst count in the first record of beam %0d after its cut", CUT_BEAM[found]),
                   8'(written_loop[found][7][23:16] + 1), record[0][55:48]);
    end
    set_beam_enable(0);
    for (int s = 0; s < CUT_BEAMS; s++) begin
      read_loop_words(CUT_BEAM[s], 8, loop_words);
      expect_equal(NEW_UPDATE, $sformatf("T0 of beam %0d after its new window", CUT_BEAM[s]), 32'(new_end[s]),
                   loop_words[6]);
      expect_equal(NEW_UPDATE, $sformatf("burst count of beam %0d after its new window", CUT_BEAM[s]),
                   8'(written_loop[s][7][23:16] + 1), loop_words[7][23:16]);
    end
  endtask

  // RUN: LEAD
  // Every beam opens a burst whose first segment is 10 to 40 periods long and closes 4 periods after the previous
  // lane's; each beam is disabled in the middle of its second segment, so its taps keep the first segment's sums.
  // A core reset between the cases ends every burst in the lanes.
  localparam int LEAD_CASES = 7;
  localparam int CASE_LEAD [LEAD_CASES] = '{2, 1, 0, 0, 0, 3, 64};
  localparam int CASE_OFFSET [LEAD_CASES] = '{0, 1, 1, 2, 0, 0, 0};

  logic [31:0] case_theta[16];

  // first-segment sum of one tap, derotated as the specification gives it
  function automatic logic [63:0] first_segment(beam_signal b, int antenna, int tap, longint w0, longint close,
                                                logic [31:0] theta);
    longint k;
    int n;
    int xi;
    int xq;
    int ci;
    int cq;
    int sum_i;
    int sum_q;
    logic signed [15:0] entry_i;
    logic signed [15:0] entry_q;
    logic signed [19:0] wide_i;
    logic signed [19:0] wide_q;
    logic signed [21:0] rotated_i;
    logic signed [21:0] rotated_q;
    logic signed [31:0] word_i;
    logic signed [31:0] word_q;
    sum_i = 0;
    sum_q = 0;
    for (longint t = w0; t <= close; t++) begin
      n = int'(t - w0) - tap;
      if (n < 0 || n >= SYMBOL_SAMPLES) begin
        continue;
      end
      k = t + stim.k_ref - stim.t_ref;
      xi = requantize(stim.sent_i[antenna][k % RING], 0);
      xq = requantize(stim.sent_q[antenna][k % RING], 0);
      ci = b.trs_i[0][n % 512] ? -1 : 1;
      cq = b.trs_q[0][n % 512] ? -1 : 1;
      sum_i += xi * ci - xq * cq;
      sum_q += xi * cq + xq * ci;
    end
    entry_i = 16'(sum_i);
    entry_q = 16'(sum_q);
    wide_i = entry_i;
    wide_q = entry_q;
    cordic_rotate(wide_i, wide_q, theta[31:16], rotated_i, rotated_q);
    word_i = rotated_i;
    word_q = rotated_q;
    return {word_i, word_q};
  endfunction

  task automatic lead_case(int index);
    int lead;
    int offset0;
    longint now;
    longint base;
    longint first_close[16];
    longint w0[16];
    longint done;
    logic [63:0] state[2][TAPS];
    logic [63:0] expected;
    item_e item;
    int wrong;
    lead = CASE_LEAD[index];
    offset0 = CASE_OFFSET[index];
    item = lead + offset0 >= 3 ? CONTROL_SUMS : LEAD_SUMS;
    if (index > 0) begin
      core_reset();
      sync_lanes();
    end
    write_reg(REG_LEAD, lead);
    write_reg(REG_TRS_OFFSET, offset0);
    stim.trs_offset[0] = offset0;
    for (int m = 0; m < corr_lanes && m < 16; m++) begin
      case_theta[m] = stim.rng.next();
      write_reg(LOOP_BASE + 64 * m, case_theta[m]);
    end

    // first closes at base + 4m; symbol 0 starts 10 to 40 periods before
    read_time(now);
    base = now + 200;
    base += (64 - base % 64) % 64;
    for (int m = 0; m < 16; m++) begin
      first_close[m] = next_close(m, base);
      w0[m] = first_close[m] - 10 - (7 * m + 5 * index) % 31;
      write_reg(BEAM_CFG_BASE + 64 * m, 32'h10);
      write_reg(BEAM_CFG_BASE + 64 * m + 4, 32'(w0[m] - offset0));
    end
    read_time(now);
    if (now > w0[0] - offset0 - lead - 8) begin
      fail(BENCH, $sformatf("bench: configuration of the LEAD %0d case ended at core time %0d, too late for %0d", lead,
                            now, w0[0] - offset0));
    end
    set_beam_enable(16'hFFFF);

    // each beam disabled half a segment after its first close
    for (int m = 0; m < 16; m++) begin
      wait_time(first_close[m] + 30);
      set_beam_enable(beam_enable & ~(16'd1 << m));
      read_time(done);
      if (done > first_close[m] + 62) begin
        fail(BENCH, $sformatf("bench: beam %0d disabled by core time %0d, after its second close at %0d", m, done,
                              first_close[m] + 64));
      end
    end

    wrong = 0;
    for (int m = 0; m < 16; m++) begin
      read_beam_state(m, state);
      for (int a = 0; a < 2; a++) begin
        for (int d = 0; d < TAPS; d++) begin
          expected = first_segment(stim.beams[m], a, d, w0[m], first_close[m], case_theta[m]);
          wrong += state[a][d] !== expected;
          expect_equal(item, $sformatf("LEAD %0d, TRS_OFFSET_0 %0d: beam %0d antenna %0d tap %0d after a first segment of %0d periods",
                                       lead, offset0, m, a, d, first_close[m] - w0[m] + 1), expected, state[a][d]);
        end
      end
    end
    note($sformatf("LEAD %0d, TRS_OFFSET_0 %0d: %0d of 256 first-segment taps differ from the sums of the samples", lead,
                   offset0, wrong));
  endtask

  task automatic run_lead();
    power_on();
    sync_lanes();
    for (int m = 0; m < corr_lanes && m < 16; m++) begin
      beam_signal b;
      b = stim.add_beam(m);
      write_trs_replica(b);
    end
    for (int index = 0; index < LEAD_CASES; index++) begin
      lead_case(index);
    end
  endtask

  // RUN: DISABLE
  // Sixteen beams coast (LOCK_MIN 0xFFFF), so that the update of their first burst leaves TAU0 as written and gives
  // each beam a timing correction t of 1,200 to 2,000 samples. Their BEAM_EN bits are then cleared one write at a
  // time, each write aimed at a chosen cycle of a chosen period, and no window of a cleared beam may open or be
  // skipped from its clear on. The first round clears with no window due, the second within LEAD before R_TRS or
  // R_SSB, and the third at random times while the beams track, four of them followed at once by host writes of
  // R_TRS and R_SSB.
  localparam int DISABLE_LEAD = 40;
  localparam int P_TRS_DISABLE = 6360 + 4459;
  localparam int P_SSB_DISABLE = 40000;
  localparam int BEAM_SPACING = 23;
  localparam int SSB_AHEAD = 400;             // periods from R_SSB to R_TRS for the SSB clears of the second round
  localparam int FIRST_CYCLES = 4;            // cycles of a period counted as its first
  localparam int HOST_WRITE_BEAMS = 4;
  localparam longint UPDATE_DONE = 8700;      // periods from a burst's reference by which its update is written

  // CLEAR LANDING
  // Core time and BEAM_EN are probed at the falling edge of clk_core, so that the bench knows the period, and the
  // cycle of it, in which each clear reached the core, and when a host write reached the scheduler.
  event probed;
  longint probe_time = 0;
  int probe_cycle = 0;
  longint probe_cycles = 0;
  logic [15:0] probe_enable = 0;
  longint enable_changed_at = 0;
  longint enable_changed_time = 0;
  int enable_changed_cycle = 0;
  logic [15:0] request_address = 0;
  longint request_at = 0;
  longint request_time = 0;

  always @(negedge clk_core) begin
    probe_cycles++;
    if (longint'(dut.core_time) != probe_time) begin
      probe_time = longint'(dut.core_time);
      probe_cycle = 0;
    end else begin
      probe_cycle++;
    end
    if (dut.beam_enable !== probe_enable) begin
      probe_enable = dut.beam_enable;
      enable_changed_at = probe_cycles;
      enable_changed_time = probe_time;
      enable_changed_cycle = probe_cycle;
    end
    if (dut.sched_host_req === 1'b1 && dut.host_write === 1'b1) begin
      request_address = dut.host_addr;
      request_at = probe_cycles;
      request_time = probe_time;
    end
    -> probed;
  end

  task automatic wait_core(longint t);
    while (t - probe_time > 40) begin
      #((t - probe_time - 20) * 19.0 * 2.0 * grid_ns);
    end
    while (probe_time < t) begin
      @(probed);
    end
  endtask

  int beams = 16;
  int correction[16];
  longint first_reference[16];
  logic [31:0] ssb_written[16];
  int write_latency[3];                       // clk_core cycles from a write's start to the core, by start cycle modulo 3
  int clears = 0;
  int landed_first = 0;
  int landed_before_turn = 0;
  random_source draw;

  // The write is started so that it reaches the core in the given cycle of period t or up to two cycles later, from
  // the latency last seen at the same phase of hclk. A write reaches the core only in every third cycle, since hclk is
  // three clk_core cycles long. A cycle earlier than the latency is reached from the period before, taken as 20
  // cycles long.
  task automatic clear_at(int beam, longint t, int cycle, output longint landed_time, output int landed_cycle);
    longint base;
    longint cycle0;
    longint issued_at;
    int position;
    int start;
    int best;
    int latency;
    latency = write_latency[0];
    for (int phase = 1; phase < 3; phase++) begin
      latency = write_latency[phase] > latency ? write_latency[phase] : latency;
    end
    base = cycle > latency ? t : t - 1;
    position = cycle + (base == t ? 0 : 20);
    wait_core(base);
    cycle0 = probe_cycles - probe_cycle;
    start = position - latency > 0 ? position - latency : 0;
    best = position + 3;
    for (int s = 0; s <= position; s++) begin
      if (s + write_latency[(cycle0 + s) % 3] >= position && s + write_latency[(cycle0 + s) % 3] < best) begin
        best = s + write_latency[(cycle0 + s) % 3];
        start = s;
      end
    end
    if (probe_time != base || probe_cycles > cycle0 + start) begin
      fail(BENCH, $sformatf("bench: clear of beam %0d for cycle %0d of period %0d started late, at cycle %0d of period %0d",
                            beam, cycle, t, probe_cycle, probe_time));
    end
    while (probe_cycles < cycle0 + start) begin
      @(probed);
    end
    issued_at = probe_cycles;
    set_beam_enable(beam_enable & ~(16'd1 << beam));
    if (enable_changed_at < issued_at || probe_enable[beam] !== 1'b0) begin
      fail(BENCH, $sformatf("bench: clear of beam %0d not seen on the BEAM_EN bits", beam));
    end
    write_latency[issued_at % 3] = int'(enable_changed_at - issued_at);
    landed_time = enable_changed_time;
    landed_cycle = enable_changed_cycle;
    clears++;
    landed_first += landed_cycle < FIRST_CYCLES;
    landed_before_turn += landed_cycle < beam;
  endtask

  // BEAM_EN set and cleared from each phase of hclk while BEAM_CFG is still 0, so that nothing opens
  task automatic measure_write_latency();
    longint issued_at;
    bit measured[3];
    for (int n = 0; n < 12 && !(measured[0] && measured[1] && measured[2]); n++) begin
      repeat (n % 3 + 1) begin
        @(probed);
      end
      issued_at = probe_cycles;
      set_beam_enable(n % 2 == 0 ? 16'h0001 : 16'h0000);
      write_latency[issued_at % 3] = int'(enable_changed_at - issued_at);
      measured[issued_at % 3] = enable_changed_at >= issued_at;
    end
    set_beam_enable(0);
    if (!(measured[0] && measured[1] && measured[2]) || beam_enable != 0) begin
      fail(BENCH, "bench: BEAM_EN write latency not measured at every phase of hclk");
    end
    note($sformatf("BEAM_EN writes reach the core %0d, %0d and %0d cycles after they start, by the start cycle modulo 3",
                   write_latency[0], write_latency[1], write_latency[2]));
  endtask

  task automatic configure_beam(int m, logic [31:0] config_word, longint r_trs, longint r_ssb);
    correction[m] = draw.range(1200, 2000);
    first_reference[m] = r_trs;
    ssb_written[m] = 32'(r_ssb);
    for (int i = 0; i < 8; i++) begin
      write_reg(LOOP_BASE + 64 * m + 4 * i, i == 3 ? 32'(correction[m] * 65536) : 32'd0);
    end
    write_reg(BEAM_CFG_BASE + 64 * m, config_word);
    write_reg(BEAM_CFG_BASE + 64 * m + 4, 32'(r_trs));
    write_reg(BEAM_CFG_BASE + 64 * m + 8, 32'(r_ssb));
  endtask

  task automatic enable_beams(longint w0);
    longint issued_at;
    longint now;
    set_beam_enable(16'((32'd1 << beams) - 1));
    read_time(now);
    if (now > w0 - DISABLE_LEAD - 2) begin
      fail(BENCH, $sformatf("bench: beams enabled by core time %0d, too late for their first window at %0d", now, w0));
    end
  endtask

  // one coasting burst each: TAU0 as written, burst count 1, R_TRS one period on
  task automatic check_first_bursts(longint w0);
    logic [31:0] data;
    wait_core(w0 + BEAM_SPACING * (beams - 1) + UPDATE_DONE);
    for (int m = 0; m < beams; m++) begin
      read_reg(LOOP_BASE + 64 * m + 12, data);
      expect_equal(BENCH, $sformatf("TAU0 of beam %0d after its first burst", m), 32'(correction[m] * 65536), data);
      read_reg(LOOP_BASE + 64 * m + 28, data);
      expect_equal(BENCH, $sformatf("burst count of beam %0d after its first burst", m), 8'd1, data[23:16]);
      read_reg(BEAM_CFG_BASE + 64 * m + 4, data);
      expect_equal(BENCH, $sformatf("R_TRS of beam %0d after its first burst", m), 32'(first_reference[m] + P_TRS_DISABLE),
                   data);
    end
  endtask

  // Each reference is read a few periods after the last clear and again once every window would have been due; a
  // beam that failed the first read is not counted again.
  task automatic check_references(string round, item_e trs_item[16], item_e ssb_item[16], logic [31:0] trs_expected[16],
                                  logic [31:0] counts_before, longint first_read, longint second_read);
    logic [31:0] data;
    bit moved[16][2];
    bit counts_moved;
    int failed_before;
    for (int pass = 0; pass < 2; pass++) begin
      wait_core(pass == 0 ? first_read : second_read);
      for (int m = 0; m < beams; m++) begin
        for (int r = 0; r < 2; r++) begin
          read_reg(BEAM_CFG_BASE + 64 * m + 4 + 4 * r, data);
          if (!moved[m][r]) begin
            failed_before = failures[r == 0 ? trs_item[m] : ssb_item[m]];
            expect_equal(r == 0 ? trs_item[m] : ssb_item[m],
                         $sformatf("%s: %s of beam %0d %0s", round, r == 0 ? "R_TRS" : "R_SSB", m,
                                   pass == 0 ? "a few periods after the clears" : "once its windows were due"),
                         r == 0 ? trs_expected[m] : ssb_written[m], data);
            moved[m][r] = failures[r == 0 ? trs_item[m] : ssb_item[m]] != failed_before;
          end
        end
      end
      read_reg(REG_SCHED_COUNTS, data);
      if (!counts_moved) begin
        failed_before = failures[CLEAR_COUNTS];
        expect_equal(CLEAR_COUNTS, $sformatf("%s: SCHED_COUNTS %0s", round,
                                             pass == 0 ? "a few periods after the clears" : "once the windows were due"),
                     counts_before, data);
        counts_moved = failures[CLEAR_COUNTS] != failed_before;
      end
      note($sformatf("%s: SCHED_COUNTS %0d skipped, %0d refused %0s, from %0d and %0d before the clears", round,
                     data[31:16], data[15:0], pass == 0 ? "a few periods after the clears" : "once the windows were due",
                     counts_before[31:16], counts_before[15:0]));
    end
  endtask

  // First round: every clear between the last beam's R_TRS + 10 and 200 periods before the first window is due.
  task automatic disable_idle_round();
    longint now;
    longint w0;
    longint low;
    longint high;
    longint bin;
    longint landed_time;
    longint last_due;
    int landed_cycle;
    int order[16];
    int swap;
    int first_before;
    int turn_before;
    logic [31:0] counts_before;
    logic [31:0] trs_expected[16];
    item_e trs_item[16];
    item_e ssb_item[16];

    read_time(now);
    w0 = now + 400;
    for (int m = 0; m < beams; m++) begin
      configure_beam(m, 32'h10, w0 + BEAM_SPACING * m, w0 + P_SSB_DISABLE + m);
    end
    enable_beams(w0);
    check_first_bursts(w0);
    read_reg(REG_SCHED_COUNTS, counts_before);

    low = w0 + BEAM_SPACING * (beams - 1) + P_TRS_DISABLE + 10;
    high = NEVER;
    last_due = 0;
    for (int m = 0; m < beams; m++) begin
      longint due;
      due = first_reference[m] + P_TRS_DISABLE + correction[m] - DISABLE_LEAD;
      high = due - 200 < high ? due - 200 : high;
      last_due = due > last_due ? due : last_due;
      order[m] = m;
      trs_expected[m] = 32'(first_reference[m] + P_TRS_DISABLE);
      trs_item[m] = CLEAR_IDLE_TRS;
      ssb_item[m] = CLEAR_IDLE_SSB;
    end
    for (int m = beams - 1; m > 0; m--) begin
      int k;
      k = draw.range(0, m);
      swap = order[m];
      order[m] = order[k];
      order[k] = swap;
    end

    // three clears in four aimed at cycles 0 to 2, one bin of the span each
    bin = (high - low) / beams;
    first_before = landed_first;
    turn_before = landed_before_turn;
    for (int n = 0; n < beams; n++) begin
      longint t;
      int cycle;
      t = low + n * bin + draw.range(0, int'(bin) - 4);
      cycle = n % 4 == 3 ? draw.range(FIRST_CYCLES, 17) : draw.range(0, FIRST_CYCLES - 1);
      clear_at(order[n], t, cycle, landed_time, landed_cycle);
      if (landed_time < low || landed_time > high) begin
        fail(BENCH, $sformatf("bench: clear of beam %0d landed at %0d, outside %0d to %0d", order[n], landed_time, low,
                              high));
      end
      note($sformatf("idle clears: beam %0d cleared at cycle %0d (aimed at %0d) of period %0d, %0d periods before its window is due",
                     order[n], landed_cycle, cycle, landed_time,
                     first_reference[order[n]] + P_TRS_DISABLE + correction[order[n]] - DISABLE_LEAD - landed_time));
    end
    note($sformatf("idle clears: %0d of %0d landed in cycles 0 to %0d of their period, %0d in a cycle below the beam's number",
                   landed_first - first_before, beams, FIRST_CYCLES - 1, landed_before_turn - turn_before));
    check_references("idle clears", trs_item, ssb_item, trs_expected, counts_before, landed_time + 5, last_due + 20);
  endtask

  // Second round: even beams cleared in the LEAD periods before R_TRS, odd beams, with SSB_EN, in those before R_SSB,
  // which is SSB_AHEAD periods before R_TRS. Every odd window ends before the first even one.
  task automatic disable_lead_round();
    longint now;
    longint w0;
    longint landed_time;
    longint last_due;
    longint last_landed;
    int landed_cycle;
    int first_before;
    int turn_before;
    logic [31:0] counts_before;
    logic [31:0] trs_expected[16];
    item_e trs_item[16];
    item_e ssb_item[16];

    read_time(now);
    w0 = now + 400;
    for (int m = 0; m < beams; m++) begin
      if (m % 2 == 1) begin
        configure_beam(m, 32'h18, w0 + BEAM_SPACING * m, w0 + BEAM_SPACING * m + P_TRS_DISABLE - SSB_AHEAD);
      end else begin
        configure_beam(m, 32'h10, w0 + BEAM_SPACING * m, w0 + P_SSB_DISABLE + m);
      end
    end
    enable_beams(w0);
    check_first_bursts(w0);
    read_reg(REG_SCHED_COUNTS, counts_before);

    last_due = 0;
    for (int m = 0; m < beams; m++) begin
      longint due;
      due = first_reference[m] + P_TRS_DISABLE + correction[m] - DISABLE_LEAD;
      last_due = due > last_due ? due : last_due;
      trs_expected[m] = 32'(first_reference[m] + P_TRS_DISABLE);
      trs_item[m] = m % 2 == 1 ? CLEAR_IDLE_TRS : CLEAR_LEAD_TRS;
      ssb_item[m] = m % 2 == 1 ? CLEAR_LEAD_SSB : CLEAR_IDLE_SSB;
    end

    first_before = landed_first;
    turn_before = landed_before_turn;
    for (int n = 0; n < beams; n++) begin
      int m;
      longint reference;
      longint t;
      int cycle;
      m = n < beams / 2 ? 2 * n + 1 : 2 * (n - beams / 2);
      reference = m % 2 == 1 ? longint'(ssb_written[m]) : first_reference[m] + P_TRS_DISABLE;
      t = reference - draw.range(5, DISABLE_LEAD);
      cycle = n % 4 == 3 ? draw.range(FIRST_CYCLES, 17) : draw.range(0, FIRST_CYCLES - 1);
      clear_at(m, t, cycle, landed_time, landed_cycle);
      if (landed_time < reference - DISABLE_LEAD || landed_time >= reference) begin
        fail(BENCH, $sformatf("bench: clear of beam %0d landed at %0d, not within LEAD before %0d", m, landed_time,
                              reference));
      end
      note($sformatf("LEAD clears: beam %0d cleared at cycle %0d (aimed at %0d) of period %0d, %0d periods before its %s", m,
                     landed_cycle, cycle, landed_time, reference - landed_time, m % 2 == 1 ? "R_SSB" : "R_TRS"));
      last_landed = landed_time;
    end
    note($sformatf("LEAD clears: %0d of %0d landed in cycles 0 to %0d of their period, %0d in a cycle below the beam's number",
                   landed_first - first_before, beams, FIRST_CYCLES - 1, landed_before_turn - turn_before));
    check_references("LEAD clears", trs_item, ssb_item, trs_expected, counts_before, last_landed + 5, last_due + 20);
  endtask

  // windows of a tracking beam: the first at R_TRS with no correction, then one every P_TRS with it
  function automatic longint due_at(int m, int j);
    return first_reference[m] + longint'(j) * P_TRS_DISABLE + (j == 0 ? 0 : correction[m]) - DISABLE_LEAD;
  endfunction

  // Third round: the beams track, and each is cleared once at a random time at least 4 periods from any of its
  // windows, except four beams cleared in a period in which both their TRS and their only SSB window fall due, whose
  // R_TRS and R_SSB are written at once after the clear.
  task automatic disable_tracking_round();
    longint now;
    longint w0;
    longint at[16];
    longint landed_time;
    longint last_due;
    longint next_due;
    longint expected;
    int landed_cycle;
    int cycle_of[16];
    int host_window[16];
    int order[16];
    int swap;
    int first_before;
    int turn_before;
    int same_period;
    int ambiguous;
    logic [31:0] counts_before;
    logic [31:0] data;
    logic [31:0] written[16][2];
    bit host_beam[16];
    bit accept_next[16];
    bit placed;

    read_time(now);
    w0 = now + 400;
    for (int m = 0; m < beams; m++) begin
      host_beam[m] = 0;
      host_window[m] = 0;
    end
    for (int n = 0; n < HOST_WRITE_BEAMS; n++) begin
      int m;
      m = draw.range(0, beams - 1);
      while (host_beam[m]) begin
        m = (m + 1) % beams;
      end
      host_beam[m] = 1;
      host_window[m] = draw.range(1, 2);
    end
    for (int m = 0; m < beams; m++) begin
      if (host_beam[m]) begin
        configure_beam(m, 32'h18, w0 + BEAM_SPACING * m, w0 + BEAM_SPACING * m + host_window[m] * P_TRS_DISABLE);
      end else begin
        configure_beam(m, 32'h10, w0 + BEAM_SPACING * m, w0 + P_SSB_DISABLE + m);
      end
    end
    enable_beams(w0);
    read_reg(REG_SCHED_COUNTS, counts_before);

    // clear times, kept 8 periods apart
    for (int m = 0; m < beams; m++) begin
      if (host_beam[m]) begin
        at[m] = due_at(m, host_window[m]);
        cycle_of[m] = 2;
      end
    end
    for (int m = 0; m < beams; m++) begin
      if (host_beam[m]) begin
        continue;
      end
      placed = 0;
      for (int attempt = 0; attempt < 1000 && !placed; attempt++) begin
        at[m] = w0 - 60 + draw.range(0, 5 * P_TRS_DISABLE / 2);
        placed = 1;
        for (int j = 0; j < 4; j++) begin
          placed &= at[m] - due_at(m, j) > 3 || due_at(m, j) - at[m] > 3;
        end
        for (int k = 0; k < beams; k++) begin
          if (k != m && (host_beam[k] || k < m)) begin
            placed &= at[m] - at[k] >= 8 || at[k] - at[m] >= 8;
          end
        end
      end
      if (!placed) begin
        fail(BENCH, $sformatf("bench: no clear time found for beam %0d", m));
      end
      cycle_of[m] = m % 2 == 0 ? draw.range(0, FIRST_CYCLES - 1) : draw.range(0, 17);
    end
    for (int m = 0; m < beams; m++) begin
      order[m] = m;
    end
    for (int n = 1; n < beams; n++) begin
      for (int k = n; k > 0 && at[order[k]] < at[order[k - 1]]; k--) begin
        swap = order[k];
        order[k] = order[k - 1];
        order[k - 1] = swap;
      end
    end
    for (int n = 1; n < beams; n++) begin
      if (at[order[n]] - at[order[n - 1]] < 8) begin
        fail(BENCH, $sformatf("bench: clears of beams %0d and %0d fall %0d periods apart", order[n - 1], order[n],
                              at[order[n]] - at[order[n - 1]]));
      end
    end

    first_before = landed_first;
    turn_before = landed_before_turn;
    same_period = 0;
    ambiguous = 0;
    last_due = 0;
    for (int n = 0; n < beams; n++) begin
      int m;
      int opened;
      m = order[n];
      clear_at(m, at[m], cycle_of[m], landed_time, landed_cycle);
      if (host_beam[m]) begin
        longint cleared_at;
        cleared_at = enable_changed_at;
        written[m][0] = 32'(landed_time + 3 * P_TRS_DISABLE + m);
        written[m][1] = 32'(landed_time + 3 * P_TRS_DISABLE + 1000 + m);
        write_reg(BEAM_CFG_BASE + 64 * m + 4, written[m][0]);
        if (request_address == BEAM_CFG_BASE + 64 * m + 4 && request_time == landed_time) begin
          same_period++;
        end
        note($sformatf("host writes: beam %0d cleared at cycle %0d (aimed at %0d) of period %0d, in which window %0d is due; R_TRS written %0d cycles later, in period %0d",
                       m, landed_cycle, cycle_of[m], landed_time, host_window[m], request_at - cleared_at, request_time));
        write_reg(BEAM_CFG_BASE + 64 * m + 8, written[m][1]);
        if (landed_time != at[m]) begin
          fail(BENCH, $sformatf("bench: clear of beam %0d landed in period %0d, not in %0d where its windows are due", m,
                                landed_time, at[m]));
        end
        next_due = due_at(m, host_window[m] + 1);
      end else begin
        opened = 0;
        accept_next[m] = 0;
        for (int j = 0; j < 4; j++) begin
          opened += due_at(m, j) < landed_time;
          accept_next[m] |= due_at(m, j) == landed_time;
        end
        ambiguous += accept_next[m];
        written[m][0] = 32'(first_reference[m] + opened * P_TRS_DISABLE);
        written[m][1] = ssb_written[m];
        next_due = due_at(m, opened + 1);
        note($sformatf("tracking clears: beam %0d cleared at cycle %0d (aimed at %0d) of period %0d after %0d windows; the next was due at %0d",
                       m, landed_cycle, cycle_of[m], landed_time, opened, due_at(m, opened)));
      end
      last_due = next_due > last_due ? next_due : last_due;
    end
    note($sformatf("tracking clears: %0d of %0d landed in cycles 0 to %0d of their period, %0d in a cycle below the beam's number, %0d in a period with a window due",
                   landed_first - first_before, beams, FIRST_CYCLES - 1, landed_before_turn - turn_before,
                   ambiguous + HOST_WRITE_BEAMS));
    note($sformatf("host writes: %0d of %0d R_TRS writes reached the scheduler in the period of their clear", same_period,
                   HOST_WRITE_BEAMS));

    wait_core(last_due + 20);
    for (int m = 0; m < beams; m++) begin
      for (int r = 0; r < 2; r++) begin
        read_reg(BEAM_CFG_BASE + 64 * m + 4 + 4 * r, data);
        expected = written[m][r];
        if (r == 0 && !host_beam[m] && accept_next[m] && data == 32'(expected + P_TRS_DISABLE)) begin
          expected = data;
        end
        expect_equal(host_beam[m] ? CLEAR_REWRITE : CLEAR_TRACKING,
                     $sformatf("tracking clears: %s of beam %0d", r == 0 ? "R_TRS" : "R_SSB", m), expected, data);
      end
    end
    read_reg(REG_SCHED_COUNTS, data);
    expect_equal(CLEAR_COUNTS, "tracking clears: SCHED_COUNTS once every window was due", counts_before, data);
    note($sformatf("tracking clears: SCHED_COUNTS %0d skipped, %0d refused, from %0d and %0d before the clears",
                   data[31:16], data[15:0], counts_before[31:16], counts_before[15:0]));
  endtask

  task automatic run_disable();
    power_on();
    sync_lanes();
    draw = new(2812);
    beams = corr_lanes < 16 ? corr_lanes : 16;
    write_trs_offsets(MINIMAL_OFFSETS);
    write_reg(REG_LEAD, DISABLE_LEAD);
    write_reg(REG_P_TRS, P_TRS_DISABLE);
    write_reg(REG_P_SSB, P_SSB_DISABLE);
    write_reg(REG_LOCK_MIN, 32'hFFFF);
    measure_write_latency();
    for (int m = 0; m < beams; m++) begin
      beam_signal b;
      b = stim.add_beam(m);
      write_trs_replica(b);
    end
    disable_idle_round();
    disable_lead_round();
    disable_tracking_round();
    note($sformatf("%0d clears, %0d in cycles 0 to %0d of their period, %0d in a cycle below the beam's number; write latency %0d, %0d and %0d cycles",
                   clears, landed_first, FIRST_CYCLES - 1, landed_before_turn, write_latency[0], write_latency[1],
                   write_latency[2]));
  endtask

  // WATCHDOG
  initial begin
    #(2000.0 * 1000.0);
    $display("FAIL: watchdog, run %s still going after 2000 us", test_name);
    $display("BEAM REPAIRS FAIL");
    $fatal(1, "beam repairs bench stopped by its watchdog");
  end

  // RUN SELECTION
  initial begin
    int total;
    void'($value$plusargs("test=%s", test_name));
    stim = new(9100 + test_name.len());
    case (test_name)
      "dll": run_dll();
      "reenable": run_reenable();
      "lead": run_lead();
      "disable": run_disable();
      default: fail(BENCH, $sformatf("unknown test %s", test_name));
    endcase
    if (ahb.protocol_errors != 0) begin
      fail(BENCH, $sformatf("%0d ERROR responses were not two cycles long", ahb.protocol_errors));
    end
    $display("NOTE run %s: %0d checks, %0d AHB accesses", test_name, checks, ahb.accesses);
    total = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (failures[item] != 0) begin
        $display("FAIL: %0d %s", failures[item], item_text(item_e'(item)));
      end
      total += failures[item];
    end
    if (total != 0 || checks == 0) begin
      $display("BEAM REPAIRS FAIL");
      $fatal(1, "beam repairs bench failed");
    end
    $display("BEAM REPAIRS PASS");
    $finish;
  end

endmodule
