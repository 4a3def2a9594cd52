--- a/tb/tdu_tb.sv
+++ b/tb/tdu_tb.sv
@@ -1884,6 +1884,188 @@
     check_model(ADDR_BASE);
   endtask
 
+  // Register port after rst_n alone
+
+  // pulse placement and edge counts
+  localparam int PORT_PHASES = 8;
+  localparam real PORT_PULSE_NS = 16.8;
+  localparam real EDGE_GAP_NS = 0.5;
+  localparam int FIRST_TAKE_EDGE = 4;
+  localparam int PORT_WATCH_EDGES = 16;
+  localparam int PILOT_WORD = 2;
+  localparam int PILOT_VALUE = 32'h3222;
+
+  realtime clk_rise_at;
+  realtime clk_rise_before;
+  realtime reg_rise_at;
+  realtime reg_rise_before;
+
+  always @(posedge clk) begin
+    clk_rise_before = clk_rise_at;
+    clk_rise_at = $realtime;
+  end
+
+  always @(posedge reg_clk) begin
+    reg_rise_before = reg_rise_at;
+    reg_rise_at = $realtime;
+  end
+
+  // time from the latest rising edge before 'at', from two recorded rises
+  function automatic real edge_phase(realtime at, realtime last_rise, realtime before_rise);
+    real period;
+    real phase;
+    period = last_rise - before_rise;
+    phase = at - last_rise;
+    return phase - period * $floor(phase / period);
+  endfunction
+
+  // distance from 'at' to the nearest rising edge
+  function automatic real edge_gap(realtime at, realtime last_rise, realtime before_rise);
+    real phase;
+    phase = edge_phase(at, last_rise, before_rise);
+    return (phase < last_rise - before_rise - phase) ? phase : last_rise - before_rise - phase;
+  endfunction
+
+  // a BASE_DELAY value that neither the reset value nor the pilot word can be mistaken for
+  function automatic int distinct_base(int other);
+    int value;
+    do value = random_range(1, 32767);
+    while (value == BASE_RESET || value == PILOT_VALUE || value == other);
+    return value;
+  endfunction
+
+  // Pulse rst_n alone for 2 clk cycles inside one reg_clk cycle, then raise a
+  // request after edge 1 (edge n is the n-th reg_clk rise after rst_n rises).
+  // Variant 0 drops a read of BASE_DELAY before edge 3 and reads PILOT[2]
+  // from edge 4 on, variant 1 holds the read, variant 2 holds a write.
+  task automatic port_rejoin_case(input int phase, input int variant);
+    bit hold;
+    bit write;
+    string what;
+    string plan;
+    string request;
+    string hint;
+    int before_value;
+    int new_value;
+    real span;
+    real offset;
+    real clk_offset;
+    int tries;
+    int edge_number;
+    int acks;
+    bit ack_before;
+    bit first_up;
+    bit pilot_up;
+    bit answered;
+    hold = variant != 0;
+    write = variant == 2;
+    what = write ? "write of BASE_DELAY" : "read of BASE_DELAY";
+    plan = hold ? "held" : $sformatf("dropped, then a read of PILOT[%0d]", PILOT_WORD);
+
+    // give BASE_DELAY a value before the reset that the reset must replace
+    before_value = distinct_base(m_base);
+    reg_write(ADDR_BASE, before_value);
+    new_value = distinct_base(before_value);
+    cycles(random_range(4, 40));
+
+    // place the pulse in this phase's part of a reg_clk cycle, clear of every clk rise
+    take_port();
+    tries = 0;
+    do begin
+      @(posedge reg_clk);
+      span = (reg_rise_at - reg_rise_before) - PORT_PULSE_NS - 2 * EDGE_GAP_NS;
+      offset = EDGE_GAP_NS + span * (phase + random_range(0, 999) / 1000.0) / PORT_PHASES;
+      tries++;
+    end while ((edge_gap($realtime + offset, clk_rise_at, clk_rise_before) < EDGE_GAP_NS
+                || edge_gap($realtime + offset + PORT_PULSE_NS, clk_rise_at, clk_rise_before) < EDGE_GAP_NS)
+               && tries < 64);
+    if (tries >= 64) fail("bench: no place for the rst_n pulse clear of the clk edges");
+    clk_offset = edge_phase($realtime + offset, clk_rise_at, clk_rise_before);
+    $display("rst_port: phase %0d, rst_n low for %.1f ns from %.2f ns after a reg_clk edge (%.2f ns after a clk edge), %s %s",
+             phase, PORT_PULSE_NS, offset, clk_offset, what, plan);
+    #(offset);
+    rst_n = 1'b0;
+    model_core_reset();
+    #(PORT_PULSE_NS);
+    rst_n = 1'b1;
+    if (core_fall_edges != 0) fail($sformatf("bench: %0d reg_clk edges inside the rst_n pulse", core_fall_edges));
+
+    // raise, drop and answer the requests edge by edge
+    acks = 0;
+    ack_before = 0;
+    first_up = 0;
+    pilot_up = 0;
+    answered = 0;
+    request = what;
+    forever begin
+      @(negedge reg_clk);
+      edge_number = core_fall_edges;
+
+      // judge an acknowledge that rose at this edge
+      if (reg_ack && !ack_before) begin
+        acks++;
+        if (!reg_req)
+          fail($sformatf("reg_ack rises at edge %0d with no request up, reg_rdata %08h", edge_number, reg_rdata));
+        else if (write && !pilot_up)
+          $display("rst_port: reg_ack rises at edge %0d, %s", edge_number, request);
+        else
+          $display("rst_port: reg_ack rises at edge %0d with %08h, %s", edge_number, reg_rdata, request);
+        if (reg_req) begin
+          if (!pilot_up && !hold) begin
+            fail($sformatf("dropped %s acknowledged at edge %0d", what, edge_number));
+          end else if (pilot_up && reg_rdata != PILOT_VALUE) begin
+            hint = (reg_rdata == m_base || reg_rdata == before_value) ? ", a value of BASE_DELAY" : "";
+            fail($sformatf("%s acknowledged at edge %0d with %08h, expected %08h%s", request, edge_number, reg_rdata,
+                           PILOT_VALUE, hint));
+          end else if (!pilot_up && !write && reg_rdata != m_base) begin
+            fail($sformatf("%s held from edge 2 acknowledged at edge %0d with %08h, expected %08h", what,
+                           edge_number, reg_rdata, m_base));
+          end
+          if (edge_number < FIRST_TAKE_EDGE + 3)
+            fail($sformatf("%s acknowledged at edge %0d, before edge %0d, so it was taken before edge %0d", request,
+                           edge_number, FIRST_TAKE_EDGE + 3, FIRST_TAKE_EDGE));
+          else if (edge_number > RESET_ACK_LIMIT)
+            fail($sformatf("%s acknowledged at edge %0d, later than edge %0d", request, edge_number, RESET_ACK_LIMIT));
+          if (write && !pilot_up) model_write(ADDR_BASE, new_value);
+          reg_req = 1'b0;
+          answered = 1;
+        end
+      end
+      ack_before = reg_ack;
+
+      // raise the first request for edge 2, drop it before edge 3 or hold it
+      if (edge_number == 1 && !first_up) begin
+        reg_we = write;
+        reg_addr = ADDR_BASE;
+        reg_wdata = new_value;
+        reg_req = 1'b1;
+        first_up = 1;
+      end else if (edge_number == 2 && !hold && reg_req) begin
+        reg_req = 1'b0;
+      end else if (edge_number == FIRST_TAKE_EDGE - 1 && !hold && !pilot_up) begin
+        reg_we = 1'b0;
+        reg_addr = ADDR_PILOT + PILOT_WORD;
+        reg_wdata = '0;
+        reg_req = 1'b1;
+        pilot_up = 1;
+        request = $sformatf("read of PILOT[%0d]", PILOT_WORD);
+      end
+
+      if (answered && !reg_ack && edge_number >= PORT_WATCH_EDGES) break;
+      if (edge_number > REG_TIMEOUT) begin
+        fail($sformatf("no reg_ack for the %s by edge %0d", request, edge_number));
+        reg_req = 1'b0;
+        break;
+      end
+    end
+    reg_busy = 0;
+    if (acks != 1) fail($sformatf("%0d acknowledges after rst_n in phase %0d, expected 1", acks, phase));
+
+    // read both words back through the port
+    check_model(ADDR_BASE);
+    check_model(ADDR_PILOT + PILOT_WORD);
+  endtask
+
   // Smoothing to the exact measurement
 
   // every path at a whole lag with no noise, so every block measures the same
@@ -2129,6 +2311,17 @@
     cycles(RESET_OFFSET + 40);
   endtask
 
+  // rst_n alone in each phase, around a read dropped or held and a held write
+  task automatic run_rst_port();
+    watchdog_cycles = 40000;
+    start_run();
+    reg_write(ADDR_PILOT + PILOT_WORD, PILOT_VALUE);
+    check_model(ADDR_PILOT + PILOT_WORD);
+    for (int phase = 0; phase < PORT_PHASES; phase++)
+      for (int variant = 0; variant < 3; variant++) port_rejoin_case(phase, variant);
+    cycles(RESET_OFFSET + 40);
+  endtask
+
   // Lag numbering
 
   task automatic check_lag(input int delay);
@@ -3380,6 +3573,7 @@
       end
       "hold_sync": run_hold_sync();
       "hold_reset": run_hold_reset();
+      "rst_port": run_rst_port();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     cycles(20);
