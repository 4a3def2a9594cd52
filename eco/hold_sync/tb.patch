--- a/tb/tdu_tb.sv
+++ b/tb/tdu_tb.sv
@@ -253,6 +253,8 @@
   bit  hold_solve;
   int  race_stream;
   bit  hold_open [4];
+  bit  defer_solve;
+  int  held_hold;
   int  alternative_shift;
   int  alternative_update;
   int  alternative_base;
@@ -378,7 +380,7 @@
     blk_active = 0;
     solve_due = blk_last + PATH_LATENCY + SOLVE_LIMIT + 8;
     if (hold_solve) hold_alternatives();
-    else commit_solve(m_shift, m_update, m_base);
+    else if (!defer_solve) commit_solve(m_shift, m_update, m_base, m_hold);
   endfunction
 
   // a control write will meet this solve: either setting may be sent
@@ -388,6 +390,7 @@
     held_first.run(m_shift, m_base, m_restart);
     held_second.run(alternative_shift, alternative_base, m_restart);
     held_update = m_update;
+    held_hold = m_hold;
     for (int r = 0; r < 4; r++) begin
       if (m_hold[r]) continue;
       if (m_update)
@@ -399,8 +402,9 @@
     end
   endfunction
 
-  // results of the solve, published when it ends
-  function automatic void commit_solve(int shift, int update, int base);
+  // Results of the solve, published when it ends. The solve takes hold in its
+  // first cycle with shift, update and base, and its update masks by that value.
+  function automatic void commit_solve(int shift, int update, int base, int hold);
     m_solve.run(shift, base, m_restart);
     m_restart = 0;
     m_has_solve = 1;
@@ -409,7 +413,7 @@
     m_bank_latest = blk_bank;
     if (update) begin
       for (int r = 0; r < 4; r++) begin
-        if (m_hold[r] && !hold_open[r]) continue;
+        if (hold[r] && !hold_open[r]) continue;
 
         // leave an open stream's setting to the read-back after the solve
         if (!hold_open[r]) m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
@@ -2450,8 +2454,10 @@
       int update;
       int base;
       bit fits;
+      int hold;
       trial = choice == 1 ? first : second;
       update = choice == 1 ? old_update : m_update;
+      hold = choice == 1 ? held_hold : m_hold;
       fits = 1;
       for (int i = 0; i < 9; i++) begin
         reg_read(ADDR_COMMON_SMOOTH + i, value);
@@ -2459,7 +2465,7 @@
       end
       for (int r = 0; r < 4; r++) begin
         int word;
-        word = update && !m_hold[r] ? interp_word(trial.setting[r] >> 5, trial.setting[r] & 31) : m_interp[r];
+        word = update && !hold[r] ? interp_word(trial.setting[r] >> 5, trial.setting[r] & 31) : m_interp[r];
         reg_read(ADDR_INTERP + r, value);
         if (value != word) fits = 0;
       end
@@ -2477,7 +2483,8 @@
     m_bank_latest = blk_bank;
     if ((pick == 1 && old_update) || (pick == 2 && m_update))
       for (int r = 0; r < 4; r++)
-        if (!m_hold[r]) m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
+        if (!(pick == 1 ? held_hold[r] : m_hold[r]))
+          m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
     for (int r = 0; r < 4; r++) settle_tracking(r, m_interp[r]);
     check_results(0);
   endtask
@@ -2771,6 +2778,21 @@
     sweep_late.push_back(late);
   endfunction
 
+  // every write of a sweep kind acts on the next solve
+  function automatic void sweep_missed(int kind, string what);
+    int count;
+    count = 0;
+    foreach (sweep_offset[i]) begin
+      if (sweep_kind[i] != kind) continue;
+      count++;
+      if (!sweep_late[i])
+        fail($sformatf("%s: a write at request offset %0d acts on the solve whose first cycle it follows",
+                       what, sweep_offset[i]));
+    end
+    if (count == 0) fail($sformatf("bench: %s: no write was made", what));
+    else $display("%s: all %0d writes act on the next solve", what, count);
+  endfunction
+
   // first request offset whose write comes after the update, or NEVER
   function automatic int sweep_edge(int kind, string what);
     int last_early;
@@ -2808,6 +2830,7 @@
     int shown;
     int sent;
     int wanted;
