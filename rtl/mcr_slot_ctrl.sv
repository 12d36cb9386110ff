// Staging slot controller

module mcr_slot_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        alloc_take,
  output logic [3:0]  alloc_slot,
  output logic        alloc_next_valid,

  input  logic        bank_set,
  input  logic [3:0]  bank_set_slot,
  input  logic        bank_set_value,
  output logic [15:0] bank_bit,

  input  logic        rec_load,
  input  logic [3:0]  rec_slot,
  input  logic [11:0] rec_length,
  input  logic [7:0]  rec_group,
  input  logic [6:0]  rec_src,
  input  logic        rec_lb,
  output logic        rec_busy,

  input  logic        rec_rd,
  input  logic [3:0]  rec_rd_slot,
  output logic [11:0] rec_rd_length,

  output logic [15:0] written,

  input  logic        push_copy,
  input  logic [3:0]  push_slot,
  input  logic        copy_done,
  input  logic [3:0]  copy_done_slot,
  input  logic        frame_done,
  input  logic [3:0]  frame_done_slot
);

  logic        alloc_valid;
  logic [15:0] free;
  logic [15:0] expansion_done;
  logic [7:0]  reference_count [16];
  logic [15:0] count_zero;
  logic [15:0] release_slot;

  logic        reserve_load;
  logic        any_free;
  logic [3:0]  lowest_free;

  logic        record_valid;
  logic [3:0]  record_slot;
  logic [27:0] record_row;
  logic        record_write;
  logic        record_clk;

  logic [45:0] record_rdata;
  logic [33:0] unused_record_bits;

  // Find the lowest free slot
  always_comb begin
    any_free = |free;
    lowest_free = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (free[s]) begin
        lowest_free = 4'(s);
      end
    end
  end

  // Reload the reserve register when it is empty or taken
  assign reserve_load = !alloc_valid || alloc_take;
  assign alloc_next_valid = !reserve_load || any_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else if (reserve_load) begin
      alloc_valid <= any_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_load && any_free) begin
      alloc_slot <= lowest_free;
    end
  end

  // Free a slot once written, expanded and without copies
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      count_zero[s] = reference_count[s] == 8'd0;
    end
  end

  assign release_slot = written & expansion_done & count_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 16'hffff;
      written <= 16'h0000;
      expansion_done <= 16'h0000;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (release_slot[s]) begin
          free[s] <= 1'b1;
        end else if (reserve_load && any_free && lowest_free == 4'(s)) begin
          free[s] <= 1'b0;
        end

        if (release_slot[s]) begin
          written[s] <= 1'b0;
        end else if (record_write && record_slot == 4'(s)) begin
          written[s] <= 1'b1;
        end

        if (release_slot[s]) begin
          expansion_done[s] <= 1'b0;
        end else if (frame_done && frame_done_slot == 4'(s)) begin
          expansion_done[s] <= 1'b1;
        end
      end
    end
  end

  // Count copies in flight per slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (rst) begin
        reference_count[s] <= 8'd0;
      end else begin
        case ({push_copy && push_slot == 4'(s), copy_done && copy_done_slot == 4'(s)})
          2'b10: reference_count[s] <= reference_count[s] + 8'd1;
          2'b01: reference_count[s] <= reference_count[s] - 8'd1;
          default: reference_count[s] <= reference_count[s];
        endcase
      end
    end
  end

  // Keep the bank of beat 0
  always_ff @(posedge clk) begin
    if (bank_set) begin
      bank_bit[bank_set_slot] <= bank_set_value;
    end
  end

  // Hold the record of a finished frame
  assign rec_busy = record_valid;
  assign record_write = record_valid && !rec_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (rec_load) begin
      record_valid <= 1'b1;
    end else if (record_write) begin
      record_valid <= 1'b0;
    end
  end

  mcr_clock_gate u_record_gate (
    .clk    (clk),
    .enable (rec_load),
    .scan_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_slot <= rec_slot;
    record_row <= {rec_lb, rec_src, rec_group, rec_length};
  end

  // Share the record macro, egress read first
  mcr_sram_32x46 u_records (
    .clk  (clk),
    .ce   (rec_rd || record_valid),
    .we   (!rec_rd),
    .addr (rec_rd ? {1'b0, rec_rd_slot} : {1'b0, record_slot}),
    .wdata({18'd0, record_row}),
    .rdata(record_rdata)
  );

  assign rec_rd_length = record_rdata[11:0];
  assign unused_record_bits = record_rdata[45:12];

endmodule
