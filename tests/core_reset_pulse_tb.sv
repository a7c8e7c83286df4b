// AHB accesses against short core_rst_n and hresetn pulses, to find accesses carried out after a reset.
`timescale 1ns / 1fs
module core_reset_pulse_tb;

  localparam real CORE_NS = 0.8138;
  localparam real HCLK_NS = 2.5;
  localparam real LANE_NS = 4.069;
  localparam int  WIDTHS = 17;
  localparam real WIDTH_NS [WIDTHS] = '{0.4, 0.8, 1.2, 1.6, 2.0, 2.5, 3.0, 3.5, 4.0, 4.25, 4.5, 5.0, 6.0, 6.5, 7.0, 8.0,
                                        12.0};
  localparam real EARLIEST_NS = -4.0 * HCLK_NS;  // pin fall against the address phase
  localparam real LATEST_NS = 6.0 * HCLK_NS;
  localparam real LATE_EDGE_NS = 0.25;
  localparam real STAGGER = 0.9;                 // of the pulse width, so that both pulses overlap
  localparam int  ADDRESS_EDGE = 9;              // address phase at this hclk edge of the trial
  localparam int  SETTLE_EDGES = 40;
  localparam real CLEAN_RESET_NS = 20.0;
  localparam int  CLEAN_EDGES = 30;
  localparam int  RESPONSE_CYCLES = 16;          // data phase limit, in hclk cycles
  localparam int  CUT_EDGES = 8;                 // a replica write taken this close before a core reset may be lost
  localparam int  CORE_ERROR_EDGES = 3;          // first accesses after a release, interface notes
  localparam int  HCLK_ERROR_EDGES = 2;

  localparam logic [15:0] CP_LEN = 16'h00C;
  localparam logic [31:0] CP_LEN_RESET = 32'd18;
  localparam logic [15:0] SEARCH_CTRL = 16'h060;
  localparam logic [15:0] PSS_CTRL = 16'h068;
  localparam logic [15:0] STATUS = 16'h070;
  localparam logic [15:0] MEAS_LO = 16'h0A8;
  localparam logic [15:0] MEAS_HI = 16'h0AC;
  localparam logic [15:0] DMRS_LOW = 16'h6000;   // word 0 of u_dmrs_rep_0, bits 31:0
  localparam logic [15:0] DMRS_HIGH = 16'h6004;
  localparam logic [31:0] HIGH_PATTERN = 32'h5A5A_C3C3;

  typedef enum int {
    CP_LEN_WRITE,
    MEMORY_WRITE,
    PSS_COMMAND,
    SEARCH_COMMAND,
    MEAS_READ,
    CP_LEN_READ,
    MEMORY_READ,
    TARGETS
  } target_t;

  // pin fall drawn over a wide range, just after an hclk edge, or around the acknowledge of a read
  typedef enum int {
    WIDE,
    NEAR_EDGE,
    NEAR_ACK
  } phase_t;

  typedef enum int {
    CORE_ONLY,
    HCLK_ONLY,
    BOTH_AT_ONCE,
    BOTH_STAGGERED,
    KINDS
  } kind_t;

  typedef enum int {
    PENDING,
    IN_RESET,
    EITHER,
    NORMAL_ACCESS
  } class_t;

  // synchronizers on the handshake path, by the domain that they feed
  typedef enum int {
    CORE_IN_CORE,
    HCLK_IN_CORE,
    REQUEST_IN_CORE,
    HCLK_IN_HCLK,
    CORE_IN_HCLK,
    ACK_IN_HCLK,
    SYNCS
  } sync_t;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rx0_clk = 1'b0;
  logic        rx1_clk = 1'b0;
  logic        core_rst_n = 1'b0;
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

  ranging_rx dut (
    .rx0_clk    (rx0_clk),
    .rx0_data   (3'd0),
    .rx0_frame  (1'b0),
    .rx0_rst_n  (1'b1),
    .rx1_clk    (rx1_clk),
    .rx1_data   (3'd0),
    .rx1_frame  (1'b0),
    .rx1_rst_n  (1'b1),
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

  // CLOCKS
  initial begin
    #0.31;
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.77;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #1.13;
    forever #(LANE_NS / 2.0) rx0_clk = ~rx0_clk;
  end

  initial begin
    #2.41;
    forever #(LANE_NS / 2.0) rx1_clk = ~rx1_clk;
  end

  // PROBES
  wire        request;                           // hs_req
  wire        request_synced;
  wire        acknowledge;                       // hs_ack
  wire        acknowledge_synced;
  wire        core_reset_in_core_n;
  wire        hclk_reset_in_core_n;
  wire        hclk_reset_in_hclk_n;
  wire        core_reset_in_hclk_n;
  wire [4:0]  unit_request;                      // corr, loop, sched, stream, local
  wire [15:2] host_address;
  wire        host_write;
  logic [SYNCS-1:0] late_first;

`ifdef NETLIST
  // Generated from the netlist: register bits and the first stage of each synchronizer, found by name
  `include "core_reset_probes.svh"
`else
  assign request = dut.u_ahb_slave.state[2];
  assign request_synced = dut.u_reg_bank.u_request_sync.stage2_q;
  assign acknowledge = dut.u_reg_bank.hs_ack;
  assign acknowledge_synced = dut.u_ahb_slave.u_ack_sync.stage2_q;
  assign core_reset_in_core_n = dut.u_reset_sync_core.stage2_q;
  assign hclk_reset_in_core_n = dut.u_reset_sync_h2c.retimed.stage3_q;
  assign hclk_reset_in_hclk_n = dut.u_reset_sync_hclk.stage2_q;
  assign core_reset_in_hclk_n = dut.u_reset_sync_c2h.retimed.stage3_q;
  assign unit_request = {dut.u_reg_bank.corr_host_req, dut.u_reg_bank.loop_host_req, dut.u_reg_bank.sched_host_req,
                         dut.u_reg_bank.stream_host_req, dut.u_reg_bank.local_done};
  assign host_address = dut.u_reg_bank.host_addr[15:2];
  assign host_write = dut.u_reg_bank.host_write;

  task automatic force_first_stages(input bit hclk_side, input bit core_side);
    if (core_side) begin
      force dut.u_reset_sync_core.stage1_q = late_first[CORE_IN_CORE];
      force dut.u_reset_sync_h2c.stage1_q = late_first[HCLK_IN_CORE];
      force dut.u_reg_bank.u_request_sync.stage1_q = late_first[REQUEST_IN_CORE];
    end
    if (hclk_side) begin
      force dut.u_reset_sync_hclk.stage1_q = late_first[HCLK_IN_HCLK];
      force dut.u_reset_sync_c2h.stage1_q = late_first[CORE_IN_HCLK];
      force dut.u_ahb_slave.u_ack_sync.stage1_q = late_first[ACK_IN_HCLK];
    end
  endtask
