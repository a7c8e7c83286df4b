// Navigation-engine side of the measurement stream, with a random ready and protocol checks.
`timescale 1ns / 1ps
module stream_sink (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [63:0] strm_data,
  input  logic        strm_valid,
  output logic        strm_ready
);

  int ready_percent = 100;
  bit hold_check = 1;              // valid must stay with its data until taken
  logic [63:0] words[$];
  int stability_errors = 0;
  int reset_valid_errors = 0;
  int valid_while_disabled = 0;
  bit stream_enabled = 0;          // bench's copy of STREAM_EN
  logic [31:0] seed = 32'h1234_5678;

  logic [63:0] held_data;
  bit held = 0;
  int reset_cycles = 0;

  initial begin
    strm_ready = 1'b0;
  end

  // sample and drive half a cycle away from the active edge
  always @(negedge clk) begin
    if (!core_rst_n) begin
      // the output register clears at the first edge of the synchronized reset
      if (reset_cycles >= 2 && strm_valid !== 1'b0) begin
        reset_valid_errors++;
      end
      reset_cycles++;
      held = 0;
    end else begin
      reset_cycles = 0;
      if (strm_valid === 1'b1 && !stream_enabled) begin
        valid_while_disabled++;
      end
      if (held && hold_check && stream_enabled) begin
        if (strm_valid !== 1'b1 || strm_data !== held_data) begin
          stability_errors++;
        end
      end
      seed = seed * 32'd1103515245 + 32'd12345;
      strm_ready = (seed[30:16] % 100) < ready_percent;
      held = 0;
      if (strm_valid === 1'b1) begin
        if (strm_ready) begin
          words.push_back(strm_data);
        end else begin
          held = 1;
          held_data = strm_data;
        end
      end
    end
  end

endmodule
