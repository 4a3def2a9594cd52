// Clock gate enables of the release 1.3 partition

`timescale 1ns/1ps

// every clock gate of one partition, the earlier ones included
`define GATE_ENABLES(p) { \
  tdu_fourstate_tb.dut.p.u_buffer.u_setting_in_gate.enable, \
  tdu_fourstate_tb.dut.p.u_buffer.u_setting_gate.enable, \
  tdu_fourstate_tb.dut.p.u_buffer.u_read_control_gate.enable, \
  tdu_fourstate_tb.dut.p.u_interp.u_coeff_gate.enable, \
  tdu_fourstate_tb.dut.p.u_ring.u_drain_gate.enable, \
  tdu_fourstate_tb.dut.p.u_ring.u_read_gate.enable, \
  tdu_fourstate_tb.dut.p.u_ring.u_out_data_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.u_line_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[0].u_start_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[1].u_start_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[2].u_start_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[3].u_start_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[0].g_lag[0].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[0].g_lag[1].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[0].g_lag[2].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[0].g_lag[3].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[1].g_lag[0].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[1].g_lag[1].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[1].g_lag[2].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[1].g_lag[3].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[2].g_lag[0].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[2].g_lag[1].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[2].g_lag[2].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[2].g_lag[3].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[3].g_lag[0].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[3].g_lag[1].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[3].g_lag[2].u_gate.enable, \
  tdu_fourstate_tb.dut.p.u_corr.g_tx[3].g_lag[3].u_gate.enable}

module tdu_fourstate_gates;

  wire [3:0][27:0] enables = {`GATE_ENABLES(u_rx3), `GATE_ENABLES(u_rx2), `GATE_ENABLES(u_rx1),
                              `GATE_ENABLES(u_rx0)};
  int edges = 0;
  int reported = 0;

  // count the clock edges from the start, in reset too
  always @(posedge tdu_fourstate_tb.clk) begin
    edges <= edges + 1;
  end

  // Check from the fourth edge on, in reset as well as after it, because a gate that stays
  // unknown in reset leaves its registers unknown in a netlist simulation with the kit's models.
  always @(negedge tdu_fourstate_tb.clk) begin
    if (edges >= 4 && $isunknown(enables)) begin
      if (reported < 8) begin
        $display("FAIL gate enables: %b %b %b %b at %0t", enables[3], enables[2], enables[1], enables[0], $time);
      end
      reported++;
      tdu_fourstate_tb.errors++;
    end
  end

endmodule
