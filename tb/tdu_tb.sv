// Timing and deskew unit testbench

`timescale 1ns/1ps

module tdu_tb;

  import tdu_pkg::*;
  import tdu_tb_pkg::*;

  localparam int HISTORY = 4096;
  localparam int ERROR_LIMIT = 12;
  localparam int REG_TIMEOUT = 600;
  localparam int RESET_ACK_LIMIT = 12;
  localparam int PART_SKEW = 8;
  localparam int WRITE_REACH = 40;
  localparam int SOLVE_REACH = 900;
  localparam int SOLVE_LIMIT = 700;
  localparam int UNSURE_AFTER_RESET = 6;
  localparam int NEVER = 32'h7FFF_FFFF;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;
  logic [3:0]  rx_valid;
  logic [47:0] rx_i;
  logic [47:0] rx_q;
  logic [3:0]  eq_valid;
  logic [47:0] eq_i;
  logic [47:0] eq_q;
  logic        pilot_strobe;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  tdu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_valid     (rx_valid),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .eq_valid     (eq_valid),
    .eq_i         (eq_i),
    .eq_q         (eq_q),
    .pilot_strobe (pilot_strobe),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Run control

  string test_name;
  int    seed;
  int    errors;
  string first_error;
  int    notes;
  real   clk_period;
  real   clk_half;
  real   reg_period;
  real   reg_phase;
  int    watchdog_cycles;
  int unsigned rng_state;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  bit finished;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors == 1) first_error = $sformatf("cycle %0d: %s", cyc, message);
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    notes++;
    $display("note cycle %0d: %s", cyc, message);
  endfunction

  // Clocks

  int cyc;

  // Lower both clocks after time 0, so that a clock that starts at 1 falls
  // only once the bench has set its own state.
  initial begin
    #(0.1);
    clk = 1'b0;
    #(0.15);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(0.1);
    reg_clk = 1'b0;
    #(reg_phase - 0.1);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // Stimulus sources

  localparam int SOURCE_QUIET = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_FILE = 2;

  int source;
  int gap_stream;
  int gap_percent;
  int random_limit;
  bit strobe_toggle;
  int strobe_times [$];
  bit strobe_prev;

  // injected pilot
  bit inject_on;
  int inject_start;
  int inject_length;
  int inject_set;
  int inject_noise;
  int inject_delay [4][4];
  int inject_main_i [4][4];
  int inject_main_q [4][4];
  int inject_next_i [4][4];
  int inject_next_q [4][4];

  // case files
  localparam int STIM_WORDS = 65536;
  localparam int REG_WORDS = 4096;
  localparam int EXPECT_WORDS = 32768;
  logic [103:0] stim_words [STIM_WORDS];
  logic [67:0]  reg_words [REG_WORDS];
  logic [51:0]  expect_words [EXPECT_WORDS];
  int stim_count;
  int file_start;

  // samples driven, by cycle
  logic [11:0] hist_i [4][HISTORY];
  logic [11:0] hist_q [4][HISTORY];
  bit          hist_valid [4][HISTORY];

  function automatic int random_sample();
    int pick;
    pick = random_range(0, 99);
    if (pick < 4) return -2048;
    if (pick < 8) return 2047;
    return random_range(-random_limit, random_limit - 1);
  endfunction

  function automatic int pilot_chip(int set, int t, int n, int length);
    if (n < 0 || n >= length) return 0;
    return m_pilot[n][4 * set + t] ? -1 : 1;
  endfunction

  function automatic int injected(int r, int m, bit quadrature);
    int total;
    total = 0;
    for (int t = 0; t < 4; t++) begin
      int n;
      n = m - inject_start - inject_delay[r][t];
      if (quadrature) begin
        total += inject_main_q[r][t] * pilot_chip(inject_set, t, n, inject_length);
        total += inject_next_q[r][t] * pilot_chip(inject_set, t, n - 1, inject_length);
      end else begin
        total += inject_main_i[r][t] * pilot_chip(inject_set, t, n, inject_length);
        total += inject_next_i[r][t] * pilot_chip(inject_set, t, n - 1, inject_length);
      end
    end
    if (inject_noise > 0) total += random_range(-inject_noise, inject_noise);
    return clamp(total, -2048, 2047);
  endfunction

  // Reference state of the unit

  logic [15:0] m_pilot [256];
  bit          m_pilot_known [256];
  int  m_run;
  int  m_set;
  int  m_shift;
  int  m_update;
  bit  m_restart;
  int  m_length_field;
  int  m_base;
  int  m_interp [4];
  int  m_solves;
  int  m_missed_low;
  int  m_missed_high;
  int  m_bank_latest;
  bit  m_settings_valid;
  int  m_next_bank;
  bit  m_has_solve;
  longint m_corr_i [2][4][4][8];
  longint m_corr_q [2][4][4][8];
  bit     m_corr_known [2][4][4][8];
  solve_model m_solve;

  // pilot block in progress
  bit  blk_active;
  int  blk_index;
  int  blk_start;
  int  blk_length;
  int  blk_set;
  int  blk_last;
  int  blk_bank;
  logic [3:0] blk_chips [256];
  int  blk_last_of [256];
  int  busy_until;
  int  maybe_busy_until;
  bit  hold_solve;
  int  race_stream;
  int  alternative_shift;
  int  alternative_update;
  int  alternative_base;
  int  held_update;
  solve_model held_first;
  solve_model held_second;
  int  solve_due;

  // core reset bookkeeping
  bit  core_in_reset;
  int  release_cycle;
  bit  judging;

  function automatic void model_core_reset();
    if (!blk_active && maybe_busy_until >= 0 && cyc <= maybe_busy_until) begin
      for (int r = 0; r < 4; r++)
        for (int t = 0; t < 4; t++)
          for (int l = 0; l < 8; l++) m_corr_known[blk_bank][r][t][l] = 0;
    end
    m_run = 1;
    m_set = 0;
    m_shift = 2;
    m_update = 1;
    m_restart = 0;
    m_length_field = LENGTH_RESET;
    m_base = BASE_RESET;
    foreach (m_interp[r]) m_interp[r] = INTERP_RESET;
    m_solves = 0;
    m_missed_low = 0;
    m_missed_high = 0;
    m_bank_latest = 0;
    m_settings_valid = 0;
    m_next_bank = 0;
    m_has_solve = 0;
    m_solve = new();
    blk_active = 0;
    blk_index = 0;
    busy_until = -1;
    maybe_busy_until = -1;
    solve_due = NEVER;
  endfunction

  function automatic void count_missed(bit certain);
    if (m_missed_high < 255) m_missed_high++;
    if (certain && m_missed_low < 255) m_missed_low++;
  endfunction

  function automatic void start_block(int n);
    blk_active = 1;
    blk_index++;
    blk_start = n;
    blk_length = m_length_field + 1;
    blk_set = m_set;
    blk_last = n + blk_length - 1 + LAGS - 1;
    blk_last_of[blk_index & 255] = blk_last;
    for (int k = 0; k < 4; k++) shown_at[k][blk_index & 255] = -1;
    for (int c = 0; c < 256; c++) begin
      blk_chips[c] = m_pilot[c][4 * blk_set +: 4];
      if (c < blk_length && !m_pilot_known[c]) begin
        fail($sformatf("bench: block %0d uses pilot word %0d, which was never written", blk_index, c));
      end
    end
    busy_until = blk_last + 16 * LAGS - 2;
    maybe_busy_until = blk_last + PATH_LATENCY + SOLVE_LIMIT + 8;
    $display("block %0d starts in cycle %0d: %0d chips, set %0d, last sample in cycle %0d",
             blk_index, n, blk_length, blk_set, blk_last);
  endfunction

  // pilot_strobe rose in cycle n
  function automatic void strobe_rise(int n);
    if (!judging) return;
    if (core_in_reset || n < release_cycle + 2) begin
      count_missed(0);
    end else if (n < release_cycle + 6) begin
      count_missed(1);
    end else if (blk_active || n <= busy_until) begin
      count_missed(1);
    end else if (n <= maybe_busy_until) begin
      fail($sformatf("bench: strobe while the solve of block %0d may still run", blk_index));
    end else if (!m_run) begin
      count_missed(1);
    end else begin
      start_block(n);
    end
  endfunction

  // accumulators of the block that ends in this cycle
  function automatic void end_block();
    for (int r = 0; r < 4; r++) begin
      for (int t = 0; t < 4; t++) begin
        for (int l = 0; l < LAGS; l++) begin
          longint sum_i;
          longint sum_q;
          sum_i = 0;
          sum_q = 0;
          for (int c = 0; c < blk_length; c++) begin
            int slot;
            int sign;
            slot = (blk_start + c + l) % HISTORY;
            sign = blk_chips[c][t] ? -1 : 1;
            if (hist_valid[r][slot]) begin
              sum_i += sign * clip_corr(sign12(hist_i[r][slot]));
              sum_q += sign * clip_corr(sign12(hist_q[r][slot]));
            end
          end
          m_solve.acc_i[r][t][l] = wrap20(sum_i);
          m_solve.acc_q[r][t][l] = wrap20(sum_q);
        end
      end
    end
    blk_bank = m_next_bank;
    m_next_bank ^= 1;
    for (int r = 0; r < 4; r++) begin
      for (int t = 0; t < 4; t++) begin
        for (int l = 0; l < LAGS; l++) begin
          m_corr_i[blk_bank][r][t][l] = m_solve.acc_i[r][t][l];
          m_corr_q[blk_bank][r][t][l] = m_solve.acc_q[r][t][l];
          m_corr_known[blk_bank][r][t][l] = 1;
        end
      end
    end
    blk_active = 0;
    solve_due = blk_last + PATH_LATENCY + SOLVE_LIMIT + 8;
    if (hold_solve) hold_alternatives();
    else commit_solve(m_shift, m_update, m_base);
  endfunction

  // a control write will meet this solve: either setting may be sent
  function automatic void hold_alternatives();
    held_first = m_solve.copy();
    held_second = m_solve.copy();
    held_first.run(m_shift, m_base, m_restart);
    held_second.run(alternative_shift, alternative_base, m_restart);
    held_update = m_update;
    for (int r = 0; r < 4; r++) begin
      if (m_update)
        void'(queue_setting(r, held_first.setting[r] >> 5, held_first.setting[r] & 31, blk_last + 16 * LAGS,
                            NEVER, 1, blk_index));
      if (alternative_update)
        void'(queue_setting(r, held_second.setting[r] >> 5, held_second.setting[r] & 31, blk_last + 16 * LAGS,
                            NEVER, 1, blk_index));
    end
  endfunction

  // results of the solve, published when it ends
  function automatic void commit_solve(int shift, int update, int base);
    m_solve.run(shift, base, m_restart);
    m_restart = 0;
    m_has_solve = 1;
    m_solves = (m_solves + 1) & 255;
    m_settings_valid = 1;
    m_bank_latest = blk_bank;
    if (update) begin
      for (int r = 0; r < 4; r++) begin
        m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
        if (source != SOURCE_FILE)
          void'(queue_setting(r, m_solve.setting[r] >> 5, m_solve.setting[r] & 31, blk_last + 16 * LAGS,
                              blk_last + PATH_LATENCY + SOLVE_REACH, r == race_stream, blk_index));
      end
    end
    if (source == SOURCE_FILE) cross_check_solve();
  endfunction

  // expected value of a register, and whether the bench knows it
  function automatic bit model_read(int addr, output int value);
    value = 0;
    if (addr < 256) begin
      value = {16'b0, m_pilot[addr]};
      return m_pilot_known[addr];
    end
    if (addr >= ADDR_CORR) begin
      int entry;
      int bank;
      int r;
      int t;
      int l;
      longint word;
      entry = (addr - ADDR_CORR) >> 1;
      bank = entry >> 7;
      r = (entry >> 5) & 3;
      t = (entry >> 3) & 3;
      l = entry & 7;
      if (l >= LAGS || !m_corr_known[bank][r][t][l]) return 0;
      word = (longint'(entry) << 40) | ((m_corr_q[bank][r][t][l] & 64'hF_FFFF) << 20)
           | (m_corr_i[bank][r][t][l] & 64'hF_FFFF);
      value = (addr & 1) ? int'((word >> 32) & 64'hFFFF) : int'(word & 64'hFFFF_FFFF);
      return 1;
    end
    case (addr)
      ADDR_CONTROL: value = m_run | (m_set << 1) | (m_shift << 3) | (m_update << 6) | (int'(m_restart) << 7);
      ADDR_LENGTH: value = m_length_field;
      ADDR_BASE: value = m_base;
      ADDR_STATUS: begin
        value = (int'(m_settings_valid) << 1) | (m_bank_latest << 2) | (m_solves << 8) | (m_missed_low << 16);
        return m_missed_low == m_missed_high;
      end
      ADDR_EDGE: value = m_has_solve ? m_solve.edge_flags : 0;
      default: begin
        if (addr >= ADDR_DELAY && addr < ADDR_DELAY + 16) value = m_has_solve ? m_solve.tau[addr - ADDR_DELAY] : 0;
        else if (addr == ADDR_COMMON) value = m_has_solve ? int'(m_solve.common) : 0;
        else if (addr >= ADDR_RX_DELAY && addr < ADDR_RX_DELAY + 4) value = m_has_solve ? int'(m_solve.rx_part[addr - ADDR_RX_DELAY]) : 0;
        else if (addr >= ADDR_TX_DELAY && addr < ADDR_TX_DELAY + 4) value = m_has_solve ? int'(m_solve.tx_part[addr - ADDR_TX_DELAY]) : 0;
        else if (addr >= ADDR_COMMON_SMOOTH && addr < ADDR_COMMON_SMOOTH + 9) value = m_has_solve ? int'(m_solve.smooth[addr - ADDR_COMMON_SMOOTH]) : 0;
        else if (addr >= ADDR_INTERP && addr < ADDR_INTERP + 4) value = m_interp[addr - ADDR_INTERP];
      end
    endcase
    return 1;
  endfunction

  // register write as the unit performs it
  function automatic void model_write(int addr, int data);
    if (addr < 256) begin
      m_pilot[addr] = data[15:0];
      m_pilot_known[addr] = 1;
    end else if (addr == ADDR_CONTROL) begin
      m_run = data & 1;
      m_set = (data >> 1) & 3;
      m_shift = ((data >> 3) & 7) > 5 ? 5 : (data >> 3) & 7;
      m_update = (data >> 6) & 1;
      if ((data >> 7) & 1) m_restart = 1;
    end else if (addr == ADDR_LENGTH) begin
      m_length_field = data & 8'hFF;
    end else if (addr == ADDR_BASE) begin
      m_base = data & 16'h7FFF;
    end else if (addr >= ADDR_INTERP && addr < ADDR_INTERP + 4) begin
      m_interp[addr - ADDR_INTERP] = data & 16'h7FFF;
    end
  endfunction

  // Interpolator tracking

  // The ports do not show in which cycle a setting reaches a stream, so every
  // timing that the outputs still allow is kept and the rest are dropped.

  setting_t   pending [4][$];
  track_state hyps [4][$];
  track_state scratch [$];
  bit  track_lost [4];
  int  out_valid_prev [4];
  int  out_i_prev [4];
  int  out_q_prev [4];
  int  written_from;
  int  unsure_until;
  int  coefficient [32][4];
  int  shown_at [4][256];
  int  carried [4];
  int  window_cycles;
  bit  window_on;

  localparam int TAP_ABSENT = 0;
  localparam int TAP_VALID = 1;
  localparam int TAP_UNSURE = 2;
  localparam int TAP_GAP = 3;

  function automatic void reset_tracking();
    for (int k = 0; k < 4; k++) begin
      track_state fresh;
      fresh = new();
      pending[k].delete();
      hyps[k].delete();
      hyps[k].push_back(fresh);
      out_valid_prev[k] = 0;
      out_i_prev[k] = 0;
      out_q_prev[k] = 0;
    end
    written_from = NEVER;
    unsure_until = NEVER;
  endfunction

  function automatic int queue_setting(int k, int offset, int phase, int earliest, int deadline,
                                       bit optional, int block);
    setting_t entry;
    entry.offset = offset;
    entry.phase = phase;
    entry.earliest = earliest;
    entry.deadline = deadline;
    entry.optional = optional;
    entry.block = block;
    pending[k].push_back(entry);
    return pending[k].size() - 1;
  endfunction

  function automatic int tap_state(int k, int t);
    int slot;
    if (t < written_from) return TAP_ABSENT;
    slot = t % HISTORY;
    if (!hist_valid[k][slot]) return TAP_GAP;
    if (t < unsure_until) return TAP_UNSURE;
    return TAP_VALID;
  endfunction

  function automatic int tap_value(int k, int t, bit quadrature);
    int slot;
    slot = t % HISTORY;
    return quadrature ? sign12(hist_q[k][slot]) : sign12(hist_i[k][slot]);
  endfunction

  function automatic int expected_sample(int k, int j, int phase, bit quadrature);
    longint sum;
    sum = 512;
    sum += coefficient[phase][0] * tap_value(k, j + 1, quadrature);
    sum += coefficient[phase][1] * tap_value(k, j, quadrature);
    sum += coefficient[phase][2] * tap_value(k, j - 1, quadrature);
    sum += coefficient[phase][3] * tap_value(k, j - 2, quadrature);
    return sat12(sum >>> 10);
  endfunction

  // 0 mismatch, 1 valid sample, 2 invalid from a gap at rx_valid, 3 otherwise
  function automatic int check_output(int k, int n, int offset, int phase, bit allow_repeat,
                                      bit valid, int out_i, int out_q);
    int j;
    bit absent;
    bit gap;
    bit unsure;
    j = n - offset - PATH_LATENCY;
    absent = 0;
    gap = 0;
    unsure = 0;
    for (int tap = -1; tap <= 2; tap++) begin
      int state;
      if (phase == 0 && tap != 0) continue;
      state = tap_state(k, j - tap);
      absent |= state == TAP_ABSENT;
      gap |= state == TAP_GAP;
      unsure |= state == TAP_UNSURE;
    end
    if (absent || gap) begin
      if (valid) return 0;
      return absent ? 3 : 2;
    end
    if (!valid) return unsure ? 3 : 0;
    if (out_i == expected_sample(k, j, phase, 0) && out_q == expected_sample(k, j, phase, 1)) return 1;
    if (allow_repeat && out_valid_prev[k] == 1 && out_i == out_i_prev[k] && out_q == out_q_prev[k]) return 1;
    return 0;
  endfunction

  function automatic void note_shown(track_state state, int block, int n);
    if (block >= 0 && state.shown_block != block) begin
      state.shown_block = block;
      state.shown_cycle = n;
    end
  endfunction

  function automatic void take_phase(track_state state, int phase, int block, int n);
    if (state.phase != phase) begin
      state.phase_changed = 1;
      note_shown(state, block, n);
    end
    state.phase = phase;
  endfunction

  function automatic void take_offset(track_state state, int offset, int block, int n);
    int target;
    target = clamp(offset, OFFSET_MIN, OFFSET_MAX);
    if (target != state.offset_target || target != state.offset_low || target != state.offset_high)
      note_shown(state, block, n);
    state.offset_target = target;
  endfunction

  function automatic void finish_part(track_state state, int n);
    if (state.part == 1) take_phase(state, state.part_value, state.part_block, n);
    if (state.part == 2) take_offset(state, state.part_value, state.part_block, n);
    state.part = 0;
  endfunction

  function automatic int step_toward(int offset, int target);
    if (offset < target) return offset + 1;
    if (offset > target) return offset - 1;
    return offset;
  endfunction

  function automatic void keep(track_state state);
    foreach (scratch[s]) begin
      if (scratch[s].joins(state)) begin
        scratch[s].absorb(state);
        return;
      end
    end
    scratch.push_back(state);
  endfunction

  // step the offsets in use, and keep each run of offsets that fits the output
  function automatic void consider(int k, track_state state, int n, bit valid, int out_i, int out_q);
    int low;
    int high;
    int run_start;
    int run_code;
    if (state.part != 0 && n - state.lead_cycle > PART_SKEW) return;
    for (int idx = state.taken; idx < pending[k].size(); idx++) begin
      if (!pending[k][idx].optional && pending[k][idx].deadline < n) return;
    end
    low = step_toward(state.offset_low, state.offset_target);
    high = step_toward(state.offset_high, state.offset_target);
    run_start = -1;
    run_code = 3;
    for (int offset = low; offset <= high + 1; offset++) begin
      int code;
      bit stepped_up;
      code = 0;
      if (offset <= high) begin
        stepped_up = offset <= state.offset_target && offset - 1 >= state.offset_low;
        code = check_output(k, n, offset, state.phase, stepped_up && state.phase_changed,
                            valid, out_i, out_q);
      end
      if (code != 0 && run_start < 0) begin
        run_start = offset;
        run_code = code;
      end else if (code == 0 && run_start >= 0) begin
        track_state piece;
        piece = state.copy();
        piece.shown_block = state.shown_block;
        piece.shown_cycle = state.shown_cycle;
        piece.offset_low = run_start;
        piece.offset_high = offset - 1;
        piece.code = run_code;
        keep(piece);
        run_start = -1;
      end
    end
  endfunction

  // every way the stream may have moved in this output
  function automatic void expand(int k, track_state state, int n, bit valid, int out_i, int out_q);
    track_state start;

    // take at once every due setting that changes nothing
    while (state.part == 0 && state.taken < pending[k].size() && pending[k][state.taken].earliest <= n
           && pending[k][state.taken].phase == state.phase
           && clamp(pending[k][state.taken].offset, OFFSET_MIN, OFFSET_MAX) == state.offset_target)
      state.taken++;
    consider(k, state.copy(), n, valid, out_i, out_q);
    start = state.copy();
    if (state.part != 0) begin
      finish_part(start, n);
      consider(k, start.copy(), n, valid, out_i, out_q);
    end
    for (int idx = start.taken; idx < pending[k].size(); idx++) begin
      setting_t entry;
      bit same_phase;
      bit same_offset;
      track_state both;
      entry = pending[k][idx];
      if (entry.earliest > n) break;
      same_phase = entry.phase == start.phase;
      same_offset = clamp(entry.offset, OFFSET_MIN, OFFSET_MAX) == start.offset_target;

      both = start.copy();
      take_phase(both, entry.phase, entry.block, n);
      take_offset(both, entry.offset, entry.block, n);
      both.taken = idx + 1;
      consider(k, both, n, valid, out_i, out_q);

      // phase and offset may show a few outputs apart
      if (!same_phase && !same_offset) begin
        track_state phase_first;
        track_state offset_first;
        phase_first = start.copy();
        take_phase(phase_first, entry.phase, entry.block, n);
        phase_first.taken = idx + 1;
        phase_first.part = 2;
        phase_first.part_value = entry.offset;
        phase_first.part_block = entry.block;
        phase_first.lead_cycle = n;
        consider(k, phase_first, n, valid, out_i, out_q);
        offset_first = start.copy();
        take_offset(offset_first, entry.offset, entry.block, n);
        offset_first.taken = idx + 1;
        offset_first.part = 1;
        offset_first.part_value = entry.phase;
        offset_first.part_block = entry.block;
        offset_first.lead_cycle = n;
        consider(k, offset_first, n, valid, out_i, out_q);
      end
      if (!entry.optional) break;
    end
  endfunction

  function automatic void track_stream(int k, int n, bit valid, int out_i, int out_q);
    if (track_lost[k]) return;
    scratch.delete();
    foreach (hyps[k][h]) expand(k, hyps[k][h], n, valid, out_i, out_q);
    if (scratch.size() == 0) begin
      track_state state;
      int j;
      state = hyps[k][0];
      j = n - state.offset_low - PATH_LATENCY;
      fail($sformatf("stream %0d: eq_valid %0d, I %0d, Q %0d fits none of %0d settings; first is offset %0d to %0d (target %0d), phase %0d, which gives valid %0d, I %0d, Q %0d; %0d settings queued, %0d taken",
                     k, valid, out_i, out_q, hyps[k].size(), state.offset_low, state.offset_high, state.offset_target,
                     state.phase, tap_state(k, j), expected_sample(k, j, state.phase, 0),
                     expected_sample(k, j, state.phase, 1), pending[k].size(), state.taken));
      track_lost[k] = 1;
      return;
    end
    if (scratch.size() > 400) begin
      fail($sformatf("stream %0d: the outputs leave %0d settings open", k, scratch.size()));
      track_lost[k] = 1;
      return;
    end
    hyps[k] = scratch;
    if (hyps[k].size() == 1 && hyps[k][0].shown_block >= 0) begin
      int block;
      block = hyps[k][0].shown_block & 255;
      if (shown_at[k][block] < 0) shown_at[k][block] = hyps[k][0].shown_cycle;
    end
    out_valid_prev[k] = valid;
    out_i_prev[k] = out_i;
    out_q_prev[k] = out_q;
  endfunction

  // keep only the states that end on the value read back
  function automatic void settle_tracking(int k, int word);
    track_state kept [$];
    foreach (hyps[k][h]) begin
      if (hyps[k][h].offset_target == clamp(word & 1023, OFFSET_MIN, OFFSET_MAX)
          && hyps[k][h].phase == ((word >> 10) & 31) && hyps[k][h].part == 0)
        kept.push_back(hyps[k][h]);
    end
    if (kept.size() == 0 && !track_lost[k]) begin
      fail($sformatf("stream %0d: the outputs do not follow INTERP %04h", k, word));
      track_lost[k] = 1;
      return;
    end
    hyps[k] = kept;
  endfunction

  // Cycle loop: check the outputs, then drive the inputs

  function automatic void monitor_outputs();
    int n;
    n = cyc;
    if (!judging) return;
    if (core_in_reset) begin
      if (eq_valid !== 4'b0000) fail($sformatf("eq_valid %b while rst_n is asserted", eq_valid));
      return;
    end
    if ($isunknown(eq_valid)) fail($sformatf("eq_valid is unknown: %b", eq_valid));
    for (int k = 0; k < 4; k++) begin
      if (eq_valid[k] && $isunknown({eq_i[12 * k +: 12], eq_q[12 * k +: 12]}))
        fail($sformatf("stream %0d: eq_i or eq_q unknown while valid", k));
      track_stream(k, n, eq_valid[k], sign12(eq_i[12 * k +: 12]), sign12(eq_q[12 * k +: 12]));
    end
    if (window_on) begin
      window_cycles++;
      for (int k = 0; k < 4; k++) begin
        if (!track_lost[k] && (hyps[k][0].code == 1 || hyps[k][0].code == 2)) carried[k]++;
      end
    end
  endfunction

  function automatic void drive_inputs();
    int n;
    int slot;
    logic [3:0] valid;
    logic [47:0] sample_i;
    logic [47:0] sample_q;
    bit strobe;
    n = cyc;
    slot = n % HISTORY;
    strobe = 0;
    if (source == SOURCE_FILE) begin
      logic [103:0] word;
      word = '0;
      if (n >= file_start && n - file_start < stim_count) word = stim_words[n - file_start];
      sample_i = word[47:0];
      sample_q = word[95:48];
      valid = word[99:96];
      strobe = word[100];
    end else begin
      for (int k = 0; k < 4; k++) begin
        int value_i;
        int value_q;
        valid[k] = source != SOURCE_QUIET;
        if (k == gap_stream && random_range(0, 99) < gap_percent) valid[k] = 1'b0;
        if (source == SOURCE_RANDOM) begin
          value_i = random_sample();
          value_q = random_sample();
        end else begin
          value_i = 0;
          value_q = 0;
        end
        if (inject_on && n >= inject_start - 16 && n < inject_start + inject_length + 24) begin
          value_i = injected(k, n, 0);
          value_q = injected(k, n, 1);
        end
        sample_i[12 * k +: 12] = value_i[11:0];
        sample_q[12 * k +: 12] = value_q[11:0];
      end
      while (strobe_times.size() > 0 && strobe_times[0] < n) void'(strobe_times.pop_front());
      if (strobe_toggle) strobe = !strobe_prev;
      else strobe = strobe_times.size() > 0 && strobe_times[0] == n;
    end
    rx_valid = valid;
    rx_i = sample_i;
    rx_q = sample_q;
    pilot_strobe = strobe;
    for (int k = 0; k < 4; k++) begin
      hist_i[k][slot] = sample_i[12 * k +: 12];
      hist_q[k][slot] = sample_q[12 * k +: 12];
      hist_valid[k][slot] = valid[k];
    end
    if (strobe && !strobe_prev) strobe_rise(n);
    strobe_prev = strobe;
    if (blk_active && n == blk_last) end_block();
  endfunction

  // Start the loop at the first assertion of rst_n, because until then the
  // unit holds its start values, which no output rule covers.
  always @(negedge clk) begin
    if (!rst_n) begin
      if (!core_in_reset) reset_tracking();
      core_in_reset = 1;
      judging = 1;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      release_cycle = cyc - 1;
      written_from = test_mode ? release_cycle - 3 : release_cycle;
      unsure_until = release_cycle + UNSURE_AFTER_RESET;
    end
    if (judging) begin
      monitor_outputs();
      drive_inputs();
    end
  end

  // Register port

  bit  reg_busy;
  bit  transfer_now;
  int  req_cycle;
  int  ack_cycle;
  int  ack_wait;
  bit  port_ack_before;
  bit  port_req_before;
  bit  port_read_before;
  logic [31:0] port_rdata_before;
  int  port_hold;

  // reg_clk edges since rst_n last fell
  int core_fall_edges;

  always @(negedge rst_n) core_fall_edges = 0;

  // handshake rules at every reg_clk edge
  always @(posedge reg_clk) begin
    if (core_fall_edges < NEVER) core_fall_edges++;
    if (judging) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack && !reg_rst_n) fail("reg_ack is high while reg_rst_n is asserted");

      // rst_n clears the register half at the third reg_clk edge after it falls
      if (reg_ack && !rst_n && core_fall_edges >= 4) fail("reg_ack is high after rst_n has cleared the register half");
      if (reg_ack && !port_ack_before && !port_req_before) fail("reg_ack rose with no request");
      if (reg_ack && port_ack_before && port_read_before && reg_rdata !== port_rdata_before)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_ack && !reg_req) port_hold++;
      else port_hold = 0;
      if (port_hold > 16) fail("reg_ack stays high after reg_req fell");
    end
    port_ack_before = reg_ack;
    port_req_before = reg_req;
    port_read_before = reg_req && !reg_we;
    port_rdata_before = reg_rdata;
  end

  int port_ticket;
  int port_serving;

  // callers get the port in the order they asked for it
  task automatic take_port();
    int ticket;
    ticket = port_ticket++;
    while (reg_busy || port_serving != ticket) @(negedge reg_clk);
    port_serving++;
    reg_busy = 1;
  endtask

  // one four-phase transfer
  task automatic transfer(input bit write, input int addr, input int data, output int rdata);
    int waited;
    take_port();
    if (transfer_now) transfer_now = 0;
    else @(negedge reg_clk);
    reg_we = write;
    reg_addr = addr[9:0];
    reg_wdata = data;
    reg_req = 1'b1;
    req_cycle = cyc;
    waited = 0;
    rdata = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    ack_wait = waited;
    ack_cycle = cyc;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of %03h after %0d reg_clk cycles", write ? "write" : "read", addr, waited));
    end else begin
      if (waited < 3) fail($sformatf("reg_ack after %0d reg_clk cycles", waited));
      if (!write && $isunknown(reg_rdata)) fail($sformatf("reg_rdata of %03h is unknown", addr));
      rdata = reg_rdata;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < 64);
    if (reg_ack) fail($sformatf("reg_ack stays high after the transfer of %03h", addr));
    reg_busy = 0;
  endtask

  int write_id;

  task automatic reg_write(input int addr, input int data);
    int unused;
    int index;
    index = -1;
    if (addr >= ADDR_INTERP && addr < ADDR_INTERP + 4) begin
      write_id = write_id == 255 ? 128 : write_id + 1;
      shown_at[addr - ADDR_INTERP][write_id] = -1;
      index = queue_setting(addr - ADDR_INTERP, data & 1023, (data >> 10) & 31, cyc, NEVER, 0, write_id);
    end
    transfer(1, addr, data, unused);
    model_write(addr, data);
    if (index >= 0 && index < pending[addr - ADDR_INTERP].size())
      pending[addr - ADDR_INTERP][index].deadline = ack_cycle + WRITE_REACH;
  endtask

  task automatic reg_read(input int addr, output int data);
    transfer(0, addr, 0, data);
  endtask

  task automatic check_reg(input int addr, input int expected, input string what);
    int value;
    reg_read(addr, value);
    if (value != expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // compare a register with the reference state
  task automatic check_model(input int addr);
    int value;
    int expected;
    bit known;
    known = model_read(addr, expected);
    reg_read(addr, value);
    if (addr == ADDR_STATUS) begin
      int missed;
      missed = (value >> 16) & 255;
      if ((value & 32'h0000_FFFE) != (expected & 32'h0000_FFFE) || (value >> 24) != 0 || value[0])
        fail($sformatf("STATUS reads %08h, expected %08h", value, expected));
      else if (missed < m_missed_low || missed > m_missed_high)
        fail($sformatf("STATUS.missed is %0d, expected %0d to %0d", missed, m_missed_low, m_missed_high));
      else begin
        m_missed_low = missed;
        m_missed_high = missed;
      end
    end else if (known && value != expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", addr, value, expected));
    end
  endtask

  task automatic check_results(input bit with_corr);
    check_model(ADDR_STATUS);
    check_model(ADDR_EDGE);
    for (int a = ADDR_DELAY; a < ADDR_DELAY + 16; a++) check_model(a);
    for (int a = ADDR_COMMON; a < ADDR_COMMON + 9; a++) check_model(a);
    for (int a = ADDR_COMMON_SMOOTH; a < ADDR_COMMON_SMOOTH + 9; a++) check_model(a);
    for (int a = ADDR_INTERP; a < ADDR_INTERP + 4; a++) check_model(a);
    check_model(ADDR_CONTROL);
    if (with_corr) check_corr_bank(m_bank_latest);
  endtask

  task automatic check_corr_bank(input int bank);
    for (int r = 0; r < 4; r++)
      for (int t = 0; t < 4; t++)
        for (int l = 0; l < LAGS; l++) begin
          int entry;
          entry = (bank << 7) | (r << 5) | (t << 3) | l;
          check_model(ADDR_CORR + 2 * entry);
          check_model(ADDR_CORR + 2 * entry + 1);
        end
  endtask

  // Sequencing helpers

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic until_cycle(input int n);
    while (cyc < n) @(negedge clk);
  endtask

  // pulse rst_n, reg_rst_n or both, asserted just after a clk falling edge
  task automatic pulse_reset(input bit core, input bit port, input real core_ns, input real port_ns);
    @(negedge clk);
    #0.5;
    if (core) begin
      rst_n = 1'b0;
      model_core_reset();
    end
    if (port) reg_rst_n = 1'b0;
    fork
      if (core) begin
        #(core_ns);
        rst_n = 1'b1;
      end
      if (port) begin
        #(port_ns);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic start_run();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    model_core_reset();
    cycles(10);
    #0.5;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(8);
  endtask

  // strobe in a chosen future cycle
  task automatic strobe_in(input int delay, output int start);
    start = cyc + delay;
    strobe_times.push_back(start);
    until_cycle(start + 1);
  endtask

  task automatic load_pilots(input int count);
    $display("loading %0d pilot words", count);
    for (int n = 0; n < count; n++) reg_write(ADDR_PILOT + n, int'(random32() & 16'hFFFF));
  endtask

  // poll STATUS until the solve of the latest block has been published
  task automatic wait_solve();
    int value;
    int limit;
    while (blk_active) @(negedge clk);
    limit = solve_due + 200;
    cycles(16 * LAGS);
    forever begin
      reg_read(ADDR_STATUS, value);

      // STATUS shows the solve ended, so a strobe may follow at once
      if (((value >> 8) & 255) == m_solves && !value[0]) begin
        if (!blk_active && maybe_busy_until > cyc) maybe_busy_until = cyc;
        break;
      end
      if (cyc > limit) begin
        fail($sformatf("solve %0d has not ended; STATUS %08h", m_solves, value));
        break;
      end
    end
  endtask

  task automatic inject_clear();
    inject_on = 0;
    inject_noise = 0;
    for (int r = 0; r < 4; r++)
      for (int t = 0; t < 4; t++) begin
        inject_delay[r][t] = 0;
        inject_main_i[r][t] = 0;
        inject_main_q[r][t] = 0;
        inject_next_i[r][t] = 0;
        inject_next_q[r][t] = 0;
      end
  endtask

  // pilot of every transmitter in every stream at lag delay, and a block on it
  task automatic pilot_block(input int delay, input int fraction, input bit mixed, output int start);
    inject_clear();
    for (int r = 0; r < 4; r++)
      for (int t = 0; t < 4; t++) begin
        int main_i;
        int main_q;
        main_i = 90 + 30 * t + 7 * r;
        main_q = 60 - 25 * t + 11 * r;
        inject_delay[r][t] = mixed ? (r + 2 * t) % (LAGS - 2) + 1 : delay;
        inject_main_i[r][t] = main_i * (32 - fraction) / 32;
        inject_main_q[r][t] = main_q * (32 - fraction) / 32;
        inject_next_i[r][t] = main_i * fraction / 32;
        inject_next_q[r][t] = main_q * fraction / 32;
      end
    inject_noise = 24;
    inject_set = m_set;
    inject_length = m_length_field + 1;
    inject_start = cyc + 40;
    inject_on = 1;
    start = inject_start;
    strobe_times.push_back(start);
    until_cycle(start + 1);
  endtask

  // Sample latency, measured at phase 0 after a reset

  int latency_found;
  int sample_seen_i [4][HISTORY];
  int sample_seen_q [4][HISTORY];
  bit sample_seen_valid [4][HISTORY];

  task automatic measure_latency();
    int first;
    latency_found = -1;
    source = SOURCE_RANDOM;
    random_limit = 2048;
    first = release_cycle + RESET_OFFSET + 40;
    until_cycle(first + 64);
    for (int latency = 0; latency <= 40 && latency_found < 0; latency++) begin
      bit fits;
      fits = 1;
      for (int n = first; n < first + 64; n++) begin
        for (int k = 0; k < 4; k++) begin
          int j;
          j = n - RESET_OFFSET - latency;
          if (sample_seen_i[k][n % HISTORY] != sign12(hist_i[k][j % HISTORY])
              || !sample_seen_valid[k][n % HISTORY]) fits = 0;
        end
      end
      if (fits) latency_found = latency;
    end
    if (latency_found < 0) fail("no latency from 0 to 40 cycles fits the outputs at offset 512, phase 0");
    else $display("sample latency %0d cycles beyond the offset", latency_found);
  endtask

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sample_seen_i[k][cyc % HISTORY] <= sign12(eq_i[12 * k +: 12]);
      sample_seen_q[k][cyc % HISTORY] <= sign12(eq_q[12 * k +: 12]);
      sample_seen_valid[k][cyc % HISTORY] <= eq_valid[k];
    end
  end

  // Figures

  function automatic void start_window();
    window_on = 1;
    window_cycles = 0;
    foreach (carried[k]) carried[k] = 0;
  endfunction

  function automatic int samples_per_kcycle();
    int least;
    least = NEVER;
    for (int k = 0; k < 4; k++) begin
      int rate;
      rate = window_cycles > 0 ? int'((longint'(carried[k]) * 1000) / window_cycles) : 0;
      if (rate < least) least = rate;
    end
    return least;
  endfunction

  function automatic void report_rate(string where);
    int rate;
    window_on = 0;
    rate = samples_per_kcycle();
    $display("%s: %0d cycles, output samples per stream %0d %0d %0d %0d", where, window_cycles,
             carried[0], carried[1], carried[2], carried[3]);
    $display("FIGURE samples_per_kcycle %0d", rate);
    if (rate < 1000) fail($sformatf("samples_per_kcycle is %0d, at least 1000 required", rate));
  endfunction

  // most cycles from a block's last sample to the output that shows its setting
  function automatic int solve_cycles(int first_block, int last_block, output int measured);
    int most;
    most = -1;
    measured = 0;
    for (int b = first_block; b <= last_block; b++) begin
      int latest;
      latest = -1;
      for (int k = 0; k < 4; k++) if (shown_at[k][b & 255] > latest) latest = shown_at[k][b & 255];
      if (latest >= 0) begin
        int value;
        value = latest - blk_last_of[b & 255] - PATH_LATENCY;
        $display("block %0d: new setting shows %0d cycles after its last sample, %0d beyond the sample path",
                 b, latest - blk_last_of[b & 255], value);
        if (value > most) most = value;
        measured++;
      end else begin
        $display("block %0d: its setting leaves the outputs unchanged, so it gives no solve time", b);
      end
    end
    return most;
  endfunction

  // Case files: workload and smoothing

  int expect_count;
  int expect_first [256];
  int expect_last [256];
  int file_solves;
  int expect_read;
  int expect_unread;

  task automatic load_case(input string name, output bit ok);
    string path;
    int regs_count;
    ok = 1;
    foreach (stim_words[i]) stim_words[i] = '1;
    foreach (reg_words[i]) reg_words[i] = '1;
    foreach (expect_words[i]) expect_words[i] = '1;
    path = {"tests/cases/", name, "_stim.hex"};
    $readmemh(path, stim_words);
    path = {"tests/cases/", name, "_regs.hex"};
    $readmemh(path, reg_words);
    path = {"tests/cases/", name, "_expect.hex"};
    $readmemh(path, expect_words);
    stim_count = 0;
    while (stim_count < STIM_WORDS && stim_words[stim_count][103:101] == 3'b000) stim_count++;
    regs_count = 0;
    while (regs_count < REG_WORDS && reg_words[regs_count] != '1) regs_count++;
    expect_count = 0;
    while (expect_count < EXPECT_WORDS && expect_words[expect_count] != '1) expect_count++;
    if (stim_count == 0 || regs_count == 0 || expect_count == 0 || stim_count == STIM_WORDS) begin
      fail($sformatf("case %s: %0d stimulus, %0d write and %0d expected words could be read",
                     name, stim_count, regs_count, expect_count));
      ok = 0;
    end
    foreach (expect_first[s]) begin
      expect_first[s] = -1;
      expect_last[s] = -1;
    end
    file_solves = 0;
    for (int i = 0; i < expect_count; i++) begin
      int number;
      number = expect_words[i][51:44];
      if (expect_first[number] < 0) expect_first[number] = i;
      expect_last[number] = i;
      if (number > file_solves) file_solves = number;
    end
    $display("case %s: %0d cycles, %0d writes, %0d expected values over %0d solves",
             name, stim_count, regs_count, expect_count, file_solves);
  endtask

  // the case file against the bench's own reference, for one solve
  function automatic void cross_check_solve();
    int number;
    number = m_solves == 0 ? 256 : m_solves;
    if (blk_index > 255 || expect_first[blk_index] < 0) begin
      fail($sformatf("block %0d has no expected values in the case file", blk_index));
      return;
    end
    for (int i = expect_first[blk_index]; i <= expect_last[blk_index]; i++) begin
      int addr;
      int data;
      int value;
      bit known;
      addr = expect_words[i][41:32];
      data = expect_words[i][31:0];
      known = model_read(addr, value);
      if (addr == ADDR_STATUS) begin
        if ((data & 32'hFFFF) != (value & 32'hFFFF)
            || ((data >> 16) & 255) < m_missed_low || ((data >> 16) & 255) > m_missed_high)
          fail($sformatf("solve %0d: case file has STATUS %08h, bench reference %08h", blk_index, data, value));
      end else if (known && data != value) begin
        fail($sformatf("solve %0d: case file has %08h at %03h, bench reference %08h", blk_index, data, addr, value));
      end
    end
    for (int i = expect_first[blk_index]; i <= expect_last[blk_index]; i++) begin
      int addr;
      int data;
      addr = expect_words[i][41:32];
      data = expect_words[i][31:0];
      if (addr >= ADDR_INTERP && addr < ADDR_INTERP + 4)
        void'(queue_setting(addr - ADDR_INTERP, data & 1023, (data >> 10) & 31, blk_last + 16 * LAGS,
                      blk_last + PATH_LATENCY + SOLVE_REACH, 0, blk_index));
    end
  endfunction

  bit expect_done [EXPECT_WORDS];

  function automatic int expect_rank(int addr);
    if (addr == ADDR_STATUS) return 0;
    if (addr >= ADDR_INTERP && addr < ADDR_INTERP + 4) return 1;
    if (addr == ADDR_CONTROL) return 2;
    if (addr >= ADDR_COMMON_SMOOTH && addr < ADDR_COMMON_SMOOTH + 9) return 3;
    if (addr >= ADDR_COMMON && addr < ADDR_COMMON + 9) return 4;
    if (addr == ADDR_EDGE) return 5;
    if (addr >= ADDR_DELAY && addr < ADDR_DELAY + 16) return 6;
    if (addr >= ADDR_CORR) return 8;
    return 7;
  endfunction

  // first cycle after cycle 'after' with a write of the case, or a strobe edge
  function automatic int next_write_after(int after);
    for (int i = 0; i < REG_WORDS && reg_words[i] != '1; i++) begin
      int at;
      at = reg_words[i][67:44];
      if (at > 0 && file_start + at > after) return file_start + at;
    end
    return NEVER;
  endfunction

  function automatic int next_strobe_after(int after);
    for (int n = after - file_start + 1; n < stim_count; n++) begin
      if (n > 0 && stim_words[n][100] && !stim_words[n - 1][100]) return file_start + n;
    end
    return NEVER;
  endfunction

  int limit_write [256];
  int limit_strobe [256];

  // cycle from which an expected value of solve s may have been replaced
  function automatic int expect_limit(int s, int addr);
    int limit;
    if (limit_write[s & 255] == 0) begin
      limit_write[s & 255] = next_write_after(blk_last_of[s & 255]);
      limit_strobe[s & 255] = next_strobe_after(blk_last_of[s & 255]);
    end
    if (addr >= ADDR_CORR) return blk_index >= s + 2 ? blk_last_of[(s + 2) & 255] : NEVER;
    limit = blk_index >= s + 1 ? blk_last_of[(s + 1) & 255] + 16 * LAGS : NEVER;
    if (addr == ADDR_STATUS && limit_strobe[s & 255] < limit) limit = limit_strobe[s & 255];
    if ((addr < ADDR_STATUS || (addr >= ADDR_INTERP && addr < ADDR_INTERP + 4)) && limit_write[s & 255] < limit)
      limit = limit_write[s & 255];
    return limit;
  endfunction

  task automatic read_one_expected(input int i, input int s);
    int addr;
    int data;
    int value;
    int limit;
    addr = expect_words[i][41:32];
    data = expect_words[i][31:0];
    expect_done[i] = 1;
    limit = expect_limit(s, addr);
    if (cyc + 40 > limit) begin
      expect_unread++;
      return;
    end
    reg_read(addr, value);
    if (ack_cycle >= expect_limit(s, addr)) begin
      expect_unread++;
      return;
    end
    if (addr == ADDR_STATUS) value[0] = 1'b0;
    expect_read++;
    if (value != data) fail($sformatf("solve %0d: register %03h reads %08h, case file %08h", s, addr, value, data));
  endtask

  // read the expected values of every solve while the unit still shows them
  task automatic read_case_expected();
    int published;
    published = 0;
    foreach (expect_done[i]) expect_done[i] = 0;
    foreach (limit_write[s]) limit_write[s] = 0;
    forever begin
      int pick;
      int pick_solve;
      int best;
      bit finished;

      // learn of the next solve
      if (published < file_solves && blk_index > published
          && !(blk_active && blk_index == published + 1)
          && cyc >= blk_last_of[(published + 1) & 255] + 16 * LAGS) begin
        int value;
        reg_read(ADDR_STATUS, value);
        if (((value >> 8) & 255) == ((published + 1) & 255)) begin
          published++;
          $display("solve %0d published by cycle %0d", published, ack_cycle);
          for (int i = expect_first[published]; i <= expect_last[published]; i++)
            if (expect_words[i][41:32] == ADDR_STATUS) read_one_expected(i, published);
        end else if (cyc > blk_last_of[(published + 1) & 255] + PATH_LATENCY + SOLVE_LIMIT + 200) begin
          fail($sformatf("solve %0d has not ended; STATUS %08h", published + 1, value));
          published++;
        end
        continue;
      end

      // read the most urgent value still readable
      pick = -1;
      pick_solve = 0;
      best = 1000;
      for (int s = published; s >= 1 && s >= published - 2; s--) begin
        for (int i = expect_first[s]; i >= 0 && i <= expect_last[s]; i++) begin
          int addr;
          int key;
          if (expect_done[i]) continue;
          addr = expect_words[i][41:32];
          if (cyc + 40 > expect_limit(s, addr)) begin
            expect_done[i] = 1;
            expect_unread++;
            continue;
          end
          key = addr >= ADDR_CORR ? 100 + 10 * (s - published + 2) : (s == published ? expect_rank(addr) : 50);
          if (key < best) begin
            best = key;
            pick = i;
            pick_solve = s;
          end
        end
      end
      if (pick >= 0) begin
        read_one_expected(pick, pick_solve);
        continue;
      end
      finished = published >= file_solves && cyc >= file_start + stim_count;
      if (finished) break;
      cycles(8);
    end
  endtask

  task automatic play_case(input string name, input bit figures);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    if (figures) begin
      measure_latency();
      pulse_reset(1, 1, 4 * clk_half, reg_period * 2);
      cycles(10);
    end
    source = SOURCE_QUIET;

    // preload the words of cycle 0 before the stimulus
    for (int i = 0; i < REG_WORDS && reg_words[i] != '1 && reg_words[i][67:44] == 0; i++)
      reg_write(reg_words[i][41:32], reg_words[i][31:0]);
    cycles(4);
    file_start = cyc + 2;
    until_cycle(file_start);
    source = SOURCE_FILE;
    expect_read = 0;
    expect_unread = 0;
    $display("case %s starts in cycle %0d", name, file_start);
    fork
      begin
        for (int i = 0; i < REG_WORDS && reg_words[i] != '1; i++) begin
          int at;
          at = reg_words[i][67:44];
          if (at == 0) continue;
          until_cycle(file_start + at);
          reg_write(reg_words[i][41:32], reg_words[i][31:0]);
          $display("case write of %08h to %03h at cycle %0d, acknowledged in cycle %0d",
                   reg_words[i][31:0], reg_words[i][41:32], at, ack_cycle - file_start);
          if (ack_cycle > file_start + at + 120)
            fail($sformatf("write %0d of the case lands %0d cycles late", i, ack_cycle - file_start - at));
        end
      end
      begin
        if (figures) begin
          until_cycle(file_start + RESET_OFFSET + 80);
          start_window();
          until_cycle(file_start + stim_count);
          report_rate($sformatf("case %s", name));
        end
      end
      read_case_expected();
    join
    source = SOURCE_RANDOM;
    if (blk_index != file_solves)
      fail($sformatf("the stimulus gives %0d blocks, the case file %0d solves", blk_index, file_solves));
    $display("case %s: %0d expected values read and matched, %0d replaced before they could be read",
             name, expect_read, expect_unread);
    if (figures) begin
      int most;
      int measured;
      most = solve_cycles(1, file_solves, measured);
      if (measured == 0) fail("no block moved the outputs, so solve_cycles is not measured");
      else begin
        $display("FIGURE solve_cycles %0d", most);
        if (most > SOLVE_LIMIT) fail($sformatf("solve_cycles is %0d, at most %0d allowed", most, SOLVE_LIMIT));
      end
      $display("FIGURE sample_latency_cycles %0d", latency_found);
      if (latency_found < 0 || latency_found > 13) fail($sformatf("sample_latency_cycles is %0d, at most 13 allowed", latency_found));
      if (latency_found != PATH_LATENCY) fail($sformatf("sample latency is %0d, the interface gives %0d", latency_found, PATH_LATENCY));
    end
  endtask

  // Runs

  // reset kinds
  localparam int RESET_CORE = 1;
  localparam int RESET_PORT = 2;
  localparam int RESET_BOTH = 3;

  int transfer_span;
  int case_count;

  function automatic string reset_name(int kind);
    if (kind == RESET_CORE) return "rst_n";
    if (kind == RESET_PORT) return "reg_rst_n";
    return "rst_n and reg_rst_n";
  endfunction

  function automatic int field_mask(int addr);
    if (addr == ADDR_LENGTH) return 32'hFF;
    if (addr == ADDR_BASE) return 32'h7FFF;
    return 32'hFFFF;
  endfunction

  // clk cycles from reg_req rising to reg_ack low again
  task automatic measure_transfer();
    int value;
    reg_read(ADDR_BASE, value);
    reg_read(ADDR_LENGTH, value);
    transfer_span = cyc - req_cycle;
    $display("a register read takes %0d reg_clk cycles to reg_ack and %0d clk cycles in all",
             ack_wait, transfer_span);
  endtask

  task automatic check_reset_state();
    check_model(ADDR_CONTROL);
    check_model(ADDR_LENGTH);
    check_model(ADDR_BASE);
    check_model(ADDR_STATUS);
    check_model(ADDR_EDGE);
    check_model(ADDR_DELAY + 5);
    check_model(ADDR_COMMON);
    check_model(ADDR_TX_SMOOTH + 3);
    for (int r = 0; r < 4; r++) check_model(ADDR_INTERP + r);
  endtask

  // one transfer with a reset asserted in clk cycle 'at' after reg_req rose
  task automatic reset_case(input int kind, input int at, input bit hold, input bit write,
                            input bit minimum, input int addr, input int other_addr);
    bit core;
    bit port;
    real core_ns;
    real port_ns;
    int new_value;
    int old_value;
    int expected;
    int acks_before;
    int acks_after;
    bit started;
    bit done;
    bit either;
    int waited;
    int after_release;
    int value;
    int third;
    core = kind[0];
    port = kind[1];
    core_ns = (minimum ? 2 : random_range(2, 8)) * 2.0 * clk_half;
    port_ns = (minimum ? 2 : random_range(2, 5)) * reg_period;
    void'(model_read(addr, old_value));
    new_value = (old_value ^ random_range(1, 255)) & field_mask(addr);
    acks_before = 0;
    acks_after = 0;
    started = 0;
    done = 0;
    either = 0;
    after_release = 0;
    expected = old_value;

    take_port();
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = addr[9:0];
    reg_wdata = new_value;
    reg_req = 1'b1;
    req_cycle = cyc;
    fork
      begin
        @(negedge clk);
        until_cycle(req_cycle + at);
        #0.5;
        if (core) begin
          rst_n = 1'b0;
          model_core_reset();
        end
        if (port) reg_rst_n = 1'b0;
        started = 1;
        fork
          if (core) begin
            #(core_ns);
            rst_n = 1'b1;
          end
          if (port) begin
            #(port_ns);
            reg_rst_n = 1'b1;
          end
        join
        done = 1;
      end
      begin
        waited = 0;
        forever begin
          @(negedge reg_clk);
          waited++;
          if (done) after_release++;
          // keep the dropped request low over one reg_clk edge
          if (started && !hold && reg_req) begin
            reg_req = 1'b0;
            if (acks_before == 0 && write) either = 1;
            continue;
          end
          if (reg_ack && reg_req) begin
            int model_value;
            bit early;

            // An acknowledge up to the third reg_clk edge after rst_n falls
            // ends a transfer finished before the reset, which the reset
            // then undoes in the registers it clears.
            early = started && core && !port && core_fall_edges <= 3;
            void'(model_read(addr, model_value));
            if (early) model_value = old_value;
            if (!write && reg_rdata != model_value)
              fail($sformatf("read of %03h around %s returns %08h, expected %08h", addr,
                             reset_name(kind), reg_rdata, model_value));
            if (write && (!early || addr < ADDR_CONTROL)) model_write(addr, new_value);
            if (started && !early) acks_after++;
            else acks_before++;
            if (early) $display("%s in cycle %0d: acknowledge of the transfer finished before it", reset_name(kind), at);
            if (started && !early && after_release > RESET_ACK_LIMIT)
              fail($sformatf("request held across %s acknowledged %0d reg_clk cycles after the release, at most %0d allowed",
                             reset_name(kind), after_release, RESET_ACK_LIMIT));
            reg_req = 1'b0;
          end
          if (done && !reg_req && !reg_ack) begin
            transfer_now = 1;
            break;
          end
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("transfer of %03h with %s in cycle %0d does not end", addr, reset_name(kind), at));
            reg_req = 1'b0;
            break;
          end
        end
      end
    join
    reg_busy = 0;

    // check the outcome the interface allows
    if (acks_before + acks_after > 1) fail($sformatf("%0d acknowledges for one transfer", acks_before + acks_after));
    if (hold && acks_before == 0 && acks_after != 1)
      fail($sformatf("request held across %s in cycle %0d: %0d acknowledges after the release, expected 1",
                     reset_name(kind), at, acks_after));
    if (!hold && acks_before == 0 && acks_after != 0)
      fail($sformatf("dropped request acknowledged after %s in cycle %0d", reset_name(kind), at));
    if (either && core && addr >= ADDR_CONTROL) either = 0;

    // start an access in the first reg_clk cycle after the reset ends
    third = random_range(1, 200) & field_mask(other_addr);
    if (!transfer_now) @(negedge reg_clk);
    transfer_now = 1;
    reg_write(other_addr, third);
    reg_read(addr, value);
    if (either) begin
      if (value != old_value && value != new_value)
        fail($sformatf("write of %03h dropped by %s reads %08h, neither %08h nor %08h", addr,
                       reset_name(kind), value, old_value, new_value));
      model_write(addr, value);
    end else begin
      void'(model_read(addr, expected));
      if (value != expected)
        fail($sformatf("%03h reads %08h after %s in cycle %0d of a %s (%s), expected %08h", addr, value,
                       reset_name(kind), at, write ? "write" : "read", hold ? "held" : "dropped", expected));
    end
    check_model(other_addr);
  endtask

  // random registers, traffic and sometimes a block before a reset case
  task automatic random_activity(input bit with_block, output bit block_started);
    int count;
    int value;
    bit idle;
    block_started = 0;
    idle = !blk_active && cyc > maybe_busy_until;
    count = random_range(1, 3);
    for (int i = 0; i < count; i++) begin
      case (random_range(0, 5))
        0: if (idle) reg_write(ADDR_CONTROL, 1 | (random_range(0, 3) << 1) | (random_range(0, 7) << 3) | (random_range(0, 1) << 6));
        1: if (idle) reg_write(ADDR_LENGTH, random_range(8, 60));
        2: if (idle) reg_write(ADDR_BASE, random_range(0, 32767));
        3: if (idle) reg_write(ADDR_INTERP + random_range(0, 3), random_range(0, 32767));
        4: reg_write(ADDR_PILOT + random_range(128, 254), random_range(0, 65535));
        default: check_model(ADDR_PILOT + random_range(0, 63));
      endcase
    end
    if (with_block && idle) begin
      int start;
      strobe_times.push_back(cyc + random_range(2, 40));
      start = strobe_times[strobe_times.size() - 1];
      until_cycle(start + 1);
      block_started = blk_active;
      cycles(random_range(0, m_length_field + LAGS + 120));
    end
  endtask

  // value that a register reads after a write of data
  function automatic int stored_value(int addr, int data);
    int shift;
    if (addr == ADDR_CONTROL) begin
      shift = (data >> 3) & 7;
      if (shift > 5) shift = 5;
      return (data & 32'h47) | (shift << 3) | (int'(m_restart) << 7);
    end
    if (addr == ADDR_LENGTH) return data & 32'hFF;
    if (addr == ADDR_BASE) return data & 32'h7FFF;
    return data & 32'hFFFF;
  endfunction

  // reg_rst_n alone at a chosen phase of clk, in the middle of a stream of writes
  task automatic port_reset_stream(input int trial);
    int reset_at;
    real reset_delay;
    real reset_ns;
    bit reset_started;
    bit reset_done;
    bit hold;
    string mode;
    int unsure_addr [$];
    int unsure_old [$];
    int unsure_new [$];
    hold = trial[0];
    mode = hold ? "held" : "dropped";
    reset_started = 0;
    reset_done = 0;
    reset_at = NEVER;
    reset_delay = 0.3 + (trial % 8) * 1.03;
    reset_ns = (trial % 3 == 0 ? 2 : random_range(2, 4)) * reg_period;
    fork
      begin
        take_port();
        for (int w = 0; w < 12; w++) begin
          int addr;
          int data;
          int old_value;
          bit before_reset;
          bit interrupted;
          bit acked;
          int waited;
          case (random_range(0, 7))
            0: addr = ADDR_CONTROL;
            1: addr = ADDR_LENGTH;
            2: addr = ADDR_BASE;
            3: addr = ADDR_PILOT + random_range(0, 1);
            default: addr = ADDR_PILOT + random_range(0, 255);
          endcase
          if (w == 5) addr = ADDR_PILOT + (trial & 1);
          if (w == 6) addr = ADDR_PILOT + random_range(2, 255);
          data = int'(random32() & 16'hFFFF);
          if (addr == ADDR_CONTROL) data = 1 | (data & 8'h7E);
          if (addr == ADDR_LENGTH) data = random_range(16, 255);
          void'(model_read(addr, old_value));
          @(negedge reg_clk);
          reg_we = 1'b1;
          reg_addr = addr[9:0];
          reg_wdata = data;
          reg_req = 1'b1;

          // reset inside one of the two pilot writes, a little later in each stream
          if (w == 5 + trial / 3) begin
            reset_at = cyc + 4 * (trial % 3) + 1;
            $display("reg_rst_n for %.1f ns in cycle %0d + %.2f ns, %0d cycles into a write of PILOT[%0d] (%s)",
                     reset_ns, reset_at, reset_delay, reset_at - cyc, addr, mode);
          end
          before_reset = !reset_started;
          interrupted = 0;
          acked = 0;
          waited = 0;
          while (!acked && waited < REG_TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
            if (reg_ack) acked = 1;
            else if (reset_started && before_reset && !interrupted) begin
              interrupted = 1;
              if (!hold) break;
            end
          end
          if (!acked && !interrupted) fail($sformatf("no reg_ack for the write of %03h in a stream", addr));
          reg_req = 1'b0;
          if (acked) begin
            model_write(addr, data);
            for (int i = unsure_addr.size() - 1; i >= 0; i--) begin
              if (unsure_addr[i] == addr) begin
                unsure_addr.delete(i);
                unsure_old.delete(i);
                unsure_new.delete(i);
              end
            end
          end else begin
            $display("write of %03h dropped by reg_rst_n", addr);
            unsure_addr.push_back(addr);
            unsure_old.push_back(old_value);
            unsure_new.push_back(stored_value(addr, data));
            while (!reset_done) @(negedge reg_clk);
          end
          waited = 0;
          while (reg_ack && waited < 64) begin
            @(negedge reg_clk);
            waited++;
          end
        end
        reg_busy = 0;
      end
      begin
        while (cyc < reset_at) @(negedge clk);
        #(reset_delay);
        reg_rst_n = 1'b0;
        reset_started = 1;
        #(reset_ns);
        reg_rst_n = 1'b1;
        reset_done = 1;
      end
    join

    // every word and register holds its old or its new value
    foreach (unsure_addr[i]) begin
      int value;
      reg_read(unsure_addr[i], value);
      if (value != unsure_old[i] && value != unsure_new[i])
        fail($sformatf("%03h reads %08h after a write dropped by reg_rst_n, neither %08h nor %08h", unsure_addr[i],
                       value, unsure_old[i], unsure_new[i]));
      else
        model_write(unsure_addr[i], value);
    end
    for (int n = 0; n < 256; n++) check_model(ADDR_PILOT + n);
    check_model(ADDR_CONTROL);
    check_model(ADDR_LENGTH);
    check_model(ADDR_BASE);
  endtask

  // Smoothing to the exact measurement

  // every path at a whole lag with no noise, so every block measures the same
  task automatic exact_block(input int lags[16], output int start);
    inject_clear();
    for (int r = 0; r < 4; r++)
      for (int t = 0; t < 4; t++) begin
        inject_delay[r][t] = lags[4 * r + t];
        inject_main_i[r][t] = 150 + 20 * t;
        inject_main_q[r][t] = 90 - 20 * t;
      end

    // Path (1, 3) is kept weaker than the paths of its receiver that are
    // fitted before it, so a peak search that takes fit reads as drain
    // words moves its peak.
    inject_main_i[1][3] = 100;
    inject_main_q[1][3] = 20;
    inject_set = m_set;
    inject_length = m_length_field + 1;
    inject_start = cyc + 40;
    inject_on = 1;
    start = inject_start;
    strobe_times.push_back(start);
    until_cycle(start + 1);
  endtask

  function automatic longint measured_value(int i);
    if (i == 0) return m_solve.common;
    if (i < 5) return m_solve.rx_part[i - 1];
    return m_solve.tx_part[i - 5];
  endfunction

  localparam int APPROACH_NONE = 0;
  localparam int APPROACH_BELOW = 1;
  localparam int APPROACH_ABOVE = 2;

  // run blocks on one placement until all nine smoothed values equal the measurement
  task automatic smooth_to(input int lags[16], input int stream, input int approach);
    int start;
    int blocks;
    int base;
    int setting_before;
    bit settled;
    exact_block(lags, start);
    wait_solve();
    blocks = 1;
    $display("measured c %0d, a %0d %0d %0d %0d, b %0d %0d %0d %0d", m_solve.common, m_solve.rx_part[0],
             m_solve.rx_part[1], m_solve.rx_part[2], m_solve.rx_part[3], m_solve.tx_part[0], m_solve.tx_part[1],
             m_solve.tx_part[2], m_solve.tx_part[3]);

    // choose the base delay that puts the stream at 128 settings once smoothed
    base = int'((4080 + m_solve.common + m_solve.rx_part[stream] + 31) / 32);
    reg_write(ADDR_BASE, base);
    setting_before = m_solve.setting_for(base, stream);
    if ((approach == APPROACH_BELOW && setting_before >= 128) || (approach == APPROACH_ABOVE && setting_before <= 128))
      fail($sformatf("bench: stream %0d starts at %0d settings, not %s 128", stream, setting_before,
                     approach == APPROACH_BELOW ? "below" : "above"));
    $display("base delay %0d: stream %0d moves from %0d settings toward 128", base, stream, setting_before);
    settled = 0;
    while (!settled && blocks < 240) begin
      bit near;
      exact_block(lags, start);
      wait_solve();
      blocks++;
      settled = 1;
      near = 0;
      for (int i = 0; i < 9; i++) begin
        longint gap;
        gap = measured_value(i) - m_solve.smooth[i];
        if (gap != 0) settled = 0;
        if (gap > -40 && gap < 40 && gap != 0) near = 1;
      end
      if (near || settled || (blocks % 16) == 0) begin
        for (int a = ADDR_COMMON_SMOOTH; a < ADDR_COMMON_SMOOTH + 9; a++) check_model(a);
        check_model(ADDR_INTERP + stream);
      end
    end
    if (!settled) fail($sformatf("bench: the smoothed values have not reached the measurement after %0d blocks", blocks));
    $display("all nine smoothed values reach the measurement after %0d blocks", blocks);

    // hold there
    for (int b = 0; b < 2; b++) begin
      exact_block(lags, start);
      wait_solve();
    end
    check_results(0);
    check_reg(ADDR_INTERP + stream, interp_word(4, 0), "setting at 128, 4 samples");
    inject_clear();
  endtask

  task automatic smooth_exact();
    int level_high [16];
    int level_split [16];
    $display("smoothing with shift 5 from the reset state");
    pulse_reset(1, 0, 2 * 2.0 * clk_half, 0);
    cycles(10);
    reg_write(ADDR_CONTROL, 1 | (1 << 1) | (5 << 3) | (1 << 6));
    reg_write(ADDR_LENGTH, 63);

    // every path at lag 3, then rows at 3, 1, 2 and 2 with unequal columns
    level_high = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    level_split = '{3, 3, 3, 3, 1, 1, 1, 1, 3, 1, 2, 2, 2, 2, 2, 2};
    smooth_to(level_high, 1, APPROACH_NONE);
    smooth_to(level_split, 1, APPROACH_BELOW);
    smooth_to(level_high, 1, APPROACH_ABOVE);
  endtask

  // reset cases with the synchronizers bypassed, then samples through every stream
  task automatic bypass_cases();
    $display("test_mode 1: reset cases with the synchronizers bypassed");
    @(negedge clk);
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    model_core_reset();
    cycles(2);
    test_mode = 1'b1;
    cycles(2);
    #0.5;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(8);
    for (int i = 0; i < 12; i++) begin
      reset_case((i % 3) == 2 ? RESET_PORT : RESET_CORE, random_range(0, transfer_span), (i & 1) == 0,
                 (i % 3) != 1, 1, (i & 1) ? ADDR_LENGTH : ADDR_BASE, (i & 1) ? ADDR_BASE : ADDR_LENGTH);
    end
    check_reset_state();
    cycles(RESET_OFFSET + 100);

    // leave test_mode while both resets are asserted
    @(negedge clk);
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    model_core_reset();
    cycles(2);
    test_mode = 1'b0;
    cycles(2);
    #0.5;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(8);
    check_reset_state();
  endtask

  int sweep_pilot_words;

  task automatic reset_sweep(input int kinds[$], input bit minimum, input bit random_state);
    int spans;
    measure_transfer();
    spans = transfer_span + 6;
    $display("reset sweep over %0d clk cycles of a transfer, %s lengths", spans, minimum ? "minimum" : "random");
    for (int at = 0; at < spans; at++) begin
      foreach (kinds[i]) begin
        for (int variant = 0; variant < 3; variant++) begin
          bit hold;
          bit write;
          bit block_started;
          int addr;
          int other;
          hold = variant != 1;
          write = variant != 2;
          block_started = 0;
          if (random_state) random_activity((case_count % 5) == 0, block_started);
          addr = (case_count & 1) ? ADDR_LENGTH : ADDR_BASE;
          other = (case_count & 1) ? ADDR_BASE : ADDR_LENGTH;
          if (sweep_pilot_words > 0 && (case_count % 3) == 2)
            addr = ADDR_PILOT + random_range(0, sweep_pilot_words - 1);
          if (random_state && (blk_active || cyc <= maybe_busy_until)) begin
            addr = ADDR_LENGTH;
            other = ADDR_PILOT + 255;
          end
          reset_case(kinds[i], at, hold, write, minimum, addr, other);
          case_count++;
          if (kinds[i] != RESET_PORT && (case_count % 9) == 0) check_reset_state();
          if (block_started && kinds[i] == RESET_PORT) begin
            if (blk_active) until_cycle(blk_last + 1);
            wait_solve();
            check_results(0);
          end
        end
      end
      if ((at % 8) == 7) begin
        $display("reset sweep: cycle %0d of %0d done, %0d cases", at + 1, spans, case_count);
        cycles(RESET_OFFSET + 40);
      end
    end
  endtask


  task automatic run_workload();
    watchdog_cycles = 60000;
    start_run();
    play_case("workload", 1);
  endtask

  task automatic run_smooth();
    watchdog_cycles = 320000;
    start_run();
    play_case("smooth", 0);
    smooth_exact();
  endtask

  task automatic run_rst_core();
    int kinds[$];
    watchdog_cycles = 120000;
    start_run();
    load_pilots(32);
    sweep_pilot_words = 32;
    kinds = '{RESET_CORE};
    reset_sweep(kinds, 0, 0);
    bypass_cases();
  endtask

  task automatic run_rst_reg();
    int kinds[$];
    watchdog_cycles = 200000;
    start_run();
    kinds = '{RESET_PORT};
    reset_sweep(kinds, 0, 0);

    // pilot words and registers across reg_rst_n in a stream of writes
    load_pilots(256);
    for (int trial = 0; trial < 6; trial++) begin
      int start;
      port_reset_stream(trial);
      if (trial & 1) begin
        $display("block on the pilot memory as read back");
        pilot_block(1, 0, 0, start);
        wait_solve();
        check_results(1);
      end
    end
  endtask

  task automatic run_rst_min();
    int kinds[$];
    watchdog_cycles = 250000;
    start_run();
    load_pilots(256);
    kinds = '{RESET_CORE, RESET_PORT, RESET_BOTH};
    reset_sweep(kinds, 1, 1);
    cycles(RESET_OFFSET + 40);
  endtask

  // Lag numbering

  task automatic check_lag(input int delay);
    int value;
    for (int p = 0; p < 16; p++) begin
      if (m_solve.peak[p] != delay)
        fail($sformatf("bench: path %0d of the pilot at lag %0d peaks at lag %0d in the reference", p, delay, m_solve.peak[p]));
      reg_read(ADDR_DELAY + p, value);
      if (value < 32 * delay - 16 || value > 32 * delay + 16)
        fail($sformatf("DELAY[%0d] is %0d for a pilot at lag %0d", p, value, delay));
    end
    reg_read(ADDR_EDGE, value);
    if (value != ((delay == 0 || delay == LAGS - 1) ? 32'hFFFF : 0))
      fail($sformatf("EDGE_FLAGS is %04h for a pilot at lag %0d", value, delay));
  endtask

  task automatic run_lags();
    int start;
    int value;
    watchdog_cycles = 120000;
    start_run();
    source = SOURCE_RANDOM;
    random_limit = 40;
    load_pilots(256);
    for (int delay = 0; delay < LAGS; delay++) begin
      reg_write(ADDR_CONTROL, 1 | ((delay % 4) << 1) | (1 << 3) | (1 << 6));
      $display("pilot at lag %0d, set %0d, 256 chips", delay, delay % 4);
      pilot_block(delay, 0, 0, start);
      wait_solve();
      check_results(delay == 0 || delay == LAGS - 1 || delay == 2);
      check_lag(delay);
    end

    // place the pilot on a different lag for every path
    $display("pilot at a different lag on every path");
    pilot_block(0, 9, 1, start);
    wait_solve();
    check_results(1);

    // restart, so that the next solve loads its measurement
    reg_write(ADDR_CONTROL, 1 | (2 << 3) | (1 << 6) | (1 << 7));
    check_model(ADDR_CONTROL);
    pilot_block(2, 5, 0, start);
    wait_solve();
    check_results(0);
    inject_clear();

    // STATUS.bank must return to 0 with rst_n after a drain into bank 1
    if (m_bank_latest == 0) begin
      strobe_in(6, start);
      wait_solve();
    end
    $display("rst_n after a drain into bank %0d", m_bank_latest);
    pulse_reset(1, 0, 2 * 2.0 * clk_half, 0);
    cycles(10);
    check_reset_state();
  endtask

  // Gaps in rx_valid

  task automatic run_gaps();
    int start;
    watchdog_cycles = 60000;
    start_run();
    source = SOURCE_RANDOM;
    reg_write(ADDR_CONTROL, 1 | (1 << 3));
    load_pilots(64);
    reg_write(ADDR_LENGTH, 63);
    cycles(RESET_OFFSET + 20);
    for (int g = 0; g < 4; g++) begin
      $display("gaps on stream %0d", g);
      gap_stream = g;
      gap_percent = 25 + 10 * g;
      if (g & 1) begin
        for (int r = 0; r < 4; r++) reg_write(ADDR_INTERP + r, interp_word(500 + 3 * r + g, 3 + 7 * g + r));
      end
      cycles(900);
    end

    // hold one stream invalid for a while
    gap_stream = 2;
    gap_percent = 100;
    cycles(60);
    gap_percent = 30;
    cycles(100);

    // correlate a block with gaps
    $display("block with gaps on stream 1");
    gap_stream = 1;
    gap_percent = 20;
    strobe_in(8, start);
    wait_solve();
    check_results(1);

    // reset in the middle of gaps
    $display("rst_n during gaps");
    gap_stream = 3;
    gap_percent = 40;
    pulse_reset(1, 0, 3 * 2.0 * clk_half, 0);
    cycles(RESET_OFFSET + 200);
    gap_stream = -1;
    cycles(100);
  endtask

  // Offset steps

  task automatic run_steps();
    int offsets [4];
    int phases [4];
    int steps [$];
    watchdog_cycles = 60000;
    start_run();
    source = SOURCE_RANDOM;
    reg_write(ADDR_CONTROL, 1 | (1 << 3));
    cycles(RESET_OFFSET + 40);
    start_window();
    foreach (offsets[r]) offsets[r] = RESET_OFFSET;
    steps = '{1, -1, 5, -7, 2, -2, 40, -60, 3, 0, -1, 1};

    // step stream 0 through gaps, so that held and skipped taps carry their valid bits
    gap_stream = 0;
    gap_percent = 30;
    foreach (steps[s]) begin
      $display("offset step %0d", steps[s]);
      for (int r = 0; r < 4; r++) begin
        int step;
        step = (r & 1) ? -steps[s] : steps[s];
        offsets[r] = offsets[r] + step + (step != 0 ? r : 0);
        reg_write(ADDR_INTERP + r, interp_word(offsets[r], (s * 5 + r * 9) % 32));
      end
      cycles(random_range(5, 90));
    end

    // load new targets while the offset still steps
    $display("new targets while stepping");
    for (int r = 0; r < 4; r++) reg_write(ADDR_INTERP + r, interp_word(offsets[r] + 50, r));
    cycles(15);
    for (int r = 0; r < 4; r++) reg_write(ADDR_INTERP + r, interp_word(offsets[r] - 30, 31 - r));
    cycles(20);
    for (int r = 0; r < 4; r++) reg_write(ADDR_INTERP + r, interp_word(offsets[r] + 10, 16));
    cycles(200);
    gap_stream = -1;
    report_rate("offset steps");
    for (int r = 0; r < 4; r++) check_model(ADDR_INTERP + r);

    // take offset and phase in the same output, one step and several
    $display("moves checked output by output");
    for (int r = 0; r < 4; r++) begin
      reg_write(ADDR_INTERP + r, interp_word(5, 31));
      offsets[r] = 5;
      phases[r] = 31;
    end
    cycles(OFFSET_MAX + 60);
    strict_move(6, 0, offsets, phases);
    strict_move(5, 31, offsets, phases);
    strict_move(9, 7, offsets, phases);
    strict_move(3, 20, offsets, phases);
    strict_move(3, 5, offsets, phases);
    strict_move(8, 5, offsets, phases);
    strict_move(7, 0, offsets, phases);
    strict_move(12, 16, offsets, phases);
    for (int r = 0; r < 4; r++) check_model(ADDR_INTERP + r);
  endtask

  // Moves checked output by output

  // offset in use after a given number of steps toward the target
  function automatic int moved_offset(int from, int to, int steps);
    if (to > from) return (from + steps > to) ? to : from + steps;
    return (from - steps < to) ? to : from - steps;
  endfunction

  // the recorded output of stream k in cycle n against one offset and phase
  function automatic bit output_fits(int k, int n, int offset, int phase);
    int j;
    int slot;
    j = n - offset - PATH_LATENCY;
    slot = n % HISTORY;
    if (!sample_seen_valid[k][slot]) return 0;
    return sample_seen_i[k][slot] == expected_sample(k, j, phase, 0)
        && sample_seen_q[k][slot] == expected_sample(k, j, phase, 1);
  endfunction

  function automatic string setting_name(int offset, int phase);
    return $sformatf("%0d + %0d/32", offset, phase);
  endfunction

  // Every output before cycle n0 must follow the old setting, and every
  // output from n0 on the new phase with the offset stepped once per cycle.
  // Some n0 must explain the whole window.
  function automatic void check_move(int k, int from, int phase_from, int to, int phase_to,
                                     int first, int last);
    int span;
    int best;
    int best_fit;
    span = (to > from) ? to - from : from - to;
    for (int n = first - 8; n <= last + span + 16; n++) begin
      for (int tap = -1; tap <= 2; tap++) begin
        int j;
        j = n - from - PATH_LATENCY - tap;
        if (tap_state(k, j) != TAP_VALID || tap_state(k, n - to - PATH_LATENCY - tap) != TAP_VALID) begin
          fail($sformatf("bench: stream %0d has no valid taps for the move checked in cycle %0d", k, n));
          return;
        end
      end
    end
    best = -1;
    best_fit = -1;
    for (int n0 = first; n0 <= last; n0++) begin
      int fitted;
      fitted = 0;
      for (int n = first - 8; n <= last + span + 16; n++) begin
        bit fits;
        if (n < n0) fits = output_fits(k, n, from, phase_from);
        else fits = output_fits(k, n, moved_offset(from, to, n - n0 + 1), phase_to);
        if (!fits) break;
        fitted++;
      end
      if (fitted == last + span + 25 - first) begin
        $display("stream %0d: %s to %s shows whole from cycle %0d", k, setting_name(from, phase_from),
                 setting_name(to, phase_to), n0);
        return;
      end
      if (fitted > best_fit) begin
        best_fit = fitted;
        best = n0;
      end
    end

    // name the setting that the first wrong output shows
    begin
      int n;
      string shown;
      n = first - 8 + best_fit;
      shown = "no setting near the move";
      for (int offset = ((from < to) ? from : to) - 1; offset <= ((from < to) ? to : from) + 1; offset++) begin
        if (output_fits(k, n, offset, phase_from)) shown = setting_name(offset, phase_from);
        if (output_fits(k, n, offset, phase_to)) shown = setting_name(offset, phase_to);
      end
      fail($sformatf("stream %0d: move from %s to %s is not taken in one output; with the change in cycle %0d the output of cycle %0d shows %s",
                     k, setting_name(from, phase_from), setting_name(to, phase_to), best, n, shown));
    end
  endfunction

  // write one setting to every stream, then check each stream's outputs
  task automatic strict_move(input int offset, input int phase, inout int offsets[4], inout int phases[4]);
    int first [4];
    int last [4];
    int span;
    span = 0;
    for (int r = 0; r < 4; r++) begin
      reg_write(ADDR_INTERP + r, interp_word(offset, phase));
      first[r] = req_cycle;
      last[r] = ack_cycle + WRITE_REACH + PATH_LATENCY;
      if ((offset > offsets[r] ? offset - offsets[r] : offsets[r] - offset) > span)
        span = offset > offsets[r] ? offset - offsets[r] : offsets[r] - offset;
    end
    until_cycle(last[3] + span + 40);
    for (int r = 0; r < 4; r++) begin
      check_move(r, offsets[r], phases[r], offset, phase, first[r], last[r]);
      offsets[r] = offset;
      phases[r] = phase;
    end
  endtask

  // Offset limits

  task automatic run_limits();
    int start;
    int words [$];
    watchdog_cycles = 80000;
    start_run();
    source = SOURCE_RANDOM;
    reg_write(ADDR_CONTROL, 1 | (1 << 3));
    cycles(RESET_OFFSET + 40);
    words = '{interp_word(1, 0), interp_word(1, 31), interp_word(0, 7), interp_word(1022, 0),
              interp_word(1023, 31), interp_word(1022, 31), interp_word(0, 0), 32'hFFFF_FFFF};
    foreach (words[w]) begin
      $display("INTERP %08h on every stream", words[w]);
      for (int r = 0; r < 4; r++) reg_write(ADDR_INTERP + r, words[w]);
      cycles(1060);
      for (int r = 0; r < 4; r++) check_model(ADDR_INTERP + r);
    end

    // clamp a measured delay beyond the base delay, then the top of the range
    load_pilots(64);
    reg_write(ADDR_LENGTH, 63);
    reg_write(ADDR_CONTROL, 1 | (1 << 6));
    reg_write(ADDR_BASE, 32);
    $display("base delay of one sample against a pilot at lag %0d", LAGS - 2);
    pilot_block(LAGS - 2, 0, 0, start);
    wait_solve();
    check_results(0);
    for (int r = 0; r < 4; r++)
      if (m_interp[r] != interp_word(1, 0)) fail($sformatf("bench: stream %0d is not clamped at offset 1", r));
    cycles(1100);
    reg_write(ADDR_BASE, 32'h7FFF);
    $display("largest base delay against a pilot at lag 0");
    pilot_block(0, 0, 0, start);
    wait_solve();
    check_results(0);
    cycles(1100);
    inject_clear();
  endtask

  // Requests that meet

  // solve whose shift, update or base delay was written while it ran
  task automatic open_solve();
    solve_model first;
    solve_model second;
    int value;
    int pick;
    int old_update;
    first = held_first;
    second = held_second;
    old_update = held_update;
    m_solves = (m_solves + 1) & 255;
    wait_solve();
    pick = 0;
    for (int choice = 1; choice <= 2 && pick == 0; choice++) begin
      solve_model trial;
      int update;
      int base;
      bit fits;
      trial = choice == 1 ? first : second;
      update = choice == 1 ? old_update : m_update;
      fits = 1;
      for (int i = 0; i < 9; i++) begin
        reg_read(ADDR_COMMON_SMOOTH + i, value);
        if (value != int'(trial.smooth[i])) fits = 0;
      end
      for (int r = 0; r < 4; r++) begin
        int word;
        word = update ? interp_word(trial.setting[r] >> 5, trial.setting[r] & 31) : m_interp[r];
        reg_read(ADDR_INTERP + r, value);
        if (value != word) fits = 0;
      end
      if (fits) pick = choice;
    end
    if (pick == 0) begin
      fail("a solve with a control write during it matches neither the old nor the new settings");
      return;
    end
    $display("the solve used the %s settings", pick == 1 ? "old" : "new");
    m_solve = pick == 1 ? first : second;
    m_restart = 0;
    m_has_solve = 1;
    m_settings_valid = 1;
    m_bank_latest = blk_bank;
    if ((pick == 1 && old_update) || (pick == 2 && m_update))
      for (int r = 0; r < 4; r++) m_interp[r] = interp_word(m_solve.setting[r] >> 5, m_solve.setting[r] & 31);
    for (int r = 0; r < 4; r++) settle_tracking(r, m_interp[r]);
    check_results(0);
  endtask

  // a strobe every other cycle while the unit is surely busy
  task automatic strobe_storm(input int start);
    until_cycle(start + 2);
    strobe_toggle = 1;
    until_cycle(busy_until - 4);
    strobe_toggle = 0;
  endtask

  task automatic run_collide();
    int start;
    int value;
    int base_at;
    int update_show;
    int write_show;
    int release_at;
    watchdog_cycles = 120000;
    start_run();
    source = SOURCE_RANDOM;
    load_pilots(256);

    // strobe in the first cycles after a reset
    for (int pair = 0; pair < 2; pair++) begin
      $display("strobes in cycles %0d and %0d after a reset", pair, pair + 2);
      @(negedge clk);
      release_at = cyc + 2;
      strobe_times.push_back(release_at + pair);
      strobe_times.push_back(release_at + pair + 2);
      #0.5;
      rst_n = 1'b0;
      model_core_reset();
      #(2 * 2.0 * clk_half);
      rst_n = 1'b1;
      cycles(12);
      check_model(ADDR_STATUS);
      strobe_in(4, start);
      reg_read(ADDR_STATUS, value);
      if (!value[0]) fail("a strobe 20 cycles after a reset does not start a block");
      wait_solve();
      check_results(0);
    end

    // The first strobe that can start a block rises in cycle 6 after the
    // release, so its chips 0 and 1 come from the prefetch made just before.
    for (int trial = 0; trial < 3; trial++) begin
      int first;
      int second;
      first = trial == 1 ? 5 : 1;
      second = trial == 1 ? 7 : 6;
      $display("new PILOT words 0 and 1, then strobes in cycles %0d and %0d after a reset", first, second);
      reg_write(ADDR_PILOT, int'(random32() & 16'hFFFF));
      reg_write(ADDR_PILOT + 1, int'(random32() & 16'hFFFF));
      @(negedge clk);
      release_at = cyc + 2;
      strobe_times.push_back(release_at + first);
      strobe_times.push_back(release_at + second);
      #0.5;
      rst_n = 1'b0;
      model_core_reset();
      #(2 * 2.0 * clk_half);
      rst_n = 1'b1;
      until_cycle(release_at + second + 2);
      if (!blk_active) fail($sformatf("bench: the strobe in cycle %0d after a reset starts no block", second));
      reg_read(ADDR_STATUS, value);
      if (!value[0]) fail($sformatf("a strobe in cycle %0d after a reset does not start a block", second));
      wait_solve();
      check_results(1);
    end

    // rewrite words 0 and 1 in the first reg_clk cycle after a reset
    $display("PILOT words 0 and 1 written at once after a reset");
    pulse_reset(1, 0, 2 * 2.0 * clk_half, 0);
    @(negedge reg_clk);
    transfer_now = 1;
    reg_write(ADDR_PILOT, int'(random32() & 16'hFFFF));
    reg_write(ADDR_PILOT + 1, int'(random32() & 16'hFFFF));
    strobe_in(4, start);
    wait_solve();
    check_results(1);

    // meet a 256-chip block with strobes, control, pilot and correlation accesses
    reg_write(ADDR_CONTROL, 1 | (1 << 1) | (3 << 3) | (1 << 6));
    $display("strobes, CONTROL, BASE_DELAY and PILOT writes during a block");
    strobe_in(6, start);
    fork
      strobe_storm(start);
      begin
        reg_write(ADDR_CONTROL, 1 | (2 << 1) | (3 << 3) | (1 << 6));
        reg_write(ADDR_LENGTH, 127);
        reg_write(ADDR_BASE, 16000);
        until_cycle(start + 120);
        reg_write(ADDR_PILOT + 200, int'(random32() & 16'hFFFF));
        if (ack_cycle < start + 256) fail($sformatf("PILOT write during a broadcast ends in cycle %0d, before the last chip", ack_cycle));
        until_cycle(blk_last + 20);
        $display("CORR read during the drain");
        check_model(ADDR_CORR + 2 * ((blk_bank << 7) | (1 << 5) | (3 << 3) | (LAGS - 1)));
        check_model(ADDR_CORR + 2 * ((blk_bank << 7) | (1 << 5) | (3 << 3) | (LAGS - 1)) + 1);
        reg_read(ADDR_STATUS, value);
        if (!value[0]) fail("STATUS.busy is 0 during the drain and solve");
      end
    join
    wait_solve();
    check_results(1);
    update_show = -1;
    for (int r = 0; r < 4; r++)
      if (shown_at[r][blk_index & 255] - blk_last > update_show) update_show = shown_at[r][blk_index & 255] - blk_last;
    if (update_show < 0) begin
      note("the first update left the outputs unchanged; INTERP writes are timed from an estimate");
      update_show = 400;
    end

    // read the pilot memory during a broadcast, and strobe into the solve
    $display("PILOT read during a broadcast, strobes until %0d cycles after the last sample", update_show - 100);
    strobe_in(6, start);

    // The earlier update showed update_show cycles after its block, so this
    // solve surely still runs 100 cycles before that point.
    if (update_show - 100 > 16 * LAGS) busy_until = blk_last + update_show - 100;
    fork
      strobe_storm(start);
      begin
        check_model(ADDR_PILOT + 100);
        if (ack_cycle < start + 128) fail($sformatf("PILOT read during a broadcast ends in cycle %0d, before the last chip", ack_cycle));
      end
    join
    wait_solve();
    check_results(0);

    // write unlisted and read-only addresses, and check the stored shift
    $display("unlisted and read-only addresses");
    reg_write(10'h105, 32'hFFFF_FFFF);
    check_reg(10'h105, 0, "unlisted address");
    reg_write(10'h1FF, 32'h1234_5678);
    check_reg(10'h1FF, 0, "unlisted address");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_DELAY + 3, 32'h5555_5555);
    reg_write(ADDR_CORR + 10, 32'hAAAA_AAAA);
    check_results(1);
    reg_write(ADDR_CONTROL, 1 | (7 << 3) | (1 << 6));
    check_model(ADDR_CONTROL);

    // rewrite the prefetched words 0 and 1 while idle
    $display("PILOT words 0 and 1 written while idle");
    reg_write(ADDR_PILOT, int'(random32() & 16'hFFFF));
    reg_write(ADDR_PILOT + 1, int'(random32() & 16'hFFFF));
    reg_write(ADDR_LENGTH, 31);
    reg_write(ADDR_CONTROL, 1 | (1 << 3) | (1 << 6));
    pilot_block(1, 0, 0, start);
    strobe_storm(start);
    wait_solve();
    check_results(1);
    if (m_missed_low != 255) fail($sformatf("bench: %0d missed strobes, 255 intended", m_missed_low));

    // write shift, update and base delay while the solve runs
    for (int trial = 0; trial < 3; trial++) begin
      alternative_shift = trial == 1 ? 4 : m_shift;
      alternative_update = trial == 2 ? 0 : m_update;
      alternative_base = trial == 0 ? m_base + 700 : m_base;
      $display("control write %0d cycles after the last sample", 30 + 120 * trial);
      hold_solve = 1;
      pilot_block(2, 4 * trial, 0, start);
      until_cycle(blk_last + 30 + 120 * trial);
      hold_solve = 0;
      if (trial == 0) reg_write(ADDR_BASE, alternative_base);
      if (trial == 1) reg_write(ADDR_CONTROL, 1 | (4 << 3) | (1 << 6));
      if (trial == 2) reg_write(ADDR_CONTROL, 1 | (4 << 3));
      open_solve();
    end
    reg_write(ADDR_CONTROL, 1 | (1 << 3) | (1 << 6));

    // write INTERP around the cycle of an update
    $display("INTERP writes around an update");
    reg_write(ADDR_INTERP + 2, interp_word(m_interp[2] & 1023, ((m_interp[2] >> 10) + 3) & 31));
    cycles(40);
    write_show = shown_at[2][write_id] - req_cycle;
    if (shown_at[2][write_id] < 0) begin
      note("the INTERP write left the outputs unchanged; its latency is estimated");
      write_show = 20;
    end
    $display("an update shows %0d cycles after the last sample, an INTERP write %0d cycles after reg_req",
             update_show, write_show);
    race_stream = 2;
    for (int trial = 0; trial < 6; trial++) begin
      int word;
      int index;
      int solve_word;
      pilot_block(1 + (trial & 1), 3 * trial, 0, start);
      word = interp_word(300 + 40 * trial, trial + 1);
      until_cycle(blk_last + update_show - write_show - 12 + 4 * trial);
      solve_word = m_interp[2];
      index = queue_setting(2, word & 1023, (word >> 10) & 31, cyc, NEVER, 1, -1);
      void'(queue_setting(2, solve_word & 1023, (solve_word >> 10) & 31, cyc, NEVER, 1, blk_index));
      transfer(1, ADDR_INTERP + 2, word, value);
      wait_solve();
      reg_read(ADDR_INTERP + 2, value);
      if (value != word && value != solve_word)
        fail($sformatf("INTERP[2] reads %04h after a write of %04h against an update to %04h", value, word, solve_word));
      else if (value == word) $display("write %0d cycles after the last sample: INTERP[2] keeps the write", req_cycle - blk_last);
      else $display("write %0d cycles after the last sample: INTERP[2] keeps the update", req_cycle - blk_last);
      m_interp[2] = value;
      settle_tracking(2, value);
      cycles(700);
    end
    race_stream = -1;
    check_results(0);
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "smooth": run_smooth();
      "rst_core": run_rst_core();
      "rst_reg": run_rst_reg();
      "rst_min": run_rst_min();
      "collide": run_collide();
      "lags": run_lags();
      "gaps": run_gaps();
      "steps": run_steps();
      "limits": run_limits();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    cycles(20);
    $display("run %s ends in cycle %0d with %0d notes", test_name, cyc, notes);
    finish_run();
  endtask

  // Start

  initial begin
    errors = 0;
    finished = 0;
    notes = 0;
    blk_active = 0;
    blk_bank = 0;
    busy_until = -1;
    maybe_busy_until = -1;
    case_count = 0;
    transfer_span = 0;
    expect_read = 0;
    expect_unread = 0;
    alternative_shift = 0;
    alternative_update = 0;
    alternative_base = 0;
    held_update = 0;
    sweep_pilot_words = 0;
    core_fall_edges = NEVER;
    first_error = "";
    cyc = 0;
    judging = 0;
    core_in_reset = 0;
    release_cycle = 0;
    reg_busy = 0;
    port_ticket = 0;
    port_serving = 0;
    transfer_now = 0;
    req_cycle = 0;
    ack_cycle = 0;
    ack_wait = 0;
    port_ack_before = 0;
    port_req_before = 0;
    port_read_before = 0;
    port_rdata_before = '0;
    port_hold = 0;
    source = SOURCE_RANDOM;
    gap_stream = -1;
    gap_percent = 0;
    random_limit = 2048;
    strobe_toggle = 0;
    strobe_prev = 0;
    hold_solve = 0;
    race_stream = -1;
    window_on = 0;
    window_cycles = 0;
    latency_found = -1;
    write_id = 127;
    stim_count = 0;
    file_start = 0;
    written_from = NEVER;
    unsure_until = NEVER;
    inject_clear();
    inject_start = 0;
    inject_length = 0;
    inject_set = 0;
    foreach (track_lost[k]) track_lost[k] = 0;
    foreach (carried[k]) carried[k] = 0;
    foreach (shown_at[k, b]) shown_at[k][b] = -1;
    foreach (blk_last_of[b]) blk_last_of[b] = 0;
    foreach (m_pilot[n]) begin
      m_pilot[n] = '0;
      m_pilot_known[n] = 0;
    end
    foreach (m_corr_known[b, r, t, l]) begin
      m_corr_known[b][r][t][l] = 0;
      m_corr_i[b][r][t][l] = 0;
      m_corr_q[b][r][t][l] = 0;
    end
    foreach (hist_valid[k, s]) begin
      hist_valid[k][s] = 0;
      hist_i[k][s] = '0;
      hist_q[k][s] = '0;
      sample_seen_i[k][s] = 0;
      sample_seen_q[k][s] = 0;
      sample_seen_valid[k][s] = 0;
    end
    for (int p = 0; p < 32; p++)
      for (int tap = 0; tap < 4; tap++) coefficient[p][tap] = lagrange(p, tap);
    model_core_reset();
    reset_tracking();

    // ports at rest, resets asserted by an edge shortly after
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_i = '0;
    rx_q = '0;
    pilot_strobe = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // read the options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clk_period = 8.333;
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    clk_half = clk_period / 2.0;
    reg_period = 33.333;
    reg_phase = 0.3 + ((seed * 7) % 31);
    if ($value$plusargs("reg_phase_ns=%f", reg_phase)) begin end
    if (reg_phase < 0.1) reg_phase = 0.1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0A3F);
    if (rng_state == 0) rng_state = 1;
    watchdog_cycles = 200000;
    $display("run %s, seed %0d, clk %.3f ns, reg_clk %.3f ns starting at %.3f ns",
             test_name, seed, clk_period, reg_period, reg_phase);
    run_selected();
  end

  // watchdog
  initial begin
    #1;
    while (cyc < watchdog_cycles) #(1000.0);
    fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
