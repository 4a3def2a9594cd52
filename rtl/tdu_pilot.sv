// Pilot memory and broadcast

module tdu_pilot
  import tdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pilot_strobe,
  output logic        strobe_rise,
  input  logic        block_start,
  input  logic [1:0]  pilot_set,
  input  logic [7:0]  pilot_length,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata,

  output logic        pl_start,
  output logic        pl_valid,
  output logic [3:0]  pl_chip
);

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_PREFETCH0 = 2'd1;
  localparam logic [1:0] TAG_PREFETCH1 = 2'd2;
  localparam logic [1:0] TAG_ACCESS = 2'd3;

  logic        strobe_pin;
  logic        strobe_last;

  logic        block_clk;
  logic        block_active;
  logic [1:0]  block_set;
  logic [7:0]  block_last;
  logic        sending;
  logic [7:0]  chip_index;
  logic        reading;
  logic [7:0]  read_addr;

  logic [1:0]  prefetch_count;
  logic        prefetch_read;
  logic        prefetch_ready;
  logic [15:0] prefetch0;
  logic [15:0] prefetch1;

  logic        first_read;
  logic        broadcast_read;
  logic        access_busy;
  logic        access_grant;
  logic        write_done;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [15:0] sram_rdata;
  logic [1:0]  issue_tag;
  logic [1:0]  data_tag;
  logic [1:0]  word_tag;
  logic        read_issued;
  logic        word_clk;
  logic [15:0] read_word;

  logic [15:0] chip_word;
  logic [1:0]  chip_set;
  logic [3:0]  next_chip;

  // register strobe pin and find its rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pin <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      strobe_pin <= pilot_strobe;
      strobe_last <= strobe_pin;
    end
  end

  assign strobe_rise = strobe_pin & ~strobe_last;

  // gate block counters outside a block
  assign block_active = block_start | sending | reading;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_active),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // take set and length at the block start
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_set <= '0;
      block_last <= '0;
    end else if (block_start) begin
      block_set <= pilot_set;
      block_last <= pilot_length;
    end
  end

  // count chips entering the broadcast register, chip 0 aside
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      chip_index <= '0;
    end else if (block_start) begin
      sending <= pilot_length != 8'd0;
      chip_index <= 8'd1;
    end else if (sending) begin
      sending <= chip_index != block_last;
      chip_index <= chip_index + 8'd1;
    end
  end

  // Chips 0 and 1 come from the prefetch copies and word 2 is addressed in
  // the start cycle, so chip n enters the broadcast register n + 1 cycles
  // after the strobe enters its pin register, for every n.
  assign first_read = block_start & (pilot_length[7:1] != 7'd0);
  assign broadcast_read = first_read | reading;

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_addr <= '0;
    end else if (block_start) begin
      reading <= pilot_length > 8'd2;
      read_addr <= 8'd3;
    end else if (reading) begin
      reading <= read_addr != block_last;
      read_addr <= read_addr + 8'd1;
    end
  end

  // read words 0 and 1 once after reset
  assign prefetch_read = ~prefetch_count[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (prefetch_read) begin
      prefetch_count <= prefetch_count + 2'd1;
    end
  end

  // grant register access when neither broadcast nor prefetch needs the memory
  assign access_grant = access_req & prefetch_ready & ~access_busy & ~block_start & ~reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      write_done <= 1'b0;
    end else begin
      access_busy <= (access_busy & ~access_done) | access_grant;
      write_done <= access_grant & access_write;
    end
  end

  // select the memory address
  always_comb begin
    if (block_start) begin
      sram_addr = 8'd2;
    end else if (reading) begin
      sram_addr = read_addr;
    end else if (prefetch_read) begin
      sram_addr = {7'd0, prefetch_count[0]};
    end else begin
      sram_addr = access_addr;
    end
  end

  assign sram_enable = broadcast_read | prefetch_read | access_grant;
  assign sram_write = access_grant & access_write;

  sram_1p_256x16 u_memory (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (sram_addr),
    .wr_data (access_wdata),
    .rd_data (sram_rdata)
  );

  // tag each read with its destination
  always_comb begin
    if (prefetch_read) begin
      issue_tag = prefetch_count[0] ? TAG_PREFETCH1 : TAG_PREFETCH0;
    end else if (access_grant & ~access_write) begin
      issue_tag = TAG_ACCESS;
    end else begin
      issue_tag = TAG_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      data_tag <= TAG_NONE;
      word_tag <= TAG_NONE;
    end else begin
      read_issued <= sram_enable & ~sram_write;
      data_tag <= issue_tag;
      word_tag <= data_tag;
    end
  end

  // register read data straight from the macro
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= sram_rdata;
  end

  // fill prefetch copies from reads and register writes
  always_ff @(posedge clk) begin
    if (sram_write && access_addr == 8'd0) begin
      prefetch0 <= access_wdata;
    end else if (word_tag == TAG_PREFETCH0) begin
      prefetch0 <= read_word;
    end
    if (sram_write && access_addr == 8'd1) begin
      prefetch1 <= access_wdata;
    end else if (word_tag == TAG_PREFETCH1) begin
      prefetch1 <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_ready <= 1'b0;
    end else if (word_tag == TAG_PREFETCH1) begin
      prefetch_ready <= 1'b1;
    end
  end

  // return register access results
  assign access_done = write_done | (word_tag == TAG_ACCESS);
  assign access_rdata = read_word;

  // pick the chips of the block's set
  always_comb begin
    if (block_start) begin
      chip_word = prefetch0;
      chip_set = pilot_set;
    end else if (chip_index == 8'd1) begin
      chip_word = prefetch1;
      chip_set = block_set;
    end else begin
      chip_word = read_word;
      chip_set = block_set;
    end
  end

  assign next_chip = chip_word[4*chip_set +: 4];

  // drive the broadcast register for all four partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_start <= 1'b0;
      pl_valid <= 1'b0;
      pl_chip <= '0;
    end else begin
      pl_start <= block_start;
      pl_valid <= block_start | sending;
      pl_chip <= (block_start | sending) ? next_chip : 4'd0;
    end
  end

endmodule
