// Ulysses-MCR top

module ulysses_mcr #(
  parameter int NUM_VF = 96
) (
  input  logic         core_clk,
  input  logic         axil_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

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

  // resets
  logic         core_rst_n_port;
  logic         core_rst;
  logic         axil_rst_n_port;
  logic         axil_rst;
  logic         core_rst_next;
  logic         axil_rst_next;

  // slot reservation and bank choice
  logic         alloc_take;
  logic         alloc_next_valid;
  logic [3:0]   alloc_slot;
  logic         bank_set;
  logic [3:0]   bank_set_slot;
  logic         bank_set_value;
  logic [15:0]  bank_bit;
  logic [15:0]  written;

  // staging
  logic [1:0]   wr_en;
  logic [7:0]   wr_row;
  logic [511:0] wr_data;
  logic         rd_valid;
  logic         rd_bank;
  logic [7:0]   rd_row;
  logic [511:0] rd_data;

  // slot records
  logic         rec_load;
  logic [3:0]   rec_slot;
  logic [11:0]  rec_length;
  logic [7:0]   rec_group;
  logic [6:0]   rec_src;
  logic         rec_lb;
  logic         rec_busy;
  logic         rec_rd;
  logic [3:0]   rec_rd_slot;
  logic [11:0]  rec_rd_length;

  // expansion entry and lookahead
  logic         exp_valid;
  logic [3:0]   exp_slot;
  logic [7:0]   exp_group;
  logic [6:0]   exp_src;
  logic         exp_lb;
  logic              la_valid;
  logic [NUM_VF-1:0] la_bitmap;
  logic [3:0]        la_slot;
  logic [6:0]        la_src;
  logic              la_lb;
  logic              la_pop;

  // decisions
  logic [NUM_VF-1:0] eligible;
  logic         cq_full;
  logic         consume_credit;
  logic         push_copy;
  logic         count_drop;
  logic [6:0]   pick_vf;
  logic [NUM_VF-1:0] pick_onehot;
  logic [3:0]   desc_slot;
  logic [6:0]   desc_vf;
  logic [6:0]   desc_src;
  logic         desc_lb;
  logic         desc_first;
  logic         frame_done;
  logic [3:0]   frame_done_slot;
  logic         copy_done;
  logic [3:0]   copy_done_slot;
  logic         init_done;

  // register access
  logic         gt_reg_access;
  logic         gt_reg_we;
  logic [7:0]   gt_reg_group;
  logic [127:0] gt_reg_wdata;
  logic [127:0] gt_rdata;
  logic         vfc_reg_access;
  logic         vfc_reg_we;
  logic [6:0]   vfc_reg_vf;
  logic [17:0]  vfc_reg_wdata;
  logic [17:0]  vfc_rdata;
  logic [6:0]   credit_rd_vf;
  logic [7:0]   credit_rd_queue;
  logic [9:0]   credit_rd_ring;
  logic         drop_rd_req;
  logic [6:0]   drop_rd_vf;
  logic         drop_rd_valid;
  logic [63:0]  drop_rd_value;

  logic [15:0]  unused_scan_in;

  // Register each reset at its pin, then fan it out
  // The inverted port register tells the ready registers that the reset acts at the next edge.
  assign core_rst_next = !core_rst_n_port;
  assign axil_rst_next = !axil_rst_n_port;

  always_ff @(posedge core_clk) begin
    core_rst_n_port <= core_rst_n;
    core_rst <= !core_rst_n_port;
  end

  always_ff @(posedge axil_clk) begin
    axil_rst_n_port <= axil_rst_n;
    axil_rst <= !axil_rst_n_port;
  end

  // The flow stitches the scan chains and drives scan_out.
  assign scan_out = 16'h0000;
  assign unused_scan_in = scan_in;

  mcr_ingress u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_next         (core_rst_next),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tid      (s_axis_tid),
    .s_axis_tuser    (s_axis_tuser),
    .init_done       (init_done),
    .alloc_next_valid(alloc_next_valid),
    .alloc_slot      (alloc_slot),
    .alloc_take      (alloc_take),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .wr_en           (wr_en),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .bank_set        (bank_set),
    .bank_set_slot   (bank_set_slot),
    .bank_set_value  (bank_set_value),
    .bank_bit        (bank_bit),
    .rec_load        (rec_load),
    .rec_slot        (rec_slot),
    .rec_length      (rec_length),
    .rec_group       (rec_group),
    .rec_src         (rec_src),
    .rec_lb          (rec_lb),
    .rec_busy        (rec_busy),
    .exp_valid       (exp_valid),
    .exp_slot        (exp_slot),
    .exp_group       (exp_group),
    .exp_src         (exp_src),
    .exp_lb          (exp_lb)
  );

  mcr_staging u_staging (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .rd_valid(rd_valid),
    .rd_bank (rd_bank),
    .rd_row  (rd_row),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_row  (wr_row),
    .wr_data (wr_data)
  );

  mcr_slot_ctrl u_slot_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .alloc_take      (alloc_take),
    .alloc_slot      (alloc_slot),
    .alloc_next_valid(alloc_next_valid),
    .bank_set        (bank_set),
    .bank_set_slot   (bank_set_slot),
    .bank_set_value  (bank_set_value),
    .bank_bit        (bank_bit),
    .rec_load        (rec_load),
    .rec_slot        (rec_slot),
    .rec_length      (rec_length),
    .rec_group       (rec_group),
    .rec_src         (rec_src),
    .rec_lb          (rec_lb),
    .rec_busy        (rec_busy),
    .rec_rd          (rec_rd),
    .rec_rd_slot     (rec_rd_slot),
    .rec_rd_length   (rec_rd_length),
    .written         (written),
    .push_copy       (push_copy),
    .push_slot       (desc_slot),
    .copy_done       (copy_done),
    .copy_done_slot  (copy_done_slot),
    .frame_done      (frame_done),
    .frame_done_slot (frame_done_slot)
  );

  mcr_expand #(
    .NUM_VF(NUM_VF)
  ) u_expand (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .exp_valid    (exp_valid),
    .exp_slot     (exp_slot),
    .exp_group    (exp_group),
    .exp_src      (exp_src),
    .exp_lb       (exp_lb),
    .gt_reg_access(gt_reg_access),
    .gt_reg_we    (gt_reg_we),
    .gt_reg_group (gt_reg_group),
    .gt_reg_wdata (gt_reg_wdata),
    .gt_rdata     (gt_rdata),
    .la_valid     (la_valid),
    .la_bitmap    (la_bitmap),
    .la_slot      (la_slot),
    .la_src       (la_src),
    .la_lb        (la_lb),
    .la_pop       (la_pop)
  );

  mcr_pick #(
    .NUM_VF(NUM_VF)
  ) u_pick (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .la_valid       (la_valid),
    .la_bitmap      (la_bitmap),
    .la_slot        (la_slot),
    .la_src         (la_src),
    .la_lb          (la_lb),
    .la_pop         (la_pop),
    .eligible       (eligible),
    .cq_full        (cq_full),
    .consume_credit (consume_credit),
    .push_copy      (push_copy),
    .count_drop     (count_drop),
    .pick_vf        (pick_vf),
    .pick_onehot    (pick_onehot),
    .desc_slot      (desc_slot),
    .desc_vf        (desc_vf),
    .desc_src       (desc_src),
    .desc_lb        (desc_lb),
    .desc_first     (desc_first),
    .frame_done     (frame_done),
    .frame_done_slot(frame_done_slot)
  );

  mcr_credit_bank #(
    .NUM_VF(NUM_VF)
  ) u_credit_bank (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_next        (core_rst_next),
    .scan_en        (scan_en),
    .cr_valid       (cr_valid),
    .cr_vf          (cr_vf),
    .cr_kind        (cr_kind),
    .cr_count       (cr_count),
    .cr_ready       (cr_ready),
    .init_done      (init_done),
    .consume_credit (consume_credit),
    .pick_onehot    (pick_onehot),
    .eligible       (eligible),
    .credit_rd_vf   (credit_rd_vf),
    .credit_rd_queue(credit_rd_queue),
    .credit_rd_ring (credit_rd_ring)
  );

  mcr_drop_count #(
    .NUM_VF(NUM_VF)
  ) u_drop_count (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .count_drop   (count_drop),
    .pick_vf      (pick_vf),
    .init_done    (init_done),
    .drop_rd_req  (drop_rd_req),
    .drop_rd_vf   (drop_rd_vf),
    .drop_rd_valid(drop_rd_valid),
    .drop_rd_value(drop_rd_value)
  );

  mcr_egress u_egress (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .push_copy     (push_copy),
    .desc_slot     (desc_slot),
    .desc_vf       (desc_vf),
    .desc_src      (desc_src),
    .desc_lb       (desc_lb),
    .desc_first    (desc_first),
    .cq_full       (cq_full),
    .written       (written),
    .bank_bit      (bank_bit),
    .rec_rd        (rec_rd),
    .rec_rd_slot   (rec_rd_slot),
    .rec_rd_length (rec_rd_length),
    .vfc_reg_access(vfc_reg_access),
    .vfc_reg_we    (vfc_reg_we),
    .vfc_reg_vf    (vfc_reg_vf),
    .vfc_reg_wdata (vfc_reg_wdata),
    .vfc_rdata     (vfc_rdata),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_data       (rd_data),
    .copy_done     (copy_done),
    .copy_done_slot(copy_done_slot),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  mcr_regs #(
    .NUM_VF(NUM_VF)
  ) u_regs (
    .axil_clk       (axil_clk),
    .axil_rst       (axil_rst),
    .axil_rst_next  (axil_rst_next),
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .init_done      (init_done),
    .gt_reg_access  (gt_reg_access),
    .gt_reg_we      (gt_reg_we),
    .gt_reg_group   (gt_reg_group),
    .gt_reg_wdata   (gt_reg_wdata),
    .gt_rdata       (gt_rdata),
    .vfc_reg_access (vfc_reg_access),
    .vfc_reg_we     (vfc_reg_we),
    .vfc_reg_vf     (vfc_reg_vf),
    .vfc_reg_wdata  (vfc_reg_wdata),
    .vfc_rdata      (vfc_rdata),
    .credit_rd_vf   (credit_rd_vf),
    .credit_rd_queue(credit_rd_queue),
    .credit_rd_ring (credit_rd_ring),
    .drop_rd_req    (drop_rd_req),
    .drop_rd_vf     (drop_rd_vf),
    .drop_rd_valid  (drop_rd_valid),
    .drop_rd_value  (drop_rd_value)
  );

endmodule
