// ----------------------------------------------------------------------------
// riftia_lane.sv : complex multiply-accumulate lane
// ----------------------------------------------------------------------------

module riftia_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // operands of the operand cycle
  input  logic [45:0] bank_word,
  input  logic [45:0] loader_word,
  input  logic [45:0] broadcast_word,

  // product control
  input  logic        mac_valid,
  input  logic [1:0]  x_select,
  input  logic        x_conj,
  input  logic [1:0]  y_select,
  input  logic        y_conj,
  input  logic [1:0]  lreg_index,
  input  logic [1:0]  y_lreg_index,
  input  logic [1:0]  pair,
  input  logic        acc_index,
  input  logic [1:0]  acc_op,
  input  logic [7:0]  acc_exponent,
  input  logic        preload,
  input  logic        tree,
  input  logic        lreg_load,
  input  logic [1:0]  lreg_write_index,

  // normalise control
  input  logic        norm_valid,
  input  logic        norm_acc,
  input  logic [1:0]  norm_pair,
  input  logic        norm_automatic,
  input  logic [7:0]  norm_exponent,
  input  logic        norm_dump,
  input  logic        norm_to_lreg,
  input  logic [1:0]  norm_lreg_index,

  // results
  output logic        tree_valid,
  output logic [47:0] tree_real,
  output logic [47:0] tree_imaginary,
  output logic        word_valid,
  output logic [45:0] word,
  output logic        word_saturated
);

  // ==========================================================================
  // Encodings
  // ==========================================================================
  localparam logic [1:0] SELECT_BANK      = 2'd0;
  localparam logic [1:0] SELECT_LOADER    = 2'd1;
  localparam logic [1:0] SELECT_REGISTER  = 2'd2;
  localparam logic [1:0] Y_BROADCAST      = 2'd0;
  localparam logic [1:0] Y_REGISTER       = 2'd1;
  localparam logic [1:0] Y_ONE            = 2'd2;
  localparam logic [1:0] PAIR_CAPTURE     = 2'd1;
  localparam logic [1:0] PAIR_FIELD0      = 2'd2;
  localparam logic [1:0] PAIR_FIELD1      = 2'd3;
  localparam logic [1:0] OPERATION_HOLD   = 2'd0;
  localparam logic [1:0] OPERATION_LOAD   = 2'd1;
  localparam logic [1:0] OPERATION_SUB    = 2'd3;
  localparam logic [1:0] NORM_PAIR_REAL   = 2'd2;
  localparam logic [1:0] NORM_PAIR_IMAG   = 2'd3;
  localparam logic [45:0] ONE_WORD        = {8'd0, 19'd0, 19'h20000};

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
  // Cycle c: operand select
  // ==========================================================================
  logic [45:0] lane_register [4];
  logic [45:0] hold0_q;
  logic [18:0] hold1_q;
  logic [45:0] register_word;
  logic [45:0] y_register_word;
  logic [45:0] x_source;
  logic [45:0] x_word;
  logic [45:0] y_word;
  logic        product_valid;

  assign register_word   = lane_register[lreg_index];
  assign y_register_word = lane_register[y_lreg_index];
  assign product_valid = mac_valid && (pair != PAIR_CAPTURE);

  always_comb begin
    case (x_select)
      SELECT_BANK:     x_source = bank_word;
      SELECT_LOADER:   x_source = loader_word;
      SELECT_REGISTER: x_source = register_word;
      default:         x_source = broadcast_word;
    endcase
  end

  always_comb begin
    if (pair == PAIR_FIELD0)
      x_word = {hold0_q[45:38], bank_word[18:0], hold0_q[18:0]};
    else if (pair == PAIR_FIELD1)
      x_word = {hold0_q[45:38], hold1_q, hold0_q[37:19]};
    else
      x_word = x_source;
  end

  always_comb begin
    case (y_select)
      Y_BROADCAST: y_word = broadcast_word;
      Y_REGISTER:  y_word = y_register_word;
      Y_ONE:       y_word = ONE_WORD;
      default:     y_word = x_word;
    endcase
  end

  // accumulator exponents as the operand stage sees them, so that a load
  // followed at once by an add aligns the add correctly
  logic [7:0] front_exponent_q [2];
  logic       load_operation;
  logic [7:0] target_exponent;

  assign load_operation  = (acc_op == OPERATION_LOAD) || preload;
  assign target_exponent = (tree || load_operation) ? acc_exponent : front_exponent_q[acc_index];

  always_ff @(posedge gated_clk) begin
    if (product_valid && !tree && load_operation)
      front_exponent_q[acc_index] <= acc_exponent;
  end

  // pair holding registers
  always_ff @(posedge gated_clk) begin
    if (mac_valid && pair == PAIR_CAPTURE)
      hold0_q <= bank_word;
    if (mac_valid && pair == PAIR_FIELD0)
      hold1_q <= bank_word[37:19];
  end

  // lane registers: the operand path writes at the end of c, the normaliser
  // at the end of c+7
  logic        word_to_register_q;
  logic [1:0]  word_register_index_q;
  logic [45:0] word_q;

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (word_to_register_q && word_register_index_q == 2'(index))
        lane_register[index] <= word_q;
      else if (lreg_load && lreg_write_index == 2'(index))
        lane_register[index] <= x_word;
    end
  end

  // operand registers
  logic [45:0] operand_q;
  logic [45:0] broadcast_q;
  logic [45:0] preload_word_q;
  logic [7:0]  target_exponent_q;
  logic        x_conj_q;
  logic        y_conj_q;

  always_ff @(posedge gated_clk) begin
    operand_q         <= x_word;
    broadcast_q       <= y_word;
    preload_word_q    <= bank_word;
    target_exponent_q <= target_exponent;
    x_conj_q          <= x_conj;
    y_conj_q          <= y_conj;
  end

  // control down the pipe: stage k is valid in cycle c+k
  logic       product_valid_q [1:4];
  logic       acc_index_q [1:4];
  logic [1:0] acc_op_q [1:4];
  logic       preload_q [1:4];
  logic       tree_q [1:4];
  logic       norm_valid_q [1:4];
  logic       norm_acc_q [1:4];
  logic [1:0] norm_pair_q [1:4];
  logic       norm_automatic_q [1:4];
  logic [7:0] norm_exponent_q [1:4];
  logic [7:0] norm_accumulator_exponent_q [1:4];
  logic       norm_dump_q [1:4];
  logic       norm_to_lreg_q [1:4];
  logic [1:0] norm_lreg_index_q [1:4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 4; stage++) begin
        product_valid_q[stage] <= 1'b0;
        norm_valid_q[stage]    <= 1'b0;
      end
    end else begin
      product_valid_q[1] <= product_valid;
      norm_valid_q[1]    <= norm_valid;
      for (int stage = 2; stage <= 4; stage++) begin
        product_valid_q[stage] <= product_valid_q[stage - 1];
        norm_valid_q[stage]    <= norm_valid_q[stage - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    acc_index_q[1]                 <= acc_index;
    acc_op_q[1]                    <= acc_op;
    preload_q[1]                   <= preload;
    tree_q[1]                      <= tree;
    norm_acc_q[1]                  <= norm_acc;
    norm_pair_q[1]                 <= norm_pair;
    norm_automatic_q[1]            <= norm_automatic;
    norm_exponent_q[1]             <= norm_exponent;
    norm_accumulator_exponent_q[1] <= (norm_pair == NORM_PAIR_REAL || norm_pair == NORM_PAIR_IMAG) ?
                                      front_exponent_q[0] : front_exponent_q[norm_acc];
    norm_dump_q[1]                 <= norm_dump;
    norm_to_lreg_q[1]              <= norm_to_lreg;
    norm_lreg_index_q[1]           <= norm_lreg_index;
    for (int stage = 2; stage <= 4; stage++) begin
      acc_index_q[stage]                 <= acc_index_q[stage - 1];
      acc_op_q[stage]                    <= acc_op_q[stage - 1];
      preload_q[stage]                   <= preload_q[stage - 1];
      tree_q[stage]                      <= tree_q[stage - 1];
      norm_acc_q[stage]                  <= norm_acc_q[stage - 1];
      norm_pair_q[stage]                 <= norm_pair_q[stage - 1];
      norm_automatic_q[stage]            <= norm_automatic_q[stage - 1];
      norm_exponent_q[stage]             <= norm_exponent_q[stage - 1];
      norm_accumulator_exponent_q[stage] <= norm_accumulator_exponent_q[stage - 1];
      norm_dump_q[stage]                 <= norm_dump_q[stage - 1];
      norm_to_lreg_q[stage]              <= norm_to_lreg_q[stage - 1];
      norm_lreg_index_q[stage]           <= norm_lreg_index_q[stage - 1];
    end
  end

  // ==========================================================================
  // Cycles c+1, c+2: multiplier, alignment shifts
  // ==========================================================================
  logic signed [38:0] product_real;
  logic signed [38:0] product_imaginary;

  riftia_cmul u_cmul (
    .clk               (gated_clk),
    .a_real            (operand_q[18:0]),
    .a_imaginary       (operand_q[37:19]),
    .b_real            (broadcast_q[18:0]),
    .b_imaginary       (broadcast_q[37:19]),
    .conjugate_a       (x_conj_q),
    .conjugate_b       (y_conj_q),
    .product_real      (product_real),
    .product_imaginary (product_imaginary)
  );

  // shift = Eacc - (Ex + Ey); the program never makes it negative
  logic signed [9:0] product_shift;
  logic signed [9:0] preload_shift;
  logic [5:0]        product_shift_q [1:2];
  logic [5:0]        preload_shift_q [1:2];
  logic [37:0]       preload_fields_q [1:2];

  assign product_shift = 10'($signed(target_exponent_q)) - 10'($signed(operand_q[45:38]))
                         - 10'($signed(broadcast_q[45:38]));
  assign preload_shift = 10'($signed(target_exponent_q)) - 10'($signed(preload_word_q[45:38]));

  function automatic logic [5:0] shift_limit(input logic signed [9:0] shift);
    if (shift < 10'sd0)
      shift_limit = 6'd0;
    else if (shift > 10'sd63)
      shift_limit = 6'd63;
    else
      shift_limit = 6'(shift);
  endfunction

  always_ff @(posedge gated_clk) begin
    product_shift_q[1]  <= shift_limit(product_shift);
    preload_shift_q[1]  <= shift_limit(preload_shift);
    preload_fields_q[1] <= preload_word_q[37:0];
    product_shift_q[2]  <= product_shift_q[1];
    preload_shift_q[2]  <= preload_shift_q[1];
    preload_fields_q[2] <= preload_fields_q[1];
  end

  // assertions hold once the reset has been low for two cycles, so that they
  // never judge the state before the reset has acted. The history starts as
  // if in reset, so that a random power-up state cannot arm them.
  logic [1:0] reset_history_q = 2'b11;
  logic       checking;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[0], reset};
  end

  assign checking = !reset && (reset_history_q == 2'b00);

  always @(posedge clk) begin
    if (checking && product_valid_q[1]) begin
      assert (product_shift >= 10'sd0)
        else $error("lane: product exponent above the accumulator exponent");
      assert (!preload_q[1] || preload_shift >= 10'sd0)
        else $error("lane: preload word exponent above the accumulator exponent");
    end
  end

  // ==========================================================================
  // Cycle c+3: alignment
  // ==========================================================================
  logic signed [47:0] aligned_real_q;
  logic signed [47:0] aligned_imaginary_q;
  logic signed [47:0] preload_real_q;
  logic signed [47:0] preload_imaginary_q;
  logic signed [47:0] preload_real;
  logic signed [47:0] preload_imaginary;

  // the preload word as a product with ONE: each field times 2^17
  assign preload_real      = $signed({{12{preload_fields_q[2][18]}}, preload_fields_q[2][18:0], 17'd0});
  assign preload_imaginary = $signed({{12{preload_fields_q[2][37]}}, preload_fields_q[2][37:19], 17'd0});

  always_ff @(posedge gated_clk) begin
    aligned_real_q      <= 48'(product_real) >>> product_shift_q[2];
    aligned_imaginary_q <= 48'(product_imaginary) >>> product_shift_q[2];
    preload_real_q      <= preload_real >>> preload_shift_q[2];
    preload_imaginary_q <= preload_imaginary >>> preload_shift_q[2];
  end

  // ==========================================================================
  // Cycle c+4: accumulate, tree output, normaliser front
  // ==========================================================================
  logic [95:0]        accumulator0_q;
  logic [95:0]        accumulator1_q;
  logic signed [47:0] base_real;
  logic signed [47:0] base_imaginary;
  logic signed [47:0] sum_real;
  logic signed [47:0] sum_imaginary;
  logic               accumulate;
  logic               load_stage;

  assign load_stage = (acc_op_q[4] == OPERATION_LOAD) || preload_q[4];
  assign accumulate = product_valid_q[4] && !tree_q[4] && (acc_op_q[4] != OPERATION_HOLD);

  always_comb begin
    if (load_stage) begin
      base_real      = preload_q[4] ? preload_real_q : 48'sd0;
      base_imaginary = preload_q[4] ? preload_imaginary_q : 48'sd0;
    end else if (acc_index_q[4]) begin
      base_real      = accumulator1_q[47:0];
      base_imaginary = accumulator1_q[95:48];
    end else begin
      base_real      = accumulator0_q[47:0];
      base_imaginary = accumulator0_q[95:48];
    end
  end

  // the accumulate loop: one 48-bit add or subtract per part
  always_comb begin
    if (acc_op_q[4] == OPERATION_SUB) begin
      sum_real      = base_real - aligned_real_q;
      sum_imaginary = base_imaginary - aligned_imaginary_q;
    end else begin
      sum_real      = base_real + aligned_real_q;
      sum_imaginary = base_imaginary + aligned_imaginary_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accumulate && !acc_index_q[4])
      accumulator0_q <= {sum_imaginary, sum_real};
    if (accumulate && acc_index_q[4])
      accumulator1_q <= {sum_imaginary, sum_real};
  end

  // tree: the aligned product, or a raw accumulator for a dump
  logic dump;

  assign dump           = norm_valid_q[4] && norm_dump_q[4];
  assign tree_valid     = dump || (product_valid_q[4] && tree_q[4]);
  assign tree_real      = dump ? (norm_acc_q[4] ? accumulator1_q[47:0] : accumulator0_q[47:0]) : aligned_real_q;
  assign tree_imaginary = dump ? (norm_acc_q[4] ? accumulator1_q[95:48] : accumulator0_q[95:48]) : aligned_imaginary_q;

  // normaliser input: one accumulator, or a pair of parts of both
  logic signed [47:0] normalise_real;
  logic signed [47:0] normalise_imaginary;

  always_comb begin
    case (norm_pair_q[4])
      NORM_PAIR_REAL: begin
        normalise_real      = accumulator0_q[47:0];
        normalise_imaginary = accumulator1_q[47:0];
      end
      NORM_PAIR_IMAG: begin
        normalise_real      = accumulator0_q[95:48];
        normalise_imaginary = accumulator1_q[95:48];
      end
      default: begin
        normalise_real      = norm_acc_q[4] ? accumulator1_q[47:0] : accumulator0_q[47:0];
        normalise_imaginary = norm_acc_q[4] ? accumulator1_q[95:48] : accumulator0_q[95:48];
      end
    endcase
  end

  // ==========================================================================
  // Cycles c+4 .. c+6: normaliser and result register
  // ==========================================================================
  logic        normalised_valid;
  logic [45:0] normalised_word;
  logic        normalised_saturated;
  logic        normalise_stage_q [5:6];
  logic        to_register [5:6];
  logic [1:0]  register_index [5:6];

  riftia_normalizer u_normalizer (
    .clk                  (gated_clk),
    .valid                (norm_valid_q[4] && !norm_dump_q[4]),
    .value_real           (normalise_real),
    .value_imaginary      (normalise_imaginary),
    .accumulator_exponent (10'($signed(norm_accumulator_exponent_q[4]))),
    .automatic_exponent   (norm_automatic_q[4]),
    .output_exponent      (norm_exponent_q[4]),
    .valid_out            (normalised_valid),
    .word                 (normalised_word),
    .saturated            (normalised_saturated)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      normalise_stage_q[5] <= 1'b0;
      normalise_stage_q[6] <= 1'b0;
    end else begin
      normalise_stage_q[5] <= norm_valid_q[4] && !norm_dump_q[4];
      normalise_stage_q[6] <= normalise_stage_q[5];
    end
  end

  always_ff @(posedge gated_clk) begin
    to_register[5]    <= norm_valid_q[4] && !norm_dump_q[4] && norm_to_lreg_q[4];
    register_index[5] <= norm_lreg_index_q[4];
    to_register[6]    <= to_register[5];
    register_index[6] <= register_index[5];
  end

  logic word_valid_q;
  logic word_saturated_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      word_valid_q       <= 1'b0;
      word_to_register_q <= 1'b0;
    end else begin
      word_valid_q       <= normalised_valid;
      word_to_register_q <= normalised_valid && to_register[6];
    end
  end

  always_ff @(posedge gated_clk) begin
    word_q                <= normalised_word;
    word_saturated_q      <= normalised_saturated;
    word_register_index_q <= register_index[6];
  end

  assign word_valid     = word_valid_q;
  assign word           = word_q;
  assign word_saturated = word_valid_q && word_saturated_q;

  // ==========================================================================
  // Clock enable: work arriving or in flight
  // ==========================================================================
  assign busy = mac_valid || norm_valid || lreg_load
                || product_valid_q[1] || product_valid_q[2] || product_valid_q[3] || product_valid_q[4]
                || norm_valid_q[1] || norm_valid_q[2] || norm_valid_q[3] || norm_valid_q[4]
                || normalise_stage_q[5] || normalise_stage_q[6] || word_valid_q || word_to_register_q;

endmodule
