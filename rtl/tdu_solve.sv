// Delay solve, smoothing and settings

module tdu_solve
  import tdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bits above the fit's tau range are zero and not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] tau_matrix,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fit_done,

  input  logic [2:0]   smooth_shift,
  input  logic [14:0]  base_delay,
  input  logic         update_enable,
  input  logic         restart_request,
  output logic         restart_taken,

  output logic [23:0]  common,
  output logic [95:0]  rx_delay,
  output logic [95:0]  tx_delay,
  output logic [23:0]  common_smooth,
  output logic [95:0]  rx_smooth,
  output logic [95:0]  tx_smooth,

  output logic         set_load,
  output logic [39:0]  set_offset,
  output logic [19:0]  set_phase,
  output logic         solve_done
);

  // Tau lies in 0 to 32 (LAGS - 1), which sets every width below
  localparam int TAU_BITS     = (LAGS > 4) ? 8 : 7;
  localparam int GROUP_BITS   = TAU_BITS + 2;
  localparam int TOTAL_BITS   = TAU_BITS + 4;
  localparam int VALUE_BITS   = TAU_BITS + 6;
  localparam int SETTING_BITS = 22;

  // S is summed from the four rows in steps 1 to 4. Value v (c, a[0..3],
  // b[0..3]) is formed in step 5 + v, compared with s in step 6 + v and
  // smoothed in step 7 + v. The setting of stream r is formed in step 9 + r.
  localparam logic [4:0] FIRST_VALUE_STEP   = 5'd5;
  localparam logic [4:0] FIRST_ERROR_STEP   = 5'd6;
  localparam logic [4:0] FIRST_SMOOTH_STEP  = 5'd7;
  localparam logic [4:0] FIRST_SETTING_STEP = 5'd9;
  localparam logic [4:0] FIRST_COLUMN_STEP  = 5'd9;
  localparam logic [4:0] LAST_STEP          = 5'd15;

  localparam logic signed [SETTING_BITS-6:0] SETTING_MIN = 'sd32;
  localparam logic signed [SETTING_BITS-6:0] SETTING_MAX = 'sd32735;

  logic                                 solve_clk;
  logic                                 busy;
  logic [4:0]                           step;
  logic                                 loaded;
  logic                                 update;
  logic [2:0]                           shift;
  logic [14:0]                          base;

  logic [1:0]                           group_index;
  logic                                 group_column;
  logic [3:0][TAU_BITS-1:0]             group_operand;
  logic [GROUP_BITS-1:0]                group_sum;
  logic [TOTAL_BITS-1:0]                total_sum;

  logic signed [VALUE_BITS-1:0]         twice_total;
  logic signed [VALUE_BITS-1:0]         value;
  logic [3:0]                           error_index;
  logic [3:0]                           smooth_index;
  logic [8:0][VALUE_BITS-1:0]           measured;
  logic [8:0][VALUE_BITS-1:0]           smoothed;
  logic signed [VALUE_BITS-1:0]         smoothed_before;
  logic signed [VALUE_BITS:0]           error;
  logic signed [VALUE_BITS+1:0]         error_biased;
  logic [4:0]                           round_bias;
  logic signed [VALUE_BITS+1:0]         error_rounded;
  logic signed [VALUE_BITS-1:0]         correction;
  logic signed [VALUE_BITS-1:0]         smoothed_next;

  logic [1:0]                           stream;
  logic signed [VALUE_BITS-1:0]         stream_smooth;
  logic signed [SETTING_BITS-1:0]       setting_sum;
  logic signed [SETTING_BITS-6:0]       setting_raw;
  logic [14:0]                          setting;

  // Run the step counter from fit_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      step          <= '0;
      loaded        <= 1'b0;
      update        <= 1'b0;
      restart_taken <= 1'b0;
      set_load      <= 1'b0;
      solve_done    <= 1'b0;
    end else begin
      restart_taken <= fit_done & restart_request;
      set_load      <= busy & (step == LAST_STEP) & update;
      solve_done    <= busy & (step == LAST_STEP);
      if (fit_done) begin
        busy   <= 1'b1;
        step   <= '0;
        loaded <= 1'b1;
        update <= update_enable;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
        end
      end
    end
  end

  clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (fit_done | busy),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  // Take the shift and base delay in the first cycle
  //
  // A restart, and the first solve after reset, smooth with a shift of 0,
  // which loads s = x exactly.
  always_ff @(posedge solve_clk) begin
    if (fit_done) begin
      shift <= (restart_request | ~loaded) ? 3'd0 : smooth_shift;
      base  <= base_delay;
    end
  end

  // Sum one row or column of tau
  //
  // The four rows for S are taken in the order 3, 0, 1, 2, so that one
  // index formula serves every step.
  assign group_index  = step[1:0] - 2'd1;
  assign group_column = (step >= FIRST_COLUMN_STEP);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (group_column) begin
        group_operand[j] = tau_matrix[16*(4*j) + 16*group_index +: TAU_BITS];
      end else begin
        group_operand[j] = tau_matrix[16*(4*group_index) + 16*j +: TAU_BITS];
      end
    end
  end

  always_ff @(posedge solve_clk) begin
    group_sum <= GROUP_BITS'(group_operand[0]) + GROUP_BITS'(group_operand[1])
               + GROUP_BITS'(group_operand[2]) + GROUP_BITS'(group_operand[3]);
  end

  // Accumulate S
  always_ff @(posedge solve_clk) begin
    if (step == 5'd1) begin
      total_sum <= TOTAL_BITS'(group_sum);
    end else if (step < FIRST_VALUE_STEP) begin
      total_sum <= total_sum + TOTAL_BITS'(group_sum);
    end
  end

  // Form c = 2S, a[r] = 8R[r] - 2S and b[t] = 8C[t] - 2S
  assign twice_total = VALUE_BITS'({total_sum, 1'b0});

  always_ff @(posedge solve_clk) begin
    if (step == FIRST_VALUE_STEP) begin
      value <= twice_total;
    end else begin
      value <= VALUE_BITS'({group_sum, 3'b0}) - twice_total;
    end
  end

  // Take the error against s, rounded away from zero before the shift
  assign error_index  = 4'(step - FIRST_ERROR_STEP);
  assign round_bias   = 5'((6'd1 << shift) - 6'd1);
  assign error        = (VALUE_BITS + 1)'(value) - (VALUE_BITS + 1)'(signed'(smoothed[error_index]));
  assign error_biased = (VALUE_BITS + 2)'(value) - (VALUE_BITS + 2)'(signed'(smoothed[error_index]))
                      + (VALUE_BITS + 2)'(round_bias);

  always_ff @(posedge solve_clk) begin
    error_rounded   <= error[VALUE_BITS] ? (VALUE_BITS + 2)'(error) : error_biased;
    smoothed_before <= smoothed[error_index];
  end

  // Store the measurement
  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= '0;
    end else begin
      for (int v = 0; v < 9; v++) begin
        if (step == FIRST_ERROR_STEP + 5'(v)) begin
          measured[v] <= value;
        end
      end
    end
  end

  // Step s toward x
  assign correction    = VALUE_BITS'(error_rounded >>> shift);
  assign smoothed_next = smoothed_before + correction;
  assign smooth_index  = 4'(step - FIRST_SMOOTH_STEP);

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      smoothed <= '0;
    end else begin
      for (int v = 0; v < 9; v++) begin
        if (smooth_index == 4'(v)) begin
          smoothed[v] <= smoothed_next;
        end
      end
    end
  end

  // Form the setting of each stream and clamp it to offsets 1 to 1022
  assign stream        = 2'(step - FIRST_SETTING_STEP);
  assign stream_smooth = smoothed[1 + stream];
  assign setting_sum   = SETTING_BITS'({base, 5'b0}) + SETTING_BITS'(16)
                       - SETTING_BITS'(signed'(smoothed[0])) - SETTING_BITS'(stream_smooth);
  assign setting_raw   = (SETTING_BITS - 5)'(setting_sum >>> 5);

  always_comb begin
    if (setting_raw < SETTING_MIN) begin
      setting = 15'(SETTING_MIN);
    end else if (setting_raw > SETTING_MAX) begin
      setting = 15'(SETTING_MAX);
    end else begin
      setting = setting_raw[14:0];
    end
  end

  always_ff @(posedge solve_clk) begin
    for (int r = 0; r < 4; r++) begin
      if (step == FIRST_SETTING_STEP + 5'(r)) begin
        set_offset[10*r +: 10] <= setting[14:5];
        set_phase[5*r +: 5]    <= setting[4:0];
      end
    end
  end

  // Sign-extend the values to 24 bits
  assign common        = 24'(signed'(measured[0]));
  assign common_smooth = 24'(signed'(smoothed[0]));

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rx_delay[24*r +: 24]  = 24'(signed'(measured[1 + r]));
      tx_delay[24*r +: 24]  = 24'(signed'(measured[5 + r]));
      rx_smooth[24*r +: 24] = 24'(signed'(smoothed[1 + r]));
      tx_smooth[24*r +: 24] = 24'(signed'(smoothed[5 + r]));
    end
  end

endmodule
