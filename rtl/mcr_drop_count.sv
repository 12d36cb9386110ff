// Drop counters

module mcr_drop_count #(
  parameter int NUM_VF = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        count_drop,
  input  logic [6:0]  pick_vf,
  output logic        init_done,

  input  logic        drop_rd_req,
  input  logic [6:0]  drop_rd_vf,
  output logic        drop_rd_valid,
  output logic [63:0] drop_rd_value
);

  logic [1:0]  precount [NUM_VF];
  logic        pending [NUM_VF];
  logic [NUM_VF-1:0] wrap;
  logic        carry;

  // Counter update pipeline
  logic        carry_valid;
  logic [6:0]  carry_vf;
  logic        write_valid;
  logic [6:0]  write_vf;

  // Register read
  logic        read_grant;
  logic [2:0]  read_extra;
  logic [2:0]  read_extra_next;
  logic        value_clk;

  // Initialization sweep
  logic [6:0]  init_row;
  logic        init_write;

  // Macro port
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;
  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_sum;

  // Count drops per VF and issue a carry on the wrap from three
  for (genvar v = 0; v < NUM_VF; v++) begin : g_vf
    logic drop_hit;
    logic written;

    assign drop_hit = count_drop & (pick_vf == 7'(v));
    assign wrap[v] = drop_hit & (precount[v] == 2'd3);
    assign written = write_valid & (write_vf == 7'(v));

    always_ff @(posedge clk) begin
      if (rst) begin
        precount[v] <= '0;
        pending[v] <= 1'b0;
      end else begin
        if (drop_hit) begin
          precount[v] <= precount[v] + 2'd1;
        end
        if (wrap[v]) begin
          pending[v] <= 1'b1;
        end else if (written) begin
          pending[v] <= 1'b0;
        end
      end
    end
  end

  assign carry = |wrap;

  // Read the counter in the cycle after the carry and write it in the next
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      carry_valid <= carry;
      write_valid <= carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_vf <= pick_vf;
    write_vf <= carry_vf;
  end

  // Give a register read the port when no update reads it
  assign read_grant = drop_rd_req & ~carry_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_rd_valid <= 1'b0;
    end else begin
      drop_rd_valid <= read_grant;
    end
  end

  // Sample the pre-count and pending flag of the VF being read
  always_comb begin
    read_extra_next = '0;
    for (int v = 0; v < NUM_VF; v++) begin
      read_extra_next = read_extra_next | ({3{drop_rd_vf == 7'(v)}} & {pending[v], precount[v]});
    end
  end

  always_ff @(posedge clk) begin
    read_extra <= read_extra_next;
  end

  // Zero every row after reset
  assign init_write = ~rst & ~init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_write) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'(NUM_VF - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // Share one adder between the update and the register read, which never return data in one cycle
  assign rf_sum = rf_rdata + (write_valid ? 64'd4 : 64'(read_extra));

  assign rf_ren = carry_valid | drop_rd_req;
  assign rf_raddr = carry_valid ? carry_vf : drop_rd_vf;
  assign rf_wen = init_write | write_valid;
  assign rf_waddr = init_write ? init_row : write_vf;
  assign rf_wdata = init_write ? 64'd0 : rf_sum;

  mcr_rf_128x64 u_counters (
    .clk  (clk),
    .ren  (rf_ren),
    .raddr(rf_raddr),
    .rdata(rf_rdata),
    .wen  (rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata)
  );

  // Hold the value for the registers
  mcr_clock_gate u_value_gate (
    .clk    (clk),
    .enable (drop_rd_valid),
    .scan_en(scan_en),
    .gclk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    drop_rd_value <= rf_sum;
  end

endmodule
