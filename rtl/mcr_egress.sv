// Egress copy sequencer and tag edit

module mcr_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_copy,
  input  logic [3:0]   desc_slot,
  input  logic [6:0]   desc_vf,
  input  logic [6:0]   desc_src,
  input  logic         desc_lb,
  input  logic         desc_first,
  output logic         cq_full,

  input  logic [15:0]  written,
  input  logic [15:0]  bank_bit,

  output logic         rec_rd,
  output logic [3:0]   rec_rd_slot,
  input  logic [11:0]  rec_rd_length,

  input  logic         vfc_reg_access,
  input  logic         vfc_reg_we,
  input  logic [6:0]   vfc_reg_vf,
  input  logic [17:0]  vfc_reg_wdata,
  output logic [17:0]  vfc_rdata,

  output logic         rd_valid,
  output logic         rd_bank,
  output logic [7:0]   rd_row,
  input  logic [511:0] rd_data,

  output logic         copy_done,
  output logic [3:0]   copy_done_slot,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [6:0]   m_axis_tdest,
  output logic [6:0]   m_axis_tid,
  output logic         m_axis_tuser
);

  typedef struct packed {
    logic [3:0]  slot;
    logic [6:0]  vf;
    logic [6:0]  src;
    logic        lb;
    logic        first;
  } descriptor_t;

  typedef struct packed {
    logic [3:0]  slot;
    logic [6:0]  vf;
    logic [6:0]  src;
    logic        lb;
    logic [1:0]  mode;
    logic [15:0] tci;
    logic [10:0] length_m1;
  } front_t;

  typedef struct packed {
    logic [6:0]  vf;
    logic [6:0]  src;
    logic        lb;
    logic        insert;
    logic        strip_ok;
    logic [15:0] tci;
    logic [5:0]  keep_plain;
    logic [5:0]  keep_edit;
    logic        change;
  } copy_t;

  typedef struct packed {
    logic [511:0] data;
    logic         first;
    logic         last;
    logic         tag_match;
  } beat_t;

  // copy queue
  descriptor_t queue [4];
  descriptor_t queue_in;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [3:0]  queue_shift;
  logic [3:0]  queue_load;
  logic [3:0]  queue_clk;
  logic        pop;

  // front
  logic [63:0] config_rdata;
  logic [45:0] unused_config_bits;
  logic        s1_valid;
  descriptor_t s1;
  logic        s1_clk;
  logic [10:0] record_length_m1;
  logic        record_clk;
  front_t      stage [3];
  front_t      stage_in;
  logic [1:0]  stage_wp;
  logic [1:0]  stage_rp;
  logic [2:0]  stage_clk;
  logic [1:0]  front_count;
  logic        stage_ready;
  front_t      stage_head;

  // sequencer
  logic        seq_valid;
  logic [4:0]  seq_beat;
  logic [3:0]  seq_slot;
  logic [4:0]  seq_last_beat;
  logic        seq_one_beat;
  copy_t       seq_copy;
  copy_t       take_copy;
  logic        seq_clk;
  logic        request;
  logic        seq_end;
  logic        take;

  // staging read pipeline
  logic        read_first;
  logic        read_last;
  logic        request_clk;
  logic        valid_d1;
  logic        first_d1;
  logic        last_d1;
  logic        valid_d2;
  logic        first_d2;
  logic        last_d2;

  // copies and beats ahead of the edit
  copy_t       info [8];
  logic [2:0]  info_wp;
  logic [2:0]  info_rp;
  logic [7:0]  info_clk;
  beat_t       raw [8];
  beat_t       raw_in;
  logic [2:0]  raw_wp;
  logic [2:0]  raw_rp;
  logic [7:0]  raw_clk;
  logic [3:0]  fifo_count;
  logic [3:0]  raw_count;

  // edit
  beat_t       head;
  logic [511:0] next_data;
  logic        next_last;
  copy_t       copy;
  logic        head_valid;
  logic        next_valid;
  logic        extra_pending;
  logic        strip_state;
  logic [31:0] tail;
  logic        tail_clk;
  logic        strip_now;
  logic        grow;
  logic        shrink;
  logic        edit_strip;
  logic        edit_insert;
  logic        at_first;
  logic        ready;
  logic        produce;
  logic        edit_last;
  logic [1:0]  pop_count;
  logic [2:0]  raw_rp_popped;
  logic [3:0]  fifo_count_kept;
  logic [3:0]  fifo_count_popped;
  logic [3:0]  raw_count_kept;
  logic [3:0]  raw_count_popped;
  logic [5:0]  keep_count_m1;
  logic [63:0] edit_keep;
  logic [511:0] edit_data;

  // output register
  logic        out_clk;

  // Queue descriptors from the pick loop
  assign queue_in = '{slot: desc_slot, vf: desc_vf, src: desc_src, lb: desc_lb, first: desc_first};

  assign pop = queue_count != 3'd0 && front_count != 2'd3 && written[queue[0].slot] && !vfc_reg_access;
  assign queue_count_next = queue_count - 3'(pop) + 3'(push_copy);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      queue_shift[k] = pop && 3'(k + 1) < queue_count;
      queue_load[k] = queue_shift[k] || (push_copy && 3'(k) == queue_count - 3'(pop));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      cq_full <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      cq_full <= queue_count_next == 3'd4;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_queue
    mcr_clock_gate u_queue_gate (
      .clk    (clk),
      .enable (queue_load[k]),
      .scan_en(scan_en),
      .gclk   (queue_clk[k])
    );

    descriptor_t value;

    if (k < 3) begin : g_shift
      always_ff @(posedge queue_clk[k]) begin
        value <= queue_shift[k] ? queue[k + 1] : queue_in;
      end
    end else begin : g_tail
      always_ff @(posedge queue_clk[k]) begin
        value <= queue_in;
      end
    end

    assign queue[k] = value;
  end

  // Read the VF configuration and the record at the pop
  mcr_sram_128x64 u_vf_config (
    .clk  (clk),
    .ce   (pop || vfc_reg_access),
    .we   (vfc_reg_access && vfc_reg_we),
    .addr (vfc_reg_access ? vfc_reg_vf : queue[0].vf),
    .wdata({46'd0, vfc_reg_wdata}),
    .rdata(config_rdata)
  );

  assign vfc_rdata = config_rdata[17:0];
  assign unused_config_bits = config_rdata[63:18];

  assign rec_rd = pop && queue[0].first;
  assign rec_rd_slot = queue[0].slot;

  // Hold the descriptor while its reads are in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop;
    end
  end

  mcr_clock_gate u_s1_gate (
    .clk    (clk),
    .enable (pop),
    .scan_en(scan_en),
    .gclk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1 <= queue[0];
  end

  // Reload the frame record on every first copy
  mcr_clock_gate u_record_gate (
    .clk    (clk),
    .enable (s1_valid && s1.first),
    .scan_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_length_m1 <= 11'(rec_rd_length - 12'd1);
  end

  // Capture the macro data into S2
  always_comb begin
    stage_in.slot = s1.slot;
    stage_in.vf = s1.vf;
    stage_in.src = s1.src;
    stage_in.lb = s1.lb;
    stage_in.mode = config_rdata[17:16];
    stage_in.tci = config_rdata[15:0];
    stage_in.length_m1 = s1.first ? 11'(rec_rd_length - 12'd1) : record_length_m1;
  end

  // S2 can hold all three descriptors once S1 has emptied into it.
  for (genvar k = 0; k < 3; k++) begin : g_stage
    mcr_clock_gate u_stage_gate (
      .clk    (clk),
      .enable (s1_valid && stage_wp == 2'(k)),
      .scan_en(scan_en),
      .gclk   (stage_clk[k])
    );

    front_t value;

    always_ff @(posedge stage_clk[k]) begin
      value <= stage_in;
    end

    assign stage[k] = value;
  end

  assign stage_ready = front_count > {1'b0, s1_valid};
  assign stage_head = stage[stage_rp];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_wp <= 2'd0;
      stage_rp <= 2'd0;
      front_count <= 2'd0;
    end else begin
      if (s1_valid) begin
        stage_wp <= stage_wp == 2'd2 ? 2'd0 : stage_wp + 2'd1;
      end
      if (take) begin
        stage_rp <= stage_rp == 2'd2 ? 2'd0 : stage_rp + 2'd1;
      end
      front_count <= front_count + 2'(pop) - 2'(take);
    end
  end

  // Sequence the beats of one copy
  assign request = seq_valid && !raw_count[3];
  assign seq_end = request && seq_beat == seq_last_beat;
  assign take = (!seq_valid || seq_end) && stage_ready;

  assign copy_done = seq_end;
  assign copy_done_slot = seq_slot;

  always_comb begin
    take_copy.vf = stage_head.vf;
    take_copy.src = stage_head.src;
    take_copy.lb = stage_head.lb;
    take_copy.insert = stage_head.mode == 2'd2 && stage_head.length_m1 >= 11'd11;
    take_copy.strip_ok = stage_head.mode == 2'd1 && stage_head.length_m1 >= 11'd15;
    take_copy.tci = stage_head.tci;
    take_copy.keep_plain = stage_head.length_m1[5:0];
    take_copy.keep_edit = take_copy.insert ? take_copy.keep_plain + 6'd4 : take_copy.keep_plain - 6'd4;
    take_copy.change = take_copy.insert ? take_copy.keep_plain >= 6'd60 : take_copy.keep_plain <= 6'd3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
    end else if (take) begin
      seq_valid <= 1'b1;
    end else if (seq_end) begin
      seq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      seq_beat <= 5'd0;
    end else if (request) begin
      seq_beat <= seq_beat + 5'd1;
    end
  end

  mcr_clock_gate u_seq_gate (
    .clk    (clk),
    .enable (take),
    .scan_en(scan_en),
    .gclk   (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    seq_slot <= stage_head.slot;
    seq_last_beat <= stage_head.length_m1[10:6];
    seq_one_beat <= stage_head.length_m1[10:6] == 5'd0;
    seq_copy <= take_copy;
  end

  // Load the staging read request
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_bank <= 1'b1;
    end else begin
      rd_valid <= request;
      if (request) begin
        rd_bank <= seq_one_beat ? !rd_bank : seq_beat[0] ^ bank_bit[seq_slot];
      end
    end
  end

  mcr_clock_gate u_request_gate (
    .clk    (clk),
    .enable (request),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    rd_row <= {seq_slot, seq_beat[4:1]};
    read_first <= seq_beat == 5'd0;
    read_last <= seq_beat == seq_last_beat;
  end

  // Follow the read through the macros and lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= rd_valid;
      valid_d2 <= valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    first_d1 <= read_first;
    last_d1 <= read_last;
    first_d2 <= first_d1;
    last_d2 <= last_d1;
  end

  // Queue the copy parameters at its first read
  for (genvar k = 0; k < 8; k++) begin : g_info
    mcr_clock_gate u_info_gate (
      .clk    (clk),
      .enable (request && seq_beat == 5'd0 && info_wp == 3'(k)),
      .scan_en(scan_en),
      .gclk   (info_clk[k])
    );

    copy_t value;

    always_ff @(posedge info_clk[k]) begin
      value <= seq_copy;
    end

    assign info[k] = value;
  end

  // Queue the raw beats
  assign raw_in.data = rd_data;
  assign raw_in.first = first_d2;
  assign raw_in.last = last_d2;
  assign raw_in.tag_match = rd_data[103:96] == 8'h81 && rd_data[111:104] == 8'h00;

  for (genvar k = 0; k < 8; k++) begin : g_raw
    mcr_clock_gate u_raw_gate (
      .clk    (clk),
      .enable (valid_d2 && raw_wp == 3'(k)),
      .scan_en(scan_en),
      .gclk   (raw_clk[k])
    );

    beat_t value;

    always_ff @(posedge raw_clk[k]) begin
      value <= raw_in;
    end

    assign raw[k] = value;
  end

  // Pick the head copy and its first two raw beats
  assign head = raw[raw_rp];
  assign next_data = raw[raw_rp + 3'd1].data;
  assign next_last = raw[raw_rp + 3'd1].last;
  assign copy = info[info_rp];
  assign head_valid = fifo_count != 4'd0;
  assign next_valid = fifo_count >= 4'd2;

  // Decide the edit of this beat
  assign strip_now = head.first ? copy.strip_ok && head.tag_match : strip_state;
  assign grow = copy.insert && copy.change;
  assign shrink = strip_now && copy.change;
  assign edit_strip = !extra_pending && strip_now;
  assign edit_insert = extra_pending || copy.insert;
  assign at_first = !extra_pending && head.first;

  assign ready = extra_pending || (head_valid && (head.last || next_valid));
  assign produce = ready && (!m_axis_tvalid || m_axis_tready);

  always_comb begin
    if (extra_pending) begin
      edit_last = 1'b1;
      pop_count = 2'd1;
    end else if (head.last) begin
      edit_last = !grow;
      pop_count = grow ? 2'd0 : 2'd1;
    end else if (shrink && next_last) begin
      edit_last = 1'b1;
      pop_count = 2'd2;
    end else begin
      edit_last = 1'b0;
      pop_count = 2'd1;
    end
  end

  // Shift the bytes by the tag
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (edit_strip) begin
        if (at_first && p < 12) begin
          edit_data[8*p +: 8] = head.data[8*p +: 8];
        end else if (p < 60) begin
          edit_data[8*p +: 8] = head.data[8*(p + 4) +: 8];
        end else begin
          edit_data[8*p +: 8] = next_data[8*(p - 60) +: 8];
        end
      end else if (edit_insert) begin
        if (at_first) begin
          if (p < 12) begin
            edit_data[8*p +: 8] = head.data[8*p +: 8];
          end else if (p == 12) begin
            edit_data[8*p +: 8] = 8'h81;
          end else if (p == 13) begin
            edit_data[8*p +: 8] = 8'h00;
          end else if (p == 14) begin
            edit_data[8*p +: 8] = copy.tci[15:8];
          end else if (p == 15) begin
            edit_data[8*p +: 8] = copy.tci[7:0];
          end else begin
            edit_data[8*p +: 8] = head.data[8*(p - 4) +: 8];
          end
        end else if (p < 4) begin
          edit_data[8*p +: 8] = tail[8*p +: 8];
        end else begin
          edit_data[8*p +: 8] = head.data[8*(p - 4) +: 8];
        end
      end else begin
        edit_data[8*p +: 8] = head.data[8*p +: 8];
      end
    end
  end

  // Keep the bytes that exist and clear the rest
  assign keep_count_m1 = (edit_strip || edit_insert) ? copy.keep_edit : copy.keep_plain;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      edit_keep[p] = !edit_last || 6'(p) <= keep_count_m1;
    end
  end

  // Advance the edit state
  always_ff @(posedge clk) begin
    if (rst) begin
      extra_pending <= 1'b0;
    end else if (produce) begin
      extra_pending <= !extra_pending && head.last && grow;
    end
  end

  always_ff @(posedge clk) begin
    if (produce && !extra_pending) begin
      strip_state <= strip_now;
    end
  end

  mcr_clock_gate u_tail_gate (
    .clk    (clk),
    .enable (produce && !extra_pending),
    .scan_en(scan_en),
    .gclk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= head.data[511:480];
  end

  // Move the FIFO pointers and counts
  // m_axis_tready reaches produce late in the cycle (the port's input budget takes 450 ps of the 943 ps
  // period), so each pointer and count forms its next value with and without the pop ahead of produce,
  // which then picks one.
  assign raw_rp_popped = raw_rp + 3'(pop_count);
  assign fifo_count_kept = fifo_count + 4'(valid_d2);
  assign fifo_count_popped = fifo_count + 4'(valid_d2) - 4'(pop_count);
  assign raw_count_kept = raw_count + 4'(request);
  assign raw_count_popped = raw_count + 4'(request) - 4'(pop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_wp <= 3'd0;
      raw_rp <= 3'd0;
      info_wp <= 3'd0;
      info_rp <= 3'd0;
      fifo_count <= 4'd0;
      raw_count <= 4'd0;
    end else begin
      if (valid_d2) begin
        raw_wp <= raw_wp + 3'd1;
      end
      raw_rp <= produce ? raw_rp_popped : raw_rp;
      if (request && seq_beat == 5'd0) begin
        info_wp <= info_wp + 3'd1;
      end
      if (produce && edit_last) begin
        info_rp <= info_rp + 3'd1;
      end
      fifo_count <= produce ? fifo_count_popped : fifo_count_kept;
      raw_count <= produce ? raw_count_popped : raw_count_kept;
    end
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (produce) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Open the gate in reset too, so that tkeep and tlast are known before the first beat
  mcr_clock_gate u_out_gate (
    .clk    (clk),
    .enable (produce | rst),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int p = 0; p < 64; p++) begin
      m_axis_tdata[8*p +: 8] <= edit_keep[p] ? edit_data[8*p +: 8] : 8'h00;
    end
    if (rst) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tkeep <= edit_keep;
      m_axis_tlast <= edit_last;
    end
    m_axis_tdest <= copy.vf;
    m_axis_tid <= copy.src;
    m_axis_tuser <= copy.lb;
  end

endmodule