`endif

  // LATER EDGE
  // In this mode the first stage of each synchronizer is forced to what it would hold one edge of its clock later,
  // as if it had gone metastable at every change and settled to the old value. A reset synchronizer of the own
  // domain still asserts at once and releases one edge later. A partner reset synchronizer and the request and
  // acknowledge synchronizers take both changes one edge later. The first stage keeps its own clear and reset.
  logic core_handshake_n;
  logic hclk_handshake_n;
  logic core_own_first;
  logic hclk_own_first;
  logic hclk_partner_first;
  logic core_partner_first;
  logic request_first;
  logic acknowledge_first;

  assign core_handshake_n = core_reset_in_core_n & hclk_reset_in_core_n;
  assign hclk_handshake_n = hclk_reset_in_hclk_n & core_reset_in_hclk_n;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_own_first <= 1'b0;
      late_first[CORE_IN_CORE] <= 1'b0;
    end else begin
      core_own_first <= 1'b1;
      late_first[CORE_IN_CORE] <= core_own_first;
    end
  end

  always @(posedge clk_core or negedge hresetn) begin
    if (!hresetn) begin
      hclk_partner_first <= 1'b0;
    end else begin
      hclk_partner_first <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    late_first[HCLK_IN_CORE] <= hclk_partner_first;
    request_first <= core_handshake_n & request;
    late_first[REQUEST_IN_CORE] <= core_handshake_n & request_first;
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_own_first <= 1'b0;
      late_first[HCLK_IN_HCLK] <= 1'b0;
    end else begin
      hclk_own_first <= 1'b1;
      late_first[HCLK_IN_HCLK] <= hclk_own_first;
    end
  end

  always @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_partner_first <= 1'b0;
    end else begin
      core_partner_first <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    late_first[CORE_IN_HCLK] <= core_partner_first;
    acknowledge_first <= hclk_handshake_n & acknowledge;
    late_first[ACK_IN_HCLK] <= hclk_handshake_n & acknowledge_first;
  end

  // SYNCHRONIZER EDGES
  // Edges of the receiving clock from each change at a synchronizer's input until its output follows, as the
  // interface notes count them, checked against the mode.
  bit measuring = 0;

  sync_edge_count u_core_in_core (
    .clk (clk_core), .source (core_rst_n), .target (core_reset_in_core_n), .enable (measuring)
  );
  sync_edge_count u_hclk_in_core (
    .clk (clk_core), .source (hresetn), .target (hclk_reset_in_core_n), .enable (measuring)
  );
  sync_edge_count #(.LEVEL(1'b1)) u_request_in_core (
    .clk (clk_core), .source (request), .target (request_synced), .enable (measuring & core_handshake_n)
  );
  sync_edge_count u_hclk_in_hclk (
    .clk (hclk), .source (hresetn), .target (hclk_reset_in_hclk_n), .enable (measuring)
  );
  sync_edge_count u_core_in_hclk (
    .clk (hclk), .source (core_rst_n), .target (core_reset_in_hclk_n), .enable (measuring)
  );
  sync_edge_count #(.LEVEL(1'b1)) u_ack_in_hclk (
    .clk (hclk), .source (acknowledge), .target (acknowledge_synced), .enable (measuring & hclk_handshake_n)
  );

  // FAILURES
  // Each rule prints its first three failures and a count at the end.
  typedef enum int {
    BUS,
    HANG,
    BOUND,
    REPLAY,
    IN_RESET_OKAY,
    IN_RESET_EFFECT,
    OKAY_AGAIN,
    OKAY_LOST,
    TWICE,
    EDGE_EITHER,
    NORMAL,
    READ_DATA,
    HCLK_TAKE,
    LOG,
    EDGES,
    RULES
  } rule_t;

  int failures [RULES];

  task automatic fail(rule_t rule, string text);
    if (failures[rule] < 3) begin
      $display("FAIL: %s at %.3f ns", text, $realtime);
    end
    failures[rule]++;
  endtask

  function automatic string rule_text(rule_t rule);
    case (rule)
      BUS:             return "bus or read-back errors";
      HANG:            return "accesses that took longer than the response limit";
      BOUND:           return "replays at or above the bound";
      REPLAY:          return "pending accesses ended without OKAY and carried out after the reset";
      IN_RESET_OKAY:   return "address phases in the reset answered OKAY";
      IN_RESET_EFFECT: return "address phases in the reset with an effect";
      OKAY_AGAIN:      return "OKAY accesses carried out after the reset";
      OKAY_LOST:       return "OKAY accesses not carried out";
      TWICE:           return "accesses carried out more than once";
      EDGE_EITHER:     return "responses at the either edge not matching the effect";
      NORMAL:          return "accesses after the reset not carried out with OKAY";
      READ_DATA:       return "OKAY reads that did not return the register's value";
      HCLK_TAKE:       return "accesses taken after the core side saw hresetn";
      LOG:             return "register effects that the request log does not match";
      default:         return "synchronizers off the mode's edge counts";
    endcase
  endfunction

  // REQUEST LOG
  // Every access that the core side carries out raises one unit request, or local_done, for one cycle, at the
  // edge at which a register write takes effect. The log keeps that edge and the captured address.
  typedef struct {
    int          edge_index;
    real         time_ns;
    logic [15:0] address;
    bit          write;
  } take_t;

  take_t takes [$];
  int    core_edges = 0;
  logic [1:0] hclk_reset_seen_n = 2'b11;         // hresetn as the core side sampled it one and two edges ago

  always @(posedge clk_core) begin
    core_edges++;
  end

  // The access of a unit request was taken at the edge before, which sampled the value kept two edges ago. The
  // core side must drop a request that it had not taken before it saw hresetn.
  always @(negedge clk_core) begin
    if (measuring && unit_request != 5'd0) begin
      takes.push_back('{core_edges, $realtime - CORE_NS / 2.0, {host_address, 2'b00}, host_write});
      if ($countones(unit_request) != 1) begin
        fail(LOG, $sformatf("unit requests %b in one cycle", unit_request));
      end
      if (hclk_reset_seen_n[1] !== 1'b1) begin
        fail(HCLK_TAKE, $sformatf("0x%04h %s taken at core edge %0d with hresetn seen in clk_core",
                                  {host_address, 2'b00}, host_write ? "write" : "read", core_edges - 1));
      end
    end
    hclk_reset_seen_n <= {hclk_reset_seen_n[0], hclk_reset_in_core_n};
  end

  // BUS
  // Data phase of the transfer whose address phase was just taken: 1 for OKAY, 0 for a two-cycle ERROR
  task automatic data_phase(output bit okay, output int cycles);
    bit error_seen = 0;
    okay = 0;
    for (cycles = 1; cycles <= 200; cycles++) begin
      @(posedge hclk);
      if ($isunknown({hreadyout, hresp})) begin
        fail(BUS, $sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
        return;
      end
      if (hresp && !hreadyout) begin
        error_seen = 1;
      end else if (hresp && hreadyout) begin
        if (!error_seen) begin
          fail(BUS, "ERROR response of one cycle");
        end
        return;
      end else if (hreadyout) begin
        if (error_seen) begin
          fail(BUS, "ERROR response ended with OKAY");
        end
        okay = 1;
        return;
      end
    end
    fail(BUS, "no response in 200 hclk cycles");
  endtask

  task automatic access(input logic [15:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data, output bit okay, output int cycles);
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
    data_phase(okay, cycles);
    read_data = hrdata;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit okay;
    int cycles;
    access(address, 1'b1, data, unused, okay, cycles);
    if (!okay) begin
      fail(BUS, $sformatf("write of 0x%04h without a reset ended with ERROR", address));
    end
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    bit okay;
    int cycles;
    access(address, 1'b0, 32'd0, data, okay, cycles);
    if (!okay) begin
      fail(BUS, $sformatf("read of 0x%04h ended with ERROR", address));
    end
    if ($isunknown(data)) begin
      fail(BUS, $sformatf("read of 0x%04h returned 0x%08h", address, data));
    end
  endtask

  // PULSES
  task automatic pulse_core(input real delay, input real width, output real fall_time, output real rise_time,
                            output int fall_edge);
    #(delay);
    fall_time = $realtime;
    fall_edge = core_edges;
    core_rst_n = 1'b0;
    #(width);
    rise_time = $realtime;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_hclk(input real delay, input real width, output real fall_time, output real rise_time,
                            output int fall_edge);
    #(delay);
    fall_time = $realtime;
    fall_edge = core_edges;
    hresetn = 1'b0;
    #(width);
    rise_time = $realtime;
    hresetn = 1'b1;
  endtask

  // A long core reset before an hresetn-only trial stops any search and window of the trial before and sets
  // CP_LEN back to 18, so that the registers show what the trial itself did.
  task automatic clean_core();
    @(posedge hclk);
    #0.30025;
    core_rst_n = 1'b0;
    #(CLEAN_RESET_NS);
    core_rst_n = 1'b1;
    repeat (CLEAN_EDGES) @(posedge hclk);
  endtask

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // Edge of the address phase after a pin rise, as the interface notes count it; 0 before the rise
  function automatic int edge_after(real address_time, real rise_time);
    if (address_time < rise_time) begin
      return 0;
    end
    return int'($floor((address_time - rise_time) / HCLK_NS)) + 1;
  endfunction

  // COUNTS
  int   trials [WIDTHS][KINDS][TARGETS];
  int   okays [WIDTHS][KINDS][TARGETS];
  int   replays [WIDTHS][KINDS][TARGETS];
  int   replays_in_reset [WIDTHS][KINDS];
  int   replays_okay [WIDTHS][KINDS];
  int   longest [WIDTHS][KINDS];
  int   bad_reads [WIDTHS][KINDS];
  int   zero_reads = 0;
  int   reads_across = 0;                        // judged OKAY reads with a pin fall in their data phase
  int   cut_writes = 0;
  int   ack_low [TARGETS];                       // data phase of a read without a reset, in hclk cycles
  int   ack_high [TARGETS];
  real  widest_replay = 0.0;
  bit   replay_seen = 0;
  real  latest_effect_ns = 0.0;                  // address phase with an effect after the first pin fall
  real  okay_again_first_ns = 1.0e9;             // pin fall after the address phase
  real  okay_again_last_ns = -1.0e9;
  int   late_edges_core = 0;
  int   late_edges_hclk = 0;

  // TRIAL
  // One access whose address phase is taken at a fixed hclk edge, and one reset pulse, or one on each pin, around
  // it. A wide trial draws the first fall from four hclk cycles before the address phase to six after. A near-edge
  // trial draws it within 0.25 ns after one of the hclk edges from one before the address phase to two after, where
  // the AHB side sees a core reset latest. A near-acknowledge trial of a CP_LEN or replica read draws it from three
  // hclk cycles before the shortest data phase ends to the end of the longest, so that it meets the acknowledge on
  // its way back. Staggered pulses have the same width, and hresetn falls up to 0.9 widths before or after
  // core_rst_n. Pin changes fall a quarter picosecond off the 1 ps grid, so that none coincides with a clock edge.
  task automatic trial(input int width_index, input target_t target, input kind_t kind, input phase_t phase,
                       input real bound_ns);
    real         width;
    real         offset;
    real         stagger;
    real         fall_delay;
    real         address_time;
    real         end_time;
    real         readback_time;
    real         core_fall_time;
    real         core_rise_time;
    real         hclk_fall_time;
    real         hclk_rise_time;
    real         first_fall;
    int          core_fall_edge;
    int          hclk_fall_edge;
    int          threshold;
    int          last_take_edge;
    int          core_edge;
    int          hclk_edge;
    int          cycles;
    int          takes_total;
    int          takes_after;
    int          takes_after_core;
    bit          core_pulse;
    bit          hclk_pulse;
    bit          okay;
    bit          judged;
    bit          read_judged;
    bit          effect;
    bit          visible;
    bit          carried;
    bit          carried_after;
    bit          done_once;
    bit          replay;
    bit          write;
    class_t      access_class;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] high;
    logic [31:0] expected;
    string       where;

    width = WIDTH_NS[width_index];
    core_pulse = kind != HCLK_ONLY;
    hclk_pulse = kind != CORE_ONLY;
    core_fall_time = 1.0e12;
    core_rise_time = 1.0e12;
    hclk_fall_time = 1.0e12;
    hclk_rise_time = 1.0e12;
    core_fall_edge = 0;
    hclk_fall_edge = 0;
    if (kind == HCLK_ONLY) begin
      clean_core();
    end

    // access
    write = 1'b1;
    old_value = 32'd0;
    case (target)
      CP_LEN_WRITE: begin
        address = CP_LEN;
        old_value = CP_LEN_RESET;
        value = 32'($urandom_range(19, 63));
      end
      MEMORY_WRITE: begin
        address = DMRS_LOW;
        old_value = $urandom();
        value = ~old_value;
        write_okay(DMRS_LOW, old_value);
      end
      PSS_COMMAND: begin
        address = PSS_CTRL;
        value = {16'd0, 8'd1, 4'd0, 4'($urandom_range(0, 15))};
      end
      SEARCH_COMMAND: begin
        address = SEARCH_CTRL;
        value = {27'd0, 1'($urandom_range(0, 1)), 4'($urandom_range(0, 15))};
      end
      MEAS_READ: begin
        address = MEAS_LO;
        write = 1'b0;
        value = 32'd0;
      end
      CP_LEN_READ: begin
        address = CP_LEN;
        write = 1'b0;
        value = 32'($urandom_range(19, 63));
        write_okay(CP_LEN, value);
      end
      default: begin
        address = DMRS_LOW;
        write = 1'b0;
        value = $urandom() | 32'h0001_0000;
        write_okay(DMRS_LOW, value);
      end
    endcase

    // pin fall against the address phase
    case (phase)
      NEAR_EDGE: begin
        offset = real'($urandom_range(0, 3)) * HCLK_NS - HCLK_NS
               + real'($urandom_range(1, int'(LATE_EDGE_NS * 1000.0))) / 1000.0;
      end
      NEAR_ACK: begin
        offset = real'(ack_low[target] - 3) * HCLK_NS
               + real'($urandom_range(0, int'(real'(ack_high[target] - ack_low[target] + 3) * HCLK_NS * 1000.0)))
                 / 1000.0;
      end
      default: begin
        offset = EARLIEST_NS + real'($urandom_range(0, int'((LATEST_NS - EARLIEST_NS) * 1000.0))) / 1000.0;
      end
    endcase
    offset = offset + 0.00025;
    stagger = 0.0;
    if (kind == BOTH_STAGGERED) begin
      int reach;
      reach = int'(STAGGER * width * 1000.0);
      stagger = real'(int'($urandom_range(0, 2 * reach)) - reach) / 1000.0;
    end

    takes.delete();
    @(posedge hclk);
    fall_delay = ADDRESS_EDGE * HCLK_NS + offset;
    fork
      begin
        if (core_pulse) begin
          pulse_core(fall_delay, width, core_fall_time, core_rise_time, core_fall_edge);
        end
      end
      begin
        if (hclk_pulse) begin
          pulse_hclk(fall_delay + stagger, width, hclk_fall_time, hclk_rise_time, hclk_fall_edge);
        end
      end
      begin
        repeat (ADDRESS_EDGE - 1) @(posedge hclk);
        #0.2;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        @(posedge hclk);
        address_time = $realtime;
        #0.2;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = value;
        data_phase(okay, cycles);
        end_time = $realtime;
        read_data = hrdata;
      end
    join

    repeat (SETTLE_EDGES) @(posedge hclk);
    readback_time = $realtime;

    // read-back
    effect = 0;
    case (target)
      CP_LEN_WRITE: begin
        read_okay(CP_LEN, data);
        effect = data == value;
        if (!effect && data != old_value) begin
          fail(BUS, $sformatf("CP_LEN read 0x%08h, neither %0d from the reset nor the written %0d", data,
                              old_value, value));
        end
      end
      MEMORY_WRITE: begin
        read_okay(DMRS_LOW, data);
        effect = data == value;
        if (!effect && data != old_value) begin
          fail(BUS, $sformatf("0x%04h read 0x%08h, neither 0x%08h from before nor the written 0x%08h", address,
                              data, old_value, value));
        end
        read_okay(DMRS_HIGH, high);
        if (high != HIGH_PATTERN) begin
          fail(BUS, $sformatf("other half of the memory word read 0x%08h, not 0x%08h", high, HIGH_PATTERN));
        end
      end
      PSS_COMMAND: begin
        read_okay(STATUS, data);
        effect = data[0];
      end
      SEARCH_COMMAND: begin
        read_okay(STATUS, data);
        effect = data[5:2] != 4'd0;
        if (data[0]) begin
          fail(BUS, $sformatf("STATUS 0x%08h shows a search after a SEARCH_CTRL write", data));
        end
      end
      MEAS_READ: begin
        read_okay(MEAS_HI, data);
        if (data != 32'd0) begin
          fail(BUS, $sformatf("MEAS_HI read 0x%08h with the measurement FIFO empty", data));
        end
      end
      default: begin
      end
    endcase

    // carried out, from the request log
    // The core side sees a core reset at once and an hresetn at its 2nd or 3rd edge, one later in the later-edge
    // mode. An access that it took by then takes effect one edge after that at the latest.
    threshold = 32'h7FFF_FFFF;
    if (core_pulse) begin
      threshold = core_fall_edge;
    end
    if (hclk_pulse && hclk_fall_edge + 4 + late_edges_core < threshold) begin
      threshold = hclk_fall_edge + 4 + late_edges_core;
    end
    takes_total = 0;
    takes_after = 0;
    takes_after_core = 0;
    last_take_edge = 0;
    foreach (takes[index]) begin
      if (takes[index].time_ns >= address_time && takes[index].time_ns < readback_time
          && takes[index].address == address && takes[index].write == write) begin
        takes_total++;
        last_take_edge = takes[index].edge_index;
        if (takes[index].edge_index > threshold) begin
          takes_after++;
        end
        if (core_pulse && takes[index].edge_index > core_fall_edge) begin
          takes_after_core++;
        end
      end
    end

    // A register effect made before a core reset is cleared by it. The replica keeps a write that reached it, and
    // loses one that the reset cut between the take and the memory cycle.
    visible = core_pulse ? takes_after_core > 0 : takes_total > 0;
    case (target)
      MEMORY_WRITE: begin
        if (effect && takes_total == 0) begin
          fail(LOG, $sformatf("replica word written with no request in the log (0x%08h)", value));
        end else if (!effect && takes_total > 0) begin
          if (core_pulse && last_take_edge <= core_fall_edge && core_fall_edge - last_take_edge < CUT_EDGES) begin
            cut_writes++;
          end else begin
            fail(LOG, $sformatf("replica write in the log at core edge %0d not found in the replica",
                                last_take_edge));
          end
        end
      end
      MEAS_READ, CP_LEN_READ, MEMORY_READ: begin
        effect = visible;
      end
      default: begin
        if (effect != visible) begin
          fail(LOG, $sformatf("0x%04h write %s in the registers and %0d times in the log after the reset",
                              address, effect ? "seen" : "not seen", core_pulse ? takes_after_core : takes_total));
        end
      end
    endcase
    carried = takes_total > 0 || effect;
    carried_after = takes_after > 0 || (core_pulse && target != MEMORY_WRITE && effect);
    done_once = takes_total == 1 && (!write || effect);

    // class of the address phase
    first_fall = core_fall_time < hclk_fall_time ? core_fall_time : hclk_fall_time;
    core_edge = edge_after(address_time, core_rise_time);
    hclk_edge = edge_after(address_time, hclk_rise_time);
    if (address_time < first_fall) begin
      access_class = PENDING;
    end else if ((core_pulse && address_time >= core_fall_time && core_edge <= CORE_ERROR_EDGES)
                 || (hclk_pulse && address_time >= hclk_fall_time && hclk_edge <= HCLK_ERROR_EDGES)) begin
      access_class = IN_RESET;
    end else if ((core_pulse && core_edge == CORE_ERROR_EDGES + 1)
                 || (hclk_pulse && hclk_edge == HCLK_ERROR_EDGES + 1)) begin
      access_class = EITHER;
    end else begin
      access_class = NORMAL_ACCESS;
    end

    // An hresetn ends an access pending at its fall as idle on the AHB side, so that response is not judged.
    judged = !(hclk_pulse && address_time < hclk_fall_time);
    where = $sformatf("%s %s, %.2f ns pulse%s, first fall %.3f ns %s the address phase", kind.name(),
                      target.name(), width, kind == BOTH_STAGGERED ? $sformatf(", hresetn %.3f ns later", stagger)
                      : "", access_class == PENDING ? first_fall - address_time : address_time - first_fall,
                      access_class == PENDING ? "after" : "before");

    // RULES
    replay = 0;
    case (access_class)
      PENDING: begin
        if (carried_after) begin
          replay = 1;
          if (judged && okay) begin
            fail(OKAY_AGAIN, $sformatf("access answered OKAY before the reset was carried out after it (%s)",
                                       where));
            okay_again_first_ns = (first_fall - address_time < okay_again_first_ns) ? first_fall - address_time
                                : okay_again_first_ns;
            okay_again_last_ns = (first_fall - address_time > okay_again_last_ns) ? first_fall - address_time
                               : okay_again_last_ns;
          end else begin
            fail(REPLAY, $sformatf("pending access carried out after the reset (%s)", where));
          end
        end
        if (judged && okay && (takes_total == 0 || (target == MEMORY_WRITE && !effect))) begin
          fail(OKAY_LOST, $sformatf("access answered OKAY was not carried out (%s)", where));
        end
      end
      IN_RESET: begin
        if (okay && judged) begin
          fail(IN_RESET_OKAY, $sformatf("address phase in the reset answered OKAY (%s)", where));
        end
        if (carried) begin
          replay = 1;
          fail(IN_RESET_EFFECT, $sformatf("address phase in the reset had an effect (%s)", where));
          latest_effect_ns = (address_time - first_fall > latest_effect_ns) ? address_time - first_fall
                           : latest_effect_ns;
        end
      end
      EITHER: begin
        if (okay != done_once) begin
          fail(EDGE_EITHER, $sformatf("address phase at the either edge answered %s, carried out %0d times (%s)",
                                      okay ? "OKAY" : "ERROR", takes_total, where));
        end
        replay = !okay && carried_after;
      end
      default: begin
        if (!okay || !done_once) begin
          fail(NORMAL, $sformatf("address phase at edge %0d after the release answered %s, carried out %0d times (%s)",
                                 core_pulse ? core_edge : hclk_edge, okay ? "OKAY" : "ERROR", takes_total, where));
        end
      end
    endcase
    if (takes_total > 1) begin
      fail(TWICE, $sformatf("access carried out %0d times (%s)", takes_total, where));
    end
    if (cycles > RESPONSE_CYCLES) begin
      fail(HANG, $sformatf("data phase of %0d hclk cycles (%s)", cycles, where));
    end

    // read data
    // CP_LEN reads 18 once a core reset has cleared it, and the replica word keeps its value. A read carried out
    // on both sides of the reset may return either value. An hresetn that falls before the slave ends the data
    // phase clears hrdata, so such a read is not judged.
    expected = target == CP_LEN_READ && takes_after_core > 0 ? CP_LEN_RESET : value;
    read_judged = !write && okay && (judged || hclk_fall_time > end_time - HCLK_NS);
    if (read_judged && target != MEAS_READ && first_fall > address_time && first_fall < end_time) begin
      reads_across++;
    end
    if (read_judged && read_data !== expected
        && !(read_data === value && takes_total > takes_after_core)) begin
      fail(READ_DATA, $sformatf("read of 0x%04h returned 0x%08h, not 0x%08h, data phase ended %.3f ns %s (%s)",
                                address, read_data, expected, end_time - first_fall, "after the first fall", where));
      bad_reads[width_index][kind]++;
      if (read_data === 32'd0) begin
        zero_reads++;
      end
    end

    // COUNT
    trials[width_index][kind][target]++;
    if (okay) begin
      okays[width_index][kind][target]++;
    end
    if (cycles > longest[width_index][kind]) begin
      longest[width_index][kind] = cycles;
    end
    if (replay) begin
      replays[width_index][kind][target]++;
      if (access_class == IN_RESET) begin
        replays_in_reset[width_index][kind]++;
      end
      if (okay) begin
        replays_okay[width_index][kind]++;
      end
      if (!replay_seen || width > widest_replay) begin
        widest_replay = width;
      end
      replay_seen = 1;
      if (width >= bound_ns) begin
        fail(BOUND, $sformatf("replay at or above the %.2f ns bound (%s)", bound_ns, where));
      end
    end
  endtask

  // RUN
  initial begin
    real   bound_ns;
    int    core_trials;
    int    mixed_trials;
    int    total;
    int    count;
    int    sum;
    int    expected_fall;
    int    expected_rise;
    string side;
    string mode;

    bound_ns = 4.5;
    core_trials = 128;
    mixed_trials = 24;
    void'($value$plusargs("bound_ns=%f", bound_ns));
    void'($value$plusargs("trials=%d", core_trials));
    void'($value$plusargs("mixed_trials=%d", mixed_trials));
    side = "";
    if ($value$plusargs("late_edges=%s", side)) begin
      late_edges_core = side == "clk_core" || side == "all";
      late_edges_hclk = side == "hclk" || side == "all";
      if (!late_edges_core && !late_edges_hclk) begin
        $display("FAIL: +late_edges=%s names no side (hclk, clk_core or all)", side);
        $display("CORE RESET PULSE FAIL");
        $fatal(1, "bad plusarg");
      end
    end else if ($test$plusargs("late_edges")) begin
      late_edges_core = 1;
      late_edges_hclk = 1;
    end
    mode = late_edges_core && late_edges_hclk ? "later edge at every synchronizer"
         : late_edges_hclk ? "later edge at the hclk synchronizers"
         : late_edges_core ? "later edge at the clk_core synchronizers" : "earlier edge at every synchronizer";
    $display("bound %.2f ns, %s, %0d trials per width and target with core_rst_n alone, %0d with each of the others",
             bound_ns, mode, core_trials, mixed_trials);
    force_first_stages(late_edges_hclk, late_edges_core);

    #40.0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #60.0;
    measuring = 1;
    write_okay(DMRS_LOW, 32'd0);
    write_okay(DMRS_HIGH, HIGH_PATTERN);

    // data phases of the two reads without a reset, at drifting clock phases
    for (int target = CP_LEN_READ; target <= MEMORY_READ; target++) begin
      logic [31:0] data;
      bit          okay;
      int          cycles;
      ack_low[target] = 1000;
      ack_high[target] = 0;
      for (int index = 0; index < 32; index++) begin
        #(real'($urandom_range(0, 2500)) / 1000.0);
        access(target == CP_LEN_READ ? CP_LEN : DMRS_LOW, 1'b0, 32'd0, data, okay, cycles);
        if (!okay) begin
          fail(BUS, "read without a reset ended with ERROR");
        end
        ack_low[target] = cycles < ack_low[target] ? cycles : ack_low[target];
        ack_high[target] = cycles > ack_high[target] ? cycles : ack_high[target];
      end
      $display("%s data phase without a reset: %0d to %0d hclk cycles", target_t'(target).name(), ack_low[target],
               ack_high[target]);
    end

    for (int width_index = 0; width_index < WIDTHS; width_index++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        count = kind == CORE_ONLY ? core_trials : mixed_trials;
        for (int index = 0; index < count; index++) begin
          for (int target = 0; target < TARGETS; target++) begin
            phase_t phase;
            phase = target >= CP_LEN_READ ? phase_t'(index % 3) : phase_t'(index % 2);
            trial(width_index, target_t'(target), kind_t'(kind), phase, bound_ns);
          end
        end
      end
    end

    // REPORT
    // A replay is an access carried out after a reset whose address phase came before the AHB side saw that reset
    // end: before the first pin fell, in a reset, or ended with ERROR at the either edge.
    $display("");
    $display("core_rst_n alone");
    $display("pulse    trials  OKAY ERROR  replays: CP_LEN  DMRS  PSS_CTRL  SEARCH_CTRL  MEAS_LO  CP_LEN rd",
             "  DMRS rd   in reset  OKAY   longest  bad reads");
    for (int index = 0; index < WIDTHS; index++) begin
      total = 0;
      count = 0;
      for (int target = 0; target < TARGETS; target++) begin
        total += trials[index][CORE_ONLY][target];
        count += okays[index][CORE_ONLY][target];
      end
      $display("%5.2f   %7d %5d %5d %15d %5d %9d %12d %8d %10d %8d %10d %5d %9d %10d", WIDTH_NS[index], total, count,
               total - count, replays[index][CORE_ONLY][CP_LEN_WRITE], replays[index][CORE_ONLY][MEMORY_WRITE],
               replays[index][CORE_ONLY][PSS_COMMAND], replays[index][CORE_ONLY][SEARCH_COMMAND],
               replays[index][CORE_ONLY][MEAS_READ], replays[index][CORE_ONLY][CP_LEN_READ],
               replays[index][CORE_ONLY][MEMORY_READ], replays_in_reset[index][CORE_ONLY],
               replays_okay[index][CORE_ONLY], longest[index][CORE_ONLY], bad_reads[index][CORE_ONLY]);
    end

    $display("");
    $display("pulse    hresetn alone                        both at once                         both staggered");
    $display("         trials replays longest bad reads   trials replays longest bad reads   trials replays longest",
             " bad reads");
    for (int index = 0; index < WIDTHS; index++) begin
      string line;
      line = $sformatf("%5.2f  ", WIDTH_NS[index]);
      for (int kind = HCLK_ONLY; kind < KINDS; kind++) begin
        total = 0;
        sum = 0;
        for (int target = 0; target < TARGETS; target++) begin
          total += trials[index][kind][target];
          sum += replays[index][kind][target];
        end
        line = {line, $sformatf(" %7d %7d %7d %9d  ", total, sum, longest[index][kind], bad_reads[index][kind])};
      end
      $display("%s", line);
    end

    $display("");
    $display("synchronizer              fall (edges)  rise (edges)  expected changes  missed");
    total = 0;
    for (int sync = 0; sync < SYNCS; sync++) begin
      int    fall_low;
      int    fall_high;
      int    rise_low;
      int    rise_high;
      int    falls;
      int    rises;
      int    missed;
      bit    late;
      string name;
      case (sync)
        CORE_IN_CORE: begin
          name = "core_rst_n in clk_core";
          {fall_low, fall_high, rise_low, rise_high} = {u_core_in_core.fall_low, u_core_in_core.fall_high,
                                                         u_core_in_core.rise_low, u_core_in_core.rise_high};
          {falls, rises, missed} = {u_core_in_core.falls, u_core_in_core.rises, u_core_in_core.missed};
        end
        HCLK_IN_CORE: begin
          name = "hresetn in clk_core";
          {fall_low, fall_high, rise_low, rise_high} = {u_hclk_in_core.fall_low, u_hclk_in_core.fall_high,
                                                         u_hclk_in_core.rise_low, u_hclk_in_core.rise_high};
          {falls, rises, missed} = {u_hclk_in_core.falls, u_hclk_in_core.rises, u_hclk_in_core.missed};
        end
        REQUEST_IN_CORE: begin
          name = "hs_req in clk_core";
          {fall_low, fall_high, rise_low, rise_high} = {u_request_in_core.fall_low, u_request_in_core.fall_high,
                                                         u_request_in_core.rise_low, u_request_in_core.rise_high};
          {falls, rises, missed} = {u_request_in_core.falls, u_request_in_core.rises, u_request_in_core.missed};
        end
        HCLK_IN_HCLK: begin
          name = "hresetn in hclk";
          {fall_low, fall_high, rise_low, rise_high} = {u_hclk_in_hclk.fall_low, u_hclk_in_hclk.fall_high,
                                                         u_hclk_in_hclk.rise_low, u_hclk_in_hclk.rise_high};
          {falls, rises, missed} = {u_hclk_in_hclk.falls, u_hclk_in_hclk.rises, u_hclk_in_hclk.missed};
        end
        CORE_IN_HCLK: begin
          name = "core_rst_n in hclk";
          {fall_low, fall_high, rise_low, rise_high} = {u_core_in_hclk.fall_low, u_core_in_hclk.fall_high,
                                                         u_core_in_hclk.rise_low, u_core_in_hclk.rise_high};
          {falls, rises, missed} = {u_core_in_hclk.falls, u_core_in_hclk.rises, u_core_in_hclk.missed};
        end
        default: begin
          name = "hs_ack in hclk";
          {fall_low, fall_high, rise_low, rise_high} = {u_ack_in_hclk.fall_low, u_ack_in_hclk.fall_high,
                                                         u_ack_in_hclk.rise_low, u_ack_in_hclk.rise_high};
          {falls, rises, missed} = {u_ack_in_hclk.falls, u_ack_in_hclk.rises, u_ack_in_hclk.missed};
        end
      endcase

      // own domain: asserted at once, released at the 2nd edge; partner: 2nd and 3rd; handshake: 2nd both ways
      late = sync < HCLK_IN_HCLK ? late_edges_core : late_edges_hclk;
      case (sync)
        CORE_IN_CORE, HCLK_IN_HCLK: {expected_fall, expected_rise} = {32'd0, 32'd2 + late};
        HCLK_IN_CORE, CORE_IN_HCLK: {expected_fall, expected_rise} = {32'd2 + late, 32'd3 + late};
        default:                    {expected_fall, expected_rise} = {32'd2 + late, 32'd2 + late};
      endcase
      $display("%s%s%s%s%7d  %6d", pad(name, 26), pad($sformatf("%0d..%0d", fall_low, fall_high), 14),
               pad($sformatf("%0d..%0d", rise_low, rise_high), 14),
               pad($sformatf("%0d, %0d", expected_fall, expected_rise), 9), falls + rises, missed);
      if (falls == 0 || rises == 0 || missed != 0 || fall_low != expected_fall || fall_high != expected_fall
          || rise_low != expected_rise || rise_high != expected_rise) begin
        fail(EDGES, $sformatf("%s: falls %0d..%0d, rises %0d..%0d edges, %0d missed, not %0d and %0d", name,
                              fall_low, fall_high, rise_low, rise_high, missed, expected_fall, expected_rise));
      end
    end

    $display("");
    if (replay_seen) begin
      $display("widest pulse with a replay: %.2f ns", widest_replay);
    end else begin
      $display("no replay at any width");
    end
    if (failures[IN_RESET_EFFECT] != 0) begin
      $display("latest address phase with an effect: %.3f ns after the first pin fall", latest_effect_ns);
    end
    if (failures[OKAY_AGAIN] != 0) begin
      $display("OKAY accesses carried out after the reset: pin fall %.3f to %.3f ns after the address phase",
               okay_again_first_ns, okay_again_last_ns);
    end
    $display("replica writes taken just before a core reset and lost to it: %0d", cut_writes);
    $display("OKAY reads of CP_LEN and the replica word with a pin fall in their data phase: %0d", reads_across);
    if (failures[READ_DATA] != 0) begin
      $display("OKAY reads that returned 0 in place of the register's value: %0d", zero_reads);
    end

    total = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (failures[rule] != 0) begin
        $display("FAIL: %0d %s", failures[rule], rule_text(rule_t'(rule)));
      end
      total += failures[rule];
    end
    count = 0;
    for (int index = 0; index < WIDTHS; index++) begin
      for (int target = 0; target < TARGETS; target++) begin
        count += trials[index][CORE_ONLY][target];
      end
    end
    if (count != WIDTHS * TARGETS * core_trials || core_trials == 0) begin
      $display("FAIL: %0d trials with core_rst_n alone, not %0d", count, WIDTHS * TARGETS * core_trials);
      total++;
    end
    if (total != 0) begin
      $display("CORE RESET PULSE FAIL");
      $fatal(1, "core reset pulse check failed");
    end
    $display("CORE RESET PULSE PASS");
    $finish;
  end

endmodule

// Edges of clk from each change of source until target follows it.
module sync_edge_count #(
  parameter bit LEVEL = 1'b0         // a handshake level, which the output tracks
) (
  input logic clk,
  input logic source,
  input logic target,
  input logic enable
);

  localparam int LIMIT = 12;

  int edges = 0;
  int fall_low = LIMIT;
  int fall_high = -1;
  int rise_low = LIMIT;
  int rise_high = -1;
  int falls = 0;
  int rises = 0;
  int missed = 0;

  always @(posedge clk) begin
    edges++;
  end

  always @(source) begin
    if (enable && !$isunknown(source)) begin
      fork
        follow(source);
      join_none
    end
  end

  // An asynchronous clear shows 10 fs after the pin; a flop's change shows at the falling edge after it.
  task automatic follow(logic value);
    int start;
    int count;
    bit low_seen;
    // A change is measured only from a settled output; a reset output may still be high at a short pulse's rise.
    if ((LEVEL || !value) && target !== !value) begin
      return;
    end
    start = edges;
    low_seen = !value;
    #0.00001;
    forever begin
      if (!enable || (LEVEL && source !== value)) begin
        return;
      end
      if (target === 1'b0) begin
        low_seen = 1;
      end
      if (low_seen && target === value) begin
        break;
      end
      if (edges - start >= LIMIT) begin
        missed++;
        return;
      end
      @(negedge clk);
    end
    count = edges - start;
    if (value) begin
      rises++;
      rise_low = count < rise_low ? count : rise_low;
      rise_high = count > rise_high ? count : rise_high;
    end else begin
      falls++;
      fall_low = count < fall_low ? count : fall_low;
      fall_high = count > fall_high ? count : fall_high;
    end
  endtask

endmodule
