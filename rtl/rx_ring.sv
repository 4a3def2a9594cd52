// Correlation ring node

module rx_ring
  import tdu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                ring_in_valid,
  input  logic                                ring_in_last,
  input  logic [RING_BITS-1:0]                ring_in_data,
  output logic                                ring_out_valid,
  output logic                                ring_out_last,
  output logic [RING_BITS-1:0]                ring_out_data,

  input  logic [3:0][LAGS-1:0][RING_BITS-1:0] corr_word
);

  logic                       in_valid;
  logic                       in_last;
  logic [RING_BITS-1:0]       in_data;

  logic                       busy;
  logic [LAGS-1:0]            lag_select;
  logic [1:0]                 tx_index;
  logic                       reading;
  logic                       final_word;

  logic                       read_clk;
  logic [3:0][RING_BITS-1:0]  lag_word;
  logic                       own_valid;
  logic                       own_last;
  logic [1:0]                 own_tx;

  // Register the upstream word at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_last <= ring_in_last;
      in_data <= ring_in_data;
    end
  end

  // Step through own words, transmitter-major, with a one-hot lag
  assign reading = in_last | busy;
  assign final_word = (tx_index == 2'd3) && lag_select[LAGS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lag_select <= LAGS'(1);
      tx_index <= '0;
      own_valid <= 1'b0;
      own_last <= 1'b0;
      own_tx <= '0;
    end else begin
      if (reading) begin
        busy <= !final_word;
        lag_select <= {lag_select[LAGS-2:0], lag_select[LAGS-1]};
        if (lag_select[LAGS-1]) begin
          tx_index <= tx_index + 2'd1;
        end
      end
      own_valid <= reading;
      own_last <= reading & final_word;
      own_tx <= tx_index;
    end
  end

  // Select the lag in every transmitter group. The selection rests at word 0
  // between drains, so word 0 is read in the cycle that the last flag is
  // in the pin register and follows a forwarded word without a gap.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar tx = 0; tx < 4; tx++) begin : g_tx

    logic [LAGS-1:0][RING_BITS-1:0] masked;
    logic [RING_BITS-1:0]           selected;

    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
      assign masked[lag] = corr_word[tx][lag] & {RING_BITS{lag_select[lag]}};
    end

    always_comb begin
      selected = '0;
      for (int lag = 0; lag < LAGS; lag++) begin
        selected = selected | masked[lag];
      end
    end

    always_ff @(posedge read_clk) begin
      lag_word[tx] <= selected;
    end

  end

  // Select the transmitter, or forward the upstream word with its last flag cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_last <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= own_valid | in_valid;
      ring_out_last <= own_last;
      ring_out_data <= own_valid ? lag_word[own_tx] : in_data;
    end
  end

endmodule
