// Register file and AXI4-Lite slave

module mcr_regs #(
  parameter int NUM_VF = 128
) (
  input  logic         axil_clk,
  input  logic         axil_rst,
  input  logic         axil_rst_next,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         init_done,

  output logic         gt_reg_access,
  output logic         gt_reg_we,
  output logic [7:0]   gt_reg_group,
  output logic [127:0] gt_reg_wdata,
  input  logic [127:0] gt_rdata,

  output logic         vfc_reg_access,
  output logic         vfc_reg_we,
  output logic [6:0]   vfc_reg_vf,
  output logic [17:0]  vfc_reg_wdata,
  input  logic [17:0]  vfc_rdata,

  output logic [6:0]   credit_rd_vf,
  input  logic [7:0]   credit_rd_queue,
  input  logic [9:0]   credit_rd_ring,

  output logic         drop_rd_req,
  output logic [6:0]   drop_rd_vf,
  input  logic         drop_rd_valid,
  input  logic [63:0]  drop_rd_value
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_5201;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Core access kinds
  localparam logic [2:0] KIND_GT_WRITE = 3'd0;
  localparam logic [2:0] KIND_GT_READ = 3'd1;
  localparam logic [2:0] KIND_VFC_WRITE = 3'd2;
  localparam logic [2:0] KIND_VFC_READ = 3'd3;
  localparam logic [2:0] KIND_CREDIT = 3'd4;
  localparam logic [2:0] KIND_DROP = 3'd5;

  // Channel registers
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic        w_strb_full;
  logic [9:0]  ar_word;

  // Transaction state
  logic        busy;
  logic        core_wait;
  logic        start_write;
  logic        start_read;
  logic        write_done;
  logic        read_done;

  // Response
  logic        response_clk;
  logic        response_load;
  logic [1:0]  response;
  logic [31:0] read_data;
  logic [1:0]  response_next;
  logic [31:0] read_data_next;
  logic        bvalid_set;
  logic        rvalid_set;

  // Register file
  logic [7:0]  gt_index;
  logic [31:0] gt_data [4];
  logic [31:0] drop_high;
  logic        core_ready;

  // Request toggle and its payload
  logic        request_clk;
  logic        request_toggle;
  logic [2:0]  request_kind;
  logic [7:0]  request_index;
  logic        request_issue;
  logic [2:0]  issue_kind;
  logic [7:0]  issue_index;
  logic        core_answer;
  logic        core_error;

  // Write decode
  logic        write_error;
  logic        write_core;
  logic [2:0]  write_kind;
  logic [6:0]  write_vf;
  logic        write_gt_index;
  logic [3:0]  write_gt_data;

  // Read decode
  logic        read_error;
  logic        read_core;
  logic [2:0]  read_kind;
  logic [6:0]  read_vf;
  logic [31:0] read_local;
  logic        read_drop_zero;

  // Core side
  logic        ack_toggle;
  logic        core_active;
  logic        core_first;
  logic        core_second;
  logic        core_done;
  logic        core_capture;
  logic        result_clk;
  logic [127:0] core_result;
  logic [127:0] core_result_next;

  // Take the channels
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  mcr_clock_gate u_aw_gate (
    .clk    (axil_clk),
    .enable (aw_take),
    .scan_en(scan_en),
    .gclk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axil_awaddr[11:2];
  end

  mcr_clock_gate u_w_gate (
    .clk    (axil_clk),
    .enable (w_take),
    .scan_en(scan_en),
    .gclk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
    w_strb_full <= s_axil_wstrb == 4'hF;
  end

  mcr_clock_gate u_ar_gate (
    .clk    (axil_clk),
    .enable (ar_take),
    .scan_en(scan_en),
    .gclk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word <= s_axil_araddr[11:2];
  end

  // Serve one transaction at a time in the order they become ready, a write first at one edge
  assign start_write = ~busy & aw_held & w_held;
  assign start_read = ~busy & ar_held & ~(aw_held & w_held);
  assign write_done = s_axil_bvalid & s_axil_bready;
  assign read_done = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_take) & ~write_done;
      w_held <= (w_held | w_take) & ~write_done;
      ar_held <= (ar_held | ar_take) & ~read_done;
      s_axil_awready <= ~axil_rst_next & ~((aw_held | aw_take) & ~write_done);
      s_axil_wready <= ~axil_rst_next & ~((w_held | w_take) & ~write_done);
      s_axil_arready <= ~axil_rst_next & ~((ar_held | ar_take) & ~read_done);
    end
  end

  // Decode the write
  always_comb begin
    write_error = 1'b0;
    write_core = 1'b0;
    write_kind = KIND_GT_WRITE;
    write_vf = aw_word[6:0];
    write_gt_index = 1'b0;
    write_gt_data = '0;
    case (aw_word[9:7])
      3'b000: begin
        case (aw_word[6:0])
          7'h00, 7'h01, 7'h02, 7'h03: begin
          end
          7'h04: begin
            write_gt_index = 1'b1;
          end
          7'h05: begin
            if (w_data == 32'd1) begin
              write_core = 1'b1;
              write_kind = KIND_GT_WRITE;
            end else if (w_data == 32'd2) begin
              write_core = 1'b1;
              write_kind = KIND_GT_READ;
            end else begin
              write_error = 1'b1;
            end
          end
          7'h08, 7'h09, 7'h0A, 7'h0B: begin
            write_gt_data[aw_word[1:0]] = 1'b1;
          end
          default: begin
            write_error = 1'b1;
          end
        endcase
      end
      3'b010: begin
        write_core = {1'b0, write_vf} < 8'(NUM_VF);
        write_kind = KIND_VFC_WRITE;
      end
      3'b011, 3'b100, 3'b101: begin
      end
      default: begin
        write_error = 1'b1;
      end
    endcase
    if (!w_strb_full) begin
      write_error = 1'b1;
    end
    if (write_error) begin
      write_core = 1'b0;
      write_gt_index = 1'b0;
      write_gt_data = '0;
    end
  end

  // Decode the read
  assign core_ready = ~rst & init_done;

  always_comb begin
    read_error = 1'b0;
    read_core = 1'b0;
    read_kind = KIND_VFC_READ;
    read_vf = ar_word[6:0];
    read_local = '0;
    read_drop_zero = 1'b0;
    case (ar_word[9:7])
      3'b000: begin
        case (ar_word[6:0])
          7'h00: read_local = ID_VALUE;
          7'h01: read_local = {8'd0, 8'd32, 8'd16, 8'(NUM_VF)};
          7'h02: read_local = '0;
          7'h03: read_local = {31'd0, core_ready};
          7'h04: read_local = {24'd0, gt_index};
          7'h05: read_local = '0;
          7'h08, 7'h09, 7'h0A, 7'h0B: read_local = gt_data[ar_word[1:0]];
          default: read_error = 1'b1;
        endcase
      end
      3'b010: begin
        read_core = {1'b0, read_vf} < 8'(NUM_VF);
        read_kind = KIND_VFC_READ;
      end
      3'b011: begin
        read_core = {1'b0, read_vf} < 8'(NUM_VF);
        read_kind = KIND_CREDIT;
      end
      3'b100, 3'b101: begin
        read_vf = ar_word[7:1];
        if (ar_word[0]) begin
          read_local = drop_high;
        end else begin
          read_core = {1'b0, read_vf} < 8'(NUM_VF);
          read_drop_zero = ~read_core;
          read_kind = KIND_DROP;
        end
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  // Issue a core request, or refuse it while the core is in reset or initializing
  assign request_issue = (start_write & write_core & core_ready) | (start_read & read_core & core_ready);
  assign issue_kind = start_write ? write_kind : read_kind;
  assign issue_index = start_write ? (write_kind == KIND_VFC_WRITE ? {1'b0, write_vf} : gt_index) : {1'b0, read_vf};

  // A core reset during the wait answers SLVERR even if the acknowledge already matches,
  // because the reset clears the acknowledge and could make a lost request look done.
  assign core_error = core_wait & rst;
  assign core_answer = core_wait & ~rst & (request_toggle == ack_toggle);

  always_ff @(posedge axil_clk) begin
    if (axil_rst || rst) begin
      request_toggle <= 1'b0;
    end else if (request_issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  mcr_clock_gate u_request_gate (
    .clk    (axil_clk),
    .enable (request_issue),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_kind <= issue_kind;
    request_index <= issue_index;
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      busy <= 1'b0;
      core_wait <= 1'b0;
    end else begin
      busy <= (busy | start_write | start_read) & ~write_done & ~read_done;
      core_wait <= (core_wait & ~core_error & ~core_answer) | request_issue;
    end
  end

  // Form the response
  always_comb begin
    response_next = RESP_OKAY;
    read_data_next = '0;
    bvalid_set = 1'b0;
    rvalid_set = 1'b0;
    if (core_wait) begin
      if (core_error) begin
        response_next = RESP_SLVERR;
      end else begin
        case (request_kind)
          KIND_VFC_READ, KIND_CREDIT: read_data_next = core_result[31:0];
          KIND_DROP: read_data_next = drop_rd_value[31:0];
          default: read_data_next = '0;
        endcase
      end
      bvalid_set = core_error | core_answer;
      rvalid_set = core_error | core_answer;
      if (request_kind == KIND_GT_WRITE || request_kind == KIND_GT_READ || request_kind == KIND_VFC_WRITE) begin
        rvalid_set = 1'b0;
      end else begin
        bvalid_set = 1'b0;
      end
    end else if (start_write && !request_issue) begin
      response_next = (write_error || write_core) ? RESP_SLVERR : RESP_OKAY;
      bvalid_set = 1'b1;
    end else if (start_read && !request_issue) begin
      response_next = (read_error || read_core) ? RESP_SLVERR : RESP_OKAY;
      read_data_next = (read_error || read_core) ? 32'd0 : read_local;
      rvalid_set = 1'b1;
    end
  end

  assign response_load = bvalid_set | rvalid_set;

  // Open the gate in reset too, so that the response code is known before the first transaction
  mcr_clock_gate u_response_gate (
    .clk    (axil_clk),
    .enable (response_load | axil_rst),
    .scan_en(scan_en),
    .gclk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (axil_rst) begin
      response <= RESP_OKAY;
    end else begin
      response <= response_next;
    end
    read_data <= read_data_next;
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= bvalid_set | (s_axil_bvalid & ~s_axil_bready);
      s_axil_rvalid <= rvalid_set | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;
  assign s_axil_rdata = read_data;

  // Hold the table index
  logic index_clk;

  mcr_clock_gate u_index_gate (
    .clk    (axil_clk),
    .enable (axil_rst | (start_write & write_gt_index)),
    .scan_en(scan_en),
    .gclk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (axil_rst) begin
      gt_index <= '0;
    end else begin
      gt_index <= w_data[7:0];
    end
  end

  // Hold the table data words, written by software or by a table read
  logic table_read_answer;

  assign table_read_answer = core_answer & (request_kind == KIND_GT_READ);

  for (genvar k = 0; k < 4; k++) begin : g_data
    logic        data_clk;
    logic [31:0] word;

    mcr_clock_gate u_gate (
      .clk    (axil_clk),
      .enable (axil_rst | (start_write & write_gt_data[k]) | table_read_answer),
      .scan_en(scan_en),
      .gclk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (axil_rst) begin
        word <= '0;
      end else if (table_read_answer) begin
        word <= core_result[32 * k +: 32];
      end else begin
        word <= w_data;
      end
    end

    assign gt_data[k] = word;
  end

  // Snapshot the upper counter word
  logic drop_answer;
  logic drop_zero_answer;
  logic drop_high_clk;

  assign drop_answer = core_answer & (request_kind == KIND_DROP);
  assign drop_zero_answer = start_read & read_drop_zero & ~read_error;

  mcr_clock_gate u_drop_high_gate (
    .clk    (axil_clk),
    .enable (axil_rst | drop_answer | drop_zero_answer),
    .scan_en(scan_en),
    .gclk   (drop_high_clk)
  );

  always_ff @(posedge drop_high_clk) begin
    if (axil_rst || drop_zero_answer) begin
      drop_high <= '0;
    end else begin
      drop_high <= drop_rd_value[63:32];
    end
  end

  // Core side: see a request while the toggles differ and neither reset is active
  assign core_active = (request_toggle ^ ack_toggle) & ~rst & ~axil_rst;
  assign core_first = core_active & ~core_second;

  assign gt_reg_access = core_first & (request_kind == KIND_GT_WRITE || request_kind == KIND_GT_READ);
  assign gt_reg_we = request_kind == KIND_GT_WRITE;
  assign gt_reg_group = request_index;
  assign gt_reg_wdata = {gt_data[3], gt_data[2], gt_data[1], gt_data[0]};

  assign vfc_reg_access = core_first & (request_kind == KIND_VFC_WRITE || request_kind == KIND_VFC_READ);
  assign vfc_reg_we = request_kind == KIND_VFC_WRITE;
  assign vfc_reg_vf = request_index[6:0];
  assign vfc_reg_wdata = w_data[17:0];

  assign credit_rd_vf = request_index[6:0];

  // Hold the counter request until the counter unit has the value in flight
  assign drop_rd_req = core_active & (request_kind == KIND_DROP) & ~drop_rd_valid;
  assign drop_rd_vf = request_index[6:0];

  // Acknowledge one cycle after a write or credit read, two after a table or configuration read,
  // and with the counter value for a drop counter read
  always_comb begin
    core_done = 1'b0;
    case (request_kind)
      KIND_GT_WRITE, KIND_VFC_WRITE, KIND_CREDIT: core_done = core_first;
      KIND_GT_READ, KIND_VFC_READ: core_done = core_active & core_second;
      KIND_DROP: core_done = core_active & drop_rd_valid;
      default: core_done = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || axil_rst) begin
      ack_toggle <= 1'b0;
      core_second <= 1'b0;
    end else begin
      ack_toggle <= ack_toggle ^ core_done;
      core_second <= core_first & (request_kind == KIND_GT_READ || request_kind == KIND_VFC_READ);
    end
  end

  // Capture the result with the acknowledge
  always_comb begin
    core_capture = 1'b0;
    core_result_next = {96'd0, 6'd0, credit_rd_ring, 8'd0, credit_rd_queue};
    case (request_kind)
      KIND_GT_READ: begin
        core_capture = core_active & core_second;
        core_result_next = gt_rdata;
      end
      KIND_VFC_READ: begin
        core_capture = core_active & core_second;
        core_result_next = {110'd0, vfc_rdata};
      end
      KIND_CREDIT: begin
        core_capture = core_first;
      end
      default: begin
        core_capture = 1'b0;
      end
    endcase
  end

  mcr_clock_gate u_result_gate (
    .clk    (clk),
    .enable (core_capture),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_result <= core_result_next;
  end

endmodule
