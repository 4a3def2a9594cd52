// Four-tap interpolator

module rx_interp
  import tdu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    tap_valid,
  input  logic [3:0][SAMPLE_BITS-1:0]   tap_i,
  input  logic [3:0][SAMPLE_BITS-1:0]   tap_q,
  input  logic [PHASE_BITS-1:0]         tap_phase,

  output logic                          eq_valid,
  output logic signed [SAMPLE_BITS-1:0] eq_i,
  output logic signed [SAMPLE_BITS-1:0] eq_q
);

  localparam int COEFF_BITS = 12;
  localparam int LOW_BITS = SAMPLE_BITS / 2;
  localparam int HIGH_BITS = SAMPLE_BITS - LOW_BITS;
  localparam int LOW_PART_BITS = COEFF_BITS + LOW_BITS + 1;
  localparam int HIGH_PART_BITS = COEFF_BITS + HIGH_BITS;
  localparam int PRODUCT_BITS = COEFF_BITS + SAMPLE_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 2;
  localparam int FRACTION_BITS = 10;
  localparam int ROUNDED_BITS = SUM_BITS - FRACTION_BITS;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(1 << (FRACTION_BITS - 1));
  localparam logic signed [ROUNDED_BITS-1:0] LIMIT_HIGH = ROUNDED_BITS'((1 << (SAMPLE_BITS - 1)) - 1);
  localparam logic signed [ROUNDED_BITS-1:0] LIMIT_LOW = -ROUNDED_BITS'(1 << (SAMPLE_BITS - 1));

  logic signed [COEFF_BITS-1:0]     table_coeff [4];
  logic signed [COEFF_BITS-1:0]     coeff [4];
  logic                             phase_zero;

  logic signed [LOW_PART_BITS-1:0]  low_i [4];
  logic signed [LOW_PART_BITS-1:0]  low_q [4];
  logic signed [HIGH_PART_BITS-1:0] high_i [4];
  logic signed [HIGH_PART_BITS-1:0] high_q [4];
  logic                             valid_part;

  logic signed [PRODUCT_BITS-1:0]   product_i [4];
  logic signed [PRODUCT_BITS-1:0]   product_q [4];
  logic                             valid_product;

  logic signed [SUM_BITS-1:0]       sum_i;
  logic signed [SUM_BITS-1:0]       sum_q;
  logic signed [ROUNDED_BITS-1:0]   rounded_i;
  logic signed [ROUNDED_BITS-1:0]   rounded_q;
  logic                             valid_rounded;

  // look up the coefficients a cycle ahead of the taps
  rx_coeff u_coeff (
    .phase  (tap_phase),
    .coeff0 (table_coeff[0]),
    .coeff1 (table_coeff[1]),
    .coeff2 (table_coeff[2]),
    .coeff3 (table_coeff[3])
  );

  // register them with the taps
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      coeff[tap] <= table_coeff[tap];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_zero <= 1'b1;
    end else begin
      phase_zero <= tap_phase == '0;
    end
  end

  // multiply, first stage: low and high halves of each sample
  for (genvar tap = 0; tap < 4; tap++) begin : g_part
    always_ff @(posedge clk) begin
      low_i[tap]  <= coeff[tap] * $signed({1'b0, tap_i[tap][LOW_BITS-1:0]});
      low_q[tap]  <= coeff[tap] * $signed({1'b0, tap_q[tap][LOW_BITS-1:0]});
      high_i[tap] <= coeff[tap] * $signed(tap_i[tap][SAMPLE_BITS-1:LOW_BITS]);
      high_q[tap] <= coeff[tap] * $signed(tap_q[tap][SAMPLE_BITS-1:LOW_BITS]);
    end
  end

  // take the centre tap alone at phase 0, all four otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_part <= 1'b0;
    end else if (phase_zero) begin
      valid_part <= tap_valid[1];
    end else begin
      valid_part <= &tap_valid;
    end
  end

  // multiply, second stage: combine the halves
  for (genvar tap = 0; tap < 4; tap++) begin : g_product
    always_ff @(posedge clk) begin
      product_i[tap] <= (PRODUCT_BITS'(high_i[tap]) <<< LOW_BITS) + PRODUCT_BITS'(low_i[tap]);
      product_q[tap] <= (PRODUCT_BITS'(high_q[tap]) <<< LOW_BITS) + PRODUCT_BITS'(low_q[tap]);
    end
  end

  // add the taps and round half up
  assign sum_i = SUM_BITS'(product_i[0]) + SUM_BITS'(product_i[1]) + SUM_BITS'(product_i[2])
               + SUM_BITS'(product_i[3]) + HALF;
  assign sum_q = SUM_BITS'(product_q[0]) + SUM_BITS'(product_q[1]) + SUM_BITS'(product_q[2])
               + SUM_BITS'(product_q[3]) + HALF;

  always_ff @(posedge clk) begin
    rounded_i <= ROUNDED_BITS'(sum_i >>> FRACTION_BITS);
    rounded_q <= ROUNDED_BITS'(sum_q >>> FRACTION_BITS);
  end

  // saturate into the output register
  always_ff @(posedge clk) begin
    if (rounded_i > LIMIT_HIGH) begin
      eq_i <= LIMIT_HIGH[SAMPLE_BITS-1:0];
    end else if (rounded_i < LIMIT_LOW) begin
      eq_i <= LIMIT_LOW[SAMPLE_BITS-1:0];
    end else begin
      eq_i <= rounded_i[SAMPLE_BITS-1:0];
    end
    if (rounded_q > LIMIT_HIGH) begin
      eq_q <= LIMIT_HIGH[SAMPLE_BITS-1:0];
    end else if (rounded_q < LIMIT_LOW) begin
      eq_q <= LIMIT_LOW[SAMPLE_BITS-1:0];
    end else begin
      eq_q <= rounded_q[SAMPLE_BITS-1:0];
    end
  end

  // pipe the valid to the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      valid_rounded <= 1'b0;
      eq_valid      <= 1'b0;
    end else begin
      valid_product <= valid_part;
      valid_rounded <= valid_product;
      eq_valid      <= valid_rounded;
    end
  end

endmodule
