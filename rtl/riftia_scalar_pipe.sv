// ----------------------------------------------------------------------------
// riftia_scalar_pipe.sv : scalar word operations, one word each
// ----------------------------------------------------------------------------

module riftia_scalar_pipe (
  input  logic               clk,
  input  logic               reset,

  // operation in its first cycle, operands registered
  input  logic               valid,
  input  logic [5:0]         operation,
  input  logic [4:0]         destination,
  input  logic [7:0]         immediate,
  input  logic [7:0]         given_exponent,
  input  logic [45:0]        operand_a,
  input  logic [45:0]        operand_b,
  input  logic [45:0]        immediate_word,
  input  logic [45:0]        load_word,
  input  logic [45:0]        dmax_word,
  input  logic signed [25:0] tridiagonal_value,
  input  logic [7:0]         tridiagonal_exponent,

  // VA entry of sva or a VA return, in the normaliser's input cycle
  input  logic               vector_valid,
  input  logic signed [47:0] vector_real,
  input  logic signed [47:0] vector_imaginary,
  input  logic signed [8:0]  vector_exponent,
  output logic [45:0]        vector_word,
  output logic               vector_saturated,

  // shared reciprocal square root core
  output logic [23:0]        rsqrt_operand,
  input  logic [23:0]        rsqrt_root,

  // results
  output logic               write_valid,
  output logic [4:0]         write_index,
  output logic [45:0]        write_word,
  output logic               saturated,
  output logic               exponent_write,
  output logic [4:0]         exponent_index,
  output logic [7:0]         exponent_value
);

  // ==========================================================================
  // Operation codes
  // ==========================================================================
  localparam logic [5:0] OP_MOV    = 6'h10;
  localparam logic [5:0] OP_NEG    = 6'h11;
  localparam logic [5:0] OP_CONJ   = 6'h12;
  localparam logic [5:0] OP_RE     = 6'h13;
  localparam logic [5:0] OP_SIGN   = 6'h14;
  localparam logic [5:0] OP_ADD    = 6'h15;
  localparam logic [5:0] OP_SUB    = 6'h16;
  localparam logic [5:0] OP_MUL    = 6'h17;
  localparam logic [5:0] OP_MULC   = 6'h18;
  localparam logic [5:0] OP_MAG    = 6'h19;
  localparam logic [5:0] OP_MAX    = 6'h1A;
  localparam logic [5:0] OP_SCALE  = 6'h1B;
  localparam logic [5:0] OP_RSQRT  = 6'h1C;
  localparam logic [5:0] OP_RECIP  = 6'h1D;
  localparam logic [5:0] OP_LDI    = 6'h1E;
  localparam logic [5:0] OP_LD     = 6'h1F;
  localparam logic [5:0] OP_VA     = 6'h21;
  localparam logic [5:0] OP_XEW    = 6'h24;
  localparam logic [5:0] OP_XEI    = 6'h25;
  localparam logic [5:0] OP_TRST   = 6'h27;
  localparam logic [5:0] OP_XN     = 6'h2C;
  localparam logic [5:0] OP_DMAX   = 6'h2E;

  localparam logic signed [18:0] FIELD_MAX = 19'sh3FFFF;
  localparam logic signed [18:0] FIELD_MIN = -19'sh40000;

  // ONE and its negation, exponent 0
  localparam logic [45:0] ONE_WORD       = {8'd0, 19'd0, 19'h20000};
  localparam logic [45:0] MINUS_ONE_WORD = {8'd0, 19'd0, 19'h60000};

  // ==========================================================================
  // Cycle 1: simple operations, alignment, operand preparation
  // ==========================================================================
  logic signed [7:0]  exponent_a;
  logic signed [18:0] real_a;
  logic signed [18:0] imaginary_a;
  logic signed [7:0]  exponent_b;
  logic signed [18:0] real_b;
  logic signed [18:0] imaginary_b;

  assign exponent_a  = operand_a[45:38];
  assign imaginary_a = operand_a[37:19];
  assign real_a      = operand_a[18:0];
  assign exponent_b  = operand_b[45:38];
  assign imaginary_b = operand_b[37:19];
  assign real_b      = operand_b[18:0];

  function automatic logic [19:0] negate_field(input logic signed [18:0] field);
    if (field == FIELD_MIN)
      negate_field = {1'b1, FIELD_MAX};
    else
      negate_field = {1'b0, 19'(-field)};
  endfunction

  logic [19:0] negated_real;
  logic [19:0] negated_imaginary;
  logic [45:0] simple_word;
  logic        simple_saturated;
  logic        simple_valid;

  assign negated_real      = negate_field(real_a);
  assign negated_imaginary = negate_field(imaginary_a);

  always_comb begin
    simple_valid     = valid;
    simple_saturated = 1'b0;
    case (operation)
      OP_MOV: begin
        simple_word = operand_a;
      end
      OP_NEG: begin
        simple_word      = {exponent_a, negated_imaginary[18:0], negated_real[18:0]};
        simple_saturated = negated_real[19] || negated_imaginary[19];
      end
      OP_CONJ: begin
        simple_word      = {exponent_a, negated_imaginary[18:0], real_a};
        simple_saturated = negated_imaginary[19];
      end
      OP_RE: begin
        simple_word = {exponent_a, 19'd0, real_a};
      end
      OP_SIGN: begin
        simple_word = real_a[18] ? MINUS_ONE_WORD : ONE_WORD;
      end
      OP_LDI: begin
        simple_word = immediate_word;
      end
      OP_LD: begin
        simple_word = load_word;
      end
      OP_DMAX: begin
        simple_word = dmax_word;
      end
      default: begin
        simple_word  = operand_a;
        simple_valid = 1'b0;
      end
    endcase
  end

  // exponent register writes
  logic               exponent_write_1;
  logic signed [8:0]  exponent_sum;
  logic [7:0]         exponent_result_1;

  assign exponent_sum = 9'(exponent_a) + 9'($signed(immediate));

  always_comb begin
    exponent_write_1  = valid && (operation == OP_XEW || operation == OP_XEI);
    exponent_result_1 = immediate;
    if (operation == OP_XEW) begin
      if (exponent_sum > 9'sd127)
        exponent_result_1 = 8'd127;
      else if (exponent_sum < -9'sd128)
        exponent_result_1 = 8'h80;
      else
        exponent_result_1 = exponent_sum[7:0];
    end
  end

  // addition: fields times 2^17 placed at the larger exponent, truncated
  logic signed [7:0]  exponent_larger;
  logic [5:0]         shift_a;
  logic [5:0]         shift_b;
  logic signed [8:0]  difference_ab;

  assign difference_ab   = 9'(exponent_a) - 9'(exponent_b);
  assign exponent_larger = difference_ab[8] ? exponent_b : exponent_a;
  assign shift_a         = difference_ab[8] ? ((-difference_ab > 9'sd63) ? 6'd63 : 6'(-difference_ab)) : 6'd0;
  assign shift_b         = difference_ab[8] ? 6'd0 : ((difference_ab > 9'sd63) ? 6'd63 : 6'(difference_ab));

  logic signed [37:0] aligned_real_a_q;
  logic signed [37:0] aligned_imaginary_a_q;
  logic signed [37:0] aligned_real_b_q;
  logic signed [37:0] aligned_imaginary_b_q;

  always_ff @(posedge clk) begin
    aligned_real_a_q      <= $signed({real_a, 17'd0, 2'd0}) >>> (7'd2 + 7'(shift_a));
    aligned_imaginary_a_q <= $signed({imaginary_a, 17'd0, 2'd0}) >>> (7'd2 + 7'(shift_a));
    aligned_real_b_q      <= $signed({real_b, 17'd0, 2'd0}) >>> (7'd2 + 7'(shift_b));
    aligned_imaginary_b_q <= $signed({imaginary_b, 17'd0, 2'd0}) >>> (7'd2 + 7'(shift_b));
  end

  // multiplier operands: MAG is a * conj(a). In cycle 5 of srecip the
  // multiplier squares the root instead, split as y = 2^6 h + l: it forms
  // h * h and l * h. An op that multiplies would issue 4 cycles after the
  // srecip, and then write in the srecip's write cycle, which the sequencer
  // never lets it do.
  logic               root_square;
  logic [17:0]        root_high;
  logic [5:0]         root_low;
  logic signed [18:0] multiply_a_real;
  logic signed [18:0] multiply_a_imaginary;
  logic signed [18:0] multiply_b_real;
  logic signed [18:0] multiply_b_imaginary;
  logic               multiply_conjugate;
  logic               square;

  assign square = (operation == OP_MAG);

  always_comb begin
    if (root_square) begin
      multiply_a_real      = $signed({1'b0, root_high});
      multiply_a_imaginary = $signed({13'd0, root_low});
      multiply_b_real      = $signed({1'b0, root_high});
      multiply_b_imaginary = 19'sd0;
      multiply_conjugate   = 1'b0;
    end else begin
      multiply_a_real      = real_a;
      multiply_a_imaginary = imaginary_a;
      multiply_b_real      = square ? real_a : real_b;
      multiply_b_imaginary = square ? imaginary_a : imaginary_b;
      multiply_conjugate   = square || (operation == OP_MULC);
    end
  end

  logic signed [38:0] product_real;
  logic signed [38:0] product_imaginary;

  riftia_scalar_multiplier u_multiplier (
    .clk               (clk),
    .a_real            (multiply_a_real),
    .a_imaginary       (multiply_a_imaginary),
    .b_real            (multiply_b_real),
    .b_imaginary       (multiply_b_imaginary),
    .conjugate_b       (multiply_conjugate),
    .product_real      (product_real),
    .product_imaginary (product_imaginary)
  );

  // reciprocal square root operand: field0 made a U2.22 value with an even power
  logic [4:0]        position;
  logic signed [9:0] power;
  logic [23:0]       root_operand;
  logic signed [9:0] root_power;
  logic              root_zero;

  always_comb begin
    position = 5'd0;
    for (int index = 0; index < 18; index++) begin
      if (real_a[index])
        position = 5'(index);
    end
  end

  assign power     = 10'($signed({1'b0, position})) + 10'(exponent_a) - 10'sd17;
  assign root_zero = (real_a[18] || real_a == 19'sd0);

  always_comb begin
    if (power[0]) begin
      root_operand = 24'({6'd0, real_a[17:0]} << (5'd23 - position));
      root_power   = power - 10'sd1;
    end else begin
      root_operand = 24'({6'd0, real_a[17:0]} << (5'd22 - position));
      root_power   = power;
    end
  end

  // ==========================================================================
  // Pipeline registers of cycles 1 .. 4
  // ==========================================================================
  logic [5:0]         operation_q [2:4];
  logic [4:0]         destination_q [2:4];
  logic               valid_q [2:4];
  logic signed [25:0] carried_real_q [2:3];
  logic signed [18:0] carried_imaginary_q [2:3];
  logic               carried_scaled_q [2:3];
  logic signed [9:0]  carried_exponent_q [2:3];
  logic [23:0]        root_operand_q;
  logic signed [9:0]  root_power_q [2:5];
  logic               root_zero_q [2:5];
  logic [45:0]        word_a_q;
  logic [45:0]        word_b_q;
  logic [7:0]         given_exponent_q [2:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 2; stage <= 4; stage++)
        valid_q[stage] <= 1'b0;
    end else begin
      valid_q[2] <= valid && !simple_valid && !exponent_write_1;
      valid_q[3] <= valid_q[2];
      valid_q[4] <= valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    operation_q[2]       <= operation;
    destination_q[2]     <= destination;
    root_operand_q       <= root_operand;
    root_power_q[2]      <= root_power;
    root_zero_q[2]       <= root_zero;
    word_a_q             <= operand_a;
    word_b_q             <= operand_b;
    given_exponent_q[2]  <= given_exponent;
    given_exponent_q[3]  <= given_exponent_q[2];
    // a field carried for SCALE and XN stands for field * 2^17; the
    // normaliser's exponent is formed here for every operation
    carried_real_q[2]      <= 26'(real_a);
    carried_imaginary_q[2] <= imaginary_a;
    carried_scaled_q[2]    <= 1'b1;
    carried_exponent_q[2]  <= 10'(exponent_a);
    case (operation)
      OP_MUL, OP_MULC: begin
        carried_exponent_q[2] <= 10'(exponent_a) + 10'(exponent_b);
      end
      OP_MAG: begin
        carried_exponent_q[2] <= 10'(exponent_a) + 10'(exponent_a);
      end
      OP_ADD, OP_SUB: begin
        carried_exponent_q[2] <= 10'(exponent_larger);
      end
      OP_SCALE: begin
        carried_exponent_q[2] <= 10'(exponent_a) + 10'($signed(immediate));
      end
      OP_TRST: begin
        carried_real_q[2]      <= tridiagonal_value;
        carried_imaginary_q[2] <= 19'sd0;
        carried_scaled_q[2]    <= 1'b0;
        carried_exponent_q[2]  <= 10'($signed(tridiagonal_exponent)) + 10'sd9;
      end
      default: begin
      end
    endcase
    operation_q[3]               <= operation_q[2];
    destination_q[3]             <= destination_q[2];
    carried_real_q[3]            <= carried_real_q[2];
    carried_imaginary_q[3]       <= carried_imaginary_q[2];
    carried_scaled_q[3]          <= carried_scaled_q[2];
    carried_exponent_q[3]        <= carried_exponent_q[2];
    operation_q[4]               <= operation_q[3];
    destination_q[4]             <= destination_q[3];
    for (int stage = 3; stage <= 5; stage++) begin
      root_power_q[stage] <= root_power_q[stage - 1];
      root_zero_q[stage]  <= root_zero_q[stage - 1];
    end
  end

  // ==========================================================================
  // Cycle 2: sum, compare
  // ==========================================================================
  logic signed [38:0] sum_real_q;
  logic signed [38:0] sum_imaginary_q;
  logic signed [38:0] compare_difference;

  assign compare_difference = 39'(aligned_real_a_q) - 39'(aligned_real_b_q);

  always_ff @(posedge clk) begin
    if (operation_q[2] == OP_SUB) begin
      sum_real_q      <= 39'(aligned_real_a_q) - 39'(aligned_real_b_q);
      sum_imaginary_q <= 39'(aligned_imaginary_a_q) - 39'(aligned_imaginary_b_q);
    end else begin
      sum_real_q      <= 39'(aligned_real_a_q) + 39'(aligned_real_b_q);
      sum_imaginary_q <= 39'(aligned_imaginary_a_q) + 39'(aligned_imaginary_b_q);
    end
  end

  logic        maximum_valid;
  logic [45:0] maximum_word;

  assign maximum_valid = valid_q[2] && (operation_q[2] == OP_MAX);
  assign maximum_word  = (compare_difference < 39'sd0) ? word_b_q : word_a_q;

  assign rsqrt_operand = root_operand_q;

  // ==========================================================================
  // Cycle 3: normaliser input
  // ==========================================================================
  logic               normalise_early;
  logic signed [47:0] early_real;
  logic signed [47:0] early_imaginary;
  logic signed [9:0]  early_exponent;

  assign normalise_early = valid_q[3] && (operation_q[3] == OP_MUL || operation_q[3] == OP_MULC
                           || operation_q[3] == OP_MAG || operation_q[3] == OP_ADD || operation_q[3] == OP_SUB
                           || operation_q[3] == OP_SCALE
                           || operation_q[3] == OP_TRST || operation_q[3] == OP_XN || operation_q[3] == OP_VA);

  always_comb begin
    case (operation_q[3])
      OP_MUL, OP_MULC: begin
        early_real      = 48'(product_real);
        early_imaginary = 48'(product_imaginary);
        early_exponent  = carried_exponent_q[3];
      end
      OP_MAG: begin
        early_real      = 48'(product_real);
        early_imaginary = 48'sd0;
        early_exponent  = carried_exponent_q[3];
      end
      OP_ADD, OP_SUB: begin
        early_real      = 48'(sum_real_q);
        early_imaginary = 48'(sum_imaginary_q);
        early_exponent  = carried_exponent_q[3];
      end
      default: begin
        early_real      = carried_scaled_q[3] ? 48'($signed({carried_real_q[3][18:0], 17'd0}))
                                              : 48'(carried_real_q[3]);
        early_imaginary = 48'($signed({carried_imaginary_q[3], 17'd0}));
        early_exponent  = carried_exponent_q[3];
      end
    endcase
  end

  // ==========================================================================
  // Cycles 5, 6: reciprocal square root result, square for the reciprocal
  // ==========================================================================
  // the core's root lies in [2^22, 2^23) for every operand, so its automatic
  // exponent is -power/2 and its mantissa the root rounded at 2^6
  logic [5:0]        operation_5_q;
  logic [4:0]        destination_5_q;
  logic              valid_5_q;
  logic [17:0]       root_mantissa;
  logic signed [7:0] root_exponent;
  logic              root_write;
  logic [45:0]       root_word;

  always_ff @(posedge clk) begin
    if (reset)
      valid_5_q <= 1'b0;
    else
      valid_5_q <= valid_q[4];
    operation_5_q   <= operation_q[4];
    destination_5_q <= destination_q[4];
  end

  assign root_mantissa = 18'(({1'b0, rsqrt_root} + 25'd31 + 25'(rsqrt_root[6])) >> 6);
  assign root_exponent = 8'(-(root_power_q[5] >>> 1));

  assign root_write = valid_5_q && (operation_5_q == OP_RSQRT);
  assign root_word  = root_zero_q[5] ? {8'h80, 38'd0} : {root_exponent, 19'd0, 1'b0, root_mantissa};

  // ==========================================================================
  // Cycles 5 .. 9: square of the root for the reciprocal
  // ==========================================================================
  assign root_square = valid_5_q && (operation_5_q == OP_RECIP);
  assign root_high   = rsqrt_root[23:6];
  assign root_low    = rsqrt_root[5:0];

  logic              square_valid_q [6:8];
  logic [4:0]        square_destination_q [6:8];
  logic signed [9:0] square_exponent_q [6:8];
  logic              square_zero_q [6:8];
  logic [11:0]       square_low_q [6:7];
  logic [45:0]       square_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 6; stage <= 8; stage++)
        square_valid_q[stage] <= 1'b0;
    end else begin
      square_valid_q[6] <= root_square;
      square_valid_q[7] <= square_valid_q[6];
      square_valid_q[8] <= square_valid_q[7];
    end
    square_destination_q[6] <= destination_5_q;
    square_exponent_q[6]    <= -10'sd12 - root_power_q[5];
    square_zero_q[6]        <= root_zero_q[5];
    square_low_q[6]         <= 12'(root_low * root_low);
    square_low_q[7]         <= square_low_q[6];
    for (int stage = 7; stage <= 8; stage++) begin
      square_destination_q[stage] <= square_destination_q[stage - 1];
      square_exponent_q[stage]    <= square_exponent_q[stage - 1];
      square_zero_q[stage]        <= square_zero_q[stage - 1];
    end
    square_q <= 46'((48'(product_real) << 12) + (48'(product_imaginary) << 7) + 48'(square_low_q[7]));
  end

  // The root lies in [2^22, 2^23), so its square has 45 or 46 bits and the
  // automatic exponent E = Eacc + 11 + s, with s its bit 45, never clamps
  // low. Unclamped, the field is the square rounded at 2^(28 + s), in
  // [2^16, 2^17]. Above 127 it clamps, and the field is rounded at
  // 2^(27 + s) when E would be 128 and saturates beyond.
  logic               square_top;
  logic signed [9:0]  square_exponent;
  logic [4:0]         square_shift;
  logic [18:0]        square_floor;
  logic               square_half;
  logic               square_sticky;
  logic [19:0]        square_rounded;
  logic               square_clamped;
  logic               square_saturated;
  logic [45:0]        reciprocal_word;

  assign square_top      = square_q[45];
  assign square_exponent = square_exponent_q[8] + 10'sd11 + 10'(square_top);
  assign square_clamped  = square_exponent > 10'sd127;
  assign square_shift    = 5'd28 + 5'(square_top) - 5'(square_exponent == 10'sd128);

  always_comb begin
    case (square_shift)
      5'd27: begin
        square_floor  = 19'(square_q[45:27]);
        square_half   = square_q[26];
        square_sticky = |square_q[25:0];
      end
      5'd28: begin
        square_floor  = 19'(square_q[45:28]);
        square_half   = square_q[27];
        square_sticky = |square_q[26:0];
      end
      default: begin
        square_floor  = 19'(square_q[45:29]);
        square_half   = square_q[28];
        square_sticky = |square_q[27:0];
      end
    endcase
  end

  assign square_rounded   = 20'(square_floor) + 20'(square_half && (square_sticky || square_floor[0]));
  assign square_saturated = square_clamped && (square_exponent > 10'sd128 || square_rounded[18]);

  always_comb begin
    if (square_zero_q[8])
      reciprocal_word = {8'h80, 38'd0};
    else if (square_saturated)
      reciprocal_word = {8'd127, 19'd0, 19'h3FFFF};
    else if (square_clamped)
      reciprocal_word = {8'd127, 19'd0, square_rounded[18:0]};
    else
      reciprocal_word = {square_exponent[7:0], 19'd0, square_rounded[18:0]};
  end

  // the word is written in cycle 9, as the normaliser's would be
  logic        reciprocal_valid_q;
  logic [4:0]  reciprocal_destination_q;
  logic [45:0] reciprocal_word_q;
  logic        reciprocal_saturated_q;

  always_ff @(posedge clk) begin
    if (reset)
      reciprocal_valid_q <= 1'b0;
    else
      reciprocal_valid_q <= square_valid_q[8];
    reciprocal_destination_q <= square_destination_q[8];
    reciprocal_word_q        <= reciprocal_word;
    reciprocal_saturated_q   <= square_saturated && !square_zero_q[8];
  end

  // ==========================================================================
  // Normaliser: cycle 3 of the pipe or of a VA read, result 2 later
  // ==========================================================================
  // The sequencer issues no instruction that normalises in cycle 3 in the
  // cycle of a VA return, and sva is one of them, so the two inputs never
  // meet.
  logic               normalise_valid;
  logic signed [47:0] normalise_real;
  logic signed [47:0] normalise_imaginary;
  logic signed [9:0]  normalise_exponent;

  assign normalise_valid     = normalise_early || vector_valid;
  assign normalise_real      = vector_valid ? vector_real : early_real;
  assign normalise_imaginary = vector_valid ? vector_imaginary : early_imaginary;
  assign normalise_exponent  = vector_valid ? 10'(vector_exponent) : early_exponent;

  logic        normalised_valid;
  logic [45:0] normalised_word;
  logic        normalised_saturated;
  logic        normalised_write_q [4:5];
  logic [4:0]  normalised_destination_q [4:5];

  riftia_normalizer u_normalizer (
    .clk                  (clk),
    .valid                (normalise_valid),
    .value_real           (normalise_real),
    .value_imaginary      (normalise_imaginary),
    .accumulator_exponent (normalise_exponent),
    .automatic_exponent   (vector_valid || operation_q[3] != OP_XN),
    .output_exponent      (given_exponent_q[3]),
    .valid_out            (normalised_valid),
    .word                 (normalised_word),
    .saturated            (normalised_saturated)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      normalised_write_q[4] <= 1'b0;
      normalised_write_q[5] <= 1'b0;
    end else begin
      normalised_write_q[4] <= normalise_early;
      normalised_write_q[5] <= normalised_write_q[4];
    end
    normalised_destination_q[4] <= destination_q[3];
    normalised_destination_q[5] <= normalised_destination_q[4];
  end

  assign vector_word      = normalised_word;
  assign vector_saturated = normalised_saturated;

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
    if (checking) begin
      assert (!(normalise_early && vector_valid && operation_q[3] != OP_VA))
        else $error("scalar pipe: a VA entry and a scalar operation in the normaliser");
      assert (!(normalise_early && operation_q[3] == OP_VA && !vector_valid))
        else $error("scalar pipe: sva without its VA entry");
      assert (!normalised_write_q[5] || normalised_valid)
        else $error("scalar pipe: write of an empty normaliser stage");
      assert (!(root_square && valid && (operation == OP_MUL || operation == OP_MULC || operation == OP_MAG)))
        else $error("scalar pipe: a product and the square of a root in the multiplier");
    end
  end

  // ==========================================================================
  // Write port: one result per cycle
  // ==========================================================================
  logic [4:0] writers;

  assign writers = {simple_valid, maximum_valid, root_write, reciprocal_valid_q, normalised_write_q[5]};

  always_comb begin
    write_valid = |writers;
    saturated   = 1'b0;
    if (simple_valid) begin
      write_index = destination;
      write_word  = simple_word;
      saturated   = simple_saturated;
    end else if (maximum_valid) begin
      write_index = destination_q[2];
      write_word  = maximum_word;
    end else if (root_write) begin
      write_index = destination_5_q;
      write_word  = root_word;
    end else if (reciprocal_valid_q) begin
      write_index = reciprocal_destination_q;
      write_word  = reciprocal_word_q;
      saturated   = reciprocal_saturated_q;
    end else begin
      write_index = normalised_destination_q[5];
      write_word  = normalised_word;
      saturated   = normalised_saturated;
    end
  end

  always @(posedge clk) begin
    if (checking)
      assert ($countones(writers) <= 1) else $error("scalar pipe: two results in one cycle");
  end

  assign exponent_write = exponent_write_1;
  assign exponent_index = destination;
  assign exponent_value = exponent_result_1;

endmodule
