--- a/tb/tdu_tb.sv
+++ b/tb/tdu_tb.sv
@@ -222,6 +222,7 @@
   int  m_shift;
   int  m_update;
   bit  m_restart;
+  int  m_hold;
   int  m_length_field;
   int  m_base;
   int  m_interp [4];
@@ -251,6 +252,7 @@
   int  maybe_busy_until;
   bit  hold_solve;
   int  race_stream;
+  bit  hold_open [4];
   int  alternative_shift;
   int  alternative_update;
   int  alternative_base;
@@ -275,6 +277,7 @@
     m_shift = 2;
     m_update = 1;
     m_restart = 0;
+    m_hold = 0;
     m_length_field = LENGTH_RESET;
     m_base = BASE_RESET;
     foreach (m_interp[r]) m_interp[r] = INTERP_RESET;
@@ -386,6 +389,7 @@
     held_second.run(alternative_shift, alternative_base, m_restart);
     held_update = m_update;
     for (int r = 0; r < 4; r++) begin
+      if (m_hold[r]) continue;
       if (m_update)
         void'(queue_setting(r, held_first.setting[r] >> 5, held_first.setting[r] & 31, blk_last + 16 * LAGS,
                             NEVER, 1, blk_index));
@@ -405,10 +409,13 @@
     m_bank_latest = blk_bank;
     if (update) begin
       for (int r = 0; r < 4; r++) begin
-        m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
+        if (m_hold[r] && !hold_open[r]) continue;
+
+        // leave an open stream's setting to the read-back after the solve
+        if (!hold_open[r]) m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
         if (source != SOURCE_FILE)
           void'(queue_setting(r, m_solve.setting[r] >> 5, m_solve.setting[r] & 31, blk_last + 16 * LAGS,
-                              blk_last + PATH_LATENCY + SOLVE_REACH, r == race_stream, blk_index));
+                              blk_last + PATH_LATENCY + SOLVE_REACH, r == race_stream || hold_open[r], blk_index));
       end
     end
     if (source == SOURCE_FILE) cross_check_solve();
@@ -440,7 +447,8 @@
       return 1;
     end
     case (addr)
