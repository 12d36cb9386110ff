// Ulysses-MCR top-level testbench

`timescale 1ns/1ps

module ulysses_mcr_tb;

  localparam int NUM_VF = 96;
  localparam int WATCHDOG_CYCLES = 2_000_000;
  localparam logic [63:0] DROP_PRELOAD = 64'h0000_0000_FFFF_FFFE;

  // VFs kept without credit by the workload and the limits run
  localparam int DRY_FIRST = NUM_VF - 8;
  localparam int DRY_LAST = NUM_VF - 1;
  localparam logic [127:0] LIVE_VFS = (128'd1 << NUM_VF) - 128'd1;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_GT_INDEX = 12'h010;
  localparam logic [11:0] ADDR_GT_COMMAND = 12'h014;
  localparam logic [11:0] ADDR_GT_DATA = 12'h020;
  localparam logic [11:0] ADDR_VF_CONFIG = 12'h400;
  localparam logic [11:0] ADDR_CREDIT = 12'h600;
  localparam logic [11:0] ADDR_DROP = 12'h800;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] ABORTED = 2'd3;

  // Groups set up by every run
  localparam int GROUP_SMALL = 128;
  localparam int GROUP_MEDIUM = 192;
  localparam int GROUP_ALL = 200;
  localparam int GROUP_EVEN = 201;
  localparam int GROUP_EMPTY = 202;
  localparam int GROUP_ENDS = 203;
  localparam int GROUP_READ = 204;
  localparam int GROUP_FOUR = 205;
  localparam int GROUP_THREE = 206;
  localparam int GROUP_HIGH = 207;
  localparam int GROUP_ODD = 209;

  // Steps of the last-credit pairs: credits at the first pick, and the return that meets it (-1 none, 0 queue, 1 ring)
  localparam int PAIR_STEPS = 26;
  localparam int PAIR_QUEUE [PAIR_STEPS] = '{1, 1, 0, 1, 3, 3, 3, 3, 2, 3, 4, 5, 8, 9, 16, 17, 32, 33, 64, 65, 128,
                                             129, 255, 255, 255, 255};
  localparam int PAIR_RING [PAIR_STEPS] = '{3, 3, 3, 3, 1, 1, 1, 0, 2, 3, 4, 5, 8, 9, 16, 17, 32, 33, 64, 65, 128,
                                            129, 256, 257, 512, 513};
  localparam int PAIR_MEET [PAIR_STEPS] = '{-1, 1, 0, 0, -1, 0, 1, 1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1,
                                            -1, -1, -1, -1, -1, -1};

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  real  period_ns = 0.943;
  int   period_ps = 943;
  longint cycle = 0;

  // Inputs driven to both the design and the model
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [7:0]   s_axis_tdest = '0;
  logic [6:0]   s_axis_tid = '0;
  logic         s_axis_tuser = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic         cr_valid = 1'b0;
  logic [6:0]   cr_vf = '0;
  logic         cr_kind = 1'b0;
  logic [9:0]   cr_count = '0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready = 1'b0;

  // Outputs of the design and of the model
  logic         dut_s_axis_tready;
  logic [511:0] dut_m_axis_tdata;
  logic [63:0]  dut_m_axis_tkeep;
  logic         dut_m_axis_tlast;
  logic         dut_m_axis_tvalid;
  logic [6:0]   dut_m_axis_tdest;
  logic [6:0]   dut_m_axis_tid;
  logic         dut_m_axis_tuser;
  logic         dut_cr_ready;
  logic         dut_s_axil_awready;
  logic         dut_s_axil_wready;
  logic [1:0]   dut_s_axil_bresp;
  logic         dut_s_axil_bvalid;
  logic         dut_s_axil_arready;
  logic [31:0]  dut_s_axil_rdata;
  logic [1:0]   dut_s_axil_rresp;
  logic         dut_s_axil_rvalid;
  // Not compared: the flow stitches the scan chains to scan_out after synthesis
  logic [15:0]  dut_scan_out;

  logic         mod_s_axis_tready;
  logic [511:0] mod_m_axis_tdata;
  logic [63:0]  mod_m_axis_tkeep;
  logic         mod_m_axis_tlast;
  logic         mod_m_axis_tvalid;
  logic [6:0]   mod_m_axis_tdest;
  logic [6:0]   mod_m_axis_tid;
  logic         mod_m_axis_tuser;
  logic         mod_cr_ready;
  logic         mod_s_axil_awready;
  logic         mod_s_axil_wready;
  logic [1:0]   mod_s_axil_bresp;
  logic         mod_s_axil_bvalid;
  logic         mod_s_axil_arready;
  logic [31:0]  mod_s_axil_rdata;
  logic [1:0]   mod_s_axil_rresp;
  logic         mod_s_axil_rvalid;

  ulysses_mcr dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (dut_scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (dut_s_axis_tready),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (dut_m_axis_tdata),
    .m_axis_tkeep   (dut_m_axis_tkeep),
    .m_axis_tlast   (dut_m_axis_tlast),
    .m_axis_tvalid  (dut_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdest   (dut_m_axis_tdest),
    .m_axis_tid     (dut_m_axis_tid),
    .m_axis_tuser   (dut_m_axis_tuser),
    .cr_valid       (cr_valid),
    .cr_ready       (dut_cr_ready),
    .cr_vf          (cr_vf),
    .cr_kind        (cr_kind),
    .cr_count       (cr_count),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (dut_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (dut_s_axil_wready),
    .s_axil_bresp   (dut_s_axil_bresp),
    .s_axil_bvalid  (dut_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (dut_s_axil_arready),
    .s_axil_rdata   (dut_s_axil_rdata),
    .s_axil_rresp   (dut_s_axil_rresp),
    .s_axil_rvalid  (dut_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  mcr_model model (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (mod_s_axis_tready),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (mod_m_axis_tdata),
    .m_axis_tkeep   (mod_m_axis_tkeep),
    .m_axis_tlast   (mod_m_axis_tlast),
    .m_axis_tvalid  (mod_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdest   (mod_m_axis_tdest),
    .m_axis_tid     (mod_m_axis_tid),
    .m_axis_tuser   (mod_m_axis_tuser),
    .cr_valid       (cr_valid),
    .cr_ready       (mod_cr_ready),
    .cr_vf          (cr_vf),
    .cr_kind        (cr_kind),
    .cr_count       (cr_count),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (mod_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (mod_s_axil_wready),
    .s_axil_bresp   (mod_s_axil_bresp),
    .s_axil_bvalid  (mod_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (mod_s_axil_arready),
    .s_axil_rdata   (mod_s_axil_rdata),
    .s_axil_rresp   (mod_s_axil_rresp),
    .s_axil_rvalid  (mod_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // Generate core_clk and axil_clk at half its rate, rising together
  initial begin
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      axil_clk = !axil_clk;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Failure and progress reports
  string test_name = "workload";
  int    seed = 1;
  logic  compare_on = 1'b0;
  int    checks = 0;

  logic failed = 1'b0;

  function automatic void fail(input string message);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("[%0d] mismatch: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run did not finish");
    end
  end

  // Pseudo-random numbers, independent of the simulator
  logic [63:0] rng = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int urange(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic logic chance(input int percent);
    return urange(0, 99) < percent;
  endfunction

  // A variable bound keeps Verilator from unrolling the byte loops of the bench.
  int beat_bytes = 64;

  // Compare every output with the model in every cycle
  always @(negedge core_clk) begin
    if (compare_on) begin
      checks <= checks + 1;
      if (dut_s_axis_tready !== mod_s_axis_tready) begin
        fail($sformatf("s_axis_tready dut %b model %b", dut_s_axis_tready, mod_s_axis_tready));
      end
      if (dut_cr_ready !== mod_cr_ready) begin
        fail($sformatf("cr_ready dut %b model %b", dut_cr_ready, mod_cr_ready));
      end
      if (dut_m_axis_tvalid !== mod_m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid dut %b model %b", dut_m_axis_tvalid, mod_m_axis_tvalid));
      end
      if (mod_m_axis_tvalid) begin
        if (dut_m_axis_tkeep !== mod_m_axis_tkeep) begin
          fail($sformatf("m_axis_tkeep dut %h model %h", dut_m_axis_tkeep, mod_m_axis_tkeep));
        end
        if (dut_m_axis_tdata !== mod_m_axis_tdata) begin
          fail($sformatf("m_axis_tdata dut %h model %h keep %h", dut_m_axis_tdata, mod_m_axis_tdata, mod_m_axis_tkeep));
        end
        if (dut_m_axis_tlast !== mod_m_axis_tlast) begin
          fail($sformatf("m_axis_tlast dut %b model %b", dut_m_axis_tlast, mod_m_axis_tlast));
        end
        if (dut_m_axis_tdest !== mod_m_axis_tdest) begin
          fail($sformatf("m_axis_tdest dut %0d model %0d", dut_m_axis_tdest, mod_m_axis_tdest));
        end
        if (dut_m_axis_tid !== mod_m_axis_tid) begin
          fail($sformatf("m_axis_tid dut %0d model %0d", dut_m_axis_tid, mod_m_axis_tid));
        end
        if (dut_m_axis_tuser !== mod_m_axis_tuser) begin
          fail($sformatf("m_axis_tuser dut %b model %b", dut_m_axis_tuser, mod_m_axis_tuser));
        end
      end
      if (dut_s_axil_awready !== mod_s_axil_awready) begin
        fail($sformatf("s_axil_awready dut %b model %b", dut_s_axil_awready, mod_s_axil_awready));
      end
      if (dut_s_axil_wready !== mod_s_axil_wready) begin
        fail($sformatf("s_axil_wready dut %b model %b", dut_s_axil_wready, mod_s_axil_wready));
      end
      if (dut_s_axil_arready !== mod_s_axil_arready) begin
        fail($sformatf("s_axil_arready dut %b model %b", dut_s_axil_arready, mod_s_axil_arready));
      end
      if (dut_s_axil_bvalid !== mod_s_axil_bvalid) begin
        fail($sformatf("s_axil_bvalid dut %b model %b", dut_s_axil_bvalid, mod_s_axil_bvalid));
      end
      if (mod_s_axil_bvalid && dut_s_axil_bresp !== mod_s_axil_bresp) begin
        fail($sformatf("s_axil_bresp dut %0d model %0d", dut_s_axil_bresp, mod_s_axil_bresp));
      end
      if (dut_s_axil_rvalid !== mod_s_axil_rvalid) begin
        fail($sformatf("s_axil_rvalid dut %b model %b", dut_s_axil_rvalid, mod_s_axil_rvalid));
      end
      if (mod_s_axil_rvalid && dut_s_axil_rresp !== mod_s_axil_rresp) begin
        fail($sformatf("s_axil_rresp dut %0d model %0d", dut_s_axil_rresp, mod_s_axil_rresp));
      end
      if (mod_s_axil_rvalid && mod_s_axil_rresp == OKAY && dut_s_axil_rdata !== mod_s_axil_rdata) begin
        fail($sformatf("s_axil_rdata dut %h model %h", dut_s_axil_rdata, mod_s_axil_rdata));
      end
    end
  end

  // Pick cycles of the model's loop, the last two of each VF
  logic   pick_watch = 1'b0;
  longint pick_cycle [NUM_VF] = '{default: -1};
  longint pick_before [NUM_VF] = '{default: -1};

  always @(negedge core_clk) begin
    logic found;
    found = 1'b0;
    if (pick_watch && model.loop_valid && !model.copy_full) begin
      for (int v = 0; v < NUM_VF; v++) begin
        if (model.loop_mask[v] && !found) begin
          found = 1'b1;
          pick_before[v] = pick_cycle[v];
          pick_cycle[v] = cycle;
        end
      end
    end
  end

  // Frames and their bytes
  typedef struct packed {
    logic [31:0] serial;
    logic [15:0] length;
    logic [7:0]  group;
    logic [6:0]  src;
    logic        lb;
    logic        vlan;
    logic [15:0] gap;
    logic [1:0]  keep_style;
  } frame_t;

  function automatic logic [7:0] frame_byte(input logic [31:0] serial, input logic vlan, input int index);
    logic [31:0] hash;
    if (index < 4) begin
      return serial[8*index +: 8];
    end
    if (index == 12) begin
      return vlan ? 8'h81 : 8'h08;
    end
    if (index == 13) begin
      return 8'h00;
    end
    hash = (serial * 32'h9E3779B1) ^ (32'(index) * 32'h85EBCA77);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7:0];
  endfunction

  // Mirrors of the tables that the bench wrote
  logic [127:0] group_mirror [256];
  logic [1:0]   mode_mirror [128];
  logic [15:0]  tci_mirror [128];
  logic [31:0]  gt_data_mirror [4];

  // Scoreboard state
  logic   e2e_on = 1'b0;
  frame_t sent [int];
  longint decided [NUM_VF];
  longint copies [NUM_VF];
  longint returned_queue [NUM_VF];
  longint returned_ring [NUM_VF];
  longint drops_read [NUM_VF];
  longint drop_base [NUM_VF];
  logic   credit_exact = 1'b1;
  int     last_serial = -1;
  int     last_vf = -1;
  longint copies_checked = 0;
  longint frames_accepted = 0;

  function automatic void clear_scoreboard();
    sent.delete();
    for (int v = 0; v < NUM_VF; v++) begin
      decided[v] = 0;
      copies[v] = 0;
      returned_queue[v] = 0;
      returned_ring[v] = 0;
      drops_read[v] = 0;
      drop_base[v] = 0;
    end
    credit_exact = 1'b1;
    last_serial = -1;
    last_vf = -1;
  endfunction

  // Ingress source
  frame_t tx_queue [$];
  logic   source_active = 1'b0;
  frame_t source_frame;
  int     source_beat = 0;
  int     source_gap = 0;
  logic   source_take = 1'b0;
  logic   source_abort = 1'b0;
  int     source_pause = 0;
  logic   rate_limit = 1'b0;
  real    tokens = 0.0;
  logic [31:0] next_serial = 32'd1;
  longint bytes_accepted = 0;
  longint beats_accepted = 0;
  longint last_accept_cycle = 0;
  longint frame_edge = 0;

  function automatic int frame_beats(input int length);
    return (length + 63) / 64;
  endfunction

  function automatic void frame_accepted(input frame_t frame);
    logic [127:0] bitmap;
    frames_accepted++;
    if (!e2e_on) begin
      return;
    end
    sent[int'(frame.serial)] = frame;
    bitmap = group_mirror[frame.group];
    for (int v = 0; v < NUM_VF; v++) begin
      if (bitmap[v]) begin
        decided[v]++;
      end
    end
  endfunction

  function automatic void drive_beat(input frame_t frame, input int beat);
    int nbeats;
    int remaining;
    nbeats = frame_beats(int'(frame.length));
    for (int k = 0; k < beat_bytes; k++) begin
      s_axis_tdata[8*k +: 8] = frame_byte(frame.serial, frame.vlan, 64 * beat + k);
    end
    s_axis_tlast = (beat == nbeats - 1);
    s_axis_tkeep = {rand32(), rand32()};
    if (beat == nbeats - 1) begin
      remaining = int'(frame.length) - 64 * beat;
      s_axis_tkeep = (remaining >= 64) ? '1 : ((64'd1 << remaining) - 64'd1);
      if (frame.keep_style == 2'd1) begin
        s_axis_tkeep = (s_axis_tkeep >> 1) & {rand32(), rand32()};
        s_axis_tkeep[remaining - 1] = 1'b1;
      end else if (frame.keep_style == 2'd2 && remaining == 64) begin
        s_axis_tkeep = '0;
      end
    end
    // Side-band fields matter on the first beat only; drive noise on the others
    if (beat == 0) begin
      s_axis_tdest = frame.group;
      s_axis_tid = frame.src;
      s_axis_tuser = frame.lb;
    end else begin
      s_axis_tdest = 8'(rand32());
      s_axis_tid = 7'(rand32());
      s_axis_tuser = 1'(rand32());
    end
  endfunction

  always @(negedge core_clk) begin
    logic was_valid;
    if (rate_limit) begin
      tokens = tokens + 25.0 * period_ns;
      if (tokens > 6000.0) begin
        tokens = 6000.0;
      end
    end
    was_valid = s_axis_tvalid;
    if (source_abort) begin
      source_active = 1'b0;
      source_take = 1'b0;
      s_axis_tvalid = 1'b0;
    end else begin
      // Advance past the beat taken at the last edge
      if (source_take) begin
        if (source_beat == frame_beats(int'(source_frame.length)) - 1) begin
          source_active = 1'b0;
        end else begin
          source_beat++;
        end
      end
      if (!source_active && tx_queue.size() > 0) begin
        if (!rate_limit || tokens >= real'(int'(tx_queue[0].length) + 20)) begin
          source_frame = tx_queue.pop_front();
          source_active = 1'b1;
          source_beat = 0;
          source_gap = int'(source_frame.gap);
          if (rate_limit) begin
            tokens = tokens - real'(int'(source_frame.length) + 20);
          end
        end
      end

      // Hold a beat that was not taken, else drive the next one or a pause
      if (was_valid && !source_take && source_active) begin
        s_axis_tvalid = 1'b1;
      end else if (!source_active) begin
        s_axis_tvalid = 1'b0;
      end else if (source_gap > 0) begin
        source_gap--;
        s_axis_tvalid = 1'b0;
      end else if (source_beat > 0 && source_pause > 0 && chance(source_pause)) begin
        s_axis_tvalid = 1'b0;
      end else begin
        drive_beat(source_frame, source_beat);
        s_axis_tvalid = 1'b1;
      end

      source_take = s_axis_tvalid && dut_s_axis_tready;
      if (source_take && source_beat == 0) begin
        frame_edge = cycle + 1;
      end
      if (source_take) begin
        beats_accepted++;
        last_accept_cycle = cycle;
        if (s_axis_tlast) begin
          bytes_accepted += int'(source_frame.length) - 64 * source_beat;
          frame_accepted(source_frame);
        end else begin
          bytes_accepted += 64;
        end
      end
    end
  end

  function automatic frame_t make_frame(input int length, input int group, input int src, input logic lb,
                                        input logic vlan, input int gap);
    frame_t frame;
    frame.serial = next_serial;
    next_serial = next_serial + 32'd1;
    frame.length = 16'(length);
    frame.group = 8'(group);
    frame.src = 7'(src);
    frame.lb = lb;
    frame.vlan = vlan;
    frame.gap = 16'(gap);
    frame.keep_style = 2'(urange(0, 2));
    return frame;
  endfunction

  function automatic void send(input int length, input int group, input int gap);
    tx_queue.push_back(make_frame(length, group, urange(0, NUM_VF - 1), chance(30), chance(40), gap));
  endfunction

  // Egress sink
  int     sink_ready_pct = 100;
  logic [7:0] rx_bytes [4200];
  int     rx_length = 0;
  int     rx_beats = 0;
  logic [6:0] rx_vf;
  logic [6:0] rx_src;
  logic   rx_lb;
  logic   rx_bad_keep = 1'b0;
  longint out_beats = 0;
  longint out_copies = 0;
  longint first_out_cycle = 0;
  longint last_out_cycle = 0;
  logic   window_on = 1'b0;
  longint window_beats = 0;
  longint window_copies = 0;
  longint window_first = -1;
  longint window_last = -1;
  logic   replenish = 1'b0;
  int     pending_queue [NUM_VF];
  int     pending_ring [NUM_VF];

  function automatic void check_copy();
    frame_t frame;
    int     serial;
    int     stored;
    int     expect_length;
    logic   strip;
    logic [1:0] mode;
    logic [7:0] expect_byte;
    int     source_index;
    // Count every copy; those under four bytes carry no serial to check them by
    copies[rx_vf]++;
    if (copies[rx_vf] > returned_queue[rx_vf] || copies[rx_vf] > returned_ring[rx_vf]) begin
      fail($sformatf("VF %0d has %0d copies with %0d queue and %0d ring credits returned", rx_vf, copies[rx_vf],
                     returned_queue[rx_vf], returned_ring[rx_vf]));
    end
    if (replenish) begin
      pending_queue[rx_vf]++;
      pending_ring[rx_vf]++;
    end
    if (rx_length < 4) begin
      return;
    end
    serial = int'({rx_bytes[3], rx_bytes[2], rx_bytes[1], rx_bytes[0]});
    if ($test$plusargs("trace_copies")) begin
      $display("[%0d] copy frame %0d VF %0d %0d bytes", cycle, serial, rx_vf, rx_length);
    end
    if (!sent.exists(serial)) begin
      fail($sformatf("copy to VF %0d carries frame %0d, which the bench never completed", rx_vf, serial));
    end
    frame = sent[serial];
    if (serial < last_serial || (serial == last_serial && int'(rx_vf) <= last_vf)) begin
      fail($sformatf("copy order: frame %0d VF %0d (%0d bytes, sent %0d) after frame %0d VF %0d", serial, rx_vf,
                     rx_length, frame.length, last_serial, last_vf));
    end
    last_serial = serial;
    last_vf = int'(rx_vf);
    if (!group_mirror[frame.group][rx_vf] || int'(rx_vf) >= NUM_VF) begin
      fail($sformatf("copy of frame %0d to VF %0d outside group %0d", serial, rx_vf, frame.group));
    end
    if (rx_src !== frame.src || rx_lb !== frame.lb) begin
      fail($sformatf("copy of frame %0d: tid %0d tuser %b, frame source %0d loopback %b", serial, rx_src, rx_lb,
                     frame.src, frame.lb));
    end
    if (rx_bad_keep) begin
      fail($sformatf("copy of frame %0d to VF %0d: tkeep not contiguous", serial, rx_vf));
    end
    stored = (int'(frame.length) > 2048) ? 2048 : int'(frame.length);
    mode = mode_mirror[rx_vf];
    strip = mode == 2'd1 && stored >= 16 && frame.vlan;
    if (mode == 2'd2 && stored < 12) begin
      mode = 2'd0;
    end
    expect_length = stored + ((mode == 2'd2) ? 4 : 0) - (strip ? 4 : 0);
    if (rx_length != expect_length || rx_beats != frame_beats(expect_length)) begin
      fail($sformatf("copy of frame %0d (%0d bytes, mode %0d) to VF %0d: %0d bytes in %0d beats, expected %0d",
                     serial, stored, mode, rx_vf, rx_length, rx_beats, expect_length));
    end
    for (int j = 0; j < expect_length; j++) begin
      source_index = j;
      if (mode == 2'd2 && j >= 12) begin
        source_index = j - 4;
      end
      if (strip && j >= 12) begin
        source_index = j + 4;
      end
      expect_byte = frame_byte(frame.serial, frame.vlan, source_index);
      if (mode == 2'd2 && j == 12) begin
        expect_byte = 8'h81;
      end else if (mode == 2'd2 && j == 13) begin
        expect_byte = 8'h00;
      end else if (mode == 2'd2 && j == 14) begin
        expect_byte = tci_mirror[rx_vf][15:8];
      end else if (mode == 2'd2 && j == 15) begin
        expect_byte = tci_mirror[rx_vf][7:0];
      end
      if (rx_bytes[j] !== expect_byte) begin
        fail($sformatf("copy of frame %0d to VF %0d: byte %0d is %h, expected %h", serial, rx_vf, j, rx_bytes[j],
                       expect_byte));
      end
    end
    copies_checked++;
  endfunction

  always @(negedge core_clk) begin
    int used;
    if (!core_rst_n) begin
      rx_beats = 0;
    end
    m_axis_tready = (sink_ready_pct >= 100) ? 1'b1 : (sink_ready_pct <= 0) ? 1'b0 : chance(sink_ready_pct);
    if (dut_m_axis_tvalid && m_axis_tready) begin
      out_beats++;
      if (window_on) begin
        window_beats++;
        if (window_first < 0) begin
          window_first = cycle;
        end
        window_last = cycle;
        if (dut_m_axis_tlast) begin
          window_copies++;
        end
      end
      if (rx_beats == 0) begin
        rx_vf = dut_m_axis_tdest;
        rx_src = dut_m_axis_tid;
        rx_lb = dut_m_axis_tuser;
        rx_length = 0;
        rx_bad_keep = 1'b0;
      end
      used = 0;
      for (int k = 0; k < beat_bytes; k++) begin
        if (dut_m_axis_tkeep[k]) begin
          used = k + 1;
        end
      end
      if (dut_m_axis_tkeep != ((used == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << used) - 64'd1))) begin
        rx_bad_keep = 1'b1;
      end
      if (!dut_m_axis_tlast && used != 64) begin
        rx_bad_keep = 1'b1;
      end
      if (dut_m_axis_tdest !== rx_vf || dut_m_axis_tid !== rx_src || dut_m_axis_tuser !== rx_lb) begin
        fail("m_axis side-band changed inside a copy");
      end
      for (int k = 0; k < used; k++) begin
        if (rx_length + k < 4200) begin
          rx_bytes[rx_length + k] = dut_m_axis_tdata[8*k +: 8];
        end
      end
      rx_length += used;
      rx_beats++;
      if (dut_m_axis_tlast) begin
        out_copies++;
        if (e2e_on) begin
          check_copy();
        end
        rx_beats = 0;
      end
    end
  end

  // Credit returns from the queue manager
  typedef struct packed {
    logic [6:0] vf;
    logic       kind;
    logic [9:0] count;
  } return_t;

  return_t return_queue [$];
  logic    return_take = 1'b0;
  logic    return_abort = 1'b0;
  int      return_pointer = 0;
  int      return_idle_pct = 0;
  longint  return_edge = 0;
  longint  return_edges [$];

  function automatic void account_return(input return_t item);
    longint outstanding;
    if (int'(item.vf) >= NUM_VF || item.count == 0) begin
      return;
    end
    if (!item.kind) begin
      outstanding = returned_queue[item.vf] - copies[item.vf] + longint'(item.count);
      if (outstanding > 255) begin
        credit_exact = 1'b0;
      end
      returned_queue[item.vf] += item.count;
    end else begin
      outstanding = returned_ring[item.vf] - copies[item.vf] + longint'(item.count);
      if (outstanding > 1023) begin
        credit_exact = 1'b0;
      end
      returned_ring[item.vf] += item.count;
    end
  endfunction

  always @(negedge core_clk) begin
    return_t item;
    if (return_abort) begin
      cr_valid = 1'b0;
      return_take = 1'b0;
    end else begin
      if (return_take || !cr_valid) begin
        cr_valid = 1'b0;
        if (return_queue.size() > 0) begin
          item = return_queue.pop_front();
          cr_vf = item.vf;
          cr_kind = item.kind;
          cr_count = item.count;
          cr_valid = 1'b1;
        end else if (replenish && !chance(return_idle_pct)) begin
          for (int step = 0; step < NUM_VF && !cr_valid; step++) begin
            int v;
            v = (return_pointer + step) % NUM_VF;
            if (pending_queue[v] > 0) begin
              cr_vf = 7'(v);
              cr_kind = 1'b0;
              cr_count = 10'(pending_queue[v]);
              pending_queue[v] = 0;
              cr_valid = 1'b1;
            end else if (pending_ring[v] > 0) begin
              cr_vf = 7'(v);
              cr_kind = 1'b1;
              cr_count = 10'(pending_ring[v]);
              pending_ring[v] = 0;
              cr_valid = 1'b1;
              return_pointer = (v + 1) % NUM_VF;
            end
          end
        end
      end
      return_take = cr_valid && dut_cr_ready;
      if (return_take) begin
        return_edge = cycle + 1;
        return_edges.push_back(cycle + 1);
        item.vf = cr_vf;
        item.kind = cr_kind;
        item.count = cr_count;
        if (e2e_on) begin
          account_return(item);
        end
      end
    end
  end

  function automatic void give_credit(input int vf, input int queue_count, input int ring_count);
    return_t item;
    item.vf = 7'(vf);
    if (queue_count > 0) begin
      item.kind = 1'b0;
      item.count = 10'(queue_count);
      return_queue.push_back(item);
    end
    if (ring_count > 0) begin
      item.kind = 1'b1;
      item.count = 10'(ring_count);
      return_queue.push_back(item);
    end
  endfunction

  // Register master
  logic [11:0] unmapped_addresses [8] = '{12'h018, 12'h01C, 12'h030, 12'h3FC, 12'hC00, 12'hFFC, 12'h0FC, 12'h200};

  logic axil_abort = 1'b0;
  longint read_address_edge = 0;

  // Note the core edge at which each read address is taken
  always @(posedge axil_clk) begin
    if (s_axil_arvalid && dut_s_axil_arready) begin
      read_address_edge = cycle + 1;
    end
  end

  task automatic axil_step();
    @(posedge axil_clk);
    @(negedge core_clk);
  endtask

  task automatic axil_do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int ready_delay, output logic [1:0] response);
    logic aw_done;
    logic w_done;
    logic aw_seen;
    logic w_seen;
    int   limit;
    response = ABORTED;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    limit = 0;
    while (!(aw_done && w_done)) begin
      aw_seen = s_axil_awvalid && dut_s_axil_awready;
      w_seen = s_axil_wvalid && dut_s_axil_wready;
      axil_step();
      if (aw_seen) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_seen) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      limit++;
      if (axil_abort || limit > 5000) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (!axil_abort) begin
          fail("register write address or data never taken");
        end
        return;
      end
    end
    repeat (ready_delay) begin
      axil_step();
    end
    s_axil_bready = 1'b1;
    limit = 0;
    while (!dut_s_axil_bvalid) begin
      axil_step();
      limit++;
      if (axil_abort || limit > 5000) begin
        s_axil_bready = 1'b0;
        if (!axil_abort) begin
          fail("register write response never came");
        end
        return;
      end
    end
    response = dut_s_axil_bresp;
    axil_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_do_read(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                               output logic [1:0] response);
    logic ar_seen;
    int   limit;
    response = ABORTED;
    data = '0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    limit = 0;
    forever begin
      ar_seen = s_axil_arvalid && dut_s_axil_arready;
      axil_step();
      if (ar_seen) begin
        break;
      end
      limit++;
      if (axil_abort || limit > 5000) begin
        s_axil_arvalid = 1'b0;
        if (!axil_abort) begin
          fail("register read address never taken");
        end
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    repeat (ready_delay) begin
      axil_step();
    end
    s_axil_rready = 1'b1;
    limit = 0;
    while (!dut_s_axil_rvalid) begin
      axil_step();
      limit++;
      if (axil_abort || limit > 5000) begin
        s_axil_rready = 1'b0;
        if (!axil_abort) begin
          fail("register read response never came");
        end
        return;
      end
    end
    response = dut_s_axil_rresp;
    data = dut_s_axil_rdata;
    axil_step();
    s_axil_rready = 1'b0;
  endtask

  // Register transactions run in one server process, so that their code exists once in the bench
  logic        server_go = 1'b0;
  logic        server_write = 1'b0;
  logic [11:0] server_address = '0;
  logic [31:0] server_data = '0;
  logic [3:0]  server_strobe = '0;
  int          server_delay = 0;
  logic [31:0] server_read_data = '0;
  logic [1:0]  server_response = '0;

  initial begin
    forever begin
      wait (server_go);
      if (server_write) begin
        axil_do_write(server_address, server_data, server_strobe, server_delay, server_response);
      end else begin
        axil_do_read(server_address, server_delay, server_read_data, server_response);
      end
      server_go = 1'b0;
    end
  end

  task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int ready_delay, output logic [1:0] response);
    server_write = 1'b1;
    server_address = address;
    server_data = data;
    server_strobe = strobe;
    server_delay = ready_delay;
    server_go = 1'b1;
    wait (!server_go);
    response = server_response;
  endtask

  task automatic axil_read_raw(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                               output logic [1:0] response);
    server_write = 1'b0;
    server_address = address;
    server_delay = ready_delay;
    server_go = 1'b1;
    wait (!server_go);
    data = server_read_data;
    response = server_response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write_raw(address, data, 4'hF, 0, response);
    if (response != OKAY && response != ABORTED) begin
      fail($sformatf("register write %h = %h answered %0d", address, data, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read_raw(address, 0, data, response);
    if (response != OKAY && response != ABORTED) begin
      fail($sformatf("register read %h answered %0d", address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic write_group(input int group, input logic [127:0] bitmap);
    for (int k = 0; k < 4 && !axil_abort; k++) begin
      if (gt_data_mirror[k] !== bitmap[32*k +: 32]) begin
        reg_write(ADDR_GT_DATA + 12'(4 * k), bitmap[32*k +: 32]);
        gt_data_mirror[k] = bitmap[32*k +: 32];
      end
    end
    if (!axil_abort) begin
      reg_write(ADDR_GT_INDEX, 32'(group));
    end
    if (!axil_abort) begin
      reg_write(ADDR_GT_COMMAND, 32'd1);
    end
    group_mirror[group] = bitmap;
  endtask

  task automatic read_group(input int group, output logic [127:0] bitmap);
    logic [31:0] word;
    reg_write(ADDR_GT_INDEX, 32'(group));
    reg_write(ADDR_GT_COMMAND, 32'd2);
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_GT_DATA + 12'(4 * k), word);
      bitmap[32*k +: 32] = word;
      gt_data_mirror[k] = word;
    end
  endtask

  task automatic write_vf_config(input int vf, input logic [1:0] mode, input logic [15:0] tci);
    reg_write(ADDR_VF_CONFIG + 12'(4 * vf), {14'd0, mode, tci});
    mode_mirror[vf] = mode;
    tci_mirror[vf] = tci;
  endtask

  task automatic read_counter(input int vf, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_DROP + 12'(8 * vf), low);
    reg_read(ADDR_DROP + 12'(8 * vf + 4), high);
    value = {high, low};
  endtask

  // Drops since the epoch began, less any preload of the row
  task automatic read_drops(input int vf, output longint count);
    logic [63:0] value;
    read_counter(vf, value);
    count = longint'(value) - drop_base[vf];
  endtask

  // Preload a VF's counter row in the counter file's model and in the reference model, at one core_clk edge, while
  // the VF has no drop. The testbench's counts go on from zero through drop_base.
  task automatic preload_drops(input int vf, input logic [63:0] value);
    logic [63:0] seen;
    if (decided[vf] != 0) begin
      fail($sformatf("VF %0d has decisions before its counter preload", vf));
    end
    cycles(1);
    fakeregfile_128x64_preload::row = 7'(vf);
    fakeregfile_128x64_preload::value = value;
    fakeregfile_128x64_preload::request = 1'b1;
    cycles(1);
    fakeregfile_128x64_preload::request = 1'b0;
    drop_base[vf] = longint'(value);
    read_counter(vf, seen);
    if (seen != value) begin
      fail($sformatf("VF %0d drop counter reads %h after its preload to %h", vf, seen, value));
    end
  endtask

  task automatic read_credits(input int vf, output int queue, output int ring);
    logic [31:0] word;
    reg_read(ADDR_CREDIT + 12'(4 * vf), word);
    queue = int'(word[7:0]);
    ring = int'(word[25:16]);
  endtask

  // Waits
  task automatic cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  function automatic logic returns_pending();
    if (return_queue.size() > 0 || cr_valid) begin
      return 1'b1;
    end
    if (replenish) begin
      for (int v = 0; v < NUM_VF; v++) begin
        if (pending_queue[v] > 0 || pending_ring[v] > 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Wait for the source and the queue manager, then for the egress to stay idle
  task automatic wait_ports_quiet(input longint started, input int limit);
    int quiet;
    quiet = 0;
    while (tx_queue.size() > 0 || source_active || returns_pending() || quiet < 16) begin
      @(negedge core_clk);
      quiet = dut_m_axis_tvalid ? 0 : quiet + 1;
      if (cycle - started > longint'(limit)) begin
        fail($sformatf("drain did not finish in %0d cycles", limit));
      end
    end
  endtask

  // Traffic ends when every decision of every accepted frame is seen on the ports, as a copy at m_axis or in the
  // VF's drop counter read over AXI-Lite. A VF's counter is read again only while the VF is short, and only its
  // DROP_LO word less the low word of any preload, since no run drops 2^32 times past a preload and check_counts
  // reads both words.
  task automatic drain(input int limit);
    longint      started;
    logic        balanced;
    logic [31:0] low;
    started = cycle;
    if (!e2e_on) begin
      fail("drain needs the end-to-end counts");
    end
    do begin
      wait_ports_quiet(started, limit);
      balanced = 1'b1;
      for (int v = 0; v < NUM_VF; v++) begin
        if (copies[v] + drops_read[v] != decided[v]) begin
          reg_read(ADDR_DROP + 12'(8 * v), low);
          drops_read[v] = longint'(32'(low - 32'(drop_base[v])));
        end
        if (copies[v] + drops_read[v] > decided[v]) begin
          fail($sformatf("VF %0d shows %0d copies and %0d drops for %0d decisions", v, copies[v], drops_read[v],
                         decided[v]));
        end
        if (copies[v] + drops_read[v] != decided[v]) begin
          balanced = 1'b0;
        end
      end
    end while (!balanced || returns_pending());
    cycles(8);
  endtask

  // Drain by totals, for traffic whose groups change under it but keep their sizes
  task automatic drain_totals(input longint decisions, input longint copies_before, input longint drops_before,
                              input int limit);
    longint started;
    longint count;
    longint drops;
    started = cycle;
    forever begin
      wait_ports_quiet(started, limit);
      drops = 0;
      for (int v = 0; v < NUM_VF; v++) begin
        read_drops(v, count);
        drops += count;
      end
      if ((out_copies - copies_before) + (drops - drops_before) > decisions) begin
        fail($sformatf("%0d copies and %0d drops for %0d decisions", out_copies - copies_before,
                       drops - drops_before, decisions));
      end
      if ((out_copies - copies_before) + (drops - drops_before) == decisions && !returns_pending()) begin
        break;
      end
    end
    cycles(8);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.INIT_DONE never rose");
      end
    end while (!status[0]);
  endtask

  // Check drop counters and credits against the bench's own counts
  task automatic check_counts(input string label);
    longint count;
    int     queue;
    int     ring;
    for (int v = 0; v < NUM_VF; v++) begin
      read_drops(v, count);
      if (count != decided[v] - copies[v]) begin
        fail($sformatf("%s: VF %0d drop counter %0d, bench counted %0d drops (%0d decisions, %0d copies)", label, v,
                       count, decided[v] - copies[v], decided[v], copies[v]));
      end
    end
    if (credit_exact) begin
      for (int v = 0; v < NUM_VF; v++) begin
        read_credits(v, queue, ring);
        if (longint'(queue) != returned_queue[v] - copies[v] || longint'(ring) != returned_ring[v] - copies[v]) begin
          fail($sformatf("%s: VF %0d credits %0d/%0d, bench expects %0d/%0d", label, v, queue, ring,
                         returned_queue[v] - copies[v], returned_ring[v] - copies[v]));
        end
      end
    end
    if (credit_exact) begin
      progress($sformatf("%s: drop counters and credits match the bench over %0d copies", label, copies_checked));
    end else begin
      progress($sformatf("%s: drop counters match the bench over %0d copies", label, copies_checked));
    end
  endtask

  // Bring both resets up from power-on and set up the tables
  task automatic pulse_resets(input logic core, input logic axil, input int core_cycles, input int axil_cycles);
    if (axil) begin
      @(posedge axil_clk);
      @(negedge core_clk);
      axil_abort = 1'b1;
      axil_rst_n = 1'b0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    fork
      begin
        if (core) begin
          repeat (core_cycles) begin
            @(negedge core_clk);
          end
          core_rst_n = 1'b1;
        end
      end
      begin
        if (axil) begin
          repeat (axil_cycles) begin
            axil_step();
          end
          axil_rst_n = 1'b1;
        end
      end
    join
    if (axil) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      for (int k = 0; k < 4; k++) begin
        gt_data_mirror[k] = '0;
      end
      axil_abort = 1'b0;
    end
  endtask

  function automatic logic [127:0] random_group(input int members, input logic no_insert);
    logic [127:0] bitmap;
    int           v;
    bitmap = '0;
    while ($countones(bitmap) < members) begin
      v = urange(0, NUM_VF - 1);
      if (!no_insert || (v % 4) != 2) begin
        bitmap[v] = 1'b1;
      end
    end
    return bitmap;
  endfunction

  task automatic setup_tables();
    logic [127:0] bitmap;
    progress("writing VF configuration and group table");
    for (int v = 0; v < NUM_VF; v++) begin
      write_vf_config(v, 2'(v % 4), 16'(rand32()));
    end
    for (int g = 0; g < 128; g++) begin
      bitmap = '0;
      bitmap[g] = 1'b1;
      write_group(g, bitmap);
    end
    for (int g = GROUP_SMALL; g < GROUP_MEDIUM; g++) begin
      write_group(g, random_group(urange(2, 4), 1'b0));
    end
    for (int g = GROUP_MEDIUM; g < GROUP_ALL; g++) begin
      write_group(g, random_group(urange(8, 32), 1'b0));
    end
    write_group(GROUP_ALL, '1);
    for (int v = 0; v < 128; v++) begin
      bitmap[v] = (v % 2) == 0;
    end
    write_group(GROUP_EVEN, bitmap);
    write_group(GROUP_EMPTY, '0);
    bitmap = '0;
    bitmap[0] = 1'b1;
    bitmap[NUM_VF - 1] = 1'b1;
    // Add bits above the last VF, which are stored but never decide
    if (NUM_VF < 128) begin
      bitmap[NUM_VF] = 1'b1;
      bitmap[127] = 1'b1;
    end
    write_group(GROUP_ENDS, bitmap);
    write_group(GROUP_READ, random_group(32, 1'b1));
    write_group(GROUP_FOUR, random_group(4, 1'b1));
    write_group(GROUP_THREE, random_group(3, 1'b1));
    // Bits at or above NUM_VF only, which leaves the group empty when NUM_VF is 128
    bitmap = '0;
    for (int v = NUM_VF; v < 128; v++) begin
      bitmap[v] = 1'b1;
    end
    write_group(GROUP_HIGH, bitmap);
  endtask

  task automatic start_epoch();
    clear_scoreboard();
    for (int v = 0; v < NUM_VF; v++) begin
      pending_queue[v] = 0;
      pending_ring[v] = 0;
    end
    e2e_on = 1'b1;
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    cycles(8);
    compare_on = 1'b1;
    cycles(12);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    cycles(4);
    wait_init();
    progress("initialization done");
    reg_expect(ADDR_ID, 32'h4D435201);
    reg_expect(ADDR_CONFIG, {8'd0, 8'd32, 8'd16, 8'(NUM_VF)});
    setup_tables();
    start_epoch();
  endtask

  // Size mix of the workload: short, medium, long and a few oversize frames
  function automatic int mix_length();
    int pick;
    pick = urange(0, 99);
    if (pick < 40) begin
      return 64;
    end
    if (pick < 50) begin
      return urange(65, 127);
    end
    if (pick < 65) begin
      return urange(128, 1023);
    end
    if (pick < 80) begin
      return 1518;
    end
    if (pick < 96) begin
      return urange(1024, 1517);
    end
    return urange(2048, 2300);
  endfunction

  // Group mix: mostly one VF, some small groups, a few broadcasts of short frames
  function automatic int mix_group(input int length, input int broadcast_pct);
    int pick;
    pick = urange(0, 999);
    if (length <= 128 && pick < broadcast_pct) begin
      return GROUP_ALL;
    end
    if (pick < 700) begin
      return urange(0, NUM_VF - 1);
    end
    if (pick < 960) begin
      return urange(GROUP_SMALL, GROUP_MEDIUM - 1);
    end
    if (pick < 990) begin
      return GROUP_EMPTY;
    end
    return urange(GROUP_MEDIUM, GROUP_ALL - 1);
  endfunction

  // Credit grant for every VF except a few that stay dry
  task automatic grant_all(input int queue, input int ring, input int dry_low, input int dry_high);
    for (int v = 0; v < NUM_VF; v++) begin
      if (v < dry_low || v > dry_high) begin
        give_credit(v, queue, ring);
      end
    end
    while (return_queue.size() > 0) begin
      @(negedge core_clk);
    end
    cycles(4);
  endtask

  function automatic real gbps(input longint bytes, input longint span);
    return real'(bytes) * 8.0 / (real'(span) * period_ns);
  endfunction

  // Burst of decisions from a backlog: a broadcast keeps the loop busy while one-VF frames queue up
  task automatic decision_burst(input int first_group, input int vfs [], output real rate);
    longint drops_before [NUM_VF];
    longint drops_after;
    longint drops;
    longint decisions;
    longint span;
    int     members;
    for (int v = 0; v < NUM_VF; v++) begin
      read_drops(v, drops_before[v]);
    end
    window_beats = 0;
    window_copies = 0;
    window_first = -1;
    window_last = -1;
    window_on = 1'b1;
    // Frames of at most 60 bytes keep an inserted tag inside one beat, so every copy is one beat
    tx_queue.push_back(make_frame(60, first_group, 3, 1'b0, 1'b0, 0));
    foreach (vfs[i]) begin
      tx_queue.push_back(make_frame(urange(14, 60), vfs[i], 5, 1'b1, 1'b0, 0));
    end
    drain(20000);
    window_on = 1'b0;
    drops = 0;
    for (int v = 0; v < NUM_VF; v++) begin
      read_drops(v, drops_after);
      drops += drops_after - drops_before[v];
    end
    members = $countones(group_mirror[first_group] & LIVE_VFS);
    foreach (vfs[i]) begin
      members += $countones(group_mirror[vfs[i]] & LIVE_VFS);
    end
    decisions = window_copies + drops;
    span = window_last - window_first + 1;
    rate = real'(decisions) / real'(span);
    progress($sformatf("decision burst: %0d copies and %0d drops (%0d decisions expected) in %0d cycles: %0.3f per cycle",
                       window_copies, drops, members, span, rate));
    if (decisions != members) begin
      fail($sformatf("decision burst counted %0d decisions, expected %0d", decisions, members));
    end
  endtask

  // Workload run
  task automatic run_workload();
    real    rate;
    real    write_rate;
    real    read_rate;
    longint start_bytes;
    longint start_cycle;
    longint span;
    int     vfs [];
    bring_up();
    replenish = 1'b1;
    grant_all(16, 32, DRY_FIRST, DRY_FIRST + 3);

    progress("port-rate traffic with the realistic mix");
    rate_limit = 1'b1;
    tokens = 0.0;
    for (int i = 0; i < 1400; i++) begin
      int length;
      length = mix_length();
      send(length, mix_group(length, 12), 0);
    end
    drain(200000);
    rate_limit = 1'b0;
    check_counts("workload traffic");

    // Write rate: the source offers back-to-back beats, far above 200 Gb/s
    progress("greedy source for the write window");
    for (int i = 0; i < 500; i++) begin
      int length;
      length = mix_length();
      send(length, mix_group(length, 0), 0);
    end
    while (beats_accepted == 0 || !source_active) begin
      @(negedge core_clk);
    end
    start_bytes = bytes_accepted;
    start_cycle = cycle;
    while (tx_queue.size() > 20) begin
      @(negedge core_clk);
    end
    span = cycle - start_cycle;
    write_rate = gbps(bytes_accepted - start_bytes, span);
    progress($sformatf("write window: %0d bytes in %0d cycles", bytes_accepted - start_bytes, span));
    drain(200000);

    // Decision rate: one broadcast with dry VFs, then one-VF frames from the backlog
    vfs = '{5, DRY_FIRST, 9, DRY_FIRST + 1, 33, 33, 33, DRY_FIRST + 2, 64, 7, DRY_FIRST + 3, NUM_VF - 28, NUM_VF - 27,
           NUM_VF - 26, NUM_VF - 1};
    decision_burst(GROUP_ALL, vfs, rate);

    // Read rate: 32 copies of a 1,518-byte frame, no tag insertion
    window_beats = 0;
    window_first = -1;
    window_last = -1;
    window_copies = 0;
    window_on = 1'b1;
    tx_queue.push_back(make_frame(1518, GROUP_READ, 2, 1'b0, 1'b0, 0));
    drain(20000);
    window_on = 1'b0;
    read_rate = real'(window_beats) / real'(window_last - window_first + 1);
    progress($sformatf("read window: %0d beats in %0d cycles", window_beats, window_last - window_first + 1));
    check_counts("workload end");

    // Decisions: copies (m_axis tlast) plus drops (DROP_LO/DROP_HI deltas) over the cycles from the
    // first to the last copy of a burst that starts and ends with a copy, one-beat copies and tready high.
    $display("FIGURE decisions_per_cycle %0.3f", rate);
    // Write: bytes accepted on s_axis * 8 / window time, from the first accepted beat of a greedy source
    // until its queue runs low, groups of one to four VFs and tready high.
    $display("FIGURE write_gbps %0.1f", write_rate);
    // Read: m_axis beats per cycle from the first to the last beat of 32 backlogged copies, tready high,
    // no VF of the group inserting a tag.
    $display("FIGURE read_beats_per_cycle %0.3f", read_rate);
  endtask

  // Random traffic with scarce credits and backpressure
  task automatic register_noise(input int count);
    logic [31:0] data;
    logic [1:0]  response;
    longint      drops;
    int          queue;
    int          ring;
    logic [127:0] bitmap;
    for (int i = 0; i < count; i++) begin
      case (urange(0, 5))
        0: read_drops(urange(0, NUM_VF - 1), drops);
        1: read_credits(urange(0, NUM_VF - 1), queue, ring);
        2: axil_read_raw(ADDR_VF_CONFIG + 12'(4 * urange(0, NUM_VF - 1)), urange(0, 3), data, response);
        3: read_group(urange(0, 207), bitmap);
        4: axil_read_raw(12'(4 * urange(0, 3)), urange(0, 2), data, response);
        default: cycles(urange(1, 60));
      endcase
    end
  endtask

  task automatic run_random();
    int frames;
    bring_up();
    sink_ready_pct = 70;
    source_pause = 10;
    frames = 900;
    for (int round = 0; round < 3; round++) begin
      progress($sformatf("random round %0d", round));
      sink_ready_pct = urange(40, 100);
      for (int i = 0; i < frames / 3; i++) begin
        int length;
        int pick;
        pick = urange(0, 99);
        length = (pick < 10) ? urange(4, 63) : (pick < 60) ? urange(64, 600) : (pick < 95) ? urange(600, 2048)
                                                                           : urange(2049, 3000);
        send(length, chance(3) ? GROUP_ALL : mix_group(length, 30), chance(50) ? 0 : urange(0, 20));
      end
      fork
        begin
          while (tx_queue.size() > 0 || source_active) begin
            if (chance(3)) begin
              give_credit(urange(0, NUM_VF - 1), chance(5) ? urange(200, 1023) : urange(0, 3),
                          chance(5) ? urange(900, 1023) : urange(0, 4));
            end
            @(negedge core_clk);
          end
        end
        begin
          register_noise(60);
        end
      join
      sink_ready_pct = 100;
      drain(400000);
      check_counts($sformatf("random round %0d", round));
    end
  endtask

  // Long frames written under a 128-copy one-beat broadcast
  task automatic run_r1();
    real    worst;
    real    rate;
    longint start_bytes;
    longint start_cycle;
    bring_up();
    grant_all(255, 1023, NUM_VF, NUM_VF);
    worst = 1.0e9;
    for (int round = 0; round < 6; round++) begin
      tx_queue.push_back(make_frame(64, GROUP_ALL, 1, 1'b0, 1'b0, 0));
      for (int i = 0; i < 6; i++) begin
        tx_queue.push_back(make_frame(1518, urange(0, NUM_VF - 1), 2, 1'b0, 1'b0, 0));
      end
      while (!(source_active && source_frame.length == 16'd1518)) begin
        @(negedge core_clk);
      end
      start_bytes = bytes_accepted;
      start_cycle = cycle;
      cycles(120);
      rate = gbps(bytes_accepted - start_bytes, cycle - start_cycle);
      progress($sformatf("round %0d: %0.1f Gb/s written while the broadcast copies are read", round, rate));
      if (rate < worst) begin
        worst = rate;
      end
      drain(20000);
      grant_all(255, 1023, NUM_VF, NUM_VF);
    end
    $display("FIGURE r1_write_gbps %0.1f", worst);
    if (worst < 200.0) begin
      fail($sformatf("write rate under a one-beat broadcast fell to %0.1f Gb/s", worst));
    end
    check_counts("r1");
  endtask

  // 64-byte frames with three and four copies at line rate
  task automatic run_r2();
    real    read_rate;
    longint start_frames;
    longint start_cycle;
    real    frame_rate;
    bring_up();
    replenish = 1'b1;
    grant_all(64, 128, NUM_VF, NUM_VF);
    for (int copies_per_frame = 3; copies_per_frame <= 4; copies_per_frame++) begin
      rate_limit = 1'b1;
      tokens = 0.0;
      for (int i = 0; i < 1200; i++) begin
        tx_queue.push_back(make_frame(64, (copies_per_frame == 3) ? GROUP_THREE : GROUP_FOUR, urange(0, 127), 1'b0,
                                      1'b0, 0));
      end
      cycles(200);
      start_frames = frames_accepted;
      start_cycle = cycle;
      window_beats = 0;
      window_first = -1;
      window_last = -1;
      window_on = 1'b1;
      cycles(2500);
      window_on = 1'b0;
      frame_rate = real'(frames_accepted - start_frames) / real'(cycle - start_cycle);
      read_rate = real'(window_beats) / 2500.0;
      progress($sformatf("%0d copies: %0.3f frames and %0.3f output beats per cycle", copies_per_frame, frame_rate,
                         read_rate));
      if (copies_per_frame == 3 && frame_rate < 0.27) begin
        fail($sformatf("three copies of 64-byte frames held the port to %0.3f frames per cycle", frame_rate));
      end
      if (copies_per_frame == 4 && read_rate < 0.999) begin
        fail($sformatf("four copies of 64-byte frames read %0.3f beats per cycle", read_rate));
      end
      if (copies_per_frame == 4) begin
        $display("FIGURE r2_read_beats_per_cycle %0.3f", read_rate);
      end
      drain(40000);
      rate_limit = 1'b0;
    end
    check_counts("r2");
  endtask

  // Drop counter reads during an all-drop flood
  task automatic run_r3();
    longint count;
    longint previous [NUM_VF];
    int     vf;
    logic   flooding;
    bring_up();
    for (int v = 0; v < NUM_VF; v++) begin
      previous[v] = 0;
    end
    for (int i = 0; i < 60; i++) begin
      tx_queue.push_back(make_frame(urange(14, 200), GROUP_ALL, 0, 1'b0, 1'b0, 0));
    end
    while (!source_active) begin
      @(negedge core_clk);
    end
    // Read until the last VF's counter holds every drop of the flood, since its drop is the flood's last decision
    flooding = 1'b1;
    for (int i = 0; i < 300 && flooding; i++) begin
      vf = (i < 40) ? urange(0, 3) : chance(20) ? NUM_VF - 1 : urange(0, NUM_VF - 1);
      read_drops(vf, count);
      if (count < previous[vf]) begin
        fail($sformatf("VF %0d drop count went back from %0d to %0d", vf, previous[vf], count));
      end
      previous[vf] = count;
      if (tx_queue.size() == 0 && !source_active && vf == NUM_VF - 1 && count == decided[vf]) begin
        flooding = 1'b0;
      end
    end
    progress("flood reads done");
    drain(100000);
    carry_read_every_vf();
    check_counts("r3");
  endtask


  // Read every VF's counter while its own carry is pending
  // A read called in cycle e+1 after a one-VF frame's edge e is seen in cycle e+4 or e+5, which are the carry's
  // read cycle and the following one for a drop in cycle e+3.
  task automatic carry_read_every_vf();
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    longint      seen_edge;
    longint      drop_cycle;
    longint      sample_cycle;
    longint      expected;
    int          edge_lead;
    int          in_read_cycle;
    edge_lead = 0;
    in_read_cycle = 0;
    for (int i = 0; i < 3 - int'((decided[0] - copies[0]) % 4); i++) begin
      tx_queue.push_back(make_frame(14, GROUP_ALL, 0, 1'b0, 1'b0, 0));
    end
    drain(4000);
    for (int v = 0; v < NUM_VF; v++) begin
      if ((decided[v] - copies[v]) % 4 != 3) begin
        fail($sformatf("VF %0d has %0d drops before its carry read, not three past a multiple of four", v,
                       decided[v] - copies[v]));
      end
      // Take the frame at an odd edge, so the read is seen in the cycle in which the update holds the port
      while ((cycle + edge_lead) % 2 != 0) begin
        @(negedge core_clk);
      end
      seen_edge = frame_edge;
      tx_queue.push_back(make_frame(14, v, 0, 1'b0, 1'b0, 0));
      while (frame_edge == seen_edge) begin
        @(negedge core_clk);
      end
      edge_lead = (edge_lead + int'(frame_edge % 2 == 0)) % 2;
      while (cycle < frame_edge + 1) begin
        @(negedge core_clk);
      end
      drop_cycle = frame_edge + 3;
      expected = drop_base[v] + decided[v] - copies[v];
      axil_read_raw(ADDR_DROP + 12'(8 * v), 0, low, response);
      sample_cycle = read_address_edge + 2;
      reg_read(ADDR_DROP + 12'(8 * v + 4), high);
      if (sample_cycle != drop_cycle + 1 && sample_cycle != drop_cycle + 2) begin
        fail($sformatf("VF %0d drop read seen in cycle %0d, outside the carry of the drop in cycle %0d", v,
                       sample_cycle, drop_cycle));
      end
      if (sample_cycle == drop_cycle + 1) begin
        in_read_cycle++;
      end
      if (response != OKAY || longint'({high, low}) != expected) begin
        fail($sformatf("VF %0d drop read during its carry: %0d (%0d), expected %0d", v, {high, low}, response,
                       expected));
      end
    end
    progress($sformatf("every VF's counter read while its carry was pending, %0d of %0d in the carry's read cycle",
                       in_read_cycle, NUM_VF));
    if (in_read_cycle < NUM_VF - 1) begin
      fail("the carry reads missed the cycle in which the update holds the counter port");
    end
  endtask

  // Two picks of each VF in back-to-back cycles around its last credit
  // A broadcast to the other parity's VFs keeps the loop busy while the one-VF frames queue up. With the holder's
  // first beat at edge e and H VFs in its group, the first pick of pair i is in cycle d = e+3+H+2i. A return taken
  // at edge d-1 is added at edge d+1 together with the first pick's decrement, so the second pick sees both.
  task automatic last_credit_burst(input int step, input int holder, input int vfs [], inout int second_copies,
                                   inout int second_drops);
    int      v;
    int      queue;
    int      ring;
    int      read_queue;
    int      read_ring;
    int      holder_picks;
    longint  seen_edge;
    longint  first_edge;
    longint  first_pick;
    longint  return_at;
    return_t item;

    // Set the credits each VF holds at its first pick
    foreach (vfs[i]) begin
      v = vfs[i];
      queue = int'(returned_queue[v] - copies[v]);
      ring = int'(returned_ring[v] - copies[v]);
      if (queue > PAIR_QUEUE[step] || ring > PAIR_RING[step]) begin
        fail($sformatf("VF %0d holds %0d/%0d, above the %0d/%0d of pair step %0d", v, queue, ring,
                       PAIR_QUEUE[step], PAIR_RING[step], step));
      end
      give_credit(v, PAIR_QUEUE[step] - queue, PAIR_RING[step] - ring);
    end

    // End on a return to a VF above NUM_VF, which changes no credit
    // The bank keeps the last return's count in its decode register and its take logic reads it in every cycle,
    // so the steps without a return at the pick run once after a count of one and once after a larger count.
    if (NUM_VF < 128) begin
      item.vf = 7'd127;
      item.kind = 1'(urange(0, 1));
      item.count = 10'((step >= 8) ? 1 : urange(2, 1023));
      return_queue.push_back(item);
    end
    while (return_queue.size() > 0 || cr_valid) begin
      @(negedge core_clk);
    end
    cycles(3);

    // Queue the holder and two one-beat frames per VF
    holder_picks = $countones(group_mirror[holder] & LIVE_VFS);
    seen_edge = frame_edge;
    tx_queue.push_back(make_frame(60, holder, 3, 1'b0, 1'b0, 0));
    foreach (vfs[i]) begin
      tx_queue.push_back(make_frame(urange(14, 60), vfs[i], 5, 1'b1, 1'b0, 0));
      tx_queue.push_back(make_frame(urange(14, 60), vfs[i], 5, 1'b1, 1'b0, 0));
    end
    while (frame_edge == seen_edge) begin
      @(negedge core_clk);
    end
    first_edge = frame_edge;

    // Put a return of one on the edge of each first pick
    if (PAIR_MEET[step] >= 0) begin
      foreach (vfs[i]) begin
        return_at = first_edge + 2 + longint'(holder_picks) + 2 * i;
        if (cycle > return_at - 2) begin
          fail($sformatf("return for VF %0d due at edge %0d, too late in cycle %0d", vfs[i], return_at, cycle));
        end
        while (cycle < return_at - 2) begin
          @(negedge core_clk);
        end
        // Queue it after the edge, so the driver puts it on the port at the next falling edge
        @(posedge core_clk);
        item.vf = 7'(vfs[i]);
        item.kind = 1'(PAIR_MEET[step]);
        item.count = 10'd1;
        return_queue.push_back(item);
        cycles(2);
        if (return_edge != return_at) begin
          fail($sformatf("return for VF %0d taken at edge %0d, expected %0d", vfs[i], return_edge, return_at));
        end
      end
    end
    drain(4000);

    // Check the picks' cycles and the credits left
    foreach (vfs[i]) begin
      v = vfs[i];
      first_pick = first_edge + 3 + longint'(holder_picks) + 2 * i;
      if (pick_before[v] != first_pick || pick_cycle[v] != first_pick + 1) begin
        fail($sformatf("VF %0d picked in cycles %0d and %0d, expected %0d and %0d", v, pick_before[v],
                       pick_cycle[v], first_pick, first_pick + 1));
      end
      queue = PAIR_QUEUE[step];
      ring = PAIR_RING[step];
      if (queue > 0 && ring > 0) begin
        queue--;
        ring--;
      end
      if (PAIR_MEET[step] == 0) begin
        queue++;
      end else if (PAIR_MEET[step] == 1) begin
        ring++;
      end
      if (queue > 0 && ring > 0) begin
        queue--;
        ring--;
        second_copies++;
      end else begin
        second_drops++;
      end
      read_credits(v, read_queue, read_ring);
      if (read_queue != queue || read_ring != ring) begin
        fail($sformatf("VF %0d after two picks from %0d/%0d (pair step %0d): credits %0d/%0d, expected %0d/%0d", v,
                       PAIR_QUEUE[step], PAIR_RING[step], step, read_queue, read_ring, queue, ring));
      end
    end
  endtask

  task automatic last_credit_pairs();
    logic [127:0] bitmap;
    int           vfs [];
    int           count;
    int           second_copies;
    int           second_drops;
    string        meet;
    for (int v = 0; v < 128; v++) begin
      bitmap[v] = (v % 2) == 1;
    end
    write_group(GROUP_ODD, bitmap);
    pick_watch = 1'b1;
    for (int step = 0; step < PAIR_STEPS; step++) begin
      second_copies = 0;
      second_drops = 0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int first = parity; first < NUM_VF; first += 14) begin
          count = 0;
          for (int v = first; v < NUM_VF && v < first + 14; v += 2) begin
            count++;
          end
          vfs = new[count];
          foreach (vfs[i]) begin
            vfs[i] = first + 2 * i;
          end
          last_credit_burst(step, (parity == 0) ? GROUP_ODD : GROUP_EVEN, vfs, second_copies, second_drops);
        end
      end
      meet = (PAIR_MEET[step] == 0) ? ", queue return at the first pick"
           : (PAIR_MEET[step] == 1) ? ", ring return at the first pick" : "";
      progress($sformatf("pairs from %0d/%0d%s: second pick copied on %0d VFs, dropped on %0d", PAIR_QUEUE[step],
                         PAIR_RING[step], meet, second_copies, second_drops));
    end
    pick_watch = 1'b0;
  endtask

  // Back-to-back one-VF groups, one decision per cycle
  task automatic run_r4();
    real worst;
    real rate;
    int  vfs [];
    bring_up();
    grant_all(200, 1000, NUM_VF, NUM_VF);
    worst = 1.0e9;
    vfs = new[15];
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 15; i++) begin
        vfs[i] = (round == 1) ? 17 : (round == 2 && i > 4 && i < 9) ? 40 : urange(0, NUM_VF - 1);
      end
      decision_burst((round % 2 == 0) ? GROUP_ALL : GROUP_EVEN, vfs, rate);
      if (rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE r4_decisions_per_cycle %0.3f", worst);
    if (worst < 1.0) begin
      fail($sformatf("back-to-back one-VF groups made %0.3f decisions per cycle", worst));
    end

    // Pick every VF in two cycles in a row, so a copy must leave it eligible for the next pick
    progress("two back-to-back picks on every VF");
    vfs = new[14];
    for (int first = 0; first < NUM_VF; first += 7) begin
      for (int i = 0; i < 14; i++) begin
        vfs[i] = (first + i / 2) % NUM_VF;
      end
      decision_burst(GROUP_ALL, vfs, rate);
    end
    check_counts("r4");

    // Restart from zero credits for the pairs around the last credit
    progress("core reset, then two picks in a row on every VF around its last credit");
    reset_core_alone(8);
    wait_init();
    start_epoch();
    last_credit_pairs();
    check_counts("r4 last-credit pairs");
  endtask


  // Credit returns for VFs at or above NUM_VF, and of count zero, change nothing
  task automatic dead_return_checks();
    int queue_before [NUM_VF];
    int ring_before [NUM_VF];
    int queue;
    int ring;
    return_t item;
    for (int v = 0; v < NUM_VF; v++) begin
      read_credits(v, queue_before[v], ring_before[v]);
    end
    for (int v = NUM_VF; v < 128; v++) begin
      give_credit(v, urange(1, 1023), urange(1, 1023));
    end
    for (int v = 0; v < 4; v++) begin
      item.vf = 7'(v);
      item.kind = v[0];
      item.count = 10'd0;
      return_queue.push_back(item);
    end
    drain(2000);
    for (int v = 0; v < NUM_VF; v++) begin
      read_credits(v, queue, ring);
      if (queue != queue_before[v] || ring != ring_before[v]) begin
        fail($sformatf("returns above NUM_VF or of count 0 moved VF %0d from %0d/%0d to %0d/%0d", v,
                       queue_before[v], ring_before[v], queue, ring));
      end
    end
    progress($sformatf("returns to VFs %0d to 127 and of count 0 left every credit unchanged", NUM_VF));
  endtask

  // Credit return sequences on one VF around its picks
  // The holder's first beat at edge e puts the first pick after it in cycle p = e+3+H, and frame j of the sequence
  // is picked in cycle p+j, so its decrement is at edge p+j+1. A return taken at edge p+a-2 is added at edge p+a.
  typedef struct packed {
    int add;
    int vf;
    int kind;
    int count;
  } credit_step_t;

  localparam int SEQUENCES = 17;
  localparam int SEQUENCE_SPAN = 24;
  localparam int SEQUENCE_LEAD = 8;

  int           plan_slots [$];
  credit_step_t plan_steps [$];

  function automatic void plan_return(input int add, input int vf, input int kind, input int count);
    credit_step_t step;
    step.add = add;
    step.vf = vf;
    step.kind = kind;
    step.count = count;
    plan_steps.push_back(step);
  endfunction

  // Set out the start credits, the frames after the holder (the VF or the dry spacer) and the returns
  function automatic string plan_sequence(input int index, input int vf, input int spacer, output int queue,
                                          output int ring);
    plan_slots.delete();
    plan_steps.delete();
    queue = 2;
    ring = 2;
    case (index)
      0: begin
        plan_slots = '{vf};
        plan_return(1, vf, 0, 3);
        plan_return(2, vf, 0, 5);
        return "two queue returns back to back, the take with the first";
      end
      1: begin
        plan_slots = '{vf};
        plan_return(0, vf, 0, 3);
        plan_return(1, vf, 0, 5);
        return "two queue returns back to back, the take with the second";
      end
      2: begin
        plan_slots = '{vf};
        plan_return(0, vf, 0, 3);
        plan_return(2, vf, 0, 5);
        return "queue returns in the cycles before and after the take";
      end
      3: begin
        plan_slots = '{vf};
        plan_return(2, vf, 0, 3);
        plan_return(3, vf, 0, 5);
        return "two queue returns back to back after the take";
      end
      4: begin
        queue = 3;
        ring = 3;
        plan_slots = '{vf};
        plan_return(1, vf, 0, 2);
        plan_return(2, vf, 1, 4);
        return "queue then ring return, the take with the queue return";
      end
      5: begin
        queue = 3;
        ring = 3;
        plan_slots = '{vf};
        plan_return(0, vf, 1, 2);
        plan_return(1, vf, 0, 4);
        return "ring then queue return, the take with the queue return";
      end
      6: begin
        queue = 1;
        ring = 1;
        plan_slots = '{vf, vf, vf};
        plan_return(1, vf, 0, 1);
        plan_return(2, vf, 1, 1);
        return "queue return of 1 with the take of the last credit, then a ring return";
      end
      7: begin
        queue = 1;
        ring = 2;
        plan_slots = '{vf, vf};
        plan_return(1, vf, 1, 1);
        return "ring return of 1 with the take of the last queue credit";
      end
      8: begin
        queue = 1;
        ring = 1;
        plan_slots = '{vf, vf};
        plan_return(0, vf, 0, 2);
        plan_return(1, vf, 1, 3);
        plan_return(2, vf, 0, 4);
        plan_return(3, vf, 1, 5);
        return "four returns back to back over two takes";
      end
      9: begin
        plan_slots = '{vf};
        plan_return(0, vf, 0, 1);
        plan_return(1, vf, 0, 1);
        plan_return(2, vf, 0, 1);
        return "three queue returns of 1 back to back over the take";
      end
      10: begin
        plan_slots = '{vf, vf};
        plan_return(0, vf, 0, 3);
        plan_return(1, vf, 0, 0);
        plan_return(2, vf, 0, 4);
        return "a return of count 0 between two queue returns";
      end
      11: begin
        plan_slots = '{vf, vf};
        plan_return(0, vf, 0, 3);
        plan_return(1, 127, 1, 1023);
        plan_return(2, vf, 1, 4);
        return "a return to VF 127 between a queue and a ring return";
      end
      12: begin
        queue = 1;
        ring = 1;
        plan_slots = '{vf, vf};
        plan_return(0, vf, 0, 1);
        plan_return(1, 127, 0, 1);
        plan_return(2, vf, 1, 1);
        return "returns of 1 around a return to VF 127, the last ring credit taken";
      end
      13: begin
        queue = 250;
        ring = 1020;
        plan_slots = '{vf, spacer, vf};
        plan_return(1, vf, 0, 4);
        plan_return(2, vf, 0, 300);
        plan_return(3, vf, 1, 2);
        plan_return(4, vf, 1, 5);
        return "queue credit over 255 and ring credit to 1,023";
      end
      14: begin
        queue = 255;
        ring = 1023;
        plan_slots = '{vf, vf};
        plan_return(1, vf, 0, 1023);
        plan_return(2, vf, 1, 1023);
        return "returns of 1,023 with takes on credits at their maximum";
      end
      15: begin
        queue = 5;
        ring = 1022;
        plan_slots = '{vf, spacer, vf, spacer};
        plan_return(1, vf, 1, 1);
        plan_return(2, vf, 1, 1);
        plan_return(3, vf, 1, 1);
        plan_return(4, vf, 1, 2);
        return "ring returns of 1 and 2 around 1,023 with takes";
      end
      default: begin
        queue = 1;
        ring = 1;
        plan_slots = '{vf};
        plan_return(1, vf, 0, 256);
        return "queue return of 256 with the take of the last credit";
      end
    endcase
  endfunction

  task automatic credit_sequence(input int index, input int vf, input int spacer, inout int changing_reads);
    string   name;
    int      start_queue;
    int      start_ring;
    int      queue [SEQUENCE_SPAN];
    int      ring [SEQUENCE_SPAN];
    logic    picked [SEQUENCE_SPAN];
    int      expect_copies;
    int      expect_drops;
    int      holder_picks;
    int      read_queue;
    int      read_ring;
    int      last_slot;
    int      previous_slot;
    int      k;
    longint  seen_edge;
    longint  first_pick;
    longint  read_sample;
    longint  copies_before;
    longint  drops_before;
    longint  count;
    logic [31:0] word;
    logic [1:0]  response;
    return_t item;

    name = plan_sequence(index, vf, spacer, start_queue, start_ring);
    give_credit(vf, start_queue, start_ring);
    while (return_queue.size() > 0 || cr_valid) begin
      @(negedge core_clk);
    end
    cycles(4);
    read_drops(vf, drops_before);
    copies_before = copies[vf];

    // Follow the VF's credits cycle by cycle, index k holding cycle p+k-SEQUENCE_LEAD
    queue[0] = start_queue;
    ring[0] = start_ring;
    picked[0] = 1'b0;
    expect_copies = 0;
    expect_drops = 0;
    for (k = 1; k < SEQUENCE_SPAN; k++) begin
      int  slot;
      logic take;
      slot = k - 1 - SEQUENCE_LEAD;
      take = 1'b0;
      if (slot >= 0 && slot < plan_slots.size() && plan_slots[slot] == vf) begin
        take = queue[k - 1] > 0 && ring[k - 1] > 0;
        if (take) begin
          expect_copies++;
        end else begin
          expect_drops++;
        end
      end
      queue[k] = queue[k - 1] - int'(take);
      ring[k] = ring[k - 1] - int'(take);
      foreach (plan_steps[i]) begin
        if (plan_steps[i].add == k - SEQUENCE_LEAD && plan_steps[i].vf == vf && plan_steps[i].count > 0) begin
          if (plan_steps[i].kind == 0) begin
            queue[k] = (queue[k] + plan_steps[i].count > 255) ? 255 : queue[k] + plan_steps[i].count;
          end else begin
            ring[k] = (ring[k] + plan_steps[i].count > 1023) ? 1023 : ring[k] + plan_steps[i].count;
          end
        end
      end
    end

    // Queue the holder and the sequence's frames
    holder_picks = $countones(group_mirror[GROUP_EVEN] & LIVE_VFS);
    seen_edge = frame_edge;
    tx_queue.push_back(make_frame(60, GROUP_EVEN, 3, 1'b0, 1'b0, 0));
    foreach (plan_slots[j]) begin
      tx_queue.push_back(make_frame(urange(14, 60), plan_slots[j], 5, 1'b1, 1'b0, 0));
    end
    while (frame_edge == seen_edge) begin
      @(negedge core_clk);
    end
    first_pick = frame_edge + 3 + longint'(holder_picks);
    return_edges.delete();

    // Put the returns on the port at their edges, runs of consecutive edges back to back, and read the
    // credits once in the middle of the changes
    fork
      begin
        for (int i = 0; i < plan_steps.size(); i++) begin
          longint take_edge;
          take_edge = first_pick + longint'(plan_steps[i].add) - 2;
          if (i == 0 || plan_steps[i].add != plan_steps[i - 1].add + 1) begin
            if (cycle > take_edge - 2) begin
              fail($sformatf("sequence %0d: return due at edge %0d, too late in cycle %0d", index, take_edge, cycle));
            end
            while (cycle < take_edge - 2) begin
              @(negedge core_clk);
            end
            @(posedge core_clk);
            for (int j = i; j < plan_steps.size() && plan_steps[j].add == plan_steps[i].add + (j - i); j++) begin
              item.vf = 7'(plan_steps[j].vf);
              item.kind = 1'(plan_steps[j].kind);
              item.count = 10'(plan_steps[j].count);
              return_queue.push_back(item);
            end
          end
        end
      end
      begin
        while (cycle < first_pick - 4 + longint'(index % 5)) begin
          @(negedge core_clk);
        end
        axil_read_raw(ADDR_CREDIT + 12'(4 * vf), 0, word, response);
        read_sample = read_address_edge + 2;
      end
    join
    drain(4000);

    // Check the return edges, the picks, the read in the middle and the outcome
    if (return_edges.size() != plan_steps.size()) begin
      fail($sformatf("sequence %0d: %0d returns taken, %0d planned", index, return_edges.size(), plan_steps.size()));
    end
    foreach (plan_steps[i]) begin
      if (return_edges[i] != first_pick + longint'(plan_steps[i].add) - 2) begin
        fail($sformatf("sequence %0d: return %0d taken at edge %0d, planned %0d", index, i, return_edges[i],
                       first_pick + longint'(plan_steps[i].add) - 2));
      end
    end
    last_slot = -1;
    previous_slot = -1;
    foreach (plan_slots[j]) begin
      if (plan_slots[j] == vf) begin
        previous_slot = last_slot;
        last_slot = j;
      end
    end
    if (pick_cycle[vf] != first_pick + longint'(last_slot)
        || (previous_slot >= 0 && pick_before[vf] != first_pick + longint'(previous_slot))) begin
      fail($sformatf("sequence %0d: VF %0d picked in cycles %0d and %0d, planned %0d and %0d", index, vf,
                     pick_before[vf], pick_cycle[vf], first_pick + longint'(previous_slot),
                     first_pick + longint'(last_slot)));
    end
    if (index == 0) begin
      progress($sformatf("sequence 0: pick in cycle %0d, its decrement at edge %0d; returns taken at edges %0d and %0d, added at edges %0d and %0d",
                         pick_cycle[vf], pick_cycle[vf] + 1, return_edges[0], return_edges[1], return_edges[0] + 2,
                         return_edges[1] + 2));
    end
    k = int'(read_sample - first_pick) + SEQUENCE_LEAD;
    if (k < 1 || k >= SEQUENCE_SPAN) begin
      fail($sformatf("sequence %0d: credit read sampled in cycle %0d, outside the sequence", index, read_sample));
    end
    if (response != OKAY || word != {6'd0, 10'(ring[k]), 8'd0, 8'(queue[k])}) begin
      fail($sformatf("sequence %0d: credit read sampled in cycle %0d gave %0d/%0d (%0d), expected %0d/%0d", index,
                     read_sample, word[7:0], word[25:16], response, queue[k], ring[k]));
    end
    if (queue[k] != queue[k - 1] || ring[k] != ring[k - 1]) begin
      changing_reads++;
    end
    read_credits(vf, read_queue, read_ring);
    read_drops(vf, count);
    if (read_queue != queue[SEQUENCE_SPAN - 1] || read_ring != ring[SEQUENCE_SPAN - 1]
        || copies[vf] - copies_before != longint'(expect_copies) || count - drops_before != longint'(expect_drops)) begin
      fail($sformatf("sequence %0d (%s): VF %0d credits %0d/%0d, %0d copies, %0d drops; expected %0d/%0d, %0d, %0d",
                     index, name, vf, read_queue, read_ring, copies[vf] - copies_before, count - drops_before,
                     queue[SEQUENCE_SPAN - 1], ring[SEQUENCE_SPAN - 1], expect_copies, expect_drops));
    end
    progress($sformatf("sequence %0d, %s: VF %0d from %0d/%0d to %0d/%0d, %0d copies, %0d drops", index, name, vf,
                       start_queue, start_ring, read_queue, read_ring, expect_copies, expect_drops));
  endtask

  task automatic credit_return_sequences();
    int changing_reads;
    changing_reads = 0;
    pick_watch = 1'b1;
    for (int index = 0; index < SEQUENCES; index++) begin
      credit_sequence(index, 23 + 2 * index, DRY_FIRST + 1, changing_reads);
    end
    pick_watch = 1'b0;
    progress($sformatf("%0d of %0d credit reads sampled in a cycle in which the credits changed", changing_reads,
                       SEQUENCES));
    if (changing_reads == 0) begin
      fail("no credit read met a credit change");
    end
  endtask

  // Sweep a credit return across the decrement of a pick on the same VF
  // A pick in cycle e+3 after the first beat's edge e decrements at edge e+4, and a return taken at edge r is
  // added at edge r+2, so the offset of the two edges is r-e-2.
  task automatic credit_meeting_sweep();
    int      queue_vf;
    int      ring_vf;
    int      queue;
    int      ring;
    int      expect_queue;
    int      expect_ring;
    longint  seen_edge;
    longint  first_edge;
    longint  offset;
    int      same_edge_queue;
    int      same_edge_ring;
    return_t item;
    same_edge_queue = 0;
    same_edge_ring = 0;
    for (int delay = 0; delay < 6; delay++) begin
      queue_vf = 10 + 2 * delay;
      ring_vf = queue_vf + 1;
      give_credit(queue_vf, 255, 1023);
      give_credit(ring_vf, 10, 1);
      drain(2000);

      // Meet the decrement of a saturated queue credit, where an early return is lost to saturation
      seen_edge = frame_edge;
      tx_queue.push_back(make_frame(64, queue_vf, 1, 1'b0, 1'b0, 0));
      while (frame_edge == seen_edge) begin
        @(negedge core_clk);
      end
      first_edge = frame_edge;
      cycles(delay);
      item.vf = 7'(queue_vf);
      item.kind = 1'b0;
      item.count = 10'd3;
      return_queue.push_back(item);
      drain(2000);
      offset = return_edge - first_edge - 2;
      expect_queue = (offset < 0) ? 254 : 255;
      read_credits(queue_vf, queue, ring);
      if (queue != expect_queue || ring != 1022) begin
        fail($sformatf("VF %0d at 255/1023, return of 3 at offset %0d from the decrement: %0d/%0d, expected %0d/1022",
                       queue_vf, offset, queue, ring, expect_queue));
      end
      if (offset == 0) begin
        same_edge_queue++;
      end

      // Meet the pick that takes the last ring credit, so the next pick copies only if the return is in time
      seen_edge = frame_edge;
      tx_queue.push_back(make_frame(64, ring_vf, 1, 1'b0, 1'b0, 0));
      tx_queue.push_back(make_frame(64, ring_vf, 1, 1'b0, 1'b0, 0));
      while (frame_edge == seen_edge) begin
        @(negedge core_clk);
      end
      first_edge = frame_edge;
      cycles(delay);
      item.vf = 7'(ring_vf);
      item.kind = 1'b1;
      item.count = 10'd1;
      return_queue.push_back(item);
      drain(2000);
      if (frame_edge != first_edge + 1) begin
        fail($sformatf("second frame to VF %0d taken at edge %0d, not right after %0d", ring_vf, frame_edge, first_edge));
      end
      offset = return_edge - first_edge - 2;
      expect_queue = (offset <= 0) ? 8 : 9;
      expect_ring = (offset <= 0) ? 0 : 1;
      read_credits(ring_vf, queue, ring);
      if (queue != expect_queue || ring != expect_ring) begin
        fail($sformatf("VF %0d at 10/1, ring return of 1 at offset %0d from the first decrement: %0d/%0d, expected %0d/%0d",
                       ring_vf, offset, queue, ring, expect_queue, expect_ring));
      end
      if (offset == 0) begin
        same_edge_ring++;
      end
    end
    progress($sformatf("credit return met a decrement at the same edge %0d times on a full queue credit, %0d on the last ring credit",
                       same_edge_queue, same_edge_ring));
    if (same_edge_queue == 0 || same_edge_ring == 0) begin
      fail("the sweep never put a credit return at the edge of a decrement");
    end
  endtask

  // Sweep a drop counter read across the carry of a VF without credit
  // The fourth drop in cycle n = e+3 carries: the update reads the counter in cycle n+1 and the pending flag is
  // set in cycles n+1 and n+2. The read request flips two core edges after its address is taken.
  task automatic pending_read_sweep(input int vf);
    longint      count;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    longint      seen_edge;
    longint      drop_cycle;
    longint      sample_cycle;
    longint      expected;
    int          in_carry_read;
    int          in_pending;
    in_carry_read = 0;
    in_pending = 0;
    for (int trial = 0; trial < 16; trial++) begin
      read_drops(vf, count);
      for (int i = 0; i < 3 - int'(count % 4); i++) begin
        tx_queue.push_back(make_frame(14, vf, 1, 1'b0, 1'b0, 0));
      end
      drain(2000);
      read_drops(vf, count);
      while ((cycle % 2) != longint'(trial % 2)) begin
        @(negedge core_clk);
      end
      seen_edge = frame_edge;
      tx_queue.push_back(make_frame(14, vf, 1, 1'b0, 1'b0, 0));
      while (frame_edge == seen_edge) begin
        @(negedge core_clk);
      end
      drop_cycle = frame_edge + 3;
      cycles(trial / 2);
      axil_read_raw(ADDR_DROP + 12'(8 * vf), 0, low, response);
      sample_cycle = read_address_edge + 2;
      reg_read(ADDR_DROP + 12'(8 * vf + 4), high);
      expected = drop_base[vf] + count + ((sample_cycle > drop_cycle) ? 1 : 0);
      if (response != OKAY || longint'({high, low}) != expected) begin
        fail($sformatf("VF %0d drop read seen in cycle %0d, drop in cycle %0d: %0d (%0d), expected %0d", vf,
                       sample_cycle, drop_cycle, {high, low}, response, expected));
      end
      if (sample_cycle == drop_cycle + 1) begin
        in_carry_read++;
      end
      if (sample_cycle == drop_cycle + 2) begin
        in_pending++;
      end
      drain(2000);
    end
    progress($sformatf("drop reads seen in the carry's read cycle %0d times, in its write cycle %0d times",
                       in_carry_read, in_pending));
    if (in_carry_read == 0 || in_pending == 0) begin
      fail("the sweep never put a drop counter read on a pending carry");
    end
  endtask

  // Sweep a drop counter read across a drop that does not carry
  // A read seen in cycle t with the port free is granted in t and sampled there. A second grant in cycle t+1 would
  // bring a drop of cycle t into the value that the register side takes at the axil_clk edge t+4.
  task automatic plain_read_sweep(input int vf);
    longint      count;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    longint      seen_edge;
    longint      drop_cycle;
    longint      sample_cycle;
    longint      expected;
    int          in_drop_cycle;
    in_drop_cycle = 0;
    for (int trial = 0; trial < 12; trial++) begin
      read_drops(vf, count);
      for (int i = 0; i < int'((5 - count % 4) % 4); i++) begin
        tx_queue.push_back(make_frame(14, vf, 1, 1'b0, 1'b0, 0));
      end
      drain(2000);
      read_drops(vf, count);
      while ((cycle % 2) != longint'(trial % 2)) begin
        @(negedge core_clk);
      end

      // Start the read with the frame, so that it is seen from a few cycles before the drop to a few after
      seen_edge = frame_edge;
      fork
        tx_queue.push_back(make_frame(14, vf, 1, 1'b0, 1'b0, 0));
        begin
          cycles(trial / 2);
          axil_read_raw(ADDR_DROP + 12'(8 * vf), 0, low, response);
          sample_cycle = read_address_edge + 2;
        end
      join
      if (frame_edge == seen_edge) begin
        fail($sformatf("VF %0d frame not taken during its drop read", vf));
      end
      drop_cycle = frame_edge + 3;
      reg_read(ADDR_DROP + 12'(8 * vf + 4), high);
      expected = drop_base[vf] + count + ((sample_cycle > drop_cycle) ? 1 : 0);
      if (response != OKAY || longint'({high, low}) != expected) begin
        fail($sformatf("VF %0d drop read seen in cycle %0d, drop without carry in cycle %0d: %0d (%0d), expected %0d",
                       vf, sample_cycle, drop_cycle, {high, low}, response, expected));
      end
      if (sample_cycle == drop_cycle) begin
        in_drop_cycle++;
      end
      drain(2000);
    end
    progress($sformatf("drop reads seen in the cycle of a drop without carry %0d times", in_drop_cycle));
    if (in_drop_cycle == 0) begin
      fail("the sweep never put a drop counter read on the cycle of a drop");
    end
  endtask

  // Register indices at or above NUM_VF read 0, ignore writes and alias to no VF
  task automatic high_index_checks();
    logic [31:0] data;
    logic [1:0]  response;
    int          vf;
    int          alias_vf;
    for (int k = 0; k < 3; k++) begin
      vf = (k == 2) ? 127 : NUM_VF + k;
      axil_write_raw(ADDR_VF_CONFIG + 12'(4 * vf), 32'h0003_FFFF, 4'hF, 0, response);
      if (response != OKAY) begin
        fail($sformatf("VF_CONFIG write of index %0d answered %0d", vf, response));
      end
      for (int region = 0; region < 3; region++) begin
        logic [11:0] address;
        address = (region == 0) ? ADDR_VF_CONFIG + 12'(4 * vf) : (region == 1) ? ADDR_CREDIT + 12'(4 * vf)
                                                                                  : ADDR_DROP + 12'(8 * vf);
        axil_read_raw(address, 0, data, response);
        if (response != OKAY || data != 32'd0) begin
          fail($sformatf("read of %h (index %0d) answered %0d with %h", address, vf, response, data));
        end
      end
      for (int a = 0; a < 2; a++) begin
        alias_vf = (a == 0) ? vf % 64 : vf - NUM_VF;
        reg_read(ADDR_VF_CONFIG + 12'(4 * alias_vf), data);
        if (data != {14'd0, mode_mirror[alias_vf], tci_mirror[alias_vf]}) begin
          fail($sformatf("VF_CONFIG write of index %0d reached VF %0d", vf, alias_vf));
        end
      end
    end
    progress($sformatf("indices %0d, %0d and 127 read 0 and write nothing", NUM_VF, NUM_VF + 1));
  endtask


  // A write is ready only when both its address and its data are taken, so a read taken earlier goes first
  task automatic read_past_open_write();
    logic [31:0] data;
    logic [1:0]  response;
    logic        read_seen;
    logic        write_seen;
    logic        read_first;
    logic [31:0] read_word;
    reg_write(ADDR_GT_DATA, 32'hA5A5_0F0F);
    gt_data_mirror[0] = 32'hA5A5_0F0F;

    // Give address and read address at one edge, the data three edges later
    s_axil_awaddr = ADDR_GT_DATA;
    s_axil_wdata = 32'h1234_5678;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDR_GT_DATA;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    read_seen = 1'b0;
    write_seen = 1'b0;
    read_first = 1'b0;
    read_word = '0;
    for (int step = 0; step < 20; step++) begin
      s_axil_awvalid = (step == 0);
      s_axil_arvalid = (step == 0);
      s_axil_wvalid = (step == 3);
      axil_step();
      if (dut_s_axil_rvalid && !read_seen) begin
        read_seen = 1'b1;
        read_word = dut_s_axil_rdata;
        read_first = !write_seen;
      end
      if (dut_s_axil_bvalid) begin
        write_seen = 1'b1;
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (!read_seen || !write_seen || !read_first || read_word != 32'hA5A5_0F0F) begin
      fail($sformatf("read taken with a write address and before its data: answered %b, first %b, data %h; write answered %b",
                     read_seen, read_first, read_word, write_seen));
    end
    gt_data_mirror[0] = 32'h1234_5678;
    reg_expect(ADDR_GT_DATA, 32'h1234_5678);

    // Hold back the data of a write until a later read has its answer
    s_axil_awaddr = ADDR_GT_DATA;
    s_axil_wdata = 32'h0BAD_F00D;
    s_axil_awvalid = 1'b1;
    axil_step();
    s_axil_awvalid = 1'b0;
    axil_read_raw(ADDR_GT_DATA, 0, data, response);
    if (response != OKAY || data != 32'h1234_5678) begin
      fail($sformatf("read behind an open write address answered %0d with %h", response, data));
    end
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    axil_step();
    s_axil_wvalid = 1'b0;
    for (int step = 0; step < 100 && !dut_s_axil_bvalid; step++) begin
      axil_step();
    end
    if (!dut_s_axil_bvalid) begin
      fail("write with its data held back never answered");
    end
    axil_step();
    s_axil_bready = 1'b0;
    gt_data_mirror[0] = 32'h0BAD_F00D;
    reg_expect(ADDR_GT_DATA, 32'h0BAD_F00D);
  endtask

  // Limit cases
  task automatic run_limits();
    logic [31:0] data;
    logic [1:0]  response;
    int          queue;
    int          ring;
    longint      count;
    logic [127:0] bitmap;
    longint      decisions;
    longint      copies_before;
    longint      drops_before;
    int          group;
    logic [63:0] value;
    bring_up();

    // Start one dry VF's counter two short of 2^32, so that its drops carry into DROP_HI before the snapshot checks
    preload_drops(DRY_LAST - 1, DROP_PRELOAD);
    progress($sformatf("VF %0d drop counter preloaded to %h", DRY_LAST - 1, DROP_PRELOAD));

    progress("credit return sequences around picks");
    credit_return_sequences();

    progress("credit saturation");
    give_credit(3, 300, 0);
    give_credit(4, 1023, 1023);
    give_credit(4, 0, 5);
    give_credit(5, 0, 0);
    give_credit(6, 200, 600);
    cycles(40);
    read_credits(3, queue, ring);
    if (queue != 255 || ring != 0) begin
      fail($sformatf("queue return of 300 gave %0d/%0d", queue, ring));
    end
    read_credits(4, queue, ring);
    if (queue != 255 || ring != 1023) begin
      fail($sformatf("returns of 1,023 gave %0d/%0d", queue, ring));
    end
    give_credit(3, 300, 0);
    give_credit(6, 100, 600);
    give_credit(6, 1, 1);
    cycles(40);
    read_credits(3, queue, ring);
    if (queue != 255) begin
      fail($sformatf("second queue return of 300 gave %0d", queue));
    end
    read_credits(6, queue, ring);
    if (queue != 255 || ring != 1023) begin
      fail($sformatf("returns over the maximum gave %0d/%0d", queue, ring));
    end
    credit_exact = 1'b0;
    dead_return_checks();

    progress("credit return at the edge of a decrement");
    credit_meeting_sweep();

    progress("decrement and return on one VF at one edge under a broadcast");
    grant_all(2, 2, DRY_FIRST, DRY_LAST);
    for (int shift = -3; shift <= 3; shift++) begin
      tx_queue.push_back(make_frame(64, GROUP_ALL, 0, 1'b0, 1'b0, 0));
      while (!source_take) begin
        @(negedge core_clk);
      end
      cycles(shift + 3);
      for (int v = 0; v < 128; v++) begin
        return_t item;
        item.vf = 7'(v);
        item.kind = v[0];
        item.count = 10'(urange(1, 3));
        return_queue.push_back(item);
      end
      drain(20000);
    end

    progress("one-beat, 2,048-byte and oversize frames");
    grant_all(40, 80, DRY_FIRST, DRY_LAST);
    for (int i = 0; i < 8; i++) begin
      tx_queue.push_back(make_frame(urange(4, 64), urange(0, NUM_VF - 1), 1, 1'b0, chance(50), 0));
      tx_queue.push_back(make_frame(urange(1, 3), urange(0, NUM_VF - 1), 1, 1'b0, 1'b0, 0));
    end
    tx_queue.push_back(make_frame(15, 1, 1, 1'b0, 1'b1, 0));
    tx_queue.push_back(make_frame(16, 1, 1, 1'b0, 1'b1, 0));
    tx_queue.push_back(make_frame(2048, 2, 7, 1'b1, 1'b0, 0));
    tx_queue.push_back(make_frame(2048, 6, 7, 1'b1, 1'b0, 0));
    tx_queue.push_back(make_frame(2048, 1, 7, 1'b1, 1'b1, 0));
    tx_queue.push_back(make_frame(2049, 3, 7, 1'b0, 1'b1, 0));
    tx_queue.push_back(make_frame(2112, 2, 7, 1'b0, 1'b0, 0));
    tx_queue.push_back(make_frame(4500, GROUP_FOUR, 7, 1'b0, 1'b0, 0));
    tx_queue.push_back(make_frame(68, 1, 7, 1'b0, 1'b1, 0));
    tx_queue.push_back(make_frame(65, 5, 7, 1'b0, 1'b1, 0));
    tx_queue.push_back(make_frame(124, 2, 7, 1'b0, 1'b0, 0));
    tx_queue.push_back(make_frame(128, 6, 7, 1'b0, 1'b0, 0));
    drain(40000);

    progress("empty bitmaps and bits only at or above NUM_VF");
    for (int i = 0; i < 6; i++) begin
      tx_queue.push_back(make_frame(urange(14, 300), GROUP_EMPTY, 1, 1'b0, 1'b0, 0));
      tx_queue.push_back(make_frame(urange(14, 300), GROUP_HIGH, 1, 1'b0, 1'b0, 0));
    end
    tx_queue.push_back(make_frame(100, 9, 1, 1'b0, 1'b0, 0));
    drain(20000);

    progress("slot reuse after a frame with every copy dropped");
    drain(2000);
    tx_queue.push_back(make_frame(100, 11, 1, 1'b0, 1'b0, 0));
    drain(2000);
    tx_queue.push_back(make_frame(900, DRY_LAST - 2, 1, 1'b0, 1'b0, 0));
    tx_queue.push_back(make_frame(1400, 13, 1, 1'b0, 1'b0, 0));
    drain(4000);
    bitmap = '0;
    bitmap[DRY_LAST - 1] = 1'b1;
    write_group(208, bitmap);
    tx_queue.push_back(make_frame(300, 15, 1, 1'b0, 1'b0, 0));
    drain(2000);
    tx_queue.push_back(make_frame(80, 208, 1, 1'b0, 1'b0, 0));
    tx_queue.push_back(make_frame(700, 17, 1, 1'b0, 1'b0, 0));
    drain(4000);

    progress("drop counter reads while a carry is pending");
    pending_read_sweep(DRY_LAST - 1);
    plain_read_sweep(DRY_LAST - 1);
    drain(4000);
    check_counts("limits traffic");

    progress("register map edges");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_GT_INDEX, 32'h5A);
    axil_write_raw(ADDR_GT_INDEX, 32'h33, 4'h7, 0, response);
    if (response != SLVERR) begin
      fail("write with wstrb 0111 did not answer SLVERR");
    end
    axil_write_raw(ADDR_GT_INDEX, 32'h33, 4'h0, 0, response);
    if (response != SLVERR) begin
      fail("write with wstrb 0000 did not answer SLVERR");
    end
    reg_expect(ADDR_GT_INDEX, 32'h5A);
    reg_expect(ADDR_GT_INDEX + 12'd3, 32'h5A);
    foreach (unmapped_addresses[i]) begin
      axil_read_raw(unmapped_addresses[i], 0, data, response);
      if (response != SLVERR || data != 32'd0) begin
        fail($sformatf("read of unmapped %h answered %0d with %h", unmapped_addresses[i], response, data));
      end
      axil_write_raw(unmapped_addresses[i], 32'hFFFF_FFFF, 4'hF, 0, response);
      if (response != SLVERR) begin
        fail($sformatf("write of unmapped %h answered %0d", unmapped_addresses[i], response));
      end
    end
    axil_write_raw(ADDR_GT_COMMAND, 32'd3, 4'hF, 0, response);
    if (response != SLVERR) begin
      fail("GT_COMMAND 3 did not answer SLVERR");
    end
    axil_write_raw(ADDR_GT_COMMAND, 32'h101, 4'hF, 0, response);
    if (response != SLVERR) begin
      fail("GT_COMMAND 0x101 did not answer SLVERR");
    end
    reg_expect(ADDR_GT_COMMAND, 32'd0);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'h4D435201);
    reg_write(ADDR_CREDIT + 12'd4, 32'hFFFF_FFFF);
    reg_write(ADDR_DROP + 12'd8, 32'hFFFF_FFFF);
    reg_write(ADDR_VF_CONFIG + 12'd8, 32'hFFFF_FFFF);
    reg_read(ADDR_VF_CONFIG + 12'd8, data);
    if (data != 32'h0003_FFFF) begin
      fail($sformatf("VF_CONFIG reads %h after writing all ones", data));
    end
    write_vf_config(2, 2'd2, 16'hBEEF);
    read_group(GROUP_ENDS, bitmap);
    if (bitmap != group_mirror[GROUP_ENDS]) begin
      fail("group table read back differs");
    end
    read_group(GROUP_HIGH, bitmap);
    if (bitmap != group_mirror[GROUP_HIGH]) begin
      fail("group table bits at or above NUM_VF did not read back as written");
    end
    high_index_checks();
    read_counter(DRY_LAST - 1, value);
    if (value[63:32] == 32'd0) begin
      fail($sformatf("VF %0d drop counter %h has not passed 2^32, so its snapshot cannot be told from zero",
                     DRY_LAST - 1, value));
    end
    reg_read(ADDR_DROP + 12'h4, data);
    if (data != value[63:32]) begin
      fail("DROP_HI of another VF does not give the latest snapshot");
    end

    // Zero the snapshot with a DROP_LO read above the last VF, then read DROP_HI at a VF and at that index.
    // The VF's counter is past 2^32 from its preload, so the read of the VF leaves a snapshot that is not zero.
    // Seen to fail: a copy of the register block whose DROP_LO read above the last VF keeps the snapshot failed at
    // the next DROP_HI read (s_axil_rdata 00000001 against the model's 00000000), and with the same change in the
    // model failed here (register af4 reads 00000001, expected 00000000).
    for (int k = 0; k < 2; k++) begin
      read_counter(DRY_LAST - 1, value);
      axil_read_raw(ADDR_DROP + 12'(8 * (NUM_VF + 31 * k)), 0, data, response);
      if (response != OKAY || data != 32'd0) begin
        fail($sformatf("DROP_LO of index %0d answered %0d with %h", NUM_VF + 31 * k, response, data));
      end
      reg_expect(ADDR_DROP + 12'(8 * (DRY_LAST - 1) + 4), 32'd0);
      reg_expect(ADDR_DROP + 12'(8 * (NUM_VF + 31 * k) + 4), 32'd0);
    end
    progress($sformatf("DROP_LO reads of indices %0d and 127 zero VF %0d's snapshot of %h", NUM_VF, DRY_LAST - 1,
                       value[63:32]));

    // Rewrite only groups of one VF with one VF, so that every frame's number of decisions stays known
    progress("table writes during traffic");
    drops_before = 0;
    for (int v = 0; v < NUM_VF; v++) begin
      drops_before += decided[v] - copies[v];
    end
    copies_before = out_copies;
    decisions = 0;
    e2e_on = 1'b0;
    for (int i = 0; i < 200; i++) begin
      group = urange(0, 140);
      decisions += $countones(group_mirror[group] & LIVE_VFS);
      tx_queue.push_back(make_frame(urange(14, 400), group, 1, 1'b0, 1'b1, 0));
    end
    for (int i = 0; i < 20; i++) begin
      write_vf_config(urange(0, NUM_VF - 1), 2'(urange(0, 3)), 16'(rand32()));
      write_group(urange(0, NUM_VF - 1), random_group(1, 1'b0));
      give_credit(urange(0, NUM_VF - 1), 5, 5);
    end
    drain_totals(decisions, copies_before, drops_before, 100000);
    progress($sformatf("%0d decisions seen as copies and counted drops", decisions));

    progress("read taken while a write has only its address");
    read_past_open_write();
  endtask

  // Reset runs
  // Stop the source and the queue manager: a core reset loses frames, copies and credits
  function automatic void quiet_for_core_reset();
    source_abort = 1'b1;
    return_abort = 1'b1;
    e2e_on = 1'b0;
    tx_queue.delete();
    return_queue.delete();
    for (int v = 0; v < NUM_VF; v++) begin
      pending_queue[v] = 0;
      pending_ring[v] = 0;
    end
  endfunction

  task automatic reset_core_alone(input int length);
    quiet_for_core_reset();
    pulse_resets(1'b1, 1'b0, length, 0);
    source_abort = 1'b0;
    return_abort = 1'b0;
  endtask

  task automatic restart_after_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    // Access in the first cycle after the reset ends: the core still initializes, so SLVERR
    cycles(2);
    axil_read_raw(ADDR_CREDIT + 12'd20, 0, data, response);
    if (response != SLVERR) begin
      fail($sformatf("credit read right after core reset answered %0d", response));
    end
    // Check that an index above the last VF needs no core, so it answers OKAY while the core initializes
    axil_read_raw(ADDR_CREDIT + 12'(4 * NUM_VF), 0, data, response);
    if (response != OKAY || data != 32'd0) begin
      fail($sformatf("credit read of index %0d during initialization answered %0d with %h", NUM_VF, response, data));
    end
    wait_init();
    start_epoch();
    grant_all(8, 8, NUM_VF, NUM_VF);
  endtask

  task automatic traffic_burst(input int frames);
    for (int i = 0; i < frames; i++) begin
      int length;
      length = urange(14, 1600);
      send(length, mix_group(length, 20), urange(0, 4));
    end
  endtask

  task automatic run_resets();
    longint      drops;
    logic [31:0] data;
    logic [1:0]  response;
    logic [127:0] bitmap;
    bring_up();
    replenish = 1'b1;
    grant_all(8, 8, NUM_VF, NUM_VF);

    for (int round = 0; round < 4; round++) begin
      progress($sformatf("core reset alone in mid-traffic, round %0d", round));
      traffic_burst(80);
      cycles(urange(100, 2000));
      reset_core_alone(8 + round);
      restart_after_core_reset();
      traffic_burst(30);
      drain(100000);
      check_counts("after core reset");

      progress($sformatf("register reset alone in mid-traffic and mid-access, round %0d", round));
      traffic_burst(60);
      fork
        begin
          cycles(urange(50, 400));
          pulse_resets(1'b0, 1'b1, 0, 4);
        end
        begin
          while (!axil_abort) begin
            read_drops(urange(0, NUM_VF - 1), drops);
            if (!axil_abort) begin
              write_group(GROUP_ENDS, group_mirror[GROUP_ENDS]);
            end
          end
        end
      join
      // Access in the first cycle after the register reset ends
      axil_read_raw(ADDR_GT_INDEX, 0, data, response);
      if (response != OKAY || data != 32'd0) begin
        fail($sformatf("GT_INDEX after register reset reads %h (%0d)", data, response));
      end
      write_group(GROUP_ENDS, group_mirror[GROUP_ENDS]);
      drain(100000);
      check_counts("after register reset");

      progress($sformatf("both resets together from a random state, round %0d", round));
      traffic_burst(60);
      cycles(urange(20, 900));
      quiet_for_core_reset();
      pulse_resets(1'b1, 1'b1, 8, 4);
      source_abort = 1'b0;
      return_abort = 1'b0;
      restart_after_core_reset();
      read_group(GROUP_ALL, bitmap);
      if (bitmap != group_mirror[GROUP_ALL]) begin
        fail("group table lost its contents in a reset");
      end
      traffic_burst(20);
      drain(100000);
      check_counts("after both resets");
    end

    // Start from zero credits, so that every decision drops
    progress("register reset alone during a drop counter read held by carries");
    replenish = 1'b0;
    reset_core_alone(8);
    wait_init();
    start_epoch();
    held_read_register_reset();
    check_counts("after the held reads");
  endtask

  // Register reset alone while the core holds a drop counter read, then the read again and the next request
  // A broadcast whose every VF carries makes the update hold the counter port from cycle e+4 for NUM_VF cycles, so
  // a read of VF 0 seen from cycle e+6 is held until e+4+NUM_VF. VF 0's drop is the first decision and VF
  // NUM_VF-1's the last, in cycle e+2+NUM_VF, so both reads after the reset find their counts final.
  logic   reset_watch = 1'b0;
  logic   reset_seen = 1'b0;
  logic   held_at_reset = 1'b0;

  always @(negedge core_clk) begin
    if (reset_watch && !reset_seen && model.axil_rst) begin
      reset_seen = 1'b1;
      held_at_reset = model.access_busy && model.access_wait;
    end
  end

  task automatic held_read_register_reset();
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    longint      seen_edge;
    longint      first_expected;
    longint      last_expected;
    int          held;
    int          answered;
    held = 0;
    answered = 0;
    for (int trial = 0; trial < 12; trial++) begin
      for (int i = 0; i < 3 - int'((decided[0] - copies[0]) % 4); i++) begin
        tx_queue.push_back(make_frame(14, GROUP_ALL, 0, 1'b0, 1'b0, 0));
      end
      drain(8000);
      first_expected = decided[0] - copies[0] + 1;
      last_expected = decided[NUM_VF - 1] - copies[NUM_VF - 1] + 1;
      seen_edge = frame_edge;
      tx_queue.push_back(make_frame(14, GROUP_ALL, 0, 1'b0, 1'b0, 0));
      while (frame_edge == seen_edge) begin
        @(negedge core_clk);
      end
      while (cycle < frame_edge + 6) begin
        @(negedge core_clk);
      end

      // Read VF 0 and reset the register logic a sweeping number of cycles later
      reset_seen = 1'b0;
      reset_watch = 1'b1;
      fork
        begin
          axil_read_raw(ADDR_DROP, 0, low, response);
        end
        begin
          cycles(9 * trial + trial % 2);
          pulse_resets(1'b0, 1'b1, 0, 4);
        end
      join
      reset_watch = 1'b0;
      if (held_at_reset) begin
        held++;
      end
      if (response == OKAY) begin
        answered++;
        if (longint'(low) != first_expected) begin
          fail($sformatf("VF 0 drop read answered before the register reset with %0d, expected %0d", low,
                         first_expected));
        end
      end

      // Read the snapshot, the counter again and right behind it another VF's counter
      axil_read_raw(ADDR_DROP + 12'd4, 0, high, response);
      if (response != OKAY || high != 32'd0) begin
        fail($sformatf("DROP_HI after a register reset reads %h (%0d)", high, response));
      end
      axil_read_raw(ADDR_DROP, 0, low, response);
      reg_read(ADDR_DROP + 12'(8 * (NUM_VF - 1)), high);
      if (response != OKAY || longint'(low) != first_expected || longint'(high) != last_expected) begin
        fail($sformatf("after a register reset %0d cycles into a held drop read: VF 0 reads %0d (%0d), VF %0d reads %0d; expected %0d and %0d",
                       9 * trial + trial % 2, low, response, NUM_VF - 1, high, first_expected, last_expected));
      end
      reg_expect(ADDR_DROP + 12'(8 * (NUM_VF - 1) + 4), 32'd0);
    end
    drain(8000);
    progress($sformatf("register reset met a held drop read %0d times, a read answered before it %0d times", held,
                       answered));
    if (held == 0 || answered == 0) begin
      fail("the register resets never met a drop read held by the carries, or none came after its answer");
    end
  endtask

  // Sweep a reset over every cycle of a register transfer between the clocks
  task automatic sweep_access(input int kind, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic [1:0]  response;
    if (kind == 0) begin
      axil_write_raw(address, data, 4'hF, 0, response);
    end else begin
      axil_read_raw(address, 0, read_data, response);
    end
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [1:0]  response;
    logic [127:0] bitmap;
    logic [11:0] address;
    logic [31:0] value;
    int          kind;
    bring_up();
    // Write the swept group first, since an unwritten row reads back whatever the SRAM holds,
    // then leave another group's bitmap in GT_DATA
    write_group(GROUP_ENDS + 10, '0);
    write_group(GROUP_HIGH, group_mirror[GROUP_HIGH]);
    for (int which = 0; which < 3; which++) begin
      for (int access = 0; access < 6; access++) begin
        for (int offset = 0; offset < 14; offset++) begin
          case (access)
            0: begin
              kind = 0;
              address = ADDR_GT_COMMAND;
              value = 32'd1;
              reg_write(ADDR_GT_INDEX, 32'(GROUP_ENDS + 10));
            end
            1: begin
              kind = 0;
              address = ADDR_GT_COMMAND;
              value = 32'd2;
              reg_write(ADDR_GT_INDEX, 32'(GROUP_ENDS));
            end
            2: begin
              kind = 0;
              address = ADDR_VF_CONFIG + 12'(4 * offset);
              value = 32'(offset);
            end
            3: begin
              kind = 1;
              address = ADDR_VF_CONFIG + 12'(4 * offset);
              value = 0;
            end
            4: begin
              kind = 1;
              address = ADDR_CREDIT + 12'(4 * offset);
              value = 0;
            end
            default: begin
              kind = 1;
              address = ADDR_DROP + 12'(8 * offset);
              value = 0;
            end
          endcase
          fork
            sweep_access(kind, address, value);
            begin
              // Offset counts core cycles from the start of the transfer
              cycles(offset);
              if (which == 0) begin
                e2e_on = 1'b0;
                pulse_resets(1'b1, 1'b0, 8, 0);
              end else if (which == 1) begin
                pulse_resets(1'b0, 1'b1, 0, 4);
              end else begin
                e2e_on = 1'b0;
                pulse_resets(1'b1, 1'b1, 8, 4);
              end
            end
          join
          // Access in the first cycle after the reset ends
          axil_read_raw(ADDR_STATUS, 0, data, response);
          if (response != OKAY) begin
            fail($sformatf("STATUS read right after a reset answered %0d", response));
          end
          if (which != 1) begin
            wait_init();
          end
          read_group(GROUP_ENDS + 10, bitmap);
          axil_read_raw(ADDR_VF_CONFIG + 12'(4 * offset), 0, data, response);
          if (response != OKAY) begin
            fail($sformatf("VF_CONFIG read after the sweep step answered %0d", response));
          end
        end
        progress($sformatf("reset %0d swept over access %0d", which, access));
      end
    end

    // Reset the register logic alone after a finished table write, then read the row back.
    // The second pass adds one core access, so that one of the resets meets the request toggle at 1.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        axil_read_raw(ADDR_CREDIT, 0, data, response);
      end
      write_group(GROUP_ENDS + 10, group_mirror[GROUP_HIGH]);
      cycles(4);
      pulse_resets(1'b0, 1'b1, 0, 4);
      read_group(GROUP_ENDS + 10, bitmap);
      if (bitmap != group_mirror[GROUP_HIGH]) begin
        fail($sformatf("register reset after a table write changed row %0d to %h", GROUP_ENDS + 10, bitmap));
      end
    end
    progress("register reset after a finished table write keeps the row");

    for (int v = 0; v < 14; v++) begin
      write_vf_config(v, 2'(v % 4), 16'(rand32()));
    end
    start_epoch();
    grant_all(4, 4, NUM_VF, NUM_VF);
    traffic_burst(40);
    drain(100000);
    check_counts("after the sweep");
  endtask

  // Main program
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int k = 0; k < 4; k++) begin
      gt_data_mirror[k] = '0;
    end
    for (int v = 0; v < NUM_VF; v++) begin
      pending_queue[v] = 0;
      pending_ring[v] = 0;
    end
    progress($sformatf("run %s, seed %0d, core period %0d ps", test_name, seed, period_ps));
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "r1": run_r1();
      "r2": run_r2();
      "r3": run_r3();
      "r4": run_r4();
      "limits": run_limits();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    progress($sformatf("%0d cycles compared, %0d copies checked end to end, %0d frames accepted", checks,
                       copies_checked, frames_accepted));
    $display("BENCH PASS");
    $finish;
  end

endmodule
