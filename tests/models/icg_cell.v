// Clock gate cell model
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;

endmodule
