// ----------------------------------------------------------------------------
// riftia_sequencer.sv : schedule fetch, issue, scoreboard and detection context
// ----------------------------------------------------------------------------

module riftia_sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // lane queue register and lane control
  output logic                   queue_valid,
  output logic [1:0]             queue_kind,
  output logic [63:0]            queue_word0,
  output logic [63:0]            queue_word1,
  output logic [7:0]             queue_x_a,
  output logic [7:0]             queue_x_b,
  output logic [45:0]            queue_givens,
  output logic [3:0]             queue_position,
  input  logic                   lane_take,
  input  logic                   lane_control_idle,
  input  logic                   lane_control_drained,
  input  logic                   lane_scalar_write,
  input  logic [5:0]             lane_scalar_write_index,
  input  logic                   lane_saturated,
  output logic [31:0][7:0]       exponent_file,
  output logic [63:0]            scalar_pending,

  // rotation unit
  output logic                   command_valid,
  output logic                   command_enable,
  output logic [5:0]             command_op,
  output logic [5:0]             command_dst,
  output logic [5:0]             command_a,
  output logic [5:0]             command_b,
  output logic [7:0]             command_imm,
  output logic [45:0]            command_word,
  output logic [7:0]             command_exponent,
  input  logic [45:0]            operand_word,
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
  output logic [15:0]            threshold,
  output logic [2:0]             source_limit,
  output logic [5:0]             sweep_limit,

  // banks: scalar load and store
  output logic                   load_enable,
  output logic [3:0]             load_bank,
  output logic [4:0]             load_address,
  output logic                   store_enable,
  output logic [3:0]             store_bank,
  output logic [4:0]             store_address,
  output logic [45:0]            store_word,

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
  localparam logic [5:0] OP_LOAD     = 6'h08;
  localparam logic [5:0] OP_DONE     = 6'h09;
  localparam logic [5:0] OP_SMOV     = 6'h10;
  localparam logic [5:0] OP_SNEG     = 6'h11;
  localparam logic [5:0] OP_SCONJ    = 6'h12;
  localparam logic [5:0] OP_SRE      = 6'h13;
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
  localparam logic [5:0] OP_SST      = 6'h20;
  localparam logic [5:0] OP_SVA      = 6'h21;
  localparam logic [5:0] OP_SVACLR   = 6'h22;
  localparam logic [5:0] OP_SXEB     = 6'h23;
  localparam logic [5:0] OP_SXEW     = 6'h24;
  localparam logic [5:0] OP_SXEI     = 6'h25;
  localparam logic [5:0] OP_STRLD    = 6'h26;
  localparam logic [5:0] OP_STRST    = 6'h27;
  localparam logic [5:0] OP_SQRSWEEP = 6'h29;
  localparam logic [5:0] OP_SGIVENS  = 6'h2A;
  localparam logic [5:0] OP_SSRC     = 6'h2B;
  localparam logic [5:0] OP_SXN      = 6'h2C;
  localparam logic [5:0] OP_VMAC     = 6'h30;
  localparam logic [5:0] OP_VLR      = 6'h31;
  localparam logic [5:0] OP_VROT     = 6'h32;
  localparam logic [5:0] OP_ANGLE    = 6'h38;
  localparam logic [5:0] OP_RESULT   = 6'h3A;

  localparam int STRLD_BLOCK   = 63;
  localparam int STRLD_QR      = 65;
  localparam int GIVENS_READY  = 12;
  localparam int GIVENS_LOOP   = 14;
  localparam int SOURCE_SELECT = 74;
  localparam int ANGLE_READY   = 23;
  localparam int ANGLE_BUSY    = 22;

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

  riftia_schedule_rom #(
    .LANES (LANES)
  ) u_schedule_rom (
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
  logic [5:0]  op;
  logic        issue;
  logic        in_lane_range;
  logic        lane_idle;
  logic        lane_drained;
  logic [63:0] first_word_q;
  logic        have_first_q;
  logic        is_vmac;
  logic        is_lane;
  logic        is_scalar;

  // first_word_q always holds a VMAC word 0 while have_first_q is set
  assign op        = have_first_q ? OP_VMAC : ir[63:58];
  assign is_vmac   = (op == OP_VMAC);
  assign is_lane   = (op == OP_VMAC) || (op == OP_VLR) || (op == OP_VROT);
  assign is_scalar = (op >= OP_SMOV) && (op <= OP_SXN);

  // scalar format fields
  logic [5:0]        f_dst;
  logic [5:0]        f_a;
  logic [5:0]        f_b;
  logic [3:0]        f_count;
  logic [1:0]        f_dstride;
  logic [1:0]        f_astride;
  logic [1:0]        f_bstride;
  logic [2:0]        f_x;
  logic [2:0]        f_xmask;
  logic [7:0]        f_imm;
  logic [3:0]        f_bank;
  logic [4:0]        f_address;

  assign f_dst     = ir[57:52];
  assign f_a       = ir[51:46];
  assign f_b       = ir[45:40];
  assign f_count   = (op == OP_SLDI) ? 4'd0 : ir[39:36];
  assign f_dstride = ir[35:34];
  assign f_astride = ir[33:32];
  assign f_bstride = ir[31:30];
  assign f_x       = ir[29:27];
  assign f_xmask   = ir[26:24];
  assign f_imm     = ir[23:16];
  assign f_bank    = ir[15:12];
  assign f_address = ir[11:7];

  function automatic logic [5:0] stride_value(input logic [1:0] code);
    case (code)
      2'd0:    stride_value = 6'd0;
      2'd1:    stride_value = 6'd1;
      2'd2:    stride_value = 6'd2;
      default: stride_value = 6'h3F;
    endcase
  endfunction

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

  always_ff @(posedge clk) begin
    if (exponent_write)
      exponent_q[exponent_index] <= exponent_value;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic [63:0]      pending_q;
  logic [15:0]      pipe_schedule_q;
  logic [15:0][5:0] pipe_index_q;
  logic [7:0]       exponent_schedule_q;
  logic [6:0]       rotation_block_q;
  logic [6:0]       qr_free_q;
  logic [3:0]       givens_loop_q;
  logic             givens_chain_q;
  logic             givens_free;
  logic             sweep_pending_q;
  logic             qr_free;
  logic             qr_state_ready;
  logic [3:0]       givens_ready_q;
  logic [6:0]       sources_ready_q;
  logic [4:0]       angle_free_q;
  logic [4:0]       code_ready_q [8];
  logic [3:0]       rotation_busy_q;
  logic             loader_ready_q;
  logic             store_pending_q;
  logic [3:0]       store_bank_q;

  logic             scalar_issue;
  logic [5:0]       element_dst;
  logic [5:0]       element_a;
  logic [5:0]       element_b;
  logic [4:0]       element_address;
  logic [3:0]       element_q;
  logic             writes_scalar;
  logic             reads_a;
  logic             reads_b;
  logic [3:0]       latency;
  logic [2:0]       exponent_delay;
  logic             writes_exponent;
  logic             lane_scalar_access;
  logic [63:0]      lane_targets;

  // operands, latency and exponent write of each scalar op
  always_comb begin
    writes_scalar   = 1'b0;
    reads_a         = 1'b0;
    reads_b         = 1'b0;
    latency         = 4'd1;
    writes_exponent = 1'b0;
    exponent_delay  = 3'd0;
    case (op)
      OP_SMOV, OP_SNEG, OP_SCONJ, OP_SRE: begin
        writes_scalar = 1'b1;
        reads_a       = 1'b1;
        latency       = 4'd2;
      end
      OP_SLDI: begin
        writes_scalar = 1'b1;
        latency       = 4'd2;
      end
      OP_SLD: begin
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
      OP_SST: begin
        reads_a = 1'b1;
        latency = 4'd2;
      end
      OP_SXEB: begin
        reads_a         = 1'b1;
        reads_b         = 1'b1;
        latency         = 4'd5;
        writes_exponent = 1'b1;
        exponent_delay  = 3'd4;
      end
      OP_SXEW: begin
        reads_a         = 1'b1;
        latency         = 4'd2;
        writes_exponent = 1'b1;
        exponent_delay  = 3'd1;
      end
      OP_SXEI: begin
        latency         = 4'd2;
        writes_exponent = 1'b1;
        exponent_delay  = 3'd1;
      end
      default: begin
      end
    endcase
  end

  // element indices: base fields plus X, then the element's stride
  logic [5:0] dst_base;
  logic [5:0] a_base;
  logic [5:0] b_base;

  assign dst_base = f_dst + (f_xmask[2] ? x_value[5:0] : 6'd0);
  assign a_base   = f_a + ((f_xmask[1] && op != OP_SLD && op != OP_SST) ? x_value[5:0] : 6'd0);
  assign b_base   = f_b + (f_xmask[0] ? x_value[5:0] : 6'd0);

  logic [5:0] dst_offset_q;
  logic [5:0] a_offset_q;
  logic [5:0] b_offset_q;

  assign element_dst     = dst_base + dst_offset_q;
  assign element_a       = a_base + a_offset_q;
  assign element_b       = b_base + b_offset_q;
  assign element_address = f_address + (f_xmask[1] ? x_value[4:0] : 5'd0)
                           + ((op == OP_SST) ? dst_offset_q[4:0] : a_offset_q[4:0]);

  // readiness of the element
  logic element_ready;
  logic op_ready;
  logic pipe_slot_free;
  logic exponent_slot_free;
  logic exponent_settled;
  logic scalar_settled;

  assign exponent_settled = (exponent_schedule_q == '0);
  assign scalar_pending   = pending_q;
  assign qr_free          = (qr_free_q == '0) && !qr_busy;

  // an SGIVENS that follows an SGIVENS issues inside the unit's busy time,
  // after the loop; after any other QR op it waits for the unit to be idle
  assign givens_free      = (qr_free_q == '0) && (givens_loop_q == '0) && (givens_chain_q || !qr_busy);
  assign qr_state_ready   = !(sweep_pending_q && qr_busy);
  assign scalar_settled   = (pending_q == '0);
  assign pipe_slot_free   = !pipe_schedule_q[latency - 4'd1];
  assign exponent_slot_free = !exponent_schedule_q[exponent_delay];

  always_comb begin
    op_ready = (rotation_block_q == '0);
    if (writes_exponent)
      op_ready = op_ready && lane_idle;
    if (op == OP_SLD || op == OP_SST || op == OP_SVA || op == OP_SVACLR)
      op_ready = op_ready && lane_drained;
    if (op == OP_SGIVENS)
      op_ready = op_ready && givens_free;
    else if ((op >= OP_STRLD && op <= OP_SSRC) || op == OP_SRSQRT || op == OP_SRECIP)
      op_ready = op_ready && qr_free;
    if (op == OP_SXN || op == OP_SVACLR)
      op_ready = op_ready && exponent_settled;
    if (op == OP_STRLD)
      op_ready = op_ready && scalar_settled;

    element_ready = op_ready;
    if (reads_a)
      element_ready = element_ready && !pending_q[element_a];
    if (reads_b && op != OP_SXN)
      element_ready = element_ready && !pending_q[element_b];
    if (writes_scalar)
      element_ready = element_ready && !pending_q[element_dst] && pipe_slot_free && !in_lane_range;
    if (writes_exponent)
      element_ready = element_ready && exponent_slot_free;
    if (op == OP_SLD)
      element_ready = element_ready && !(store_pending_q && store_bank_q == f_bank);
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic        ready;
  logic        last_element;
  logic        lane_empty;
  logic [7:0]  lane_x_a_value;
  logic        branch_condition;
  logic [7:0]  loop_count;
  logic        loop_count_ready;
  logic        everything_idle;
  logic        code_pair_ready;

  assign last_element = (element_q == f_count);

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
    everything_idle = lane_drained && lane_idle && qr_free && qr_state_ready && (givens_loop_q == '0)
                      && (givens_ready_q == '0) && (sources_ready_q == '0) && (angle_free_q == '0)
                      && exponent_settled && scalar_settled && (rotation_busy_q == '0)
                      && (pipe_schedule_q == '0) && loader_ready_q;
    for (int code = 0; code < 8; code++) begin
      everything_idle = everything_idle && (code_ready_q[code] == '0);
    end
  end

  // lane instructions: sizes and the W2 scalar targets
  logic signed [8:0] lane_blocks;
  logic [2:0]        lane_x_register;
  logic signed [8:0] lane_steps;
  logic [63:0]       vmac_word0;
  logic [63:0]       vmac_word1;

  assign vmac_word0     = first_word_q;
  assign vmac_word1     = ir;
  assign lane_x_register = (op == OP_VMAC) ? vmac_word0[32:30] : ir[43:41];
  assign lane_x_a_value  = index_q[lane_x_register];
  assign lane_blocks    = 9'sd1 + 9'(vmac_word0[54:50])
                          - ((vmac_word1[37] && !vmac_word1[26]) ? 9'($signed(lane_x_a_value)) : 9'sd0);
  assign lane_steps     = 9'sd1 + 9'(vmac_word0[49:44])
                          - ((vmac_word1[37] && vmac_word1[26]) ? 9'($signed(lane_x_a_value)) : 9'sd0);
  assign lane_empty     = is_vmac && (lane_blocks <= 9'sd0 || lane_steps <= 9'sd0);

  always_comb begin
    lane_targets = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [8:0] limit;
      logic signed [8:0] stride;
      logic [5:0]        location;
      limit = 9'($signed(vmac_word1[45:41])) + 9'(vmac_word1[40:39]) * 9'(lane)
              - (vmac_word1[38] ? 9'($signed(lane_x_a_value)) : 9'sd0);
      case (vmac_word1[13:11])
        3'd0:    stride = 9'sd1;
        3'd1:    stride = -9'sd1;
        3'd2:    stride = 9'sd2;
        3'd3:    stride = -9'sd2;
        3'd4:    stride = 9'sd4;
        3'd5:    stride = -9'sd4;
        3'd6:    stride = 9'sd0;
        default: stride = 9'sd3;
      endcase
      location = 6'($signed({3'd0, vmac_word1[23:18]}) + stride * $signed(9'(lane)));
      if (is_vmac && vmac_word1[25:24] == 2'd1 && !lane_empty && lane <= int'(vmac_word0[57:55])
          && (!vmac_word1[46] || limit >= 9'sd0))
        lane_targets[location] = 1'b1;
    end
  end

  assign lane_scalar_access = (op == OP_VMAC) && (vmac_word1[25:24] == 2'd1);

  // scalar registers that a lane instruction may read: from its first one to
  // the end of the file (one register for stride 0); a scalar op may not write
  // into the range until the lane instruction has emitted its last read
  logic [5:0] range_first;
  logic       range_valid;
  logic       range_up;
  logic [5:0] range_low_q;
  logic       range_up_q;
  logic       range_on_q;
  logic [5:0] active_low_q;
  logic       active_up_q;
  logic       active_range_on_q;

  always_comb begin
    range_valid = 1'b0;
    range_first = '0;
    range_up    = 1'b0;
    if (op == OP_VMAC && vmac_word1[63:62] == 2'd0 && !lane_empty) begin
      range_valid = 1'b1;
      range_first = vmac_word1[57:52] + index_q[vmac_word1[51:49]][5:0];
      range_up    = (vmac_word1[48:47] != 2'd0);
    end else if (op == OP_VLR && ir[52:51] == 2'd0) begin
      range_valid = 1'b1;
      range_first = ir[49:44] + lane_x_a_value[5:0];
      range_up    = (ir[40:37] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      range_on_q        <= 1'b0;
      active_range_on_q <= 1'b0;
    end else begin
      if (issue && is_lane) begin
        range_on_q   <= range_valid;
        range_low_q  <= range_first;
        range_up_q   <= range_up;
      end
      if (lane_take) begin
        active_range_on_q <= range_on_q;
        active_low_q      <= range_low_q;
        active_up_q       <= range_up_q;
      end
    end
  end


  // the range of the instruction the lanes emit, and of the one waiting in the queue
  assign in_lane_range = (!lane_control_idle && active_range_on_q
                          && (element_dst >= active_low_q) && (active_up_q || element_dst == active_low_q))
                         || (queue_valid && range_on_q
                             && (element_dst >= range_low_q) && (range_up_q || element_dst == range_low_q));

  logic        lane_loader;
  logic        lane_givens;

  assign lane_loader = (op == OP_VMAC) && (vmac_word0[19:18] == 2'd1 || vmac_word1[63:62] == 2'd2);
  assign lane_givens = (op == OP_VROT);

  always_comb begin
    ready = 1'b0;
    if (ir_valid_q) begin
      case (op)
        OP_NOP, OP_JMP, OP_ADDX: ready = 1'b1;
        OP_BR: ready = (ir[57:55] == 3'd0) ? qr_state_ready : (sources_ready_q == '0);
        OP_LOOP: ready = loop_count_ready;
        OP_SETX: ready = (ir[46:45] == 2'd0) || (sources_ready_q == '0);
        OP_WAITRQ: ready = (result_free >= ir[57:54]);
        OP_DONE: ready = everything_idle;
        OP_LOAD: ready = loader_ready_q && lane_idle && snapshot_available;
        OP_ANGLE: ready = (angle_free_q == '0) && (rotation_block_q == '0) && !pending_q[a_base];
        OP_RESULT: ready = (ir[54] || code_pair_ready) && exponent_settled && (sources_ready_q == '0)
                           && lane_drained && (rotation_busy_q == '0) && (result_free != 4'd0);
        OP_VMAC, OP_VLR, OP_VROT: begin
          ready = (!is_vmac || have_first_q) && !queue_valid && exponent_settled
                  && !(|(lane_targets & pending_q)) && (!lane_scalar_access || rotation_block_q == '0)
                  && (!lane_loader || loader_ready_q) && (!lane_givens || givens_ready_q == '0);
        end
        default: ready = is_scalar && element_ready;
      endcase
    end
  end

  // an instruction (or a scalar element) issues
  logic completes;

  assign issue     = ready;
  assign completes = issue && (!is_scalar || last_element);

  // fetch advance, taken transfers and loop ends
  logic own_taken;
  logic loop_close;

  always_comb begin
    own_taken = 1'b0;
    if (completes) begin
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
    advance = completes || (ir_valid_q && is_vmac && !have_first_q);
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
  assign loop_close = completes && !own_taken && op != OP_LOOP && loop_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      have_first_q <= 1'b0;
    end else if (ir_valid_q && is_vmac && !have_first_q) begin
      have_first_q <= 1'b1;
      first_word_q <= ir;
    end else if (completes) begin
      have_first_q <= 1'b0;
    end
  end

  // loop stack updates
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_depth_q <= '0;
    end else if (completes) begin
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

  // element counter of scalar ops
  always_ff @(posedge clk) begin
    if (reset || completes) begin
      element_q    <= '0;
      dst_offset_q <= '0;
      a_offset_q   <= '0;
      b_offset_q   <= '0;
    end else if (issue && is_scalar) begin
      element_q    <= element_q + 4'd1;
      dst_offset_q <= dst_offset_q + stride_value(f_dstride);
      a_offset_q   <= a_offset_q + stride_value(f_astride);
      b_offset_q   <= b_offset_q + stride_value(f_bstride);
    end
  end

  // index registers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 8; index++) begin
        index_q[index] <= '0;
      end
    end else if (completes && op == OP_SETX && ir[57:55] != 3'd0) begin
      case (ir[46:45])
        2'd0:    index_q[ir[57:55]] <= ir[54:47];
        2'd1:    index_q[ir[57:55]] <= {4'd0, source_index[ir[48:47]]};
        default: index_q[ir[57:55]] <= {5'd0, source_count};
      endcase
    end else if (completes && op == OP_ADDX && ir[57:55] != 3'd0) begin
      index_q[ir[57:55]] <= index_q[ir[57:55]] + ir[54:47];
    end
  end

  // ==========================================================================
  // Rotation unit commands
  // ==========================================================================
  assign scalar_issue = issue && (is_scalar || op == OP_ANGLE);

  assign command_valid    = scalar_issue;
  // for the rotation unit's clock gate: a scalar op or ANGLE is in the IR (it
  // may still wait), a superset of command_valid that is quick to decode
  assign command_enable   = ir_valid_q && !have_first_q
                            && ((ir[63:58] >= OP_SMOV && ir[63:58] <= OP_SXN) || ir[63:58] == OP_ANGLE);
  assign command_op       = op;
  assign command_dst      = element_dst;
  assign command_a        = (op == OP_ANGLE) ? a_base : element_a;
  assign command_b        = element_b;
  assign command_imm      = f_imm;
  assign command_word     = ir[45:0];
  assign command_exponent = (op == OP_SXN) ? exponent_q[element_b[4:0]] : exponent_q[f_imm[4:0]];

  // scalar load through the shared bank port, store one cycle after issue
  assign load_enable  = scalar_issue && op == OP_SLD;
  assign load_bank    = f_bank;
  assign load_address = element_address;

  logic [4:0] store_address_q;

  always_ff @(posedge clk) begin
    if (reset)
      store_pending_q <= 1'b0;
    else
      store_pending_q <= scalar_issue && op == OP_SST;
    store_bank_q    <= f_bank;
    store_address_q <= element_address;
  end

  assign store_enable  = store_pending_q;
  assign store_bank    = store_bank_q;
  assign store_address = store_address_q;
  assign store_word    = operand_word;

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
      logic [63:0] pending_next;
      pending_next = pending_q;

      // writes that land this cycle
      if (pipe_schedule_q[0])
        pending_next[pipe_index_q[0]] = 1'b0;
      if (lane_scalar_write)
        pending_next[lane_scalar_write_index] = 1'b0;

      // schedules move one cycle
      pipe_schedule_q     <= {1'b0, pipe_schedule_q[15:1]};
      exponent_schedule_q <= {1'b0, exponent_schedule_q[7:1]};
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

      // effects of the element issued now
      if (scalar_issue && is_scalar) begin
        if (writes_scalar) begin
          pending_next[element_dst]             = 1'b1;
          pipe_schedule_q[latency - 4'd2]       <= 1'b1;
          pipe_index_q[latency - 4'd2]          <= element_dst;
        end
        if (writes_exponent)
          exponent_schedule_q[exponent_delay - 3'd1] <= 1'b1;
        if (rotation_busy_q <= latency)
          rotation_busy_q <= latency - 4'd1;
        if (op >= OP_STRLD && op <= OP_SSRC)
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

      // scalar targets of a lane instruction
      if (issue && is_lane)
        pending_next = pending_next | lane_targets;

      pending_q <= pending_next;
    end
  end

  // ==========================================================================
  // Lane instructions
  // ==========================================================================
  // A lane instruction waits in the queue register until the lane control
  // takes it; a VMAC that does nothing (no block or no step) is not queued.
  always_ff @(posedge clk) begin
    if (reset)
      queue_valid <= 1'b0;
    else if (issue && is_lane && !lane_empty)
      queue_valid <= 1'b1;
    else if (lane_take)
      queue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (issue && is_lane) begin
      queue_word0    <= is_vmac ? first_word_q : ir;
      queue_word1    <= ir;
      queue_x_a      <= lane_x_a_value;
      queue_x_b      <= index_q[vmac_word1[51:49]];
      queue_givens   <= givens_word;
      queue_position <= givens_position;
      case (op)
        OP_VLR:  queue_kind <= 2'd1;
        OP_VROT: queue_kind <= 2'd2;
        default: queue_kind <= 2'd0;
      endcase
    end
  end

  assign lane_idle    = lane_control_idle && !queue_valid;
  assign lane_drained = lane_control_drained && !queue_valid;

  // ==========================================================================
  // Angle unit and results
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset)
      angle_start <= 1'b0;
    else
      angle_start <= scalar_issue && op == OP_ANGLE;
    angle_index <= f_dst[2:0] + (f_xmask[2] ? x_value[2:0] : 3'd0);
  end

  // ==========================================================================
  // Detection context
  // ==========================================================================
  logic [15:0] tag_q;
  logic        saturation_q;
  logic        sweep_flag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      loader_ready_q <= 1'b1;
      saturation_q   <= 1'b0;
      sweep_flag_q   <= 1'b0;
      sweep_pending_q <= 1'b0;
      threshold      <= '0;
      source_limit   <= '0;
      sweep_limit    <= 6'd40;
      tag_q          <= '0;
    end else begin
      if (completes && op == OP_LOAD) begin
        loader_ready_q <= 1'b0;
        saturation_q   <= 1'b0;
        sweep_flag_q   <= 1'b0;
        threshold      <= config_threshold;
        source_limit   <= (config_source_limit > 3'd4) ? 3'd4 : config_source_limit;
        sweep_limit    <= config_sweep_limit;
      end else begin
        if (snapshot_loaded) begin
          loader_ready_q <= 1'b1;
          tag_q          <= snapshot_tag;
        end
        if ((lane_saturated || rotation_saturated))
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

  always_ff @(posedge clk) begin
    if (reset)
      snapshot_load <= 1'b0;
    else
      snapshot_load <= completes && op == OP_LOAD;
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
