// Integrated clock gate

module mcr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Instantiate the kit's latch-based gate so that synthesis keeps it whole and the tree builder sees a gate.
  // The test enable opens it in shift, when scan_en is high.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
