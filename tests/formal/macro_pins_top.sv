// Top for the macro pin proof

// Scan stays off, and every other pin of the top is free at every step.
module macro_pins_top (
  input        clk,
  input        rst_n,
  input        reg_clk,
  input        reg_rst_n,
  input [4:0]  scan_in,
  input [3:0]  rx_valid,
  input [47:0] rx_i,
  input [47:0] rx_q,
  input        pilot_strobe,
  input        reg_req,
  input        reg_we,
  input [9:0]  reg_addr,
  input [31:0] reg_wdata
);
  tdu u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (),
    .rx_valid     (rx_valid),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .eq_valid     (),
    .eq_i         (),
    .eq_q         (),
    .pilot_strobe (pilot_strobe),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (),
    .reg_rdata    ()
  );
endmodule
