// Timing and deskew unit, top level

module tdu
  import tdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  input  logic [3:0]  rx_valid,
  input  logic [47:0] rx_i,
  input  logic [47:0] rx_q,
  output logic [3:0]  eq_valid,
  output logic [47:0] eq_i,
  output logic [47:0] eq_q,

  input  logic        pilot_strobe,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic                           sync_rst_n;

  logic [3:0]                     sample_valid;
  logic [47:0]                    sample_i;
  logic [47:0]                    sample_q;
  logic [3:0]                     out_valid;
  logic [47:0]                    out_i;
  logic [47:0]                    out_q;

  logic                           pl_start;
  logic                           pl_valid;
  logic [3:0]                     pl_chip;
  logic                           strobe_rise;
  logic                           block_start;

  logic                           ring_last;
  logic                           ring0_valid;
  logic                           ring0_last;
  logic [RING_BITS-1:0]           ring0_data;
  logic                           ring2_valid;
  logic                           ring2_last;
  logic [RING_BITS-1:0]           ring2_data;
  logic                           ring3_valid;
  logic                           ring3_last;
  logic [RING_BITS-1:0]           ring3_data;
  logic                           ring1_valid;
  logic                           ring1_last;
  logic [RING_BITS-1:0]           ring1_data;

  logic [3:0]                     scan0;
  logic [3:0]                     scan2;
  logic [3:0]                     scan3;
  logic [3:0]                     scan1;

  logic [3:0]                     ip_load;
  logic [39:0]                    ip_offset;
  logic [19:0]                    ip_phase;

  logic                           run;
  logic [1:0]                     pilot_set;
  logic [7:0]                     pilot_length;
  logic [2:0]                     smooth_shift;
  logic                           update_enable;
  logic                           restart_request;
  logic                           restart_taken;
  logic [14:0]                    base_delay;

  logic                           busy;
  logic                           settings_valid;
  logic [7:0]                     solve_count;
  logic [7:0]                     missed_count;

  logic                           pilot_req;
  logic                           pilot_write;
  logic [7:0]                     pilot_addr;
  logic [15:0]                    pilot_wdata;
  logic                           pilot_done;
  logic [15:0]                    pilot_rdata;

  logic                           corr_req;
  logic [7:0]                     corr_entry;
  logic                           corr_done;
  logic [47:0]                    corr_rdata;
  logic                           drain_bank;

  // The sequencer leaves busy on solve_done alone, so drain_done has no load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                           drain_done;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                           word_valid;
  logic                           word_last;
  logic [RING_BITS-1:0]           word_data;
  logic [1:0]                     word_receiver;
  logic [1:0]                     word_transmitter;
  logic [2:0]                     word_lag;
  logic                           fit_read;
  logic [3:0]                     fit_path;
  logic [2:0]                     fit_lag;
  logic [RING_BITS-1:0]           fit_data;

  logic [255:0]                   tau_matrix;
  logic [15:0]                    edge_flags;
  logic                           fit_done;

  logic [23:0]                    common;
  logic [95:0]                    rx_delay;
  logic [95:0]                    tx_delay;
  logic [23:0]                    common_smooth;
  logic [95:0]                    rx_smooth;
  logic [95:0]                    tx_smooth;
  logic                           set_load;
  logic [39:0]                    set_offset;
  logic [19:0]                    set_phase;
  logic                           solve_done;

  // synchronize the clk reset
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // register samples in and out
  tdu_ingress u_ingress (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .rx_valid     (rx_valid),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  tdu_egress u_egress (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .eq_valid  (eq_valid),
    .eq_i      (eq_i),
    .eq_q      (eq_q)
  );

  // place the partitions in ring order, which is also the scan order
  tdu_rx u_rx0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan0),
    .rx_valid       (sample_valid[0]),
    .rx_i           (sample_i[11:0]),
    .rx_q           (sample_q[11:0]),
    .eq_valid       (out_valid[0]),
    .eq_i           (out_i[11:0]),
    .eq_q           (out_q[11:0]),
    .pl_start       (pl_start),
    .pl_valid       (pl_valid),
    .pl_chip        (pl_chip),
    .ring_out_valid (ring0_valid),
    .ring_out_last  (ring0_last),
    .ring_out_data  (ring0_data),
    .ring_in_valid  (1'b0),
    .ring_in_last   (ring_last),
    .ring_in_data   ('0),
    .ip_load        (ip_load[0]),
    .ip_offset      (ip_offset[9:0]),
    .ip_phase       (ip_phase[4:0])
  );

  tdu_rx u_rx2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan0),
    .scan_out       (scan2),
    .rx_valid       (sample_valid[2]),
    .rx_i           (sample_i[35:24]),
    .rx_q           (sample_q[35:24]),
    .eq_valid       (out_valid[2]),
    .eq_i           (out_i[35:24]),
    .eq_q           (out_q[35:24]),
    .pl_start       (pl_start),
    .pl_valid       (pl_valid),
    .pl_chip        (pl_chip),
    .ring_out_valid (ring2_valid),
    .ring_out_last  (ring2_last),
    .ring_out_data  (ring2_data),
    .ring_in_valid  (ring0_valid),
    .ring_in_last   (ring0_last),
    .ring_in_data   (ring0_data),
    .ip_load        (ip_load[2]),
    .ip_offset      (ip_offset[29:20]),
    .ip_phase       (ip_phase[14:10])
  );

  tdu_rx u_rx3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan2),
    .scan_out       (scan3),
    .rx_valid       (sample_valid[3]),
    .rx_i           (sample_i[47:36]),
    .rx_q           (sample_q[47:36]),
    .eq_valid       (out_valid[3]),
    .eq_i           (out_i[47:36]),
    .eq_q           (out_q[47:36]),
    .pl_start       (pl_start),
    .pl_valid       (pl_valid),
    .pl_chip        (pl_chip),
    .ring_out_valid (ring3_valid),
    .ring_out_last  (ring3_last),
    .ring_out_data  (ring3_data),
    .ring_in_valid  (ring2_valid),
    .ring_in_last   (ring2_last),
    .ring_in_data   (ring2_data),
    .ip_load        (ip_load[3]),
    .ip_offset      (ip_offset[39:30]),
    .ip_phase       (ip_phase[19:15])
  );

  tdu_rx u_rx1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan3),
    .scan_out       (scan1),
    .rx_valid       (sample_valid[1]),
    .rx_i           (sample_i[23:12]),
    .rx_q           (sample_q[23:12]),
    .eq_valid       (out_valid[1]),
    .eq_i           (out_i[23:12]),
    .eq_q           (out_q[23:12]),
    .pl_start       (pl_start),
    .pl_valid       (pl_valid),
    .pl_chip        (pl_chip),
    .ring_out_valid (ring1_valid),
    .ring_out_last  (ring1_last),
    .ring_out_data  (ring1_data),
    .ring_in_valid  (ring3_valid),
    .ring_in_last   (ring3_last),
    .ring_in_data   (ring3_data),
    .ip_load        (ip_load[1]),
    .ip_offset      (ip_offset[19:10]),
    .ip_phase       (ip_phase[9:5])
  );

  // Chain 4 and the top's own flops are stitched in the layout flow, so
  // scan_in[4] has no load here and scan_out[4] is tied low.
  assign scan_out = {1'b0, scan1};

  // broadcast the pilot
  tdu_pilot u_pilot (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .scan_en      (scan_en),
    .pilot_strobe (pilot_strobe),
    .strobe_rise  (strobe_rise),
    .block_start  (block_start),
    .pilot_set    (pilot_set),
    .pilot_length (pilot_length),
    .access_req   (pilot_req),
    .access_write (pilot_write),
    .access_addr  (pilot_addr),
    .access_wdata (pilot_wdata),
    .access_done  (pilot_done),
    .access_rdata (pilot_rdata),
    .pl_start     (pl_start),
    .pl_valid     (pl_valid),
    .pl_chip      (pl_chip)
  );

  // sequence blocks and send the drain token
  tdu_seq u_seq (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .strobe_rise    (strobe_rise),
    .run            (run),
    .pilot_length   (pilot_length),
    .block_start    (block_start),
    .ring_last      (ring_last),
    .solve_done     (solve_done),
    .busy           (busy),
    .settings_valid (settings_valid),
    .solve_count    (solve_count),
    .missed_count   (missed_count)
  );

  // collect, fit and solve
  tdu_collect u_collect (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .scan_en          (scan_en),
    .ring_valid       (ring1_valid),
    .ring_last        (ring1_last),
    .ring_data        (ring1_data),
    .corr_req         (corr_req),
    .corr_entry       (corr_entry),
    .corr_done        (corr_done),
    .corr_rdata       (corr_rdata),
    .drain_bank       (drain_bank),
    .drain_done       (drain_done),
    .word_valid       (word_valid),
    .word_last        (word_last),
    .word_data        (word_data),
    .word_receiver    (word_receiver),
    .word_transmitter (word_transmitter),
    .word_lag         (word_lag),
    .fit_read         (fit_read),
    .fit_path         (fit_path),
    .fit_lag          (fit_lag),
    .fit_data         (fit_data)
  );

  tdu_peak u_peak (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_last        (word_last),
    .word_data        (word_data),
    .word_receiver    (word_receiver),
    .word_transmitter (word_transmitter),
    .word_lag         (word_lag),
    .fit_read         (fit_read),
    .fit_path         (fit_path),
    .fit_lag          (fit_lag),
    .fit_data         (fit_data),
    .tau_matrix       (tau_matrix),
    .edge_flags       (edge_flags),
    .fit_done         (fit_done)
  );

  tdu_solve u_solve (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .scan_en         (scan_en),
    .tau_matrix      (tau_matrix),
    .fit_done        (fit_done),
    .smooth_shift    (smooth_shift),
    .base_delay      (base_delay),
    .update_enable   (update_enable),
    .restart_request (restart_request),
    .restart_taken   (restart_taken),
    .common          (common),
    .rx_delay        (rx_delay),
    .tx_delay        (tx_delay),
    .common_smooth   (common_smooth),
    .rx_smooth       (rx_smooth),
    .tx_smooth       (tx_smooth),
    .set_load        (set_load),
    .set_offset      (set_offset),
    .set_phase       (set_phase),
    .solve_done      (solve_done)
  );

  // serve the register port and the interpolator settings
  tdu_regs u_regs (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .reg_clk         (reg_clk),
    .pin_rst_n       (rst_n),
    .pin_reg_rst_n   (reg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .run             (run),
    .pilot_set       (pilot_set),
    .pilot_length    (pilot_length),
    .smooth_shift    (smooth_shift),
    .update_enable   (update_enable),
    .restart_request (restart_request),
    .base_delay      (base_delay),
    .restart_taken   (restart_taken),
    .busy            (busy),
    .settings_valid  (settings_valid),
    .drain_bank      (drain_bank),
    .solve_count     (solve_count),
    .missed_count    (missed_count),
    .edge_flags      (edge_flags),
    .tau_matrix      (tau_matrix),
    .common          (common),
    .rx_delay        (rx_delay),
    .tx_delay        (tx_delay),
    .common_smooth   (common_smooth),
    .rx_smooth       (rx_smooth),
    .tx_smooth       (tx_smooth),
    .pilot_req       (pilot_req),
    .pilot_write     (pilot_write),
    .pilot_addr      (pilot_addr),
    .pilot_wdata     (pilot_wdata),
    .pilot_done      (pilot_done),
    .pilot_rdata     (pilot_rdata),
    .corr_req        (corr_req),
    .corr_entry      (corr_entry),
    .corr_done       (corr_done),
    .corr_rdata      (corr_rdata),
    .set_load        (set_load),
    .set_offset      (set_offset),
    .set_phase       (set_phase),
    .ip_load         (ip_load),
    .ip_offset       (ip_offset),
    .ip_phase        (ip_phase)
  );

endmodule
