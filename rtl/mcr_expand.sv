// Expansion queue and bitmap lookahead

module mcr_expand #(
  parameter int NUM_VF = 128
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              exp_valid,
  input  logic [3:0]        exp_slot,
  input  logic [7:0]        exp_group,
  input  logic [6:0]        exp_src,
  input  logic              exp_lb,

  input  logic              gt_reg_access,
  input  logic              gt_reg_we,
  input  logic [7:0]        gt_reg_group,
  input  logic [127:0]      gt_reg_wdata,
  output logic [127:0]      gt_rdata,

  output logic              la_valid,
  output logic [NUM_VF-1:0] la_bitmap,
  output logic [3:0]        la_slot,
  output logic [6:0]        la_src,
  output logic              la_lb,
  input  logic              la_pop
);

  localparam int QUEUE_DEPTH = 16;
  localparam int LOOKAHEAD_DEPTH = 3;

  // Expansion queue
  logic [3:0] queue_slot [QUEUE_DEPTH];
  logic [7:0] queue_group [QUEUE_DEPTH];
  logic [6:0] queue_src [QUEUE_DEPTH];
  logic       queue_lb [QUEUE_DEPTH];
  logic [3:0] queue_wr_ptr;
  logic [3:0] queue_rd_ptr;
  logic [4:0] queue_count;
  logic       queue_empty;
  logic       queue_push;
  logic       queue_pop;

  // Table read
  logic       issue;
  logic [3:0] issue_slot;
  logic [7:0] issue_group;
  logic [6:0] issue_src;
  logic       issue_lb;
  logic       table_ce;
  logic       table_we;
  logic [7:0] table_addr;

  // Read in flight
  logic       flight_clk;
  logic       flight_valid;
  logic [3:0] flight_slot;
  logic [6:0] flight_src;
  logic       flight_lb;

  // Lookahead
  logic [NUM_VF-1:0] la_entry_bitmap [LOOKAHEAD_DEPTH];
  logic [3:0]        la_entry_slot [LOOKAHEAD_DEPTH];
  logic [6:0]        la_entry_src [LOOKAHEAD_DEPTH];
  logic              la_entry_lb [LOOKAHEAD_DEPTH];
  logic [1:0]        la_wr_ptr;
  logic [1:0]        la_rd_ptr;
  logic [1:0]        la_count;
  logic [1:0]        la_count_next;
  logic [1:0]        la_free;

  // Choose the entry to issue
  assign queue_empty = queue_count == '0;

  always_comb begin
    if (queue_empty) begin
      issue_slot = exp_slot;
      issue_group = exp_group;
      issue_src = exp_src;
      issue_lb = exp_lb;
    end else begin
      issue_slot = queue_slot[queue_rd_ptr];
      issue_group = queue_group[queue_rd_ptr];
      issue_src = queue_src[queue_rd_ptr];
      issue_lb = queue_lb[queue_rd_ptr];
    end
  end

  assign issue = (~queue_empty | exp_valid) & (la_free != '0) & ~gt_reg_access;
  assign queue_push = exp_valid & ~(queue_empty & issue);
  assign queue_pop = issue & ~queue_empty;

  // Store entries that were not issued
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic       entry_clk;
    logic [3:0] slot;
    logic [7:0] group;
    logic [6:0] src;
    logic       lb;

    mcr_clock_gate u_gate (
      .clk    (clk),
      .enable (queue_push && queue_wr_ptr == 4'(k)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= exp_slot;
      group <= exp_group;
      src <= exp_src;
      lb <= exp_lb;
    end

    assign queue_slot[k] = slot;
    assign queue_group[k] = group;
    assign queue_src[k] = src;
    assign queue_lb[k] = lb;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_wr_ptr <= queue_wr_ptr + 4'd1;
      end
      if (queue_pop) begin
        queue_rd_ptr <= queue_rd_ptr + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // Drive the group table port, register access first
  assign table_ce = issue | gt_reg_access;
  assign table_we = gt_reg_access & gt_reg_we;
  assign table_addr = gt_reg_access ? gt_reg_group : issue_group;

  mcr_sram_256x128 u_group_table (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(gt_reg_wdata),
    .rdata(gt_rdata)
  );

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= issue;
    end
  end

  mcr_clock_gate u_flight_gate (
    .clk    (clk),
    .enable (issue),
    .scan_en(scan_en),
    .gclk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_slot <= issue_slot;
    flight_src <= issue_src;
    flight_lb <= issue_lb;
  end

  // Load the bitmap into the lookahead, bits at and above NUM_VF dropped
  for (genvar k = 0; k < LOOKAHEAD_DEPTH; k++) begin : g_lookahead
    logic              entry_clk;
    logic [NUM_VF-1:0] bitmap;
    logic [3:0]        slot;
    logic [6:0]        src;
    logic              lb;

    mcr_clock_gate u_gate (
      .clk    (clk),
      .enable (flight_valid && la_wr_ptr == 2'(k)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bitmap <= gt_rdata[NUM_VF-1:0];
      slot <= flight_slot;
      src <= flight_src;
      lb <= flight_lb;
    end

    assign la_entry_bitmap[k] = bitmap;
    assign la_entry_slot[k] = slot;
    assign la_entry_src[k] = src;
    assign la_entry_lb[k] = lb;
  end

  // Count entries held and free, the read in flight counted as taken
  assign la_count_next = la_count + 2'(flight_valid) - 2'(la_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      la_wr_ptr <= '0;
      la_rd_ptr <= '0;
      la_count <= '0;
      la_valid <= 1'b0;
      la_free <= 2'(LOOKAHEAD_DEPTH);
    end else begin
      if (flight_valid) begin
        la_wr_ptr <= (la_wr_ptr == 2'(LOOKAHEAD_DEPTH - 1)) ? 2'd0 : la_wr_ptr + 2'd1;
      end
      if (la_pop) begin
        la_rd_ptr <= (la_rd_ptr == 2'(LOOKAHEAD_DEPTH - 1)) ? 2'd0 : la_rd_ptr + 2'd1;
      end
      la_count <= la_count_next;
      la_valid <= la_count_next != '0;
      la_free <= 2'(LOOKAHEAD_DEPTH) - la_count_next - 2'(issue);
    end
  end

  // Present the head entry
  assign la_bitmap = la_entry_bitmap[la_rd_ptr];
  assign la_slot = la_entry_slot[la_rd_ptr];
  assign la_src = la_entry_src[la_rd_ptr];
  assign la_lb = la_entry_lb[la_rd_ptr];

endmodule
