--- a/rtl/mcr_regs.sv
+++ b/rtl/mcr_regs.sv
@@ -54,7 +54,9 @@
   output logic         drop_rd_req,
   output logic [6:0]   drop_rd_vf,
   input  logic         drop_rd_valid,
-  input  logic [63:0]  drop_rd_value
+  input  logic [63:0]  drop_rd_value,
+
+  output logic         loopback_suppress
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D43_5201;
@@ -126,6 +128,7 @@
   logic [6:0]  write_vf;
   logic        write_gt_index;
   logic [3:0]  write_gt_data;
+  logic        write_control;
 
   // Read decode
   logic        read_error;
@@ -217,10 +220,14 @@
     write_vf = aw_word[6:0];
     write_gt_index = 1'b0;
     write_gt_data = '0;
+    write_control = 1'b0;
     case (aw_word[9:7])
       3'b000: begin
         case (aw_word[6:0])
-          7'h00, 7'h01, 7'h02, 7'h03: begin
+          7'h00, 7'h01, 7'h03: begin
+          end
+          7'h02: begin
+            write_control = 1'b1;
           end
           7'h04: begin
             write_gt_index = 1'b1;
@@ -261,6 +268,7 @@
       write_core = 1'b0;
       write_gt_index = 1'b0;
       write_gt_data = '0;
+      write_control = 1'b0;
     end
   end
 
@@ -279,7 +287,7 @@
         case (ar_word[6:0])
           7'h00: read_local = ID_VALUE;
           7'h01: read_local = {8'd0, 8'd32, 8'd16, 8'(NUM_VF)};
-          7'h02: read_local = '0;
+          7'h02: read_local = {31'd0, loopback_suppress};
           7'h03: read_local = {31'd0, core_ready};
           7'h04: read_local = {24'd0, gt_index};
           7'h05: read_local = '0;
@@ -435,6 +443,17 @@
     end
   end
 
+  // Hold CONTROL
+  // The pick loop reads the bit straight from this flop: axil_clk is core_clk divided by two with a fixed
+  // phase, so the path is timed like any core path and needs no synchronizer.
+  always_ff @(posedge axil_clk) begin
+    if (axil_rst) begin
+      loopback_suppress <= 1'b0;
+    end else if (start_write && write_control) begin
+      loopback_suppress <= w_data[0];
+    end
+  end
+
   // Hold the table data words, written by software or by a table read
   logic table_read_answer;
 
--- a/rtl/mcr_pick.sv
+++ b/rtl/mcr_pick.sv
@@ -19,6 +19,7 @@
 
   input  logic [NUM_VF-1:0] eligible,
   input  logic              cq_full,
+  input  logic              loopback_suppress,
 
   output logic              consume_credit,
   output logic              push_copy,
@@ -66,6 +67,10 @@
   logic              hit;
   logic              decide_ready;
   logic              decide;
+  logic              consume_decided;
+  logic              push_decided;
+  logic              drop_decided;
+  logic              suppress;
 
   // Pad the mask to whole groups
   assign mask_wide = WIDTH'(mask);
@@ -160,21 +165,28 @@
   mcr_decision_gate u_consume_gate (
     .decide   (decide_ready),
     .outcome  (mask_any),
-    .qualifier(consume_credit)
+    .qualifier(consume_decided)
   );
 
   mcr_decision_gate u_push_gate (
     .decide   (decide),
     .outcome  (hit),
-    .qualifier(push_copy)
+    .qualifier(push_decided)
   );
 
   mcr_decision_gate u_drop_gate (
     .decide   (decide),
     .outcome  (~hit),
-    .qualifier(count_drop)
+    .qualifier(drop_decided)
   );
 
+  // Suppress the copy of a loopback frame to its own source VF
+  // The decision still takes its cycle and clears its mask bit, so the frame ends as after a drop.
+  assign suppress = loopback_suppress & frame_lb & (pick_vf == frame_src);
+  assign consume_credit = consume_decided & ~suppress;
+  assign push_copy = push_decided & ~suppress;
+  assign count_drop = drop_decided & ~suppress;
+
   // Finish the frame and take the next
   assign frame_done = frame_valid & ~cq_full & ~mask_multi;
   assign frame_done_slot = frame_slot;
--- a/rtl/ulysses_mcr.sv
+++ b/rtl/ulysses_mcr.sv
@@ -124,6 +124,7 @@
   logic         copy_done;
   logic [3:0]   copy_done_slot;
   logic         init_done;
+  logic         loopback_suppress;
 
   // register access
   logic         gt_reg_access;
@@ -286,6 +287,7 @@
     .la_pop         (la_pop),
     .eligible       (eligible),
     .cq_full        (cq_full),
+    .loopback_suppress(loopback_suppress),
     .consume_credit (consume_credit),
     .push_copy      (push_copy),
     .count_drop     (count_drop),
@@ -416,7 +418,8 @@
     .drop_rd_req    (drop_rd_req),
     .drop_rd_vf     (drop_rd_vf),
     .drop_rd_valid  (drop_rd_valid),
-    .drop_rd_value  (drop_rd_value)
+    .drop_rd_value  (drop_rd_value),
+    .loopback_suppress(loopback_suppress)
   );
 
 endmodule
