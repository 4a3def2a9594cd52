// Receive partition

module tdu_rx
  import tdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  output logic        eq_valid,
  output logic [11:0] eq_i,
  output logic [11:0] eq_q,

  input  logic        pl_start,
  input  logic        pl_valid,
  input  logic [3:0]  pl_chip,

  output logic        ring_out_valid,
  output logic        ring_out_last,
  output logic [39:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_last,
  input  logic [39:0] ring_in_data,

  input  logic        ip_load,
  input  logic [9:0]  ip_offset,
  input  logic [4:0]  ip_phase
);

  logic                               sync_rst_n;

  logic                               sample_valid;
  logic [SAMPLE_BITS-1:0]             sample_i;
  logic [SAMPLE_BITS-1:0]             sample_q;
  logic [OFFSET_BITS-1:0]             write_index;

  logic [3:0]                         tap_valid;
  logic [3:0][SAMPLE_BITS-1:0]        tap_i;
  logic [3:0][SAMPLE_BITS-1:0]        tap_q;
  logic [PHASE_BITS-1:0]              tap_phase;

  logic [3:0][LAGS-1:0][RING_BITS-1:0] corr_word;

  // Synchronize the reset release
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // Sample path
  rx_input u_input (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .rx_valid     (rx_valid),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .write_index  (write_index)
  );

  rx_buffer u_buffer (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .write_index  (write_index),
    .ip_load      (ip_load),
    .ip_offset    (ip_offset),
    .ip_phase     (ip_phase),
    .tap_valid    (tap_valid),
    .tap_i        (tap_i),
    .tap_q        (tap_q),
    .tap_phase    (tap_phase)
  );

  rx_interp u_interp (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .tap_valid (tap_valid),
    .tap_i     (tap_i),
    .tap_q     (tap_q),
    .tap_phase (tap_phase),
    .eq_valid  (eq_valid),
    .eq_i      (eq_i),
    .eq_q      (eq_q)
  );

  // Correlation and ring
  rx_corr u_corr (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .scan_en      (scan_en),
    .pl_start     (pl_start),
    .pl_valid     (pl_valid),
    .pl_chip      (pl_chip),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .corr_word    (corr_word)
  );

  rx_ring u_ring (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_last   (ring_in_last),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .ring_out_data  (ring_out_data),
    .corr_word      (corr_word)
  );

  // Tie off scan_out, because the chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
