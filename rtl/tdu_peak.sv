// Peak search and parabolic fit

module tdu_peak
  import tdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_last,
  input  logic [39:0]  word_data,
  input  logic [1:0]   word_receiver,
  input  logic [1:0]   word_transmitter,
  input  logic [2:0]   word_lag,

  output logic         fit_read,
  output logic [3:0]   fit_path,
  output logic [2:0]   fit_lag,
  input  logic [39:0]  fit_data,

  output logic [255:0] tau_matrix,
  output logic [15:0]  edge_flags,
  output logic         fit_done
);

  localparam int LAG_BITS = (LAGS > 4) ? 3 : 2;
  localparam int TAU_BITS = (LAGS > 4) ? 8 : 7;
  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);

  // Each path has a fit slot of six cycles. The three reads of slot p
  // return their powers in phases 1 to 3 of slot p + 1. The divider loads
  // in phase 4 and steps five times, and tau of path p is written in phase
  // 4 of slot p + 2. The phases follow from the read latency through the
  // collector and the power pipeline, so they move with either.
  localparam logic [2:0] LAST_PHASE  = 3'd5;
  localparam logic [2:0] LOAD_PHASE  = 3'd4;
  localparam logic [4:0] LAST_SLOT   = 5'd17;

  logic                     power_clk;
  logic                     fit_clk;
  logic                     fit_active;

  logic                     operand_valid;
  logic [3:0]               operand_path;
  logic [LAG_BITS-1:0]      operand_lag;
  logic [39:0]              operand;
  logic signed [9:0]        i_high;
  logic signed [9:0]        q_high;
  logic signed [10:0]       i_low;
  logic signed [10:0]       q_low;

  logic                     product_valid;
  logic [3:0]               product_path;
  logic [LAG_BITS-1:0]      product_lag;
  logic signed [19:0]       i_high_high;
  logic signed [20:0]       i_high_low;
  logic signed [21:0]       i_low_low;
  logic signed [19:0]       q_high_high;
  logic signed [20:0]       q_high_low;
  logic signed [21:0]       q_low_low;

  logic                     square_valid;
  logic [3:0]               square_path;
  logic [LAG_BITS-1:0]      square_lag;
  logic [38:0]              i_square;
  logic [38:0]              q_square;
  logic [38:0]              i_square_sum;
  logic [38:0]              q_square_sum;

  logic                     power_valid;
  logic [3:0]               power_path;
  logic [LAG_BITS-1:0]      power_lag;
  logic [39:0]              power;

  logic [39:0]              best_power;
  logic [LAG_BITS-1:0]      best_lag;
  logic                     new_peak;
  logic [LAG_BITS-1:0]      path_peak;
  logic [15:0][LAG_BITS-1:0] peak_lag;

  logic [2:0]               phase;
  logic [4:0]               slot;
  logic [LAG_BITS-1:0]      read_peak;
  logic                     read_now;

  logic [39:0]              power_before;
  logic [39:0]              power_at;
  logic [40:0]              rise;
  logic [39:0]              fall;
  logic [40:0]              curvature;
  logic [39:0]              num_magnitude;
  logic                     num_negative;
  logic [40:0]              den_half;

  logic [45:0]              remainder;
  logic [46:0]              trial;
  logic [4:0]               quotient;
  logic                     quotient_negative;

  logic [3:0]               write_path;
  logic [LAG_BITS-1:0]      write_peak;
  logic                     write_edge;
  logic signed [5:0]        delta;
  logic [TAU_BITS-1:0]      tau_value;
  logic                     write_now;
  logic [15:0][TAU_BITS-1:0] tau;

  // Clock the power pipeline with each word and through the fit
  //
  // The pipeline advances only when a word enters or the fit runs, so a
  // gap inside a drain holds the words in flight. The fit starts with the
  // last word and flushes them.
  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (word_valid | fit_active),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_active),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // Select the drain word or the fit read
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= word_valid;
    end
  end

  always_ff @(posedge power_clk) begin
    operand_path <= {word_receiver, word_transmitter};
    operand_lag  <= LAG_BITS'(word_lag);
    operand      <= fit_active ? fit_data : word_data;
  end

  // Split I and Q into signed high and unsigned low halves
  assign i_high = operand[19:10];
  assign q_high = operand[39:30];
  assign i_low  = {1'b0, operand[9:0]};
  assign q_low  = {1'b0, operand[29:20]};

  // Form the partial products
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge power_clk) begin
    product_path <= operand_path;
    product_lag  <= operand_lag;
    i_high_high  <= i_high * i_high;
    i_high_low   <= i_high * i_low;
    i_low_low    <= i_low * i_low;
    q_high_high  <= q_high * q_high;
    q_high_low   <= q_high * q_low;
    q_low_low    <= q_low * q_low;
  end

  // Sum the partial products of each square
  assign i_square_sum = (39'(i_high_high) << 20) + (39'(i_high_low) << 11) + 39'(i_low_low);
  assign q_square_sum = (39'(q_high_high) << 20) + (39'(q_high_low) << 11) + 39'(q_low_low);

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= product_valid;
    end
  end

  always_ff @(posedge power_clk) begin
    square_path <= product_path;
    square_lag  <= product_lag;
    i_square    <= i_square_sum;
    q_square    <= q_square_sum;
  end

  // Add the squares
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge power_clk) begin
    power_path <= square_path;
    power_lag  <= square_lag;
    power      <= 40'(i_square) + 40'(q_square);
  end

  // Keep the first lag with the largest power
  assign new_peak  = (power_lag == '0) | (power > best_power);
  assign path_peak = new_peak ? power_lag : best_lag;

  always_ff @(posedge power_clk) begin
    if (power_valid) begin
      if (new_peak) begin
        best_power <= power;
        best_lag   <= power_lag;
      end
      for (int path = 0; path < 16; path++) begin
        if ((power_lag == LAST_LAG) && (power_path == 4'(path))) begin
          peak_lag[path] <= path_peak;
        end
      end
    end
  end

  // Step the fit schedule from the last word of the drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_active <= 1'b0;
      phase      <= '0;
      slot       <= '0;
      fit_done   <= 1'b0;
    end else begin
      fit_done <= 1'b0;
      if (word_last) begin
        fit_active <= 1'b1;
        phase      <= '0;
        slot       <= '0;
      end else if (fit_active) begin
        if (phase == LAST_PHASE) begin
          phase <= '0;
          slot  <= slot + 5'd1;
        end else begin
          phase <= phase + 3'd1;
        end
        if ((slot == LAST_SLOT) && (phase == LOAD_PHASE)) begin
          fit_active <= 1'b0;
          fit_done   <= 1'b1;
        end
      end
    end
  end

  // Read lags k - 1, k and k + 1 of an interior peak
  assign read_peak = peak_lag[slot[3:0]];
  assign read_now  = fit_active & ~slot[4] & (phase < 3'd3) & (read_peak != '0) & (read_peak != LAST_LAG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_read <= 1'b0;
    end else begin
      fit_read <= read_now;
    end
  end

  always_ff @(posedge fit_clk) begin
    fit_path <= slot[3:0];
    fit_lag  <= 3'(read_peak) + phase - 3'd1;
  end

  // Collect y0 and y1, then form the numerator and half the denominator
  assign rise      = {1'b0, power} - {1'b0, power_before};
  assign fall      = power_before - power;
  assign curvature = {power_at, 1'b0} - {1'b0, power_before} - {1'b0, power};

  always_ff @(posedge fit_clk) begin
    case (phase)
      3'd1: begin
        power_before <= power;
      end
      3'd2: begin
        power_at <= power;
      end
      3'd3: begin
        num_negative  <= rise[40];
        num_magnitude <= rise[40] ? fall : rise[39:0];
        den_half      <= curvature;
      end
      default: begin
      end
    endcase
  end

  // Divide by restoring steps with a fixed divisor and a shifting remainder
  //
  // Every interior peak has y0 < y1, so den_half is at least 1 and the
  // quotient is at most 16. Five steps against den * 16 therefore give the
  // whole quotient, and den = 0 cannot occur.
  assign trial = {1'b0, remainder} - {1'b0, den_half, 5'b0};

  always_ff @(posedge fit_clk) begin
    if (phase == LOAD_PHASE) begin
      remainder         <= {1'b0, num_magnitude, 5'b0} + {5'b0, den_half};
      quotient_negative <= num_negative;
    end else begin
      remainder <= (trial[46] ? remainder : trial[45:0]) << 1;
      quotient  <= {quotient[3:0], ~trial[46]};
    end
  end

  // Write tau of the path two slots back
  assign write_path = slot[3:0] - 4'd2;
  assign write_peak = peak_lag[write_path];
  assign write_edge = (write_peak == '0) | (write_peak == LAST_LAG);
  assign delta      = quotient_negative ? -6'(quotient) : 6'(quotient);
  assign tau_value  = write_edge ? TAU_BITS'({write_peak, 5'b0}) : TAU_BITS'({write_peak, 5'b0}) + TAU_BITS'(delta);
  assign write_now  = (slot >= 5'd2) & (phase == LOAD_PHASE);

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < 16; path++) begin
        tau[path] <= '0;
      end
      edge_flags <= '0;
    end else begin
      for (int path = 0; path < 16; path++) begin
        if (write_now && (write_path == 4'(path))) begin
          tau[path]        <= tau_value;
          edge_flags[path] <= write_edge;
        end
      end
    end
  end

  // Place each tau in its 16-bit field
  always_comb begin
    tau_matrix = '0;
    for (int path = 0; path < 16; path++) begin
      tau_matrix[16*path +: TAU_BITS] = tau[path];
    end
  end

endmodule
