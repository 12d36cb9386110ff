// ASAP7 clock gate model

// The Liberty view describes the ICG cells only as clock gating cells, so models read from it leave them out.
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

// Larger drives, as the clock tree's leaf gates use them
`define MCR_ICG_DRIVE(name) \
  module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA; \
    input SE; \
    input CLK; \
    ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
  endmodule

`MCR_ICG_DRIVE(ICGx2_ASAP7_75t_L)
`MCR_ICG_DRIVE(ICGx3_ASAP7_75t_L)
`MCR_ICG_DRIVE(ICGx4_ASAP7_75t_L)
`MCR_ICG_DRIVE(ICGx5_ASAP7_75t_L)
