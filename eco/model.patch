--- a/model/mcr_model.sv
+++ b/model/mcr_model.sv
@@ -286,6 +286,7 @@
   logic [7:0]   gt_index;
   logic [31:0]  gt_data [4];
   logic [63:0]  drop_snapshot;
+  logic         loopback_suppress;
   logic         req;
   logic [2:0]   req_kind;
   logic [7:0]   req_index;
@@ -827,7 +828,9 @@
           look_pop = look_count > 0;
         end else begin
           pick_vf = 7'(found);
-          if (queue_credit[found] != 8'd0 && ring_credit[found] != 10'd0) begin
+          // A suppressed copy to the frame's own source VF is neither a copy nor a drop
+          if (loopback_suppress && loop_lb && pick_vf == loop_src) begin
+          end else if (queue_credit[found] != 8'd0 && ring_credit[found] != 10'd0) begin
             consume_credit = 1'b1;
             push_copy = 1'b1;
           end else begin
@@ -1177,6 +1180,7 @@
         gt_data[k] <= '0;
       end
       drop_snapshot <= '0;
+      loopback_suppress <= 1'b0;
       req <= 1'b0;
     end else begin
       core_ready = !core_rst && init_done;
@@ -1210,6 +1214,8 @@
           bresp_q <= RESP_OKAY;
           if (w_strb != 4'hF) begin
             bresp_q <= RESP_SLVERR;
+          end else if (address == 12'h008) begin
+            loopback_suppress <= w_data[0];
           end else if (address == 12'h010) begin
             gt_index <= w_data[7:0];
           end else if (address == 12'h014) begin
@@ -1283,7 +1289,7 @@
           end else if (address == 12'h004) begin
             rdata_q <= {8'd0, 8'd32, 8'd16, 8'(NUM_VF)};
           end else if (address == 12'h008) begin
-            rdata_q <= '0;
+            rdata_q <= {31'd0, loopback_suppress};
           end else if (address == 12'h00C) begin
             rdata_q <= {31'd0, core_ready};
           end else if (address == 12'h010) begin
