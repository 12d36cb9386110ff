// Ulysses-MCR reference model

`timescale 1ns/1ps

module mcr_model #(
  parameter int NUM_VF = 96
) (
  input  logic         core_clk,
  input  logic         axil_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [7:0]   s_axis_tdest,
  input  logic [6:0]   s_axis_tid,
  input  logic         s_axis_tuser,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [6:0]   m_axis_tdest,
  output logic [6:0]   m_axis_tid,
  output logic         m_axis_tuser,

  input  logic         cr_valid,
  output logic         cr_ready,
  input  logic [6:0]   cr_vf,
  input  logic         cr_kind,
  input  logic [9:0]   cr_count,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // Sizes
  localparam int SLOTS = 16;
  localparam int SLOT_BEATS = 32;
  localparam int WB_DEPTH = 4;
  localparam int EQ_DEPTH = 16;
  localparam int LA_DEPTH = 3;
  localparam int CQ_DEPTH = 4;
  // The front count allows three descriptors after a pop, all of which can reach S2 while the
  // sequencer holds a long copy, so S2 is given room for three.
  localparam int S2_DEPTH = 3;
  localparam int RAW_DEPTH = 8;
  localparam int QUEUE_MAX = 255;
  localparam int RING_MAX = 1023;

  // Register access kinds
  localparam logic [2:0] KIND_GT_WRITE = 3'd0;
  localparam logic [2:0] KIND_GT_READ = 3'd1;
  localparam logic [2:0] KIND_VF_WRITE = 3'd2;
  localparam logic [2:0] KIND_VF_READ = 3'd3;
  localparam logic [2:0] KIND_DROP_READ = 3'd4;
  localparam logic [2:0] KIND_CREDIT_READ = 3'd5;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef struct packed {
    logic [3:0]   slot;
    logic [5:0]   beat;
    logic         first;
    logic         last;
    logic         discard;
    logic [11:0]  length;
    logic [7:0]   group;
    logic [6:0]   src;
    logic         lb;
    logic         written0;
    logic         written1;
    logic [511:0] data;
  } beat_entry_t;

  typedef struct packed {
    logic [11:0] length;
    logic [7:0]  group;
    logic [6:0]  src;
    logic        lb;
  } record_t;

  typedef struct packed {
    logic [3:0] slot;
    logic [7:0] group;
    logic [6:0] src;
    logic       lb;
  } expand_entry_t;

  typedef struct packed {
    logic [127:0] bitmap;
    logic [3:0]   slot;
    logic [6:0]   src;
    logic         lb;
  } look_entry_t;

  typedef struct packed {
    logic [3:0] slot;
    logic [6:0] vf;
    logic [6:0] src;
    logic       lb;
    logic       first;
  } desc_t;

  typedef struct packed {
    desc_t       desc;
    logic [1:0]  mode;
    logic [15:0] tci;
    logic [11:0] length;
  } copy_t;

  typedef struct packed {
    logic         valid;
    logic         bank;
    copy_t        copy;
    logic [4:0]   beat;
    logic [511:0] data;
  } raw_entry_t;

  // Reset pipelines
  logic core_rst_port;
  logic core_rst;
  logic axil_rst_port;
  logic axil_rst;

  // Memories
  logic [127:0] group_table [256];
  logic [17:0]  vf_config [128];
  record_t      records [SLOTS];
  logic [63:0]  drop_counter [128];
  logic [511:0] staging [SLOTS][SLOT_BEATS];

  // Initialization
  logic       init_done;
  logic [7:0] init_row;

  // Core side of the register handshake
  logic         ack;
  logic         access_busy;
  logic         access_wait;
  logic [127:0] access_value;
  logic [127:0] result;

  // Credit bank
  logic        return_port_valid;
  logic [6:0]  return_port_vf;
  logic        return_port_kind;
  logic [9:0]  return_port_count;
  logic        return_decode_valid;
  logic [6:0]  return_decode_vf;
  logic        return_decode_kind;
  logic [9:0]  return_decode_count;
  logic        cr_ready_q;
  logic [7:0]  queue_credit [NUM_VF];
  logic [9:0]  ring_credit [NUM_VF];

  // Drop counters
  logic [1:0]  precount [NUM_VF];
  logic        pending [NUM_VF];
  logic        carry_read_valid;
  logic [6:0]  carry_read_vf;
  logic        carry_write_valid;
  logic [6:0]  carry_write_vf;
  logic [63:0] carry_write_value;

  // Pick loop
  logic              loop_valid;
  logic [NUM_VF-1:0] loop_mask;
  logic [3:0]        loop_slot;
  logic [6:0]        loop_src;
  logic              loop_lb;
  logic              loop_no_copy;

  // Expansion
  expand_entry_t expand_queue [EQ_DEPTH];
  int            expand_count;
  logic          table_read_valid;
  look_entry_t   table_read;
  look_entry_t   lookahead [LA_DEPTH];
  int            look_count;
  int            look_free;

  // Ingress
  logic        s_tready_q;
  logic        in_frame;
  logic [3:0]  frame_slot;
  logic [5:0]  frame_beat;
  logic [7:0]  frame_group;
  logic [6:0]  frame_src;
  logic        frame_lb;
  logic        input_valid;
  beat_entry_t input_beat;
  beat_entry_t write_buffer [WB_DEPTH];
  int          write_count;
  logic        record_valid;
  logic [3:0]  record_slot;
  record_t     record_hold;

  // Slot controller
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] slot_expanded;
  logic [SLOTS-1:0] bank_bit;
  logic [7:0]       ref_count [SLOTS];
  logic             reserve_valid;
  logic [3:0]       reserve_slot;

  // Egress
  desc_t        copy_queue [CQ_DEPTH];
  int           copy_count;
  logic         copy_full;
  logic         s1_valid;
  copy_t        s1_copy;
  record_t      s1_record;
  copy_t        s2_copy [S2_DEPTH];
  int           s2_count;
  logic [11:0]  egress_length;
  logic         seq_valid;
  copy_t        seq_copy;
  logic [4:0]   seq_beat;
  raw_entry_t   read_request;
  raw_entry_t   read_latched;
  raw_entry_t   read_lane;
  logic         last_read_bank;
  int           raw_reserved;
  raw_entry_t   raw_fifo [RAW_DEPTH];
  int           raw_count;
  logic [31:0]  edit_tail;
  logic         edit_strip;
  logic         edit_extra;
  logic         out_valid;
  logic [511:0] out_data;
  logic [63:0]  out_keep;
  logic         out_last;
  logic [6:0]   out_dest;
  logic [6:0]   out_id;
  logic         out_user;

  // Register side
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ACT_WRITE,
    PHASE_WAIT_WRITE,
    PHASE_RESP_WRITE,
    PHASE_ACT_READ,
    PHASE_WAIT_READ,
    PHASE_RESP_READ
  } phase_t;

  phase_t       phase;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         aw_held;
  logic         w_held;
  logic         ar_held;
  logic [11:0]  aw_addr;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic [11:0]  ar_addr;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         rvalid_q;
  logic [1:0]   rresp_q;
  logic [31:0]  rdata_q;
  logic [7:0]   gt_index;
  logic [31:0]  gt_data [4];
  logic [63:0]  drop_snapshot;
  logic         req;
  logic [2:0]   req_kind;
  logic [7:0]   req_index;
  logic [127:0] req_data;

  // Outputs
  assign s_axis_tready = s_tready_q;
  assign cr_ready = cr_ready_q;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_data;
  assign m_axis_tkeep = out_keep;
  assign m_axis_tlast = out_last;
  assign m_axis_tdest = out_dest;
  assign m_axis_tid = out_id;
  assign m_axis_tuser = out_user;
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  function automatic int beats_of(input logic [11:0] length);
    return (int'(length) + 63) / 64;
  endfunction

  function automatic int last_bytes(input logic [63:0] keep);
    int count;
    count = 64;
    for (int k = 0; k < 64; k++) begin
      if (keep[k]) begin
        count = k + 1;
      end
    end
    if (keep == '0) begin
      count = 64;
    end
    return count;
  endfunction

  function automatic logic [7:0] byte_of(input logic [511:0] data, input int index);
    return data[index*8 +: 8];
  endfunction

  function automatic logic strip_applies(input copy_t copy, input logic [511:0] beat0);
    return copy.mode == 2'd1 && copy.length >= 12'd16 && byte_of(beat0, 12) == 8'h81 && byte_of(beat0, 13) == 8'h00;
  endfunction

  // A frame under 12 bytes has no place for the tag and leaves unchanged
  function automatic logic insert_applies(input copy_t copy);
    return copy.mode == 2'd2 && copy.length >= 12'd12;
  endfunction

  function automatic int output_length(input copy_t copy, input logic strip);
    if (insert_applies(copy)) begin
      return int'(copy.length) + 4;
    end
    if (strip) begin
      return int'(copy.length) - 4;
    end
    return int'(copy.length);
  endfunction

  // Build output beat index of a copy from the raw head, the next raw entry and the held tail
  function automatic logic [511:0] edit_beat(input copy_t copy, input logic strip, input int index,
                                             input logic [511:0] head, input logic [511:0] next,
                                             input logic [31:0] tail);
    logic [511:0] beat;
    logic [7:0]   value;
    beat = '0;
    for (int k = 0; k < 64; k++) begin
      value = 8'h00;
      if (insert_applies(copy)) begin
        if (index == 0) begin
          if (k < 12) begin
            value = head[(k)*8 +: 8];
          end else if (k == 12) begin
            value = 8'h81;
          end else if (k == 13) begin
            value = 8'h00;
          end else if (k == 14) begin
            value = copy.tci[15:8];
          end else if (k == 15) begin
            value = copy.tci[7:0];
          end else begin
            value = head[(k - 4)*8 +: 8];
          end
        end else if (k < 4) begin
          value = tail[k*8 +: 8];
        end else begin
          value = head[(k - 4)*8 +: 8];
        end
      end else if (strip) begin
        if (index == 0 && k < 12) begin
          value = head[(k)*8 +: 8];
        end else if (k < 60) begin
          value = head[(k + 4)*8 +: 8];
        end else begin
          value = next[(k - 60)*8 +: 8];
        end
      end else begin
        value = head[(k)*8 +: 8];
      end
      beat[k*8 +: 8] = value;
    end
    return beat;
  endfunction

  function automatic logic [63:0] keep_of(input int length, input int index);
    int count;
    count = length - 64 * index;
    if (count >= 64) begin
      return '1;
    end
    if (count <= 0) begin
      return '0;
    end
    return (64'd1 << count) - 64'd1;
  endfunction

  function automatic logic [7:0] sat_queue(input int value);
    return (value > QUEUE_MAX) ? 8'(QUEUE_MAX) : 8'(value);
  endfunction

  function automatic logic [9:0] sat_ring(input int value);
    return (value > RING_MAX) ? 10'(RING_MAX) : 10'(value);
  endfunction

  // Core clock domain
  always @(posedge core_clk) begin : core_step
    logic         gt_hold;
    logic         vf_hold;
    logic         gt_write;
    logic         vf_write;
    logic         ack_next;
    logic         busy_next;
    logic         wait_next;
    logic [127:0] value_next;
    logic [127:0] result_next;

    logic         pop;
    desc_t        pop_desc;
    logic         record_read;
    logic         record_write;

    beat_entry_t  head;
    logic         head_done;
    logic         write0;
    logic         write1;
    logic         write_bank;
    logic         bank_set;
    logic         record_load;
    beat_entry_t  wb_next [WB_DEPTH];
    int           wb_count_next;

    logic         accept;
    logic         first_take;
    beat_entry_t  new_beat;
    logic         in_frame_next;
    logic         reserve_valid_next;
    logic [3:0]   reserve_slot_next;
    logic [SLOTS-1:0] free_next;
    logic [SLOTS-1:0] written_next;
    logic [SLOTS-1:0] expanded_next;

    logic         presented;
    expand_entry_t present_entry;
    logic         issue;
    logic         issue_from_queue;
    expand_entry_t issue_entry;
    expand_entry_t eq_next [EQ_DEPTH];
    int           eq_count_next;
    look_entry_t  la_next [LA_DEPTH];
    int           la_count_next;
    logic         look_pop;
    logic [127:0] vf_mask;

    logic         consume_credit;
    logic         push_copy;
    logic         count_drop;
    logic [6:0]   pick_vf;
    logic         frame_done;
    logic [3:0]   frame_done_slot;
    desc_t        push_desc;
    int           found;
    int           set_bits;

    int           credit_value;
    desc_t        cq_next [CQ_DEPTH];
    int           cq_count_next;

    logic         take;
    copy_t        s2_next [S2_DEPTH];
    int           s2_count_next;
    logic         request;
    raw_entry_t   request_next;
    logic         copy_done;
    logic [3:0]   copy_done_slot;
    int           nbeats;

    logic         can_take;
    logic         produce;
    int           pops;
    raw_entry_t   raw_head;
    logic         strip_now;
    int           out_length;
    int           out_index;
    logic [511:0] produced;
    logic [63:0]  produced_keep;
    raw_entry_t   raw_next [RAW_DEPTH];
    int           raw_count_next;

    core_rst_port <= core_rst_n;
    core_rst <= !core_rst_port;

    for (int v = 0; v < 128; v++) begin
      vf_mask[v] = (v < NUM_VF);
    end

    if (core_rst) begin
      // Clear every core register
      init_done <= 1'b0;
      init_row <= '0;
      ack <= 1'b0;
      access_busy <= 1'b0;
      access_wait <= 1'b0;
      return_port_valid <= 1'b0;
      return_decode_valid <= 1'b0;
      cr_ready_q <= 1'b0;
      for (int v = 0; v < NUM_VF; v++) begin
        queue_credit[v] <= '0;
        ring_credit[v] <= '0;
        precount[v] <= '0;
        pending[v] <= 1'b0;
      end
      carry_read_valid <= 1'b0;
      carry_write_valid <= 1'b0;
      loop_valid <= 1'b0;
      expand_count <= 0;
      table_read_valid <= 1'b0;
      look_count <= 0;
      look_free <= LA_DEPTH;
      s_tready_q <= 1'b0;
      in_frame <= 1'b0;
      input_valid <= 1'b0;
      write_count <= 0;
      record_valid <= 1'b0;
      slot_free <= '1;
      slot_written <= '0;
      slot_expanded <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        ref_count[s] <= '0;
      end
      reserve_valid <= 1'b0;
      copy_count <= 0;
      copy_full <= 1'b0;
      s1_valid <= 1'b0;
      s2_count <= 0;
      seq_valid <= 1'b0;
      read_request.valid <= 1'b0;
      read_latched.valid <= 1'b0;
      read_lane.valid <= 1'b0;
      last_read_bank <= 1'b1;
      raw_reserved <= 0;
      raw_count <= 0;
      edit_extra <= 1'b0;
      edit_strip <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      // Carry out a register request
      gt_hold = 1'b0;
      vf_hold = 1'b0;
      gt_write = 1'b0;
      vf_write = 1'b0;
      ack_next = ack;
      busy_next = access_busy;
      wait_next = access_wait;
      value_next = access_value;
      result_next = result;
      if (axil_rst) begin
        ack_next = 1'b0;
        busy_next = 1'b0;
        wait_next = 1'b0;
      end else if (access_busy) begin
        if (access_wait) begin
          if (!carry_read_valid) begin
            value_next = {64'd0, drop_counter[req_index[6:0]] + 64'(precount[req_index[6:0]])
                                 + (pending[req_index[6:0]] ? 64'd4 : 64'd0)};
            wait_next = 1'b0;
          end
        end else begin
          ack_next = !ack;
          result_next = access_value;
          busy_next = 1'b0;
        end
      end else if (req != ack) begin
        case (req_kind)
          KIND_GT_WRITE: begin
            gt_hold = 1'b1;
            gt_write = 1'b1;
            ack_next = !ack;
          end
          KIND_GT_READ: begin
            gt_hold = 1'b1;
            value_next = group_table[req_index];
            busy_next = 1'b1;
            wait_next = 1'b0;
          end
          KIND_VF_WRITE: begin
            vf_hold = 1'b1;
            vf_write = 1'b1;
            ack_next = !ack;
          end
          KIND_VF_READ: begin
            vf_hold = 1'b1;
            value_next = {110'd0, vf_config[req_index[6:0]]};
            busy_next = 1'b1;
            wait_next = 1'b0;
          end
          KIND_DROP_READ: begin
            busy_next = 1'b1;
            if (carry_read_valid) begin
              wait_next = 1'b1;
            end else begin
              wait_next = 1'b0;
              value_next = {64'd0, drop_counter[req_index[6:0]] + 64'(precount[req_index[6:0]])
                                   + (pending[req_index[6:0]] ? 64'd4 : 64'd0)};
            end
          end
          default: begin
            result_next = {102'd0, ring_credit[req_index[6:0]], 8'd0, queue_credit[req_index[6:0]]};
            ack_next = !ack;
          end
        endcase
      end
      ack <= ack_next;
      access_busy <= busy_next;
      access_wait <= wait_next;
      access_value <= value_next;
      result <= result_next;
      if (gt_write) begin
        group_table[req_index] <= req_data;
      end
      if (vf_write) begin
        vf_config[req_index[6:0]] <= req_data[17:0];
      end

      // Initialize the drop counters
      if (!init_done) begin
        drop_counter[init_row[6:0]] <= '0;
        init_row <= init_row + 8'd1;
        if (int'(init_row) == NUM_VF - 1) begin
          init_done <= 1'b1;
        end
      end

      // Pop the copy queue head into S1
      pop = copy_count > 0 && (int'(s1_valid) + s2_count) < 3 && slot_written[copy_queue[0].slot] && !vf_hold;
      pop_desc = copy_queue[0];
      record_read = pop && pop_desc.first;
      s1_valid <= pop;
      if (pop) begin
        s1_copy.desc <= pop_desc;
        s1_copy.mode <= vf_config[pop_desc.vf][17:16];
        s1_copy.tci <= vf_config[pop_desc.vf][15:0];
        s1_copy.length <= '0;
        s1_record <= records[pop_desc.slot];
      end

      // Write the record register to the record macro
      record_write = record_valid && !record_read;
      written_next = slot_written;
      if (record_write) begin
        records[record_slot] <= record_hold;
        written_next[record_slot] = 1'b1;
      end

      // Handle the write buffer head
      head = write_buffer[0];
      head_done = 1'b0;
      write0 = 1'b0;
      write1 = 1'b0;
      bank_set = 1'b0;
      write_bank = 1'b0;
      record_load = 1'b0;
      if (write_count > 0) begin
        if (head.discard && !head.last) begin
          head_done = 1'b1;
        end else if (head.discard) begin
          head_done = !record_valid;
        end else if (head.first && !head.last) begin
          write_bank = read_request.valid ? !read_request.bank : 1'b0;
          bank_set = 1'b1;
          head_done = 1'b1;
        end else if (head.first) begin
          write0 = !record_valid && !head.written0 && !(read_request.valid && read_request.bank == 1'b0);
          write1 = !record_valid && !head.written1 && !(read_request.valid && read_request.bank == 1'b1);
          head_done = (head.written0 || write0) && (head.written1 || write1) && !record_valid;
        end else begin
          write_bank = head.beat[0] ^ bank_bit[head.slot];
          head_done = !(read_request.valid && read_request.bank == write_bank) && (!head.last || !record_valid);
        end
        record_load = head_done && head.last;
      end
      if (bank_set) begin
        bank_bit[head.slot] <= write_bank;
      end
      if (head_done && !head.discard) begin
        staging[head.slot][head.beat[4:0]] <= head.data;
      end
      if (record_load) begin
        record_valid <= 1'b1;
        record_slot <= head.slot;
        record_hold.length <= head.length;
        record_hold.group <= head.group;
        record_hold.src <= head.src;
        record_hold.lb <= head.lb;
      end else if (record_write) begin
        record_valid <= 1'b0;
      end

      // Shift the write buffer and take the input register beat
      for (int i = 0; i < WB_DEPTH; i++) begin
        wb_next[i] = write_buffer[i];
      end
      wb_count_next = write_count;
      if (write_count > 0 && !head_done) begin
        wb_next[0].written0 = head.written0 || write0;
        wb_next[0].written1 = head.written1 || write1;
      end
      if (head_done) begin
        for (int i = 0; i < WB_DEPTH - 1; i++) begin
          wb_next[i] = wb_next[i + 1];
        end
        wb_count_next = wb_count_next - 1;
      end
      if (input_valid) begin
        wb_next[wb_count_next] = input_beat;
        wb_count_next = wb_count_next + 1;
      end
      write_buffer <= wb_next;
      write_count <= wb_count_next;

      // Accept an ingress beat
      accept = s_axis_tvalid && s_tready_q;
      first_take = accept && !in_frame;
      new_beat = '0;
      new_beat.data = s_axis_tdata;
      new_beat.first = !in_frame;
      new_beat.last = s_axis_tlast;
      if (!in_frame) begin
        new_beat.slot = reserve_slot;
        new_beat.beat = 6'd0;
        new_beat.group = s_axis_tdest;
        new_beat.src = s_axis_tid;
        new_beat.lb = s_axis_tuser;
      end else begin
        new_beat.slot = frame_slot;
        new_beat.beat = frame_beat;
        new_beat.group = frame_group;
        new_beat.src = frame_src;
        new_beat.lb = frame_lb;
      end
      new_beat.discard = new_beat.beat >= 6'd32;
      if (new_beat.discard) begin
        new_beat.length = 12'd2048;
      end else begin
        new_beat.length = 12'(64 * int'(new_beat.beat) + last_bytes(s_axis_tkeep));
      end
      input_valid <= accept;
      if (accept) begin
        input_beat <= new_beat;
        frame_slot <= new_beat.slot;
        frame_group <= new_beat.group;
        frame_src <= new_beat.src;
        frame_lb <= new_beat.lb;
        frame_beat <= (new_beat.beat == 6'd63) ? 6'd63 : new_beat.beat + 6'd1;
      end
      in_frame_next = accept ? !s_axis_tlast : in_frame;
      in_frame <= in_frame_next;

      // Present and issue expansion entries
      presented = input_valid && input_beat.first;
      present_entry.slot = input_beat.slot;
      present_entry.group = input_beat.group;
      present_entry.src = input_beat.src;
      present_entry.lb = input_beat.lb;
      issue_from_queue = expand_count > 0;
      issue_entry = issue_from_queue ? expand_queue[0] : present_entry;
      issue = (issue_from_queue || presented) && look_free > 0 && !gt_hold;
      for (int i = 0; i < EQ_DEPTH; i++) begin
        eq_next[i] = expand_queue[i];
      end
      eq_count_next = expand_count;
      if (issue && issue_from_queue) begin
        for (int i = 0; i < EQ_DEPTH - 1; i++) begin
          eq_next[i] = eq_next[i + 1];
        end
        eq_count_next = eq_count_next - 1;
      end
      if (presented && !(issue && !issue_from_queue)) begin
        eq_next[eq_count_next] = present_entry;
        eq_count_next = eq_count_next + 1;
      end
      expand_queue <= eq_next;
      expand_count <= eq_count_next;
      table_read_valid <= issue;
      if (issue) begin
        table_read.bitmap <= group_table[issue_entry.group] & vf_mask;
        table_read.slot <= issue_entry.slot;
        table_read.src <= issue_entry.src;
        table_read.lb <= issue_entry.lb;
      end

      // Decide in the pick loop
      consume_credit = 1'b0;
      push_copy = 1'b0;
      count_drop = 1'b0;
      pick_vf = '0;
      frame_done = 1'b0;
      frame_done_slot = loop_slot;
      look_pop = 1'b0;
      push_desc = '0;
      if (!loop_valid) begin
        look_pop = look_count > 0;
      end else if (!copy_full) begin
        found = -1;
        set_bits = 0;
        for (int v = NUM_VF - 1; v >= 0; v--) begin
          if (loop_mask[v]) begin
            found = v;
            set_bits = set_bits + 1;
          end
        end
        if (found < 0) begin
          frame_done = 1'b1;
          look_pop = look_count > 0;
        end else begin
          pick_vf = 7'(found);
          if (queue_credit[found] != 8'd0 && ring_credit[found] != 10'd0) begin
            consume_credit = 1'b1;
            push_copy = 1'b1;
          end else begin
            count_drop = 1'b1;
          end
          push_desc.slot = loop_slot;
          push_desc.vf = pick_vf;
          push_desc.src = loop_src;
          push_desc.lb = loop_lb;
          push_desc.first = loop_no_copy;
          loop_mask[found] <= 1'b0;
          if (push_copy) begin
            loop_no_copy <= 1'b0;
          end
          if (set_bits == 1) begin
            frame_done = 1'b1;
            look_pop = look_count > 0;
          end
        end
        if (frame_done && !look_pop) begin
          loop_valid <= 1'b0;
        end
      end
      if (look_pop) begin
        loop_valid <= 1'b1;
        loop_mask <= lookahead[0].bitmap[NUM_VF-1:0];
        loop_slot <= lookahead[0].slot;
        loop_src <= lookahead[0].src;
        loop_lb <= lookahead[0].lb;
        loop_no_copy <= 1'b1;
      end

      // Move the lookahead and its free count
      for (int i = 0; i < LA_DEPTH; i++) begin
        la_next[i] = lookahead[i];
      end
      la_count_next = look_count;
      if (look_pop) begin
        for (int i = 0; i < LA_DEPTH - 1; i++) begin
          la_next[i] = la_next[i + 1];
        end
        la_count_next = la_count_next - 1;
      end
      if (table_read_valid) begin
        la_next[la_count_next] = table_read;
        la_count_next = la_count_next + 1;
      end
      lookahead <= la_next;
      look_count <= la_count_next;
      look_free <= LA_DEPTH - la_count_next - int'(issue);

      // Update credits
      return_port_valid <= cr_valid && cr_ready_q;
      return_port_vf <= cr_vf;
      return_port_kind <= cr_kind;
      return_port_count <= cr_count;
      return_decode_valid <= return_port_valid;
      return_decode_vf <= return_port_vf;
      return_decode_kind <= return_port_kind;
      return_decode_count <= return_port_count;
      cr_ready_q <= init_done && core_rst_port;
      for (int v = 0; v < NUM_VF; v++) begin
        credit_value = int'(queue_credit[v]);
        if (consume_credit && int'(pick_vf) == v) begin
          credit_value = credit_value - 1;
        end
        if (return_decode_valid && !return_decode_kind && int'(return_decode_vf) == v) begin
          credit_value = credit_value + int'(return_decode_count);
        end
        queue_credit[v] <= sat_queue(credit_value);
        credit_value = int'(ring_credit[v]);
        if (consume_credit && int'(pick_vf) == v) begin
          credit_value = credit_value - 1;
        end
        if (return_decode_valid && return_decode_kind && int'(return_decode_vf) == v) begin
          credit_value = credit_value + int'(return_decode_count);
        end
        ring_credit[v] <= sat_ring(credit_value);
      end

      // Count drops and carry into the counter store
      carry_read_valid <= 1'b0;
      if (count_drop) begin
        precount[pick_vf] <= precount[pick_vf] + 2'd1;
        if (precount[pick_vf] == 2'd3) begin
          pending[pick_vf] <= 1'b1;
          carry_read_valid <= 1'b1;
          carry_read_vf <= pick_vf;
        end
      end
      carry_write_valid <= carry_read_valid;
      if (carry_read_valid) begin
        carry_write_vf <= carry_read_vf;
        carry_write_value <= drop_counter[carry_read_vf] + 64'd4;
      end
      if (carry_write_valid) begin
        drop_counter[carry_write_vf] <= carry_write_value;
        pending[carry_write_vf] <= 1'b0;
      end

      // Take the testbench's row preload at the edge at which the counter file's model takes it
      if (fakeregfile_128x64_preload::request) begin
        drop_counter[fakeregfile_128x64_preload::row] <= fakeregfile_128x64_preload::value;
      end

      // Move S1 into S2 with its record
      for (int i = 0; i < S2_DEPTH; i++) begin
        s2_next[i] = s2_copy[i];
      end
      s2_count_next = s2_count;
      take = 1'b0;
      request = 1'b0;
      request_next = '0;
      copy_done = 1'b0;
      copy_done_slot = seq_copy.desc.slot;

      // Step the read sequencer
      if (seq_valid) begin
        if (raw_reserved < RAW_DEPTH) begin
          nbeats = beats_of(seq_copy.length);
          request = 1'b1;
          request_next.valid = 1'b1;
          request_next.copy = seq_copy;
          request_next.beat = seq_beat;
          request_next.data = staging[seq_copy.desc.slot][seq_beat];
          if (nbeats == 1) begin
            request_next.bank = !last_read_bank;
          end else begin
            request_next.bank = seq_beat[0] ^ bank_bit[seq_copy.desc.slot];
          end
          if (int'(seq_beat) == nbeats - 1) begin
            copy_done = 1'b1;
            take = s2_count > 0;
            if (!take) begin
              seq_valid <= 1'b0;
            end
          end else begin
            seq_beat <= seq_beat + 5'd1;
          end
        end
      end else begin
        take = s2_count > 0;
      end
      if (take) begin
        seq_valid <= 1'b1;
        seq_copy <= s2_copy[0];
        seq_beat <= '0;
        for (int i = 0; i < S2_DEPTH - 1; i++) begin
          s2_next[i] = s2_next[i + 1];
        end
        s2_count_next = s2_count_next - 1;
      end
      if (s1_valid) begin
        s2_next[s2_count_next] = s1_copy;
        s2_next[s2_count_next].length = s1_copy.desc.first ? s1_record.length : egress_length;
        s2_count_next = s2_count_next + 1;
        if (s1_copy.desc.first) begin
          egress_length <= s1_record.length;
        end
      end
      s2_copy <= s2_next;
      s2_count <= s2_count_next;
      read_request <= request_next;
      if (request) begin
        last_read_bank <= request_next.bank;
      end

      // Carry staging reads to the raw FIFO
      read_latched <= read_request;
      read_lane <= read_latched;

      // Edit and output
      can_take = !out_valid || m_axis_tready;
      produce = 1'b0;
      pops = 0;
      raw_head = raw_fifo[0];
      strip_now = edit_strip;
      produced = '0;
      out_length = 0;
      out_index = 0;
      if (can_take && raw_count > 0) begin
        nbeats = beats_of(raw_head.copy.length);
        if (raw_head.beat == 5'd0 && !edit_extra) begin
          strip_now = strip_applies(raw_head.copy, raw_head.data);
        end
        out_length = output_length(raw_head.copy, strip_now);
        if (edit_extra) begin
          produce = 1'b1;
          pops = 1;
          out_index = nbeats;
          produced = edit_beat(raw_head.copy, 1'b0, out_index, raw_head.data, raw_head.data,
                               raw_head.data[60*8 +: 32]);
        end else if (int'(raw_head.beat) == nbeats - 1 || raw_count > 1) begin
          produce = 1'b1;
          pops = 1;
          out_index = int'(raw_head.beat);
          produced = edit_beat(raw_head.copy, strip_now, out_index, raw_head.data, raw_fifo[1].data, edit_tail);
          if (int'(raw_head.beat) == nbeats - 1 && beats_of(12'(out_length)) > nbeats) begin
            pops = 0;
          end
          if (strip_now && beats_of(12'(out_length)) < nbeats && int'(raw_head.beat) == nbeats - 2) begin
            pops = 2;
          end
        end
      end
      if (produce) begin
        // Zero the bytes outside tkeep
        produced_keep = keep_of(out_length, out_index);
        for (int k = 0; k < 64; k++) begin
          if (!produced_keep[k]) begin
            produced[k*8 +: 8] = 8'h00;
          end
        end
        out_valid <= 1'b1;
        out_data <= produced;
        out_keep <= produced_keep;
        out_last <= (out_index == (out_length + 63) / 64 - 1);
        out_dest <= raw_head.copy.desc.vf;
        out_id <= raw_head.copy.desc.src;
        out_user <= raw_head.copy.desc.lb;
        edit_strip <= strip_now;
        edit_extra <= (pops == 0);
        if (pops > 0) begin
          edit_tail <= raw_fifo[pops - 1].data[60*8 +: 32];
        end
      end else if (out_valid && m_axis_tready) begin
        out_valid <= 1'b0;
      end

      // Pop and push the raw FIFO
      for (int i = 0; i < RAW_DEPTH; i++) begin
        raw_next[i] = raw_fifo[i];
      end
      raw_count_next = raw_count;
      for (int p = 0; p < pops; p++) begin
        for (int i = 0; i < RAW_DEPTH - 1; i++) begin
          raw_next[i] = raw_next[i + 1];
        end
        raw_count_next = raw_count_next - 1;
      end
      if (read_lane.valid) begin
        raw_next[raw_count_next] = read_lane;
        raw_count_next = raw_count_next + 1;
      end
      raw_fifo <= raw_next;
      raw_count <= raw_count_next;
      raw_reserved <= raw_reserved + int'(request) - pops;

      // Update the copy queue
      for (int i = 0; i < CQ_DEPTH; i++) begin
        cq_next[i] = copy_queue[i];
      end
      cq_count_next = copy_count;
      if (pop) begin
        for (int i = 0; i < CQ_DEPTH - 1; i++) begin
          cq_next[i] = cq_next[i + 1];
        end
        cq_count_next = cq_count_next - 1;
      end
      if (push_copy) begin
        cq_next[cq_count_next] = push_desc;
        cq_count_next = cq_count_next + 1;
      end
      copy_queue <= cq_next;
      copy_count <= cq_count_next;
      copy_full <= cq_count_next == CQ_DEPTH;

      // Update slot flags, reference counts and the reserve register
      free_next = slot_free;
      expanded_next = slot_expanded;
      if (frame_done) begin
        expanded_next[frame_done_slot] = 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        int count_next;
        count_next = int'(ref_count[s]);
        if (push_copy && int'(loop_slot) == s) begin
          count_next = count_next + 1;
        end
        if (copy_done && int'(copy_done_slot) == s) begin
          count_next = count_next - 1;
        end
        ref_count[s] <= 8'(count_next);
        if (slot_written[s] && slot_expanded[s] && ref_count[s] == 8'd0) begin
          free_next[s] = 1'b1;
          written_next[s] = 1'b0;
          expanded_next[s] = 1'b0;
        end
      end
      reserve_valid_next = reserve_valid;
      reserve_slot_next = reserve_slot;
      if (!reserve_valid || first_take) begin
        reserve_valid_next = 1'b0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (slot_free[s]) begin
            reserve_valid_next = 1'b1;
            reserve_slot_next = 4'(s);
          end
        end
        if (reserve_valid_next) begin
          free_next[reserve_slot_next] = 1'b0;
        end
      end
      reserve_valid <= reserve_valid_next;
      reserve_slot <= reserve_slot_next;
      slot_free <= free_next;
      slot_written <= written_next;
      slot_expanded <= expanded_next;

      // Load the ingress ready
      // The readies see the reset that the fan-out register loads at this edge, so that no port takes a
      // transfer at the first edge of a reset.
      s_tready_q <= init_done && core_rst_port && (wb_count_next + int'(accept) <= 3)
                    && (in_frame_next || reserve_valid_next);
    end
  end

  // Register clock domain
  always @(posedge axil_clk) begin : axil_step
    logic        aw_take;
    logic        w_take;
    logic        ar_take;
    logic        aw_held_next;
    logic        w_held_next;
    logic        ar_held_next;
    phase_t      phase_next;
    logic        core_ready;
    logic        req_next;
    logic [11:0] address;
    int          index;

    axil_rst_port <= axil_rst_n;
    axil_rst <= !axil_rst_port;

    if (axil_rst) begin
      phase <= PHASE_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      gt_index <= '0;
      for (int k = 0; k < 4; k++) begin
        gt_data[k] <= '0;
      end
      drop_snapshot <= '0;
      req <= 1'b0;
    end else begin
      core_ready = !core_rst && init_done;
      req_next = req;
      phase_next = phase;

      // Take channels
      aw_take = awready_q && s_axil_awvalid;
      w_take = wready_q && s_axil_wvalid;
      ar_take = arready_q && s_axil_arvalid;
      aw_held_next = aw_held || aw_take;
      w_held_next = w_held || w_take;
      ar_held_next = ar_held || ar_take;
      if (aw_take) begin
        aw_addr <= s_axil_awaddr;
      end
      if (w_take) begin
        w_data <= s_axil_wdata;
        w_strb <= s_axil_wstrb;
      end
      if (ar_take) begin
        ar_addr <= s_axil_araddr;
      end

      case (phase)
        PHASE_ACT_WRITE: begin
          // Carry out a write
          address = {aw_addr[11:2], 2'b00};
          phase_next = PHASE_RESP_WRITE;
          bvalid_q <= 1'b1;
          bresp_q <= RESP_OKAY;
          if (w_strb != 4'hF) begin
            bresp_q <= RESP_SLVERR;
          end else if (address == 12'h010) begin
            gt_index <= w_data[7:0];
          end else if (address == 12'h014) begin
            if (w_data != 32'd1 && w_data != 32'd2) begin
              bresp_q <= RESP_SLVERR;
            end else if (!core_ready) begin
              bresp_q <= RESP_SLVERR;
            end else begin
              req_next = !req;
              req_kind <= (w_data == 32'd1) ? KIND_GT_WRITE : KIND_GT_READ;
              req_index <= gt_index;
              req_data <= {gt_data[3], gt_data[2], gt_data[1], gt_data[0]};
              bvalid_q <= 1'b0;
              phase_next = PHASE_WAIT_WRITE;
            end
          end else if (address >= 12'h020 && address <= 12'h02C) begin
            gt_data[address[3:2]] <= w_data;
          end else if (address >= 12'h400 && address <= 12'h5FC) begin
            index = int'(address[8:2]);
            if (index < NUM_VF) begin
              if (!core_ready) begin
                bresp_q <= RESP_SLVERR;
              end else begin
                req_next = !req;
                req_kind <= KIND_VF_WRITE;
                req_index <= 8'(index);
                req_data <= {110'd0, w_data[17:0]};
                bvalid_q <= 1'b0;
                phase_next = PHASE_WAIT_WRITE;
              end
            end
          end else if (address <= 12'h00C || (address >= 12'h600 && address <= 12'hBFC)) begin
            // Ignore writes to read-only and reserved registers
          end else begin
            bresp_q <= RESP_SLVERR;
          end
        end
        PHASE_WAIT_WRITE: begin
          if (core_rst) begin
            bvalid_q <= 1'b1;
            bresp_q <= RESP_SLVERR;
            phase_next = PHASE_RESP_WRITE;
          end else if (ack == req) begin
            bvalid_q <= 1'b1;
            bresp_q <= RESP_OKAY;
            phase_next = PHASE_RESP_WRITE;
            if (req_kind == KIND_GT_READ) begin
              for (int k = 0; k < 4; k++) begin
                gt_data[k] <= result[32*k +: 32];
              end
            end
          end
        end
        PHASE_RESP_WRITE: begin
          if (s_axil_bready) begin
            bvalid_q <= 1'b0;
            aw_held_next = 1'b0;
            w_held_next = 1'b0;
            phase_next = PHASE_IDLE;
          end
        end
        PHASE_ACT_READ: begin
          // Carry out a read
          address = {ar_addr[11:2], 2'b00};
          phase_next = PHASE_RESP_READ;
          rvalid_q <= 1'b1;
          rresp_q <= RESP_OKAY;
          rdata_q <= '0;
          if (address == 12'h000) begin
            rdata_q <= 32'h4D435201;
          end else if (address == 12'h004) begin
            rdata_q <= {8'd0, 8'd32, 8'd16, 8'(NUM_VF)};
          end else if (address == 12'h008) begin
            rdata_q <= '0;
          end else if (address == 12'h00C) begin
            rdata_q <= {31'd0, core_ready};
          end else if (address == 12'h010) begin
            rdata_q <= {24'd0, gt_index};
          end else if (address == 12'h014) begin
            rdata_q <= '0;
          end else if (address >= 12'h020 && address <= 12'h02C) begin
            rdata_q <= gt_data[address[3:2]];
          end else if (address >= 12'h400 && address <= 12'hBFC && address[11:10] != 2'b11) begin
            if (address < 12'h600) begin
              index = int'(address[8:2]);
            end else if (address < 12'h800) begin
              index = int'(address[8:2]);
            end else begin
              index = int'(address[9:3]);
            end
            if (address >= 12'h800 && address[2]) begin
              rdata_q <= drop_snapshot[63:32];
            end else if (index >= NUM_VF) begin
              rdata_q <= '0;
              if (address >= 12'h800) begin
                drop_snapshot <= '0;
              end
            end else if (!core_ready) begin
              rresp_q <= RESP_SLVERR;
            end else begin
              req_next = !req;
              req_kind <= (address < 12'h600) ? KIND_VF_READ : (address < 12'h800) ? KIND_CREDIT_READ : KIND_DROP_READ;
              req_index <= 8'(index);
              rvalid_q <= 1'b0;
              phase_next = PHASE_WAIT_READ;
            end
          end else begin
            rresp_q <= RESP_SLVERR;
          end
        end
        PHASE_WAIT_READ: begin
          if (core_rst) begin
            rvalid_q <= 1'b1;
            rresp_q <= RESP_SLVERR;
            rdata_q <= '0;
            phase_next = PHASE_RESP_READ;
          end else if (ack == req) begin
            rvalid_q <= 1'b1;
            rresp_q <= RESP_OKAY;
            phase_next = PHASE_RESP_READ;
            rdata_q <= result[31:0];
            if (req_kind == KIND_DROP_READ) begin
              drop_snapshot <= result[63:0];
            end
          end
        end
        PHASE_RESP_READ: begin
          if (s_axil_rready) begin
            rvalid_q <= 1'b0;
            ar_held_next = 1'b0;
            phase_next = PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase

      // Start the next transaction, writes first
      // A write is ready only with both its address and its data, so a read taken while only one of them is
      // held goes first.
      if (phase_next == PHASE_IDLE) begin
        if (aw_held_next && w_held_next) begin
          phase_next = PHASE_ACT_WRITE;
        end else if (ar_held_next) begin
          phase_next = PHASE_ACT_READ;
        end
      end

      if (core_rst) begin
        req_next = 1'b0;
      end
      req <= req_next;
      phase <= phase_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      awready_q <= axil_rst_port && !aw_held_next;
      wready_q <= axil_rst_port && !w_held_next;
      arready_q <= axil_rst_port && !ar_held_next;
    end
  end

endmodule
