// ----------------------------------------------------------------------------
// riftia_lane_control.sv : micro-op generator of the lane instructions
// ----------------------------------------------------------------------------

module riftia_lane_control #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // instruction waiting in the sequencer's lane queue register
  input  logic                   queue_valid,
  input  logic [1:0]             queue_kind,
  input  logic [63:0]            queue_word0,
  input  logic [63:0]            queue_word1,
  input  logic [7:0]             queue_x_a,
  input  logic [7:0]             queue_x_b,
  input  logic [45:0]            queue_givens,
  input  logic [3:0]             queue_position,
  input  logic [31:0][7:0]       exponent_file,
  input  logic [63:0]            scalar_pending,
  output logic                   take,
  output logic                   idle,
  output logic                   drained,

  // lane control in the operand cycle
  output logic [LANES-1:0]       mac_valid,
  output logic [LANES-1:0][1:0]  x_select,
  output logic [LANES-1:0]       x_conj,
  output logic [LANES-1:0][1:0]  y_select,
  output logic [LANES-1:0]       y_conj,
  output logic [LANES-1:0][1:0]  lreg_index,
  output logic [LANES-1:0][1:0]  y_lreg_index,
  output logic [LANES-1:0][1:0]  pair,
  output logic [LANES-1:0]       acc_index,
  output logic [LANES-1:0][1:0]  acc_op,
  output logic [LANES-1:0][7:0]  acc_exponent,
  output logic [LANES-1:0]       preload,
  output logic [LANES-1:0]       tree,
  output logic [LANES-1:0]       lreg_load,
  output logic [LANES-1:0][1:0]  lreg_write_index,
  output logic [LANES-1:0]       norm_valid,
  output logic [LANES-1:0]       norm_acc,
  output logic [LANES-1:0][1:0]  norm_pair,
  output logic [LANES-1:0]       norm_automatic,
  output logic [LANES-1:0][7:0]  norm_exponent,
  output logic [LANES-1:0]       norm_dump,
  output logic [LANES-1:0]       norm_to_lreg,
  output logic [LANES-1:0][1:0]  norm_lreg_index,
  output logic [1:0]             broadcast_select,
  output logic [45:0]            givens_operand,

  // banks
  output logic [LANES-1:0]       read_enable,
  output logic [LANES-1:0][3:0]  read_bank,
  output logic [LANES-1:0][4:0]  read_address,
  output logic [LANES-1:0]       write_enable,
  output logic [LANES-1:0][3:0]  write_bank,
  output logic [LANES-1:0][4:0]  write_address,

  // rotation unit
  output logic                   scalar_read,
  output logic [5:0]             scalar_read_index,
  output logic                   scalar_write,
  output logic [5:0]             scalar_write_index,
  output logic [2:0]             scalar_write_lane,
  output logic [3:0]             tree_index,

  // loader ports, one cycle ahead of the operand read
  output logic [4:0]             loader_broadcast_subarray,
  output logic [3:0]             loader_broadcast_element,
  output logic [LANES-1:0][4:0]  loader_lane_subarray,
  output logic [LANES-1:0][3:0]  loader_lane_element
);

  // ==========================================================================
  // Encodings
  // ==========================================================================
  localparam logic [1:0] KIND_VLR      = 2'd1;
  localparam logic [1:0] KIND_VROT     = 2'd2;

  localparam logic [3:0] PHASE_IDLE     = 4'd0;
  localparam logic [3:0] PHASE_PREAMBLE = 4'd1;
  localparam logic [3:0] PHASE_MAC      = 4'd2;
  localparam logic [3:0] PHASE_FINAL    = 4'd3;
  localparam logic [3:0] PHASE_DUMP     = 4'd4;
  localparam logic [3:0] PHASE_STORE    = 4'd5;
  localparam logic [3:0] PHASE_REGISTER = 4'd7;
  localparam logic [3:0] PHASE_ROTATE   = 4'd8;
  localparam logic [3:0] PHASE_TAIL     = 4'd9;

  localparam logic [1:0] X_BANK         = 2'd0;
  localparam logic [1:0] X_LOADER       = 2'd1;
  localparam logic [1:0] X_REGISTER     = 2'd2;
  localparam logic [1:0] X_BROADCAST    = 2'd3;
  localparam logic [1:0] Y_BROADCAST    = 2'd0;
  localparam logic [1:0] Y_REGISTER     = 2'd1;
  localparam logic [1:0] B_SCALAR       = 2'd0;
  localparam logic [1:0] B_LOADER       = 2'd2;
  localparam logic [1:0] ACC_SUBTRACT   = 2'd1;
  localparam logic [1:0] ACC_TREE       = 2'd2;
  localparam logic [1:0] OPERATION_HOLD = 2'd0;
  localparam logic [1:0] OPERATION_LOAD = 2'd1;
  localparam logic [1:0] OPERATION_ADD  = 2'd2;
  localparam logic [1:0] OPERATION_SUB  = 2'd3;
  localparam logic [1:0] W1_BANK        = 2'd1;
  localparam logic [1:0] W1_REGISTER    = 2'd2;
  localparam logic [1:0] W1_DUMP        = 2'd3;
  localparam logic [1:0] W2_SCALAR      = 2'd1;
  localparam logic [1:0] W2_BANK        = 2'd2;
  localparam logic [1:0] VLR_OWN        = 2'd2;
  localparam logic [1:0] SELECT_SCALAR  = 2'd0;
  localparam logic [1:0] SELECT_LOADER  = 2'd1;
  localparam logic [1:0] SELECT_GIVENS  = 2'd2;
  localparam logic [4:0] AUTOMATIC      = 5'd31;
  localparam int         GROUPS         = (8 + LANES - 1) / LANES;
  localparam int         WRITE_DELAY    = 8;
  localparam int         TREE_DELAY     = 7;

  // ==========================================================================
  // Instruction registers
  // ==========================================================================
  logic [63:0] word0_q;
  logic [63:0] word1_q;
  logic [7:0]  x_a_q;
  logic [45:0] givens_q;
  logic [4:0]  row_q;

  always_ff @(posedge clk) begin
    if (take) begin
      word0_q  <= queue_word0;
      word1_q  <= queue_word1;
      x_a_q    <= queue_x_a;
      givens_q <= queue_givens;
      row_q    <= {1'b0, queue_position};
    end
  end

  assign givens_operand = givens_q;

  // VMAC fields
  logic [2:0]        f_lanes;
  logic signed [2:0] f_ablock;
  logic signed [2:0] f_astep;
  logic [1:0]        f_xsrc;
  logic [1:0]        f_xpart;
  logic              f_xconj;
  logic [1:0]        f_ysrc;
  logic              f_yconj;
  logic [1:0]        f_lreg;
  logic [1:0]        f_accop;
  logic              f_fresh;
  logic              f_preload;
  logic [4:0]        f_eacc;
  logic [1:0]        f_bsrc;
  logic [3:0]        f_bbank;
  logic [1:0]        f_bstride;
  logic              f_tstep;
  logic [1:0]        f_w1;
  logic              f_w1auto;
  logic [4:0]        f_e1;
  logic [1:0]        f_e1stride;
  logic [1:0]        f_w2;
  logic [5:0]        f_w2idx;
  logic [3:0]        f_w2bank;
  logic [2:0]        f_w2stride;
  logic [4:0]        f_e2;
  logic              f_vx;
  logic [4:0]        f_vbase;
  logic              f_loader;
  logic              f_forward_backward;
  logic              f_lane_reads;

  assign f_lanes            = word0_q[57:55];
  assign f_ablock           = word0_q[25:23];
  assign f_astep            = word0_q[22:20];
  assign f_xsrc             = word0_q[19:18];
  assign f_xpart            = word0_q[17:16];
  assign f_xconj            = word0_q[15];
  assign f_ysrc             = word0_q[14:13];
  assign f_yconj            = word0_q[12];
  assign f_lreg             = word0_q[11:10];
  assign f_accop            = word0_q[9:8];
  assign f_fresh            = word0_q[6];
  assign f_preload          = word0_q[5];
  assign f_eacc             = word0_q[4:0];
  assign f_bsrc             = word1_q[63:62];
  assign f_bbank            = word1_q[61:58];
  assign f_bstride          = word1_q[48:47];
  assign f_tstep            = word1_q[26];
  assign f_w1               = word1_q[36:35];
  assign f_w1auto           = word1_q[34];
  assign f_e1               = word1_q[33:29];
  assign f_e1stride         = word1_q[28:27];
  assign f_w2               = word1_q[25:24];
  assign f_w2idx            = word1_q[23:18];
  assign f_w2bank           = word1_q[17:14];
  assign f_w2stride         = word1_q[13:11];
  assign f_e2               = word1_q[10:6];
  assign f_vx               = word1_q[5];
  assign f_vbase            = word1_q[4:0];
  assign f_loader           = (f_xsrc == X_LOADER) || (f_bsrc == B_LOADER);
  assign f_forward_backward = f_loader && f_xpart[0];
  assign f_lane_reads       = (f_xsrc == X_BANK) || f_preload;

  // VLR fields
  logic [1:0]        r_lreg;
  logic [1:0]        r_source;
  logic [5:0]        r_idx;
  logic [3:0]        r_lstride;
  logic [3:0]        r_bank;
  logic [1:0]        r_bstride;

  assign r_lreg    = word0_q[54:53];
  assign r_source  = word0_q[52:51];
  assign r_idx     = word0_q[49:44];
  assign r_lstride = word0_q[40:37];
  assign r_bank    = word0_q[36:33];
  assign r_bstride = word0_q[32:31];

  // VROT field
  logic [4:0] v_exponent;

  assign v_exponent = word0_q[57:53];

  // ==========================================================================
  // Sizes and lane constants, fixed when the instruction is taken
  // ==========================================================================
  function automatic logic [5:0] stride_value(input logic [1:0] code);
    case (code)
      2'd0:    stride_value = 6'd0;
      2'd1:    stride_value = 6'd1;
      default: stride_value = 6'd2;
    endcase
  endfunction

  function automatic logic signed [8:0] store_stride_value(input logic [2:0] code);
    case (code)
      3'd0:    store_stride_value = 9'sd1;
      3'd1:    store_stride_value = -9'sd1;
      3'd2:    store_stride_value = 9'sd2;
      3'd3:    store_stride_value = -9'sd2;
      3'd4:    store_stride_value = 9'sd4;
      3'd5:    store_stride_value = -9'sd4;
      3'd6:    store_stride_value = 9'sd0;
      default: store_stride_value = 9'sd3;
    endcase
  endfunction

  logic signed [8:0] queue_x_a_wide;
  logic signed [8:0] queue_blocks;
  logic signed [8:0] queue_steps;

  assign queue_x_a_wide = 9'($signed(queue_x_a));
  assign queue_blocks   = 9'sd1 + 9'(queue_word0[54:50])
                          - ((queue_word1[37] && !queue_word1[26]) ? queue_x_a_wide : 9'sd0);
  assign queue_steps    = 9'sd1 + 9'(queue_word0[49:44])
                          - ((queue_word1[37] && queue_word1[26]) ? queue_x_a_wide : 9'sd0);

  logic [5:0]                  blocks_q;
  logic [6:0]                  steps_q;
  logic [LANES-1:0][4:0]       lane_base_q;
  logic [LANES-1:0][3:0]       lane_bank_q;
  logic [LANES-1:0][8:0]       lane_limit_q;
  logic [LANES-1:0][3:0]       lane_element_q;
  logic [LANES-1:0]            lane_on_q;
  logic [LANES-1:0]            lane_tri_q;

  always_ff @(posedge clk) begin
    if (take) begin
      blocks_q <= 6'(queue_blocks);
      steps_q  <= 7'(queue_steps);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_on_q[lane]      <= (lane <= int'(queue_word0[57:55]));
        lane_tri_q[lane]     <= queue_word1[46];
        lane_base_q[lane]    <= 5'(8'(queue_word0[37:33]) + queue_x_a
                                   + 8'($signed(queue_word0[29:26])) * 8'(lane));
        lane_bank_q[lane]    <= 4'(queue_word0[43:40] + queue_word0[39:38] * 4'(lane));
        lane_limit_q[lane]   <= 9'($signed(queue_word1[45:41])) + 9'(queue_word1[40:39]) * 9'(lane)
                                - (queue_word1[38] ? queue_x_a_wide : 9'sd0);
        lane_element_q[lane] <= 4'(queue_word1[61:58] + queue_x_a[3:0] + 4'(queue_word1[40:39]) * 4'(lane));
      end
    end
  end

  // ==========================================================================
  // Sequence state
  // ==========================================================================
  logic [3:0] phase_q;
  logic [5:0] block_q;
  logic [5:0] step_q;
  logic [4:0] offset_q;
  logic [4:0] block_offset_q;
  logic [4:0] previous_offset_q;
  logic [5:0] broadcast_index_q;
  logic [3:0] broadcast_element_q;
  logic [2:0] counter_q;
  logic [1:0] group_slot_q;
  logic [2:0] group_q;

  logic       emit;
  logic       hold;
  logic       last_slot;
  logic       block_last;
  logic       step_last;

  assign step_last  = (7'(step_q) == steps_q - 7'd1);
  assign block_last = (block_q == blocks_q - 6'd1);

  // lane activity in a block (step 0) and in the current micro-op
  logic [LANES-1:0] active_now;
  logic [LANES-1:0] active_previous;
  logic [LANES-1:0] active_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      active_now[lane]      = lane_on_q[lane] && (!lane_tri_q[lane]
                              || $signed(9'(f_tstep ? {3'd0, step_q} : {3'd0, block_q})) <= $signed(lane_limit_q[lane]));
      active_previous[lane] = lane_on_q[lane] && (!lane_tri_q[lane]
                              || $signed(9'(f_tstep ? 9'd0 : {3'd0, block_q} - 9'd1)) <= $signed(lane_limit_q[lane]));
      active_last[lane]     = lane_on_q[lane] && (!lane_tri_q[lane]
                              || $signed(9'(f_tstep ? 9'd0 : {3'd0, blocks_q} - 9'd1)) <= $signed(lane_limit_q[lane]));
    end
  end

  // ==========================================================================
  // Bank hold: reads wait for writes of earlier instructions
  // ==========================================================================
  logic [15:0][3:0] previous_count_q;
  logic [15:0][3:0] own_count_q;
  logic [15:0]      read_banks;
  logic [15:0]      written_banks;
  logic [15:0]      blocked;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      blocked[bank] = (previous_count_q[bank] != 4'd0);
    end
  end

  // lane registers: a micro-op that reads or loads a lane register waits
  // until a W1 into that register has landed (eight cycles after its slot)
  logic [3:0][3:0] register_count_q;
  logic [3:0]      register_uses;
  logic            register_write;
  logic            register_blocked;

  always_comb begin
    register_blocked = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (register_uses[index] && register_count_q[index] != 4'd0)
        register_blocked = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (reset)
        register_count_q[index] <= 4'd0;
      else if (emit && register_write && f_lreg == 2'(index))
        register_count_q[index] <= 4'd7;
      else if (register_count_q[index] != 4'd0)
        register_count_q[index] <= register_count_q[index] - 4'd1;
    end
  end

  assign hold = |(read_banks & blocked) || (scalar_read && scalar_pending[scalar_read_index]) || register_blocked;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      logic [3:0] previous_next;
      logic [3:0] own_next;
      previous_next = (previous_count_q[bank] != 4'd0) ? previous_count_q[bank] - 4'd1 : 4'd0;
      own_next      = (own_count_q[bank] != 4'd0) ? own_count_q[bank] - 4'd1 : 4'd0;
      if (emit && written_banks[bank])
        own_next = 4'd8;
      if (reset) begin
        previous_count_q[bank] <= 4'd0;
        own_count_q[bank]      <= 4'd0;
      end else if (phase_q == PHASE_IDLE || take) begin
        previous_count_q[bank] <= (own_next > previous_next) ? own_next : previous_next;
        own_count_q[bank]      <= 4'd0;
      end else begin
        previous_count_q[bank] <= previous_next;
        own_count_q[bank]      <= own_next;
      end
    end
  end

  // ==========================================================================
  // Micro-op of this cycle
  // ==========================================================================
  // per-lane fields of the slot
  logic [LANES-1:0]      s_mac;
  logic [LANES-1:0][1:0] s_x_select;
  logic [LANES-1:0]      s_x_conj;
  logic [LANES-1:0][1:0] s_y_select;
  logic [LANES-1:0]      s_y_conj;
  logic [LANES-1:0][1:0] s_lreg;
  logic [LANES-1:0][1:0] s_y_lreg;
  logic [LANES-1:0][1:0] s_pair;
  logic [LANES-1:0]      s_acc;
  logic [LANES-1:0][1:0] s_acc_op;
  logic [LANES-1:0][7:0] s_acc_exponent;
  logic [LANES-1:0]      s_preload;
  logic [LANES-1:0]      s_tree;
  logic [LANES-1:0]      s_lreg_load;
  logic [LANES-1:0]      s_norm;
  logic [LANES-1:0]      s_norm_acc;
  logic [LANES-1:0][1:0] s_norm_pair;
  logic [LANES-1:0]      s_norm_automatic;
  logic [LANES-1:0][7:0] s_norm_exponent;
  logic [LANES-1:0]      s_norm_dump;
  logic [LANES-1:0]      s_norm_lreg;
  logic [1:0]            s_norm_lreg_index;
  logic [LANES-1:0]      s_write;
  logic [LANES-1:0][3:0] s_write_bank;
  logic [LANES-1:0][4:0] s_write_address;
  logic                  s_scalar_write;
  logic [5:0]            s_scalar_index;
  logic [2:0]            s_scalar_lane;
  logic [3:0]            s_tree_index;
  logic [1:0]            s_broadcast_select;

  logic                  swap;
  logic [5:0]            store_target;

  // eigenvector bank of each lane in the current and the previous VROT group
  logic [LANES-1:0][4:0] rotate_current;
  logic [LANES-1:0][4:0] rotate_previous;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rotate_current[lane]  = 5'(int'(group_q) * LANES + lane);
      rotate_previous[lane] = 5'((int'(group_q) - 1) * LANES + lane);
    end
  end

  function automatic logic [4:0] subarray_of(input logic [5:0] step);
    if (step >= 6'd50)
      subarray_of = 5'(step - 6'd50);
    else if (step >= 6'd25)
      subarray_of = 5'(step - 6'd25);
    else
      subarray_of = 5'(step);
  endfunction

  assign swap         = f_forward_backward && (step_q >= 6'd25);
  assign store_target = 6'($signed({3'd0, f_w2idx}) + $signed(store_stride_value(f_w2stride)) * $signed({6'd0, counter_q}));

  always_comb begin
    // defaults: nothing in the slot
    s_mac              = '0;
    s_x_select         = '0;
    s_x_conj           = '0;
    s_y_select         = '0;
    s_y_conj           = '0;
    s_lreg             = '0;
    s_y_lreg           = '0;
    s_pair             = '0;
    s_acc              = '0;
    s_acc_op           = '0;
    s_acc_exponent     = '0;
    s_preload          = '0;
    s_tree             = '0;
    s_lreg_load        = '0;
    s_norm             = '0;
    s_norm_acc         = '0;
    s_norm_pair        = '0;
    s_norm_automatic   = '0;
    s_norm_exponent    = '0;
    s_norm_dump        = '0;
    s_norm_lreg        = '0;
    s_norm_lreg_index  = f_lreg;
    s_write            = '0;
    s_write_bank       = '0;
    s_write_address    = '0;
    s_scalar_write     = 1'b0;
    s_scalar_index     = '0;
    s_scalar_lane      = '0;
    s_tree_index       = '0;
    s_broadcast_select = SELECT_SCALAR;
    read_banks         = '0;
    read_enable        = '0;
    read_bank          = '0;
    read_address       = '0;
    scalar_read        = 1'b0;
    scalar_read_index  = '0;
    last_slot          = 1'b0;
    register_uses      = '0;
    register_write     = 1'b0;

    case (phase_q)
      // ----------------------------------------------------------------------
      // VMAC products, with the previous block's W1 on step 0
      // ----------------------------------------------------------------------
      PHASE_MAC: begin
        if (f_bsrc == B_SCALAR) begin
          scalar_read        = 1'b1;
          scalar_read_index  = broadcast_index_q;
          s_broadcast_select = SELECT_SCALAR;
        end else begin
          s_broadcast_select = SELECT_LOADER;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (f_lane_reads && lane_on_q[lane]) begin
            read_enable[lane]              = 1'b1;
            read_bank[lane]                = lane_bank_q[lane];
            read_address[lane]             = lane_base_q[lane] + offset_q;
            read_banks[lane_bank_q[lane]] = 1'b1;
          end
          s_mac[lane]          = active_now[lane];
          s_x_select[lane]     = f_xsrc;
          s_x_conj[lane]       = swap ? f_yconj : f_xconj;
          s_y_select[lane]     = f_ysrc;
          s_y_conj[lane]       = swap ? f_xconj : f_yconj;
          s_lreg[lane]         = f_lreg + 2'(step_q);
          s_y_lreg[lane]       = f_lreg + 2'(step_q) + ((f_xsrc == X_REGISTER && f_ysrc == Y_REGISTER) ? 2'd1 : 2'd0);
          s_acc[lane]          = block_q[0];
          s_acc_exponent[lane] = exponent_file[f_eacc];
          s_tree[lane]         = (f_accop == ACC_TREE);
          s_preload[lane]      = f_preload && (step_q == 6'd0);
          if (f_accop == ACC_TREE)
            s_acc_op[lane] = OPERATION_HOLD;
          else if (step_q == 6'd0 && (f_fresh || f_preload))
            s_acc_op[lane] = (f_accop == ACC_SUBTRACT) ? OPERATION_SUB : OPERATION_LOAD;
          else
            s_acc_op[lane] = (f_accop == ACC_SUBTRACT) ? OPERATION_SUB : OPERATION_ADD;

          // W1 of the previous block
          if (step_q == 6'd0 && block_q != 6'd0 && (f_w1 == W1_BANK || f_w1 == W1_REGISTER)) begin
            s_norm[lane]           = active_previous[lane];
            s_norm_acc[lane]       = ~block_q[0];
            s_norm_automatic[lane] = f_w1auto;
            s_norm_exponent[lane]  = exponent_file[5'(f_e1 + f_e1stride * 5'(lane))];
            s_norm_lreg[lane]      = (f_w1 == W1_REGISTER);
            s_write[lane]          = active_previous[lane] && (f_w1 == W1_BANK);
            s_write_bank[lane]     = lane_bank_q[lane];
            s_write_address[lane]  = lane_base_q[lane] + previous_offset_q;
          end
        end
        s_tree_index = 4'(f_vbase + block_q[4:0] + (f_vx ? x_a_q[4:0] : 5'd0));
        if (f_xsrc == X_REGISTER)
          register_uses[f_lreg + 2'(step_q)] = 1'b1;
        if (f_ysrc == Y_REGISTER)
          register_uses[f_lreg + 2'(step_q) + ((f_xsrc == X_REGISTER) ? 2'd1 : 2'd0)] = 1'b1;
        register_write = (f_w1 == W1_REGISTER) && (step_q == 6'd0) && (block_q != 6'd0);
        last_slot    = step_last && block_last && (f_w1 == 2'd0) && (f_w2 == 2'd0);
      end

      // ----------------------------------------------------------------------
      // W1 of the last block
      // ----------------------------------------------------------------------
      PHASE_FINAL: begin
        register_write = (f_w1 == W1_REGISTER);
        for (int lane = 0; lane < LANES; lane++) begin
          if (f_w1 == W1_BANK || f_w1 == W1_REGISTER) begin
            s_norm[lane]           = active_previous[lane];
            s_norm_acc[lane]       = ~block_q[0];
            s_norm_automatic[lane] = f_w1auto;
            s_norm_exponent[lane]  = exponent_file[5'(f_e1 + f_e1stride * 5'(lane))];
            s_norm_lreg[lane]      = (f_w1 == W1_REGISTER);
            s_write[lane]          = active_previous[lane] && (f_w1 == W1_BANK);
            s_write_bank[lane]     = lane_bank_q[lane];
            s_write_address[lane]  = lane_base_q[lane] + previous_offset_q;
          end
        end
        last_slot = (f_w1 != W1_DUMP) && (f_w2 == 2'd0);
      end

      // ----------------------------------------------------------------------
      // dump of the accumulators into VA, one lane per cycle
      // ----------------------------------------------------------------------
      PHASE_DUMP: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (3'(lane) == counter_q) begin
            s_norm[lane]      = active_last[lane];
            s_norm_dump[lane] = 1'b1;
            s_norm_acc[lane]  = ~blocks_q[0];
          end
        end
        s_tree_index = 4'(f_vbase + 5'(counter_q) * 5'(f_e1stride));
        last_slot    = (counter_q == f_lanes) && (f_w2 == 2'd0);
      end

      // ----------------------------------------------------------------------
      // W2, one lane per cycle
      // ----------------------------------------------------------------------
      PHASE_STORE: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (3'(lane) == counter_q) begin
            s_norm[lane]           = active_last[lane];
            s_norm_acc[lane]       = ~blocks_q[0];
            s_norm_automatic[lane] = (f_e2 == AUTOMATIC);
            s_norm_exponent[lane]  = exponent_file[f_e2];
            s_write[lane]          = active_last[lane] && (f_w2 == W2_BANK);
            s_write_bank[lane]     = f_w2bank;
            s_write_address[lane]  = store_target[4:0];
          end
        end
        s_scalar_write = (f_w2 == W2_SCALAR) && |(active_last & (LANES'(1) << counter_q));
        s_scalar_index = store_target;
        s_scalar_lane  = counter_q;
        last_slot      = (counter_q == f_lanes);
      end

      // ----------------------------------------------------------------------
      // VLR
      // ----------------------------------------------------------------------
      PHASE_REGISTER: begin
        register_uses[r_lreg] = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          s_lreg[lane]   = r_lreg;
          s_y_lreg[lane] = r_lreg;
        end
        if (r_source == VLR_OWN) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_on_q[lane]) begin
              read_enable[lane]  = 1'b1;
              read_bank[lane]    = 4'(r_bank + r_bstride * 4'(lane));
              read_address[lane] = 5'(r_idx[4:0] + x_a_q[4:0] + 5'(8'(r_lstride) * 8'(lane)));
              read_banks[4'(r_bank + r_bstride * 4'(lane))] = 1'b1;
              s_lreg_load[lane]  = 1'b1;
            end
            s_x_select[lane] = X_BANK;
          end
          last_slot = 1'b1;
        end else begin
          scalar_read        = 1'b1;
          scalar_read_index  = 6'(r_idx + x_a_q[5:0] + 6'(8'(r_lstride) * 8'(counter_q)));
          s_broadcast_select = SELECT_SCALAR;
          for (int lane = 0; lane < LANES; lane++) begin
            s_lreg_load[lane] = (3'(lane) == counter_q);
            s_x_select[lane]  = X_BROADCAST;
          end
          last_slot = (counter_q == f_lanes);
        end
      end

      // ----------------------------------------------------------------------
      // VROT: read p, read p+1, second product; pair normalises of the
      // previous group ride on the next two slots
      // ----------------------------------------------------------------------
      PHASE_ROTATE, PHASE_TAIL: begin
        s_broadcast_select = SELECT_GIVENS;
        for (int lane = 0; lane < LANES; lane++) begin
          if (phase_q == PHASE_ROTATE && rotate_current[lane] < 5'd8) begin
            if (group_slot_q != 2'd2) begin
              read_enable[lane]                      = 1'b1;
              read_bank[lane]                        = 4'(5'd8 + rotate_current[lane]);
              read_address[lane]                     = row_q + 5'(group_slot_q);
              read_banks[4'(5'd8 + rotate_current[lane])] = 1'b1;
            end
            s_mac[lane]          = 1'b1;
            s_x_select[lane]     = X_BANK;
            s_y_select[lane]     = Y_BROADCAST;
            s_y_conj[lane]       = 1'b1;
            s_pair[lane]         = 2'(group_slot_q) + 2'd1;
            s_acc[lane]          = (group_slot_q == 2'd2);
            s_acc_op[lane]       = OPERATION_LOAD;
            s_acc_exponent[lane] = exponent_file[v_exponent];
          end
          if (group_q != 3'd0 && group_slot_q != 2'd2 && rotate_previous[lane] < 5'd8) begin
            s_norm[lane]          = 1'b1;
            s_norm_pair[lane]     = (group_slot_q == 2'd0) ? 2'd2 : 2'd3;
            s_norm_exponent[lane] = exponent_file[v_exponent];
            s_write[lane]         = 1'b1;
            s_write_bank[lane]    = 4'(5'd8 + rotate_previous[lane]);
            s_write_address[lane] = row_q + 5'(group_slot_q);
          end
        end
        last_slot = (phase_q == PHASE_TAIL) && (group_slot_q == 2'd1);
      end

      default: begin
      end
    endcase
  end

  assign emit = (phase_q == PHASE_MAC || phase_q == PHASE_FINAL || phase_q == PHASE_DUMP
                 || phase_q == PHASE_STORE || phase_q == PHASE_REGISTER || phase_q == PHASE_ROTATE
                 || phase_q == PHASE_TAIL) && !hold;

  always_comb begin
    written_banks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s_write[lane])
        written_banks[s_write_bank[lane]] = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [3:0] start_phase;

  always_comb begin
    case (queue_kind)
      KIND_VLR:  start_phase = PHASE_REGISTER;
      KIND_VROT: start_phase = PHASE_ROTATE;
      default:   start_phase = ((queue_word0[19:18] == X_LOADER) || (queue_word1[63:62] == B_LOADER))
                               ? PHASE_PREAMBLE : PHASE_MAC;
    endcase
  end

  // the phase after the last product of a VMAC
  logic [3:0] after_products;
  logic [3:0] after_final;

  always_comb begin
    if (f_w1 != 2'd0)
      after_products = PHASE_FINAL;
    else if (f_w2 != 2'd0)
      after_products = PHASE_STORE;
    else
      after_products = PHASE_IDLE;
    if (f_w1 == W1_DUMP)
      after_final = PHASE_DUMP;
    else if (f_w2 != 2'd0)
      after_final = PHASE_STORE;
    else
      after_final = PHASE_IDLE;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= PHASE_IDLE;
    end else if (take) begin
      phase_q             <= start_phase;
      block_q             <= '0;
      step_q              <= '0;
      offset_q            <= '0;
      block_offset_q      <= '0;
      previous_offset_q   <= '0;
      counter_q           <= '0;
      group_q             <= '0;
      group_slot_q        <= '0;
      broadcast_index_q   <= 6'(queue_word1[57:52] + queue_x_b[5:0]);
      broadcast_element_q <= 4'(queue_word1[55:52] + queue_x_b[3:0]);
    end else begin
      case (phase_q)
        PHASE_PREAMBLE: begin
          phase_q <= PHASE_MAC;
        end
        PHASE_MAC: begin
          if (emit) begin
            broadcast_index_q <= broadcast_index_q + stride_value(f_bstride);
            if (!step_last) begin
              step_q   <= step_q + 6'd1;
              offset_q <= 5'(offset_q + 5'($signed(f_astep)));
            end else begin
              step_q              <= '0;
              previous_offset_q   <= block_offset_q;
              block_offset_q      <= 5'(block_offset_q + 5'($signed(f_ablock)));
              offset_q            <= 5'(block_offset_q + 5'($signed(f_ablock)));
              broadcast_element_q <= broadcast_element_q + stride_value(f_bstride)[3:0];
              block_q <= block_q + 6'd1;
              if (block_last)
                phase_q <= after_products;
            end
          end
        end
        PHASE_FINAL: begin
          if (emit) begin
            phase_q   <= after_final;
            counter_q <= '0;
          end
        end
        PHASE_DUMP: begin
          if (emit) begin
            counter_q <= counter_q + 3'd1;
            if (counter_q == f_lanes) begin
              counter_q <= '0;
              phase_q   <= (f_w2 != 2'd0) ? PHASE_STORE : PHASE_IDLE;
            end
          end
        end
        PHASE_STORE: begin
          if (emit) begin
            counter_q <= counter_q + 3'd1;
            if (counter_q == f_lanes)
              phase_q <= PHASE_IDLE;
          end
        end
        PHASE_REGISTER: begin
          if (emit) begin
            counter_q <= counter_q + 3'd1;
            if (last_slot)
              phase_q <= PHASE_IDLE;
          end
        end
        PHASE_ROTATE: begin
          if (emit) begin
            if (group_slot_q != 2'd2) begin
              group_slot_q <= group_slot_q + 2'd1;
            end else begin
              group_slot_q <= '0;
              group_q      <= group_q + 3'd1;
              if (int'(group_q) == GROUPS - 1)
                phase_q <= PHASE_TAIL;
            end
          end
        end
        PHASE_TAIL: begin
          if (emit) begin
            group_slot_q <= group_slot_q + 2'd1;
            if (group_slot_q == 2'd1)
              phase_q <= PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the next instruction is taken in the cycle of the last micro-op, or when
  // the lanes idle
  assign take = queue_valid && ((phase_q == PHASE_IDLE) || (emit && last_slot));

  assign idle = (phase_q == PHASE_IDLE);

  // ==========================================================================
  // Drain counter
  // ==========================================================================
  logic [3:0] flight_q;

  always_ff @(posedge clk) begin
    if (reset)
      flight_q <= '0;
    else if (emit)
      flight_q <= 4'd8;
    else if (flight_q != 4'd0)
      flight_q <= flight_q - 4'd1;
  end

  assign drained = (phase_q == PHASE_IDLE) && (flight_q == 4'd0);

  // ==========================================================================
  // Loader addresses for the next product
  // ==========================================================================
  logic [5:0] loader_step;
  logic [3:0] loader_broadcast;

  always_comb begin
    if (phase_q == PHASE_PREAMBLE) begin
      loader_step      = '0;
      loader_broadcast = broadcast_element_q;
    end else if (!step_last) begin
      loader_step      = step_q + 6'd1;
      loader_broadcast = broadcast_element_q;
    end else begin
      loader_step      = '0;
      loader_broadcast = broadcast_element_q + stride_value(f_bstride)[3:0];
    end
  end

  always_comb begin
    logic flip;
    flip                      = f_forward_backward && (loader_step >= 6'd25);
    loader_broadcast_subarray = subarray_of(loader_step);
    loader_broadcast_element  = flip ? 4'd15 - loader_broadcast : loader_broadcast;
    for (int lane = 0; lane < LANES; lane++) begin
      loader_lane_subarray[lane] = subarray_of(loader_step);
      loader_lane_element[lane]  = flip ? 4'd15 - lane_element_q[lane] : lane_element_q[lane];
    end
  end

  // ==========================================================================
  // Operand-cycle registers (lane inputs)
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      mac_valid   <= '0;
      lreg_load   <= '0;
      norm_valid  <= '0;
    end else begin
      mac_valid   <= emit ? s_mac : '0;
      lreg_load   <= emit ? s_lreg_load : '0;
      norm_valid  <= emit ? s_norm : '0;
    end
  end

  always_ff @(posedge clk) begin
    x_select         <= s_x_select;
    x_conj           <= s_x_conj;
    y_select         <= s_y_select;
    y_conj           <= s_y_conj;
    lreg_index       <= s_lreg;
    y_lreg_index     <= s_y_lreg;
    pair             <= s_pair;
    acc_index        <= s_acc;
    acc_op           <= s_acc_op;
    acc_exponent     <= s_acc_exponent;
    preload          <= s_preload;
    tree             <= s_tree;
    lreg_write_index <= s_lreg;
    norm_acc         <= s_norm_acc;
    norm_pair        <= s_norm_pair;
    norm_automatic   <= s_norm_automatic;
    norm_exponent    <= s_norm_exponent;
    norm_dump        <= s_norm_dump;
    norm_to_lreg     <= s_norm_lreg;
    for (int lane = 0; lane < LANES; lane++) begin
      norm_lreg_index[lane] <= s_norm_lreg_index;
    end
    broadcast_select <= s_broadcast_select;
  end

  // ==========================================================================
  // Write-back and tree destinations, delayed to the lanes' output cycle
  // ==========================================================================
  logic [WRITE_DELAY-1:0][LANES-1:0]      write_pipe;
  logic [WRITE_DELAY-1:0][LANES-1:0][3:0] write_bank_pipe;
  logic [WRITE_DELAY-1:0][LANES-1:0][4:0] write_address_pipe;
  logic [WRITE_DELAY-1:0]                 scalar_pipe;
  logic [WRITE_DELAY-1:0][5:0]            scalar_index_pipe;
  logic [WRITE_DELAY-1:0][2:0]            scalar_lane_pipe;
  logic [TREE_DELAY-1:0][3:0]             tree_index_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pipe  <= '0;
      scalar_pipe <= '0;
    end else begin
      write_pipe[0]  <= emit ? s_write : '0;
      scalar_pipe[0] <= emit && s_scalar_write;
      for (int stage = 1; stage < WRITE_DELAY; stage++) begin
        write_pipe[stage]  <= write_pipe[stage - 1];
        scalar_pipe[stage] <= scalar_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_bank_pipe[0]    <= s_write_bank;
    write_address_pipe[0] <= s_write_address;
    scalar_index_pipe[0]  <= s_scalar_index;
    scalar_lane_pipe[0]   <= s_scalar_lane;
    tree_index_pipe[0]    <= s_tree_index;
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      write_bank_pipe[stage]    <= write_bank_pipe[stage - 1];
      write_address_pipe[stage] <= write_address_pipe[stage - 1];
      scalar_index_pipe[stage]  <= scalar_index_pipe[stage - 1];
      scalar_lane_pipe[stage]   <= scalar_lane_pipe[stage - 1];
    end
    for (int stage = 1; stage < TREE_DELAY; stage++) begin
      tree_index_pipe[stage] <= tree_index_pipe[stage - 1];
    end
  end

  // the write pipe's last stage is the cycle t + 8 in which the lanes' words are valid
  assign write_enable       = write_pipe[WRITE_DELAY - 1];
  assign write_bank         = write_bank_pipe[WRITE_DELAY - 1];
  assign write_address      = write_address_pipe[WRITE_DELAY - 1];
  assign scalar_write       = scalar_pipe[WRITE_DELAY - 1];
  assign scalar_write_index = scalar_index_pipe[WRITE_DELAY - 1];
  assign scalar_write_lane  = scalar_lane_pipe[WRITE_DELAY - 1];
  assign tree_index         = tree_index_pipe[TREE_DELAY - 1];

endmodule
