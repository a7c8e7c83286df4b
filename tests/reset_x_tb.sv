// Four-state reset of the whole receiver from an unknown start, with idle lanes and an idle bus.
`timescale 1ns / 1ps
module reset_x_tb;

  localparam real CORE_NS = 0.8138;
  localparam real HCLK_NS = 2.5;
  localparam real LANE_NS = 4.069;
  localparam real CHECK_FROM_NS = 150.0;         // after the last reset release and its synchronizers
  localparam real CHECK_TO_NS = 2150.0;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rx0_clk = 1'b0;
  logic        rx1_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        rx0_rst_n = 1'b0;
  logic        rx1_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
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
    .rx0_rst_n  (rx0_rst_n),
    .rx1_clk    (rx1_clk),
    .rx1_data   (3'd0),
    .rx1_frame  (1'b0),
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
    .hwdata     (32'd0),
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
  // Each clock starts at its own phase, so no two domains share edges.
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

  // CONTROL OUTPUTS
  // Every control output must be known at every edge of its clock inside the window.
  int unknown_count;

  task automatic check_known(string name, logic [63:0] value);
    if ($realtime >= CHECK_FROM_NS && $realtime <= CHECK_TO_NS && $isunknown(value)) begin
      if (unknown_count < 5) begin
        $display("FAIL: %s is %b at %.3f ns", name, value, $realtime);
      end
      unknown_count++;
    end
  endtask

  always @(posedge hclk) begin
    check_known("hreadyout", 64'(hreadyout));
    check_known("hresp", 64'(hresp));
  end

  always @(posedge clk_core) begin
    check_known("strm_valid", 64'(strm_valid));
    check_known("scan_out", 64'(scan_out));
  end

  // LANE CLOCK GATES
  // The gate enable of every correlator lane must be a known 1 in core reset and for the 4 cycles after it, so that
  // an idle lane's flops take their synchronous reset. An unknown enable would still let them reset here, because
  // an unknown gated clock counts as an edge in four-state simulation.
  localparam int LANES = 16;
  logic [LANES-1:0] gate_enable;
  int cycles_out_of_reset = 0;
  int gate_faults = 0;
  int gate_checks = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gates
    assign gate_enable[lane] = dut.u_corr_array.u_lane[lane].u_corr_lane.gate_enable;
  end

  always @(negedge clk_core) begin
    if (dut.core_rst_n_sync === 1'b0 || (dut.core_rst_n_sync === 1'b1 && cycles_out_of_reset < 4)) begin
      gate_checks++;
      if (gate_enable !== '1) begin
        if (gate_faults < 5) begin
          $display("FAIL: lane clock gate enables %b at %.3f ns, in or just after core reset", gate_enable, $realtime);
        end
        gate_faults++;
      end
    end
    cycles_out_of_reset = dut.core_rst_n_sync === 1'b1 ? cycles_out_of_reset + 1 : 0;
  end

  // BUS
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic response);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    data = hrdata;
    response = hresp;
  endtask

  // Global registers with their reset values from the interface notes
  logic [15:0] addresses [8] = '{16'h000, 16'h004, 16'h00C, 16'h070, 16'h074, 16'h0A4, 16'h0B0, 16'h0B4};
  string names [8] = '{"ID", "CTRL", "CP_LEN", "STATUS", "CORE_TIME", "MEAS_COUNT", "PSS_PEAK_0", "PSS_PEAK_1"};
  logic [31:0] expected [8] = '{32'h5258_0110, 32'd0, 32'd18, 32'd0, 32'hxxxx_xxxx, 32'd0, 32'd0, 32'd0};

  initial begin
    logic [31:0] data;
    logic response;
    int read_failures;

    // RESET
    #40.0;
    core_rst_n = 1'b1;
    #3.3;
    hresetn = 1'b1;
    #4.9;
    rx0_rst_n = 1'b1;
    #6.7;
    rx1_rst_n = 1'b1;

    // IDLE BUS
    #(CHECK_FROM_NS - $realtime);
    $display("hrdata on the idle bus: %h (not defined by the interface notes, not judged)", hrdata);

    // FIRST READS
    // CORE_TIME advances with the lanes, so only its being known is checked.
    read_failures = 0;
    foreach (addresses[index]) begin
      read(addresses[index], data, response);
      $display("read %-10s 0x%03h: %h %s", names[index], addresses[index], data, response === 1'b0 ? "OKAY" : "ERROR");
      if ($isunknown(data) || response !== 1'b0 || (!$isunknown(expected[index]) && data !== expected[index])) begin
        $display("FAIL: %s read %h, response %b, expected %h", names[index], data, response, expected[index]);
        read_failures++;
      end
    end

    #(CHECK_TO_NS - $realtime);
    $display("unknown control outputs: %0d edges, register reads failed: %0d, lane gates not open: %0d of %0d cycles",
             unknown_count, read_failures, gate_faults, gate_checks);
    if (unknown_count != 0 || read_failures != 0 || gate_faults != 0 || gate_checks < 20) begin
      $display("RESET X FAIL");
      $fatal(1, "four-state reset check failed");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
