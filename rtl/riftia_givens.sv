// ----------------------------------------------------------------------------
// riftia_givens.sv : tridiagonal registers, implicit QR and source selection
// ----------------------------------------------------------------------------

module riftia_givens (
  input  logic               clk,
  input  logic               reset,

  // command in its issue cycle
  input  logic               command_valid,
  input  logic [5:0]         command_op,
  input  logic [5:0]         command_a,
  input  logic [5:0]         command_b,

  // scalar register reads while loading
  output logic               read_active,
  output logic [5:0]         read_index,
  input  logic [45:0]        read_word,

  // diagonal read for the store
  input  logic [3:0]         store_index,
  output logic signed [25:0] store_value,
  output logic [7:0]         common_exponent,

  // shared reciprocal square root core
  output logic               rsqrt_active,
  output logic [23:0]        rsqrt_operand,
  input  logic [23:0]        rsqrt_root,

  // configuration of the detection
  input  logic [15:0]        threshold,
  input  logic [2:0]         source_limit,
  input  logic [5:0]         sweep_limit,

  // state seen by the sequencer
  output logic               busy,
  output logic [45:0]        givens_word,
  output logic [3:0]         givens_position,
  output logic [4:0]         rotation_count,
  output logic               qr_done,
  output logic               sweep_limit_hit,
  output logic [2:0]         source_count,
  output logic [3:0][3:0]    source_index,
  output logic               saturated
);

  localparam logic [5:0] OP_TRLD   = 6'h26;
  localparam logic [5:0] OP_QRINIT = 6'h28;
  localparam logic [5:0] OP_SWEEP  = 6'h29;
  localparam logic [5:0] OP_GIVENS = 6'h2A;
  localparam logic [5:0] OP_SRC    = 6'h2B;

  localparam int ORDER = 16;

  // ==========================================================================
  // Rounding helpers
  // ==========================================================================
  // value * 2^-shift rounded to nearest, ties to even: the floor is raised when
  // the half bit is set and either a lower bit or the floor's own bit is set
  function automatic logic signed [63:0] round_even(input logic signed [63:0] value, input logic [6:0] shift);
    logic signed [63:0] floor_value;
    logic [63:0]        below_half;
    logic               half_bit;
    logic               sticky;
    floor_value = value >>> shift;
    below_half  = (shift == 7'd0) ? 64'd0 : ((64'd1 << (shift - 7'd1)) - 64'd1);
    half_bit    = (shift != 7'd0) && value[6'(shift - 7'd1)];
    sticky      = |(value & below_half);
    round_even  = floor_value + 64'(half_bit && (sticky || floor_value[0]));
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic signed [25:0] diagonal_q [ORDER];
  logic signed [25:0] off_q [ORDER - 1];
  logic [7:0]         common_exponent_q;
  logic [3:0]         low_q;
  logic [3:0]         high_q;
  logic [3:0]         position_q;
  logic signed [38:0] chase_x_q;
  logic signed [38:0] chase_z_q;
  logic [5:0]         sweeps_q;

  assign store_value     = diagonal_q[store_index];
  assign common_exponent = common_exponent_q;

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SCAN,
    SHIFT,
    SELECT
  } mode_t;

  mode_t      mode_q;
  logic [6:0] cycle_q;
  logic [5:0] base_d_q;
  logic [5:0] base_e_q;

  logic       start_load;
  logic       start_sweep;
  logic       start_rotation;
  logic       start_select;

  assign start_load     = command_valid && command_op == OP_TRLD;
  assign start_sweep    = command_valid && command_op == OP_SWEEP;
  assign start_rotation = command_valid && command_op == OP_GIVENS;
  assign start_select   = command_valid && command_op == OP_SRC;

  // cycles of each mode after its issue cycle; the scan ends on its own
  localparam logic [6:0] LOAD_CYCLES   = 7'd64;
  localparam logic [6:0] SHIFT_CYCLES  = 7'd13;
  localparam logic [6:0] SELECT_CYCLES = 7'd73;

  logic scan_finish;
  logic scan_continue;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_q  <= IDLE;
      cycle_q <= '0;
    end else if (start_load) begin
      mode_q  <= LOAD;
      cycle_q <= 7'd1;
    end else if (start_sweep) begin
      mode_q  <= SCAN;
      cycle_q <= 7'd1;
    end else if (mode_q == SCAN) begin
      cycle_q <= 7'd1;
      if (scan_finish)
        mode_q <= scan_continue ? SHIFT : IDLE;
    end else if (start_select) begin
      mode_q  <= SELECT;
      cycle_q <= 7'd1;
    end else if (mode_q != IDLE) begin
      cycle_q <= cycle_q + 7'd1;
      if ((mode_q == LOAD && cycle_q == LOAD_CYCLES) || (mode_q == SHIFT && cycle_q == SHIFT_CYCLES)
          || (mode_q == SELECT && cycle_q == SELECT_CYCLES))
        mode_q <= IDLE;
    end
  end

  // rotation stage k is active in the k-th cycle after the issue; the next
  // rotation may issue in the cycle after the writes of stage 12
  logic       rotation_active [1:12];
  logic [3:0] rotation_position [1:12];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 12; stage++)
        rotation_active[stage] <= 1'b0;
    end else begin
      rotation_active[1] <= start_rotation;
      for (int stage = 2; stage <= 12; stage++)
        rotation_active[stage] <= rotation_active[stage - 1];
    end
    rotation_position[1] <= position_q;
    for (int stage = 2; stage <= 12; stage++)
      rotation_position[stage] <= rotation_position[stage - 1];
  end

  logic rotation_busy;

  always_comb begin
    rotation_busy = 1'b0;
    for (int stage = 1; stage <= 12; stage++)
      rotation_busy = rotation_busy || rotation_active[stage];
  end

  assign busy = (mode_q != IDLE) || rotation_busy;

  always @(posedge clk) begin
    if (!reset && command_valid && (command_op == OP_TRLD || command_op == OP_SWEEP || command_op == OP_SRC))
      assert (!busy) else $error("givens: command while busy");
    if (!reset && start_rotation)
      assert (!rotation_busy)
        else $error("givens: rotation issued inside the loop of the previous one");
  end

  // ==========================================================================
  // Load: largest exponent, then conversion of each word
  // ==========================================================================
  // cycles 1..31 read the exponents, 32..62 the words; conversion one cycle later
  logic [5:0]        load_step;
  logic              load_exponents;
  logic              load_words;
  logic signed [8:0] largest_q;

  assign load_exponents = (mode_q == LOAD) && cycle_q >= 7'd1 && cycle_q <= 7'd31;
  assign load_words     = (mode_q == LOAD) && cycle_q >= 7'd32 && cycle_q <= 7'd62;
  assign load_step      = load_exponents ? 6'(cycle_q - 7'd1) : 6'(cycle_q - 7'd32);
  assign read_active    = load_exponents || load_words;
  assign read_index     = (load_step < 6'd16) ? base_d_q + load_step : base_e_q + (load_step - 6'd16);

  always_ff @(posedge clk) begin
    if (start_load) begin
      base_d_q  <= command_a;
      base_e_q  <= command_b;
      largest_q <= -9'sd128;
    end else if (load_exponents && 9'($signed(read_word[45:38])) > largest_q) begin
      largest_q <= 9'($signed(read_word[45:38]));
    end
  end

  always_ff @(posedge clk) begin
    if (mode_q == LOAD && cycle_q == 7'd32) begin
      if (largest_q + 9'sd4 > 9'sd127)
        common_exponent_q <= 8'd127;
      else
        common_exponent_q <= 8'(largest_q + 9'sd4);
    end
  end

  logic               convert_valid_q;
  logic [5:0]         convert_step_q;
  logic [45:0]        convert_word_q;
  logic signed [9:0]  convert_shift;
  logic signed [63:0] converted;
  logic signed [25:0] converted_register;
  logic               converted_saturated;

  always_ff @(posedge clk) begin
    if (reset)
      convert_valid_q <= 1'b0;
    else
      convert_valid_q <= load_words;
    convert_step_q <= load_step;
    convert_word_q <= read_word;
  end

  // register = field0 * 2^(E - ET + 8), rounded, saturated to 26 bits
  assign convert_shift = 10'($signed(common_exponent_q)) - 10'($signed(convert_word_q[45:38])) - 10'sd8;

  always_comb begin
    if (convert_shift <= 10'sd0)
      converted = 64'($signed(convert_word_q[18:0])) <<< (-convert_shift);
    else if (convert_shift > 10'sd40)
      converted = 64'sd0;
    else
      converted = round_even(64'($signed(convert_word_q[18:0])), 7'(convert_shift));
  end

  always_comb begin
    converted_saturated = 1'b0;
    if (converted > 64'sd33554431) begin
      converted_register  = 26'sh1FFFFFF;
      converted_saturated = 1'b1;
    end else if (converted < -64'sd33554432) begin
      converted_register  = -26'sh2000000;
      converted_saturated = 1'b1;
    end else begin
      converted_register = 26'(converted);
    end
  end

  assign saturated = convert_valid_q && converted_saturated;

  // ==========================================================================
  // Front pipeline, shared by the shift and the rotation
  // ==========================================================================
  // front cycle f0 counts the sign bits of the chase registers, f1 shifts the
  // pair to 20 bits, f2 and f3 form the norm, f4..f6 the root core, f7 and f8
  // the first products, f9 their rounding
  logic front_start;
  logic front_active [1:9];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 9; stage++)
        front_active[stage] <= 1'b0;
    end else begin
      front_active[1] <= front_start;
      for (int stage = 2; stage <= 9; stage++)
        front_active[stage] <= front_active[stage - 1];
    end
  end

  always @(posedge clk) begin
    if (!reset && front_start)
      assert (!(front_active[1] || front_active[2] || front_active[3])) else $error("givens: front pipeline overlap");
  end

  // f0: leading sign bits of (x, z)
  logic [37:0] sign_change;
  logic [5:0]  front_shift;
  logic        front_zero;

  assign sign_change = (chase_x_q[37:0] ^ chase_x_q[38:1]) | (chase_z_q[37:0] ^ chase_z_q[38:1]);
  assign front_zero  = (chase_x_q == 39'sd0) && (chase_z_q == 39'sd0);

  always_comb begin
    front_shift = 6'd38;
    for (int index = 0; index < 38; index++) begin
      if (sign_change[index])
        front_shift = 6'(37 - index);
    end
  end

  logic signed [38:0] front_x_q;
  logic signed [38:0] front_z_q;
  logic [5:0]         front_shift_q;
  logic               front_zero_q;

  always_ff @(posedge clk) begin
    if (front_start) begin
      front_x_q     <= chase_x_q;
      front_z_q     <= chase_z_q;
      front_shift_q <= front_shift;
      front_zero_q  <= front_zero;
    end
  end

  // f1: top 20 bits; both zero give (1/2, 0) with a shift of 39, the identity
  // rotation and a zero root
  logic signed [38:0] shifted_x;
  logic signed [38:0] shifted_z;
  logic signed [19:0] hat_x_q [2:7];
  logic signed [19:0] hat_z_q [2:7];
  logic [5:0]         pair_shift_q [2:9];

  assign shifted_x = front_x_q <<< front_shift_q;
  assign shifted_z = front_z_q <<< front_shift_q;

  always_ff @(posedge clk) begin
    if (front_zero_q) begin
      hat_x_q[2]      <= 20'sh40000;
      hat_z_q[2]      <= 20'sd0;
      pair_shift_q[2] <= 6'd39;
    end else begin
      hat_x_q[2]      <= shifted_x[38:19];
      hat_z_q[2]      <= shifted_z[38:19];
      pair_shift_q[2] <= front_shift_q;
    end
    for (int stage = 3; stage <= 7; stage++) begin
      hat_x_q[stage] <= hat_x_q[stage - 1];
      hat_z_q[stage] <= hat_z_q[stage - 1];
    end
    for (int stage = 3; stage <= 9; stage++)
      pair_shift_q[stage] <= pair_shift_q[stage - 1];
  end

  // f2, f3: squared norm, U2.38, on the dot-product unit below
  logic signed [46:0] dot_result_q;
  logic [40:0]        norm;
  logic [40:0]        norm_q [5:7];

  assign norm = 41'(dot_result_q);

  always_ff @(posedge clk) begin
    norm_q[5] <= norm;
    norm_q[6] <= norm_q[5];
    norm_q[7] <= norm_q[6];
  end

  // f4..f6: root core on n, or on 4n with the root doubled when n < 1
  logic norm_small;
  logic double_q [5:7];

  assign norm_small    = !norm[40] && !norm[39] && !norm[38];
  assign rsqrt_operand = norm_small ? norm[37:14] : norm[39:16];
  assign rsqrt_active  = front_active[4];

  always_ff @(posedge clk) begin
    double_q[5] <= norm_small;
    double_q[6] <= double_q[5];
    double_q[7] <= double_q[6];
  end

  logic [24:0] y_hat;

  assign y_hat = double_q[7] ? {rsqrt_root, 1'b0} : {1'b0, rsqrt_root};

  // ==========================================================================
  // Shared multipliers: f7, f8 take c, s, y^2 and the root product; r10, r11
  // of a rotation take the update products
  // ==========================================================================
  logic               update_stage;
  logic signed [27:0] multiply_a [4];
  logic signed [27:0] multiply_b [4];
  logic signed [41:0] product_low_q [4];
  logic signed [41:0] product_high_q [4];
  logic signed [55:0] product_q [4];

  logic signed [24:0] cosine_q;
  logic signed [24:0] sine_q;
  logic [25:0]        square_q;
  logic signed [27:0] diagonal_term_q;
  logic signed [27:0] off_term_q;
  logic signed [25:0] rotation_next;

  assign update_stage = rotation_active[10];

  always_comb begin
    if (update_stage) begin
      multiply_a[0] = 28'($signed({1'b0, square_q}));
      multiply_b[0] = diagonal_term_q;
      multiply_a[1] = 28'($signed({1'b0, square_q}));
      multiply_b[1] = off_term_q;
      multiply_a[2] = 28'(sine_q);
      multiply_b[2] = 28'(rotation_next);
      multiply_a[3] = 28'(cosine_q);
      multiply_b[3] = 28'(rotation_next);
    end else begin
      multiply_a[0] = 28'(hat_x_q[7]);
      multiply_b[0] = 28'($signed({1'b0, y_hat}));
      multiply_a[1] = 28'(hat_z_q[7]);
      multiply_b[1] = 28'($signed({1'b0, y_hat}));
      multiply_a[2] = 28'($signed({1'b0, y_hat}));
      multiply_b[2] = 28'($signed({1'b0, y_hat}));
      multiply_a[3] = 28'($signed({1'b0, norm_q[7][39:16]}));
      multiply_b[3] = 28'($signed({1'b0, y_hat}));
    end
  end

  // each product is split on its second operand over the two stages
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      product_low_q[unit]  <= 42'(multiply_a[unit] * $signed({1'b0, multiply_b[unit][13:0]}));
      product_high_q[unit] <= 42'(multiply_a[unit] * $signed(multiply_b[unit][27:14]));
    end
    for (int unit = 0; unit < 4; unit++)
      product_q[unit] <= 56'(product_low_q[unit]) + (56'(product_high_q[unit]) <<< 14);
  end

  // f9: coefficients, their lane word, the square, the root shifted back
  logic signed [24:0] cosine;
  logic signed [24:0] sine;
  logic [18:0]        lane_cosine;
  logic [18:0]        lane_sine;
  logic signed [26:0] root_q;

  assign cosine      = 25'(round_even(64'(product_q[0]), 7'd20));
  assign sine        = 25'(round_even(64'(product_q[1]), 7'd20));
  assign lane_cosine = 19'(round_even(64'(cosine), 7'd5));
  assign lane_sine   = 19'(round_even(64'(sine), 7'd5));

  always_ff @(posedge clk) begin
    if (front_active[9]) begin
      root_q <= 27'(round_even(64'(product_q[3]), 7'd19 + 7'(pair_shift_q[9])));
    end
    if (rotation_active[9]) begin
      cosine_q        <= cosine;
      sine_q          <= sine;
      square_q        <= 26'(round_even(64'(product_q[2]), 7'd23));
      givens_word     <= {8'd0, lane_sine, lane_cosine};
      givens_position <= rotation_position[9];
    end
  end

  // ==========================================================================
  // Sweep: block scan, Wilkinson shift, chase start
  // ==========================================================================
  // The scan tests e[i-1] for i = high, high-1, .. 1, one entry a cycle, with
  // its result two cycles later; tests issued past the end of the scan are
  // dropped. Then the shift: h1 moves its pair into the chase registers,
  // h2..h11 run the front pipeline f0..f9, h12 forms the shift value and h13
  // the chase start.
  logic               scan_issue_q;
  logic [3:0]         scan_index_q;
  logic               test_valid_q [1:2];
  logic [3:0]         test_index_q [1:2];
  logic signed [25:0] test_off_q;
  logic signed [25:0] test_upper_q;
  logic signed [25:0] test_lower_q;
  logic [25:0]        test_magnitude_q;
  logic [26:0]        test_sum_q;
  logic               test_zero_q;
  logic               scan_low_phase_q;
  logic               test_negligible;
  logic               test_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_issue_q    <= 1'b0;
      test_valid_q[1] <= 1'b0;
      test_valid_q[2] <= 1'b0;
    end else begin
      if (start_sweep) begin
        scan_issue_q <= (high_q != 4'd0);
        scan_index_q <= high_q;
      end else if (scan_issue_q) begin
        scan_issue_q <= (scan_index_q != 4'd1) && !scan_finish;
        scan_index_q <= scan_index_q - 4'd1;
      end
      test_valid_q[1] <= scan_issue_q && !scan_finish;
      test_valid_q[2] <= test_valid_q[1] && !scan_finish;
    end
  end

  always_ff @(posedge clk) begin
    test_index_q[1]  <= scan_index_q;
    test_off_q       <= off_q[(scan_index_q == 4'd0) ? 4'd0 : scan_index_q - 4'd1];
    test_upper_q     <= diagonal_q[(scan_index_q == 4'd0) ? 4'd0 : scan_index_q - 4'd1];
    test_lower_q     <= diagonal_q[scan_index_q];
    test_index_q[2]  <= test_index_q[1];
    test_magnitude_q <= test_off_q[25] ? 26'(-test_off_q) : 26'(test_off_q);
    test_sum_q       <= 27'(test_upper_q[25] ? 26'(-test_upper_q) : 26'(test_upper_q))
                        + 27'(test_lower_q[25] ? 26'(-test_lower_q) : 26'(test_lower_q));
    test_zero_q      <= (test_off_q == 26'sd0);
  end

  // negligible: |e| <= 4 or |e| <= (|d_k| + |d_k+1|) >> 17; zero counts too
  assign test_negligible = test_zero_q || (test_magnitude_q <= 26'd4) || (27'(test_magnitude_q) <= (test_sum_q >> 17));
  assign test_result     = (mode_q == SCAN) && test_valid_q[2];

  // the high phase ends on the first entry that is kept, the low phase on the
  // first negligible one, and either at the top of the matrix
  logic [3:0] block_high_q;
  logic [3:0] block_low;
  logic [3:0] block_high;
  logic       block_found;

  always_comb begin
    scan_finish = 1'b0;
    block_found = 1'b1;
    block_high  = block_high_q;
    block_low   = 4'd0;
    if (mode_q == SCAN && high_q == 4'd0 && cycle_q == 7'd1 && !test_valid_q[1] && !test_valid_q[2]
        && !scan_low_phase_q) begin
      scan_finish = 1'b1;
      block_found = 1'b0;
    end else if (test_result && !scan_low_phase_q) begin
      if (!test_negligible) begin
        block_high = test_index_q[2];
        if (test_index_q[2] == 4'd1)
          scan_finish = 1'b1;
      end else if (test_index_q[2] == 4'd1) begin
        scan_finish = 1'b1;
        block_found = 1'b0;
      end
    end else if (test_result && scan_low_phase_q) begin
      if (test_negligible) begin
        block_low   = test_index_q[2];
        scan_finish = 1'b1;
      end else if (test_index_q[2] == 4'd1) begin
        scan_finish = 1'b1;
      end
    end
  end

  assign scan_continue = block_found && (sweeps_q != sweep_limit);

  always_ff @(posedge clk) begin
    if (start_sweep) begin
      scan_low_phase_q <= 1'b0;
    end else if (test_result && !scan_low_phase_q && !test_negligible) begin
      scan_low_phase_q <= 1'b1;
      block_high_q     <= test_index_q[2];
    end
  end

  logic sweep_operands;
  logic sweep_continue_q;

  assign sweep_operands = (mode_q == SHIFT) && cycle_q == 7'd1;

  logic signed [26:0] shift_sum_q;
  logic               shift_negative_q;
  logic signed [26:0] shift_value_q;

  always_ff @(posedge clk) begin
    if (scan_finish)
      sweep_continue_q <= scan_continue;
    if (sweep_operands) begin
      shift_sum_q      <= 27'(diagonal_q[high_q - 4'd1]) + 27'(diagonal_q[high_q]);
      shift_negative_q <= diagonal_q[high_q - 4'd1] < diagonal_q[high_q];
    end
    if ((mode_q == SHIFT) && cycle_q == 7'd12) begin
      if (shift_negative_q)
        shift_value_q <= 27'(round_even(64'(shift_sum_q) + 64'(root_q), 7'd1));
      else
        shift_value_q <= 27'(round_even(64'(shift_sum_q) - 64'(root_q), 7'd1));
    end
  end

  // ==========================================================================
  // Rotation: p, q, A1 and E1 on the dot-product unit; r10, r11 the update
  // products on the shared multipliers; r12 writes the registers
  // ==========================================================================
  logic signed [25:0] rotation_a;
  logic signed [25:0] rotation_b;
  logic signed [25:0] rotation_c;

  // operands are read a cycle ahead of their products (a, b in r2, c in r3),
  // so that no register-file multiplexer precedes a multiplier
  always_ff @(posedge clk) begin
    rotation_a <= diagonal_q[rotation_position[2]];
    rotation_b <= off_q[rotation_position[2]];
    rotation_c <= diagonal_q[rotation_position[3] + 4'd1];
  end
  assign rotation_next = (rotation_position[10] + 4'd1 < high_q) ? off_q[rotation_position[10] + 4'd1] : 26'sd0;

  // one dot-product unit, two stages, takes in turn the norm (f2), p (r3),
  // q (r4), A1 (r6) and E1 (r7); each result is valid two cycles later
  localparam logic [2:0] DOT_NONE = 3'd0;
  localparam logic [2:0] DOT_NORM = 3'd1;
  localparam logic [2:0] DOT_P    = 3'd2;
  localparam logic [2:0] DOT_Q    = 3'd3;
  localparam logic [2:0] DOT_A1   = 3'd4;
  localparam logic [2:0] DOT_E1   = 3'd5;

  logic [2:0]         dot_use;
  logic signed [19:0] dot_left_first;
  logic signed [26:0] dot_right_first;
  logic signed [19:0] dot_left_second;
  logic signed [26:0] dot_right_second;
  logic signed [26:0] p_q;
  logic signed [26:0] q_q;

  always_comb begin
    dot_use          = DOT_NONE;
    dot_left_first   = hat_x_q[2];
    dot_left_second  = hat_z_q[2];
    dot_right_first  = 27'(hat_x_q[2]);
    dot_right_second = 27'(hat_z_q[2]);
    if (front_active[2]) begin
      dot_use = DOT_NORM;
    end else if (rotation_active[3]) begin
      dot_use          = DOT_P;
      dot_left_first   = hat_x_q[3];
      dot_left_second  = hat_z_q[3];
      dot_right_first  = 27'(rotation_a);
      dot_right_second = 27'(rotation_b);
    end else if (rotation_active[4]) begin
      dot_use          = DOT_Q;
      dot_left_first   = hat_x_q[4];
      dot_left_second  = hat_z_q[4];
      dot_right_first  = 27'(rotation_b);
      dot_right_second = 27'(rotation_c);
    end else if (rotation_active[6]) begin
      dot_use          = DOT_A1;
      dot_left_first   = hat_x_q[6];
      dot_left_second  = hat_z_q[6];
      dot_right_first  = p_q;
      dot_right_second = 27'(dot_result_q);
    end else if (rotation_active[7]) begin
      dot_use          = DOT_E1;
      dot_left_first   = hat_x_q[7];
      dot_left_second  = hat_z_q[7];
      dot_right_first  = q_q;
      dot_right_second = p_q;
    end
  end

  logic signed [46:0] dot_first_q;
  logic signed [46:0] dot_second_q;
  logic [2:0]         dot_use_q;
  logic signed [47:0] dot_sum;

  always_ff @(posedge clk) begin
    dot_first_q  <= 47'(dot_left_first * dot_right_first);
    dot_second_q <= 47'(dot_left_second * dot_right_second);
    dot_use_q    <= dot_use;
  end

  assign dot_sum = (dot_use_q == DOT_E1) ? (48'(dot_first_q) - 48'(dot_second_q))
                                          : (48'(dot_first_q) + 48'(dot_second_q));

  always_ff @(posedge clk) begin
    if (dot_use_q == DOT_NORM)
      dot_result_q <= 47'(dot_sum);
    else
      dot_result_q <= 47'(round_even(64'(dot_sum), 7'd19));
  end

  // results: p in r5, q in r6, A1 in r8, E1 in r9
  always_ff @(posedge clk) begin
    if (rotation_active[5])
      p_q <= 27'(dot_result_q);
    if (rotation_active[6])
      q_q <= 27'(dot_result_q);
    if (rotation_active[8])
      diagonal_term_q <= 28'(dot_result_q);
    if (rotation_active[9])
      off_term_q <= 28'(dot_result_q);
  end

  // r12: register writes; d[k] and d[k+1] still hold the values the rotation
  // read, so d[k+1] is formed from them here
  logic               write_stage;
  logic [3:0]         write_position;
  logic signed [25:0] new_diagonal;
  logic signed [25:0] new_off;
  logic signed [25:0] new_next;
  logic signed [38:0] next_x;
  logic signed [38:0] next_z;
  logic               write_next;
  logic               write_root;

  assign write_stage    = rotation_active[12];
  assign write_position = rotation_position[12];
  assign write_next     = write_position + 4'd1 < high_q;
  assign write_root     = write_position > low_q;
  assign new_diagonal   = 26'(round_even(64'(product_q[0]), 7'd23));
  assign new_off        = 26'(round_even(64'(product_q[1]), 7'd23));
  assign next_x         = 39'(round_even(64'(product_q[1]), 7'd11));
  assign next_z         = write_next ? 39'(round_even(64'(product_q[2]), 7'd10)) : 39'sd0;
  assign new_next       = 26'(round_even(64'(product_q[3]), 7'd22));

  // ==========================================================================
  // Source selection: four passes of sixteen compares, then the threshold test
  // ==========================================================================
  // cycles 1 + 18 k .. 16 + 18 k scan pass k; 17 + 18 k forms the threshold
  // product; 18 + 18 k accepts or stops
  logic [6:0]         select_cycle;
  logic [1:0]         select_pass;
  logic [4:0]         select_offset;
  logic [3:0]         scan_index;
  logic signed [25:0] best_q;
  logic [3:0]         best_index_q;
  logic               best_found_q;
  logic [15:0]        chosen_q;
  logic               stopped_q;
  logic signed [41:0] threshold_product_q;
  logic [2:0]         limit;

  assign select_cycle  = cycle_q - 7'd1;
  assign select_pass   = 2'(select_cycle / 7'd18);
  assign select_offset = 5'(select_cycle % 7'd18);
  assign scan_index    = select_offset[3:0];
  assign limit         = (source_limit > 3'd4) ? 3'd4 : source_limit;

  // ==========================================================================
  // Register updates
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      high_q          <= 4'd15;
      low_q           <= 4'd0;
      position_q      <= 4'd0;
      sweeps_q        <= 6'd0;
      qr_done         <= 1'b0;
      sweep_limit_hit <= 1'b0;
      rotation_count  <= 5'd0;
      source_count    <= 3'd0;
    end else begin
      // load
      if (start_load || (command_valid && command_op == OP_QRINIT)) begin
        high_q          <= 4'd15;
        sweeps_q        <= 6'd0;
        qr_done         <= 1'b0;
        sweep_limit_hit <= 1'b0;
      end
      if (convert_valid_q) begin
        if (convert_step_q < 6'd16)
          diagonal_q[convert_step_q[3:0]] <= converted_register;
        else
          off_q[4'(convert_step_q - 6'd16)] <= converted_register;
      end

      // sweep: the scan clears every entry it passes in the high phase and
      // the entry that ends the low phase
      if (test_result && !scan_low_phase_q && test_negligible)
        off_q[test_index_q[2] - 4'd1] <= 26'sd0;
      if (test_result && scan_low_phase_q && test_negligible)
        off_q[test_index_q[2] - 4'd1] <= 26'sd0;
      if (scan_finish) begin
        if (!block_found) begin
          high_q         <= 4'd0;
          low_q          <= 4'd0;
          position_q     <= 4'd0;
          rotation_count <= 5'd0;
          qr_done        <= 1'b1;
        end else if (sweeps_q == sweep_limit) begin
          high_q          <= block_high;
          low_q           <= block_low;
          rotation_count  <= 5'd0;
          qr_done         <= 1'b1;
          sweep_limit_hit <= 1'b1;
        end else begin
          high_q         <= block_high;
          low_q          <= block_low;
          position_q     <= block_low;
          rotation_count <= 5'(block_high - block_low);
          sweeps_q       <= sweeps_q + 6'd1;
        end
      end

      // sweep: the shift's pair, then the chase start
      if (sweep_operands) begin
        chase_x_q <= (39'(diagonal_q[high_q - 4'd1]) - 39'(diagonal_q[high_q])) <<< 12;
        chase_z_q <= 39'(off_q[high_q - 4'd1]) <<< 13;
      end
      if (mode_q == SHIFT && cycle_q == 7'd13) begin
        chase_x_q <= (39'(diagonal_q[low_q]) - 39'(shift_value_q)) <<< 12;
        chase_z_q <= 39'(off_q[low_q]) <<< 12;
      end

      // rotation writes
      if (write_stage) begin
        diagonal_q[write_position]        <= new_diagonal;
        diagonal_q[write_position + 4'd1] <= 26'(27'(diagonal_q[write_position]) + 27'(diagonal_q[write_position + 4'd1])
                                                 - 27'(new_diagonal));
        off_q[write_position]             <= new_off;
        if (write_next)
          off_q[write_position + 4'd1] <= new_next;
        if (write_root)
          off_q[write_position - 4'd1] <= 26'(root_q);
        chase_x_q  <= next_x;
        chase_z_q  <= next_z;
        position_q <= write_position + 4'd1;
      end

      // selection
      if (start_select) begin
        source_count <= 3'd0;
      end else if (mode_q == SELECT && select_offset == 5'd17 && !stopped_q) begin
        if (3'(select_pass) < limit && best_found_q && best_q > 26'sd0
            && $signed({best_q, 16'd0}) >= threshold_product_q) begin
          source_index[select_pass] <= best_index_q;
          source_count              <= 3'(select_pass) + 3'd1;
        end
      end
    end
  end

  // selection scan
  always_ff @(posedge clk) begin
    if (start_select) begin
      chosen_q  <= '0;
      stopped_q <= 1'b0;
    end else if (mode_q == SELECT) begin
      if (select_offset == 5'd0) begin
        best_found_q <= !chosen_q[0];
        best_q       <= diagonal_q[0];
        best_index_q <= 4'd0;
      end else if (select_offset < 5'd16) begin
        if (!chosen_q[scan_index] && (!best_found_q || diagonal_q[scan_index] > best_q)) begin
          best_found_q <= 1'b1;
          best_q       <= diagonal_q[scan_index];
          best_index_q <= scan_index;
        end
      end else if (select_offset == 5'd16) begin
        if (select_pass == 2'd0)
          threshold_product_q <= 42'(best_q * $signed({1'b0, threshold}));
      end else begin
        if (!stopped_q && 3'(select_pass) < limit && best_found_q && best_q > 26'sd0
            && $signed({best_q, 16'd0}) >= threshold_product_q)
          chosen_q[best_index_q] <= 1'b1;
        else
          stopped_q <= 1'b1;
      end
    end
  end

  assign front_start = start_rotation || ((mode_q == SHIFT) && cycle_q == 7'd2);

endmodule
