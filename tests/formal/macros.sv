// Memory macros for the macro pin proof

// Any input of the top may change at any step of the proof, clocks and resets
// included. An input pin of the macro may change only at a step where A_CLK
// rises.
module macro_pin_check #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int TIED_BITS = 1
) (
  input                 clk,
  input                 enable,
  input                 write,
  input                 read,
  input [ADDR_BITS-1:0] addr,
  input [DATA_BITS-1:0] data,
  input [TIED_BITS-1:0] tied
);
  reg                 checking = 1'b0;
  reg                 clk_last;
  reg                 enable_last;
  reg                 write_last;
  reg                 read_last;
  reg [ADDR_BITS-1:0] addr_last;
  reg [DATA_BITS-1:0] data_last;
  reg [TIED_BITS-1:0] tied_last;

  // keep the pins of the step before
  always @($global_clock) begin
    checking <= 1'b1;
    clk_last <= clk;
    enable_last <= enable;
    write_last <= write;
    read_last <= read;
    addr_last <= addr;
    data_last <= data;
    tied_last <= tied;
  end

  wire clk_rise = clk & ~clk_last;

  // hold every pin between rising edges of A_CLK
  always @* begin
    if (checking && !clk_rise) begin
      men_held: assert (enable == enable_last);
      wen_held: assert (write == write_last);
      ren_held: assert (read == read_last);
      addr_held: assert (addr == addr_last);
      din_held: assert (data == data_last);
      tied_held: assert (tied == tied_last);
    end
  end

  // show that every functional pin can still move at a clock edge
  always @* begin
    if (checking && clk_rise) begin
      men_moves: cover (enable != enable_last);
      wen_moves: cover (write != write_last);
      ren_moves: cover (read != read_last);
      addr_moves: cover (addr != addr_last);
      din_moves: cover (data != data_last);
    end
  end
endmodule

// pilot memory, read data free
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);
  assign A_DOUT = $anyseq;

  macro_pin_check #(
    .ADDR_BITS (8),
    .DATA_BITS (16),
    .TIED_BITS (62)
  ) u_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN),
    .addr   (A_ADDR),
    .data   (A_DIN),
    .tied   ({A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
              A_BIST_DIN, A_BIST_BM})
  );
endmodule

// correlation memory, read data free
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);
  assign A_DOUT = $anyseq;

  macro_pin_check #(
    .ADDR_BITS (8),
    .DATA_BITS (48),
    .TIED_BITS (158)
  ) u_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN),
    .addr   (A_ADDR),
    .data   (A_DIN),
    .tied   ({A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
              A_BIST_DIN, A_BIST_BM})
  );
endmodule

// sample buffer of the partition, which is read only for its ports
(* blackbox *)
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
endmodule
