--- a/rtl/rx_buffer.sv
+++ b/rtl/rx_buffer.sv
@@ -5,6 +5,7 @@
 (
   input  logic                                    clk,
   input  logic                                    rst_n,
+  input  logic                                    scan_en,
 
   input  logic                                    sample_valid,
   input  logic signed [SAMPLE_BITS-1:0]           sample_i,
@@ -28,6 +29,7 @@
   localparam logic [OFFSET_BITS-1:0] OFFSET_RESET = OFFSET_BITS'(512);
 
   logic                   load_in;
+  logic                   setting_in_clk;
   logic [OFFSET_BITS-1:0] offset_in;
   logic [PHASE_BITS-1:0]  phase_in;
 
@@ -38,6 +40,11 @@
   logic                   step_up;
   logic                   step_down;
   logic [PHASE_BITS-1:0]  phase_used;
+  logic [OFFSET_BITS-1:0] offset_used_next;
+  logic                   step_up_next;
+  logic                   step_down_next;
+  logic [PHASE_BITS-1:0]  phase_used_next;
+  logic                   setting_clk;
   logic                   written_all;
 
   logic [OFFSET_BITS:0]   index_new;
@@ -62,6 +69,12 @@
   logic [2:0]                 read_fresh_new;
   logic [2:0]                 read_fresh_old;
   logic [2:0][PHASE_BITS-1:0] read_phase;
+  logic [2:0]                 read_up_next;
+  logic [2:0]                 read_down_next;
+  logic [2:0]                 read_fresh_new_next;
+  logic [2:0]                 read_fresh_old_next;
+  logic [2:0][PHASE_BITS-1:0] read_phase_next;
+  logic                       read_control_clk;
 
   logic [WORD_BITS-1:0]   word_new;
   logic [WORD_BITS-1:0]   word_old;
@@ -77,7 +90,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // clock the pin setting only when it changes or in reset
+  // The setting has no reset of its own, and the gate opens in reset so that a netlist
+  // simulation from unknown values loads it from the pins.
+  clock_gate u_setting_in_gate (
+    .clk         (clk),
+    .enable      (!rst_n || {ip_offset, ip_phase} != {offset_in, phase_in}),
+    .test_enable (scan_en),
+    .gated_clk   (setting_in_clk)
+  );
+
+  always_ff @(posedge setting_in_clk) begin
     offset_in <= ip_offset;
     phase_in  <= ip_phase;
   end
@@ -96,7 +119,34 @@
   assign offset_goal = load_in ? offset_clamped : offset_target;
 
   // step the offset in use toward the target
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign step_up_next   = offset_goal > offset_used;
+  assign step_down_next = offset_goal < offset_used;
+
+  always_comb begin
+    offset_used_next = offset_used;
+    phase_used_next  = phase_used;
+    if (offset_goal > offset_used) begin
+      offset_used_next = offset_used + 1'b1;
+    end else if (offset_goal < offset_used) begin
+      offset_used_next = offset_used - 1'b1;
+    end
+    if (load_in) begin
+      phase_used_next = phase_in;
+    end
+  end
+
+  // clock the setting only when it changes or in reset
+  // The gates open in reset as well, because a reset that is low from power-up
+  // has no falling edge, and the models then apply it only at a clock edge.
+  clock_gate u_setting_gate (
+    .clk         (clk),
+    .enable      (!rst_n || {offset_goal, offset_used_next, step_up_next, step_down_next, phase_used_next}
+                  != {offset_target, offset_used, step_up, step_down, phase_used}),
+    .test_enable (scan_en),
+    .gated_clk   (setting_clk)
+  );
+
+  always_ff @(posedge setting_clk or negedge rst_n) begin
     if (!rst_n) begin
       offset_target <= OFFSET_RESET;
       offset_used   <= OFFSET_RESET;
@@ -105,16 +155,10 @@
       phase_used    <= '0;
     end else begin
       offset_target <= offset_goal;
-      step_up       <= offset_goal > offset_used;
-      step_down     <= offset_goal < offset_used;
-      if (offset_goal > offset_used) begin
-        offset_used <= offset_used + 1'b1;
-      end else if (offset_goal < offset_used) begin
-        offset_used <= offset_used - 1'b1;
-      end
-      if (load_in) begin
-        phase_used <= phase_in;
-      end
+      offset_used   <= offset_used_next;
+      step_up       <= step_up_next;
+      step_down     <= step_down_next;
+      phase_used    <= phase_used_next;
     end
   end
 
@@ -175,21 +219,43 @@
   end
 
   // carry the read control along with the data
+  // The odd flag changes in nearly every cycle, so it stays on the free clock.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      read_odd <= '0;
+    end else begin
+      read_odd <= {read_odd[1:0], index_new[0]};
+    end
+  end
+
+  assign read_up_next        = {read_up[1:0], step_up};
+  assign read_down_next      = {read_down[1:0], step_down};
+  assign read_fresh_new_next = {read_fresh_new[1:0], fresh_new};
+  assign read_fresh_old_next = {read_fresh_old[1:0], fresh_old};
+  assign read_phase_next     = {read_phase[1:0], phase_used};
+
+  // clock the rest only when it changes or in reset
+  clock_gate u_read_control_gate (
+    .clk         (clk),
+    .enable      (!rst_n || {read_up_next, read_down_next, read_fresh_new_next, read_fresh_old_next, read_phase_next}
+                  != {read_up, read_down, read_fresh_new, read_fresh_old, read_phase}),
+    .test_enable (scan_en),
+    .gated_clk   (read_control_clk)
+  );
+
+  always_ff @(posedge read_control_clk or negedge rst_n) begin
+    if (!rst_n) begin
       read_up        <= '0;
       read_down      <= '0;
-      read_odd       <= '0;
       read_fresh_new <= '0;
       read_fresh_old <= '0;
       read_phase     <= '0;
     end else begin
-      read_up        <= {read_up[1:0], step_up};
-      read_down      <= {read_down[1:0], step_down};
-      read_odd       <= {read_odd[1:0], index_new[0]};
-      read_fresh_new <= {read_fresh_new[1:0], fresh_new};
-      read_fresh_old <= {read_fresh_old[1:0], fresh_old};
-      read_phase     <= {read_phase[1:0], phase_used};
+      read_up        <= read_up_next;
+      read_down      <= read_down_next;
+      read_fresh_new <= read_fresh_new_next;
+      read_fresh_old <= read_fresh_old_next;
+      read_phase     <= read_phase_next;
     end
   end
 
--- a/rtl/rx_corr.sv
+++ b/rtl/rx_corr.sv
@@ -24,22 +24,40 @@
 
   logic [LAGS-1:0]                   valid_line;
   logic [LAGS-1:0][TRANSMITTERS-1:0] chip_line;
+  logic [LAGS-1:0]                   valid_line_next;
+  logic [LAGS-1:0][TRANSMITTERS-1:0] chip_line_next;
+  logic                              line_clk;
 
   logic [SAMPLE_BITS-1:0]            limited_i;
   logic [SAMPLE_BITS-1:0]            limited_q;
 
   // Register the broadcast at the pins and shift it along the lags
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_comb begin
+    valid_line_next[0] = pl_valid;
+    chip_line_next[0] = pl_chip;
+    for (int lag = 1; lag < LAGS; lag++) begin
+      valid_line_next[lag] = valid_line[lag - 1];
+      chip_line_next[lag] = chip_line[lag - 1];
+    end
+  end
+
+  // Clock the broadcast only when it changes or in reset
+  // The gates open in reset as well, because a reset that is low from power-up
+  // has no falling edge, and the models then apply it only at a clock edge.
+  clock_gate u_line_gate (
+    .clk         (clk),
+    .enable      (!rst_n || {valid_line_next, chip_line_next} != {valid_line, chip_line}),
+    .test_enable (scan_en),
+    .gated_clk   (line_clk)
+  );
+
+  always_ff @(posedge line_clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_line <= '0;
       chip_line <= '0;
     end else begin
-      valid_line[0] <= pl_valid;
-      chip_line[0] <= pl_chip;
-      for (int lag = 1; lag < LAGS; lag++) begin
-        valid_line[lag] <= valid_line[lag - 1];
-        chip_line[lag] <= chip_line[lag - 1];
-      end
+      valid_line <= valid_line_next;
+      chip_line <= chip_line_next;
     end
   end
 
@@ -50,6 +68,8 @@
   for (genvar tx = 0; tx < TRANSMITTERS; tx++) begin : g_tx
 
     logic [LAGS-1:0]        start_line;
+    logic [LAGS-1:0]        start_line_next;
+    logic                   start_clk;
     logic [SAMPLE_BITS-1:0] group_i;
     logic [SAMPLE_BITS-1:0] group_q;
     logic [ACC_BITS-1:0]    extended_i;
@@ -63,13 +83,23 @@
       group_q <= limited_q;
     end
 
-    // Copy the start mark the same way, since it selects every accumulator bit
+    // Copy the start mark the same way, since it selects every accumulator bit.
+    // Each copy compares its own bits for its own gate, so that the copies stay apart.
+    assign start_line_next = {start_line[LAGS-2:0], pl_start};
+
+    clock_gate u_start_gate (
+      .clk         (clk),
+      .enable      (!rst_n || start_line_next != start_line),
+      .test_enable (scan_en),
+      .gated_clk   (start_clk)
+    );
+
     (* keep *)
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge start_clk or negedge rst_n) begin
       if (!rst_n) begin
         start_line <= '0;
       end else begin
-        start_line <= {start_line[LAGS-2:0], pl_start};
+        start_line <= start_line_next;
       end
     end
 
--- a/rtl/rx_interp.sv
+++ b/rtl/rx_interp.sv
@@ -5,6 +5,7 @@
 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
 
   input  logic [3:0]                    tap_valid,
   input  logic [3:0][SAMPLE_BITS-1:0]   tap_i,
@@ -31,6 +32,7 @@
 
   logic signed [COEFF_BITS-1:0]     table_coeff [4];
   logic signed [COEFF_BITS-1:0]     coeff [4];
+  logic                             coeff_clk;
   logic                             phase_zero;
 
   logic signed [LOW_PART_BITS-1:0]  low_i [4];
@@ -58,8 +60,18 @@
     .coeff3 (table_coeff[3])
   );
 
