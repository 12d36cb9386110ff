// Staging memory

module mcr_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rd_valid,
  input  logic         rd_bank,
  input  logic [7:0]   rd_row,
  output logic [511:0] rd_data,

  input  logic [1:0]   wr_en,
  input  logic [7:0]   wr_row,
  input  logic [511:0] wr_data
);

  logic [1:0] bank_read;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [7:0] bank_addr [2];

  // Arbitrate each bank port, read first
  assign bank_read[0] = rd_valid && !rd_bank;
  assign bank_read[1] = rd_valid && rd_bank;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      bank_ce[j] = bank_read[j] || wr_en[j];
      bank_we[j] = wr_en[j] && !bank_read[j];
      bank_addr[j] = bank_read[j] ? rd_row : wr_row;
    end
  end

  // Place lane k of both banks around one channel
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [127:0] bank0_rdata;
    logic [127:0] bank1_rdata;
    logic         read_valid;
    logic         read_bank;
    logic         lane_clk;
    logic [127:0] lane_data;

    mcr_sram_256x128 u_bank0 (
      .clk  (clk),
      .ce   (bank_ce[0]),
      .we   (bank_we[0]),
      .addr (bank_addr[0]),
      .wdata(wr_data[128*k +: 128]),
      .rdata(bank0_rdata)
    );

    mcr_sram_256x128 u_bank1 (
      .clk  (clk),
      .ce   (bank_ce[1]),
      .we   (bank_we[1]),
      .addr (bank_addr[1]),
      .wdata(wr_data[128*k +: 128]),
      .rdata(bank1_rdata)
    );

    // Track the read in flight with a copy per lane
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= rd_valid;
      end
    end

    always_ff @(posedge clk) begin
      read_bank <= rd_bank;
    end

    // Capture the lane in the cycle after the read
    mcr_clock_gate u_lane_gate (
      .clk    (clk),
      .enable (read_valid),
      .scan_en(scan_en),
      .gclk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= read_bank ? bank1_rdata : bank0_rdata;
    end

    assign rd_data[128*k +: 128] = lane_data;
  end

endmodule
