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
  input  logic [45:0]        vector_word,
  input  logic               vector_saturated,
  input  logic signed [25:0] tridiagonal_value,
  input  logic [7:0]         tridiagonal_exponent,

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

  // multiplier operands: MAG is a * conj(a)
  logic signed [18:0] multiply_b_real;
  logic signed [18:0] multiply_b_imaginary;
  logic               multiply_conjugate;
  logic               square;

  assign square               = (operation == OP_MAG);
  assign multiply_b_real      = square ? real_a : real_b;
  assign multiply_b_imaginary = square ? imaginary_a : imaginary_b;
  assign multiply_conjugate   = square || (operation == OP_MULC);

  logic signed [38:0] product_real;
  logic signed [38:0] product_imaginary;

  riftia_cmul u_cmul (
    .clk               (clk),
    .a_real            (real_a),
    .a_imaginary       (imaginary_a),
    .b_real            (multiply_b_real),
    .b_imaginary       (multiply_b_imaginary),
    .conjugate_a       (1'b0),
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
  logic signed [7:0]  exponent_a_q [2:3];
  logic signed [7:0]  exponent_b_q [2:3];
  logic signed [7:0]  exponent_larger_q [2:3];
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
    exponent_a_q[2]      <= exponent_a;
    exponent_b_q[2]      <= exponent_b;
    exponent_larger_q[2] <= exponent_larger;
    root_operand_q       <= root_operand;
    root_power_q[2]      <= root_power;
    root_zero_q[2]       <= root_zero;
    word_a_q             <= operand_a;
    word_b_q             <= operand_b;
    given_exponent_q[2]  <= given_exponent;
    given_exponent_q[3]  <= given_exponent_q[2];
    // a field carried for SCALE and XN stands for field * 2^17
    case (operation)
      OP_SCALE: begin
        carried_real_q[2]      <= 26'(real_a);
        carried_imaginary_q[2] <= imaginary_a;
        carried_scaled_q[2]    <= 1'b1;
        carried_exponent_q[2]  <= 10'(exponent_a) + 10'($signed(immediate));
      end
      OP_TRST: begin
        carried_real_q[2]      <= tridiagonal_value;
        carried_imaginary_q[2] <= 19'sd0;
        carried_scaled_q[2]    <= 1'b0;
        carried_exponent_q[2]  <= 10'($signed(tridiagonal_exponent)) + 10'sd9;
      end
      default: begin
        carried_real_q[2]      <= 26'(real_a);
        carried_imaginary_q[2] <= imaginary_a;
        carried_scaled_q[2]    <= 1'b1;
        carried_exponent_q[2]  <= 10'(exponent_a);
      end
    endcase
    operation_q[3]               <= operation_q[2];
    destination_q[3]             <= destination_q[2];
    exponent_a_q[3]              <= exponent_a_q[2];
    exponent_b_q[3]              <= exponent_b_q[2];
    exponent_larger_q[3]         <= exponent_larger_q[2];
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
                           || operation_q[3] == OP_TRST || operation_q[3] == OP_XN);

  always_comb begin
    case (operation_q[3])
      OP_MUL, OP_MULC: begin
        early_real      = 48'(product_real);
        early_imaginary = 48'(product_imaginary);
        early_exponent  = 10'(exponent_a_q[3]) + 10'(exponent_b_q[3]);
      end
      OP_MAG: begin
        early_real      = 48'(product_real);
        early_imaginary = 48'sd0;
        early_exponent  = 10'(exponent_a_q[3]) + 10'(exponent_a_q[3]);
      end
      OP_ADD, OP_SUB: begin
        early_real      = 48'(sum_real_q);
        early_imaginary = 48'(sum_imaginary_q);
        early_exponent  = 10'(exponent_larger_q[3]);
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

  // sva: the VA return's normaliser forms the word beside the pipe, and it
  // arrives in cycle 5
  logic vector_write;

  assign vector_write = valid_5_q && (operation_5_q == OP_VA);

  logic [47:0]       square_low_q;
  logic [47:0]       square_high_q;
  logic              square_valid_q [6:7];
  logic [4:0]        square_destination_q [6:7];
  logic signed [9:0] square_exponent_q [6:7];
  logic              square_zero_q [6:7];
  logic [47:0]       square_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid_q[6] <= 1'b0;
      square_valid_q[7] <= 1'b0;
    end else begin
      square_valid_q[6] <= valid_5_q && (operation_5_q == OP_RECIP);
      square_valid_q[7] <= square_valid_q[6];
    end
    square_low_q            <= 48'(rsqrt_root * rsqrt_root[11:0]);
    square_high_q           <= 48'(rsqrt_root * rsqrt_root[23:12]);
    square_destination_q[6] <= destination_5_q;
    square_exponent_q[6]    <= -10'sd12 - root_power_q[5];
    square_zero_q[6]        <= root_zero_q[5];
    square_q                <= square_low_q + (square_high_q << 12);
    square_destination_q[7] <= square_destination_q[6];
    square_exponent_q[7]    <= square_exponent_q[6];
    square_zero_q[7]        <= square_zero_q[6];
  end

  // ==========================================================================
  // Normaliser: input in cycle 3 (early) or 7 (reciprocal), result 2 later
  // ==========================================================================
  logic               late;
  logic               normalise_valid;
  logic signed [47:0] normalise_real;
  logic signed [47:0] normalise_imaginary;
  logic signed [9:0]  normalise_exponent;
  logic [4:0]         normalise_destination;

  assign late                  = square_valid_q[7];
  assign normalise_valid       = normalise_early || late;
  assign normalise_real        = late ? (square_zero_q[7] ? 48'sd0 : $signed(square_q)) : early_real;
  assign normalise_imaginary   = late ? 48'sd0 : early_imaginary;
  assign normalise_exponent    = late ? square_exponent_q[7] : early_exponent;
  assign normalise_destination = late ? square_destination_q[7] : destination_q[3];

  logic        normalised_valid;
  logic [45:0] normalised_word;
  logic        normalised_saturated;
  logic [4:0]  normalised_destination_q [4:5];

  riftia_normalizer u_normalizer (
    .clk                  (clk),
    .valid                (normalise_valid),
    .value_real           (normalise_real),
    .value_imaginary      (normalise_imaginary),
    .accumulator_exponent (normalise_exponent),
    .automatic_exponent   (late || operation_q[3] != OP_XN),
    .output_exponent      (given_exponent_q[3]),
    .valid_out            (normalised_valid),
    .word                 (normalised_word),
    .saturated            (normalised_saturated)
  );

  always_ff @(posedge clk) begin
    normalised_destination_q[4] <= normalise_destination;
    normalised_destination_q[5] <= normalised_destination_q[4];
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
    if (checking)
      assert (!(normalise_early && late)) else $error("scalar pipe: two normalisations in one cycle");
  end

  // ==========================================================================
  // Write port: one result per cycle
  // ==========================================================================
  logic [4:0] writers;

  assign writers = {simple_valid, maximum_valid, root_write, vector_write, normalised_valid};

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
    end else if (vector_write) begin
      write_index = destination_5_q;
      write_word  = vector_word;
      saturated   = vector_saturated;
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
