diff -ruN a/rtl/cfg_xfer.v b/rtl/cfg_xfer.v
--- a/rtl/cfg_xfer.v
+++ b/rtl/cfg_xfer.v
@@ -2,7 +2,7 @@
   input ring_clk,
   input ring_rst_n,
   input core_rst_ring_n,
-  input [192:0] cfg_set,
+  input [193:0] cfg_set,
   input cfg_apply,
   output cfg_busy,
   input clk,
@@ -10,6 +10,7 @@
   input ring_rst_core_n,
   input take_ok,
   output reg core_track,
+  output reg core_edge_hold,
   output reg [15:0] core_k_pos,
   output reg [15:0] core_k_vel,
   output reg [79:0] core_bq_x,
@@ -32,7 +33,7 @@
   reg load_defaults_q;
   reg core_down_q;
   reg offer_q;
-  reg [192:0] holding_q;
+  reg [193:0] holding_q;
 
   always @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -105,12 +106,14 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_track <= 1'b0;
+      core_edge_hold <= 1'b0;
       core_k_pos <= DEFAULT_K_POS;
       core_k_vel <= DEFAULT_K_VEL;
       core_bq_x <= DEFAULT_BIQUAD;
       core_bq_y <= DEFAULT_BIQUAD;
     end else if (take) begin
       core_track <= holding_q[192];
+      core_edge_hold <= holding_q[193];
       core_k_pos <= holding_q[191:176];
       core_k_vel <= holding_q[175:160];
       core_bq_x <= holding_q[159:80];
diff -ruN a/rtl/chert_ct.v b/rtl/chert_ct.v
--- a/rtl/chert_ct.v
+++ b/rtl/chert_ct.v
@@ -143,11 +143,14 @@
   wire filter_busy;
 
   wire track;
+  wire edge_hold;
+  wire flag_x;
+  wire flag_y;
   wire [15:0] k_pos;
   wire [15:0] k_vel;
   wire [79:0] biquad_x;
   wire [79:0] biquad_y;
-  wire [192:0] cfg_set;
+  wire [193:0] cfg_set;
   wire cfg_apply;
   wire cfg_busy;
   wire acc_req;
@@ -491,6 +494,8 @@
     .measurement_x(measurement_x),
     .measurement_y(measurement_y),
     .edge_found(edge_found),
+    .flag_x(flag_x),
+    .flag_y(flag_y),
     .result_index(result_index),
     .result_score(result_score),
     .busy(fit_busy)
@@ -508,6 +513,8 @@
     .k_vel(k_vel),
     .bq_x(biquad_x),
     .bq_y(biquad_y),
+    .hold_x(edge_hold & flag_x),
+    .hold_y(edge_hold & flag_y),
     .pred_valid(prediction_valid),
     .pred_x(prediction_x),
     .pred_y(prediction_y),
@@ -552,6 +559,7 @@
     .ring_rst_core_n(ring_rst_core_n),
     .take_ok(~filter_busy & ~fit_done),
     .core_track(track),
+    .core_edge_hold(edge_hold),
     .core_k_pos(k_pos),
     .core_k_vel(k_vel),
     .core_bq_x(biquad_x),
diff -ruN a/rtl/filter_unit.v b/rtl/filter_unit.v
--- a/rtl/filter_unit.v
+++ b/rtl/filter_unit.v
@@ -9,6 +9,8 @@
   input [15:0] k_vel,
   input [79:0] bq_x,
   input [79:0] bq_y,
+  input hold_x,
+  input hold_y,
   output reg pred_valid,
   output [7:0] pred_x,
   output [7:0] pred_y,
@@ -99,25 +101,25 @@
     first_q <= 1'b0;
     if (step_q[3]) begin
       coefficient_q <= k_pos;
-      operand_q <= adder_q;
+      operand_q <= hold_x ? 16'd0 : adder_q;
       addend_q <= p_x_q;
       first_q <= 1'b1;
     end
     if (step_q[4]) begin
       coefficient_q <= k_vel;
-      operand_q <= adder_q;
+      operand_q <= hold_x ? 16'd0 : adder_q;
       addend_q <= v_x_q;
       first_q <= 1'b1;
     end
     if (step_q[5]) begin
       coefficient_q <= k_pos;