-  // register them with the taps
-  always_ff @(posedge clk) begin
+  // register them with the taps, clocked only when they change or in reset
+  // The coefficients have no reset of their own, and the gate opens in reset so that a
+  // netlist simulation from unknown values loads them from the table.
+  clock_gate u_coeff_gate (
+    .clk         (clk),
+    .enable      (!rst_n || {table_coeff[0], table_coeff[1], table_coeff[2], table_coeff[3]}
+                  != {coeff[0], coeff[1], coeff[2], coeff[3]}),
+    .test_enable (scan_en),
+    .gated_clk   (coeff_clk)
+  );
+
+  always_ff @(posedge coeff_clk) begin
     for (int tap = 0; tap < 4; tap++) begin
       coeff[tap] <= table_coeff[tap];
     end
--- a/rtl/rx_ring.sv
+++ b/rtl/rx_ring.sv
@@ -26,6 +26,10 @@
   logic [1:0]                 tx_index;
   logic                       reading;
   logic                       final_word;
+  logic                       busy_next;
+  logic [LAGS-1:0]            lag_select_next;
+  logic [1:0]                 tx_index_next;
+  logic                       drain_clk;
 
   logic                       read_clk;
   logic [3:0][RING_BITS-1:0]  lag_word;
@@ -33,6 +37,9 @@
   logic                       own_last;
   logic [1:0]                 own_tx;
 
