--- a/rtl/tdu_regs.sv
+++ b/rtl/tdu_regs.sv
@@ -123,6 +123,8 @@
   logic        config_clk;
   logic        interp_clk;
   logic [2:0]  shift_value;
+  logic [3:0]  track_hold;
+  logic [3:0]  solve_load;
 
   logic [15:0] delay_word [16];
   logic [23:0] solved_word [9];
@@ -400,6 +402,7 @@
       pilot_set <= 2'd0;
       smooth_shift <= 3'd2;
       update_enable <= 1'b1;
+      track_hold <= '0;
       restart_request <= 1'b0;
       pilot_length <= 8'hFF;
       base_delay <= 15'h4000;
@@ -409,6 +412,7 @@
         pilot_set <= access_wdata[2:1];
         smooth_shift <= shift_value;
         update_enable <= access_wdata[6];
+        track_hold <= access_wdata[11:8];
       end
       if (control_write && access_wdata[7]) begin
         restart_request <= 1'b1;
@@ -424,16 +428,19 @@
     end
   end
 
+  // A held stream takes no part in the solve's update, so a write to its
+  // INTERP register in the update's cycle stands. The update sees the hold
+  // bits from before a CONTROL write in that same cycle.
+  assign solve_load = {4{set_load}} & ~track_hold;
+
   // send interpolator settings, the solve's update first
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ip_load <= '0;
-    end else if (set_load) begin
-      ip_load <= 4'hF;
-    end else if (interp_write) begin
-      ip_load <= 4'd1 << access_addr[1:0];
     end else begin
-      ip_load <= '0;
+      for (int r = 0; r < 4; r++) begin
+        ip_load[r] <= solve_load[r] | (interp_write & (access_addr[1:0] == 2'(r)));
+      end
     end
   end
 
@@ -450,7 +457,7 @@
       ip_phase <= '0;
     end else begin
       for (int r = 0; r < 4; r++) begin
-        if (set_load) begin
+        if (solve_load[r]) begin
           ip_offset[10*r +: 10] <= set_offset[10*r +: 10];
           ip_phase[5*r +: 5] <= set_phase[5*r +: 5];
         end else if (interp_write && access_addr[1:0] == 2'(r)) begin
@@ -482,7 +489,7 @@
   always_comb begin
     file_rdata = '0;
     if (access_addr == ADDR_CONTROL) begin
-      file_rdata[7:0] = {restart_request, update_enable, smooth_shift, pilot_set, run};
+      file_rdata[11:0] = {track_hold, restart_request, update_enable, smooth_shift, pilot_set, run};
     end else if (access_addr == ADDR_PILOT_LENGTH) begin
       file_rdata[7:0] = pilot_length;
     end else if (access_addr == ADDR_BASE_DELAY) begin
