--- a/rtl/reset_sync_clocked.sv
+++ b/rtl/reset_sync_clocked.sv
@@ -0,0 +1,24 @@
+// Reset synchronizer whose assertion, like its release, is taken at clk edges
+
+module reset_sync_clocked (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic test_mode,
+  output logic sync_rst_n
+);
+
+  logic stage1;
+  logic stage2;
+
+  // The pin is sampled as data, so the output falls at the second edge that
+  // sees the pin low and rises at the second edge that sees it high: the
+  // release comes at the same edge as from reset_sync.
+  always_ff @(posedge clk) begin
+    stage1 <= rst_n;
+    stage2 <= stage1;
+  end
+
+  // the pin drives the reset directly under test
+  assign sync_rst_n = test_mode ? rst_n : stage2;
+
+endmodule
--- a/rtl/tdu.sv
+++ b/rtl/tdu.sv
@@ -30,6 +30,7 @@
 );
 
   logic                           sync_rst_n;
+  logic                           ctl_rst_n;
 
   logic [3:0]                     sample_valid;
   logic [47:0]                    sample_i;
@@ -127,7 +128,8 @@
   logic [19:0]                    set_phase;
   logic                           solve_done;
 
-  // synchronize the clk reset
+  // synchronize the clk reset for the sample path in and out, which it clears
+  // as soon as rst_n falls
   reset_sync u_reset_sync (
     .clk        (clk),
     .rst_n      (rst_n),
@@ -135,6 +137,16 @@
     .sync_rst_n (sync_rst_n)
   );
 
+  // The units that drive the memories' pins, and those whose registers reach
+  // those pins, take the reset's assertion at a clk edge too, so that no pin
+  // of either memory changes between clk edges when rst_n falls.
+  reset_sync_clocked u_ctl_reset_sync (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
+    .sync_rst_n (ctl_rst_n)
+  );
+
   // register samples in and out
   tdu_ingress u_ingress (
     .clk          (clk),
@@ -274,7 +286,7 @@
   // broadcast the pilot
   tdu_pilot u_pilot (
     .clk          (clk),
-    .rst_n        (sync_rst_n),
+    .rst_n        (ctl_rst_n),
     .scan_en      (scan_en),
     .pilot_strobe (pilot_strobe),
     .strobe_rise  (strobe_rise),
@@ -295,7 +307,7 @@
   // sequence blocks and send the drain token
   tdu_seq u_seq (
     .clk            (clk),
-    .rst_n          (sync_rst_n),
+    .rst_n          (ctl_rst_n),
     .scan_en        (scan_en),
     .strobe_rise    (strobe_rise),
     .run            (run),
@@ -312,7 +324,7 @@
   // collect, fit and solve
   tdu_collect u_collect (
     .clk              (clk),
-    .rst_n            (sync_rst_n),
+    .rst_n            (ctl_rst_n),
     .scan_en          (scan_en),
     .ring_valid       (ring1_valid),
     .ring_last        (ring1_last),
@@ -337,7 +349,7 @@
 
   tdu_peak u_peak (
     .clk              (clk),
-    .rst_n            (sync_rst_n),
+    .rst_n            (ctl_rst_n),
     .scan_en          (scan_en),
     .word_valid       (word_valid),
     .word_last        (word_last),
@@ -356,7 +368,7 @@
 
   tdu_solve u_solve (
     .clk             (clk),
-    .rst_n           (sync_rst_n),
+    .rst_n           (ctl_rst_n),
     .scan_en         (scan_en),
     .tau_matrix      (tau_matrix),
     .fit_done        (fit_done),
@@ -382,7 +394,7 @@
   // serve the register port and the interpolator settings
   tdu_regs u_regs (
     .clk             (clk),
-    .rst_n           (sync_rst_n),
+    .rst_n           (ctl_rst_n),
     .reg_clk         (reg_clk),
     .pin_rst_n       (rst_n),
     .pin_reg_rst_n   (reg_rst_n),
--- a/rtl/tdu_collect.sv
+++ b/rtl/tdu_collect.sv
@@ -146,10 +146,12 @@
     end
   end
 
+  // Hold the memory idle from the clk edge that asserts the reset, as in
+  // tdu_pilot
   sram_1p_256x48 u_memory (
     .clk     (clk),
-    .enable  (memory_enable),
-    .write   (ring_valid_q),
+    .enable  (memory_enable & rst_n),
+    .write   (ring_valid_q & rst_n),
     .addr    (memory_addr),
     .wr_data ({write_addr, ring_data_q}),
     .rd_data (memory_rdata)
--- a/rtl/tdu_pilot.sv
+++ b/rtl/tdu_pilot.sv
@@ -176,10 +176,13 @@
   assign sram_enable = broadcast_read | prefetch_read | access_grant;
   assign sram_write = access_grant & access_write;
 
+  // Hold the memory idle from the clk edge that asserts the reset. The
+  // registers it clears move the address and the other controls later in
+  // that cycle, through clear arcs that static timing does not check.
   sram_1p_256x16 u_memory (
     .clk     (clk),
-    .enable  (sram_enable),
-    .write   (sram_write),
+    .enable  (sram_enable & rst_n),
+    .write   (sram_write & rst_n),
     .addr    (sram_addr),
     .wr_data (access_wdata),
     .rd_data (sram_rdata)
--- a/rtl/tdu_regs.sv
+++ b/rtl/tdu_regs.sv
@@ -86,6 +86,9 @@
   logic        reg_port_rst_n;
   logic        clk_reset_capture;
   logic        clk_side_up;
+  logic        rejoin;
+  logic        clk_free;
+  logic        free_sync;
 
   logic        req_level;
   logic        dropped;
@@ -158,8 +161,40 @@
     .data_out (clk_side_up)
   );
 
-  // take a request on reg_clk
-  assign take = reg_req & ~reg_ack & ~req_level & ~ack_sync & clk_side_up;
+  // Close the port at once when rst_n falls, and open it again at the edge
+  // after the one that clears this half for that reset, so that no transfer
+  // is taken between the fall of rst_n and the release of this half.
+  always_ff @(posedge reg_clk or negedge pin_rst_n) begin
+    if (!pin_rst_n) begin
+      rejoin <= 1'b0;
+    end else if (!clk_side_up) begin
+      rejoin <= 1'b1;
+    end
+  end
+
+  // The clk half is free once it is out of reset and sees the request level
+  // low: every access that it started has then finished or been abandoned,
+  // and it can raise no acknowledge until the next request. rst_n clears the
+  // level at once, and it stays low until the clk half is released.
+  always_ff @(posedge clk or negedge pin_rst_n) begin
+    if (!pin_rst_n) begin
+      clk_free <= 1'b0;
+    end else begin
+      clk_free <= rst_n & ~req_sync;
+    end
+  end
+
+  sync_bit u_free_sync (
+    .clk      (reg_clk),
+    .rst_n    (1'b1),
+    .data_in  (clk_free),
+    .data_out (free_sync)
+  );
+
+  // Take a request on reg_clk while the clk half is free. Once the port has
+  // opened again, the free level read at an edge was sampled after the reset
+  // capture had seen rst_n low, so it is never a level from before the reset.
+  assign take = reg_req & ~reg_ack & ~req_level & ~ack_sync & clk_side_up & rejoin & free_sync;
   assign answer = req_level & ack_sync & reg_req & ~dropped & clk_side_up;
 
   // A reset of the clk half clears this half at a reg_clk edge, so reg_ack
