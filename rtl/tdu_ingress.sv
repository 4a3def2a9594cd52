// Sample input registers

module tdu_ingress
  import tdu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [STREAMS-1:0]               rx_valid,
  input  logic [STREAMS*SAMPLE_BITS-1:0]   rx_i,
  input  logic [STREAMS*SAMPLE_BITS-1:0]   rx_q,

  output logic [STREAMS-1:0]               sample_valid,
  output logic [STREAMS*SAMPLE_BITS-1:0]   sample_i,
  output logic [STREAMS*SAMPLE_BITS-1:0]   sample_q
);

  // register valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= rx_valid;
    end
  end

  // register samples
  always_ff @(posedge clk) begin
    sample_i <= rx_i;
    sample_q <= rx_q;
  end

endmodule
