// Sample input register

module rx_input
  import tdu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          rx_valid,
  input  logic signed [SAMPLE_BITS-1:0] rx_i,
  input  logic signed [SAMPLE_BITS-1:0] rx_q,

  output logic                          sample_valid,
  output logic signed [SAMPLE_BITS-1:0] sample_i,
  output logic signed [SAMPLE_BITS-1:0] sample_q,
  output logic [OFFSET_BITS-1:0]        write_index
);

  // register the valid and count the write index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      write_index  <= '0;
    end else begin
      sample_valid <= rx_valid;
      write_index  <= write_index + 1'b1;
    end
  end

  // register the sample
  always_ff @(posedge clk) begin
    sample_i <= rx_i;
    sample_q <= rx_q;
  end

endmodule
