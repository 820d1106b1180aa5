# ----------------------------------------------------------------------
# rtl.patch    Revision A1: calibration shots take settle entry 31
# ----------------------------------------------------------------------

diff -Naur a/rtl/dcu_lag.sv b/rtl/dcu_lag.sv
--- a/rtl/dcu_lag.sv
+++ b/rtl/dcu_lag.sv
@@ -132,6 +132,7 @@
     logic signed [20:0] jump_register_y;
     logic [11:0]        jump_dwell;
     logic               jump_field_start;
+    logic               jump_calibration;
 
     dcu_clock_gate u_position_gate (
         .clk         (clk),
@@ -162,6 +163,7 @@
         jump_register_y  <= jump_y;
         jump_dwell       <= in_shot[51:40];
         jump_field_start <= in_field_start;
+        jump_calibration <= in_shot[53];
     end
 
     // ------------------------------------------------------------------
@@ -283,6 +285,7 @@
         .jump_valid    (stage_valid[1]),
         .jump_x        (jump_register_x),
         .jump_y        (jump_register_y),
+        .calibration   (jump_calibration),
         .update_valid  (stage_valid[4]),
         .lag_x         (lag[0]),
         .lag_y         (lag[1]),
diff -Naur a/rtl/dcu_settle.sv b/rtl/dcu_settle.sv
--- a/rtl/dcu_settle.sv
+++ b/rtl/dcu_settle.sv
@@ -15,6 +15,7 @@
     input  logic               jump_valid,
     input  logic signed [20:0] jump_x,
     input  logic signed [20:0] jump_y,
+    input  logic               calibration,
 
     input  logic               update_valid,
     input  logic signed [15:0] lag_x,
@@ -81,11 +82,19 @@
     logic        jump_clk;
     logic [20:0] length_x;
     logic [20:0] length_y;
+    logic [19:0] length_forced;
     logic [19:0] jump_length;
 
     assign length_x = jump_x[20] ? 21'(-jump_x) : jump_x;
     assign length_y = jump_y[20] ? 21'(-jump_y) : jump_y;
 
+    // A calibration shot sets length bits 19:16 and 0, and its X magnitude
+    // counts as over, so its metric passes every threshold below entry 31
+    // and it takes W[31]. The ORs sit on the registers' D inputs, where the
+    // metal-only change of the spare-cell base puts them, so that the two
+    // netlists match register by register.
+    assign length_forced = {{4{calibration}}, 15'd0, calibration};
+
     dcu_clock_gate u_jump_gate (
         .clk         (clk),
         .enable      (jump_valid),
@@ -95,7 +104,7 @@
 
     // A jump between two 20-bit positions is at most 2^20 - 1 long.
     always_ff @(posedge jump_clk) begin
-        jump_length <= (length_x > length_y) ? length_x[19:0] : length_y[19:0];
+        jump_length <= ((length_x > length_y) ? length_x[19:0] : length_y[19:0]) | length_forced;
     end
 
     // ------------------------------------------------------------------
@@ -142,10 +151,13 @@
         .gated_clk   (metric_clk)
     );
 
+    // The calibration flag is read here four edges after it was loaded
+    // with the jump. Shots enter at least four edges apart, so the next
+    // shot's flag is loaded at this same edge at the earliest.
     always_ff @(posedge metric_clk) begin
         metric_sum_x  <= metric_low[0];
         metric_sum_y  <= metric_low[1];
-        metric_over_x <= magnitude_over[0];
+        metric_over_x <= magnitude_over[0] | calibration;
         metric_over_y <= magnitude_over[1];
     end
 
