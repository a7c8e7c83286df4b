// Sample period pacing and the core sample time.
module sample_pacer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  ready,
  input  logic [1:0]  live,
  input  logic [1:0]  backlog,
  output logic        period_start,
  output logic        period_late,
  output logic [31:0] core_time,
  output logic [31:0] next_time
);

  logic [4:0]  cycle_q;
  logic [31:0] time_q;
  logic [31:0] next_q;
  logic        all_ready;
  logic        short_allowed;

  assign all_ready = &(ready | ~live);
  assign short_allowed = |(live & backlog);

  // Periods of 19 to 24 cycles
  assign period_start = (all_ready && (cycle_q >= 5'd20))
                     || (all_ready && (cycle_q == 5'd19) && short_allowed)
                     || (cycle_q == 5'd24);
  assign period_late = (cycle_q == 5'd24) && !all_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= '0;
      time_q <= '0;
      next_q <= 32'd1;
    end else if (period_start) begin
      cycle_q <= 5'd1;
      time_q <= next_q;
      next_q <= next_q + 32'd1;
    end else begin
      cycle_q <= cycle_q + 5'd1;
    end
  end

  assign core_time = time_q;
  assign next_time = next_q;

endmodule
