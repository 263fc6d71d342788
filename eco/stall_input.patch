diff --git a/rtl/gce_stall_ctrl.sv b/rtl/gce_stall_ctrl.sv
index 96cd9f5..4c6945d 100644
--- a/rtl/gce_stall_ctrl.sv
+++ b/rtl/gce_stall_ctrl.sv
@@ -5,6 +5,7 @@ module gce_stall_ctrl (
 
   input  logic backpressure,
   input  logic missing_brick,
+  input  logic brick_in_transit,
 
   output logic stall_reg,
   output logic hold_reg,
@@ -38,6 +39,6 @@ module gce_stall_ctrl (
   end
 
   assign count_stall_output = backpressure;
-  assign count_stall_input  = missing_brick;
+  assign count_stall_input  = missing_brick && brick_in_transit;
 
 endmodule
diff --git a/rtl/gce_stream_in.sv b/rtl/gce_stream_in.sv
index eca271a..93d7cb9 100644
--- a/rtl/gce_stream_in.sv
+++ b/rtl/gce_stream_in.sv
@@ -13,7 +13,9 @@ module gce_stream_in (
   output logic [127:0] beat_data,
   output logic [2:0]   beat_user,
   output logic         beat_last,
-  input  logic         beat_pop
+  input  logic         beat_pop,
+
+  output logic         brick_in_transit
 );
 
   localparam int DEPTH = 4;
@@ -74,6 +76,15 @@ module gce_stream_in (
   end
   // verilator lint_on SYNCASYNCNET
 
+  // Brick in transit at the port, from its first beat to the beat with tlast
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      brick_in_transit <= 1'b0;
+    end else if (push) begin
+      brick_in_transit <= !s_axis_tlast;
+    end
+  end
+
   assign beat_valid = count != '0;
   assign {beat_last, beat_user, beat_data} = entry[read_pointer];
 
diff --git a/rtl/gce_top.sv b/rtl/gce_top.sv
index 731d74b..2b2f189 100644
--- a/rtl/gce_top.sv
+++ b/rtl/gce_top.sv
@@ -140,6 +140,8 @@ module gce_top
   logic [1:0]       pot_release;
   logic [1:0][1:0]  half_level;
 
+  logic             brick_in_transit;
+
   gce_stream_in u_stream_in (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -152,7 +154,8 @@ module gce_top
     .beat_data     (in_beat_data),
     .beat_user     (in_beat_user),
     .beat_last     (in_beat_last),
-    .beat_pop      (in_beat_pop)
+    .beat_pop      (in_beat_pop),
+    .brick_in_transit (brick_in_transit)
   );
 
   gce_charge_writer u_charge_writer (
@@ -191,6 +194,7 @@ module gce_top
     .rst_n              (core_rst_n),
     .backpressure       (backpressure),
     .missing_brick      (missing_brick),
+    .brick_in_transit   (brick_in_transit),
     .stall_reg          (stall_reg),
     .hold_reg           (hold_reg),
     .stall_stage1       (stall_stage1),
