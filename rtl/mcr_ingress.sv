// Ingress port and write buffer

module mcr_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [7:0]   s_axis_tdest,
  input  logic [6:0]   s_axis_tid,
  input  logic         s_axis_tuser,

  input  logic         init_done,

  input  logic         alloc_next_valid,
  input  logic [3:0]   alloc_slot,
  output logic         alloc_take,

  input  logic         rd_valid,
  input  logic         rd_bank,

  output logic [1:0]   wr_en,
  output logic [7:0]   wr_row,
  output logic [511:0] wr_data,

  output logic         bank_set,
  output logic [3:0]   bank_set_slot,
  output logic         bank_set_value,
  input  logic [15:0]  bank_bit,

  output logic         rec_load,
  output logic [3:0]   rec_slot,
  output logic [11:0]  rec_length,
  output logic [7:0]   rec_group,
  output logic [6:0]   rec_src,
  output logic         rec_lb,
  input  logic         rec_busy,

  output logic         exp_valid,
  output logic [3:0]   exp_slot,
  output logic [7:0]   exp_group,
  output logic [6:0]   exp_src,
  output logic         exp_lb
);

  typedef struct packed {
    logic [511:0] data;
    logic [3:0]   slot;
    logic [4:0]   beat;
    logic         discard;
    logic         last;
    logic [11:0]  length;
    logic [7:0]   group;
    logic [6:0]   src;
    logic         lb;
  } entry_t;

  logic         accept;
  logic         inside_frame;
  logic         inside_next;

  logic         in_valid;
  logic [511:0] in_data;
  logic [63:0]  in_keep;
  logic         in_last;
  logic [5:0]   in_beat;
  logic         port_clk;

  logic [3:0]   frame_slot;
  logic [7:0]   frame_group;
  logic [6:0]   frame_src;
  logic         frame_lb;
  logic         frame_clk;

  logic [7:0]   group_any;
  logic [2:0]   group_high [8];
  logic [5:0]   keep_high;
  entry_t       in_entry;

  entry_t       buffer [4];
  logic [2:0]   buffer_count;
  logic [2:0]   buffer_count_next;
  logic [3:0]   buffer_load;
  logic [3:0]   buffer_shift;
  logic [3:0]   buffer_clk;

  logic [1:0]   head_need;
  logic         head_choose;
  logic         head_record;
  logic [1:0]   read_busy;
  logic         choice;
  logic [1:0]   need_left;
  logic         head_done;

  logic [3:0]   candidate_slot;
  logic [4:0]   candidate_beat;
  logic         candidate_discard;
  logic         candidate_last;
  logic         candidate_bank;
  logic [1:0]   next_need;
  logic         next_choose;
  logic         next_record;

  logic         space_ok;

  // Take a beat at the port
  assign accept = s_axis_tvalid && s_axis_tready;
  assign alloc_take = accept && !inside_frame;
  assign inside_next = accept ? !s_axis_tlast : inside_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      inside_frame <= 1'b0;
      in_valid <= 1'b0;
      exp_valid <= 1'b0;
    end else begin
      inside_frame <= inside_next;
      in_valid <= accept;
      exp_valid <= alloc_take;
    end
  end

  mcr_clock_gate u_port_gate (
    .clk    (clk),
    .enable (accept),
    .scan_en(scan_en),
    .gclk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
  end

  // Number the beats, saturating at 32 to mark discards
  always_ff @(posedge clk) begin
    if (alloc_take) begin
      in_beat <= 6'd0;
    end else if (accept && !in_beat[5]) begin
      in_beat <= in_beat + 6'd1;
    end
  end

  // Keep the slot and side-band of the frame
  mcr_clock_gate u_frame_gate (
    .clk    (clk),
    .enable (alloc_take),
    .scan_en(scan_en),
    .gclk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_slot <= alloc_slot;
    frame_group <= s_axis_tdest;
    frame_src <= s_axis_tid;
    frame_lb <= s_axis_tuser;
  end

  assign exp_slot = frame_slot;
  assign exp_group = frame_group;
  assign exp_src = frame_src;
  assign exp_lb = frame_lb;

  // Find the highest kept byte in two levels of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |in_keep[8*g +: 8];
      group_high[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (in_keep[8*g + i]) begin
          group_high[g] = 3'(i);
        end
      end
    end

    keep_high = 6'd63;
    for (int g = 0; g < 8; g++) begin
      if (group_any[g]) begin
        keep_high = {3'(g), group_high[g]};
      end
    end
  end

  // Form the buffer entry of the input register
  always_comb begin
    in_entry.data = in_data;
    in_entry.slot = frame_slot;
    in_entry.beat = in_beat[4:0];
    in_entry.discard = in_beat[5];
    in_entry.last = in_last;
    in_entry.length = in_beat[5] ? 12'd2048 : {1'b0, in_beat[4:0], keep_high} + 12'd1;
    in_entry.group = frame_group;
    in_entry.src = frame_src;
    in_entry.lb = frame_lb;
  end

  // Serve the buffer head
  assign read_busy[0] = rd_valid && !rd_bank;
  assign read_busy[1] = rd_valid && rd_bank;
  assign choice = rd_valid && !rd_bank;

  // Hold every write of a last beat until the record register is free
  always_comb begin
    if (head_record && rec_busy) begin
      wr_en = 2'b00;
    end else if (head_choose) begin
      wr_en = choice ? 2'b10 : 2'b01;
    end else begin
      wr_en = head_need & ~read_busy;
    end
  end

  assign need_left = head_need & ~wr_en;
  assign head_done = buffer_count != 3'd0 && need_left == 2'b00 && !(head_record && rec_busy);

  assign wr_data = buffer[0].data;
  assign wr_row = {buffer[0].slot, buffer[0].beat[4:1]};

  assign bank_set = head_choose;
  assign bank_set_slot = buffer[0].slot;
  assign bank_set_value = choice;

  assign rec_load = head_done && head_record;
  assign rec_slot = buffer[0].slot;
  assign rec_length = buffer[0].length;
  assign rec_group = buffer[0].group;
  assign rec_src = buffer[0].src;
  assign rec_lb = buffer[0].lb;

  // Shift the buffer and append the input beat
  assign buffer_count_next = buffer_count - 3'(head_done) + 3'(in_valid);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      buffer_shift[k] = head_done && 3'(k + 1) < buffer_count;
      buffer_load[k] = buffer_shift[k] || (in_valid && 3'(k) == buffer_count - 3'(head_done));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 3'd0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    mcr_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (buffer_load[k]),
      .scan_en(scan_en),
      .gclk   (buffer_clk[k])
    );

    entry_t value;

    if (k < 3) begin : g_shift
      always_ff @(posedge buffer_clk[k]) begin
        value <= buffer_shift[k] ? buffer[k + 1] : in_entry;
      end
    end else begin : g_tail
      always_ff @(posedge buffer_clk[k]) begin
        value <= in_entry;
      end
    end

    assign buffer[k] = value;
  end

  // Decode the write of the next head
  always_comb begin
    if (head_done && buffer_count >= 3'd2) begin
      candidate_slot = buffer[1].slot;
      candidate_beat = buffer[1].beat;
      candidate_discard = buffer[1].discard;
      candidate_last = buffer[1].last;
    end else begin
      candidate_slot = in_entry.slot;
      candidate_beat = in_entry.beat;
      candidate_discard = in_entry.discard;
      candidate_last = in_entry.last;
    end

    if (bank_set && bank_set_slot == candidate_slot) begin
      candidate_bank = candidate_beat[0] ^ bank_set_value;
    end else begin
      candidate_bank = candidate_beat[0] ^ bank_bit[candidate_slot];
    end

    next_need = 2'b00;
    next_choose = 1'b0;
    next_record = candidate_last;
    if (candidate_discard) begin
      next_need = 2'b00;
    end else if (candidate_beat == 5'd0) begin
      next_need = candidate_last ? 2'b11 : 2'b00;
      next_choose = !candidate_last;
    end else begin
      next_need = candidate_bank ? 2'b10 : 2'b01;
    end
  end

  // Load the head decode for the next cycle
  always_ff @(posedge clk) begin
    if (rst || buffer_count_next == 3'd0) begin
      head_need <= 2'b00;
      head_choose <= 1'b0;
      head_record <= 1'b0;
    end else if (head_done || buffer_count == 3'd0) begin
      head_need <= next_need;
      head_choose <= next_choose;
      head_record <= next_record;
    end else begin
      head_need <= need_left;
    end
  end

  // Leave room for the beat after next
  always_comb begin
    if (accept) begin
      space_ok = buffer_count_next <= 3'd2;
    end else begin
      space_ok = buffer_count_next <= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= init_done && !rst_next && space_ok && (inside_next || alloc_next_valid);
    end
  end

endmodule