-      operand_q <= adder_q;
+      operand_q <= hold_y ? 16'd0 : adder_q;
       addend_q <= p_y_q;
       first_q <= 1'b1;
     end
     if (step_q[6]) begin
       coefficient_q <= k_vel;
-      operand_q <= adder_q;
+      operand_q <= hold_y ? 16'd0 : adder_q;
       addend_q <= v_y_q;
       first_q <= 1'b1;
     end
@@ -247,12 +249,12 @@
       tilt_x2_q <= 16'd0;
       tilt_y1_q <= 16'd0;
       tilt_y2_q <= 16'd0;
-    end else if (step_q[14]) begin
+    end else if (step_q[14] & !hold_x) begin
       tip_x2_q <= tip_x1_q;
       tip_x1_q <= meas_x;
       tip_y2_q <= tip_y1_q;
       tip_y1_q <= product_sum;
-    end else if (step_q[19]) begin
+    end else if (step_q[19] & !hold_y) begin
       tilt_x2_q <= tilt_x1_q;
       tilt_x1_q <= meas_y;
       tilt_y2_q <= tilt_y1_q;
diff -ruN a/rtl/ring_node.v b/rtl/ring_node.v
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -7,7 +7,7 @@
   output reg ring_out_valid,
   output reg ring_out_sop,
   output reg [7:0] ring_out_data,
-  output [192:0] cfg_set,
+  output [193:0] cfg_set,
   output cfg_apply,
   input cfg_busy,
   output acc_req,
@@ -151,6 +151,7 @@
 
   // ring registers
   reg track_q;
+  reg edge_hold_q;
   reg [15:0] k_pos_q;
   reg [15:0] k_vel_q;
   reg [15:0] x_b0_q;
@@ -169,6 +170,7 @@
   always @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       track_q <= 1'b0;
+      edge_hold_q <= 1'b0;
       k_pos_q <= 16'h2000;
       k_vel_q <= 16'h0800;
       x_b0_q <= 16'h4000;
@@ -183,7 +185,10 @@
       y_a2_q <= 16'h0000;
     end else if (for_node_status & ring_write) begin
       case (addr_q[3:0])
-        4'd0: track_q <= write_value[0];
+        4'd0: begin
+          track_q <= write_value[0];
+          edge_hold_q <= write_value[1];
+        end
         4'd1: k_pos_q <= write_value;
         4'd2: k_vel_q <= write_value;
         4'd3: x_b0_q <= write_value;
@@ -200,7 +205,7 @@
     end
   end
 
-  assign cfg_set = {track_q, k_pos_q, k_vel_q,
+  assign cfg_set = {edge_hold_q, track_q, k_pos_q, k_vel_q,
                     x_b0_q, x_b1_q, x_b2_q, x_a1_q, x_a2_q,
                     y_b0_q, y_b1_q, y_b2_q, y_a1_q, y_a2_q};
 
@@ -208,7 +213,7 @@
 
   always @(*) begin
     case (addr_q[3:0])
-      4'd0: read_value = {15'd0, track_q};
+      4'd0: read_value = {14'd0, edge_hold_q, track_q};
       4'd1: read_value = k_pos_q;
       4'd2: read_value = k_vel_q;
       4'd3: read_value = x_b0_q;
diff -ruN a/rtl/subpix_fit.v b/rtl/subpix_fit.v
--- a/rtl/subpix_fit.v
+++ b/rtl/subpix_fit.v
@@ -15,6 +15,8 @@
   output [15:0] measurement_x,
   output [15:0] measurement_y,
   output edge_found,
+  output flag_x,
+  output flag_y,
   output [7:0] result_index,
   output [19:0] result_score,
   output busy
@@ -171,6 +173,8 @@
   assign measurement_x = measurement_x_q;
   assign measurement_y = measurement_y_q;
   assign edge_found = edge_q;
+  assign flag_x = edge_x;
+  assign flag_y = edge_y;
   assign result_index = index_q;
   assign result_score = score_q;
   assign busy = (step_q != STEP_IDLE) | done_q;
