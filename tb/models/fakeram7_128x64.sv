// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  localparam logic [63:0] IDLE_WORD = {32{2'b10}};

  logic [63:0] memory [128];
  logic [63:0] unknown_word = 'x;

  // Sample on the rising edge. The read takes the word from before a write to the same row.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      // An idle edge leaves the output undefined: X in a four-state simulator, IDLE_WORD in a two-state one.
      rd_out <= $isunknown(unknown_word) ? unknown_word : IDLE_WORD;
    end
  end

endmodule