+    int expected;
     bit updated;
     achieved = NEVER;
 
@@ -2817,25 +2840,24 @@
     if (wanted != m_hold) reg_write(ADDR_CONTROL, hold_control(wanted));
     reg_write(ADDR_BASE, m_base + BASE_STEP);
     previous = m_interp[stream];
-    hold_open[stream] = 1;
     placed_block(offset, request);
     reg_write(ADDR_CONTROL, hold_control(m_hold ^ (1 << stream)));
     sent = req_cycle;
     wait_solve();
-    hold_open[stream] = 0;
 
     // an update that changes nothing would hide the outcome
     solved = interp_word(m_solve.setting[stream] >> 5, m_solve.setting[stream] & 31);
     if (solved == previous) fail($sformatf("bench: the solve leaves stream %0d at %04h", stream, previous));
+
+    // The flip lands after the solve's first cycle, so the update follows
+    // the bit from before it.
+    expected = kind == SWEEP_SET ? solved : previous;
     reg_read(ADDR_INTERP + stream, value);
-    if (value != solved && value != previous) begin
-      fail($sformatf("INTERP[%0d] reads %04h after a hold write near an update, neither %04h nor %04h",
-                     stream, value, previous, solved));
-      value = solved;
-    end
+    if (value != expected)
+      fail($sformatf("INTERP[%0d] reads %04h after hold[%0d] was %s near an update, expected %04h by the hold the solve took",
+                     stream, value, stream, kind == SWEEP_SET ? "set" : "cleared", expected));
     updated = value == solved;
-    m_interp[stream] = value;
-    settle_tracking(stream, value);
+    settle_tracking(stream, m_interp[stream]);
     shown = update_shown();
     if (shown != NEVER) begin
       achieved = sent - shown;
@@ -2972,8 +2994,6 @@
 
   task automatic hold_sweeps();
     int write_show;
-    int set_edge;
-    int clear_edge;
     int write_edge;
     int update_edge;
     bit own_cycle;
@@ -3001,24 +3021,20 @@
     // is performed in about the cycle of the update.
     hold_sweep(-write_show);
 
+    // The solve takes hold in its first cycle, 17 cycles before the update,
+    // so no flip of the sweep reaches the update that it meets.
+    sweep_missed(SWEEP_SET, "hold set near an update");
+    sweep_missed(SWEEP_CLEAR, "hold cleared near an update");
+
     // A CONTROL and an INTERP write with the same request timing are taken
     // to be performed in the same cycle. The INTERP write made in the
-    // update's cycle is the last one lost, and a CONTROL write made there
-    // must be the first to miss the update.
-    set_edge = sweep_edge(SWEEP_SET, "hold set near an update");
-    clear_edge = sweep_edge(SWEEP_CLEAR, "hold cleared near an update");
+    // update's cycle is the last one lost, and a CONTROL.update write made in
+    // the solve's first cycle is the first to miss it.
     write_edge = sweep_edge(SWEEP_WRITE, "INTERP[2] written near an update");
-    if (set_edge != NEVER && clear_edge != NEVER && set_edge != clear_edge)
-      fail($sformatf("hold set misses the update from request offset %0d, hold cleared from %0d", set_edge,
-                     clear_edge));
-    if (set_edge != NEVER && write_edge != NEVER && set_edge != write_edge - 1)
-      fail($sformatf("a CONTROL write misses the update from request offset %0d, expected %0d, the offset of the last INTERP write that the update overrides",
-                     set_edge, write_edge - 1));
-    // The solve reads CONTROL.update in its first cycle, and hold in its update.
     update_edge = sweep_edge(SWEEP_UPDATE, "CONTROL.update cleared near a solve");
-    if (set_edge != NEVER && update_edge != NEVER && set_edge - update_edge != HOLD_AFTER_FIRST)
-      fail($sformatf("hold is read %0d cycles after CONTROL.update, expected %0d", set_edge - update_edge,
-                     HOLD_AFTER_FIRST));
+    if (write_edge != NEVER && update_edge != NEVER && write_edge - update_edge != HOLD_AFTER_FIRST + 1)
+      fail($sformatf("the update comes %0d cycles after the solve's first cycle, expected %0d",
+                     write_edge - 1 - update_edge, HOLD_AFTER_FIRST));
     own_cycle = 0;
     foreach (sweep_offset[i]) own_cycle |= sweep_kind[i] == SWEEP_HELD_WRITE && sweep_offset[i] == write_edge - 1;
     if (write_edge != NEVER && !own_cycle)
