// Credit bank

module mcr_credit_bank #(
  parameter int NUM_VF = 128
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_next,
  input  logic              scan_en,

  input  logic              cr_valid,
  input  logic [6:0]        cr_vf,
  input  logic              cr_kind,
  input  logic [9:0]        cr_count,
  output logic              cr_ready,

  input  logic              init_done,

  input  logic              consume_credit,
  input  logic [NUM_VF-1:0] pick_onehot,
  output logic [NUM_VF-1:0] eligible,

  input  logic [6:0]        credit_rd_vf,
  output logic [7:0]        credit_rd_queue,
  output logic [9:0]        credit_rd_ring
);

  // Port register
  logic       port_valid;
  logic [6:0] port_vf;
  logic       port_kind;
  logic [9:0] port_count;

  // Decode register
  logic       decode_clk;
  logic [NUM_VF-1:0] decode_hit;
  logic       decode_valid;
  logic [6:0] decode_vf;
  logic       decode_kind;
  logic [9:0] decode_base;
  logic [9:0] decode_amount;

  logic [7:0] queue_credit [NUM_VF];
  logic [9:0] ring_credit [NUM_VF];

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      cr_ready <= init_done & ~rst_next;
      port_valid <= cr_valid & cr_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_vf <= cr_vf;
    port_kind <= cr_kind;
    port_count <= cr_count;
  end

  // Decode the VF one-hot, dropping returns that change nothing
  logic [NUM_VF-1:0] port_hit;

  always_comb begin
    for (int v = 0; v < NUM_VF; v++) begin
      port_hit[v] = port_vf == 7'(v);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_hit <= '0;
      decode_valid <= 1'b0;
    end else begin
      decode_hit <= port_valid && port_count != '0 ? port_hit : '0;
      decode_valid <= port_valid && port_count != '0 && |port_hit;
    end
  end

  mcr_clock_gate u_decode_gate (
    .clk    (clk),
    .enable (port_valid),
    .scan_en(scan_en),
    .gclk   (decode_clk)
  );

  // Read the returned credit a cycle ahead of its add
  logic [7:0]  port_queue;
  logic [9:0]  port_ring;
  logic [9:0]  port_read;
  logic [9:0]  port_amount;
  logic [NUM_VF-1:0] taken;
  logic        port_taken;
  logic        port_same;
  logic [9:0]  return_keep;
  logic [9:0]  return_take;

  always_comb begin
    port_queue = '0;
    port_ring = '0;
    for (int v = 0; v < NUM_VF; v++) begin
      port_queue = port_queue | ({8{port_hit[v]}} & queue_credit[v]);
      port_ring = port_ring | ({10{port_hit[v]}} & ring_credit[v]);
    end
  end

  assign port_read = port_kind ? port_ring : {2'b00, port_queue};

  // Clip queue returns to the queue maximum
  assign port_amount = port_kind || port_count[9:8] == 2'b00 ? port_count : 10'd255;

  // Catch a decrement or an add on the same credit at the next edge
  assign port_taken = |(taken & port_hit);
  assign port_same = decode_valid && decode_vf == port_vf && decode_kind == port_kind;

  // A decrement without a return of this kind goes into the amount, since old - 1 never saturates.
  always_ff @(posedge decode_clk) begin
    decode_vf <= port_vf;
    decode_kind <= port_kind;
    if (port_same) begin
      decode_base <= port_taken ? return_take : return_keep;
      decode_amount <= port_amount;
    end else begin
      decode_base <= port_read;
      decode_amount <= port_amount - 10'(port_taken);
    end
  end

  // Add the return to its base
  logic [10:0] return_sum;
  logic [10:0] return_less;
  logic [7:0]  queue_return_keep;
  logic [7:0]  queue_return_take;
  logic [9:0]  ring_return_keep;
  logic [9:0]  ring_return_take;
  logic        return_take_any;

  // Form the saturated sums with and without the decrement
  assign return_sum = {1'b0, decode_base} + {1'b0, decode_amount};
  assign return_less = return_sum - 11'd1;
  assign queue_return_keep = return_sum[8] ? 8'd255 : return_sum[7:0];
  assign queue_return_take = return_less[8] ? 8'd255 : return_less[7:0];
  assign ring_return_keep = return_sum[10] ? 10'd1023 : return_sum[9:0];
  assign ring_return_take = return_less[10] ? 10'd1023 : return_less[9:0];
  assign return_take_any = return_less != 11'd0;
  assign return_keep = decode_kind ? ring_return_keep : {2'b00, queue_return_keep};
  assign return_take = decode_kind ? ring_return_take : {2'b00, queue_return_take};

  // Update each credit pair
  for (genvar v = 0; v < NUM_VF; v++) begin : g_vf
    logic       returned;
    logic       queue_return;
    logic       ring_return;
    logic       take;
    logic [7:0] queue_keep_next;
    logic [7:0] queue_take_next;
    logic [9:0] ring_keep_next;
    logic [9:0] ring_take_next;
    logic       eligible_keep_next;
    logic       eligible_take_next;

    assign returned = decode_hit[v];
    assign queue_return = returned & ~decode_kind;
    assign ring_return = returned & decode_kind;

    // Form both outcomes from registered values
    assign queue_keep_next = queue_return ? queue_return_keep : queue_credit[v];
    assign queue_take_next = queue_return ? queue_return_take : queue_credit[v] - 8'd1;
    assign ring_keep_next = ring_return ? ring_return_keep : ring_credit[v];
    assign ring_take_next = ring_return ? ring_return_take : ring_credit[v] - 10'd1;

    // A return of at least one leaves its credit nonzero, since base + amount is at least one even when a
    // decrement went into the amount. A pick only takes from a pair of nonzero credits, so a taken credit
    // becomes zero only when it was one and gets no return.
    assign eligible_keep_next = (queue_credit[v] != '0 || queue_return) && (ring_credit[v] != '0 || ring_return);
    assign eligible_take_next = (queue_return ? return_take_any : queue_credit[v] != 8'd1)
                             && (ring_return ? return_take_any : ring_credit[v] != 10'd1);

    // Select late with the one-hot pick
    assign take = consume_credit & pick_onehot[v] & eligible[v];
    assign taken[v] = take;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_credit[v] <= '0;
        ring_credit[v] <= '0;
        eligible[v] <= 1'b0;
      end else if (take) begin
        queue_credit[v] <= queue_take_next;
        ring_credit[v] <= ring_take_next;
        eligible[v] <= eligible_take_next;
      end else begin
        queue_credit[v] <= queue_keep_next;
        ring_credit[v] <= ring_keep_next;
        eligible[v] <= eligible_keep_next;
      end
    end
  end

  // Read one pair for the registers
  always_comb begin
    credit_rd_queue = '0;
    credit_rd_ring = '0;
    for (int v = 0; v < NUM_VF; v++) begin
      credit_rd_queue = credit_rd_queue | ({8{credit_rd_vf == 7'(v)}} & queue_credit[v]);
      credit_rd_ring = credit_rd_ring | ({10{credit_rd_vf == 7'(v)}} & ring_credit[v]);
    end
  end

endmodule
