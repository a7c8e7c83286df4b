// Pipelined CORDIC that rotates or vectors one complex value per cycle.
module cordic #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_vector,     // 1 vectoring, 0 rotation
  input  logic [19:0]          in_x,
  input  logic [19:0]          in_y,
  input  logic [15:0]          in_angle,      // rotation angle, full turn 2^16
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic                 out_vector,
  output logic [21:0]          out_x,
  output logic [21:0]          out_y,
  output logic [15:0]          out_angle,     // vectoring phase, full turn 2^16
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 16;

  // atan(2^-i) with a full turn of 2^20
  localparam logic [19:0] ARCTAN [STAGES] = '{
    20'h20000, 20'h12e40, 20'h09fb4, 20'h05111,
    20'h028b1, 20'h0145d, 20'h00a2f, 20'h00518,
    20'h0028c, 20'h00146, 20'h000a3, 20'h00051,
    20'h00029, 20'h00014, 20'h0000a, 20'h00005
  };

  // Packed, because the stages load on clocks of their own
  logic [STAGES:0]                valid_q;
  logic [STAGES:0]                vector_q;
  logic [STAGES:0][23:0]          x_q;
  logic [STAGES:0][23:0]          y_q;
  logic [STAGES:0][19:0]          z_q;
  logic [STAGES:0][TAG_WIDTH-1:0] tag_q;

  // QUADRANT FOLD

  logic [23:0] x_wide;
  logic [23:0] y_wide;
  logic [23:0] x_negated;
  logic [23:0] y_negated;
  logic [15:0] quadrant_sum;
  logic [1:0]  quadrant;
  logic [15:0] residual;
  logic [19:0] residual_scaled;
  logic [23:0] x_folded;
  logic [23:0] y_folded;
  logic [19:0] z_folded;

  assign x_wide = {{4{in_x[19]}}, in_x};
  assign y_wide = {{4{in_y[19]}}, in_y};
  assign x_negated = -x_wide;
  assign y_negated = -y_wide;

  assign quadrant_sum = in_angle + 16'h2000;
  assign quadrant = quadrant_sum[15:14];
  assign residual = in_angle - {quadrant, 14'h0000};
  assign residual_scaled = {residual, 4'h0};

  always_comb begin
    if (in_vector) begin
      if (in_x[19]) begin
        x_folded = x_negated;
        y_folded = y_negated;
        z_folded = 20'h80000;
      end else begin
        x_folded = x_wide;
        y_folded = y_wide;
        z_folded = 20'h00000;
      end
    end else begin
      z_folded = -residual_scaled;
      case (quadrant)
        2'd0: begin
          x_folded = x_wide;
          y_folded = y_wide;
        end
        2'd1: begin
          x_folded = y_wide;
          y_folded = x_negated;
        end
        2'd2: begin
          x_folded = x_negated;
          y_folded = y_negated;
        end
        default: begin
          x_folded = y_negated;
          y_folded = x_wide;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
    end
  end

  // The input stage loads on every edge, because its valid comes late
  // through the loop processor's issue select.
  always_ff @(posedge clk) begin
    vector_q[0] <= in_vector;
    x_q[0] <= {x_folded[21:0], 2'b00};
    y_q[0] <= {y_folded[21:0], 2'b00};
    z_q[0] <= z_folded;
    tag_q[0] <= in_tag;
  end

  // ITERATIONS

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [23:0] x_shifted;
    logic [23:0] y_shifted;
    logic        subtract_y;   // x - (y >>> i), y + (x >>> i), z - A
    logic        stage_clock;

    assign x_shifted = $signed(x_q[i]) >>> i;
    assign y_shifted = $signed(y_q[i]) >>> i;
    assign subtract_y = vector_q[i] ? y_q[i][23] : !z_q[i][19];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i+1] <= 1'b0;
      end else begin
        valid_q[i+1] <= valid_q[i];
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid_q[i]),
      .test_enable (scan_en),
      .clk_gated   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      vector_q[i+1] <= vector_q[i];
      tag_q[i+1] <= tag_q[i];
      if (subtract_y) begin
        x_q[i+1] <= x_q[i] - y_shifted;
        y_q[i+1] <= y_q[i] + x_shifted;
        z_q[i+1] <= z_q[i] - ARCTAN[i];
      end else begin
        x_q[i+1] <= x_q[i] + y_shifted;
        y_q[i+1] <= y_q[i] - x_shifted;
        z_q[i+1] <= z_q[i] + ARCTAN[i];
      end
    end
  end

  // RESULT

  assign out_valid = valid_q[STAGES];
  assign out_vector = vector_q[STAGES];
  assign out_x = x_q[STAGES][23:2];
  assign out_y = y_q[STAGES][23:2];
  assign out_angle = z_q[STAGES][19:4];
  assign out_tag = tag_q[STAGES];

endmodule
