// Sample buffer and tap line

module rx_buffer
  import tdu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    sample_valid,
  input  logic signed [SAMPLE_BITS-1:0]           sample_i,
  input  logic signed [SAMPLE_BITS-1:0]           sample_q,
  input  logic [OFFSET_BITS-1:0]                  write_index,

  input  logic                                    ip_load,
  input  logic [OFFSET_BITS-1:0]                  ip_offset,
  input  logic [PHASE_BITS-1:0]                   ip_phase,

  output logic [3:0]                              tap_valid,
  output logic [3:0][SAMPLE_BITS-1:0]             tap_i,
  output logic [3:0][SAMPLE_BITS-1:0]             tap_q,
  output logic [PHASE_BITS-1:0]                   tap_phase
);

  localparam int WORD_BITS = 2 * SAMPLE_BITS + 1;
  localparam int ADDR_BITS = OFFSET_BITS - 1;
  localparam logic [OFFSET_BITS-1:0] OFFSET_MIN = OFFSET_BITS'(1);
  localparam logic [OFFSET_BITS-1:0] OFFSET_MAX = OFFSET_BITS'(1022);
  localparam logic [OFFSET_BITS-1:0] OFFSET_RESET = OFFSET_BITS'(512);

  logic                   load_in;
  logic [OFFSET_BITS-1:0] offset_in;
  logic [PHASE_BITS-1:0]  phase_in;

  logic [OFFSET_BITS-1:0] offset_clamped;
  logic [OFFSET_BITS-1:0] offset_goal;
  logic [OFFSET_BITS-1:0] offset_target;
  logic [OFFSET_BITS-1:0] offset_used;
  logic                   step_up;
  logic                   step_down;
  logic [PHASE_BITS-1:0]  phase_used;
  logic                   written_all;

  logic [OFFSET_BITS:0]   index_new;
  logic [OFFSET_BITS:0]   index_old;
  logic                   fresh_new;
  logic                   fresh_old;

  logic [ADDR_BITS-1:0]   bank0_addr;
  logic [ADDR_BITS-1:0]   bank1_addr;
  logic                   bank0_read;
  logic                   bank1_read;
  logic [31-WORD_BITS:0]  bank0_unused;
  logic [31-WORD_BITS:0]  bank1_unused;
  logic [WORD_BITS-1:0]   bank0_data;
  logic [WORD_BITS-1:0]   bank1_data;
  logic [WORD_BITS-1:0]   bank0_word;
  logic [WORD_BITS-1:0]   bank1_word;

  logic [2:0]                 read_up;
  logic [2:0]                 read_down;
  logic [2:0]                 read_odd;
  logic [2:0]                 read_fresh_new;
  logic [2:0]                 read_fresh_old;
  logic [2:0][PHASE_BITS-1:0] read_phase;

  logic [WORD_BITS-1:0]   word_new;
  logic [WORD_BITS-1:0]   word_old;
  logic                   valid_new;
  logic                   valid_old;

  // register the setting at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_in <= 1'b0;
    end else begin
      load_in <= ip_load;
    end
  end

  always_ff @(posedge clk) begin
    offset_in <= ip_offset;
    phase_in  <= ip_phase;
  end

  // clamp the loaded offset
  always_comb begin
    if (offset_in < OFFSET_MIN) begin
      offset_clamped = OFFSET_MIN;
    end else if (offset_in > OFFSET_MAX) begin
      offset_clamped = OFFSET_MAX;
    end else begin
      offset_clamped = offset_in;
    end
  end

  assign offset_goal = load_in ? offset_clamped : offset_target;

  // step the offset in use toward the target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_target <= OFFSET_RESET;
      offset_used   <= OFFSET_RESET;
      step_up       <= 1'b0;
      step_down     <= 1'b0;
      phase_used    <= '0;
    end else begin
      offset_target <= offset_goal;
      step_up       <= offset_goal > offset_used;
      step_down     <= offset_goal < offset_used;
      if (offset_goal > offset_used) begin
        offset_used <= offset_used + 1'b1;
      end else if (offset_goal < offset_used) begin
        offset_used <= offset_used - 1'b1;
      end
      if (load_in) begin
        phase_used <= phase_in;
      end
    end
  end

  // mark the buffer full once every word is rewritten
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_all <= 1'b0;
    end else if (&write_index) begin
      written_all <= 1'b1;
    end
  end

  // write every cycle, even indices to bank 0
  sram_2p_512x32 u_bank0 (
    .clk     (clk),
    .wr_en   (~write_index[0]),
    .wr_addr (write_index[OFFSET_BITS-1:1]),
    .wr_data ({{(32-WORD_BITS){1'b0}}, sample_valid, sample_q, sample_i}),
    .rd_en   (bank0_read),
    .rd_addr (bank0_addr),
    .rd_data ({bank0_unused, bank0_data})
  );

  sram_2p_512x32 u_bank1 (
    .clk     (clk),
    .wr_en   (write_index[0]),
    .wr_addr (write_index[OFFSET_BITS-1:1]),
    .wr_data ({{(32-WORD_BITS){1'b0}}, sample_valid, sample_q, sample_i}),
    .rd_en   (bank1_read),
    .rd_addr (bank1_addr),
    .rd_data ({bank1_unused, bank1_data})
  );

  // form the read index and its predecessor
  // The carry out is set when the index does not wrap below word 0, which
  // before the first full pass means the word was written since the reset.
  assign index_new = {1'b0, write_index} + {1'b0, ~offset_used} + 1'b1;
  assign index_old = {1'b0, write_index} + {1'b0, ~offset_used};
  assign fresh_new = index_new[OFFSET_BITS] | written_all;
  assign fresh_old = index_old[OFFSET_BITS] | written_all;

  // launch the read addresses
  // Bank 1 is only read on a step down or for an odd index, because the
  // predecessor can be the word written at the same edge at offset 1,022.
  always_ff @(posedge clk) begin
    bank0_addr <= index_new[OFFSET_BITS-1:1];
    bank1_addr <= index_old[OFFSET_BITS-1:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_read <= 1'b0;
      bank1_read <= 1'b0;
    end else begin
      bank0_read <= ~index_new[0] | step_down;
      bank1_read <= index_new[0] | step_down;
    end
  end

  // carry the read control along with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_up        <= '0;
      read_down      <= '0;
      read_odd       <= '0;
      read_fresh_new <= '0;
      read_fresh_old <= '0;
      read_phase     <= '0;
    end else begin
      read_up        <= {read_up[1:0], step_up};
      read_down      <= {read_down[1:0], step_down};
      read_odd       <= {read_odd[1:0], index_new[0]};
      read_fresh_new <= {read_fresh_new[1:0], fresh_new};
      read_fresh_old <= {read_fresh_old[1:0], fresh_old};
      read_phase     <= {read_phase[1:0], phase_used};
    end
  end

  // register the read data next to the banks
  always_ff @(posedge clk) begin
    bank0_word <= bank0_data;
    bank1_word <= bank1_data;
  end

  // pick the newest word and its predecessor
  assign word_new  = read_odd[2] ? bank1_word : bank0_word;
  assign word_old  = read_odd[2] ? bank0_word : bank1_word;
  assign valid_new = word_new[WORD_BITS-1] & read_fresh_new[2];
  assign valid_old = word_old[WORD_BITS-1] & read_fresh_old[2];

  // hand the phase over a cycle ahead of its taps
  // The interpolator registers its coefficients at the edge that loads the
  // taps, which keeps the table lookup out of the first multiply stage.
  assign tap_phase = read_phase[2];

  // shift the tap line by one, by two on a step down, hold on a step up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      if (read_down[2]) begin
        tap_valid <= {tap_valid[1:0], valid_old, valid_new};
      end else if (!read_up[2]) begin
        tap_valid <= {tap_valid[2:0], valid_new};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_down[2]) begin
      tap_i <= {tap_i[1:0], word_old[SAMPLE_BITS-1:0], word_new[SAMPLE_BITS-1:0]};
      tap_q <= {tap_q[1:0], word_old[2*SAMPLE_BITS-1:SAMPLE_BITS], word_new[2*SAMPLE_BITS-1:SAMPLE_BITS]};
    end else if (!read_up[2]) begin
      tap_i <= {tap_i[2:0], word_new[SAMPLE_BITS-1:0]};
      tap_q <= {tap_q[2:0], word_new[2*SAMPLE_BITS-1:SAMPLE_BITS]};
    end
  end

endmodule
