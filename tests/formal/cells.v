// Kit cells for the macro pin proof

// The latch is open while CLK is low, and GCLK follows CLK while the latched
// enable is high.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
