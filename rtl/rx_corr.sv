// Pilot correlator

module rx_corr
  import tdu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      pl_start,
  input  logic                                      pl_valid,
  input  logic [3:0]                                pl_chip,

  input  logic                                      sample_valid,
  input  logic [SAMPLE_BITS-1:0]                    sample_i,
  input  logic [SAMPLE_BITS-1:0]                    sample_q,

  output logic [3:0][LAGS-1:0][RING_BITS-1:0]       corr_word
);

  localparam int TRANSMITTERS = 4;
  localparam logic [SAMPLE_BITS-1:0] SAMPLE_MOST_NEGATIVE = {1'b1, {(SAMPLE_BITS - 1){1'b0}}};
  localparam logic [SAMPLE_BITS-1:0] SAMPLE_LIMIT = SAMPLE_MOST_NEGATIVE + 1'b1;

  logic [LAGS-1:0]                   valid_line;
  logic [LAGS-1:0][TRANSMITTERS-1:0] chip_line;

  logic [SAMPLE_BITS-1:0]            limited_i;
  logic [SAMPLE_BITS-1:0]            limited_q;

  // Register the broadcast at the pins and shift it along the lags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      chip_line <= '0;
    end else begin
      valid_line[0] <= pl_valid;
      chip_line[0] <= pl_chip;
      for (int lag = 1; lag < LAGS; lag++) begin
        valid_line[lag] <= valid_line[lag - 1];
        chip_line[lag] <= chip_line[lag - 1];
      end
    end
  end

  // Clip the sample and drop it when invalid
  assign limited_i = !sample_valid ? '0 : (sample_i == SAMPLE_MOST_NEGATIVE) ? SAMPLE_LIMIT : sample_i;
  assign limited_q = !sample_valid ? '0 : (sample_q == SAMPLE_MOST_NEGATIVE) ? SAMPLE_LIMIT : sample_q;

  for (genvar tx = 0; tx < TRANSMITTERS; tx++) begin : g_tx

    logic [LAGS-1:0]        start_line;
    logic [SAMPLE_BITS-1:0] group_i;
    logic [SAMPLE_BITS-1:0] group_q;
    logic [ACC_BITS-1:0]    extended_i;
    logic [ACC_BITS-1:0]    extended_q;

    // Copy the sample for each transmitter group. The copies are kept apart,
    // because merging them would put all accumulators on one register.
    (* keep *)
    always_ff @(posedge clk) begin
      group_i <= limited_i;
      group_q <= limited_q;
    end

    // Copy the start mark the same way, since it selects every accumulator bit
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_line <= '0;
      end else begin
        start_line <= {start_line[LAGS-2:0], pl_start};
      end
    end

    assign extended_i = ACC_BITS'(signed'(group_i));
    assign extended_q = ACC_BITS'(signed'(group_q));

    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag

      logic                gated_clk;
      logic                negate;
      logic [ACC_BITS-1:0] base_i;
      logic [ACC_BITS-1:0] base_q;
      logic [ACC_BITS-1:0] term_i;
      logic [ACC_BITS-1:0] term_q;
      logic [ACC_BITS-1:0] acc_i;
      logic [ACC_BITS-1:0] acc_q;

      // Clock the accumulator only with a chip at its stage
      clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_line[lag]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // Start from zero on chip 0
      assign base_i = start_line[lag] ? '0 : acc_i;
      assign base_q = start_line[lag] ? '0 : acc_q;

      // Subtract as the inverted sample plus a carry in
      assign negate = chip_line[lag][tx];
      assign term_i = extended_i ^ {ACC_BITS{negate}};
      assign term_q = extended_q ^ {ACC_BITS{negate}};

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          acc_i <= '0;
          acc_q <= '0;
        end else begin
          acc_i <= base_i + term_i + ACC_BITS'(negate);
          acc_q <= base_q + term_q + ACC_BITS'(negate);
        end
      end

      assign corr_word[tx][lag] = {acc_q, acc_i};

    end

  end

endmodule
