--- a/tb/tdu_tb.sv
+++ b/tb/tdu_tb.sv
@@ -122,21 +122,30 @@
   // Clocks
 
   int cyc;
+  bit clk_stop;
+  bit reg_clk_stop;
 
   // Lower both clocks after time 0, so that a clock that starts at 1 falls
-  // only once the bench has set its own state.
+  // only once the bench has set its own state. A stop holds a clock low, and
+  // reg_period may change during a run.
   initial begin
     #(0.1);
     clk = 1'b0;
     #(0.15);
-    forever #(clk_half) clk = ~clk;
+    forever begin
+      #(clk_half);
+      if (clk || !clk_stop) clk = ~clk;
+    end
   end
 
   initial begin
     #(0.1);
     reg_clk = 1'b0;
     #(reg_phase - 0.1);
-    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
+    forever begin
+      #(reg_period / 2.0);
+      if (reg_clk || !reg_clk_stop) reg_clk = ~reg_clk;
+    end
   end
 
   always @(posedge clk) cyc <= cyc + 1;
@@ -1884,6 +1893,560 @@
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
+    $display("rejoin: phase %0d, rst_n low for %.1f ns from %.2f ns after a reg_clk edge (%.2f ns after a clk edge), %s %s",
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
+          $display("rejoin: reg_ack rises at edge %0d, %s", edge_number, request);
+        else
+          $display("rejoin: reg_ack rises at edge %0d with %08h, %s", edge_number, reg_rdata, request);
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
+  // Register port beyond the rated clocks
+
+  // clock settings and watch lengths
+  localparam real FAST_REG_NS [2] = '{2.5, 1.0};
+  localparam int FAST_PHASES = 8;
+  localparam int FAST_LEAD = 6;
+  localparam real FAST_GAP_NS = 0.2;
+  localparam int FAST_WATCH_EDGES = 64;
+  localparam int STOP_POINTS = 12;
+  localparam int STOP_EDGES = 8;
+  localparam int STOP_WATCH_EDGES = 4;
+
+  // move reg_clk to a new period at a falling edge
+  task automatic set_reg_period(input real period);
+    @(negedge reg_clk);
+    reg_period = period;
+    repeat (4) @(posedge reg_clk);
+    $display("reg_clk at %.3f ns, clk at %.3f ns", reg_period, clk_period);
+  endtask
+
+  // distance from 'at' to the nearest reg_clk edge, rising or falling
+  function automatic real reg_edge_gap(realtime at);
+    real half;
+    real phase;
+    half = (reg_rise_at - reg_rise_before) / 2.0;
+    phase = edge_phase(at, reg_rise_at, reg_rise_before);
+    phase = phase - half * $floor(phase / half);
+    return (phase < half - phase) ? phase : half - phase;
+  endfunction
+
+  function automatic string request_name(bit write, int addr);
+    string kind;
+    kind = "read";
+    if (write) kind = "write";
+    if (addr == ADDR_BASE) return {kind, " of BASE_DELAY"};
+    return $sformatf("%s of PILOT[%0d]", kind, addr - ADDR_PILOT);
+  endfunction
+
+  // name a wrong read value that belongs to another access
+  function automatic string value_hint(int value, int other_base);
+    if (value == PILOT_VALUE) return $sformatf(", the value of PILOT[%0d]", PILOT_WORD);
+    if (value == other_base) return ", an earlier value of BASE_DELAY";
+    return "";
+  endfunction
+
+  function automatic void raise_request(bit write, int addr, int data);
+    reg_we = write;
+    reg_addr = addr[9:0];
+    reg_wdata = data;
+    reg_req = 1'b1;
+  endfunction
+
+  // Pulse rst_n for its minimum length with reg_clk far faster than clk, the
+  // fall in one eighth of a clk cycle. Variant 0 raises a read of BASE_DELAY
+  // at the first reg_clk falling edge after the pulse, variant 1 holds a read
+  // of PILOT[2] across it, variant 2 a write of BASE_DELAY. Variant 3 holds
+  // the read of PILOT[2] with reg_clk stopped from before the pulse until the
+  // clk half is out of reset.
+  task automatic fast_rst_case(input int phase, input int variant);
+    bit across;
+    bit write;
+    bit reg_clk_held;
+    int addr;
+    string what;
+    string plan;
+    int before_value;
+    int new_value;
+    int expected;
+    real pulse;
+    real offset;
+    int tries;
+    bit pulse_done;
+    bit raised;
+    bit answered;
+    bit ack_before;
+    int acks;
+    int edges;
+    int after_answer;
+    int release_cycle_at;
+    across = variant != 0;
+    write = variant == 2;
+    reg_clk_held = variant == 3;
+    addr = variant == 1 || variant == 3 ? ADDR_PILOT + PILOT_WORD : ADDR_BASE;
+    what = request_name(write, addr);
+    plan = "raised after it";
+    if (across) plan = "held across it";
+    if (reg_clk_held) plan = "held across it, reg_clk stopped";
+    pulse = 2.0 * clk_period;
+
+    // give BASE_DELAY a value that the reset must replace, and let the port settle
+    before_value = distinct_base(m_base);
+    reg_write(ADDR_BASE, before_value);
+    new_value = distinct_base(before_value);
+    take_port();
+    cycles(random_range(4, 12));
+
+    // raise a held request up to FAST_LEAD reg_clk cycles ahead of the pulse
+    raised = 0;
+    if (across) begin
+      @(negedge reg_clk);
+      raise_request(write, addr, new_value);
+      raised = 1;
+      repeat (random_range(reg_clk_held, FAST_LEAD - 1)) @(negedge reg_clk);
+      reg_clk_stop = reg_clk_held;
+    end
+
+    // keep both ends of the pulse clear of the reg_clk edges
+    @(posedge clk);
+    tries = 0;
+    do begin
+      offset = EDGE_GAP_NS + (clk_period - 2 * EDGE_GAP_NS) * (phase + random_range(0, 999) / 1000.0) / FAST_PHASES;
+      tries++;
+    end while ((edge_gap($realtime + offset, reg_rise_at, reg_rise_before) < FAST_GAP_NS
+                || edge_gap($realtime + offset + pulse, reg_rise_at, reg_rise_before) < FAST_GAP_NS) && tries < 64);
+    if (tries >= 64) fail("bench: no place for the rst_n pulse clear of the reg_clk edges");
+    $display("fast reg_clk: phase %0d, rst_n low for %.2f ns from %.2f ns after a clk edge, %s %s", phase, pulse,
+             offset, what, plan);
+
+    if (reg_ack) fail($sformatf("bench: the %s was acknowledged before rst_n", what));
+    pulse_done = 0;
+    answered = 0;
+    ack_before = reg_ack;
+    acks = 0;
+    edges = 0;
+    after_answer = 0;
+    release_cycle_at = 0;
+    fork
+      begin
+        #(offset);
+        rst_n = 1'b0;
+        model_core_reset();
+        #(pulse);
+        rst_n = 1'b1;
+        release_cycle_at = cyc;
+        if (reg_clk_held) begin
+          repeat (random_range(3, 8)) @(posedge clk);
+          reg_clk_stop = 0;
+        end
+        pulse_done = 1;
+      end
+      begin
+        forever begin
+          @(negedge reg_clk);
+          edges++;
+
+          // An acknowledge before the release ends a transfer finished before
+          // the reset, which then undoes its write.
+          if (reg_ack && !ack_before && reg_req) begin
+            acks++;
+            expected = addr == ADDR_BASE ? m_base : PILOT_VALUE;
+            if (!write && reg_rdata != expected)
+              fail($sformatf("%s acknowledged with %08h, expected %08h%s", what, reg_rdata, expected,
+                             value_hint(reg_rdata, before_value)));
+            if (write && pulse_done) model_write(ADDR_BASE, new_value);
+            if (pulse_done)
+              $display("fast reg_clk: reg_ack rises %0d clk cycles after the release%s", cyc - release_cycle_at,
+                       write ? "" : $sformatf(", reg_rdata %08h", reg_rdata));
+            else
+              $display("fast reg_clk: reg_ack rises before the release%s",
+                       write ? "" : $sformatf(", reg_rdata %08h", reg_rdata));
+            reg_req = 1'b0;
+            answered = 1;
+          end
+          ack_before = reg_ack;
+
+          // raise the read that follows the pulse
+          if (pulse_done && !raised) begin
+            raise_request(0, addr, 0);
+            raised = 1;
+          end
+
+          if (answered && !reg_ack) after_answer++;
+          if (after_answer >= FAST_WATCH_EDGES) break;
+          if (edges > REG_TIMEOUT) begin
+            fail($sformatf("no reg_ack for the %s around rst_n in phase %0d after %0d reg_clk cycles", what, phase, edges));
+            reg_req = 1'b0;
+            break;
+          end
+        end
+      end
+    join
+    reg_busy = 0;
+    if (acks != 1) fail($sformatf("%0d acknowledges for the %s around rst_n in phase %0d, expected 1", acks, what, phase));
+
+    // read both words back through the port
+    check_model(ADDR_BASE);
+    check_model(ADDR_PILOT + PILOT_WORD);
+  endtask
+
+  // rst_n at every phase of clk with reg_clk far faster, then the rated clocks again
+  task automatic fast_reg_clk_cases();
+    real rated;
+    rated = reg_period;
+    foreach (FAST_REG_NS[i]) begin
+      set_reg_period(FAST_REG_NS[i]);
+      for (int phase = 0; phase < FAST_PHASES; phase++)
+        for (int variant = 0; variant < 4; variant++) fast_rst_case(phase, variant);
+    end
+    set_reg_period(rated);
+    check_model(ADDR_BASE);
+    check_model(ADDR_PILOT + PILOT_WORD);
+  endtask
+
+  // Watch a raised request while clk is stopped, run clk again after
+  // 'stopped_edges' reg_clk falling edges, and judge every acknowledge. For a
+  // write, 'expected' is the value written. reg_ack may already be high for
+  // this request, because it can rise before clk stops.
+  task automatic finish_stopped(input bit write, input int addr, input int expected, input bit ack_while_stopped,
+                                input int stopped_edges, input int other_base);
+    string what;
+    string state;
+    int edges;
+    int acks;
+    int after_answer;
+    bit answered;
+    bit ack_before;
+    what = request_name(write, addr);
+    edges = 0;
+    acks = 0;
+    after_answer = 0;
+    answered = 0;
+    ack_before = 0;
+    forever begin
+      @(negedge reg_clk);
+      edges++;
+      if (reg_ack && !ack_before && reg_req) begin
+        acks++;
+        if (clk_stop && !ack_while_stopped)
+          fail($sformatf("%s acknowledged while clk is stopped, reg_rdata %08h%s", what, reg_rdata,
+                         value_hint(reg_rdata, other_base)));
+        else if (!write && reg_rdata != expected)
+          fail($sformatf("%s acknowledged with %08h, expected %08h%s", what, reg_rdata, expected,
+                         value_hint(reg_rdata, other_base)));
+        if (write) model_write(addr, expected);
+        state = "runs";
+        if (clk_stop) state = "is stopped";
+        $display("stopped clk: reg_ack rises %0d reg_clk cycles on, while clk %s%s", edges, state,
+                 write ? "" : $sformatf(", reg_rdata %08h", reg_rdata));
+        reg_req = 1'b0;
+        answered = 1;
+      end
+      ack_before = reg_ack;
+
+      if (clk_stop && edges >= stopped_edges) clk_stop = 0;
+      if (answered && !reg_ack) after_answer++;
+      if (after_answer >= STOP_WATCH_EDGES && !clk_stop) break;
+      if (edges > REG_TIMEOUT) begin
+        fail($sformatf("no reg_ack for the %s after %0d reg_clk cycles", what, edges));
+        reg_req = 1'b0;
+        clk_stop = 0;
+        break;
+      end
+    end
+    reg_busy = 0;
+    if (acks != 1) fail($sformatf("%0d acknowledges for the %s, expected 1", acks, what));
+  endtask
+
+  // Stop clk 'stop_at' clk edges after the reg_clk edge that takes a request.
+  // Variant 0 reads PILOT[2], variant 1 reads BASE_DELAY, variant 2 writes it.
+  task automatic stopped_wait_case(input int stop_at, input int variant);
+    bit write;
+    int addr;
+    int before_value;
+    int expected;
+    write = variant == 2;
+    addr = variant == 0 ? ADDR_PILOT + PILOT_WORD : ADDR_BASE;
+    before_value = distinct_base(m_base);
+    reg_write(ADDR_BASE, before_value);
+    expected = variant == 0 ? PILOT_VALUE : variant == 1 ? before_value : distinct_base(before_value);
+    take_port();
+    @(negedge reg_clk);
+    raise_request(write, addr, expected);
+    @(posedge reg_clk);
+    repeat (stop_at) @(posedge clk);
+    clk_stop = 1;
+    $display("stopped clk: %s, clk stops %0d clk edges after the request is taken", request_name(write, addr), stop_at);
+    finish_stopped(write, addr, expected, 1, STOP_EDGES, before_value);
+    check_model(ADDR_BASE);
+  endtask
+
+  // Stop clk 'stop_at' clk edges after the reg_clk falling edge that sees the
+  // acknowledge of a read of PILOT[2], and raise a read of BASE_DELAY as soon
+  // as reg_ack falls.
+  task automatic stopped_between_case(input int stop_at);
+    int before_value;
+    int edges;
+    before_value = distinct_base(m_base);
+    reg_write(ADDR_BASE, before_value);
+    take_port();
+    @(negedge reg_clk);
+    raise_request(0, ADDR_PILOT + PILOT_WORD, 0);
+    edges = 0;
+    do begin
+      @(negedge reg_clk);
+      edges++;
+    end while (!reg_ack && edges < REG_TIMEOUT);
+    if (!reg_ack) fail($sformatf("no reg_ack for the read of PILOT[%0d]", PILOT_WORD));
+    else if (reg_rdata != PILOT_VALUE)
+      fail($sformatf("read of PILOT[%0d] acknowledged with %08h, expected %08h", PILOT_WORD, reg_rdata, PILOT_VALUE));
+    reg_req = 1'b0;
+    repeat (stop_at) @(posedge clk);
+    clk_stop = 1;
+    $display("stopped clk: clk stops %0d clk edges after the acknowledge of PILOT[%0d], then a read of BASE_DELAY",
+             stop_at, PILOT_WORD);
+
+    // raise the next read in the cycle after reg_ack falls
+    edges = 0;
+    do begin
+      @(negedge reg_clk);
+      edges++;
+    end while (reg_ack && edges < 64);
+    raise_request(0, ADDR_BASE, 0);
+    finish_stopped(0, ADDR_BASE, before_value, 0, STOP_EDGES, before_value);
+  endtask
+
+  // Stop clk 'stop_at' clk edges after the reg_clk edge that takes a read of
+  // PILOT[2], and pulse reg_rst_n for its minimum length. The read is dropped
+  // at the first reg_clk falling edge inside the pulse and a read of
+  // BASE_DELAY is raised at the next one. clk runs again STOP_EDGES reg_clk
+  // cycles after the raise.
+  task automatic stopped_reset_case(input int stop_at);
+    int before_value;
+    real pulse;
+    bit pulse_done;
+    before_value = distinct_base(m_base);
+    reg_write(ADDR_BASE, before_value);
+    pulse = 2.0 * reg_period;
+    take_port();
+    @(negedge reg_clk);
+    raise_request(0, ADDR_PILOT + PILOT_WORD, 0);
+    @(posedge reg_clk);
+    repeat (stop_at) @(posedge clk);
+    clk_stop = 1;
+
+    // assert reg_rst_n once clk is low, clear of the reg_clk edges
+    if (clk) @(negedge clk);
+    #(0.5);
+    if (reg_edge_gap($realtime) < 0.5) #(1.0);
+    if (reg_ack) fail($sformatf("bench: the read of PILOT[%0d] was acknowledged before reg_rst_n", PILOT_WORD));
+    $display("stopped clk: clk stops %0d clk edges after a read of PILOT[%0d] is taken, reg_rst_n low for %.1f ns",
+             stop_at, PILOT_WORD, pulse);
+    pulse_done = 0;
+    fork
+      begin
+        reg_rst_n = 1'b0;
+        #(pulse);
+        reg_rst_n = 1'b1;
+        pulse_done = 1;
+      end
+      begin
+        @(negedge reg_clk);
+        reg_req = 1'b0;
+        @(negedge reg_clk);
+        if (pulse_done) fail("bench: reg_rst_n ended before the read of BASE_DELAY");
+        raise_request(0, ADDR_BASE, 0);
+      end
+    join
+    finish_stopped(0, ADDR_BASE, before_value, 0, STOP_EDGES, before_value);
+    check_model(ADDR_PILOT + PILOT_WORD);
+  endtask
+
+  // transfers and reg_rst_n with clk stopped, then clk as before
+  task automatic stopped_clk_cases();
+    reg_write(ADDR_PILOT + PILOT_WORD, PILOT_VALUE);
+    for (int stop_at = 0; stop_at < STOP_POINTS; stop_at++)
+      for (int variant = 0; variant < 3; variant++) stopped_wait_case(stop_at, variant);
+    for (int stop_at = 0; stop_at < 4; stop_at++) stopped_between_case(stop_at);
+    for (int stop_at = 0; stop_at < STOP_POINTS; stop_at++) stopped_reset_case(stop_at);
+    check_model(ADDR_BASE);
+    check_model(ADDR_PILOT + PILOT_WORD);
+  endtask
+
   // Smoothing to the exact measurement
 
   // every path at a whole lag with no noise, so every block measures the same
@@ -2096,6 +2659,8 @@
     kinds = '{RESET_CORE};
     reset_sweep(kinds, 0, 0);
     bypass_cases();
+    rejoin_sweep();
+    fast_reg_clk_cases();
   endtask
 
   task automatic run_rst_reg();
@@ -2117,6 +2682,7 @@
         check_results(1);
       end
     end
+    stopped_clk_cases();
   endtask
 
   task automatic run_rst_min();
@@ -2129,6 +2695,15 @@
     cycles(RESET_OFFSET + 40);
   endtask
 
+  // rst_n alone in each phase, around a read dropped or held and a held write
+  task automatic rejoin_sweep();
+    reg_write(ADDR_PILOT + PILOT_WORD, PILOT_VALUE);
+    check_model(ADDR_PILOT + PILOT_WORD);
+    for (int phase = 0; phase < PORT_PHASES; phase++)
+      for (int variant = 0; variant < 3; variant++) port_rejoin_case(phase, variant);
+    cycles(RESET_OFFSET + 40);
+  endtask
+
   // Lag numbering
 
   task automatic check_lag(input int delay);
@@ -3407,6 +3982,8 @@
     held_update = 0;
     sweep_pilot_words = 0;
     core_fall_edges = NEVER;
+    clk_stop = 0;
+    reg_clk_stop = 0;
     first_error = "";
     cyc = 0;
     judging = 0;
