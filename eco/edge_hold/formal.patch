diff -ruN a/tests/formal/filter_gate.sv b/tests/formal/filter_gate.sv
--- a/tests/formal/filter_gate.sv
+++ b/tests/formal/filter_gate.sv
@@ -8,7 +8,9 @@
   input [15:0] k_pos_next,
   input [15:0] k_vel_next,
   input [79:0] bq_x_next,
-  input [79:0] bq_y_next
+  input [79:0] bq_y_next,
+  input hold_x_next,
+  input hold_y_next
 );
 
   // the core clock, one edge every second step of the solver
@@ -30,6 +32,8 @@
   reg [15:0] k_vel;
   reg [79:0] bq_x;
   reg [79:0] bq_y;
+  reg hold_x;
+  reg hold_y;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -49,6 +53,8 @@
     k_vel <= k_vel_next;
     bq_x <= bq_x_next;
     bq_y <= bq_y_next;
+    hold_x <= hold_x_next;
+    hold_y <= hold_y_next;
   end
 
   wire pred_valid_design;
@@ -156,7 +162,7 @@
   // registers are ports here, added by expose in the script
   filter_unit u_design (
     .clk(filter_clk_design), .rst_n(rst_n), .start(start), .restart(restart), .meas_x(meas_x), .meas_y(meas_y),
-    .k_pos(k_pos), .k_vel(k_vel), .bq_x(bq_x), .bq_y(bq_y),
+    .k_pos(k_pos), .k_vel(k_vel), .bq_x(bq_x), .bq_y(bq_y), .hold_x(hold_x), .hold_y(hold_y),
     .pred_valid(pred_valid_design), .pred_x(pred_x_design), .pred_y(pred_y_design),
     .cmd_valid(cmd_valid_design), .cmd_x(cmd_x_design), .cmd_y(cmd_y_design), .busy(busy_design),
     .step_q(step_q_design), .axis_y_q(axis_y_q_design), .subtract_q(subtract_q_design), .p_x_q(p_x_q_design),
@@ -173,7 +179,7 @@
 
   filter_unit u_mutant (
     .clk(filter_clk_mutant), .rst_n(rst_n), .start(start), .restart(restart), .meas_x(meas_x), .meas_y(meas_y),
-    .k_pos(k_pos), .k_vel(k_vel), .bq_x(bq_x), .bq_y(bq_y),
+    .k_pos(k_pos), .k_vel(k_vel), .bq_x(bq_x), .bq_y(bq_y), .hold_x(hold_x), .hold_y(hold_y),
     .pred_valid(pred_valid_mutant), .pred_x(pred_x_mutant), .pred_y(pred_y_mutant),
     .cmd_valid(cmd_valid_mutant), .cmd_x(cmd_x_mutant), .cmd_y(cmd_y_mutant), .busy(busy_mutant),
     .step_q(step_q_mutant), .axis_y_q(axis_y_q_mutant), .subtract_q(subtract_q_mutant), .p_x_q(p_x_q_mutant),
