// Pilot interval sequencer

module tdu_seq
  import tdu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       strobe_rise,
  input  logic       run,
  input  logic [7:0] pilot_length,
  output logic       block_start,

  output logic       ring_last,
  input  logic       solve_done,

  output logic       busy,
  output logic       settings_valid,
  output logic [7:0] solve_count,
  output logic [7:0] missed_count
);

  typedef enum logic [1:0] {
    IDLE,
    BLOCK,
    SOLVE
  } state_t;

  // The token leaves here 8 cycles after the last sample of the block is at
  // the top pins, so the partitions' sample, chip and accumulator registers
  // have settled before u_rx0 reads its first accumulator.
  localparam int WAIT_MARGIN = 5;
  localparam logic [9:0] WAIT_EXTRA = 10'(LAGS + WAIT_MARGIN);

  state_t     state;
  logic [2:0] warmup;
  logic       warm;
  logic       count_clk;
  logic [9:0] wait_count;
  logic       wait_over;

  // Hold off strobes for the first 4 cycles out of reset. The edge arrives
  // here one cycle after the pin, so the count runs to 5.
  assign warm = warmup == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= '0;
    end else if (!warm) begin
      warmup <= warmup + 3'd1;
    end
  end

  // accept a strobe only when idle and running
  assign block_start = strobe_rise & warm & run & (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count <= '0;
    end else if (strobe_rise && !block_start && missed_count != 8'hFF) begin
      missed_count <= missed_count + 8'd1;
    end
  end

  // count down the block behind a clock gate
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (block_start | (state == BLOCK)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (block_start) begin
      wait_count <= {2'd0, pilot_length} + WAIT_EXTRA;
    end else begin
      wait_count <= wait_count - 10'd1;
    end
  end

  assign wait_over = (state == BLOCK) & (wait_count == 10'd1);

  // step through block, then drain and solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (block_start) begin
            state <= BLOCK;
          end
        end
        BLOCK: begin
          if (wait_over) begin
            state <= SOLVE;
          end
        end
        default: begin
          if (solve_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // send the drain token for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_last <= 1'b0;
    end else begin
      ring_last <= wait_over;
    end
  end

  // count completed solves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_valid <= 1'b0;
      solve_count <= '0;
    end else if (solve_done) begin
      settings_valid <= 1'b1;
      solve_count <= solve_count + 8'd1;
    end
  end

endmodule
