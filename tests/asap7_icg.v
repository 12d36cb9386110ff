// ASAP7 clock gate model

// The Liberty view describes ICGx1 only as a clock gating cell, so models read from it leave the cell out.
// The latch is open while CLK is low and holds ENA or SE across the high phase.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
