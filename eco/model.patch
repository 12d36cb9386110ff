--- a/model/mcr_model.sv
+++ b/model/mcr_model.sv
@@ -190,6 +190,7 @@
   logic [6:0]        loop_src;
   logic              loop_lb;
   logic              loop_no_copy;
+  logic              loop_source_cleared;
 
   // Expansion
   expand_entry_t expand_queue [EQ_DEPTH];
@@ -286,6 +287,7 @@
   logic [7:0]   gt_index;
   logic [31:0]  gt_data [4];
   logic [63:0]  drop_snapshot;
+  logic         loopback_suppress;
   logic         req;
   logic [2:0]   req_kind;
   logic [7:0]   req_index;
@@ -464,6 +466,8 @@
     int           la_count_next;
     logic         look_pop;
     logic [127:0] vf_mask;
+    logic         clear_source;
+    logic [NUM_VF-1:0] load_mask;
 
     logic         consume_credit;
     logic         push_copy;
@@ -852,8 +856,15 @@
         end
       end
       if (look_pop) begin
+        // Clear the source VF of a loopback frame as it enters the loop
+        clear_source = loopback_suppress && lookahead[0].lb && int'(lookahead[0].src) < NUM_VF;
+        load_mask = lookahead[0].bitmap[NUM_VF-1:0];
+        if (clear_source) begin
+          load_mask[lookahead[0].src] = 1'b0;
+        end
         loop_valid <= 1'b1;
-        loop_mask <= lookahead[0].bitmap[NUM_VF-1:0];
+        loop_mask <= load_mask;
+        loop_source_cleared <= clear_source && lookahead[0].bitmap[lookahead[0].src];
         loop_slot <= lookahead[0].slot;
         loop_src <= lookahead[0].src;
         loop_lb <= lookahead[0].lb;
@@ -1172,6 +1183,7 @@
         gt_data[k] <= '0;
       end
       drop_snapshot <= '0;
+      loopback_suppress <= 1'b0;
       req <= 1'b0;
     end else begin
       core_ready = !core_rst && init_done;
@@ -1205,6 +1217,8 @@
           bresp_q <= RESP_OKAY;
           if (w_strb != 4'hF) begin
             bresp_q <= RESP_SLVERR;
+          end else if (address == 12'h008) begin
+            loopback_suppress <= w_data[0];
           end else if (address == 12'h010) begin
             gt_index <= w_data[7:0];
           end else if (address == 12'h014) begin
@@ -1278,7 +1292,7 @@
           end else if (address == 12'h004) begin
             rdata_q <= {8'd0, 8'd32, 8'd16, 8'(NUM_VF)};
           end else if (address == 12'h008) begin
-            rdata_q <= '0;
+            rdata_q <= {31'd0, loopback_suppress};
           end else if (address == 12'h00C) begin
             rdata_q <= {31'd0, core_ready};
           end else if (address == 12'h010) begin
