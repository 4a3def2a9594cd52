// Register port and register file

module tdu_regs
  import tdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         pin_rst_n,
  input  logic         pin_reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  // Write data above bit 15 is never stored, because no field reaches it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         run,
  output logic [1:0]   pilot_set,
  output logic [7:0]   pilot_length,
  output logic [2:0]   smooth_shift,
  output logic         update_enable,
  output logic         restart_request,
  output logic [14:0]  base_delay,
  input  logic         restart_taken,

  input  logic         busy,
  input  logic         settings_valid,
  input  logic         drain_bank,
  input  logic [7:0]   solve_count,
  input  logic [7:0]   missed_count,
  input  logic [15:0]  edge_flags,
  input  logic [255:0] tau_matrix,
  input  logic [23:0]  common,
  input  logic [95:0]  rx_delay,
  input  logic [95:0]  tx_delay,
  input  logic [23:0]  common_smooth,
  input  logic [95:0]  rx_smooth,
  input  logic [95:0]  tx_smooth,

  output logic         pilot_req,
  output logic         pilot_write,
  output logic [7:0]   pilot_addr,
  output logic [15:0]  pilot_wdata,
  input  logic         pilot_done,
  input  logic [15:0]  pilot_rdata,

  output logic         corr_req,
  output logic [7:0]   corr_entry,
  input  logic         corr_done,
  input  logic [47:0]  corr_rdata,

  input  logic         set_load,
  input  logic [39:0]  set_offset,
  input  logic [19:0]  set_phase,
  output logic [3:0]   ip_load,
  output logic [39:0]  ip_offset,
  output logic [19:0]  ip_phase
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ACCESS,
    ENGINE_PILOT,
    ENGINE_CORR
  } engine_t;

  localparam logic [9:0] ADDR_CONTROL = 10'h100;
  localparam logic [9:0] ADDR_PILOT_LENGTH = 10'h101;
  localparam logic [9:0] ADDR_BASE_DELAY = 10'h102;
  localparam logic [9:0] ADDR_STATUS = 10'h103;
  localparam logic [9:0] ADDR_EDGE_FLAGS = 10'h104;
  localparam logic [5:0] PAGE_DELAY = 6'h11;
  localparam logic [5:0] PAGE_SOLVED = 6'h12;
  localparam logic [5:0] PAGE_SMOOTH = 6'h13;
  localparam logic [7:0] PAGE_INTERP = 8'h50;

  logic        reg_port_rst_n;
  logic        clk_reset_capture;
  logic        clk_side_up;

  logic        req_level;
  logic        dropped;
  logic        take;
  logic        answer;
  logic        hold_clk;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic        ack_sync;
  logic        rdata_clk;

  logic        req_sync;
  logic        clk_ready;
  logic        pending;
  logic        ack_level;
  logic        start;
  logic        result_clk;
  logic [31:0] read_data;

  engine_t     engine;
  logic        copy_clk;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [15:0] access_wdata;
  logic        is_pilot;
  logic        is_corr;
  logic        file_access;
  logic        engine_done;
  logic [31:0] engine_result;
  logic [31:0] file_rdata;

  logic        control_write;
  logic        length_write;
  logic        base_write;
  logic        interp_write;
  logic        config_clk;
  logic        interp_clk;
  logic [2:0]  shift_value;

  logic [15:0] delay_word [16];
  logic [23:0] solved_word [9];
  logic [23:0] smooth_word [9];
  logic [3:0]  solved_index;

  // release the register half from reg_rst_n alone
  reset_sync u_reg_port_reset (
    .clk        (reg_clk),
    .rst_n      (pin_reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_port_rst_n)
  );

  // Catch every rst_n pulse on reg_clk, however short. The pin clears this
  // flop at once, the next reg_clk edge sets it again, and only the
  // synchronizer below reads it.
  always_ff @(posedge reg_clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      clk_reset_capture <= 1'b0;
    end else begin
      clk_reset_capture <= 1'b1;
    end
  end

  sync_bit u_clk_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (clk_reset_capture),
    .data_out (clk_side_up)
  );

  // take a request on reg_clk
  assign take = reg_req & ~reg_ack & ~req_level & ~ack_sync & clk_side_up;
  assign answer = req_level & ack_sync & reg_req & ~dropped & clk_side_up;

  // A reset of the clk half clears this half at a reg_clk edge, so reg_ack
  // and reg_rdata never change between edges. A request that falls before
  // its acknowledge is marked dropped, and its late acknowledge only ends
  // the request level, so that it never answers the next transfer.
  always_ff @(posedge reg_clk or negedge reg_port_rst_n) begin
    if (!reg_port_rst_n) begin
      req_level <= 1'b0;
      dropped <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!clk_side_up) begin
      req_level <= 1'b0;
      dropped <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
      end else if (ack_sync) begin
        req_level <= 1'b0;
      end
      if (take || ack_sync) begin
        dropped <= 1'b0;
      end else if (req_level && !reg_req) begin
        dropped <= 1'b1;
      end
      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // hold the request until the acknowledge
  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata[15:0];
  end

  // bring the acknowledge level to reg_clk
  sync_bit u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_port_rst_n),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  // take read data with the acknowledge
  clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_port_rst_n) begin
    if (!reg_port_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // Bring the request level to clk. This synchronizer keeps its value
  // through rst_n, so that the clk half sees a request left over from before
  // the reset and waits for the register half to drop it.
  sync_bit u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (req_level),
    .data_out (req_sync)
  );

  // rejoin the register half after rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
    end else if (!req_sync) begin
      clk_ready <= 1'b1;
    end
  end

  // start an access once the engine is free
  assign start = req_sync & clk_ready & ~ack_level & (engine == ENGINE_IDLE);

  // The request level only falls before the acknowledge when reg_rst_n has
  // cleared the register half. The access then runs to its end unanswered,
  // so its result can never answer a later transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (engine_done || !req_sync) begin
        pending <= 1'b0;
      end
      ack_level <= req_sync & (ack_level | (pending & engine_done));
    end
  end

  // hold read data for reg_clk
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pending & engine_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data <= engine_result;
  end

  // copy the held request into clk
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // decode the address
  assign is_pilot = access_addr[9:8] == 2'b00;
  assign is_corr = access_addr[9];
  assign file_access = ~is_pilot & ~(is_corr & ~access_write);

  // run the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (start) begin
            engine <= ENGINE_ACCESS;
          end
        end
        ENGINE_ACCESS: begin
          if (is_pilot) begin
            engine <= ENGINE_PILOT;
          end else if (is_corr && !access_write) begin
            engine <= ENGINE_CORR;
          end else begin
            engine <= ENGINE_IDLE;
          end
        end
        ENGINE_PILOT: begin
          if (pilot_done) begin
            engine <= ENGINE_IDLE;
          end
        end
        default: begin
          if (corr_done) begin
            engine <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign pilot_req = engine == ENGINE_PILOT;
  assign pilot_write = access_write;
  assign pilot_addr = access_addr[7:0];
  assign pilot_wdata = access_wdata;

  assign corr_req = (engine == ENGINE_ACCESS) & is_corr & ~access_write;
  assign corr_entry = access_addr[8:1];

  // finish the access and pick its read data
  always_comb begin
    engine_done = 1'b0;
    engine_result = file_rdata;
    case (engine)
      ENGINE_ACCESS: begin
        engine_done = file_access;
      end
      ENGINE_PILOT: begin
        engine_done = pilot_done;
        engine_result = {16'd0, pilot_rdata};
      end
      ENGINE_CORR: begin
        engine_done = corr_done;
        if (access_addr[0]) begin
          engine_result = {16'd0, corr_rdata[47:32]};
        end else begin
          engine_result = corr_rdata[31:0];
        end
      end
      default: begin
        engine_done = 1'b0;
      end
    endcase
  end

  // decode register file writes
  always_comb begin
    control_write = 1'b0;
    length_write = 1'b0;
    base_write = 1'b0;
    interp_write = 1'b0;
    if (engine == ENGINE_ACCESS && access_write) begin
      control_write = access_addr == ADDR_CONTROL;
      length_write = access_addr == ADDR_PILOT_LENGTH;
      base_write = access_addr == ADDR_BASE_DELAY;
      interp_write = access_addr[9:2] == PAGE_INTERP;
    end
  end

  // store shifts of 6 and 7 as 5
  assign shift_value = (access_wdata[5:3] > 3'd5) ? 3'd5 : access_wdata[5:3];

  // Write control registers behind a clock gate. This gate and the one for
  // the interpolator settings also open during reset, so a simulation that
  // begins with the reset already low still loads the nonzero reset values.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (control_write | length_write | base_write | restart_taken | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b1;
      pilot_set <= 2'd0;
      smooth_shift <= 3'd2;
      update_enable <= 1'b1;
      restart_request <= 1'b0;
      pilot_length <= 8'hFF;
      base_delay <= 15'h4000;
    end else begin
      if (control_write) begin
        run <= access_wdata[0];
        pilot_set <= access_wdata[2:1];
        smooth_shift <= shift_value;
        update_enable <= access_wdata[6];
      end
      if (control_write && access_wdata[7]) begin
        restart_request <= 1'b1;
      end else if (restart_taken) begin
        restart_request <= 1'b0;
      end
      if (length_write) begin
        pilot_length <= access_wdata[7:0];
      end
      if (base_write) begin
        base_delay <= access_wdata[14:0];
      end
    end
  end

  // send interpolator settings, the solve's update first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_load <= '0;
    end else if (set_load) begin
      ip_load <= 4'hF;
    end else if (interp_write) begin
      ip_load <= 4'd1 << access_addr[1:0];
    end else begin
      ip_load <= '0;
    end
  end

  clock_gate u_interp_gate (
    .clk         (clk),
    .enable      (set_load | interp_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (interp_clk)
  );

  always_ff @(posedge interp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_offset <= {4{10'd512}};
      ip_phase <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (set_load) begin
          ip_offset[10*r +: 10] <= set_offset[10*r +: 10];
          ip_phase[5*r +: 5] <= set_phase[5*r +: 5];
        end else if (interp_write && access_addr[1:0] == 2'(r)) begin
          ip_offset[10*r +: 10] <= access_wdata[9:0];
          ip_phase[5*r +: 5] <= access_wdata[14:10];
        end
      end
    end
  end

  // arrange the solved values by address
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      delay_word[p] = tau_matrix[16*p +: 16];
    end
    solved_word[0] = common;
    smooth_word[0] = common_smooth;
    for (int r = 0; r < 4; r++) begin
      solved_word[1+r] = rx_delay[24*r +: 24];
      solved_word[5+r] = tx_delay[24*r +: 24];
      smooth_word[1+r] = rx_smooth[24*r +: 24];
      smooth_word[5+r] = tx_smooth[24*r +: 24];
    end
  end

  assign solved_index = access_addr[3:0];

  // read the register file
  always_comb begin
    file_rdata = '0;
    if (access_addr == ADDR_CONTROL) begin
      file_rdata[7:0] = {restart_request, update_enable, smooth_shift, pilot_set, run};
    end else if (access_addr == ADDR_PILOT_LENGTH) begin
      file_rdata[7:0] = pilot_length;
    end else if (access_addr == ADDR_BASE_DELAY) begin
      file_rdata[14:0] = base_delay;
    end else if (access_addr == ADDR_STATUS) begin
      file_rdata[23:0] = {missed_count, solve_count, 5'd0, drain_bank, settings_valid, busy};
    end else if (access_addr == ADDR_EDGE_FLAGS) begin
      file_rdata[15:0] = edge_flags;
    end else if (access_addr[9:4] == PAGE_DELAY) begin
      file_rdata = 32'(signed'(delay_word[access_addr[3:0]]));
    end else if (access_addr[9:4] == PAGE_SOLVED && solved_index < 4'd9) begin
      file_rdata = 32'(signed'(solved_word[solved_index]));
    end else if (access_addr[9:4] == PAGE_SMOOTH && solved_index < 4'd9) begin
      file_rdata = 32'(signed'(smooth_word[solved_index]));
    end else if (access_addr[9:2] == PAGE_INTERP) begin
      file_rdata[14:0] = {ip_phase[5*access_addr[1:0] +: 5], ip_offset[10*access_addr[1:0] +: 10]};
    end
  end

endmodule
