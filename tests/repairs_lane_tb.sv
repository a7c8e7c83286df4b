`timescale 1ns / 1ps
module repairs_lane_tb;
  import ranging_tb_pkg::*;

  localparam real SAMPLE_NS = 16.276;        // 20 core cycles
  localparam real LANE_CYCLE_NS = 4.069;
  localparam int  SAMPLE_GRID = 40;          // grid steps a sample, five a unit interval
  localparam int  JOIN_PERIODS = 8;          // periods after a sync sample in which a joining lane may still be zero
  localparam int  CORE_WIDTHS = 5;
  localparam real CORE_WIDTH_NS [CORE_WIDTHS] = '{0.3, 0.6, 1.0, 2.0, 4.0};
  localparam int  CORE_PHASES = 12;          // random phases of each width, no sync sample sent
  localparam int  CORE_AFTER_SYNC = 4;       // pulses of each width just after a sync sample
  localparam int  LANE_STEPS = 48;
  localparam int  LANE_WIDTHS = 4;           // longer lane pulses, at every fourth step
  localparam real LANE_WIDTH_NS [LANE_WIDTHS] = '{0.6, 1.0, 2.0, 4.0};
  localparam int  CORE_READ_CYCLES = 400;
  localparam int  LANE_READ_CYCLES = 300;

  // CLOCKS
  // The lane stop run puts hclk and the lanes on the grid of clk_core half periods; the FIFO reset run keeps
  // hclk at its own 2.5 ns and free-running lane clocks, so that its pulses fall at every phase of each clock.
  string test_name = "lanestop";
  real grid_ns;
  bit on_grid;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    real hclk_half_ns;
    void'($value$plusargs("test=%s", test_name));
    grid_ns = real'($rtoi(0.8138 * 500.0 + 0.5)) / 1000.0;
    on_grid = test_name == "lanestop";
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
  logic        rx0_source_rst_n;
  logic        rx1_clk;
  logic [2:0]  rx1_data;
  logic        rx1_frame;
  logic        rx1_source_rst_n;
  logic [1:0]  lane_pulse_n = 2'b11;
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
    .rx0_rst_n(rx0_source_rst_n & lane_pulse_n[0]),
    .rx1_clk(rx1_clk),
    .rx1_data(rx1_data),
    .rx1_frame(rx1_frame),
    .rx1_rst_n(rx1_source_rst_n & lane_pulse_n[1]),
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
    .rx_rst_n(rx0_source_rst_n)
  );

  lane_source #(.LANE(1)) lane1 (
    .rx_clk(rx1_clk),
    .rx_data(rx1_data),
    .rx_frame(rx1_frame),
    .rx_rst_n(rx1_source_rst_n)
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
    BUS,
    STOPPED_NONZERO,
    SAMPLE_WRONG,
    SAMPLE_ZERO,
    NOT_LIVE_NONZERO,
    PERIOD_ORDER,
    SYNC_TIME_PAIR,
    LANE_REGISTERS,
    NOT_LIVE,
    OTHER_LOST,
    OTHER_COUNTS,
    CORE_LOST,
    LANE_LOST,
    EARLY_SYNC,
    STALE_SYNC,
    ITEMS
  } item_t;

  int failures [ITEMS];
  int checks = 0;

  function automatic string item_text(item_t item);
    case (item)
      BUS:              return "AHB accesses not ended with OKAY";
      STOPPED_NONZERO:  return "periods of a stopped or reset lane that were not zero before its next sync sample";
      SAMPLE_WRONG:     return "periods whose sample is not that of the ADC instant of their core time";
      SAMPLE_ZERO:      return "periods in which a lane gave zero where its sample was due";
      NOT_LIVE_NONZERO: return "periods in which a lane that was not live gave a sample";
      PERIOD_ORDER:     return "periods out of sequence in the broadcast";
      SYNC_TIME_PAIR:   return "sync samples at which LANE0_SYNC_TIME and LANE1_SYNC_TIME differ";
      LANE_REGISTERS:   return "lane offsets, sync timestamps or sync times off the samples sent";
      NOT_LIVE:         return "lanes not live after a sync sample";
      OTHER_LOST:       return "readings of the other lane's samples lost or late periods above 0";
      OTHER_COUNTS:     return "readings of the other lane's missing or dropped counts that changed";
      CORE_LOST:        return "LANEn_ERRORS readings after a core reset pulse with samples lost";
      LANE_LOST:        return "LANEn_ERRORS readings after a lane reset pulse with samples lost";
      EARLY_SYNC:       return "lanes synchronized after a reset before their next sync sample";
      default:          return "lanes that learned after a reset from a sync sample written before it";
    endcase
  endfunction

  function automatic void fail(item_t item, string text);
    if (failures[item] < 3) begin
      $display("FAIL: %s at %0.3f ns", text, $realtime);
    end
    failures[item]++;
  endfunction

  function automatic bit expect_equal(item_t item, string what, logic [31:0] expected, logic [31:0] got);
    checks++;
    if (got !== expected) begin
      fail(item, $sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, got));
      return 0;
    end
    return 1;
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  // AHB ACCESS
  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    outcome_e outcome;
    ahb.transfer(address, 0, 0, 2'b10, 3'd2, 0, data, outcome);
    if (outcome != AHB_OKAY) begin
      fail(BUS, $sformatf("read of 0x%04h ended with %s", address, outcome.name()));
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    outcome_e outcome;
    logic [31:0] unused;
    ahb.transfer(address, 1, data, 2'b10, 3'd2, 0, unused, outcome);
    if (outcome != AHB_OKAY) begin
      fail(BUS, $sformatf("write of 0x%04h ended with %s", address, outcome.name()));
    end
  endtask

  // LANE INDEXES
  // Instant k of lane n has count k - k_first[n] - skipped[n], skipped being the instants not sent while its
  // clock was stopped.
  longint skipped[2] = '{0, 0};

  function automatic longint lane_index(int lane);
    return lane == 0 ? lane0.sample_index : lane1.sample_index;
  endfunction

  function automatic longint newest_index();
    return lane0.sample_index > lane1.sample_index ? lane0.sample_index : lane1.sample_index;
  endfunction

  function automatic longint oldest_index();
    return lane0.sample_index < lane1.sample_index ? lane0.sample_index : lane1.sample_index;
  endfunction

  task automatic wait_index(int lane, longint k);
    if (lane == 0) begin
      wait (lane0.sample_index >= k);
    end else begin
      wait (lane1.sample_index >= k);
    end
  endtask

  task automatic wait_both(longint k);
    wait_index(0, k);
    wait_index(1, k);
  endtask

  function automatic longint count_of(int lane, longint k);
    return k - stim.k_first[lane] - skipped[lane];
  endfunction

  // Sync samples at sync_phase + n * spacing from the last one sent on both lanes; the design does not depend on
  // their spacing, so short radio frames keep the runs short.
  function automatic void set_frame(longint spacing);
    longint last;
    last = stim.next_sync(oldest_index() + 1) - stim.sync_spacing;
    stim.sync_phase = last;
    stim.sync_spacing = spacing;
  endfunction

  // BROADCAST LOG
  // Every period's broadcast (time, live flags, requantized samples of both antennas) is logged, and judged
  // later, once the bench knows the map from ADC instant to core time that the lanes' sync samples set.
  typedef struct {
    longint      t;
    logic [1:0]  live;
    logic [31:0] sample;
  } period_t;

  typedef enum int {
    MUST_ZERO,
    ZERO_OR_DUE,
    UNCHECKED
  } window_kind_t;

  typedef struct {
    int           lane;
    longint       from_t;
    longint       to_t;
    window_kind_t kind;
  } window_t;

  period_t periods[$];
  window_t windows[$];
  longint  last_t = -1;

  always @(negedge clk_core) begin
    if (dut.u_front_end.bc_strobe === 1'b1) begin
      periods.push_back('{longint'(dut.u_front_end.bc_time), dut.u_front_end.bc_live, dut.u_front_end.bc_sample});
    end
  end

  function automatic void add_window(int lane, longint from_t, longint to_t, window_kind_t kind);
    windows.push_back('{lane, from_t, to_t, kind});
  endfunction

  function automatic bit window_of(int lane, longint t, output window_kind_t kind);
    for (int n = windows.size() - 1; n >= 0; n--) begin
      if (windows[n].lane == lane && t >= windows[n].from_t && t < windows[n].to_t) begin
        kind = windows[n].kind;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [7:0] requantized(logic [11:0] x);
    if ($signed(x) > 127) begin
      return 8'sd127;
    end
    if ($signed(x) < -128) begin
      return 8'h80;
    end
    return x[7:0];
  endfunction

  // sample of lane a due in period t, REQ_SHIFT 0
  function automatic logic [15:0] due_sample(int lane, longint t);
    longint k;
    k = t - stim.t_ref + stim.k_ref;
    if (!stim.mapped || k < 0 || k >= stim.sent_count[lane]) begin
      return 16'hxxxx;
    end
    return {requantized(stim.sent_i[lane][k % RING]), requantized(stim.sent_q[lane][k % RING])};
  endfunction

  function automatic void judge_periods();
    period_t p;
    window_kind_t kind;
    logic [15:0] got;
    logic [15:0] due;
    while (periods.size() > 0) begin
      p = periods.pop_front();
      checks++;
      if (last_t >= 0 && p.t != last_t + 1 && p.t != 1) begin
        fail(PERIOD_ORDER, $sformatf("period %0d after period %0d", p.t, last_t));
      end
      last_t = p.t;
      for (int lane = 0; lane < 2; lane++) begin
        got = lane == 0 ? p.sample[31:16] : p.sample[15:0];
        if (!p.live[lane] && got !== 16'h0000) begin
          fail(NOT_LIVE_NONZERO, $sformatf("period %0d: lane %0d not live gives 0x%04h", p.t, lane, got));
        end
        if (!window_of(lane, p.t, kind)) begin
          due = due_sample(lane, p.t);
          if (got === due) begin
            continue;
          end
          if (got === 16'h0000) begin
            fail(SAMPLE_ZERO, $sformatf("period %0d: lane %0d gives zero, sample 0x%04h due", p.t, lane, due));
          end else begin
            fail(SAMPLE_WRONG, $sformatf("period %0d: lane %0d gives 0x%04h, sample 0x%04h due", p.t, lane, got, due));
          end
        end else if (kind == MUST_ZERO && got !== 16'h0000) begin
          fail(STOPPED_NONZERO, $sformatf("period %0d: lane %0d gives 0x%04h before its next sync sample", p.t, lane,
                                          got));
        end else if (kind == ZERO_OR_DUE && got !== 16'h0000 && got !== due_sample(lane, p.t)) begin
          fail(SAMPLE_WRONG, $sformatf("period %0d: lane %0d gives 0x%04h, sample 0x%04h due", p.t, lane, got,
                                       due_sample(lane, p.t)));
        end
      end
    end
  endfunction

  // RESETS
  task automatic power_on();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #30;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (40) @(negedge hclk);
    wait (lane0.running && lane1.running);
    lane0.release_reset();
    lane1.release_reset();
  endtask

  // SYNCHRONIZATION
  // Both lanes unsynchronized take the sync sample at instant k, which sets the map from ADC instant to core time.
  task automatic first_sync(longint k, string when);
    logic [31:0] status;
    logic [31:0] sync_ts[2];
    logic [31:0] sync_time[2];
    logic [31:0] offset[2];
    wait_both(k + 10);
    status = 0;
    while (status[11:8] != 4'hF && oldest_index() < k + 40) begin
      read_reg(REG_STATUS, status);
    end
    if (status[11:8] != 4'hF) begin
      fail(NOT_LIVE, $sformatf("lanes not live after the sync sample at instant %0d %s: STATUS 0x%08h", k, when,
                               status));
    end
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_SYNC_TS + 4 * lane, sync_ts[lane]);
      read_reg(REG_LANE_SYNC_TIME + 4 * lane, sync_time[lane]);
      read_reg(REG_LANE_OFFSET + 4 * lane, offset[lane]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      void'(expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_SYNC_TS at instant %0d %s", lane, k, when),
                         32'(count_of(lane, k)), sync_ts[lane]));
      void'(expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_OFFSET %s", lane, when),
                         sync_ts[lane] - sync_time[lane], offset[lane]));
    end
    void'(expect_equal(SYNC_TIME_PAIR, $sformatf("LANE1_SYNC_TIME against LANE0_SYNC_TIME at instant %0d %s", k, when),
                       sync_time[0], sync_time[1]));
    stim.set_mapping(k, sync_time[0]);
    windows.delete();
    add_window(0, 0, sync_time[0], UNCHECKED);
    add_window(1, 0, sync_time[0], UNCHECKED);
    add_window(0, sync_time[0], sync_time[0] + JOIN_PERIODS, ZERO_OR_DUE);
    add_window(1, sync_time[0], sync_time[0] + JOIN_PERIODS, ZERO_OR_DUE);
    note($sformatf("lanes synchronized at instant %0d, core time %0d %s", k, sync_time[0], when));
  endtask

  // Both lanes take the sync sample at instant k on the map already set; 1 if every register agrees.
  task automatic later_sync(longint k, string when, output bit aligned);
    logic [31:0] status;
    logic [31:0] sync_ts[2];
    logic [31:0] sync_time[2];
    logic [31:0] offset[2];
    aligned = 1;
    wait_both(k + 10);
    status = 0;
    while (status[11:8] != 4'hF && oldest_index() < k + 30) begin
      read_reg(REG_STATUS, status);
    end
    if (status[11:8] != 4'hF) begin
      fail(NOT_LIVE, $sformatf("lanes not live after the sync sample at instant %0d %s: STATUS 0x%08h", k, when,
                               status));
      aligned = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_SYNC_TS + 4 * lane, sync_ts[lane]);
      read_reg(REG_LANE_SYNC_TIME + 4 * lane, sync_time[lane]);
      read_reg(REG_LANE_OFFSET + 4 * lane, offset[lane]);
    end
    aligned &= expect_equal(SYNC_TIME_PAIR, $sformatf("LANE1_SYNC_TIME against LANE0_SYNC_TIME at instant %0d %s",
                                                      k, when), sync_time[0], sync_time[1]);
    for (int lane = 0; lane < 2; lane++) begin
      aligned &= expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_SYNC_TIME at instant %0d %s", lane, k, when),
                              32'(stim.core_time(k)), sync_time[lane]);
      aligned &= expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_SYNC_TS at instant %0d %s", lane, k, when),
                              32'(count_of(lane, k)), sync_ts[lane]);
      aligned &= expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_OFFSET %s", lane, when),
                              sync_ts[lane] - sync_time[lane], offset[lane]);
    end
  endtask

  // COUNTERS OF THE OTHER LANE
  logic [31:0] base_errors[2];
  logic [31:0] base_counts[2];

  task automatic take_base(int lane, bit from_start);
    read_reg(REG_LANE_ERRORS + 4 * lane, base_errors[lane]);
    read_reg(REG_LANE_COUNTS + 4 * lane, base_counts[lane]);
    if (from_start && (base_errors[lane][31:16] != 0 || base_errors[lane][7:0] != 0)) begin
      fail(OTHER_LOST, $sformatf("LANE%0d_ERRORS reads 0x%08h at the start", lane, base_errors[lane]));
    end
  endtask

  task automatic check_other(int lane, string when);
    logic [31:0] errors;
    logic [31:0] counts;
    read_reg(REG_LANE_ERRORS + 4 * lane, errors);
    read_reg(REG_LANE_COUNTS + 4 * lane, counts);
    checks++;
    if (errors[31:16] != base_errors[lane][31:16] || errors[7:0] != base_errors[lane][7:0]) begin
      fail(OTHER_LOST, $sformatf("LANE%0d_ERRORS %s: 0x%08h, 0x%08h before (samples lost %0d, late %0d)", lane, when,
                                 errors, base_errors[lane], errors[31:16], errors[7:0]));
    end
    void'(expect_equal(OTHER_COUNTS, $sformatf("LANE%0d_COUNTS %s", lane, when), base_counts[lane], counts));
    base_errors[lane] = errors;
    base_counts[lane] = counts;
  endtask

  // RUN: LANE STOP
  // A lane's forwarded clock is held low between two samples; the ADC instants of the stop are not sent, so its
  // count falls behind them. Stops of whole sample periods plus a part of one move the lane's phase, and a phase
  // that passes a whole sample skips one instant more.
  localparam int STOP_FRAME = 64;
  localparam int BURST_FRAME = 160;
  int lane_phase[2] = '{0, 5};               // grid steps after the ADC instant at which a lane starts its sample

  task automatic stop_lane(int lane, int samples, int part, longint k);
    int skip;
    wait_index(lane, k);
    if (lane_index(lane) != k) begin
      $display("FAIL: bench: lane %0d already at instant %0d for a stop after instant %0d", lane, lane_index(lane), k);
      failures[BUS]++;
    end
    #(2.0 * grid_ns);
    skip = samples;
    lane_phase[lane] += part;
    if (lane_phase[lane] >= SAMPLE_GRID) begin
      lane_phase[lane] -= SAMPLE_GRID;
      skip++;
    end
    if (lane == 0) begin
      lane0.phase_step_ns = real'(SAMPLE_GRID * samples + part) * grid_ns;
      lane0.sample_index = k + skip;
    end else begin
      lane1.phase_step_ns = real'(SAMPLE_GRID * samples + part) * grid_ns;
      lane1.sample_index = k + skip;
    end
    skipped[lane] += skip;
  endtask

  task automatic recover(string when);
    longint k;
    periods.delete();
    last_t = -1;
    write_reg(REG_CTRL, 32'h0);
    repeat (40) @(negedge clk_core);
    write_reg(REG_CTRL, 32'h6);
    k = stim.next_sync(newest_index() + 8);
    first_sync(k, $sformatf("to recover %s", when));
    judge_periods();
  endtask

  // The stopped lane is zero from the first instant not sent until the next sync sample, and both lanes are
  // aligned there and at the sync sample after it. Instant k, the last one sent before the stop, is written into
  // the FIFO only at the second rising edge after the stop, so it may be zero.
  task automatic stop_windows(int lane, longint k, longint sync);
    add_window(lane, stim.core_time(k), stim.core_time(k + 1), ZERO_OR_DUE);
    add_window(lane, stim.core_time(k + 1), stim.core_time(sync), MUST_ZERO);
    add_window(lane, stim.core_time(sync), stim.core_time(sync) + JOIN_PERIODS, ZERO_OR_DUE);
  endtask

  task automatic check_after_stop(int lane, longint sync, string label, output longint last_sync);
    bit aligned;
    bit later_aligned;
    later_sync(sync, $sformatf("after %s", label), aligned);
    check_other(1 - lane, $sformatf("after %s", label));
    last_sync = sync + stim.sync_spacing;
    later_sync(last_sync, $sformatf("one frame after %s", label), later_aligned);
    check_other(1 - lane, $sformatf("one frame after %s", label));
    judge_periods();
    note($sformatf("%s: lane %0d %0s at the next sync sample, %0s one frame later", label, lane,
                   aligned ? "aligned" : "not aligned", later_aligned ? "aligned" : "not aligned"));
    if (!(aligned && later_aligned)) begin
      recover($sformatf("after %s", label));
      last_sync = stim.k_ref;
    end
  endtask

  // one stop after instant k, of samples periods and part grid steps
  task automatic stop_case(int lane, int samples, int part, longint k, output longint last_sync);
    longint sync;
    string label;
    label = $sformatf("a stop of lane %0d's clock for %0d sample periods and %0d/40", lane, samples, part);
    take_base(1 - lane, 0);
    stop_lane(lane, samples, part, k);
    sync = stim.next_sync(k + samples + 3);
    stop_windows(lane, k, sync);
    check_after_stop(lane, sync, label, last_sync);
  endtask

  // Pauses of 12 grid steps (4.9 ns), too short for a stop, move the lane's phase late in its sample period
  // without losing an instant; a last short pause then ends past the next instant's slot and loses it, with no
  // write gap of 30 cycles. The lane's samples go unchecked until the next sync sample, whose core time on the other
  // lane contradicts its offset. From two periods after it the lane must be zero or aligned, and aligned from its
  // following sync sample on.
  task automatic short_pause_case(int lane, longint k, output longint last_sync);
    string label;
    longint at;
    longint sync;
    bit aligned;
    bit later_aligned;
    label = $sformatf("pauses of lane %0d's clock shorter than a stop, the last of them losing one instant", lane);
    take_base(1 - lane, 0);
    at = k;
    while (lane_phase[lane] < 28) begin
      stop_lane(lane, 0, 12, at);
      at += 3;
    end
    stop_lane(lane, 0, SAMPLE_GRID + 1 - lane_phase[lane], at);
    sync = stim.next_sync(at + 4);
    add_window(lane, stim.core_time(k), stim.core_time(sync) + 2, UNCHECKED);
    add_window(lane, stim.core_time(sync) + 2, stim.core_time(sync + stim.sync_spacing) + JOIN_PERIODS, ZERO_OR_DUE);
    wait_both(sync + 10);
    check_other(1 - lane, $sformatf("at the sync sample after %s", label));
    later_sync(sync + stim.sync_spacing, $sformatf("one frame after %s", label), aligned);
    check_other(1 - lane, $sformatf("one frame after %s", label));
    last_sync = sync + 2 * stim.sync_spacing;
    later_sync(last_sync, $sformatf("two frames after %s", label), later_aligned);
    check_other(1 - lane, $sformatf("two frames after %s", label));
    judge_periods();
    note($sformatf("%s: lane %0d %0s one frame later, %0s two frames later", label, lane,
                   aligned ? "aligned" : "not aligned", later_aligned ? "aligned" : "not aligned"));
    if (!(aligned && later_aligned)) begin
      recover($sformatf("after %s", label));
      last_sync = stim.k_ref;
    end
  endtask

  task automatic run_lanestop();
    longint k;
    longint sync;
    int parts[5] = '{0, 8, 16, 24, 32};
    int leads[3] = '{24, 32, 40};
    lane0.grid_ns = grid_ns;
    lane1.grid_ns = grid_ns;
    lane0.start_ns = 20.0;
    lane1.start_ns = 20.0 + lane_phase[1] * grid_ns;
    stim.noise_sigma = 40.0;
    stim.sync_spacing = STOP_FRAME;
    stim.sync_phase = 160;
    power_on();
    write_reg(REG_CTRL, 32'h6);
    k = stim.next_sync(newest_index() + 24);
    stim.unblank(0, k + 8);
    stim.unblank(1, k + 8);
    first_sync(k, "at the start");
    take_base(0, 1);
    take_base(1, 1);
    sync = k;

    // lane 1: one stop of 1 to 5 sample periods at five phases, then 6, 7 and 9
    for (int samples = 1; samples <= 5; samples++) begin
      for (int p = 0; p < 5; p++) begin
        stop_case(1, samples, parts[p], sync + leads[(p + samples) % 3], sync);
      end
    end
    stop_case(1, 6, 7, sync + leads[0], sync);
    stop_case(1, 7, 20, sync + leads[1], sync);
    stop_case(1, 9, 0, sync + leads[1], sync);

    // lane 0, which the other lane then learns from
    for (int samples = 1; samples <= 5; samples += 2) begin
      stop_case(0, samples, 13, sync + leads[samples % 3], sync);
    end
    stop_case(0, 4, 0, sync + leads[0], sync);
    stop_case(0, 8, 30, sync + leads[0], sync);

    // an instant lost to a pause too short for a stop, on each lane
    short_pause_case(1, sync + leads[0], sync);
    short_pause_case(0, sync + leads[0], sync);

    // twelve stops of lane 1's clock for one sample period, nine instants apart, in a longer frame
    set_frame(BURST_FRAME);
    take_base(0, 0);
    k = sync + 24;
    for (int s = 0; s < 12; s++) begin
      stop_lane(1, 1, 0, k + 9 * s);
    end
    sync = stim.next_sync(k + 9 * 11 + 4);
    stop_windows(1, k, sync);
    check_after_stop(1, sync, "twelve stops of lane 1's clock for one sample period", sync);
  endtask

  // RUN: FIFO RESET
  // Core reset pulses with no sync sample sent, core reset pulses just after a sync sample, and lane reset pulses
  // just after a sync sample, each lane in turn: 0.3 ns swept over one lane clock period, then longer ones.
  localparam int CORE_FRAME = 40;
  localparam int LANE_FRAME = 32;

  task automatic core_pulse(real width_ns);
    @(negedge clk_core);
    #(stim.rng.uniform() * SAMPLE_NS);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  // CTRL = 6 by the address phase at the 5th rising hclk edge after the release, the first with a normal response
  task automatic enable_after_release(string when);
    outcome_e outcome;
    logic [31:0] unused;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    ahb.transfer(REG_CTRL, 1, 32'h6, 2'b10, 3'd2, 1, unused, outcome);
    if (outcome != AHB_OKAY) begin
      fail(BUS, $sformatf("CTRL write at the 5th hclk edge after %s ended with %s", when, outcome.name()));
      write_reg(REG_CTRL, 32'h6);
    end
  endtask

  task automatic check_core_lost(string when);
    logic [31:0] errors;
    repeat (CORE_READ_CYCLES) @(posedge clk_core);
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_ERRORS + 4 * lane, errors);
      checks++;
      if (errors[31:16] != 0) begin
        fail(CORE_LOST, $sformatf("LANE%0d_ERRORS 0x%08h %0d core cycles after %s", lane, errors, CORE_READ_CYCLES,
                                  when));
      end
    end
  endtask

  task automatic check_unsynced(logic [1:0] lanes, string when);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    checks++;
    if ((status[11:10] & lanes) != 2'b00 || (status[9:8] & lanes) != 2'b00) begin
      fail(EARLY_SYNC, $sformatf("STATUS 0x%08h %s", status, when));
    end
  endtask

  task automatic run_core_pulses();
    string when;
    add_window(0, 0, NEVER, MUST_ZERO);
    add_window(1, 0, NEVER, MUST_ZERO);
    for (int w = 0; w < CORE_WIDTHS; w++) begin
      for (int p = 0; p < CORE_PHASES; p++) begin
        when = $sformatf("a core reset pulse of %0.1f ns, no sync sample sent", CORE_WIDTH_NS[w]);
        core_pulse(CORE_WIDTH_NS[w]);
        enable_after_release(when);
        check_core_lost(when);
        check_unsynced(2'b11, $sformatf("after %s", when));
      end
    end
    judge_periods();
  endtask

  // A core reset pulse d instants after both lanes sent the sync sample at instant k; both lanes learn at the next.
  task automatic core_pulse_after_sync(real width_ns, int d, longint k);
    string when;
    longint next;
    logic [31:0] status;
    logic [31:0] sync_ts[2];
    logic [31:0] sync_time[2];
    logic [31:0] offset[2];
    when = $sformatf("a core reset pulse of %0.1f ns %0d instants after a sync sample", width_ns, d);
    wait_both(k + d);
    core_pulse(width_ns);

    // the periods before the reset on the old map, while the CTRL write goes ahead
    fork
      begin
        repeat (10) @(posedge clk_core);
        judge_periods();
        windows.delete();
        add_window(0, 0, NEVER, MUST_ZERO);
        add_window(1, 0, NEVER, MUST_ZERO);
        last_t = -1;
      end
    join_none
    enable_after_release(when);
    check_core_lost(when);
    check_unsynced(2'b11, $sformatf("after %s", when));

    next = k + CORE_FRAME;
    wait_both(next + 10);
    status = 0;
    while (status[11:8] != 4'hF && oldest_index() < next + 30) begin
      read_reg(REG_STATUS, status);
    end
    if (status[11:8] != 4'hF) begin
      fail(NOT_LIVE, $sformatf("lanes not live after the first sync sample after %s: STATUS 0x%08h", when, status));
    end
    for (int lane = 0; lane < 2; lane++) begin
      read_reg(REG_LANE_SYNC_TS + 4 * lane, sync_ts[lane]);
      read_reg(REG_LANE_SYNC_TIME + 4 * lane, sync_time[lane]);
      read_reg(REG_LANE_OFFSET + 4 * lane, offset[lane]);
    end
    for (int lane = 0; lane < 2; lane++) begin
      checks++;
      if (sync_ts[lane] != 32'(count_of(lane, next))) begin
        fail(item_t'(sync_ts[lane] == 32'(count_of(lane, k)) ? STALE_SYNC : LANE_REGISTERS),
             $sformatf("LANE%0d_SYNC_TS after %s: %0d, the next sync sample has count %0d and the one before %0d",
                       lane, when, sync_ts[lane], count_of(lane, next), count_of(lane, k)));
      end
      void'(expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_OFFSET after %s", lane, when),
                         sync_ts[lane] - sync_time[lane], offset[lane]));
    end
    void'(expect_equal(SYNC_TIME_PAIR, $sformatf("LANE1_SYNC_TIME against LANE0_SYNC_TIME after %s", when),
                       sync_time[0], sync_time[1]));
    stim.set_mapping(next, sync_time[0]);
    windows.delete();
    add_window(0, 0, sync_time[0], MUST_ZERO);
    add_window(1, 0, sync_time[0], MUST_ZERO);
    add_window(0, sync_time[0], sync_time[0] + JOIN_PERIODS, ZERO_OR_DUE);
    add_window(1, sync_time[0], sync_time[0] + JOIN_PERIODS, ZERO_OR_DUE);
    judge_periods();
  endtask

  // A 0.3 ns pulse on one lane's reset, its fall step/48 of a lane clock period after a rising edge, d instants
  // after the sync sample at instant k; the lane learns again at the next.
  task automatic lane_pulse_after_sync(int lane, real width_ns, int step, int d, longint k);
    string when;
    longint next;
    longint pulsed;
    logic [31:0] errors;
    logic [31:0] status;
    logic [31:0] sync_ts;
    logic [31:0] sync_time;
    logic [31:0] offset;
    when = $sformatf("a %0.1f ns pulse on rx%0d_rst_n at step %0d of 48, %0d instants after a sync sample",
                     width_ns, lane, step, d);
    wait_index(lane, k + d);
    if (lane == 0) begin
      @(posedge rx0_clk);
    end else begin
      @(posedge rx1_clk);
    end
    #(real'(step) * LANE_CYCLE_NS / real'(LANE_STEPS));
    pulsed = lane_index(lane);
    lane_pulse_n[lane] = 1'b0;
    #(width_ns);
    lane_pulse_n[lane] = 1'b1;
    next = k + LANE_FRAME;
    add_window(lane, stim.core_time(pulsed) - 3, stim.core_time(pulsed) + 1, ZERO_OR_DUE);
    add_window(lane, stim.core_time(pulsed) + 1, stim.core_time(next), MUST_ZERO);
    add_window(lane, stim.core_time(next), stim.core_time(next) + JOIN_PERIODS, ZERO_OR_DUE);

    repeat (LANE_READ_CYCLES) @(posedge clk_core);
    read_reg(REG_LANE_ERRORS + 4 * lane, errors);
    checks++;
    if (errors[31:16] != 0) begin
      fail(LANE_LOST, $sformatf("LANE%0d_ERRORS 0x%08h %0d core cycles after %s", lane, errors, LANE_READ_CYCLES,
                                when));
    end
    check_unsynced(2'(1 << lane), $sformatf("after %s", when));

    wait_index(lane, next + 10);
    status = 0;
    while (status[11:8] != 4'hF && lane_index(lane) < next + 30) begin
      read_reg(REG_STATUS, status);
    end
    if (status[11:8] != 4'hF) begin
      fail(NOT_LIVE, $sformatf("lanes not live after the first sync sample after %s: STATUS 0x%08h", when, status));
    end
    read_reg(REG_LANE_SYNC_TS + 4 * lane, sync_ts);
    read_reg(REG_LANE_SYNC_TIME + 4 * lane, sync_time);
    read_reg(REG_LANE_OFFSET + 4 * lane, offset);

    // The count restarts at the first frame start after the release, one to three instants after the pulse.
    checks++;
    if (sync_ts > next - pulsed - 1 || sync_ts < next - pulsed - 3) begin
      fail(item_t'(sync_ts > next - pulsed ? STALE_SYNC : LANE_REGISTERS),
           $sformatf("LANE%0d_SYNC_TS after %s: %0d, the next sync sample is %0d instants after the pulse", lane, when,
                     sync_ts, next - pulsed));
    end else begin
      stim.k_first[lane] = next - sync_ts;
    end
    void'(expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_SYNC_TIME after %s", lane, when),
                       32'(stim.core_time(next)), sync_time));
    void'(expect_equal(LANE_REGISTERS, $sformatf("LANE%0d_OFFSET after %s", lane, when), sync_ts - sync_time, offset));
    check_other(1 - lane, $sformatf("across %s", when));
    judge_periods();
  endtask

  task automatic run_fiforeset();
    longint k;
    lane1.start_ns = 23.7;
    stim.noise_sigma = 40.0;
    stim.sync_phase = NEVER;
    stim.set_mapping(0, 0);
    stim.unblank(0, 0);
    stim.unblank(1, 0);
    power_on();
    write_reg(REG_CTRL, 32'h6);
    repeat (200) @(posedge clk_core);
    run_core_pulses();

    // sync samples from here on
    stim.sync_spacing = CORE_FRAME;
    stim.sync_phase = newest_index() + 30;
    k = stim.sync_phase;
    stim.mapped = 0;
    first_sync(k, "before the core reset pulses");
    judge_periods();
    k += CORE_FRAME;
    for (int w = 0; w < CORE_WIDTHS; w++) begin
      for (int n = 0; n < CORE_AFTER_SYNC; n++) begin
        core_pulse_after_sync(CORE_WIDTH_NS[w], 1 + (w + n) % 3, k);
        k += 2 * CORE_FRAME;
      end
    end

    set_frame(LANE_FRAME);
    for (int lane = 0; lane < 2; lane++) begin
      take_base(1 - lane, 0);
      k = stim.next_sync(newest_index() + 4);
      for (int step = 0; step < LANE_STEPS; step++) begin
        lane_pulse_after_sync(lane, 0.3, step, 1 + step % 3, k);
        k += 2 * LANE_FRAME;
      end
      for (int w = 0; w < LANE_WIDTHS; w++) begin
        for (int step = w; step < LANE_STEPS; step += 4) begin
          lane_pulse_after_sync(lane, LANE_WIDTH_NS[w], step, 1 + step % 3, k);
          k += 2 * LANE_FRAME;
        end
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(1000.0 * 1000.0);
    $display("LANE REPAIRS FAIL watchdog: run %s still going after 1000 us", test_name);
    $finish;
  end

  // RUN SELECTION
  initial begin
    int total;
    void'($value$plusargs("test=%s", test_name));
    stim = new(9100 + test_name.len());
    case (test_name)
      "lanestop": run_lanestop();
      "fiforeset": run_fiforeset();
      default: begin
        $display("FAIL: unknown test %s", test_name);
        failures[BUS]++;
      end
    endcase
    judge_periods();
    if (ahb.protocol_errors != 0) begin
      fail(BUS, $sformatf("%0d ERROR responses were not two cycles long", ahb.protocol_errors));
    end
    $display("NOTE run %s: %0d checks, %0d AHB accesses, instants not sent %0d on lane 0 and %0d on lane 1", test_name,
             checks, ahb.accesses, skipped[0], skipped[1]);
    total = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (failures[item] != 0) begin
        $display("FAIL: %0d %s", failures[item], item_text(item_t'(item)));
      end
      total += failures[item];
    end
    if (total == 0 && checks > 0) begin
      $display("LANE REPAIRS PASS");
    end else begin
      $display("LANE REPAIRS FAIL");
    end
    $finish;
  end

endmodule