-      ADDR_CONTROL: value = m_run | (m_set << 1) | (m_shift << 3) | (m_update << 6) | (int'(m_restart) << 7);
+      ADDR_CONTROL: value = m_run | (m_set << 1) | (m_shift << 3) | (m_update << 6) | (int'(m_restart) << 7)
+                            | (m_hold << 8);
       ADDR_LENGTH: value = m_length_field;
       ADDR_BASE: value = m_base;
       ADDR_STATUS: begin
@@ -471,6 +479,7 @@
       m_shift = ((data >> 3) & 7) > 5 ? 5 : (data >> 3) & 7;
       m_update = (data >> 6) & 1;
       if ((data >> 7) & 1) m_restart = 1;
+      m_hold = (data >> 8) & 15;
     end else if (addr == ADDR_LENGTH) begin
       m_length_field = data & 8'hFF;
     end else if (addr == ADDR_BASE) begin
@@ -1743,7 +1752,7 @@
     if (addr == ADDR_CONTROL) begin
       shift = (data >> 3) & 7;
       if (shift > 5) shift = 5;
-      return (data & 32'h47) | (shift << 3) | (int'(m_restart) << 7);
+      return (data & 32'hF47) | (shift << 3) | (int'(m_restart) << 7);
     end
     if (addr == ADDR_LENGTH) return data & 32'hFF;
     if (addr == ADDR_BASE) return data & 32'h7FFF;
@@ -2450,7 +2459,7 @@
       end
       for (int r = 0; r < 4; r++) begin
         int word;
-        word = update ? interp_word(trial.setting[r] >> 5, trial.setting[r] & 31) : m_interp[r];
+        word = update && !m_hold[r] ? interp_word(trial.setting[r] >> 5, trial.setting[r] & 31) : m_interp[r];
         reg_read(ADDR_INTERP + r, value);
         if (value != word) fits = 0;
       end
@@ -2467,7 +2476,8 @@
     m_settings_valid = 1;
     m_bank_latest = blk_bank;
     if ((pick == 1 && old_update) || (pick == 2 && m_update))
-      for (int r = 0; r < 4; r++) m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
+      for (int r = 0; r < 4; r++)
+        if (!m_hold[r]) m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
     for (int r = 0; r < 4; r++) settle_tracking(r, m_interp[r]);
     check_results(0);
   endtask
@@ -2678,6 +2688,392 @@
     check_results(0);
   endtask
 
+  // Held streams
+
+  localparam int HOLD_SWEEP = 4;
+  localparam int BASE_STEP = 37;
+  localparam int HOLD_AFTER_FIRST = 17;
+
+  // sweep kinds
+  localparam int SWEEP_SET = 0;
+  localparam int SWEEP_CLEAR = 1;
+  localparam int SWEEP_WRITE = 2;
+  localparam int SWEEP_HELD_WRITE = 3;
+  localparam int SWEEP_UPDATE = 4;
+
+  int hold_update_lag;
+  int sweep_kind [$];
+  int sweep_offset [$];
+  bit sweep_late [$];
+
+  function automatic int hold_control(int hold);
+    return 1 | (1 << 1) | (1 << 6) | ((hold & 15) << 8);
+  endfunction
+
+  task automatic hold_readback();
+    $display("hold: CONTROL read-back of every hold pattern");
+    for (int pattern = 0; pattern < 16; pattern++) begin
+      reg_write(ADDR_CONTROL, hold_control(pattern) | ((pattern ^ 15) << 12) | 32'hA5A5_0000);
+      check_model(ADDR_CONTROL);
+    end
+  endtask
+
+  // noise-free pilot on inner lags, so that every block measures the same
+  task automatic steady_block(input int start);
+    inject_clear();
+    for (int r = 0; r < 4; r++)
+      for (int t = 0; t < 4; t++) begin
+        inject_delay[r][t] = 1 + (r + 2 * t) % (LAGS - 2);
+        inject_main_i[r][t] = 150 + 20 * t;
+        inject_main_q[r][t] = 90 - 20 * t + 10 * r;
+      end
+    inject_set = m_set;
+    inject_length = m_length_field + 1;
+    inject_start = start;
+    inject_on = 1;
+    strobe_times.push_back(start);
+    until_cycle(start + 1);
+    if (!blk_active) fail($sformatf("bench: the strobe in cycle %0d starts no block", start));
+  endtask
+
+  // Start a block so that a reg_clk falling edge, where the next request
+  // rises, comes 'offset' cycles from its update as last timed, and wait until
+  // just before that edge. clk runs four times as fast as reg_clk, so moving
+  // the strobe by one cycle moves the request against the update by one.
+  task automatic placed_block(input int offset, output int request);
+    int edge_cycle;
+    int start;
+    @(negedge reg_clk);
+    edge_cycle = cyc;
+    start = cyc + 40;
+    request = start + m_length_field + LAGS - 1 + hold_update_lag + offset;
+    start += ((edge_cycle - request) % 4 + 4) % 4;
+    request = start + m_length_field + LAGS - 1 + hold_update_lag + offset;
+    steady_block(start);
+    until_cycle(request - 2);
+  endtask
+
+  // cycle in which stream 0 showed the latest update, which every sweep is timed from
+  function automatic int update_shown();
+    int shown;
+    shown = shown_at[0][blk_index & 255];
+    if (shown < 0) begin
+      fail($sformatf("bench: stream 0 does not show the update of block %0d", blk_index));
+      return NEVER;
+    end
+    hold_update_lag = shown - blk_last;
+    return shown;
+  endfunction
+
+  function automatic void record_sweep(int kind, int offset, bit late);
+    sweep_kind.push_back(kind);
+    sweep_offset.push_back(offset);
+    sweep_late.push_back(late);
+  endfunction
+
+  // first request offset whose write comes after the update, or NEVER
+  function automatic int sweep_edge(int kind, string what);
+    int last_early;
+    int first_late;
+    last_early = -NEVER;
+    first_late = NEVER;
+    foreach (sweep_offset[i]) begin
+      if (sweep_kind[i] != kind) continue;
+      if (sweep_late[i] && sweep_offset[i] < first_late) first_late = sweep_offset[i];
+      if (!sweep_late[i] && sweep_offset[i] > last_early) last_early = sweep_offset[i];
+    end
+    if (first_late == NEVER || last_early == -NEVER) begin
+      fail($sformatf("%s: every write of the sweep has the same outcome", what));
+      return NEVER;
+    end
+    if (last_early > first_late) begin
+      fail($sformatf("%s: a write at request offset %0d acts as before the update, one at %0d as after it",
+                     what, last_early, first_late));
+      return NEVER;
+    end
+    if (first_late - last_early != 1) begin
+      fail($sformatf("bench: %s: no write between request offsets %0d and %0d", what, last_early, first_late));
+      return NEVER;
+    end
+    $display("%s: early up to request offset %0d, late from %0d", what, last_early, first_late);
+    return first_late;
+  endfunction
+
+  // CONTROL write that flips one stream's hold bit near an update
+  task automatic hold_flip_trial(input int stream, input int kind, input int offset, output int achieved);
+    int request;
+    int previous;
+    int solved;
+    int value;
+    int shown;
+    int sent;
+    int wanted;
+    bit updated;
+    achieved = NEVER;
+
+    // free stream 2 and set the starting bit, unless the trial before left them so
+    wanted = m_hold & ~(4 | (1 << stream));
+    if (kind == SWEEP_CLEAR) wanted |= 1 << stream;
+    if (wanted != m_hold) reg_write(ADDR_CONTROL, hold_control(wanted));
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    previous = m_interp[stream];
+    hold_open[stream] = 1;
+    placed_block(offset, request);
+    reg_write(ADDR_CONTROL, hold_control(m_hold ^ (1 << stream)));
+    sent = req_cycle;
+    wait_solve();
+    hold_open[stream] = 0;
+
+    // an update that changes nothing would hide the outcome
+    solved = interp_word(m_solve.setting[stream] >> 5, m_solve.setting[stream] & 31);
+    if (solved == previous) fail($sformatf("bench: the solve leaves stream %0d at %04h", stream, previous));
+    reg_read(ADDR_INTERP + stream, value);
+    if (value != solved && value != previous) begin
+      fail($sformatf("INTERP[%0d] reads %04h after a hold write near an update, neither %04h nor %04h",
+                     stream, value, previous, solved));
+      value = solved;
+    end
+    updated = value == solved;
+    m_interp[stream] = value;
+    settle_tracking(stream, value);
+    shown = update_shown();
+    if (shown != NEVER) begin
+      achieved = sent - shown;
+      record_sweep(kind, achieved, kind == SWEEP_SET ? updated : !updated);
+    end
+    $display("hold[%0d] %s by a request %0d cycles from the update shown: stream %0d %s", stream,
+             kind == SWEEP_SET ? "set" : "cleared", achieved, stream, updated ? "updated" : "kept");
+    for (int r = 0; r < 4; r++) check_model(ADDR_INTERP + r);
+    check_model(ADDR_CONTROL);
+  endtask
+
+  // INTERP[2] write near an update, with stream 2 free or held
+  task automatic interp_write_trial(input int kind, input int offset, input int word, output int achieved);
+    int request;
+    int solved;
+    int value;
+    int shown;
+    int sent;
+    int wanted;
+    achieved = NEVER;
+    wanted = kind == SWEEP_HELD_WRITE ? 4'b0100 : 0;
+    if (wanted != m_hold) reg_write(ADDR_CONTROL, hold_control(wanted));
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    if (kind == SWEEP_WRITE) race_stream = 2;
+    placed_block(offset, request);
+    if (kind == SWEEP_WRITE) begin
+      solved = m_interp[2];
+      void'(queue_setting(2, word & 1023, (word >> 10) & 31, cyc, NEVER, 1, -1));
+      void'(queue_setting(2, solved & 1023, (solved >> 10) & 31, cyc, NEVER, 1, blk_index));
+      transfer(1, ADDR_INTERP + 2, word, value);
+    end else begin
+      reg_write(ADDR_INTERP + 2, word);
+    end
+    sent = req_cycle;
+    wait_solve();
+    race_stream = -1;
+    reg_read(ADDR_INTERP + 2, value);
+    shown = update_shown();
+    if (shown != NEVER) achieved = sent - shown;
+    if (kind == SWEEP_HELD_WRITE) begin
+      if (value != word)
+        fail($sformatf("INTERP[2] reads %04h after a write of %04h to the held stream, %0d cycles from the update",
+                       value, word, achieved));
+    end else if (value != word && value != solved) begin
+      fail($sformatf("INTERP[2] reads %04h after a write of %04h against an update to %04h", value, word, solved));
+      value = solved;
+    end
+    m_interp[2] = value;
+    settle_tracking(2, value);
+    if (shown != NEVER) record_sweep(kind, achieved, value == word);
+    $display("INTERP[2] written %s by a request %0d cycles from the update shown: %s",
+             kind == SWEEP_HELD_WRITE ? "while held" : "while free", achieved,
+             value == word ? "the write stands" : "the update wins");
+    for (int r = 0; r < 4; r++) check_model(ADDR_INTERP + r);
+  endtask
+
+  // CONTROL.update cleared near the solve's first cycle: every stream is
+  // updated or none is
+  task automatic update_clear_trial(input int offset, output int achieved);
+    int request;
+    int previous [4];
+    int solved [4];
+    int value;
+    int shown;
+    int sent;
+    bit updated;
+    if (m_hold != 0 || !m_update) reg_write(ADDR_CONTROL, hold_control(0));
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    foreach (previous[r]) previous[r] = m_interp[r];
+    foreach (hold_open[r]) hold_open[r] = 1;
+    placed_block(offset, request);
+    reg_write(ADDR_CONTROL, hold_control(0) & ~(1 << 6));
+    sent = req_cycle;
+    wait_solve();
+    foreach (hold_open[r]) hold_open[r] = 0;
+    foreach (solved[r]) solved[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
+    reg_read(ADDR_INTERP, value);
+    updated = value == solved[0];
+    for (int r = 0; r < 4; r++) begin
+      int expected;
+      expected = updated ? solved[r] : previous[r];
+      if (r > 0) reg_read(ADDR_INTERP + r, value);
+      if (value != expected)
+        fail($sformatf("INTERP[%0d] reads %04h after CONTROL.update was cleared near a solve, expected %04h as stream 0 was %s",
+                       r, value, expected, updated ? "updated" : "kept"));
+      m_interp[r] = expected;
+      settle_tracking(r, expected);
+    end
+
+    // With no update, the output of the trial before stands in for its timing.
+    shown = updated ? update_shown() : blk_last + hold_update_lag;
+    achieved = shown == NEVER ? NEVER : sent - shown;
+    if (shown != NEVER) record_sweep(SWEEP_UPDATE, achieved, updated);
+    $display("CONTROL.update cleared by a request %0d cycles from the update: %s", achieved,
+             updated ? "the solve updates" : "no stream updated");
+    check_model(ADDR_CONTROL);
+  endtask
+
+  // Sweep every kind over the offsets around the update. Streams 1 and 3
+  // take turns, and no CONTROL write comes between a flip and the next
+  // update, which must then hold or free the flipped stream exactly. A trial
+  // whose request slips by a cycle, as reg_clk drifts against clk, is repeated.
+  task automatic hold_sweep(input int centre);
+    int trial;
+    trial = 0;
+    for (int offset = centre - HOLD_SWEEP; offset <= centre + HOLD_SWEEP; offset++) begin
+      for (int kind = SWEEP_SET; kind <= SWEEP_HELD_WRITE; kind++) begin
+        for (int pass = 0; pass < 2; pass++) begin
+          int stream;
+          stream = pass ? 3 : 1;
+          if (kind >= SWEEP_WRITE && pass) continue;
+          for (int attempt = 0; attempt < 3; attempt++) begin
+            int achieved;
+            if (kind >= SWEEP_WRITE)
+              interp_write_trial(kind, offset, interp_word(300 + 5 * trial, (5 * trial + 3) & 31), achieved);
+            else
+              hold_flip_trial(stream, kind, offset, achieved);
+            trial++;
+            if (achieved == offset) break;
+          end
+        end
+      end
+    end
+    for (int offset = centre - HOLD_AFTER_FIRST - HOLD_SWEEP; offset <= centre - HOLD_AFTER_FIRST + HOLD_SWEEP;
+         offset++) begin
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        int achieved;
+        update_clear_trial(offset, achieved);
+        if (achieved == offset) break;
+      end
+    end
+    reg_write(ADDR_CONTROL, hold_control(0));
+  endtask
+
+  task automatic hold_sweeps();
+    int write_show;
+    int set_edge;
+    int clear_edge;
+    int write_edge;
+    int update_edge;
+    bit own_cycle;
+    $display("hold: writes around the cycle of an update");
+    source = SOURCE_RANDOM;
+    random_limit = 2048;
+    reg_write(ADDR_CONTROL, hold_control(0));
+    reg_write(ADDR_LENGTH, 63);
+
+    // time an INTERP write and an update on stream 0
+    reg_write(ADDR_INTERP, interp_word((m_interp[0] & 1023) - 3, ((m_interp[0] >> 10) + 7) & 31));
+    cycles(60);
+    write_show = shown_at[0][write_id] - req_cycle;
+    if (shown_at[0][write_id] < 0) fail("bench: an INTERP write to stream 0 leaves its outputs unchanged");
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    hold_update_lag = 0;
+    steady_block(cyc + 40);
+    wait_solve();
+    check_results(0);
+    void'(update_shown());
+    $display("an INTERP write shows %0d cycles after its request, an update %0d cycles after the last sample",
+             write_show, hold_update_lag);
+
+    // A write whose request leads the update's output by write_show cycles
+    // is performed in about the cycle of the update.
+    hold_sweep(-write_show);
+
+    // A CONTROL and an INTERP write with the same request timing are taken
+    // to be performed in the same cycle. The INTERP write made in the
+    // update's cycle is the last one lost, and a CONTROL write made there
+    // must be the first to miss the update.
+    set_edge = sweep_edge(SWEEP_SET, "hold set near an update");
+    clear_edge = sweep_edge(SWEEP_CLEAR, "hold cleared near an update");
+    write_edge = sweep_edge(SWEEP_WRITE, "INTERP[2] written near an update");
+    if (set_edge != NEVER && clear_edge != NEVER && set_edge != clear_edge)
+      fail($sformatf("hold set misses the update from request offset %0d, hold cleared from %0d", set_edge,
+                     clear_edge));
+    if (set_edge != NEVER && write_edge != NEVER && set_edge != write_edge - 1)
+      fail($sformatf("a CONTROL write misses the update from request offset %0d, expected %0d, the offset of the last INTERP write that the update overrides",
+                     set_edge, write_edge - 1));
+    // The solve reads CONTROL.update in its first cycle, and hold in its update.
+    update_edge = sweep_edge(SWEEP_UPDATE, "CONTROL.update cleared near a solve");
+    if (set_edge != NEVER && update_edge != NEVER && set_edge - update_edge != HOLD_AFTER_FIRST)
+      fail($sformatf("hold is read %0d cycles after CONTROL.update, expected %0d", set_edge - update_edge,
+                     HOLD_AFTER_FIRST));
+    own_cycle = 0;
+    foreach (sweep_offset[i]) own_cycle |= sweep_kind[i] == SWEEP_HELD_WRITE && sweep_offset[i] == write_edge - 1;
+    if (write_edge != NEVER && !own_cycle)
+      fail("bench: no INTERP write to the held stream falls in the cycle of its update");
+    inject_clear();
+  endtask
+
+  // each reset with streams held
+  task automatic hold_resets();
+    int start;
+    $display("hold: reg_rst_n alone during a block, streams 0 and 3 held");
+    reg_write(ADDR_CONTROL, hold_control(4'b1001));
+    reg_write(ADDR_INTERP, interp_word(420, 12));
+    reg_write(ADDR_INTERP + 3, interp_word(610, 25));
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    check_model(ADDR_CONTROL);
+    steady_block(cyc + 40);
+    pulse_reset(0, 1, 0, 2 * reg_period);
+    cycles(10);
+    check_model(ADDR_CONTROL);
+    wait_solve();
+    check_results(0);
+
+    $display("hold: rst_n alone, streams 1 and 2 held");
+    reg_write(ADDR_CONTROL, hold_control(4'b0110));
+    check_model(ADDR_CONTROL);
+    pulse_reset(1, 0, 2 * 2.0 * clk_half, 0);
+    cycles(10);
+    check_reset_state();
+    strobe_in(40, start);
+    wait_solve();
+    check_results(0);
+
+    $display("hold: rst_n and reg_rst_n, every stream held");
+    reg_write(ADDR_CONTROL, 1 | (2 << 3) | (1 << 6) | (4'b1111 << 8));
+    reg_write(ADDR_INTERP + 1, interp_word(700, 3));
+    check_model(ADDR_CONTROL);
+    pulse_reset(1, 1, 3 * 2.0 * clk_half, 3 * reg_period);
+    cycles(10);
+    check_reset_state();
+    strobe_in(40, start);
+    wait_solve();
+    check_results(0);
+    cycles(RESET_OFFSET + 40);
+  endtask
+
+  task automatic run_hold();
+    watchdog_cycles = 200000;
+    start_run();
+    play_case("hold", 0);
+    hold_readback();
+    hold_sweeps();
+    hold_resets();
+  endtask
+
   task automatic run_selected();
     case (test_name)
       "workload": run_workload();
@@ -2690,6 +3086,7 @@
       "gaps": run_gaps();
       "steps": run_steps();
       "limits": run_limits();
+      "hold": run_hold();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     cycles(20);
@@ -2742,6 +3139,7 @@
     strobe_prev = 0;
     hold_solve = 0;
     race_stream = -1;
+    foreach (hold_open[r]) hold_open[r] = 0;
     window_on = 0;
     window_cycles = 0;
     latency_found = -1;
