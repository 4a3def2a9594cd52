// Marmoset-TDU shared sizes

package tdu_pkg;

  // lags per transmitter, 4 to 8
  localparam int LAGS = 4;

  localparam int STREAMS = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int ACC_BITS = 20;
  localparam int RING_BITS = 40;
  localparam int OFFSET_BITS = 10;
  localparam int PHASE_BITS = 5;

endpackage
