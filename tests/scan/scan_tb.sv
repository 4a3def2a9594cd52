// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 256;
  localparam int MARGIN = 64;
  localparam int LIMIT = 8192;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The tester clock drives every clock port, and the resets stay released.
`ifdef SCAN_TOP
  tdu dut (
    .clk          (clock),
    .rst_n        (1'b1),
    .reg_clk      (clock),
    .reg_rst_n    (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_valid     (4'd0),
    .rx_i         (48'd0),
    .rx_q         (48'd0),
    .eq_valid     (),
    .eq_i         (),
    .eq_q         (),
    .pilot_strobe (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (10'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    ()
  );
`else
  tdu_rx dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_valid       (1'b0),
    .rx_i           (12'd0),
    .rx_q           (12'd0),
    .eq_valid       (),
    .eq_i           (),
    .eq_q           (),
    .pl_start       (1'b0),
    .pl_valid       (1'b0),
    .pl_chip        (4'd0),
    .ip_load        (1'b0),
    .ip_offset      (10'd0),
    .ip_phase       (5'd0),
    .ring_in_valid  (1'b0),
    .ring_in_last   (1'b0),
    .ring_in_data   (40'd0),
    .ring_out_valid (),
    .ring_out_last  (),
    .ring_out_data  ()
  );
`endif

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  stream [CHAINS][LIMIT];
  bit  shifted [CHAINS][LIMIT];
  bit  captured [CHAINS][LIMIT];
  real half_ns = 20.0;
  int  cycles;
  int  longest;
  int  failures;

  // Sample the outputs late in the low phase, then give one rising edge.
  task automatic tick(input int cycle, input bit capture);
    #(half_ns);
    for (int k = 0; k < CHAINS; k++) begin
      if (capture) captured[k][cycle] = scan_out[k];
      else shifted[k][cycle] = scan_out[k];
    end
    clock = 1'b1;
    #(half_ns);
    clock = 1'b0;
  endtask

  // Fill a chain's stream: pseudo-random bits, a one walking through zeros,
  // a zero walking through ones, then more pseudo-random bits.
  task automatic make_stream(input int k);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(k * 16'h1F35);
    for (int i = 0; i < LIMIT; i++) begin
      if (i >= 128 && i < 192) stream[k][i] = (i == 160);
      else if (i >= 192 && i < 256) stream[k][i] = (i != 224);
      else begin
        stream[k][i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // First delay at which the whole pattern leaves the chain
  function automatic int measure(input int k);
    for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
      bit match;
      match = 1'b1;
      for (int i = 0; i < PATTERN && match; i++)
        if (shifted[k][delay + i] != (stream[k][i] ^ invert[k])) match = 1'b0;
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int period_ns;
    if ($value$plusargs("period_ns=%d", period_ns)) half_ns = period_ns / 2.0;

    // read the traced chains
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      length[k] = -1;
      invert[k] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) length[k] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value)) invert[k] = value[0];
      if (length[k] > longest) longest = length[k];
      make_stream(k);
    end
    cycles = longest + PATTERN + MARGIN;
    if (cycles > LIMIT) $fatal(1, "scan: %0d cycles exceed the testbench limit of %0d", cycles, LIMIT);

    // shift the streams in
    $display("scan: shifting %0d cycles through %0d chains at %0.1f ns", cycles, CHAINS, 2 * half_ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = stream[k][cycle];
      tick(cycle, 1'b0);
      if (cycle % 500 == 499) $display("scan: %0d cycles shifted", cycle + 1);
    end

    // show how each chain started, which differs between random starts
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] first;
      for (int i = 0; i < 32; i++) first[i] = shifted[k][i];
      $display("scan: chain %0d, first 32 bits out %h", k, first);
    end

    // compare each output with its input
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      int wrong;
      measured = measure(k);
      wrong = 0;
      if (length[k] >= 0)
        for (int cycle = length[k]; cycle < cycles; cycle++)
          if (shifted[k][cycle] != (stream[k][cycle - length[k]] ^ invert[k])) wrong++;
      if (length[k] >= 0 && measured == length[k] && wrong == 0)
        $display("SHIFT PASS chain %0d traced %0d measured %0d", k, length[k], measured);
      else begin
        $display("SHIFT FAIL chain %0d traced %0d measured %0d, %0d bits wrong after the traced length",
                 k, length[k], measured, wrong);
        failures++;
      end
    end

    // capture once, then shift the captured values out
    $display("scan: capture with scan_en low");
    for (int k = 0; k < CHAINS; k++) scan_in[k] = 1'b0;
    scan_en = 1'b0;
    #(half_ns);
    clock = 1'b1;
    #(half_ns);
    clock = 1'b0;
    scan_en = 1'b1;
    $display("scan: shifting %0d cycles out", longest);
    for (int cycle = 0; cycle < longest; cycle++) tick(cycle, 1'b1);

    // print each chain's captured bits, first out first, for comparison between starts
    for (int k = 0; k < CHAINS; k++) begin
      string text;
      text = "";
      for (int base = 0; base < (length[k] > 0 ? length[k] : 0); base += 4) begin
        int nibble;
        nibble = 0;
        for (int i = 0; i < 4 && base + i < length[k]; i++) nibble |= int'(captured[k][base + i]) << i;
        text = {text, $sformatf("%h", nibble[3:0])};
      end
      $display("CAPTURE chain %0d bits %0d %s", k, length[k] > 0 ? length[k] : 0, text);
    end

    $display("scan: done, %0d of %0d chains failed the shift", failures, CHAINS);
    $finish;
  end

endmodule
