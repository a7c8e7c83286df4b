// PI loop filter with a clamped integrator and power-of-two gains.
module pi_filter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_error,
  input  logic [31:0] in_integral,
  input  logic [4:0]  integral_shift,
  input  logic [4:0]  proportional_shift,
  input  logic [30:0] clamp,

  output logic        out_valid,
  output logic [31:0] out_integral,
  output logic [31:0] out_output
);

  logic [3:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'h0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  // GAINS

  logic [31:0] error_wide;
  logic [31:0] integral_term_q;
  logic [31:0] proportional_term_q;
  logic [31:0] integral_q;
  logic [30:0] clamp_q;

  assign error_wide = {{16{in_error[15]}}, in_error};

  always_ff @(posedge clk) begin
    integral_term_q <= error_wide << integral_shift;
    proportional_term_q <= error_wide << proportional_shift;
    integral_q <= in_integral;
    clamp_q <= clamp;
  end

  // INTEGRATOR

  logic [32:0] integral_sum_q;
  logic [31:0] proportional_sum_term_q;
  logic [30:0] clamp_sum_q;

  always_ff @(posedge clk) begin
    integral_sum_q <= {integral_q[31], integral_q} + {integral_term_q[31], integral_term_q};
    proportional_sum_term_q <= proportional_term_q;
    clamp_sum_q <= clamp_q;
  end

  // CLAMP

  logic signed [33:0] integral_sum_wide;
  logic signed [33:0] clamp_high;
  logic signed [33:0] clamp_low;
  logic [31:0]        integral_clamped_q;
  logic [31:0]        proportional_clamp_term_q;

  assign integral_sum_wide = {integral_sum_q[32], integral_sum_q};
  assign clamp_high = {3'b000, clamp_sum_q};
  assign clamp_low = -clamp_high;

  always_ff @(posedge clk) begin
    proportional_clamp_term_q <= proportional_sum_term_q;
    if (integral_sum_wide > clamp_high) begin
      integral_clamped_q <= clamp_high[31:0];
    end else if (integral_sum_wide < clamp_low) begin
      integral_clamped_q <= clamp_low[31:0];
    end else begin
      integral_clamped_q <= integral_sum_q[31:0];
    end
  end

  // OUTPUT

  logic [32:0] output_sum_q;
  logic [31:0] integral_out_q;

  always_ff @(posedge clk) begin
    output_sum_q <= {integral_clamped_q[31], integral_clamped_q} + {proportional_clamp_term_q[31], proportional_clamp_term_q};
    integral_out_q <= integral_clamped_q;
  end

  assign out_valid = valid_q[3];
  assign out_integral = integral_out_q;

  always_comb begin
    if (output_sum_q[32] != output_sum_q[31]) begin
      out_output = output_sum_q[32] ? 32'h80000000 : 32'h7FFFFFFF;
    end else begin
      out_output = output_sum_q[31:0];
    end
  end

endmodule
