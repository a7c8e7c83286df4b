// Carrier or code NCO value of one beam at a given sample time.
module nco_phase #(
  parameter int SIDE_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic                  in_code,       // 1 tau (bits 47:16 of the product), 0 theta (bits 31:0)
  input  logic [31:0]           in_base,       // theta0 or tau0
  input  logic [31:0]           in_rate,       // f or rho, signed
  input  logic [31:0]           in_time,
  input  logic [31:0]           in_start,      // T0
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [31:0]           out_value,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int CHUNKS = 6;
  localparam int STAGES = 5;

  logic                  valid_q [STAGES];
  // Packed, because the stages load on clocks of their own
  logic [STAGES-1:0][SIDE_WIDTH-1:0] side_q;
  logic [STAGES-2:0]                 code_q;
  logic [STAGES-2:0][31:0]           base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
    end
  end

  // STAGE GATES
  // Each stage loads only with its valid, and holds its data in idle cycles.
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clock;

  assign stage_enable[0] = in_valid;

  for (genvar s = 1; s < STAGES; s++) begin : g_stage_enable
    assign stage_enable[s] = valid_q[s-1];
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .clk_gated   (stage_clock[s])
    );
  end

  // SIDE BAND
  always_ff @(posedge stage_clock[0]) begin
    side_q[0] <= in_side;
    code_q[0] <= in_code;
    base_q[0] <= in_base;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_side
    always_ff @(posedge stage_clock[s]) begin
      side_q[s] <= side_q[s-1];
    end
  end

  for (genvar s = 1; s < STAGES - 1; s++) begin : g_base
    always_ff @(posedge stage_clock[s]) begin
      code_q[s] <= code_q[s-1];
      base_q[s] <= base_q[s-1];
    end
  end

  // ELAPSED TIME
  // T - T0 is below 2^24 while a beam is tracked, so only its low 24 bits are formed.

  logic [31:0] rate_in_q;
  logic [23:0] time_q;
  logic [23:0] start_q;
  logic [31:0] rate_q;
  logic [23:0] elapsed_q;

  always_ff @(posedge stage_clock[0]) begin
    rate_in_q <= in_rate;
    time_q <= in_time[23:0];
    start_q <= in_start[23:0];
  end

  always_ff @(posedge stage_clock[1]) begin
    rate_q <= rate_in_q;
    elapsed_q <= time_q - start_q;
  end

  // PARTIAL PRODUCTS

  logic [35:0] partial_q [CHUNKS];

  always_ff @(posedge stage_clock[2]) begin
    for (int k = 0; k < CHUNKS; k++) begin
      partial_q[k] <= 36'($signed(rate_q) * $signed({1'b0, elapsed_q[4*k +: 4]}));
    end
  end

  // PRODUCT SUM

  logic [47:0] product_sum;
  logic [47:0] product_q;

  always_comb begin
    product_sum = 48'h0;
    for (int k = 0; k < CHUNKS; k++) begin
      product_sum = product_sum + (48'($signed(partial_q[k])) << (4 * k));
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    product_q <= product_sum;
  end

  // PHASE

  logic [31:0] value_q;

  always_ff @(posedge stage_clock[4]) begin
    if (code_q[STAGES-2]) begin
      value_q <= base_q[STAGES-2] + product_q[47:16];
    end else begin
      value_q <= base_q[STAGES-2] + product_q[31:0];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_value = value_q;
  assign out_side = side_q[STAGES-1];

endmodule
