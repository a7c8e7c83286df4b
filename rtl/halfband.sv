// Pipelined 7-tap halfband datapath shared by all decimator stages.
module halfband (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue,
  input  logic [1:0] issue_stage,
  input  logic [1:0] issue_component,
  input  logic [7:0] tap0,
  input  logic [7:0] tap2,
  input  logic [7:0] tap3,
  input  logic [7:0] tap4,
  input  logic [7:0] tap6,
  output logic       result_valid,
  output logic [1:0] result_stage,
  output logic [1:0] result_component,
  output logic [7:0] result
);

  // Taps are u[m], u[m-2], u[m-3], u[m-4] and u[m-6] of the stage input

  // VALID AND TAGS
  logic [3:0] valid_q;
  logic [1:0] stage_q [4];
  logic [1:0] component_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_q[0] <= issue_stage;
    component_q[0] <= issue_component;
    for (int i = 1; i < 4; i++) begin
      stage_q[i] <= stage_q[i-1];
      component_q[i] <= component_q[i-1];
    end
  end

  // TAP REGISTERS
  logic signed [7:0] u0_q;
  logic signed [7:0] u2_q;
  logic signed [7:0] u3_q;
  logic signed [7:0] u4_q;
  logic signed [7:0] u6_q;

  always_ff @(posedge clk) begin
    u0_q <= tap0;
    u2_q <= tap2;
    u3_q <= tap3;
    u4_q <= tap4;
    u6_q <= tap6;
  end

  // PAIR SUMS
  logic signed [8:0] inner_q;
  logic signed [8:0] outer_q;
  logic signed [8:0] center_q;

  always_ff @(posedge clk) begin
    inner_q <= {u4_q[7], u4_q} + {u2_q[7], u2_q};
    outer_q <= {u0_q[7], u0_q} + {u6_q[7], u6_q};
    center_q <= {u3_q[7], u3_q} + 9'sd1;
  end

  // PRODUCTS
  logic signed [13:0] inner_scaled;
  logic signed [13:0] inner_nine_q;
  logic signed [13:0] center_part_q;

  // 16 * u[m-3] + 16 is formed as 16 * (u[m-3] + 1)
  assign inner_scaled = {{5{inner_q[8]}}, inner_q};

  always_ff @(posedge clk) begin
    inner_nine_q <= (inner_scaled <<< 3) + inner_scaled;
    center_part_q <= {{1{center_q[8]}}, center_q, 4'b0000} - {{5{outer_q[8]}}, outer_q};
  end

  // SUM AND SCALE
  logic signed [13:0] sum;
  logic signed [8:0]  scaled_q;

  assign sum = inner_nine_q + center_part_q;

  always_ff @(posedge clk) begin
    scaled_q <= 9'(sum >>> 5);
  end

  // SATURATE

  always_comb begin
    if (scaled_q[8] == scaled_q[7]) begin
      result = scaled_q[7:0];
    end else if (scaled_q[8]) begin
      result = 8'h80;
    end else begin
      result = 8'h7F;
    end
  end

  assign result_valid = valid_q[3];
  assign result_stage = stage_q[3];
  assign result_component = component_q[3];

endmodule
