// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD_NS = 5.0;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH];
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];

  // Both clock ports take the same 100 MHz shift clock
  always #(HALF_PERIOD_NS) clock = ~clock;

  // Hold every functional input low and both resets asserted
  ulysses_mcr dut (
    .core_clk      (clock),
    .axil_clk      (clock),
    .core_rst_n    (1'b0),
    .axil_rst_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdest  ('0),
    .s_axis_tid    ('0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdest  (),
    .m_axis_tid    (),
    .m_axis_tuser  (),
    .cr_valid      (1'b0),
    .cr_ready      (),
    .cr_vf         ('0),
    .cr_kind       (1'b0),
    .cr_count      ('0),
    .s_axil_awaddr (12'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  (32'h0),
    .s_axil_wstrb  (4'h0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_araddr (12'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0)
  );

  initial begin
    string chain_file;
    int file;
    int index;
    int chain_length;
    int chain_invert;
    int longest;
    int cycles;
    int seed;
    int failed;

    // Read the chain table
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: FAIL no +chains=FILE given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", chain_file);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_invert) == 3) begin
      length[index] = chain_length;
      invert[index] = chain_invert[0];
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL chain %0d has no usable length in %s", chain, chain_file);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Draw a pattern twice the longest chain, led by 0011 so that both transitions come first
    void'($urandom(seed));
    cycles = 2 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = cycle < 4 ? cycle[1] : $urandom_range(1);
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      checked[chain] = 0;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains, scan_en high", cycles, CHAINS);

    // Apply each bit at the falling edge, and compare a bit once it has crossed its whole chain
    // Bit k enters at rising edge k and leaves the last flop at edge k + length - 1.
    for (int cycle = 0; cycle < cycles + 1; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < cycles ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= length[chain]) begin
        $display("scan_shift: chain %2d  %4d flops  %s  %4d bits out  pass", chain, length[chain],
                 invert[chain] ? "inverting    " : "non-inverting", checked[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %2d  %4d flops  %s  %4d bits out  FAIL, %0d wrong from cycle %0d",
                 chain, length[chain], invert[chain] ? "inverting    " : "non-inverting", checked[chain],
                 errors[chain], first_error[chain]);
      end
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
