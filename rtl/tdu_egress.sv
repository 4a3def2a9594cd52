// Sample output registers

module tdu_egress
  import tdu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [STREAMS-1:0]               out_valid,
  input  logic [STREAMS*SAMPLE_BITS-1:0]   out_i,
  input  logic [STREAMS*SAMPLE_BITS-1:0]   out_q,

  output logic [STREAMS-1:0]               eq_valid,
  output logic [STREAMS*SAMPLE_BITS-1:0]   eq_i,
  output logic [STREAMS*SAMPLE_BITS-1:0]   eq_q
);

  // register valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= '0;
    end else begin
      eq_valid <= out_valid;
    end
  end

  // register samples
  always_ff @(posedge clk) begin
    eq_i <= out_i;
    eq_q <= out_q;
  end

endmodule
