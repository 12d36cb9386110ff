// Behavioural model of fakeregfile_128x64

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
  end

endmodule
