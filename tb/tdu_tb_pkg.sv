// Testbench reference arithmetic

package tdu_tb_pkg;

  import tdu_pkg::*;

  localparam int BUFFER_WORDS = 1024;
  localparam int PATH_LATENCY = 12;
  localparam int OFFSET_MIN = 1;
  localparam int OFFSET_MAX = 1022;
  localparam int RESET_OFFSET = 512;

  // register map
  localparam int ADDR_PILOT = 10'h000;
  localparam int ADDR_CONTROL = 10'h100;
  localparam int ADDR_LENGTH = 10'h101;
  localparam int ADDR_BASE = 10'h102;
  localparam int ADDR_STATUS = 10'h103;
  localparam int ADDR_EDGE = 10'h104;
  localparam int ADDR_DELAY = 10'h110;
  localparam int ADDR_COMMON = 10'h120;
  localparam int ADDR_RX_DELAY = 10'h121;
  localparam int ADDR_TX_DELAY = 10'h125;
  localparam int ADDR_COMMON_SMOOTH = 10'h130;
  localparam int ADDR_RX_SMOOTH = 10'h131;
  localparam int ADDR_TX_SMOOTH = 10'h135;
  localparam int ADDR_INTERP = 10'h140;
  localparam int ADDR_CORR = 10'h200;

  localparam int CONTROL_RESET = 32'h51;
  localparam int LENGTH_RESET = 32'hFF;
  localparam int BASE_RESET = 32'h4000;
  localparam int INTERP_RESET = 32'h200;

  // round to nearest, halves away from zero (den > 0)
  function automatic longint round_div(longint num, longint den);
    longint magnitude;
    magnitude = (num < 0) ? -num : num;
    magnitude = (2 * magnitude + den) / (2 * den);
    return (num < 0) ? -magnitude : magnitude;
  endfunction

  // Lagrange weight of one tap at phase p, in integers: u = -p/32
  function automatic int lagrange(int phase, int tap);
    longint p;
    p = phase;
    case (tap)
      0: return int'(round_div(-p * (32 - p) * (64 - p), 192));
      1: return int'(round_div((p + 32) * (32 - p) * (64 - p), 64));
      2: return int'(round_div(p * (p + 32) * (64 - p), 64));
      default: return int'(round_div(-p * (p + 32) * (32 - p), 192));
    endcase
  endfunction

  function automatic int sat12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic int clip_corr(int value);
    return (value < -2047) ? -2047 : value;
  endfunction

  function automatic int sign12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // wrap to 20-bit two's complement
  function automatic longint wrap20(longint value);
    longint masked;
    masked = value & 64'hF_FFFF;
    return (masked >= 64'h8_0000) ? masked - 64'h10_0000 : masked;
  endfunction

  // smoothing step, rounded away from zero
  function automatic longint smooth_step(longint difference, int shift);
    if (difference < 0) return difference >>> shift;
    return (difference + (longint'(1) << shift) - 1) >>> shift;
  endfunction

  // interpolator setting as read from INTERP
  function automatic int interp_word(int offset, int phase);
    return ((phase & 31) << 10) | (offset & 1023);
  endfunction

  // one queued interpolator setting of a stream
  typedef struct {
    int offset;
    int phase;
    int earliest;
    int deadline;
    bit optional;
    int block;
  } setting_t;

  // one hypothesis about a stream's interpolator, with the offset in use as a range
  class track_state;
    int offset_low;
    int offset_high;
    int offset_target;
    int phase;
    int taken;
    int part;
    int part_value;
    int part_block;
    int lead_cycle;
    int shown_block;
    int shown_cycle;
    int code;
    bit phase_changed;

    function new();
      offset_low = RESET_OFFSET;
      offset_high = RESET_OFFSET;
      offset_target = RESET_OFFSET;
      phase = 0;
      taken = 0;
      part = 0;
      part_value = 0;
      part_block = -1;
      lead_cycle = 0;
      shown_block = -1;
      shown_cycle = -1;
      code = 3;
      phase_changed = 0;
    endfunction

    // copy for the next output, with no change taken yet
    function track_state copy();
      track_state other;
      other = new();
      other.offset_low = offset_low;
      other.offset_high = offset_high;
      other.offset_target = offset_target;
      other.phase = phase;
      other.taken = taken;
      other.part = part;
      other.part_value = part_value;
      other.part_block = part_block;
      other.lead_cycle = lead_cycle;
      other.shown_block = shown_block;
      other.shown_cycle = shown_cycle;
      other.code = code;
      return other;
    endfunction

    // same settings taken, so the offsets in use may be joined
    function bit joins(track_state other);
      if (offset_target != other.offset_target || phase != other.phase) return 0;
      if (taken != other.taken || part != other.part) return 0;
      if (part != 0 && (part_value != other.part_value || lead_cycle != other.lead_cycle)) return 0;
      return offset_low <= other.offset_high + 1 && other.offset_low <= offset_high + 1;
    endfunction

    function void absorb(track_state other);
      if (other.offset_low < offset_low) offset_low = other.offset_low;
      if (other.offset_high > offset_high) offset_high = other.offset_high;
    endfunction
  endclass

  // solve of one pilot block, from its accumulators
  class solve_model;
    longint acc_i[4][4][8];
    longint acc_q[4][4][8];
    longint power[4][4][8];
    int peak[16];
    int tau[16];
    int edge_flags;
    longint common;
    longint rx_part[4];
    longint tx_part[4];
    longint smooth[9];
    bit smooth_loaded;
    int setting[4];

    function new();
      smooth_loaded = 0;
      foreach (smooth[i]) smooth[i] = 0;
      foreach (setting[r]) setting[r] = 0;
      edge_flags = 0;
      common = 0;
      foreach (tau[i]) tau[i] = 0;
      foreach (rx_part[i]) rx_part[i] = 0;
      foreach (tx_part[i]) tx_part[i] = 0;
    endfunction

    function solve_model copy();
      solve_model other;
      other = new();
      other.acc_i = acc_i;
      other.acc_q = acc_q;
      other.smooth = smooth;
      other.smooth_loaded = smooth_loaded;
      return other;
    endfunction

    // setting of stream r in 1/32 sample from the smoothed state
    function int setting_for(int base_delay, int r);
      longint value;
      value = (32 * longint'(base_delay) - smooth[0] - smooth[1 + r] + 16) >>> 5;
      if (value < 32) value = 32;
      if (value > 32735) value = 32735;
      return int'(value);
    endfunction

    function void fit_paths();
      for (int r = 0; r < 4; r++) begin
        for (int t = 0; t < 4; t++) begin
          int k;
          longint best;
          int delta;
          k = 0;
          best = -1;
          for (int l = 0; l < LAGS; l++) begin
            power[r][t][l] = acc_i[r][t][l] * acc_i[r][t][l] + acc_q[r][t][l] * acc_q[r][t][l];
            if (power[r][t][l] > best) begin
              best = power[r][t][l];
              k = l;
            end
          end
          delta = 0;
          if (k == 0 || k == LAGS - 1) begin
            edge_flags |= 1 << (4 * r + t);
          end else begin
            longint y0;
            longint y1;
            longint y2;
            longint num;
            longint den;
            longint magnitude;
            y0 = power[r][t][k - 1];
            y1 = power[r][t][k];
            y2 = power[r][t][k + 1];
            den = 2 * (2 * y1 - y0 - y2);
            num = y2 - y0;
            if (den != 0) begin
              magnitude = (num < 0) ? -num : num;
              magnitude = (32 * magnitude + den / 2) / den;
              delta = int'((num < 0) ? -magnitude : magnitude);
            end
          end
          peak[4 * r + t] = k;
          tau[4 * r + t] = 32 * k + delta;
        end
      end
    endfunction

    // reduce, smooth and form the settings
    function void run(int shift, int base_delay, bit load);
      longint total;
      longint row[4];
      longint column[4];
      longint measured[9];
      edge_flags = 0;
      fit_paths();
      total = 0;
      foreach (row[i]) row[i] = 0;
      foreach (column[i]) column[i] = 0;
      for (int r = 0; r < 4; r++) begin
        for (int t = 0; t < 4; t++) begin
          total += tau[4 * r + t];
          row[r] += tau[4 * r + t];
          column[t] += tau[4 * r + t];
        end
      end
      common = 2 * total;
      for (int i = 0; i < 4; i++) begin
        rx_part[i] = 8 * row[i] - 2 * total;
        tx_part[i] = 8 * column[i] - 2 * total;
      end
      measured[0] = common;
      for (int i = 0; i < 4; i++) begin
        measured[1 + i] = rx_part[i];
        measured[5 + i] = tx_part[i];
      end
      for (int i = 0; i < 9; i++) begin
        if (load || !smooth_loaded) smooth[i] = measured[i];
        else smooth[i] = smooth[i] + smooth_step(measured[i] - smooth[i], shift);
      end
      smooth_loaded = 1;
      for (int r = 0; r < 4; r++) setting[r] = setting_for(base_delay, r);
    endfunction
  endclass

endpackage
