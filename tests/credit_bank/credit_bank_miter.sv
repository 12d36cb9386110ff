// Credit bank against its frozen revision

module credit_bank_miter #(
  parameter int NUM_VF = 4
) (
  input logic              clk,
  input logic              rst,
  input logic              rst_next,
  input logic              cr_valid,
  input logic [6:0]        cr_vf,
  input logic              cr_kind,
  input logic [9:0]        cr_count,
  input logic              init_done,
  input logic              consume_credit,
  input logic [NUM_VF-1:0] pick_onehot,
  input logic [6:0]        credit_rd_vf
);

  logic              ready_now;
  logic              ready_frozen;
  logic [NUM_VF-1:0] eligible_now;
  logic [NUM_VF-1:0] eligible_frozen;
  logic [7:0]        queue_now;
  logic [7:0]        queue_frozen;
  logic [9:0]        ring_now;
  logic [9:0]        ring_frozen;

  mcr_credit_bank #(.NUM_VF(NUM_VF)) u_now (
    .clk, .rst, .rst_next, .scan_en(1'b0), .cr_valid, .cr_vf, .cr_kind, .cr_count, .cr_ready(ready_now),
    .init_done, .consume_credit, .pick_onehot, .eligible(eligible_now), .credit_rd_vf,
    .credit_rd_queue(queue_now), .credit_rd_ring(ring_now)
  );

  mcr_credit_bank_frozen #(.NUM_VF(NUM_VF)) u_frozen (
    .clk, .rst, .rst_next, .scan_en(1'b0), .cr_valid, .cr_vf, .cr_kind, .cr_count, .cr_ready(ready_frozen),
    .init_done, .consume_credit, .pick_onehot, .eligible(eligible_frozen), .credit_rd_vf,
    .credit_rd_queue(queue_frozen), .credit_rd_ring(ring_frozen)
  );

  // Start both from reset
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (rst);
    end
  end

  // Compare every output after the first edge
  always @(posedge clk) begin
    if (started) begin
      assert (ready_now == ready_frozen);
      assert (eligible_now == eligible_frozen);
      assert (queue_now == queue_frozen);
      assert (ring_now == ring_frozen);
    end
  end

endmodule