+  logic [RING_BITS-1:0]       out_data_next;
+  logic                       out_data_clk;
+
   // Register the upstream word at the pins
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -50,7 +57,32 @@
   assign reading = in_last | busy;
   assign final_word = (tx_index == 2'd3) && lag_select[LAGS-1];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Form the next drain state
+  always_comb begin
+    busy_next = busy;
+    lag_select_next = lag_select;
+    tx_index_next = tx_index;
+    if (reading) begin
+      busy_next = !final_word;
+      lag_select_next = {lag_select[LAGS-2:0], lag_select[LAGS-1]};
+      if (lag_select[LAGS-1]) begin
+        tx_index_next = tx_index + 2'd1;
+      end
+    end
+  end
+
+  // Clock the drain state only when it changes or in reset
+  // The gates open in reset as well, because a reset that is low from power-up
+  // has no falling edge, and the models then apply it only at a clock edge.
+  clock_gate u_drain_gate (
+    .clk         (clk),
+    .enable      (!rst_n || {busy_next, lag_select_next, tx_index_next, reading, reading & final_word, tx_index}
+                  != {busy, lag_select, tx_index, own_valid, own_last, own_tx}),
+    .test_enable (scan_en),
+    .gated_clk   (drain_clk)
+  );
+
+  always_ff @(posedge drain_clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b0;
       lag_select <= LAGS'(1);
@@ -59,13 +91,9 @@
       own_last <= 1'b0;
       own_tx <= '0;
     end else begin
-      if (reading) begin
-        busy <= !final_word;
-        lag_select <= {lag_select[LAGS-2:0], lag_select[LAGS-1]};
-        if (lag_select[LAGS-1]) begin
-          tx_index <= tx_index + 2'd1;
-        end
-      end
+      busy <= busy_next;
+      lag_select <= lag_select_next;
+      tx_index <= tx_index_next;
       own_valid <= reading;
       own_last <= reading & final_word;
       own_tx <= tx_index;
@@ -109,11 +137,27 @@
     if (!rst_n) begin
       ring_out_valid <= 1'b0;
       ring_out_last <= 1'b0;
-      ring_out_data <= '0;
     end else begin
       ring_out_valid <= own_valid | in_valid;
       ring_out_last <= own_last;
-      ring_out_data <= own_valid ? lag_word[own_tx] : in_data;
+    end
+  end
+
+  assign out_data_next = own_valid ? lag_word[own_tx] : in_data;
+
+  // Clock the outgoing data only when it changes or in reset
+  clock_gate u_out_data_gate (
+    .clk         (clk),
+    .enable      (!rst_n || out_data_next != ring_out_data),
+    .test_enable (scan_en),
+    .gated_clk   (out_data_clk)
+  );
+
+  always_ff @(posedge out_data_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ring_out_data <= '0;
+    end else begin
+      ring_out_data <= out_data_next;
     end
   end
 
--- a/rtl/tdu_rx.sv
+++ b/rtl/tdu_rx.sv
@@ -71,6 +71,7 @@
   rx_buffer u_buffer (
     .clk          (clk),
     .rst_n        (sync_rst_n),
+    .scan_en      (scan_en),
     .sample_valid (sample_valid),
     .sample_i     (sample_i),
     .sample_q     (sample_q),
@@ -87,6 +88,7 @@
   rx_interp u_interp (
     .clk       (clk),
     .rst_n     (sync_rst_n),
+    .scan_en   (scan_en),
     .tap_valid (tap_valid),
     .tap_i     (tap_i),
     .tap_q     (tap_q),
