// AHB writes against short core_rst_n pulses at random phases, to find writes carried out again after the reset.
`timescale 1ns / 1fs
module core_reset_pulse_tb;

  localparam real CORE_NS = 0.8138;
  localparam real HCLK_NS = 2.5;
  localparam real LANE_NS = 4.069;
  localparam int  WIDTHS = 15;
  localparam real WIDTH_NS [WIDTHS] = '{0.4, 0.8, 1.2, 1.6, 2.0, 2.5, 3.0, 3.5, 4.0, 4.25, 4.5, 5.0, 6.0, 8.0, 12.0};
  localparam int  TRIALS = 240;                  // per width and target
  localparam real EARLIEST_NS = -4.0 * HCLK_NS;  // pin fall against the address phase
  localparam real LATEST_NS = 6.0 * HCLK_NS;
  localparam real LATE_EDGE_NS = 0.25;
  localparam int  ADDRESS_EDGE = 5;              // address phase at this hclk edge of the trial
  localparam int  SETTLE_EDGES = 40;
  localparam logic [15:0] CP_LEN = 16'h00C;
  localparam logic [31:0] CP_LEN_RESET = 32'd18;
  localparam logic [15:0] DMRS_LOW = 16'h6000;   // word 0 of u_dmrs_rep_0, bits 31:0
  localparam logic [15:0] DMRS_HIGH = 16'h6004;
  localparam logic [31:0] HIGH_PATTERN = 32'h5A5A_C3C3;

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

  // FAILURES
  // Each rule prints its first three failures and a count at the end.
  typedef enum int {
    BUS,
    BOUND,
    IN_RESET_OKAY,
    IN_RESET_EFFECT,
    OKAY_AGAIN,
    OKAY_LOST,
    EDGE_4,
    NORMAL,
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
      BOUND:           return "replays at or above the bound";
      IN_RESET_OKAY:   return "address phases in the reset answered OKAY";
      IN_RESET_EFFECT: return "address phases in the reset with an effect";
      OKAY_AGAIN:      return "OKAY writes found after the reset";
      OKAY_LOST:       return "OKAY memory writes lost";
      EDGE_4:          return "responses at edge 4 not matching the effect";
      default:         return "accesses after the reset not carried out with OKAY";
    endcase
  endfunction

  // BUS
  // Data phase of the transfer whose address phase was just taken: 1 for OKAY, 0 for a two-cycle ERROR
  task automatic data_phase(output bit okay);
    bit error_seen = 0;
    okay = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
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
                        output logic [31:0] read_data, output bit okay);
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
    data_phase(okay);
    read_data = hrdata;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit okay;
    access(address, 1'b1, data, unused, okay);
    if (!okay) begin
      fail(BUS, $sformatf("write of 0x%04h without a reset ended with ERROR", address));
    end
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    bit okay;
    access(address, 1'b0, 32'd0, data, okay);
    if (!okay) begin
      fail(BUS, $sformatf("read of 0x%04h ended with ERROR", address));
    end
  endtask

  // COUNTS
  // A register write found after the reset was carried out after it, since the reset clears the register. The
  // memory word keeps a write from before the reset, so it tells whether a write was carried out at all.
  int register_okay [WIDTHS];
  int register_error [WIDTHS];
  int replays [WIDTHS];
  int replays_in_reset [WIDTHS];
  int okay_again [WIDTHS];
  int okay_lost [WIDTHS];
  int memory_okay [WIDTHS];
  int memory_error_done [WIDTHS];
  int memory_error_lost [WIDTHS];
  real widest_replay = 0.0;
  bit replay_seen = 0;
  real latest_effect_ns = 0.0;                   // address phase with an effect after the pin fall
  real okay_again_first_ns = 1.0e9;              // pin fall after the address phase, OKAY writes found after
  real okay_again_last_ns = -1.0e9;

  // TRIAL
  // One write whose address phase is taken at a fixed hclk edge, and a core_rst_n pulse around it. Half the
  // trials draw the fall from four hclk cycles before the address phase to six after. The other half draw it
  // within 0.25 ns after one of the hclk edges from one before the address phase to two after, where the AHB
  // side sees the reset latest. Pin changes fall a quarter picosecond off the 1 ps grid, so that none coincides
  // with a clock edge.
  task automatic trial(input int width_index, input bit memory, input bit late_edge, input real bound_ns);
    real width;
    real offset;
    real fall_delay;
    real address_time;
    real fall_time;
    real rise_time;
    int edge_after_rise;
    bit pending;
    bit in_reset;
    bit okay;
    bit written;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] high;
    string where;

    width = WIDTH_NS[width_index];
    address = memory ? DMRS_LOW : CP_LEN;
    if (memory) begin
      old_value = $urandom();
      value = ~old_value;
      write_okay(DMRS_LOW, old_value);
    end else begin
      old_value = CP_LEN_RESET;
      value = 32'($urandom_range(19, 63));
    end
    if (late_edge) begin
      offset = real'($urandom_range(0, 3)) * HCLK_NS - HCLK_NS
             + real'($urandom_range(1, int'(LATE_EDGE_NS * 1000.0))) / 1000.0;
    end else begin
      offset = EARLIEST_NS + real'($urandom_range(0, int'((LATEST_NS - EARLIEST_NS) * 1000.0))) / 1000.0;
    end
    offset = offset + 0.00025;

    @(posedge hclk);
    fall_delay = ADDRESS_EDGE * HCLK_NS + offset;
    fork
      begin
        #(fall_delay);
        fall_time = $realtime;
        core_rst_n = 1'b0;
        #(width);
        rise_time = $realtime;
        core_rst_n = 1'b1;
      end
      begin
        repeat (ADDRESS_EDGE - 1) @(posedge hclk);
        #0.2;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = 1'b1;
        @(posedge hclk);
        address_time = $realtime;
        #0.2;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = value;
        data_phase(okay);
      end
    join

    repeat (SETTLE_EDGES) @(posedge hclk);
    read_okay(address, data);
    written = data == value;
    if (!written && data != old_value) begin
      fail(BUS, $sformatf("0x%04h read 0x%08h, neither 0x%08h from before nor the written 0x%08h", address, data,
                          old_value, value));
    end
    if (memory) begin
      read_okay(DMRS_HIGH, high);
      if (high != HIGH_PATTERN) begin
        fail(BUS, $sformatf("other half of the memory word read 0x%08h, not 0x%08h", high, HIGH_PATTERN));
      end
    end

    // edges counted after the pin rises, as the interface notes count them after a release
    pending = address_time < fall_time;
    if (pending || address_time < rise_time) begin
      edge_after_rise = 0;
    end else begin
      edge_after_rise = int'($floor((address_time - rise_time) / HCLK_NS)) + 1;
    end
    in_reset = !pending && edge_after_rise <= 3;
    where = $sformatf("%.2f ns pulse falling %.3f ns %s the address phase", width, pending ? fall_time - address_time
                      : address_time - fall_time, pending ? "after" : "before");

    // RULES
    if (pending) begin
      if (okay && !memory && written) begin
        fail(OKAY_AGAIN, $sformatf("write answered OKAY before the reset was found after it (%s)", where));
        okay_again_first_ns = (fall_time - address_time < okay_again_first_ns) ? fall_time - address_time
                            : okay_again_first_ns;
        okay_again_last_ns = (fall_time - address_time > okay_again_last_ns) ? fall_time - address_time
                           : okay_again_last_ns;
      end
      if (okay && memory && !written) begin
        fail(OKAY_LOST, $sformatf("memory write answered OKAY was lost (%s)", where));
      end
    end else if (in_reset) begin
      if (okay) begin
        fail(IN_RESET_OKAY, $sformatf("address phase in the reset answered OKAY (%s)", where));
      end
      if (written) begin
        fail(IN_RESET_EFFECT, $sformatf("address phase in the reset had an effect (%s)", where));
        latest_effect_ns = (address_time - fall_time > latest_effect_ns) ? address_time - fall_time
                         : latest_effect_ns;
      end
    end else if (edge_after_rise == 4) begin
      if (okay != written) begin
        fail(EDGE_4, $sformatf("address phase at edge 4 after the release answered %s and was %s (%s)",
                               okay ? "OKAY" : "ERROR", written ? "done" : "not done", where));
      end
    end else if (!okay || !written) begin
      fail(NORMAL, $sformatf("address phase at edge %0d after the release answered %s and was %s (%s)",
                             edge_after_rise, okay ? "OKAY" : "ERROR", written ? "done" : "not done", where));
    end

    // COUNT
    if (memory) begin
      if (okay) begin
        memory_okay[width_index]++;
      end else if (written) begin
        memory_error_done[width_index]++;
      end else begin
        memory_error_lost[width_index]++;
      end
    end else begin
      if (okay) begin
        register_okay[width_index]++;
      end else begin
        register_error[width_index]++;
      end
      if (pending && okay && !written) begin
        okay_lost[width_index]++;
      end
      if ((pending || in_reset) && written) begin
        if (okay) begin
          okay_again[width_index]++;
        end else begin
          replays[width_index]++;
        end
        if (in_reset) begin
          replays_in_reset[width_index]++;
        end
        if (!replay_seen || width > widest_replay) begin
          widest_replay = width;
        end
        replay_seen = 1;
        if (width >= bound_ns) begin
          fail(BOUND, $sformatf("replay at or above the %.2f ns bound (%s)", bound_ns, where));
        end
      end
    end
  endtask

  // RUN
  initial begin
    real bound_ns;
    int register_trials;
    int total;

    bound_ns = 4.5;
    void'($value$plusargs("bound_ns=%f", bound_ns));
    $display("bound %.2f ns, %0d trials per width and target", bound_ns, TRIALS);

    #40.0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #60.0;
    write_okay(DMRS_LOW, 32'd0);
    write_okay(DMRS_HIGH, HIGH_PATTERN);

    for (int width_index = 0; width_index < WIDTHS; width_index++) begin
      for (int index = 0; index < 2 * TRIALS; index++) begin
        trial(width_index, index[0], index[1], bound_ns);
      end
    end

    // REPORT
    // A replay is a write found after the reset whose address phase came before the pin fell (pending) or in
    // the reset, up to the third hclk edge after the pin rose.
    $display("");
    $display("pulse    CP_LEN writes                                                 DMRS word writes");
    $display("(ns)     trials  OKAY ERROR  replay  in reset  OKAY lost  OKAY again    OKAY  ERROR done  ERROR lost");
    register_trials = 0;
    for (int index = 0; index < WIDTHS; index++) begin
      $display("%5.2f   %7d %5d %5d %7d %9d %10d %11d %7d %11d %11d", WIDTH_NS[index],
               register_okay[index] + register_error[index], register_okay[index], register_error[index],
               replays[index], replays_in_reset[index], okay_lost[index], okay_again[index], memory_okay[index],
               memory_error_done[index], memory_error_lost[index]);
      register_trials += register_okay[index] + register_error[index];
    end
    if (replay_seen) begin
      $display("widest pulse with a replay: %.2f ns", widest_replay);
    end else begin
      $display("no replay at any width");
    end
    if (failures[IN_RESET_EFFECT] != 0) begin
      $display("latest address phase with an effect: %.3f ns after the pin fall", latest_effect_ns);
    end
    if (failures[OKAY_AGAIN] != 0) begin
      $display("OKAY writes found after the reset: pin fall %.3f to %.3f ns after the address phase",
               okay_again_first_ns, okay_again_last_ns);
    end

    total = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (failures[rule] != 0) begin
        $display("FAIL: %0d %s", failures[rule], rule_text(rule_t'(rule)));
      end
      total += failures[rule];
    end
    if (register_trials != WIDTHS * TRIALS) begin
      $display("FAIL: %0d register trials, not %0d", register_trials, WIDTHS * TRIALS);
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
