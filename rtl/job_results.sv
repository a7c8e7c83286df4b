// PSS peaks and beam job results from vectored job sums.
module job_results #(
  parameter int BEAMS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pss_clear,

  input  logic        result_valid,
  input  logic        result_pss,        // 1 PSS hypothesis, 0 beam job
  input  logic        result_antenna,
  input  logic [15:0] result_hypothesis,
  input  logic [3:0]  result_beam,
  input  logic [1:0]  result_symbol,     // SSB symbol 1 to 3
  input  logic [15:0] result_magnitude,
  input  logic [15:0] result_phase,

  input  logic [3:0]  read_beam,
  input  logic [1:0]  read_index,        // symbol minus one
  output logic [31:0] read_data,

  output logic [31:0] peak_0,
  output logic [31:0] peak_1
);

  logic [15:0] peak_magnitude  [2];
  logic [15:0] peak_hypothesis [2];
  logic [BEAMS-1:0][2:0][31:0] beam_result;   // packed: a clock per beam

  // PSS PEAKS

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    always_ff @(posedge clk) begin
      if (!rst_n || pss_clear) begin
        peak_magnitude[a] <= 16'h0;
        peak_hypothesis[a] <= 16'h0;
      end else if (result_valid && result_pss && (result_antenna == a[0]) && (result_magnitude > peak_magnitude[a])) begin
        peak_magnitude[a] <= result_magnitude;
        peak_hypothesis[a] <= result_hypothesis;
      end
    end
  end

  assign peak_0 = {peak_hypothesis[0], peak_magnitude[0]};
  assign peak_1 = {peak_hypothesis[1], peak_magnitude[1]};

  // BEAM JOB RESULTS

  for (genvar m = 0; m < BEAMS; m++) begin : g_beam
    for (genvar q = 0; q < 3; q++) begin : g_symbol
      logic result_enable;
      logic result_clock;

      assign result_enable = !rst_n || (result_valid && !result_pss && (result_beam == 4'(m)) && (result_symbol == 2'(q + 1)));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (result_enable),
        .test_enable (scan_en),
        .clk_gated   (result_clock)
      );

      always_ff @(posedge result_clock) begin
        if (!rst_n) begin
          beam_result[m][q] <= 32'h0;
        end else begin
          beam_result[m][q] <= {result_phase, result_magnitude};
        end
      end
    end
  end

  always_comb begin
    read_data = 32'h0;
    for (int m = 0; m < BEAMS; m++) begin
      for (int q = 0; q < 3; q++) begin
        if ((read_beam == 4'(m)) && (read_index == 2'(q))) begin
          read_data = beam_result[m][q];
        end
      end
    end
  end

endmodule