@@ -3074,6 +3090,277 @@
     hold_resets();
   endtask
 
+  // Hold taken in the solve's first cycle
+
+  localparam int SYNC_BEFORE = 3;
+  localparam int SYNC_AFTER = 20;
+  localparam int SWEEP_FIRST = 5;
+
+  int sync_edge;
+  int sync_variant;
+  bit sync_seen [int];
+
+  // Reset both domains and the state of the sequences below, which run hold
+  // also plays after its own checks. The watchdog counts cycles from the
+  // start of the run, so the budget is added to the current cycle.
+  task automatic sync_start(input string name);
+    $display("%s: reset of both domains in cycle %0d", name, cyc);
+    watchdog_cycles = cyc + 150000;
+    start_run();
+    defer_solve = 0;
+    held_hold = 0;
+    sync_edge = 0;
+    sync_seen.delete();
+    sweep_kind.delete();
+    sweep_offset.delete();
+    sweep_late.delete();
+    sync_variant = 1;
+  endtask
+
+  function automatic int sync_control(int hold, bit restart);
+    return 1 | (1 << 1) | (2 << 3) | (1 << 6) | (int'(restart) << 7) | ((hold & 15) << 8);
+  endfunction
+
+  // Noise-free pilot whose lags and fractions change from block to block,
+  // so that a restart always shows in the smoothed values.
+  task automatic moving_block(input int start);
+    int fraction;
+    inject_clear();
+    fraction = 6 * (sync_variant % 3);
+    for (int r = 0; r < 4; r++)
+      for (int t = 0; t < 4; t++) begin
+        int main_i;
+        int main_q;
+        main_i = 150 + 20 * t;
+        main_q = 90 - 20 * t + 10 * r;
+        inject_delay[r][t] = 1 + (r + 2 * t + sync_variant) % (LAGS - 2);
+        inject_main_i[r][t] = main_i * (32 - fraction) / 32;
+        inject_main_q[r][t] = main_q * (32 - fraction) / 32;
+        inject_next_i[r][t] = main_i * fraction / 32;
+        inject_next_q[r][t] = main_q * fraction / 32;
+      end
+    sync_variant++;
+    inject_set = m_set;
+    inject_length = m_length_field + 1;
+    inject_start = start;
+    inject_on = 1;
+    strobe_times.push_back(start);
+    until_cycle(start + 1);
+    if (!blk_active) fail($sformatf("bench: the strobe in cycle %0d starts no block", start));
+  endtask
+
+  // block whose reg_clk falling edge, where the next request rises, comes
+  // 'after' cycles after its last sample
+  task automatic timed_block(input int delay, output int request);
+    int edge_cycle;
+    int start;
+    @(negedge reg_clk);
+    edge_cycle = cyc;
+    start = cyc + 40;
+    request = start + m_length_field + LAGS - 1 + delay;
+    start += ((edge_cycle - request) % 4 + 4) % 4;
+    request = start + m_length_field + LAGS - 1 + delay;
+    moving_block(start);
+    until_cycle(request - 2);
+  endtask
+
+  // whether a restart changes the smoothed values of the solve still to commit
+  function automatic bit restart_shows();
+    solve_model loaded;
+    solve_model smoothed;
+    loaded = m_solve.copy();
+    smoothed = m_solve.copy();
+    loaded.run(m_shift, m_base, 1);
+    smoothed.run(m_shift, m_base, 0);
+    foreach (loaded.smooth[i]) if (loaded.smooth[i] != smoothed.smooth[i]) return 1;
+    return 0;
+  endfunction
+
+  // Find the request, counted from a block's last sample, whose write lands
+  // in the solve's first cycle, from a CONTROL.update write, which the solve
+  // takes in that cycle since release 1.0.
+  task automatic find_first_cycle();
+    int write_show;
+    int centre;
+    $display("hold_sync: timing the solve's first cycle");
+    reg_write(ADDR_CONTROL, hold_control(0));
+    reg_write(ADDR_INTERP, interp_word((m_interp[0] & 1023) - 3, ((m_interp[0] >> 10) + 7) & 31));
+    cycles(60);
+    if (shown_at[0][write_id] < 0) fail("bench: an INTERP write to stream 0 leaves its outputs unchanged");
+    write_show = shown_at[0][write_id] - req_cycle;
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    steady_block(cyc + 40);
+    wait_solve();
+    check_results(0);
+    void'(update_shown());
+
+    // the update is 17 cycles after the first cycle
+    centre = hold_update_lag - write_show - HOLD_AFTER_FIRST;
+    for (int offset = centre - HOLD_SWEEP; offset <= centre + HOLD_SWEEP; offset++) begin
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        int achieved;
+        update_clear_trial(offset - hold_update_lag, achieved);
+        if (achieved == NEVER) continue;
+        achieved += hold_update_lag;
+        record_sweep(SWEEP_FIRST, achieved, sweep_late[$]);
+        if (achieved == offset) break;
+      end
+    end
+    sync_edge = sweep_edge(SWEEP_FIRST, "CONTROL.update cleared near a solve's first cycle");
+    $display("hold_sync: a request %0d cycles after the last sample is performed in the solve's first cycle",
+             sync_edge);
+  endtask
+
+  // One CONTROL write that frees 'stream', keeps 'other' held and asks for a
+  // restart, 'step' cycles from the solve's first cycle, then the solve after it.
+  task automatic sync_trial(input int stream, input int other, input int step, output int achieved);
+    int request;
+    int old_hold;
+    int new_hold;
+    int previous [4];
+    bit taken;
+    bit waiting;
+    bit restart_seen;
+    old_hold = (1 << stream) | (1 << other);
+    new_hold = 1 << other;
+    if (m_hold != old_hold) reg_write(ADDR_CONTROL, sync_control(old_hold, 0));
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    taken = 0;
+    waiting = 0;
+    achieved = NEVER;
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (previous[r]) previous[r] = m_interp[r];
+      defer_solve = 1;
+      if (pass == 0) begin
+        // commit the solve once the request shows where the write lands
+        timed_block(sync_edge + step, request);
+        restart_seen = 0;
+        fork
+          reg_write(ADDR_CONTROL, sync_control(new_hold, 1));
+          begin
+            wait (reg_req === 1'b1);
+            achieved = cyc - blk_last - sync_edge;
+            taken = achieved < 0;
+            restart_seen = restart_shows();
+            defer_solve = 0;
+            if (taken) m_restart = 1;
+            commit_solve(m_shift, m_update, m_base, taken ? new_hold : old_hold);
+          end
+        join
+
+        // the solve has already cleared the restart that it took
+        if (taken) m_restart = 0;
+        sync_seen[achieved] = 1;
+      end else begin
+        // the next solve frees the stream, with the restart if still asked for
+        moving_block(cyc + 40);
+        until_cycle(blk_last + 1);
+        waiting = m_restart;
+        restart_seen = restart_shows();
+        defer_solve = 0;
+        commit_solve(m_shift, m_update, m_base, m_hold);
+      end
+      wait_solve();
+      if (pass == 0)
+        $display("hold[%0d] freed with a restart %0d cycles from the solve's first cycle: acts on %0s solve",
+                 stream, achieved, taken ? "this" : "the next");
+      else
+        $display("the solve after it %0s and updates stream %0d", waiting ? "restarts" : "smooths", stream);
+      if (!restart_seen)
+        fail($sformatf("bench: a restart leaves the smoothed values of block %0d as they are", blk_index));
+      for (int r = 0; r < 4; r++)
+        if ((pass == 0 || r == stream)
+            && interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31) == previous[r])
+          fail($sformatf("bench: the solve of block %0d leaves stream %0d at %04h", blk_index, r, previous[r]));
+      check_results(0);
+      for (int r = 0; r < 4; r++) settle_tracking(r, m_interp[r]);
+    end
+  endtask
+
+  task automatic run_hold_sync();
+    int trial;
+    sync_start("hold_sync");
+    source = SOURCE_RANDOM;
+    random_limit = 2048;
+    load_pilots(64);
+    reg_write(ADDR_LENGTH, 63);
+    find_first_cycle();
+
+    // sweep the release over the solve, from before its first cycle to after its update
+    $display("hold_sync: hold released with a restart around a solve");
+    reg_write(ADDR_CONTROL, sync_control(0, 0));
+    trial = 0;
+    for (int step = -SYNC_BEFORE; step <= SYNC_AFTER; step++) begin
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        int achieved;
+        sync_trial(trial % 4, (trial + 1) % 4, step, achieved);
+        trial++;
+        if (achieved == step) break;
+      end
+    end
+    for (int step = 1 - SYNC_BEFORE; step < SYNC_AFTER; step++)
+      if (!sync_seen.exists(step)) fail($sformatf("bench: no write lands %0d cycles from the solve's first cycle", step));
+
+    reg_write(ADDR_CONTROL, sync_control(0, 0));
+    check_model(ADDR_CONTROL);
+  endtask
+
+  // Resets with streams held
+
+  task automatic held_block(input int index, input int held);
+    reg_write(ADDR_CONTROL, sync_control(held, 0));
+    for (int r = 0; r < 4; r++)
+      if (held[r]) reg_write(ADDR_INTERP + r, interp_word(200 + (30 * index + 50 * r) % 600, (7 * index + r) & 31));
+    reg_write(ADDR_BASE, m_base + BASE_STEP);
+    moving_block(cyc + 40);
+  endtask
+
+  // A reset in and around the solve of a block with streams held: first
+  // reg_rst_n, from before the solve's first cycle to past its update, then
+  // rst_n before the first cycle, between it and the update, and after the
+  // update. The first pass only times the update.
+  task automatic run_hold_reset();
+    int lead [4];
+    sync_start("hold_reset");
+    source = SOURCE_RANDOM;
+    random_limit = 2048;
+    load_pilots(256);
+    reg_write(ADDR_LENGTH, 63);
+    lead = '{60, 24, 14, 6};
+    for (int index = -1; index < 19; index++) begin
+      bit core;
+      int at;
+      int held;
+      core = index >= 15;
+      at = core ? hold_update_lag - lead[index - 15] : hold_update_lag - 60 + 4 * index;
+      held = core ? 15 & ~(1 << (index % 4)) : (1 << (index % 4)) | (1 << ((index + 2) % 4));
+      if (index < 0) held = 0;
+      held_block(index, held);
+      if (index >= 0) begin
+        until_cycle(blk_last + at);
+        $display("hold_reset: %0s %0d cycles after the last sample, streams %b held", core ? "rst_n" : "reg_rst_n",
+                 at, held[3:0]);
+        pulse_reset(core, !core, 2 * 2.0 * clk_half, 2 * reg_period);
+      end
+
+      // rst_n ends the block's solve and clears every hold, so the next solve sets every stream
+      if (core) begin
+        cycles(10);
+        check_reset_state();
+        reg_write(ADDR_LENGTH, 63);
+        moving_block(cyc + 40);
+      end
+      wait_solve();
+      for (int r = 0; r < 4; r++)
+        if (held[r] && !core && interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31) == m_interp[r])
+          fail($sformatf("bench: the solve would set held stream %0d to its written %04h", r, m_interp[r]));
+      check_results(0);
+      for (int r = 0; r < 4; r++) settle_tracking(r, m_interp[r]);
+      if (index < 0) void'(update_shown());
+    end
+    cycles(RESET_OFFSET + 40);
+  endtask
+
   task automatic run_selected();
     case (test_name)
       "workload": run_workload();
@@ -3086,7 +3373,13 @@
       "gaps": run_gaps();
       "steps": run_steps();
       "limits": run_limits();
-      "hold": run_hold();
+      "hold": begin
+        run_hold();
+        run_hold_sync();
+        run_hold_reset();
+      end
+      "hold_sync": run_hold_sync();
+      "hold_reset": run_hold_reset();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     cycles(20);
@@ -3140,6 +3433,12 @@
     hold_solve = 0;
     race_stream = -1;
     foreach (hold_open[r]) hold_open[r] = 0;
+    defer_solve = 0;
+    held_hold = 0;
+    sync_edge = 0;
+
+    // start one pattern past the steady block, so that the first moving block changes the measurement
+    sync_variant = 1;
     window_on = 0;
     window_cycles = 0;
     latency_found = -1;
