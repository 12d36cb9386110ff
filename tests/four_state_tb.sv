// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real HALF_PERIOD_NS = 0.4715;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [6:0]   m_axis_tdest;
  logic [6:0]   m_axis_tid;
  logic         m_axis_tuser;
  logic         cr_ready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [15:0]  scan_out;
  logic [11:0]  s_axil_araddr = 12'h0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready = 1'b0;

  // Raise both clocks in one step, so that paths between them see the same edge as in the layout
  // axil_clk is core_clk divided by two and rises at core edges 1, 3, 5 and so on.
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(HALF_PERIOD_NS);
      core_clk = 1'b0;
    end
  end

  ulysses_mcr dut (
    .core_clk      (core_clk),
    .axil_clk      (axil_clk),
    .core_rst_n    (core_rst_n),
    .axil_rst_n    (axil_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .s_axis_tdata  (512'h0),
    .s_axis_tkeep  (64'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdest  (8'h0),
    .s_axis_tid    (7'h0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .cr_valid      (1'b0),
    .cr_ready      (cr_ready),
    .cr_vf         (7'h0),
    .cr_kind       (1'b0),
    .cr_count      (10'h0),
    .s_axil_awaddr (12'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'h0),
    .s_axil_wstrb  (4'h0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready)
  );

  // Control outputs: every output but the data buses m_axis_tdata, m_axis_tdest, m_axis_tid, m_axis_tuser,
  // s_axil_rdata and scan_out
  localparam int CONTROLS = 12;
  string names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep", "cr_ready",
                              "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                              "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"};
  logic [CONTROLS-1:0] unknown;
  assign unknown = {$isunknown(s_axil_rresp), $isunknown(s_axil_rvalid), $isunknown(s_axil_arready),
                    $isunknown(s_axil_bresp), $isunknown(s_axil_bvalid), $isunknown(s_axil_wready),
                    $isunknown(s_axil_awready), $isunknown(cr_ready), $isunknown(m_axis_tkeep),
                    $isunknown(m_axis_tlast), $isunknown(m_axis_tvalid), $isunknown(s_axis_tready)};

  int cycle = 0;
  int known_from [CONTROLS];
  int misses [CONTROLS];
  int first_miss [CONTROLS];
  int ready_cycle = -1;
  int read_done = -1;

  // Count core cycles: cycle n follows rising edge n
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Release the resets after their minimum lengths, mid-cycle
  // core_rst_n is sampled low at core edges 1 to 8, axil_rst_n at axil edges 1 to 4 (core edges 1, 3, 5, 7).
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      known_from[index] = -1;
      misses[index] = 0;
      first_miss[index] = -1;
    end
    wait (cycle == 2 * AXIL_RESET_CYCLES - 1);
    @(negedge core_clk);
    axil_rst_n = 1'b1;
    wait (cycle == CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("four_state: resets released, core after %0d core cycles, axil after %0d axil cycles",
             CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
  end

  // Read STATUS once the core has come up, so that the read channel leaves its idle state
  initial begin
    wait (s_axis_tready === 1'b1);
    ready_cycle = cycle;
    $display("four_state: s_axis_tready high in cycle %0d", cycle);
    @(negedge axil_clk);
    s_axil_araddr = 12'h00C;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    @(posedge axil_clk);
    while (s_axil_arready !== 1'b1) @(posedge axil_clk);
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(posedge axil_clk);
    read_done = cycle;
    $display("four_state: STATUS read 0x%08h, rresp %0d, in cycle %0d", s_axil_rdata, s_axil_rresp, cycle);
  end

  // Sample the control outputs just before each rising edge, from the cycle at which both minimum resets have ended
  initial begin
    for (int sample = 0; sample < RUN_CYCLES; sample++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (!unknown[index] && known_from[index] < 0) begin
          known_from[index] = cycle;
        end
        if (unknown[index]) begin
          known_from[index] = -1;
          if (cycle >= CORE_RESET_CYCLES) begin
            if (misses[index] == 0) begin
              first_miss[index] = cycle;
            end
            misses[index]++;
          end
        end
      end
    end
  end

  // Report each output
  initial begin
    int failed;
    failed = 0;
    wait (cycle == RUN_CYCLES);
    @(negedge core_clk);
    $display("four_state: control outputs checked from cycle %0d to %0d", CORE_RESET_CYCLES, RUN_CYCLES - 1);
    for (int index = 0; index < CONTROLS; index++) begin
      if (misses[index] == 0) begin
        $display("four_state: %-15s known from cycle %0d", names[index], known_from[index]);
      end else begin
        failed++;
        $display("four_state: %-15s FAIL, unknown in %0d cycles, first in cycle %0d", names[index], misses[index],
                 first_miss[index]);
      end
    end
    if (ready_cycle < 0 || read_done < 0) begin
      failed++;
      $display("four_state: FAIL the core did not come up, or the STATUS read had no response");
    end
    if (failed > 0) begin
      $display("four_state: FAIL");
      $fatal(1);
    end
    $display("four_state: PASS");
    $finish;
  end

endmodule
