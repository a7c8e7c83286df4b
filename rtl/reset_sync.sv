// Reset synchronizer: releases on the second clk edge, and asserts on a clk edge too for a partner domain.
module reset_sync #(
  parameter bit PARTNER = 1'b0     // reset of another domain, seen by logic that keeps running
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // These are the only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  // A partner domain's reset is asserted on a clk edge as well, two plain flops after the first stage, because
  // the logic behind it keeps running. The first stage still catches a pulse shorter than a clk period, and the
  // release comes on the third edge.
  if (PARTNER) begin : retimed
    logic stage3_q;

    always_ff @(posedge clk) begin
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end

    assign rst_n_out = test_mode ? 1'b1 : stage3_q;
  end else begin : direct
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2_q <= 1'b0;
      end else begin
        stage2_q <= stage1_q;
      end
    end

    // Scan shift keeps every domain out of reset
    assign rst_n_out = test_mode ? 1'b1 : stage2_q;
  end

endmodule
