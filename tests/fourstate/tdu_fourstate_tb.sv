// Four-state check after reset

`timescale 1ns/1ps

module tdu_fourstate_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  rx_valid = 4'b0;
  logic [47:0] rx_i = '0;
  logic [47:0] rx_q = '0;
  logic        pilot_strobe = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0]  eq_valid;
  logic [47:0] eq_i;
  logic [47:0] eq_q;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [4:0]  scan_out;
  int          errors = 0;

  tdu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (5'b0),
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

  always #4.1665 clk = ~clk;
  always #16.6665 reg_clk = ~reg_clk;

  // check the control outputs on every clock edge
  task automatic check_known(input string phase);
    if ($isunknown(eq_valid)) begin
      $display("FAIL %s: eq_valid is %b at %0t", phase, eq_valid, $time);
      errors++;
    end
    if ($isunknown(reg_ack)) begin
      $display("FAIL %s: reg_ack is %b at %0t", phase, reg_ack, $time);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("FAIL %s: scan_out is %b at %0t", phase, scan_out, $time);
      errors++;
    end
  endtask

  initial begin
    // hold both resets for a few cycles
    $display("four-state: resets asserted");
    repeat (4) @(posedge reg_clk);
    check_known("in reset");

    // release and idle with invalid samples
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("four-state: resets released");
    repeat (20) begin
      @(posedge clk);
      #1;
      check_known("after release");
    end

    // run valid samples through the buffer
    rx_valid = 4'hf;
    $display("four-state: samples valid");
    repeat (1200) begin
      @(posedge clk);
      #1;
      rx_i = {4{12'($urandom_range(0, 4095))}};
      rx_q = {4{12'($urandom_range(0, 4095))}};
      check_known("with traffic");
    end

    // read STATUS once
    $display("four-state: register read");
    @(posedge reg_clk);
    reg_addr = 10'h103;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    if ($isunknown(reg_rdata)) begin
      $display("FAIL read: reg_rdata is %h", reg_rdata);
      errors++;
    end
    @(posedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    check_known("after read");

    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #200000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
