// ----------------------------------------------------------------------------
// riftia_sequencer.sv : main table fetch, issue, scoreboard, two contexts
// ----------------------------------------------------------------------------

module riftia_sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // lane control: sub-programs, vrot and covariance
  output logic                   vsub_valid,
  output logic [7:0]             vsub_start,
  output logic [2:0][5:0]        vsub_argument,
  output logic [6:0][7:0]        vsub_index,
  input  logic                   queue_full,
  output logic                   vrot_valid,
  output logic [4:0]             vrot_exponent,
  output logic [45:0]            vrot_givens,
  output logic [3:0]             vrot_position,
  input  logic                   lane_drained,
  input  logic                   return_held,
  output logic                   covariance_start,
  output logic [7:0]             covariance_start_word,
  input  logic                   covariance_done,

  // scoreboard
  output logic [31:0]            scalar_ready,
  output logic [31:0]            scalar_free,
  output logic [15:0]            scalar_port_busy,
  output logic [31:0]            exponent_ready,
  output logic [15:0]            va_free,
  output logic [31:0][7:0]       exponent_file,
  input  logic [31:0]            scalar_writes_pending,
  input  logic [31:0]            scalar_reading,
  input  logic [15:0]            lane_scalar_slots,
  input  logic [15:0]            vr_busy,
  input  logic [15:0]            bank_writes_pending,
  input  logic [31:0]            exponent_reading,

  // rotation unit
  output logic                   command_valid,
  output logic                   command_enable,
  output logic [5:0]             command_op,
  output logic [4:0]             command_dst,
  output logic [4:0]             command_a,
  output logic [4:0]             command_b,
  output logic [7:0]             command_imm,
  output logic [45:0]            command_word,
  output logic [7:0]             command_exponent,
  input  logic                   exponent_write,
  input  logic [4:0]             exponent_index,
  input  logic [7:0]             exponent_value,
  input  logic [45:0]            givens_word,
  input  logic [3:0]             givens_position,
  input  logic [4:0]             rotation_count,
  input  logic                   qr_done,
  input  logic                   sweep_limit_hit,
  input  logic                   qr_busy,
  input  logic [2:0]             source_count,
  input  logic [3:0][3:0]        source_index,
  input  logic                   rotation_saturated,
  output logic                   context_start,
  output logic [15:0]            threshold,
  output logic [2:0]             source_limit,
  output logic [5:0]             sweep_limit,

  // column bound unit
  output logic                   xbnd_valid,
  output logic [4:0]             xbnd_column,
  input  logic                   xbnd_busy,
  input  logic                   dmax_final,
  input  logic [15:0]            bound_pending,
  input  logic [15:0]            bank_read_busy,
  input  logic                   exponent_port_next,
  input  logic                   bound_exponent_write,
  input  logic [4:0]             bound_exponent_index,
  input  logic [7:0]             bound_exponent_value,

  // shared bank read (scalar load)
  output logic                   load_enable,
  output logic [3:0]             load_bank,
  output logic [4:0]             load_address,

  // angle unit
  output logic                   angle_start,
  output logic [2:0]             angle_index,
  output logic                   result_request,
  output logic [1:0]             result_index,
  output logic                   result_last,
  output logic                   result_empty,
  output logic [7:0]             result_exponent,
  output logic                   result_saturation,
  output logic                   result_sweep,
  output logic [2:0]             result_count,
  output logic [15:0]            result_tag,

  // input queue and loader
  input  logic                   snapshot_available,
  output logic                   snapshot_load,
  input  logic                   snapshot_loaded,
  input  logic [15:0]            snapshot_tag,
  input  logic [15:0]            config_threshold,
  input  logic [2:0]             config_source_limit,
  input  logic [5:0]             config_sweep_limit,
  input  logic                   lane_saturated,
  input  logic                   covariance_saturated,

  // result queue and events
  input  logic [3:0]             result_free,
  output logic                   event_sweep_limit,
  output logic                   event_saturation
);

  // ==========================================================================
  // Opcodes
  // ==========================================================================
  localparam logic [5:0] OP_NOP      = 6'h00;
  localparam logic [5:0] OP_JMP      = 6'h01;
  localparam logic [5:0] OP_BR       = 6'h02;
  localparam logic [5:0] OP_LOOP     = 6'h03;
  localparam logic [5:0] OP_SETX     = 6'h04;
  localparam logic [5:0] OP_ADDX     = 6'h05;
  localparam logic [5:0] OP_WAITRQ   = 6'h06;
  localparam logic [5:0] OP_DONE     = 6'h09;
  localparam logic [5:0] OP_WCOV     = 6'h0A;
  localparam logic [5:0] OP_LCOV     = 6'h0B;
  localparam logic [5:0] OP_SMOV     = 6'h10;
  localparam logic [5:0] OP_SNEG     = 6'h11;
  localparam logic [5:0] OP_SCONJ    = 6'h12;
  localparam logic [5:0] OP_SRE      = 6'h13;
  localparam logic [5:0] OP_SSIGN    = 6'h14;
  localparam logic [5:0] OP_SADD     = 6'h15;
  localparam logic [5:0] OP_SSUB     = 6'h16;
  localparam logic [5:0] OP_SMUL     = 6'h17;
  localparam logic [5:0] OP_SMULC    = 6'h18;
  localparam logic [5:0] OP_SMAG     = 6'h19;
  localparam logic [5:0] OP_SMAX     = 6'h1A;
  localparam logic [5:0] OP_SSCALE   = 6'h1B;
  localparam logic [5:0] OP_SRSQRT   = 6'h1C;
  localparam logic [5:0] OP_SRECIP   = 6'h1D;
  localparam logic [5:0] OP_SLDI     = 6'h1E;
  localparam logic [5:0] OP_SLD      = 6'h1F;
  localparam logic [5:0] OP_SVA      = 6'h21;
  localparam logic [5:0] OP_SXEW     = 6'h24;
  localparam logic [5:0] OP_SXEI     = 6'h25;
  localparam logic [5:0] OP_STRLD    = 6'h26;
  localparam logic [5:0] OP_STRST    = 6'h27;
  localparam logic [5:0] OP_SQRSWEEP = 6'h29;
  localparam logic [5:0] OP_SGIVENS  = 6'h2A;
  localparam logic [5:0] OP_SSRC     = 6'h2B;
  localparam logic [5:0] OP_SXN      = 6'h2C;
  localparam logic [5:0] OP_SDMAX    = 6'h2E;
  localparam logic [5:0] OP_VROT     = 6'h32;
  localparam logic [5:0] OP_VSUB     = 6'h33;
  localparam logic [5:0] OP_XBND     = 6'h34;
  localparam logic [5:0] OP_ANGLE    = 6'h38;
  localparam logic [5:0] OP_RESULT   = 6'h3A;

  localparam int STRLD_BLOCK   = 63;
  localparam int STRLD_QR      = 65;
  localparam int GIVENS_READY  = 12;
  localparam int GIVENS_LOOP   = 14;
  localparam int SOURCE_SELECT = 74;
  localparam int ANGLE_READY   = 23;
  localparam int ANGLE_BUSY    = 22;
  localparam int LOAD_READY    = 20;

  // ==========================================================================
  // Fetch
  // ==========================================================================
  logic [9:0]  fetch_pc_q;
  logic [9:0]  ir_pc_q;
  logic        ir_valid_q;
  logic [63:0] ir;
  logic        rom_enable;
  logic        advance;
  logic        taken;
  logic [9:0]  target;

  riftia_r2_main_rom #(
    .LANES (LANES)
  ) u_main_rom (
    .clk     (clk),
    .enable  (rom_enable),
    .address (fetch_pc_q),
    .word    (ir)
  );

  assign rom_enable = !taken && (!ir_valid_q || advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pc_q <= '0;
      ir_pc_q    <= '0;
      ir_valid_q <= 1'b0;
    end else if (taken) begin
      fetch_pc_q <= target;
      ir_valid_q <= 1'b0;
    end else if (rom_enable) begin
      fetch_pc_q <= fetch_pc_q + 10'd1;
      ir_pc_q    <= fetch_pc_q;
      ir_valid_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [5:0] op;
  logic       issue;
  logic       is_scalar;
  logic       is_qr;

  assign op        = ir[63:58];
  assign is_scalar = ((op >= OP_SMOV) && (op <= OP_SDMAX) && (op != 6'h20) && (op != 6'h22) && (op != 6'h23));
  assign is_qr     = (op >= OP_STRLD) && (op <= OP_SSRC);

  // scalar format fields
  logic [5:0] f_dst;
  logic [5:0] f_a;
  logic [5:0] f_b;
  logic [2:0] f_x;
  logic [2:0] f_xmask;
  logic [7:0] f_imm;
  logic [3:0] f_bank;
  logic [4:0] f_address;

  assign f_dst     = ir[57:52];
  assign f_a       = ir[51:46];
  assign f_b       = ir[45:40];
  assign f_x       = ir[29:27];
  assign f_xmask   = ir[26:24];
  assign f_imm     = ir[23:16];
  assign f_bank    = ir[15:12];
  assign f_address = ir[11:7];

  // ==========================================================================
  // Index registers and exponent registers
  // ==========================================================================
  logic [7:0] index_q [8];
  logic [7:0] x_value;

  assign x_value = index_q[f_x];

  logic [7:0] exponent_q [32];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      exponent_file[index] = exponent_q[index];
    end
  end

  // The bound unit writes XE16 to XE31 and the rotation unit never writes
  // them in the same cycle (program rule of section 2.6.1).
  always_ff @(posedge clk) begin
    if (bound_exponent_write)
      exponent_q[bound_exponent_index] <= bound_exponent_value;
    if (exponent_write)
      exponent_q[exponent_index] <= exponent_value;
  end

  // ==========================================================================
  // Operand registers of the scalar format
  // ==========================================================================
  logic [4:0] dst_index;
  logic [4:0] a_index;
  logic [4:0] b_index;

  assign dst_index = 5'(f_dst + (f_xmask[2] ? x_value[5:0] : 6'd0));
  assign a_index   = 5'(f_a + ((f_xmask[1] && op != OP_SLD) ? x_value[5:0] : 6'd0));
  assign b_index   = 5'(f_b + (f_xmask[0] ? x_value[5:0] : 6'd0));

  // operands, latency and exponent write of each scalar op
  logic       writes_scalar;
  logic       reads_a;
  logic       reads_b;
  logic [3:0] latency;
  logic       writes_exponent;
  logic       normalises;

  // ops of latency 6 but srsqrt take the scalar pipe's normaliser in t + 3
  assign normalises = (latency == 4'd6) && (op != OP_SRSQRT);

  always_comb begin
    writes_scalar   = 1'b0;
    reads_a         = 1'b0;
    reads_b         = 1'b0;
    latency         = 4'd1;
    writes_exponent = 1'b0;
    case (op)
      OP_SMOV, OP_SNEG, OP_SCONJ, OP_SRE, OP_SSIGN: begin
        writes_scalar = 1'b1;
        reads_a       = 1'b1;
        latency       = 4'd2;
      end
      OP_SLDI, OP_SLD, OP_SDMAX: begin
        writes_scalar = 1'b1;
        latency       = 4'd2;
      end
      OP_SMAX: begin
        writes_scalar = 1'b1;
        reads_a       = 1'b1;
        reads_b       = 1'b1;
        latency       = 4'd3;
      end
      OP_SADD, OP_SSUB, OP_SMUL, OP_SMULC: begin
        writes_scalar = 1'b1;
        reads_a       = 1'b1;
        reads_b       = 1'b1;
        latency       = 4'd6;
      end
      OP_SMAG, OP_SSCALE, OP_SXN, OP_SRSQRT: begin
        writes_scalar = 1'b1;
        reads_a       = 1'b1;
        latency       = 4'd6;
      end
      OP_SRECIP: begin
        writes_scalar = 1'b1;
        reads_a       = 1'b1;
        latency       = 4'd10;
      end
      OP_SVA, OP_STRST: begin
        writes_scalar = 1'b1;
        latency       = 4'd6;
      end
      OP_SXEW: begin
        reads_a         = 1'b1;
        latency         = 4'd2;
        writes_exponent = 1'b1;
      end
      OP_SXEI: begin
        latency         = 4'd2;
        writes_exponent = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  logic [31:0]      pending_q;
  logic [15:0]      pipe_schedule_q;
  logic [15:0][4:0] pipe_index_q;
  logic [1:0]       exponent_schedule_q;
  logic [31:0]      exponent_pending_q;
  logic [6:0]       rotation_block_q;
  logic [6:0]       qr_free_q;
  logic [3:0]       givens_loop_q;
  logic             givens_chain_q;
  logic             sweep_pending_q;
  logic [3:0]       givens_ready_q;
  logic [6:0]       sources_ready_q;
  logic [4:0]       angle_free_q;
  logic [4:0]       code_ready_q [8];
  logic [3:0]       rotation_busy_q;

  logic             qr_free;
  logic             givens_free;
  logic             qr_state_ready;
  logic             exponent_settled;
  logic [31:0]      lane_busy;
  logic [5:0]       own_bounds_q;

  assign qr_free          = (qr_free_q == '0) && !qr_busy;
  // an sgivens after an sgivens issues inside the unit's busy time, after the
  // loop; after any other QR op it waits for the unit to be idle
  assign givens_free      = (qr_free_q == '0) && (givens_loop_q == '0) && (givens_chain_q || !qr_busy);
  assign qr_state_ready   = !(sweep_pending_q && qr_busy);
  assign exponent_settled = (exponent_schedule_q == '0) && (own_bounds_q == '0);
  assign lane_busy        = pending_q | scalar_writes_pending;

  // ==========================================================================
  // Readiness
  // ==========================================================================
  logic scalar_ready_now;

  always_comb begin
    scalar_ready_now = (rotation_block_q == '0);
    if (op == OP_SGIVENS)
      scalar_ready_now = scalar_ready_now && givens_free;
    else if (is_qr || op == OP_SRSQRT || op == OP_SRECIP)
      scalar_ready_now = scalar_ready_now && qr_free;
    if (op == OP_STRLD)
      scalar_ready_now = scalar_ready_now && (lane_busy == '0);
    if (reads_a)
      scalar_ready_now = scalar_ready_now && !lane_busy[a_index];
    if (reads_b)
      scalar_ready_now = scalar_ready_now && !lane_busy[b_index];
    if (writes_scalar) begin
      scalar_ready_now = scalar_ready_now && !lane_busy[dst_index] && !pipe_schedule_q[latency - 4'd1]
                         && !lane_scalar_slots[latency - 4'd1];
      if (!is_qr)
        scalar_ready_now = scalar_ready_now && !scalar_reading[dst_index];
    end
    if (op == OP_SVA)
      scalar_ready_now = scalar_ready_now && !vr_busy[a_index[3:0]];
    if (normalises)
      scalar_ready_now = scalar_ready_now && !return_held;
    if (op == OP_SDMAX)
      scalar_ready_now = scalar_ready_now && dmax_final;
    if (op == OP_SLD)
      scalar_ready_now = scalar_ready_now && !bank_writes_pending[f_bank] && !bank_read_busy[f_bank];
    if (writes_exponent)
      scalar_ready_now = scalar_ready_now && !exponent_reading[dst_index] && !exponent_port_next
                         && !exponent_schedule_q[1];
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic        ready;
  logic        branch_condition;
  logic [7:0]  loop_count;
  logic        loop_count_ready;
  logic        code_pair_ready;
  logic        covariance_ended;

  // loop stack
  logic [9:0]  loop_start_q [4];
  logic [9:0]  loop_last_q [4];
  logic [7:0]  loop_remaining_q [4];
  logic [2:0]  loop_depth_q;
  logic [1:0]  loop_top;
  logic        loop_end;

  assign loop_top = 2'(loop_depth_q - 3'd1);
  assign loop_end = (loop_depth_q != 3'd0) && (ir_pc_q == loop_last_q[loop_top]);

  always_comb begin
    case (ir[57:56])
      2'd0: begin
        loop_count       = ir[55:48];
        loop_count_ready = 1'b1;
      end
      2'd1: begin
        loop_count       = {3'd0, rotation_count};
        loop_count_ready = qr_state_ready;
      end
      default: begin
        loop_count       = index_q[ir[50:48]][7] ? 8'd0 : index_q[ir[50:48]];
        loop_count_ready = 1'b1;
      end
    endcase
  end

  always_comb begin
    case (ir[57:55])
      3'd0:    branch_condition = qr_done;
      3'd2:    branch_condition = (source_count == ir[54:52]);
      default: branch_condition = (source_count < ir[54:52]);
    endcase
  end

  assign code_pair_ready = (code_ready_q[{ir[57:56], 1'b0}] == '0) && (code_ready_q[{ir[57:56], 1'b1}] == '0);

  always_comb begin
    ready = 1'b0;
    if (ir_valid_q && !reset) begin
      case (op)
        OP_NOP, OP_JMP, OP_ADDX, OP_DONE, OP_LCOV: ready = 1'b1;
        OP_BR: ready = (ir[57:55] == 3'd0) ? qr_state_ready : (sources_ready_q == '0);
        OP_LOOP: ready = loop_count_ready;
        OP_SETX: ready = (ir[46:45] == 2'd0) || (sources_ready_q == '0);
        OP_WAITRQ: ready = (result_free >= ir[57:54]);
        OP_WCOV: ready = covariance_ended;
        OP_VSUB: ready = !queue_full;
        OP_VROT: ready = !queue_full && exponent_settled && (givens_ready_q == '0);
        OP_XBND: ready = !xbnd_busy;
        OP_ANGLE: ready = (angle_free_q == '0) && (rotation_block_q == '0) && !lane_busy[a_index];
        OP_RESULT: ready = (ir[54] || code_pair_ready) && exponent_settled && (sources_ready_q == '0)
                           && lane_drained && (rotation_busy_q == '0) && (result_free != 4'd0);
        default: ready = is_scalar && scalar_ready_now;
      endcase
    end
  end

  assign issue = ready;

  // fetch advance, taken transfers and loop ends
  logic own_taken;
  logic loop_close;

  always_comb begin
    own_taken = 1'b0;
    if (issue) begin
      case (op)
        OP_JMP:  own_taken = 1'b1;
        OP_BR:   own_taken = branch_condition;
        OP_DONE: own_taken = 1'b1;
        OP_LOOP: own_taken = (loop_count == 8'd0);
        default: own_taken = 1'b0;
      endcase
    end
  end

  always_comb begin
    advance = issue;
    taken   = own_taken;
    case (op)
      OP_DONE: target = '0;
      OP_LOOP: target = ir[9:0] + 10'd1;
      default: target = ir[9:0];
    endcase
    if (loop_close && loop_remaining_q[loop_top] > 8'd1) begin
      taken  = 1'b1;
      target = loop_start_q[loop_top];
    end
  end

  // the last word of a loop body closes the innermost loop
  assign loop_close = issue && !own_taken && op != OP_LOOP && loop_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_depth_q <= '0;
    end else if (issue) begin
      if (op == OP_LOOP && loop_count != 8'd0) begin
        loop_start_q[loop_depth_q[1:0]]     <= ir_pc_q + 10'd1;
        loop_last_q[loop_depth_q[1:0]]      <= ir[9:0];
        loop_remaining_q[loop_depth_q[1:0]] <= loop_count;
        loop_depth_q                        <= loop_depth_q + 3'd1;
      end else if (loop_close) begin
        if (loop_remaining_q[loop_top] > 8'd1)
          loop_remaining_q[loop_top] <= loop_remaining_q[loop_top] - 8'd1;
        else
          loop_depth_q <= loop_depth_q - 3'd1;
      end
    end
  end

  // index registers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 8; index++) begin
        index_q[index] <= '0;
      end
    end else if (issue && op == OP_SETX && ir[57:55] != 3'd0) begin
      case (ir[46:45])
        2'd0:    index_q[ir[57:55]] <= ir[54:47];
        2'd1:    index_q[ir[57:55]] <= {4'd0, source_index[ir[48:47]]};
        default: index_q[ir[57:55]] <= {5'd0, source_count};
      endcase
    end else if (issue && op == OP_ADDX && ir[57:55] != 3'd0) begin
      index_q[ir[57:55]] <= index_q[ir[57:55]] + ir[54:47];
    end
  end

  // ==========================================================================
  // Rotation unit commands
  // ==========================================================================
  logic scalar_issue;

  assign scalar_issue = issue && (is_scalar || op == OP_ANGLE);

  assign command_valid    = scalar_issue;
  // clock gate of the rotation unit: a scalar op or angle sits in the IR
  assign command_enable   = ir_valid_q && (is_scalar || op == OP_ANGLE);
  assign command_op       = op;
  assign command_dst      = dst_index;
  assign command_a        = a_index;
  assign command_b        = b_index;
  assign command_imm      = f_imm;
  assign command_word     = ir[45:0];
  assign command_exponent = (op == OP_SXN) ? exponent_q[b_index] : exponent_q[f_imm[4:0]];

  // scalar load through the shared bank port
  assign load_enable  = ready && op == OP_SLD;
  assign load_bank    = f_bank;
  assign load_address = 5'(f_address + (f_xmask[1] ? x_value[4:0] : 5'd0));

  // ==========================================================================
  // Lane control and column bound unit
  // ==========================================================================
  logic [8:0] bound_first;

  assign vsub_valid    = issue && op == OP_VSUB;
  assign vsub_start    = ir[57:50];
  assign vsub_argument = {ir[37:32], ir[43:38], ir[49:44]};

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      vsub_index[index] = index_q[index + 1];
    end
  end

  assign vrot_valid    = issue && op == OP_VROT;
  assign vrot_exponent = ir[57:53];
  assign vrot_givens   = givens_word;
  assign vrot_position = givens_position;

  assign bound_first = 9'(index_q[ir[57:55]]) + 9'(ir[54:51]);
  assign xbnd_valid  = issue && op == OP_XBND;
  assign xbnd_column = (ir[57:55] == 3'd0) ? {1'b0, ir[54:51]}
                       : ((bound_first > 9'd16) ? 5'd16 : bound_first[4:0]);

  // ==========================================================================
  // Scoreboard updates
  // ==========================================================================
  function automatic logic [6:0] count_down(input logic [6:0] value);
    count_down = (value != 7'd0) ? value - 7'd1 : 7'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q           <= '0;
      pipe_schedule_q     <= '0;
      exponent_schedule_q <= '0;
      exponent_pending_q  <= '0;
      rotation_block_q    <= '0;
      qr_free_q           <= '0;
      givens_loop_q       <= '0;
      givens_chain_q      <= 1'b0;
      givens_ready_q      <= '0;
      sources_ready_q     <= '0;
      angle_free_q        <= '0;
      rotation_busy_q     <= '0;
      for (int code = 0; code < 8; code++) begin
        code_ready_q[code] <= '0;
      end
    end else begin
      logic [31:0] pending_next;
      logic [31:0] exponent_next;
      pending_next  = pending_q;
      exponent_next = exponent_pending_q;

      // writes that land this cycle
      if (pipe_schedule_q[0])
        pending_next[pipe_index_q[0]] = 1'b0;
      if (exponent_write)
        exponent_next[exponent_index] = 1'b0;

      // schedules move one cycle
      pipe_schedule_q     <= {1'b0, pipe_schedule_q[15:1]};
      exponent_schedule_q <= {1'b0, exponent_schedule_q[1]};
      for (int slot = 0; slot < 15; slot++) begin
        pipe_index_q[slot] <= pipe_index_q[slot + 1];
      end

      rotation_block_q <= count_down(rotation_block_q);
      qr_free_q        <= count_down(qr_free_q);
      givens_loop_q    <= 4'(count_down(7'(givens_loop_q)));
      givens_ready_q   <= 4'(count_down(7'(givens_ready_q)));
      sources_ready_q  <= count_down(sources_ready_q);
      angle_free_q     <= 5'(count_down(7'(angle_free_q)));
      rotation_busy_q  <= 4'(count_down(7'(rotation_busy_q)));
      for (int code = 0; code < 8; code++) begin
        code_ready_q[code] <= 5'(count_down(7'(code_ready_q[code])));
      end

      // effects of the op issued now
      if (scalar_issue && is_scalar) begin
        if (writes_scalar) begin
          pending_next[dst_index]         = 1'b1;
          pipe_schedule_q[latency - 4'd2] <= 1'b1;
          pipe_index_q[latency - 4'd2]    <= dst_index;
        end
        if (writes_exponent) begin
          exponent_schedule_q[0]   <= 1'b1;
          exponent_next[dst_index] = 1'b1;
        end
        if (rotation_busy_q <= latency)
          rotation_busy_q <= latency - 4'd1;
        if (is_qr)
          givens_chain_q <= (op == OP_SGIVENS);
        case (op)
          OP_STRLD: begin
            rotation_block_q <= 7'(STRLD_BLOCK - 1);
            qr_free_q        <= 7'(STRLD_QR - 1);
          end
          OP_SGIVENS: begin
            givens_loop_q  <= 4'(GIVENS_LOOP - 1);
            givens_ready_q <= 4'(GIVENS_READY - 1);
          end
          OP_SSRC: begin
            qr_free_q       <= 7'(SOURCE_SELECT - 1);
            sources_ready_q <= 7'(SOURCE_SELECT - 1);
          end
          default: begin
          end
        endcase
      end
      if (scalar_issue && op == OP_ANGLE) begin
        angle_free_q                           <= 5'(ANGLE_BUSY - 1);
        code_ready_q[f_dst[2:0] + (f_xmask[2] ? x_value[2:0] : 3'd0)] <= 5'(ANGLE_READY - 1);
      end

      pending_q          <= pending_next;
      exponent_pending_q <= exponent_next;
    end
  end

  // scoreboard towards the lane control
  assign scalar_ready     = ~pending_q;
  assign scalar_free      = ~pending_q;
  assign scalar_port_busy = pipe_schedule_q;
  assign exponent_ready   = ~(exponent_pending_q | {bound_pending, 16'd0});
  assign va_free          = '1;

  // ==========================================================================
  // Bounds of the current detection
  // ==========================================================================
  // result and vrot wait only for the bounds of this detection's xbnd runs.
  // From lcov on, bound_pending also holds the next detection's covariance
  // run, so the runs are counted here: each xbnd adds its columns, and each
  // bound write that the unit announced as its own one cycle ahead takes one
  // off.
  logic       own_write_next_q;
  logic       own_bound_write;
  logic [4:0] xbnd_count;

  assign own_bound_write = bound_exponent_write && own_write_next_q;
  assign xbnd_count      = xbnd_valid ? 5'(5'd16 - xbnd_column) : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_write_next_q <= 1'b0;
      own_bounds_q     <= '0;
    end else begin
      own_write_next_q <= exponent_port_next;
      own_bounds_q     <= own_bounds_q + 6'(xbnd_count) - 6'(own_bound_write);
    end
  end

  // checks hold once the reset has been low for two cycles, so that they
  // never judge the state before the reset has acted
  logic [1:0] reset_history_q = 2'b11;
  logic       checking;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[0], reset};
  end

  assign checking = !reset && (reset_history_q == 2'b00);

  always @(posedge clk) begin
    if (checking)
      assert (!(own_bound_write && own_bounds_q == '0))
        else $error("sequencer: bound write of the current detection with none outstanding");
  end

  // ==========================================================================
  // Angle unit
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset)
      angle_start <= 1'b0;
    else
      angle_start <= scalar_issue && op == OP_ANGLE;
    angle_index <= f_dst[2:0] + (f_xmask[2] ? x_value[2:0] : 3'd0);
  end

  // ==========================================================================
  // Next detection: load, covariance and context 2
  // ==========================================================================
  // The load posted by lcov (or by a wcov that found none) starts in the
  // first cycle with a ready slot; the covariance follows 20 cycles later.
  localparam logic [1:0] NEXT_IDLE    = 2'd0;
  localparam logic [1:0] NEXT_POSTED  = 2'd1;
  localparam logic [1:0] NEXT_RUNNING = 2'd2;
  localparam logic [1:0] NEXT_ENDED   = 2'd3;

  logic [1:0]  next_state_q;
  logic        load_now;
  logic        wants_load;
  logic [4:0]  start_count_q;
  logic [7:0]  start_word_q;
  logic [15:0] next_tag_q;
  logic        next_saturation_q;
  logic        switch_context;

  assign wants_load = (next_state_q == NEXT_POSTED)
                      || (next_state_q == NEXT_IDLE && ir_valid_q && (op == OP_LCOV || op == OP_WCOV));
  assign load_now   = wants_load && snapshot_available && !reset;

  assign covariance_ended = (next_state_q == NEXT_ENDED)
                            || (next_state_q == NEXT_RUNNING && covariance_done);
  assign switch_context   = issue && op == OP_WCOV;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_state_q      <= NEXT_IDLE;
      start_count_q     <= '0;
      start_word_q      <= '0;
      next_tag_q        <= '0;
      next_saturation_q <= 1'b0;
      snapshot_load     <= 1'b0;
      covariance_start  <= 1'b0;
    end else begin
      snapshot_load    <= load_now;
      covariance_start <= (start_count_q == 5'd1);
      if (start_count_q != 5'd0)
        start_count_q <= start_count_q - 5'd1;
      if (snapshot_loaded)
        next_tag_q <= snapshot_tag;
      if (covariance_saturated)
        next_saturation_q <= 1'b1;

      if (switch_context) begin
        next_state_q <= NEXT_IDLE;
      end else if (load_now) begin
        next_state_q      <= NEXT_RUNNING;
        start_count_q     <= 5'(LOAD_READY - 1);
        start_word_q      <= ir[57:50];
        next_saturation_q <= 1'b0;
      end else if (next_state_q == NEXT_IDLE && issue && op == OP_LCOV) begin
        next_state_q <= NEXT_POSTED;
        start_word_q <= ir[57:50];
      end else if (next_state_q == NEXT_RUNNING && covariance_done) begin
        next_state_q <= NEXT_ENDED;
      end
    end
  end

  assign covariance_start_word = start_word_q;

  // ==========================================================================
  // Current detection context
  // ==========================================================================
  logic [15:0] tag_q;
  logic        saturation_q;
  logic        sweep_flag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      saturation_q    <= 1'b0;
      sweep_flag_q    <= 1'b0;
      sweep_pending_q <= 1'b0;
      threshold       <= '0;
      source_limit    <= '0;
      sweep_limit     <= 6'd40;
      tag_q           <= '0;
      context_start   <= 1'b0;
    end else begin
      context_start <= switch_context;
      if (switch_context) begin
        tag_q        <= next_tag_q;
        saturation_q <= next_saturation_q || covariance_saturated;
        sweep_flag_q <= 1'b0;
        threshold    <= config_threshold;
        source_limit <= (config_source_limit > 3'd4) ? 3'd4 : config_source_limit;
        sweep_limit  <= config_sweep_limit;
      end else begin
        if (lane_saturated || rotation_saturated)
          saturation_q <= 1'b1;
        if (sweep_pending_q && !qr_busy && sweep_limit_hit)
          sweep_flag_q <= 1'b1;
      end
      if (scalar_issue && op == OP_SQRSWEEP)
        sweep_pending_q <= 1'b1;
      else if (!qr_busy)
        sweep_pending_q <= 1'b0;
    end
  end

  assign result_request    = issue && op == OP_RESULT;
  assign result_index      = ir[57:56];
  assign result_last       = ir[55];
  assign result_empty      = ir[54];
  assign result_exponent   = exponent_q[ir[53:49]];
  assign result_saturation = saturation_q;
  assign result_sweep      = sweep_flag_q;
  assign result_count      = source_count;
  assign result_tag        = tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_sweep_limit <= 1'b0;
      event_saturation  <= 1'b0;
    end else begin
      event_sweep_limit <= result_request && (ir[55] || ir[54]) && sweep_flag_q;
      event_saturation  <= result_request && (ir[55] || ir[54]) && saturation_q;
    end
  end

endmodule
