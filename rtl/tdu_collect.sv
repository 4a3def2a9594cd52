// Correlation collector

module tdu_collect
  import tdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_valid,
  input  logic        ring_last,
  input  logic [39:0] ring_data,

  input  logic        corr_req,
  input  logic [7:0]  corr_entry,
  output logic        corr_done,
  output logic [47:0] corr_rdata,

  output logic        drain_bank,
  output logic        drain_done,

  output logic        word_valid,
  output logic        word_last,
  output logic [39:0] word_data,
  output logic [1:0]  word_receiver,
  output logic [1:0]  word_transmitter,
  output logic [2:0]  word_lag,

  input  logic        fit_read,
  input  logic [3:0]  fit_path,
  input  logic [2:0]  fit_lag,
  output logic [39:0] fit_data
);

  localparam int LAG_BITS = (LAGS > 4) ? 3 : 2;

  logic                ring_valid_q;
  logic                ring_last_q;
  logic [39:0]         ring_data_q;
  logic [LAG_BITS-1:0] lag;
  logic [1:0]          transmitter;
  logic [1:0]          receiver;
  logic                lag_wrap;
  logic                write_bank;
  logic                draining;
  logic [7:0]          write_addr;

  logic                corr_pending;
  logic [7:0]          corr_addr;
  logic                corr_grant;
  logic                corr_read_q;
  logic                fit_read_q;

  logic                memory_enable;
  logic [7:0]          memory_addr;
  logic [47:0]         memory_rdata;
  logic                corr_clk;
  logic                fit_clk;

  // Register the ring word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid_q <= 1'b0;
      ring_last_q  <= 1'b0;
    end else begin
      ring_valid_q <= ring_valid;
      ring_last_q  <= ring_last;
    end
  end

  always_ff @(posedge clk) begin
    ring_data_q <= ring_data;
  end

  // Count lag, transmitter and receiver of the registered word
  assign lag_wrap = (lag == LAG_BITS'(LAGS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag         <= '0;
      transmitter <= '0;
      receiver    <= '0;
    end else if (ring_valid_q) begin
      if (lag_wrap) begin
        lag         <= '0;
        transmitter <= transmitter + 2'd1;
        // Step receivers in ring order 0, 2, 3, 1
        if (transmitter == 2'd3) begin
          receiver <= {~receiver[0], receiver[1]};
        end
      end else begin
        lag <= lag + LAG_BITS'(1);
      end
    end
  end

  // Track drains and banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      drain_bank <= 1'b0;
      draining   <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= ring_last_q;
      if (ring_last_q) begin
        write_bank <= ~write_bank;
        drain_bank <= write_bank;
        draining   <= 1'b0;
      end else if (ring_valid_q) begin
        draining <= 1'b1;
      end
    end
  end

  assign write_addr = {write_bank, receiver, transmitter, 3'(lag)};

  // Hold a register read until the memory is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_pending <= 1'b0;
    end else if (corr_req) begin
      corr_pending <= 1'b1;
    end else if (corr_grant) begin
      corr_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_req) begin
      corr_addr <= corr_entry;
    end
  end

  // Arbitrate the memory port: drain write, then fit read, then register read
  assign corr_grant    = corr_pending & ~draining & ~ring_valid_q & ~fit_read;
  assign memory_enable = ring_valid_q | fit_read | corr_grant;

  always_comb begin
    if (ring_valid_q) begin
      memory_addr = write_addr;
    end else if (fit_read) begin
      memory_addr = {drain_bank, fit_path, fit_lag};
    end else begin
      memory_addr = corr_addr;
    end
  end

  sram_1p_256x48 u_memory (
    .clk     (clk),
    .enable  (memory_enable),
    .write   (ring_valid_q),
    .addr    (memory_addr),
    .wr_data ({write_addr, ring_data_q}),
    .rd_data (memory_rdata)
  );

  // Mark reads whose data arrives next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_read_q <= 1'b0;
      fit_read_q  <= 1'b0;
      corr_done   <= 1'b0;
    end else begin
      corr_read_q <= corr_grant;
      fit_read_q  <= fit_read;
      corr_done   <= corr_read_q;
    end
  end

  // Capture read data next to the memory pins
  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_read_q),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_read_q),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge corr_clk) begin
    corr_rdata <= memory_rdata;
  end

  always_ff @(posedge fit_clk) begin
    fit_data <= memory_rdata[39:0];
  end

  // Hand each word to the peak search
  assign word_valid       = ring_valid_q;
  assign word_last        = ring_last_q;
  assign word_data        = ring_data_q;
  assign word_receiver    = receiver;
  assign word_transmitter = transmitter;
  assign word_lag         = 3'(lag);

endmodule
