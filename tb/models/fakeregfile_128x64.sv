// Behavioural model of fakeregfile_128x64

// Row preload for a testbench, which holds request for one wclk edge. A package, unlike a port or a hierarchical
// name, reaches the model in the RTL and in a flat netlist alike, and a testbench that never sets request leaves
// the model as it was. Yosys's Verilog reader takes no variable in a package, so synthesis reads neither.
`ifndef SYNTHESIS
package fakeregfile_128x64_preload;
  logic        request = 1'b0;
  logic [6:0]  row = '0;
  logic [63:0] value = '0;
endpackage
`endif

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [63:0] IDLE_WORD = {32{2'b10}};

  logic [63:0] memory [128];
  logic [63:0] unknown_word = 'x;

  // Read port. A write to the same row at the same edge is not seen yet.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      // An idle edge leaves the output undefined: X in a four-state simulator, IDLE_WORD in a two-state one.
      rdata_out <= $isunknown(unknown_word) ? unknown_word : IDLE_WORD;
    end
  end

  // Write port, bit by bit under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
`ifndef SYNTHESIS
    if (fakeregfile_128x64_preload::request) begin
      memory[fakeregfile_128x64_preload::row] <= fakeregfile_128x64_preload::value;
    end
`endif
  end

endmodule
