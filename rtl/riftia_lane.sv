// ----------------------------------------------------------------------------
// riftia_lane.sv : complex multiply-accumulate lane with vector registers
// ----------------------------------------------------------------------------

module riftia_lane #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // operands of the operand cycle
  input  logic [45:0] bank_word,
  input  logic [45:0] loader_word,
  input  logic [45:0] partner_word,
  input  logic [45:0] broadcast_word,
  input  logic [45:0] return_word,

  // product control, operand cycle
  input  logic        mac_valid,
  input  logic [2:0]  x_select,
  input  logic [1:0]  x_part,
  input  logic        x_conj,
  input  logic [2:0]  y_select,
  input  logic        y_conj,
  input  logic [4:0]  vr_read_a,
  input  logic [4:0]  vr_read_b,
  input  logic [1:0]  pair,
  input  logic [1:0]  acc_index,
  input  logic [1:0]  acc_op,
  input  logic [1:0]  acc_exponent_select,
  input  logic [8:0]  acc_exponent,
  input  logic        preload,
  input  logic [1:0]  preload_select,
  input  logic        preload_negate,
  input  logic        hermitian,
  input  logic        tree,
  input  logic        acc_close,
  input  logic        dump,
  input  logic [1:0]  dump_acc,
  input  logic        drive,
  input  logic        vr_load,
  input  logic [4:0]  vr_load_index,
  input  logic        vr_load_return,

  // normalise control, normalise cycle
  input  logic        norm_valid,
  input  logic [1:0]  norm_acc,
  input  logic [1:0]  norm_pair,
  input  logic [1:0]  norm_exponent_select,
  input  logic [7:0]  norm_exponent,
  input  logic        norm_to_vr,
  input  logic [4:0]  norm_vr_index,
  input  logic        register_conj,
  input  logic        register_tight,
  input  logic        norm_diagonal,

  // results
  output logic        drive_valid,
  output logic [45:0] drive_word,
  output logic        tree_valid,
  output logic [47:0] tree_real,
  output logic [47:0] tree_imaginary,
  output logic        word_valid,
  output logic [45:0] word,
  output logic        word_saturated,
  output logic        word_diagonal,
  output logic [45:0] register_word
);

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================
  localparam int VR_WORDS = 6 * ((8 + LANES - 1) / LANES);

  localparam logic [2:0] X_BANK           = 3'd0;
  localparam logic [2:0] X_LOADER         = 3'd1;
  localparam logic [2:0] X_VECTOR         = 3'd2;
  localparam logic [2:0] X_BROADCAST      = 3'd3;
  localparam logic [2:0] X_ONE            = 3'd4;
  localparam logic [2:0] X_J              = 3'd5;
  localparam logic [2:0] X_ZERO           = 3'd6;
  localparam logic [1:0] PART_REAL        = 2'd1;
  localparam logic [1:0] PART_IMAGINARY   = 2'd2;
  localparam logic [2:0] Y_BROADCAST      = 3'd0;
  localparam logic [2:0] Y_VECTOR         = 3'd1;
  localparam logic [2:0] Y_ONE            = 3'd2;
  localparam logic [2:0] Y_X              = 3'd3;
  localparam logic [2:0] Y_PARTNER        = 3'd4;
  localparam logic [1:0] PAIR_CAPTURE     = 2'd1;
  localparam logic [1:0] PAIR_FIELD0      = 2'd2;
  localparam logic [1:0] PAIR_FIELD1      = 2'd3;
  localparam logic [1:0] OPERATION_HOLD   = 2'd0;
  localparam logic [1:0] OPERATION_LOAD   = 2'd1;
  localparam logic [1:0] OPERATION_SUB    = 2'd3;
  localparam logic [1:0] EXPONENT_FIELD   = 2'd0;
  localparam logic [1:0] EXPONENT_PRODUCT = 2'd1;
  localparam logic [1:0] EXPONENT_LARGER  = 2'd2;
  localparam logic [1:0] PRELOAD_VECTOR   = 2'd1;
  localparam logic [1:0] PRELOAD_REBASE   = 2'd2;
  localparam logic [1:0] SOURCE_RESULT    = 2'd2;
  localparam logic [1:0] SOURCE_ACC2      = 2'd3;
  localparam logic [1:0] NORM_PAIR_REAL   = 2'd2;
  localparam logic [1:0] NORM_PAIR_IMAG   = 2'd3;
  localparam logic [1:0] OUTPUT_AUTOMATIC = 2'd1;
  localparam logic [1:0] OUTPUT_KEEP      = 2'd2;
  localparam logic [45:0] ONE_WORD        = {8'd0, 19'd0, 19'h20000};
  localparam logic [45:0] J_WORD          = {8'd0, 19'h20000, 19'd0};
  localparam logic [45:0] ZERO_WORD       = {8'h80, 19'd0, 19'd0};

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic busy;
  logic gated_clk;

  riftia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Vector registers
  // ==========================================================================
  logic        vector_write;
  logic [4:0]  vector_write_index;
  logic [45:0] vector_write_word;
  logic [45:0] vector_word_a;
  logic [45:0] vector_word_b;

  riftia_vector_file #(
    .WORDS (VR_WORDS)
  ) u_vector_file (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (vector_write),
    .write_index  (vector_write_index),
    .write_word   (vector_write_word),
    .read_index_a (vr_read_a),
    .read_word_a  (vector_word_a),
    .read_index_b (vr_read_b),
    .read_word_b  (vector_word_b)
  );

  assign drive_valid = drive;
  assign drive_word  = vector_word_b;

  // ==========================================================================
  // Cycle c: operand select
  // ==========================================================================
  logic [45:0] hold0_q;
  logic [18:0] hold1_q;
  logic [45:0] x_source;
  logic [45:0] x_whole;
  logic [45:0] x_word;
  logic [45:0] y_word;
  logic [45:0] preload_word;
  logic        product_valid;

  assign product_valid = mac_valid && (pair != PAIR_CAPTURE);

  always_comb begin
    case (x_select)
      X_BANK:      x_source = bank_word;
      X_LOADER:    x_source = loader_word;
      X_VECTOR:    x_source = vector_word_a;
      X_BROADCAST: x_source = broadcast_word;
      X_ONE:       x_source = ONE_WORD;
      X_J:         x_source = J_WORD;
      X_ZERO:      x_source = ZERO_WORD;
      default:     x_source = ZERO_WORD;
    endcase
  end

  always_comb begin
    case (x_part)
      PART_REAL:      x_whole = {x_source[45:38], 19'd0, x_source[18:0]};
      PART_IMAGINARY: x_whole = {x_source[45:38], 19'd0, x_source[37:19]};
      default:        x_whole = x_source;
    endcase
  end

  always_comb begin
    if (pair == PAIR_FIELD0)
      x_word = {hold0_q[45:38], bank_word[18:0], hold0_q[18:0]};
    else if (pair == PAIR_FIELD1)
      x_word = {hold0_q[45:38], hold1_q, hold0_q[37:19]};
    else
      x_word = x_whole;
  end

  always_comb begin
    case (y_select)
      Y_BROADCAST: y_word = broadcast_word;
      Y_VECTOR:    y_word = vector_word_b;
      Y_ONE:       y_word = ONE_WORD;
      Y_X:         y_word = x_word;
      Y_PARTNER:   y_word = partner_word;
      default:     y_word = partner_word;
    endcase
  end

  assign preload_word = (preload_select == PRELOAD_VECTOR) ? vector_word_a : bank_word;

  // pair holding registers
  always_ff @(posedge gated_clk) begin
    if (mac_valid && pair == PAIR_CAPTURE)
      hold0_q <= bank_word;
    if (mac_valid && pair == PAIR_FIELD0)
      hold1_q <= bank_word[37:19];
  end

  // operand registers
  logic [45:0] operand_q;
  logic [45:0] multiplier_q;
  logic [45:0] preload_word_q;
  logic        x_conj_q;
  logic        y_conj_q;

  always_ff @(posedge gated_clk) begin
    operand_q      <= x_word;
    multiplier_q   <= y_word;
    preload_word_q <= preload_word;
    x_conj_q       <= x_conj;
    y_conj_q       <= y_conj;
  end

  // broadcast or VA return word into VR in the cycle after its operand cycle
  logic        vector_load_q;
  logic [4:0]  vector_load_index_q;
  logic [45:0] vector_load_word_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      vector_load_q <= 1'b0;
    else
      vector_load_q <= vr_load;
  end

  always_ff @(posedge gated_clk) begin
    vector_load_index_q <= vr_load_index;
    vector_load_word_q  <= vr_load_return ? return_word : broadcast_word;
  end

  // product control down the pipe: stage k is valid in cycle c+k
  logic       product_valid_q [1:4];
  logic       dump_q [1:4];
  logic [1:0] acc_index_q [1:4];
  logic [1:0] acc_op_q [1:4];
  logic       preload_q [1:4];
  logic       rebase_q [1:4];
  logic       preload_negate_q [1:4];
  logic       hermitian_q [1:4];
  logic       tree_q [1:4];
  logic       close_q [1:4];
  logic [1:0] dump_acc_q [1:4];
  logic [1:0] exponent_select_q;
  logic [8:0] acc_exponent_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 4; stage++) begin
        product_valid_q[stage] <= 1'b0;
        dump_q[stage]          <= 1'b0;
      end
    end else begin
      product_valid_q[1] <= product_valid;
      dump_q[1]          <= dump;
      for (int stage = 2; stage <= 4; stage++) begin
        product_valid_q[stage] <= product_valid_q[stage - 1];
        dump_q[stage]          <= dump_q[stage - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    acc_index_q[1]      <= acc_index;
    acc_op_q[1]         <= acc_op;
    preload_q[1]        <= preload;
    rebase_q[1]         <= (preload_select == PRELOAD_REBASE);
    preload_negate_q[1] <= preload_negate;
    hermitian_q[1]      <= hermitian;
    tree_q[1]           <= tree;
    close_q[1]          <= acc_close;
    dump_acc_q[1]       <= dump_acc;
    exponent_select_q   <= acc_exponent_select;
    acc_exponent_q      <= acc_exponent;
    for (int stage = 2; stage <= 4; stage++) begin
      acc_index_q[stage]      <= acc_index_q[stage - 1];
      acc_op_q[stage]         <= acc_op_q[stage - 1];
      preload_q[stage]        <= preload_q[stage - 1];
      rebase_q[stage]         <= rebase_q[stage - 1];
      preload_negate_q[stage] <= preload_negate_q[stage - 1];
      hermitian_q[stage]      <= hermitian_q[stage - 1];
      tree_q[stage]           <= tree_q[stage - 1];
      close_q[stage]          <= close_q[stage - 1];
      dump_acc_q[stage]       <= dump_acc_q[stage - 1];
    end
  end

  // ==========================================================================
  // Cycle c+1: multiplier, accumulator exponent, alignment shifts
  // ==========================================================================
  logic signed [38:0] product_real;
  logic signed [38:0] product_imaginary;

  riftia_cmul u_cmul (
    .clk               (gated_clk),
    .a_real            (operand_q[18:0]),
    .a_imaginary       (operand_q[37:19]),
    .b_real            (multiplier_q[18:0]),
    .b_imaginary       (multiplier_q[37:19]),
    .conjugate_a       (x_conj_q),
    .conjugate_b       (y_conj_q),
    .product_real      (product_real),
    .product_imaginary (product_imaginary)
  );

  // The exponent stage sees an accumulator's exponent as the latest operation
  // on it set it in c+1, so that the next operation aligns to the new
  // exponent. That is the target of the newest operation on it still in the
  // pipe, or else the exponent of the accumulator itself.
  logic signed [9:0] back_exponent_q [3];
  logic signed [9:0] target_exponent_q [2:4];
  logic [1:0]        front_index;
  logic signed [9:0] front_exponent;
  logic signed [9:0] product_exponent;
  logic signed [9:0] preload_exponent;
  logic signed [9:0] target_exponent;
  logic              load_operation;

  // Index 3 names no accumulator (checked below) and reads entry 2, so that
  // no read passes the end of a three-entry array.
  assign front_index = (acc_index_q[1] == 2'd3) ? 2'd2 : acc_index_q[1];

  always_comb begin
    front_exponent = back_exponent_q[front_index];
    for (int stage = 4; stage >= 2; stage--) begin
      if (product_valid_q[stage] && !tree_q[stage] && acc_op_q[stage] != OPERATION_HOLD
          && acc_index_q[stage] == front_index)
        front_exponent = target_exponent_q[stage];
    end
  end

  assign product_exponent = 10'($signed(operand_q[45:38])) + 10'($signed(multiplier_q[45:38]));
  assign preload_exponent = rebase_q[1] ? front_exponent : 10'($signed(preload_word_q[45:38]));
  assign load_operation   = (acc_op_q[1] == OPERATION_LOAD) || preload_q[1];

  always_comb begin
    case (exponent_select_q)
      EXPONENT_PRODUCT: target_exponent = product_exponent;
      EXPONENT_LARGER:  target_exponent = (preload_exponent > product_exponent) ? preload_exponent : product_exponent;
      EXPONENT_FIELD: begin
        if (tree_q[1] || load_operation)
          target_exponent = 10'($signed(acc_exponent_q));
        else
          target_exponent = front_exponent;
      end
      default: begin
        if (tree_q[1] || load_operation)
          target_exponent = 10'($signed(acc_exponent_q));
        else
          target_exponent = front_exponent;
      end
    endcase
  end

  // shift = target - source exponent; the program never makes it negative
  logic signed [10:0] product_shift;
  logic signed [10:0] preload_shift;

  assign product_shift = 11'(target_exponent) - 11'(product_exponent);
  assign preload_shift = 11'(target_exponent) - 11'(preload_exponent);

  function automatic logic [5:0] shift_limit(input logic signed [10:0] shift);
    if (shift < 11'sd0)
      shift_limit = 6'd0;
    else if (shift > 11'sd63)
      shift_limit = 6'd63;
    else
      shift_limit = 6'(shift);
  endfunction

  logic [5:0]        product_shift_q [2:3];
  logic [5:0]        preload_shift_q [2:3];
  logic [37:0]       preload_fields_q [2:3];

  always_ff @(posedge gated_clk) begin
    product_shift_q[2]   <= shift_limit(product_shift);
    preload_shift_q[2]   <= shift_limit(preload_shift);
    preload_fields_q[2]  <= preload_word_q[37:0];
    target_exponent_q[2] <= target_exponent;
    product_shift_q[3]   <= product_shift_q[2];
    preload_shift_q[3]   <= preload_shift_q[2];
    preload_fields_q[3]  <= preload_fields_q[2];
    target_exponent_q[3] <= target_exponent_q[2];
    target_exponent_q[4] <= target_exponent_q[3];
  end

  // ==========================================================================
  // Cycle c+3: alignment, preload, rebase
  // ==========================================================================
  logic [95:0]        accumulator_q [3];
  logic [95:0]        accumulator [4];
  logic signed [38:0] aligned_real;
  logic signed [38:0] aligned_imaginary;
  logic [38:0]        dropped_mask;
  logic               imaginary_dropped;
  logic signed [39:0] addend_real_q;
  logic signed [38:0] addend_imaginary_q;
  logic signed [47:0] addend_real;
  logic signed [47:0] addend_imaginary;

  // index 3 reads accumulator 2, as for the exponents above
  assign accumulator = '{accumulator_q[0], accumulator_q[1], accumulator_q[2], accumulator_q[2]};

  assign aligned_real      = product_real >>> product_shift_q[3];
  assign aligned_imaginary = product_imaginary >>> product_shift_q[3];

  // P + conj(P), each aligned: the imaginary parts cancel except that two
  // truncations leave -1 whenever the shift drops a nonzero bit
  assign dropped_mask      = (product_shift_q[3] >= 6'd39) ? {39{1'b1}} : ((39'd1 << product_shift_q[3]) - 39'd1);
  assign imaginary_dropped = |(product_imaginary & dropped_mask);

  // the aligned product keeps the width of the product, one bit more when doubled
  always_ff @(posedge gated_clk) begin
    if (hermitian_q[3]) begin
      addend_real_q      <= {aligned_real, 1'b0};
      addend_imaginary_q <= imaginary_dropped ? -39'sd1 : 39'sd0;
    end else begin
      addend_real_q      <= 40'(aligned_real);
      addend_imaginary_q <= aligned_imaginary;
    end
  end

  assign addend_real      = 48'(addend_real_q);
  assign addend_imaginary = 48'(addend_imaginary_q);

  // The base of the accumulate in c+4 is formed here. A preload is a product
  // with ONE (each field times 2^17) or the accumulator itself, and a negated
  // preload uses -(x >> s) = (~x >> s) + 1. Any other operation takes its
  // accumulator as the write of c+3 leaves it.
  logic               accumulate;
  logic signed [47:0] sum_real;
  logic signed [47:0] sum_imaginary;
  logic [1:0]         base_index;
  logic               base_forward;
  logic [5:0]         base_shift;
  logic signed [47:0] base_real;
  logic signed [47:0] base_imaginary;
  logic signed [47:0] sum_base_real_q;
  logic signed [47:0] sum_base_imaginary_q;
  logic               carry_q;

  assign base_index   = (acc_index_q[3] == 2'd3) ? 2'd2 : acc_index_q[3];
  assign base_forward = !preload_q[3] && accumulate && (acc_index_q[4] == base_index);
  assign base_shift   = preload_q[3] ? preload_shift_q[3] : 6'd0;

  always_comb begin
    if (preload_q[3] && !rebase_q[3]) begin
      base_real      = $signed({{12{preload_fields_q[3][18]}}, preload_fields_q[3][18:0], 17'd0});
      base_imaginary = $signed({{12{preload_fields_q[3][37]}}, preload_fields_q[3][37:19], 17'd0});
    end else begin
      base_real      = accumulator_q[base_index][47:0];
      base_imaginary = accumulator_q[base_index][95:48];
    end
    if (preload_q[3] && preload_negate_q[3]) begin
      base_real      = ~base_real;
      base_imaginary = ~base_imaginary;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (base_forward) begin
      sum_base_real_q      <= sum_real;
      sum_base_imaginary_q <= sum_imaginary;
    end else begin
      sum_base_real_q      <= base_real >>> base_shift;
      sum_base_imaginary_q <= base_imaginary >>> base_shift;
    end
    carry_q <= (acc_op_q[3] == OPERATION_SUB) || (preload_q[3] && preload_negate_q[3]);
  end

  // ==========================================================================
  // Cycle c+4: accumulate, tree output
  // ==========================================================================
  logic [95:0]        result_q;
  logic signed [9:0]  result_exponent_q;
  logic signed [47:0] sum_base_real;
  logic signed [47:0] sum_base_imaginary;
  logic signed [47:0] term_real;
  logic signed [47:0] term_imaginary;
  logic               load_stage;

  assign load_stage = (acc_op_q[4] == OPERATION_LOAD) || preload_q[4];
  assign accumulate = product_valid_q[4] && !tree_q[4] && (acc_op_q[4] != OPERATION_HOLD);

  assign sum_base_real      = (load_stage && !preload_q[4]) ? 48'sd0 : sum_base_real_q;
  assign sum_base_imaginary = (load_stage && !preload_q[4]) ? 48'sd0 : sum_base_imaginary_q;

  // the accumulate loop: one 48-bit add with carry in per part
  assign term_real      = (acc_op_q[4] == OPERATION_SUB) ? ~addend_real : addend_real;
  assign term_imaginary = (acc_op_q[4] == OPERATION_SUB) ? ~addend_imaginary : addend_imaginary;
  assign sum_real       = sum_base_real + term_real + 48'(carry_q);
  assign sum_imaginary  = sum_base_imaginary + term_imaginary + 48'(carry_q);

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (accumulate && acc_index_q[4] == 2'(index)) begin
        accumulator_q[index]   <= {sum_imaginary, sum_real};
        back_exponent_q[index] <= target_exponent_q[4];
      end
    end
    if (accumulate && close_q[4]) begin
      result_q          <= {sum_imaginary, sum_real};
      result_exponent_q <= target_exponent_q[4];
    end
  end

  // tree: the aligned product, or a raw accumulator for a dump
  assign tree_valid     = dump_q[4] || (product_valid_q[4] && tree_q[4]);
  assign tree_real      = dump_q[4] ? accumulator[dump_acc_q[4]][47:0] : addend_real;
  assign tree_imaginary = dump_q[4] ? accumulator[dump_acc_q[4]][95:48] : addend_imaginary;

  // ==========================================================================
  // Normalise control down the pipe: stage k is valid in cycle n+k
  // ==========================================================================
  logic       norm_valid_q [1:4];
  logic [1:0] norm_acc_q [1:4];
  logic [1:0] norm_pair_q [1:4];
  logic [1:0] norm_select_q [1:4];
  logic [7:0] norm_exponent_q [1:4];
  logic       to_vector_q [1:6];
  logic [4:0] vector_index_q [1:6];
  logic       conj_q [1:6];
  logic       tight_q [1:7];
  logic       diagonal_q [1:6];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 4; stage++)
        norm_valid_q[stage] <= 1'b0;
    end else begin
      norm_valid_q[1] <= norm_valid;
      for (int stage = 2; stage <= 4; stage++)
        norm_valid_q[stage] <= norm_valid_q[stage - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    norm_acc_q[1]      <= norm_acc;
    norm_pair_q[1]     <= norm_pair;
    norm_select_q[1]   <= norm_exponent_select;
    norm_exponent_q[1] <= norm_exponent;
    to_vector_q[1]     <= norm_to_vr;
    vector_index_q[1]  <= norm_vr_index;
    conj_q[1]          <= register_conj;
    tight_q[1]         <= register_tight;
    diagonal_q[1]      <= norm_diagonal;
    for (int stage = 2; stage <= 4; stage++) begin
      norm_acc_q[stage]      <= norm_acc_q[stage - 1];
      norm_pair_q[stage]     <= norm_pair_q[stage - 1];
      norm_select_q[stage]   <= norm_select_q[stage - 1];
      norm_exponent_q[stage] <= norm_exponent_q[stage - 1];
    end
    for (int stage = 2; stage <= 6; stage++) begin
      to_vector_q[stage]    <= to_vector_q[stage - 1];
      vector_index_q[stage] <= vector_index_q[stage - 1];
      conj_q[stage]         <= conj_q[stage - 1];
      diagonal_q[stage]     <= diagonal_q[stage - 1];
    end
    for (int stage = 2; stage <= 7; stage++)
      tight_q[stage] <= tight_q[stage - 1];
  end

  // ==========================================================================
  // Cycle n+4: normaliser input
  // ==========================================================================
  logic [95:0]       source_value;
  logic signed [9:0] source_exponent;
  logic signed [47:0] normalise_real;
  logic signed [47:0] normalise_imaginary;

  always_comb begin
    case (norm_acc_q[4])
      SOURCE_RESULT: begin
        source_value    = result_q;
        source_exponent = result_exponent_q;
      end
      SOURCE_ACC2: begin
        source_value    = accumulator_q[2];
        source_exponent = back_exponent_q[2];
      end
      default: begin
        source_value    = accumulator_q[{1'b0, norm_acc_q[4][0]}];
        source_exponent = back_exponent_q[{1'b0, norm_acc_q[4][0]}];
      end
    endcase
  end

  always_comb begin
    case (norm_pair_q[4])
      NORM_PAIR_REAL: begin
        normalise_real      = accumulator_q[0][47:0];
        normalise_imaginary = accumulator_q[1][47:0];
      end
      NORM_PAIR_IMAG: begin
        normalise_real      = accumulator_q[0][95:48];
        normalise_imaginary = accumulator_q[1][95:48];
      end
      default: begin
        normalise_real      = source_value[47:0];
        normalise_imaginary = source_value[95:48];
      end
    endcase
  end

  logic signed [9:0] normalise_exponent;
  logic [7:0]        output_exponent;

  assign normalise_exponent = (norm_pair_q[4] == NORM_PAIR_REAL || norm_pair_q[4] == NORM_PAIR_IMAG) ?
                              back_exponent_q[0] : source_exponent;
  assign output_exponent    = (norm_select_q[4] == OUTPUT_KEEP) ? normalise_exponent[7:0] : norm_exponent_q[4];

  // ==========================================================================
  // Cycles n+4 .. n+6: normaliser, conjugate of the register word
  // ==========================================================================
  logic        normalised_valid;
  logic [45:0] normalised_word;
  logic        normalised_saturated;
  logic        normalise_stage_q [5:6];

  riftia_normalizer u_normalizer (
    .clk                  (gated_clk),
    .valid                (norm_valid_q[4]),
    .value_real           (normalise_real),
    .value_imaginary      (normalise_imaginary),
    .accumulator_exponent (normalise_exponent),
    .automatic_exponent   (norm_select_q[4] == OUTPUT_AUTOMATIC),
    .output_exponent      (output_exponent),
    .valid_out            (normalised_valid),
    .word                 (normalised_word),
    .saturated            (normalised_saturated)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      normalise_stage_q[5] <= 1'b0;
      normalise_stage_q[6] <= 1'b0;
    end else begin
      normalise_stage_q[5] <= norm_valid_q[4];
      normalise_stage_q[6] <= normalise_stage_q[5];
    end
  end

  // conjugate with saturation of -2^18
  logic [18:0] conjugate_field;
  logic        conjugate_saturated;

  assign conjugate_saturated = (normalised_word[37:19] == 19'h40000);
  assign conjugate_field     = conjugate_saturated ? 19'h3FFFF : (~normalised_word[37:19] + 19'd1);

  logic        word_valid_q;
  logic [18:0] word_imaginary_q;
  logic        word_saturated_q;
  logic        word_diagonal_q;
  logic        word_to_vector_q;
  logic [4:0]  word_vector_index_q;
  logic [45:0] register_source_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      word_valid_q     <= 1'b0;
      word_to_vector_q <= 1'b0;
    end else begin
      word_valid_q     <= normalised_valid;
      word_to_vector_q <= normalised_valid && to_vector_q[6];
    end
  end

  always_ff @(posedge gated_clk) begin
    word_imaginary_q    <= normalised_word[37:19];
    word_saturated_q    <= normalised_saturated || (conj_q[6] && conjugate_saturated);
    word_diagonal_q     <= diagonal_q[6];
    word_vector_index_q <= vector_index_q[6];
    if (conj_q[6])
      register_source_q <= {normalised_word[45:38], conjugate_field, normalised_word[18:0]};
    else
      register_source_q <= normalised_word;
  end

  assign word_valid     = word_valid_q;
  // the conjugate changes the imaginary field alone, so the register source
  // holds the rest of the word
  assign word           = {register_source_q[45:38], word_imaginary_q, register_source_q[18:0]};
  assign word_saturated = word_valid_q && word_saturated_q;
  assign word_diagonal  = word_valid_q && word_diagonal_q;

  // ==========================================================================
  // Cycle n+7: register word at the automatic exponent
  // ==========================================================================
  // Matches a renormalisation of the word: fields of 19 significant bits
  // round once to the right (ties to even), narrower fields shift left
  // exactly, and the exponent stops at -128.
  logic signed [7:0]  tight_exponent;
  logic signed [18:0] tight_field0;
  logic signed [18:0] tight_field1;
  logic [17:0]        sign_change;
  logic [4:0]         width;
  logic signed [9:0]  room;
  logic [4:0]         left;
  logic [4:0]         left_shift;

  assign sign_change = (register_source_q[17:0] ^ register_source_q[18:1])
                       | (register_source_q[36:19] ^ register_source_q[37:20]);

  always_comb begin
    width = 5'd1;
    for (int index = 0; index < 18; index++) begin
      if (sign_change[index])
        width = 5'(index + 2);
    end
  end

  assign tight_exponent = $signed(register_source_q[45:38]);
  assign room           = 10'(tight_exponent) + 10'sd128;
  assign left           = 5'd18 - width;
  assign left_shift     = ($signed({5'd0, left}) > room) ? 5'(room) : left;

  logic [45:0]        tight_word;
  logic signed [18:0] half_field0;
  logic signed [18:0] half_field1;
  logic signed [18:0] shifted_field0;
  logic signed [18:0] shifted_field1;

  always_comb begin
    tight_field0   = $signed(register_source_q[18:0]);
    tight_field1   = $signed(register_source_q[37:19]);
    half_field0    = (tight_field0 >>> 1) + $signed({18'd0, tight_field0[0] & tight_field0[1]});
    half_field1    = (tight_field1 >>> 1) + $signed({18'd0, tight_field1[0] & tight_field1[1]});
    shifted_field0 = tight_field0 <<< left_shift;
    shifted_field1 = tight_field1 <<< left_shift;
    if (register_source_q[37:0] == 38'd0)
      tight_word = ZERO_WORD;
    else if (width == 5'd19 && tight_exponent == 8'sd127)
      tight_word = register_source_q;
    else if (width == 5'd19)
      tight_word = {8'(tight_exponent + 8'sd1), half_field1, half_field0};
    else
      tight_word = {8'(tight_exponent - $signed({3'd0, left_shift})), shifted_field1, shifted_field0};
  end

  assign register_word = tight_q[7] ? tight_word : register_source_q;

  // ==========================================================================
  // VR write port: normaliser at n+7, broadcast or VA return at c+1
  // ==========================================================================
  assign vector_write       = word_to_vector_q || vector_load_q;
  assign vector_write_index = word_to_vector_q ? word_vector_index_q : vector_load_index_q;
  assign vector_write_word  = word_to_vector_q ? register_word : vector_load_word_q;

  // ==========================================================================
  // Control checks
  // ==========================================================================
  // assertions hold once the reset has been low for two cycles, so that they
  // never judge the state before the reset has acted
  logic [1:0] reset_history_q = 2'b11;
  logic       checking;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[0], reset};
  end

  assign checking = !reset && (reset_history_q == 2'b00);

  always @(posedge clk) begin
    if (checking) begin
      if (product_valid_q[1] && (tree_q[1] || acc_op_q[1] != OPERATION_HOLD)) begin
        assert (product_shift >= 11'sd0)
          else $error("lane: product exponent above the accumulator exponent");
        assert (!preload_q[1] || preload_shift >= 11'sd0)
          else $error("lane: preload exponent above the accumulator exponent");
        assert (acc_index_q[1] != 2'd3)
          else $error("lane: accumulator 3 does not exist");
        assert (!(acc_op_q[1] == OPERATION_SUB && preload_q[1] && preload_negate_q[1]))
          else $error("lane: subtract from a negated preload");
      end
      if (product_valid_q[3] && preload_q[3] && rebase_q[3]) begin
        assert (!(accumulate && acc_index_q[4] == acc_index_q[3]))
          else $error("lane: rebase of an accumulator written in the cycle before");
      end
      assert (!(dump_q[4] && product_valid_q[4] && tree_q[4]))
        else $error("lane: tree product and dump in one cycle");
      assert (!(dump_q[4] && dump_acc_q[4] == 2'd3))
        else $error("lane: dump of accumulator 3, which does not exist");
      assert (!(word_to_vector_q && vector_load_q))
        else $error("lane: two VR writes in one cycle");
      assert (!vector_write || vector_write_index < 5'(VR_WORDS))
        else $error("lane: VR write beyond the register file");
      if (norm_valid_q[4] && norm_select_q[4] == OUTPUT_KEEP) begin
        assert (normalise_exponent >= -10'sd128 && normalise_exponent <= 10'sd127)
          else $error("lane: kept exponent outside the word range");
      end
    end
  end

  // ==========================================================================
  // Clock enable: work arriving or in flight
  // ==========================================================================
  assign busy = mac_valid || norm_valid || vr_load || dump || vector_load_q
                || product_valid_q[1] || product_valid_q[2] || product_valid_q[3] || product_valid_q[4]
                || dump_q[1] || dump_q[2] || dump_q[3] || dump_q[4]
                || norm_valid_q[1] || norm_valid_q[2] || norm_valid_q[3] || norm_valid_q[4]
                || normalise_stage_q[5] || normalise_stage_q[6] || word_valid_q || word_to_vector_q;

endmodule
