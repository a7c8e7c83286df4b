// Clock gate cell model for netlist simulation: an enable latch open while CLK is low, ANDed with CLK.
module ICGx8DC_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
