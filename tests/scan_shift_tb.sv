// Scan shift of every chain of the stitched netlist, checked against the delay and polarity from the chain list.
`timescale 1ns / 1ps
module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 256;               // cycles checked beyond the longest chain

  int cycles;
  logic scan_clk = 1'b1;                 // high first, so the first falling edge follows the first bit
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  bit pattern [CHAINS][];
  bit observed [CHAINS][];

  // FUNCTIONAL INPUTS HELD
  ranging_rx dut (
    .clk_core   (1'b0),
    .core_rst_n (1'b0),
    .hclk       (1'b0),
    .hresetn    (1'b0),
    .rx0_clk    (1'b0),
    .rx0_rst_n  (1'b0),
    .rx0_data   (3'd0),
    .rx0_frame  (1'b0),
    .rx1_clk    (1'b0),
    .rx1_rst_n  (1'b0),
    .rx1_data   (3'd0),
    .rx1_frame  (1'b0),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .strm_data  (),
    .strm_valid (),
    .strm_ready (1'b0),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // scan_in moves 2 ns after each rising edge and scan_out is sampled 0.5 ns before the next one.
  initial begin
    int longest;
    int failed;
    int measured;
    int mismatches;
    bit aligned;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_DELAY[chain] > longest ? CHAIN_DELAY[chain] : longest;
    end
    cycles = longest + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2.0 - 2.0);
      scan_clk = 1'b0;
      #(PERIOD_NS / 2.0 - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(0.5);
      scan_clk = 1'b1;
    end

    // CHECK
    // The measured delay is the one at which the last TAIL bits out match the bits in.
    failed = 0;
    $display("chain  flops  expected  measured  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = CHAIN_DELAY[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] != (pattern[chain][cycle - CHAIN_DELAY[chain]] ^ CHAIN_INVERT[chain])) begin
          if (mismatches < 4) begin
            $display("chain %0d: bit %0d in came out wrong at cycle %0d", chain, cycle - CHAIN_DELAY[chain], cycle);
          end
          mismatches++;
        end
      end

      measured = -1;
      for (int delay = 0; delay <= cycles - TAIL && measured < 0; delay++) begin
        aligned = 1'b1;
        for (int cycle = cycles - TAIL; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] != (pattern[chain][cycle - delay] ^ CHAIN_INVERT[chain])) begin
            aligned = 1'b0;
          end
        end
        if (aligned) begin
          measured = delay;
        end
      end

      $display("%5d  %5d  %8d  %8d  %10d", chain, CHAIN_FLOPS[chain], CHAIN_DELAY[chain], measured, mismatches);
      if (mismatches != 0 || measured != CHAIN_DELAY[chain]) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
