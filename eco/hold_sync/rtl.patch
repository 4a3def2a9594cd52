--- a/rtl/tdu.sv
+++ b/rtl/tdu.sv
@@ -72,6 +72,8 @@
   logic [7:0]                     pilot_length;
   logic [2:0]                     smooth_shift;
   logic                           update_enable;
+  logic [3:0]                     track_hold;
+  logic [3:0]                     update_hold;
   logic                           restart_request;
   logic                           restart_taken;
   logic [14:0]                    base_delay;
@@ -361,6 +363,7 @@
     .smooth_shift    (smooth_shift),
     .base_delay      (base_delay),
     .update_enable   (update_enable),
+    .track_hold      (track_hold),
     .restart_request (restart_request),
     .restart_taken   (restart_taken),
     .common          (common),
@@ -370,6 +373,7 @@
     .rx_smooth       (rx_smooth),
     .tx_smooth       (tx_smooth),
     .set_load        (set_load),
+    .update_hold     (update_hold),
     .set_offset      (set_offset),
     .set_phase       (set_phase),
     .solve_done      (solve_done)
@@ -395,6 +399,7 @@
     .pilot_length    (pilot_length),
     .smooth_shift    (smooth_shift),
     .update_enable   (update_enable),
+    .track_hold      (track_hold),
     .restart_request (restart_request),
     .base_delay      (base_delay),
     .restart_taken   (restart_taken),
@@ -422,6 +427,7 @@
     .corr_done       (corr_done),
     .corr_rdata      (corr_rdata),
     .set_load        (set_load),
+    .update_hold     (update_hold),
     .set_offset      (set_offset),
     .set_phase       (set_phase),
     .ip_load         (ip_load),
--- a/rtl/tdu_regs.sv
+++ b/rtl/tdu_regs.sv
@@ -26,6 +26,7 @@
   output logic [7:0]   pilot_length,
   output logic [2:0]   smooth_shift,
   output logic         update_enable,
+  output logic [3:0]   track_hold,
   output logic         restart_request,
   output logic [14:0]  base_delay,
   input  logic         restart_taken,
@@ -57,6 +58,7 @@
   input  logic [47:0]  corr_rdata,
 
   input  logic         set_load,
+  input  logic [3:0]   update_hold,
   input  logic [39:0]  set_offset,
   input  logic [19:0]  set_phase,
   output logic [3:0]   ip_load,
@@ -123,7 +125,6 @@
   logic        config_clk;
   logic        interp_clk;
   logic [2:0]  shift_value;
-  logic [3:0]  track_hold;
   logic [3:0]  solve_load;
 
   logic [15:0] delay_word [16];
@@ -429,9 +430,10 @@
   end
 
   // A held stream takes no part in the solve's update, so a write to its
-  // INTERP register in the update's cycle stands. The update sees the hold
-  // bits from before a CONTROL write in that same cycle.
-  assign solve_load = {4{set_load}} & ~track_hold;
+  // INTERP register in the update's cycle stands. The update uses the hold
+  // bits that the solve took in its first cycle, so a CONTROL write acts on
+  // one solve only.
+  assign solve_load = {4{set_load}} & ~update_hold;
 
   // send interpolator settings, the solve's update first
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/tdu_solve.sv
+++ b/rtl/tdu_solve.sv
@@ -16,6 +16,7 @@
   input  logic [2:0]   smooth_shift,
   input  logic [14:0]  base_delay,
   input  logic         update_enable,
+  input  logic [3:0]   track_hold,
   input  logic         restart_request,
   output logic         restart_taken,
 
@@ -27,6 +28,7 @@
   output logic [95:0]  tx_smooth,
 
   output logic         set_load,
+  output logic [3:0]   update_hold,
   output logic [39:0]  set_offset,
   output logic [19:0]  set_phase,
   output logic         solve_done
@@ -87,12 +89,16 @@
   logic [14:0]                          setting;
 
   // Run the step counter from fit_done
+  //
+  // The solve takes the update enable and the streams' hold bits in its
+  // first cycle, so that its update acts on the values of that cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy          <= 1'b0;
       step          <= '0;
       loaded        <= 1'b0;
       update        <= 1'b0;
+      update_hold   <= '0;
       restart_taken <= 1'b0;
       set_load      <= 1'b0;
       solve_done    <= 1'b0;
@@ -105,6 +111,7 @@
         step   <= '0;
         loaded <= 1'b1;
         update <= update_enable;
+        update_hold <= track_hold;
       end else if (busy) begin
         step <= step + 5'd1;
         if (step == LAST_STEP) begin
