// Rounding right shift of a 12-bit component, saturated to 8 bits.
module requantizer (
  input  logic        clk,
  input  logic [2:0]  shift,
  input  logic [11:0] component,
  output logic [7:0]  result
);

  logic signed [12:0] extended;
  logic signed [12:0] rounding;
  logic signed [12:0] rounded_q;
  logic [2:0]         rounded_shift_q;
  logic signed [12:0] shifted;
  logic               in_range;

  assign extended = {component[11], component};

  always_comb begin
    case (shift)
      3'd1: rounding = 13'sd1;
      3'd2: rounding = 13'sd2;
      3'd3: rounding = 13'sd4;
      3'd4: rounding = 13'sd8;
      default: rounding = 13'sd0;
    endcase
  end

  // Datapath only, qualified by the broadcast strobe
  always_ff @(posedge clk) begin
    rounded_q <= extended + rounding;
    rounded_shift_q <= shift;
  end

  assign shifted = rounded_q >>> rounded_shift_q;
  assign in_range = (shifted[12:7] == 6'b000000) || (shifted[12:7] == 6'b111111);

  always_comb begin
    if (in_range) begin
      result = shifted[7:0];
    end else if (shifted[12]) begin
      result = 8'h80;
    end else begin
      result = 8'h7F;
    end
  end

endmodule
