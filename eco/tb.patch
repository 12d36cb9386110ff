--- a/tb/ulysses_mcr_tb.sv
+++ b/tb/ulysses_mcr_tb.sv
@@ -404,6 +404,7 @@
   logic   e2e_on = 1'b0;
   frame_t sent [int];
   longint decided [NUM_VF];
+  longint suppressions [NUM_VF];
   longint copies [NUM_VF];
   longint returned_queue [NUM_VF];
   longint returned_ring [NUM_VF];
@@ -415,10 +416,14 @@
   longint copies_checked = 0;
   longint frames_accepted = 0;
 
+  // CONTROL bit 0 as the bench last wrote it, in force for every decision while no write is in flight
+  logic   loopback_on = 1'b0;
+
   function automatic void clear_scoreboard();
     sent.delete();
     for (int v = 0; v < NUM_VF; v++) begin
       decided[v] = 0;
+      suppressions[v] = 0;
       copies[v] = 0;
       returned_queue[v] = 0;
       returned_ring[v] = 0;
@@ -461,7 +466,12 @@
     bitmap = group_mirror[frame.group];
     for (int v = 0; v < NUM_VF; v++) begin
       if (bitmap[v]) begin
-        decided[v]++;
+        // Keep a suppressed decision out of the VF's balance, since it shows neither a copy nor a drop
+        if (loopback_on && frame.lb && v == int'(frame.src)) begin
+          suppressions[v]++;
+        end else begin
+          decided[v]++;
+        end
       end
     end
   endfunction
@@ -2774,6 +2784,8 @@
 
     progress("register map edges");
     reg_write(ADDR_CONTROL, 32'h1);
+    reg_expect(ADDR_CONTROL, 32'h1);
+    reg_write(ADDR_CONTROL, 32'h0);
     reg_expect(ADDR_CONTROL, 32'h0);
     reg_write(ADDR_GT_INDEX, 32'h5A);
     axil_write_raw(ADDR_GT_INDEX, 32'h33, 4'h7, 0, response);
@@ -3203,6 +3215,481 @@
     check_counts("after the sweep");
   endtask
 
+  // Loopback suppression run
+  localparam int GROUP_LOOP = 210;
+  localparam int GROUP_LOOP_DRY = 211;
+  localparam int GROUP_LOOP_WRITE = 212;
+
+  logic   response_high = 1'b0;
+  longint response_cycle = 0;
+
+  // Note the cycle in which each write response rises
+  always @(negedge core_clk) begin
+    if (dut_s_axil_bvalid && !response_high) begin
+      response_cycle = cycle;
+    end
+    response_high = dut_s_axil_bvalid;
+  end
+
+  // Count the stalls of the model's loop with a suppressed source VF next
+  int source_stalls = 0;
+
+  always @(negedge core_clk) begin
+    logic found;
+    found = 1'b0;
+    if (loopback_on && model.loop_valid && model.copy_full && model.loop_lb) begin
+      for (int v = 0; v < NUM_VF; v++) begin
+        if (model.loop_mask[v] && !found) begin
+          found = 1'b1;
+          source_stalls += int'(v == int'(model.loop_src));
+        end
+      end
+    end
+  end
+
+  function automatic logic source_suppressed(input frame_t frame);
+    return loopback_on && frame.lb && int'(frame.src) < NUM_VF && group_mirror[frame.group][frame.src];
+  endfunction
+
+  function automatic longint credit_left(input int vf);
+    longint queue;
+    longint ring;
+    queue = returned_queue[vf] - copies[vf];
+    ring = returned_ring[vf] - copies[vf];
+    return (queue < ring) ? queue : ring;
+  endfunction
+
+  function automatic longint total_suppressions();
+    longint total;
+    total = 0;
+    for (int v = 0; v < NUM_VF; v++) begin
+      total += suppressions[v];
+    end
+    return total;
+  endfunction
+
+  // Write CONTROL between frames only, because the scoreboard gives each frame the value held at its acceptance
+  task automatic set_loopback(input logic on);
+    if (tx_queue.size() > 0 || source_active) begin
+      fail("CONTROL written while frames are still being sent");
+    end
+    reg_write(ADDR_CONTROL, {31'd0, on});
+    loopback_on = on;
+  endtask
+
+  // Send frames of one kind, then check every member's copies and the source VF's drops and credits
+  task automatic loopback_case(input string label, input int group, input int src, input logic lb, input int count);
+    frame_t frame;
+    logic   quiet;
+    logic   member;
+    longint copies_before [NUM_VF];
+    int     expect_copies [NUM_VF];
+    longint drops_before;
+    longint drops_after;
+    int     queue_before;
+    int     ring_before;
+    int     queue_after;
+    int     ring_after;
+    int     source_copies;
+    string  outcome;
+    frame = '0;
+    frame.group = 8'(group);
+    frame.src = 7'(src);
+    frame.lb = lb;
+    quiet = source_suppressed(frame);
+    member = src < NUM_VF && group_mirror[group][src];
+    for (int v = 0; v < NUM_VF; v++) begin
+      copies_before[v] = copies[v];
+      expect_copies[v] = 0;
+      if (group_mirror[group][v] && !(quiet && v == src) && credit_left(v) > 0) begin
+        expect_copies[v] = count;
+        if (credit_left(v) < count) begin
+          fail($sformatf("%s: VF %0d has credit for %0d of %0d copies", label, v, credit_left(v), count));
+        end
+      end
+    end
+    read_drops(src, drops_before);
+    read_credits(src, queue_before, ring_before);
+    for (int i = 0; i < count; i++) begin
+      tx_queue.push_back(make_frame(urange(14, 200), group, src, lb, chance(40), 0));
+    end
+    drain(40000);
+    for (int v = 0; v < NUM_VF; v++) begin
+      if (copies[v] - copies_before[v] != longint'(expect_copies[v])) begin
+        fail($sformatf("%s: VF %0d got %0d copies of %0d frames, expected %0d", label, v, copies[v] - copies_before[v],
+                       count, expect_copies[v]));
+      end
+    end
+    read_drops(src, drops_after);
+    read_credits(src, queue_after, ring_after);
+    source_copies = (src < NUM_VF) ? expect_copies[src] : 0;
+    if (drops_after - drops_before != ((member && !quiet && source_copies == 0) ? count : 0)) begin
+      fail($sformatf("%s: source VF %0d counted %0d drops", label, src, drops_after - drops_before));
+    end
+    if (queue_before - queue_after != source_copies || ring_before - ring_after != source_copies) begin
+      fail($sformatf("%s: source VF %0d credits went from %0d/%0d to %0d/%0d", label, src, queue_before, ring_before,
+                     queue_after, ring_after));
+    end
+    outcome = quiet ? "suppressed" : member ? "decided as usual" : "not decided";
+    progress($sformatf("%s: %0d frames, source VF %0d %s", label, count, src, outcome));
+  endtask
+
+  // Write CONTROL around the source VF's decision in a one-beat loopback frame
+  // The group has at most three members below the source, so the copy queue cannot fill before the source's
+  // decision, and that decision is in cycle e+3+r for first-beat edge e and rank r in the group.
+  task automatic loopback_write_sweep(input logic value);
+    logic [127:0] members;
+    int           last;
+    longint       copies_before;
+    longint       last_copies;
+    longint       seen_edge;
+    longint       started;
+    longint       decision;
+    longint       lead;
+    logic         quiet;
+    int           rank;
+    int           at_edge;
+    int           before_edge;
+    at_edge = 0;
+    before_edge = 0;
+    members = group_mirror[GROUP_LOOP_WRITE];
+    last = -1;
+    for (int v = 0; v < NUM_VF; v++) begin
+      if (members[v]) begin
+        last = v;
+      end
+    end
+    for (int src = 12; src <= 16; src += 4) begin
+      rank = $countones(members & ((128'd1 << src) - 128'd1));
+      for (int shift = -11; shift < 5; shift++) begin
+        set_loopback(!value);
+        if (credit_left(last) == 0) begin
+          fail($sformatf("VF %0d has no credit left for the CONTROL write sweep", last));
+        end
+        copies_before = copies[src];
+        last_copies = copies[last];
+        seen_edge = frame_edge;
+
+        // Start the frame and the write a few cycles apart, in either order
+        fork
+          begin
+            cycles((shift > 0) ? shift : 0);
+            tx_queue.push_back(make_frame(60, GROUP_LOOP_WRITE, src, 1'b1, 1'b0, 0));
+          end
+          begin
+            cycles((shift < 0) ? -shift : 0);
+            reg_write(ADDR_CONTROL, {31'd0, value});
+          end
+        join
+        while (frame_edge == seen_edge) begin
+          @(negedge core_clk);
+        end
+
+        // Find the value in force at the source VF's decision
+        decision = frame_edge + 3 + longint'(rank);
+        lead = decision - response_cycle;
+        quiet = value ? (lead >= 0) : (lead < 0);
+
+        // Check the source VF once the last member's copy is out, since a frame's copies leave in VF order
+        started = cycle;
+        while (copies[last] == last_copies) begin
+          @(negedge core_clk);
+          if (cycle - started > 2000) begin
+            fail($sformatf("no copy to VF %0d in the CONTROL write sweep", last));
+          end
+        end
+        if ((copies[src] == copies_before) != quiet) begin
+          fail($sformatf("CONTROL write of %0d with its response %0d cycles before the decision of VF %0d: %s", value,
+                         lead, src, quiet ? "copy not suppressed" : "copy suppressed"));
+        end
+        // Recount the source VF's decision, which the scoreboard took under the old value
+        loopback_on = value;
+        if (quiet && value) begin
+          decided[src]--;
+          suppressions[src]++;
+        end else if (!quiet && !value) begin
+          decided[src]++;
+          suppressions[src]--;
+        end
+        drain(20000);
+        at_edge += int'(lead == 0);
+        before_edge += int'(lead == -1);
+      end
+    end
+    if (at_edge == 0 || before_edge == 0) begin
+      fail($sformatf("CONTROL write sweep met the decision %0d times in its response cycle, %0d times one cycle before",
+                     at_edge, before_edge));
+    end
+    progress($sformatf("CONTROL write of %0d in mid-frame: %0d decisions in the response cycle, %0d one cycle before",
+                       value, at_edge, before_edge));
+  endtask
+
+  // Source VF decision timing
+  localparam int GROUP_TIMING = 213;
+  localparam int TIMING_CASES = 4;
+  localparam int TRAILER_VF = 80;
+  localparam int TIMING_SOURCES [TIMING_CASES] = '{4, 35, 60, 70};
+  localparam logic [127:0] TIMING_GROUPS [TIMING_CASES] = '{
+    (128'd1 << 4) | (128'd1 << 9),
+    (128'd1 << 30) | (128'd1 << 35) | (128'd1 << 40),
+    (128'd1 << 50) | (128'd1 << 55) | (128'd1 << 60),
+    128'd1 << 70
+  };
+
+  string timing_labels [TIMING_CASES] = '{"source first", "source in the middle", "source last",
+                                          "source the only member"};
+
+  // Note port edges by serial and VF
+  // Frames and copies are one beat long and the sink is always ready here, so a copy's edge is the one before its
+  // take, at which its beat is loaded onto m_axis_.
+  logic   edge_watch = 1'b0;
+  longint frame_edges [int];
+  longint copy_edges [longint];
+
+  always @(posedge core_clk) begin
+    if (edge_watch && s_axis_tvalid && dut_s_axis_tready) begin
+      frame_edges[int'(s_axis_tdata[31:0])] = cycle + 1;
+    end
+    if (edge_watch && dut_m_axis_tvalid && m_axis_tready) begin
+      copy_edges[128 * longint'(dut_m_axis_tdata[31:0]) + longint'(dut_m_axis_tdest)] = cycle;
+    end
+  end
+
+  function automatic void expect_copy_edge(input string label, input logic [31:0] serial, input int vf,
+                                           input longint first_edge, input int offset, inout string seen);
+    longint key;
+    key = 128 * longint'(serial) + longint'(vf);
+    if (!copy_edges.exists(key)) begin
+      fail($sformatf("%s: no copy of frame %0d to VF %0d", label, serial, vf));
+    end else if (copy_edges[key] != first_edge + longint'(offset)) begin
+      fail($sformatf("%s: copy to VF %0d shown at edge e+%0d, expected e+%0d", label, vf, copy_edges[key] - first_edge,
+                     offset));
+    end
+    seen = {seen, $sformatf(", VF %0d at e+%0d", vf, offset)};
+  endfunction
+
+  // Send one case's loopback frame and a trailer
+  // The member of rank r is decided in cycle e+3+r for first-beat edge e, and its copy shows at edge e+12+r
+  // whatever became of the members below it. The trailer, taken at edge e+1, waits in the lookahead for the frame's
+  // last decision, which shows the source VF's cycle when it is last or alone.
+  task automatic timing_case(input int index, input logic suppress);
+    frame_t       frame;
+    frame_t       trailer;
+    logic [127:0] members;
+    int           src;
+    int           rank;
+    longint       first_edge;
+    longint       drops_before;
+    longint       drops_after;
+    int           queue_before;
+    int           ring_before;
+    int           queue_after;
+    int           ring_after;
+    string        label;
+    string        seen;
+    members = TIMING_GROUPS[index];
+    src = TIMING_SOURCES[index];
+    label = {timing_labels[index], ", dropped"};
+    if (suppress) begin
+      label = {timing_labels[index], ", suppressed"};
+    end
+    read_drops(src, drops_before);
+    read_credits(src, queue_before, ring_before);
+
+    // Send both frames back to back
+    frame = make_frame(30, GROUP_TIMING + index, src, 1'b1, 1'b0, 0);
+    trailer = make_frame(30, TRAILER_VF, 0, 1'b0, 1'b0, 0);
+    tx_queue.push_back(frame);
+    tx_queue.push_back(trailer);
+    drain(4000);
+    if (!frame_edges.exists(int'(frame.serial)) || !frame_edges.exists(int'(trailer.serial))) begin
+      fail($sformatf("%s: frames %0d and %0d not seen at s_axis_", label, frame.serial, trailer.serial));
+    end
+    first_edge = frame_edges[int'(frame.serial)];
+    if (frame_edges[int'(trailer.serial)] != first_edge + 1) begin
+      fail($sformatf("%s: trailer taken at edge e+%0d, not e+1", label,
+                     frame_edges[int'(trailer.serial)] - first_edge));
+    end
+
+    // Check each copy's edge by rank
+    seen = "";
+    rank = 0;
+    for (int v = 0; v < NUM_VF; v++) begin
+      if (members[v]) begin
+        if (v != src) begin
+          expect_copy_edge(label, frame.serial, v, first_edge, 12 + rank, seen);
+        end
+        rank++;
+      end
+    end
+    expect_copy_edge(label, trailer.serial, TRAILER_VF, first_edge, 12 + rank, seen);
+
+    // Check the source VF's copies, drops and credits
+    if (copy_edges.exists(128 * longint'(frame.serial) + longint'(src))) begin
+      fail($sformatf("%s: source VF %0d got a copy", label, src));
+    end
+    read_drops(src, drops_after);
+    read_credits(src, queue_after, ring_after);
+    if (drops_after - drops_before != (suppress ? 0 : 1) || queue_after != queue_before
+        || ring_after != ring_before) begin
+      fail($sformatf("%s: source VF %0d went from %0d drops and %0d/%0d credits to %0d drops and %0d/%0d", label, src,
+                     drops_before, queue_before, ring_before, drops_after, queue_after, ring_after));
+    end
+    progress($sformatf("%s: source VF %0d%s", label, src, seen));
+  endtask
+
+  task automatic loopback_timing();
+    // Set up the groups, pass mode and credit for all but the sources
+    for (int k = 0; k < TIMING_CASES; k++) begin
+      write_group(GROUP_TIMING + k, TIMING_GROUPS[k]);
+      for (int v = 0; v < NUM_VF; v++) begin
+        if (TIMING_GROUPS[k][v]) begin
+          write_vf_config(v, 2'd0, 16'd0);
+          if (v != TIMING_SOURCES[k]) begin
+            give_credit(v, 2, 2);
+          end
+        end
+      end
+    end
+    write_vf_config(TRAILER_VF, 2'd0, 16'd0);
+    give_credit(TRAILER_VF, 2 * TIMING_CASES, 2 * TIMING_CASES);
+    drain(2000);
+    edge_watch = 1'b1;
+
+    // Drop each source VF with CONTROL clear
+    for (int k = 0; k < TIMING_CASES; k++) begin
+      timing_case(k, 1'b0);
+    end
+
+    // Suppress it with credit and CONTROL set
+    for (int k = 0; k < TIMING_CASES; k++) begin
+      give_credit(TIMING_SOURCES[k], 1, 1);
+    end
+    drain(2000);
+    set_loopback(1'b1);
+    for (int k = 0; k < TIMING_CASES; k++) begin
+      timing_case(k, 1'b1);
+    end
+
+    edge_watch = 1'b0;
+    set_loopback(1'b0);
+  endtask
+
+  task automatic run_loopback();
+    logic [127:0] bitmap;
+    logic [1:0]   response;
+    longint       quiet_before;
+    bring_up();
+
+    progress("CONTROL read-back");
+    reg_expect(ADDR_CONTROL, 32'h0);
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_expect(ADDR_CONTROL, 32'h1);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
+    reg_expect(ADDR_CONTROL, 32'h0);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+    reg_expect(ADDR_CONTROL + 12'd2, 32'h1);
+    axil_write_raw(ADDR_CONTROL, 32'h0, 4'h1, 0, response);
+    if (response != SLVERR) begin
+      fail("CONTROL write with wstrb 0001 did not answer SLVERR");
+    end
+    reg_expect(ADDR_CONTROL, 32'h1);
+    set_loopback(1'b0);
+    reg_expect(ADDR_CONTROL, 32'h0);
+
+    progress("decision cycle of the source VF, dropped and then suppressed");
+    loopback_timing();
+
+    bitmap = '0;
+    bitmap[2] = 1'b1;
+    bitmap[5] = 1'b1;
+    bitmap[9] = 1'b1;
+    write_group(GROUP_LOOP, bitmap);
+    bitmap = '0;
+    bitmap[1] = 1'b1;
+    bitmap[DRY_FIRST + 1] = 1'b1;
+    bitmap[20] = 1'b1;
+    write_group(GROUP_LOOP_DRY, bitmap);
+    bitmap = '0;
+    for (int v = 4; v <= 24; v += 4) begin
+      bitmap[v] = 1'b1;
+    end
+    write_group(GROUP_LOOP_WRITE, bitmap);
+    grant_all(120, 120, DRY_FIRST, DRY_LAST);
+
+    progress("loopback frames with the bit clear, then flag clear with the bit set");
+    loopback_case("bit clear", GROUP_LOOP, 5, 1'b1, 4);
+    loopback_case("bit clear, source without credit", GROUP_LOOP_DRY, DRY_FIRST + 1, 1'b1, 4);
+    set_loopback(1'b1);
+    loopback_case("flag clear", GROUP_LOOP, 5, 1'b0, 4);
+
+    progress("loopback frames with the bit set");
+    loopback_case("source in the middle", GROUP_LOOP, 5, 1'b1, 4);
+    loopback_case("source first", GROUP_LOOP, 2, 1'b1, 4);
+    loopback_case("source last", GROUP_LOOP, 9, 1'b1, 20);
+    loopback_case("source not in the group", GROUP_LOOP, 4, 1'b1, 4);
+    loopback_case("source VF 96", GROUP_ENDS, NUM_VF, 1'b1, 4);
+    loopback_case("source VF 127", GROUP_ENDS, 127, 1'b1, 4);
+    loopback_case("source the only member", 7, 7, 1'b1, 20);
+    loopback_case("source without credit", GROUP_LOOP_DRY, DRY_FIRST + 1, 1'b1, 4);
+    loopback_case("source in a broadcast", GROUP_ALL, 50, 1'b1, 2);
+    loopback_case("source dry in a broadcast", GROUP_ALL, DRY_LAST, 1'b1, 2);
+    loopback_case("one member after suppressed frames", 7, 3, 1'b1, 2);
+    check_counts("loopback cases");
+
+    progress("CONTROL written in mid-frame");
+    loopback_write_sweep(1'b1);
+    loopback_write_sweep(1'b0);
+    check_counts("mid-frame writes");
+
+    progress("core reset alone keeps CONTROL");
+    set_loopback(1'b1);
+    reset_core_alone(8);
+    restart_after_core_reset();
+    reg_expect(ADDR_CONTROL, 32'h1);
+    loopback_case("after core reset", GROUP_LOOP, 5, 1'b1, 4);
+
+    progress("register reset clears CONTROL");
+    pulse_resets(1'b0, 1'b1, 0, 4);
+    loopback_on = 1'b0;
+    reg_expect(ADDR_CONTROL, 32'h0);
+    loopback_case("after register reset", GROUP_LOOP, 5, 1'b1, 2);
+    check_counts("after the resets");
+
+    progress("random traffic with the bit set");
+    set_loopback(1'b1);
+    replenish = 1'b1;
+    sink_ready_pct = 60;
+    source_stalls = 0;
+    quiet_before = total_suppressions();
+    for (int i = 0; i < 400; i++) begin
+      int length;
+      int group;
+      int src;
+      length = mix_length();
+      group = mix_group(length, 30);
+      src = urange(0, NUM_VF - 1);
+      // Take a member of the group as the source for half the frames
+      if (chance(50)) begin
+        for (int tries = 0; tries < 200 && !group_mirror[group][src]; tries++) begin
+          src = urange(0, NUM_VF - 1);
+        end
+      end
+      if (chance(5)) begin
+        src = urange(NUM_VF, 127);
+      end
+      tx_queue.push_back(make_frame(length, group, src, chance(60), chance(40), chance(50) ? 0 : urange(0, 20)));
+    end
+    drain(400000);
+    sink_ready_pct = 100;
+    progress($sformatf("random traffic: %0d of 400 frames have their source copy suppressed, %0d stalls before one",
+                       total_suppressions() - quiet_before, source_stalls));
+    if (source_stalls == 0) begin
+      fail("random traffic never stalled the loop with a suppressed source VF next");
+    end
+    check_counts("random traffic");
+  endtask
+
   // Main program
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -3226,6 +3713,7 @@
       "limits": run_limits();
       "resets": run_resets();
       "reset_sweep": run_reset_sweep();
+      "loopback": run_loopback();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(20);
