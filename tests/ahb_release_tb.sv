// AHB writes in the first cycles after hresetn rises, at random release phases, against their read-back.
`timescale 1ns / 1ps
module ahb_release_tb;

  localparam real CORE_NS = 0.8138;
  localparam real HCLK_NS = 2.5;
  localparam real LANE_NS = 4.069;
  localparam int  TRIALS = 96;
  localparam int  FIRST_EDGES = 6;               // address phase at the first to sixth hclk edge after release
  localparam logic [15:0] CP_LEN = 16'h00C;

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

  // BUS
  int failures = 0;

  task automatic fail(string text);
    if (failures < 10) begin
      $display("FAIL: %s at %.3f ns", text, $realtime);
    end
    failures++;
  endtask

  // Data phase of the transfer whose address phase was just taken: 1 for OKAY, 0 for a two-cycle ERROR
  task automatic data_phase(output bit okay);
    bit error_seen = 0;
    okay = 0;
    forever begin
      @(posedge hclk);
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
        return;
      end
      if (hresp && !hreadyout) begin
        error_seen = 1;
      end else if (hresp && hreadyout) begin
        if (!error_seen) begin
          fail("ERROR response of one cycle");
        end
        return;
      end else if (hreadyout) begin
        if (error_seen) begin
          fail("ERROR response ended with OKAY");
        end
        okay = 1;
        return;
      end
    end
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

  // TRIALS
  // The write's response must match its effect. The first two edges after release answer ERROR, and from the
  // fourth edge on the slave has left its reset.
  int okay_count [FIRST_EDGES];
  int error_count [FIRST_EDGES];

  initial begin
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] data;
    real phase;
    bit write_okay;
    bit read_okay;
    bit written;
    int edge_index;

    #40.0;
    core_rst_n = 1'b1;
    #60.0;
    held = 32'd18;

    for (int trial = 0; trial < TRIALS; trial++) begin
      edge_index = trial % FIRST_EDGES;
      value = 32'((trial % 60) + 1);
      if (value == held) begin
        value = value + 32'd1;
      end

      // reset, then release at a random phase clear of the hclk edges
      @(posedge hclk);
      #0.3;
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      phase = 0.1 + real'($urandom_range(0, 2200)) / 1000.0;
      #(phase);
      hresetn = 1'b1;

      // NONSEQ write taken at edge edge_index + 1 after the release
      if (edge_index > 0) begin
        repeat (edge_index) @(posedge hclk);
        #0.2;
      end
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = CP_LEN;
      hwrite = 1'b1;
      @(posedge hclk);
      #0.2;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = value;
      data_phase(write_okay);

      // read back once the slave is surely out of reset
      repeat (8) @(posedge hclk);
      access(CP_LEN, 1'b0, 32'd0, data, read_okay);
      if (!read_okay) begin
        fail("read-back ended with ERROR");
      end
      written = data == value;
      if (!written && data != held) begin
        fail($sformatf("CP_LEN read %0d, neither the old %0d nor the written %0d", data, held, value));
      end
      if (write_okay != written) begin
        fail($sformatf("write at edge %0d after release answered %s but was %s", edge_index + 1,
                       write_okay ? "OKAY" : "ERROR", written ? "done" : "not done"));
      end
      if (edge_index < 2 && write_okay) begin
        fail($sformatf("write at edge %0d after release answered OKAY", edge_index + 1));
      end
      if (edge_index >= 3 && !write_okay) begin
        fail($sformatf("write at edge %0d after release answered ERROR", edge_index + 1));
      end
      if (write_okay) begin
        okay_count[edge_index]++;
      end else begin
        error_count[edge_index]++;
      end
      if (written) begin
        held = value;
      end
    end

    for (int index = 0; index < FIRST_EDGES; index++) begin
      $display("address phase at edge %0d after release: %0d OKAY, %0d ERROR", index + 1, okay_count[index],
               error_count[index]);
    end
    if (failures != 0 || okay_count.sum() + error_count.sum() != TRIALS) begin
      $display("AHB RELEASE FAIL");
      $fatal(1, "AHB release check failed");
    end
    $display("AHB RELEASE PASS");
    $finish;
  end

endmodule
