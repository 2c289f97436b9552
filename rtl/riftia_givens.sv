// ----------------------------------------------------------------------------
// riftia_givens.sv : tridiagonal registers, implicit QR and source selection
// ----------------------------------------------------------------------------

module riftia_givens (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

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

  localparam int ORDER  = 16;
  localparam int STAGES = 17;

  // ==========================================================================
  // Rounding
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
  // Registers and their ports
  // ==========================================================================
  // three read ports (A and C on the diagonal, B on the off-diagonal) and one
  // write port on each array
  logic signed [25:0] diagonal_q [ORDER];
  logic signed [25:0] off_q [ORDER - 1];
  logic [7:0]         common_exponent_q;
  logic [3:0]         low_q;
  logic [3:0]         high_q;
  logic [3:0]         position_q;
  logic signed [38:0] chase_x_q;
  logic signed [38:0] chase_z_q;
  logic [5:0]         sweeps_q;

  logic [3:0]         port_a_index;
  logic [3:0]         port_b_index;
  logic [3:0]         port_c_index;
  logic signed [25:0] port_a;
  logic signed [25:0] port_b;
  logic signed [25:0] port_c;

  assign port_a          = diagonal_q[port_a_index];
  assign port_b          = off_q[(port_b_index == 4'd15) ? 4'd14 : port_b_index];
  assign port_c          = diagonal_q[port_c_index];
  assign store_value     = port_c;
  assign common_exponent = common_exponent_q;

  logic               diagonal_write;
  logic [3:0]         diagonal_write_index;
  logic signed [25:0] diagonal_write_value;
  logic               off_write;
  logic [3:0]         off_write_index;
  logic signed [25:0] off_write_value;

  // one gated clock a register in place of a load multiplexer on each bit
  for (genvar index = 0; index < ORDER; index++) begin : g_diagonal
    logic               word_clk;
    logic signed [25:0] word_q;

    riftia_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (diagonal_write && (diagonal_write_index == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= diagonal_write_value;
    end

    assign diagonal_q[index] = word_q;
  end

  for (genvar index = 0; index < ORDER - 1; index++) begin : g_off
    logic               word_clk;
    logic signed [25:0] word_q;

    riftia_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (off_write && (off_write_index == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= off_write_value;
    end

    assign off_q[index] = word_q;
  end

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
  logic       start_load;
  logic       start_sweep;
  logic       start_rotation;
  logic       start_select;
  logic       scan_finish;
  logic       scan_continue;

  assign start_load     = command_valid && command_op == OP_TRLD;
  assign start_sweep    = command_valid && command_op == OP_SWEEP;
  assign start_rotation = command_valid && command_op == OP_GIVENS;
  assign start_select   = command_valid && command_op == OP_SRC;

  // cycles of each mode after its issue cycle; the scan ends on its own
  localparam logic [6:0] LOAD_CYCLES   = 7'd64;
  localparam logic [6:0] SHIFT_CYCLES  = 7'd13;
  localparam logic [6:0] SELECT_CYCLES = 7'd73;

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
    end else if (start_select) begin
      mode_q  <= SELECT;
      cycle_q <= 7'd1;
    end else if (mode_q == SCAN) begin
      cycle_q <= 7'd1;
      if (scan_finish)
        mode_q <= scan_continue ? SHIFT : IDLE;
    end else if (mode_q != IDLE) begin
      cycle_q <= cycle_q + 7'd1;
      if ((mode_q == LOAD && cycle_q == LOAD_CYCLES) || (mode_q == SHIFT && cycle_q == SHIFT_CYCLES)
          || (mode_q == SELECT && cycle_q == SELECT_CYCLES))
        mode_q <= IDLE;
    end
  end

  // rotation stage k is active in the k-th cycle after its issue; rotations
  // issue 14 cycles apart, so two of them overlap in stages 14..17 and 0..3
  logic       rotation_active [1:STAGES];
  logic [3:0] rotation_position [1:STAGES];
  logic       rotation_busy;
  logic       rotation_loop_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= STAGES; stage++)
        rotation_active[stage] <= 1'b0;
    end else begin
      rotation_active[1] <= start_rotation;
      for (int stage = 2; stage <= STAGES; stage++)
        rotation_active[stage] <= rotation_active[stage - 1];
    end
    rotation_position[1] <= position_q;
    for (int stage = 2; stage <= STAGES; stage++)
      rotation_position[stage] <= rotation_position[stage - 1];
  end

  always_comb begin
    rotation_busy      = 1'b0;
    rotation_loop_busy = 1'b0;
    for (int stage = 1; stage <= STAGES; stage++)
      rotation_busy = rotation_busy || rotation_active[stage];
    for (int stage = 1; stage <= 13; stage++)
      rotation_loop_busy = rotation_loop_busy || rotation_active[stage];
  end

  assign busy = (mode_q != IDLE) || rotation_busy;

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
    if (checking && command_valid && (command_op == OP_TRLD || command_op == OP_SWEEP || command_op == OP_SRC))
      assert (!busy) else $error("givens: command while busy");
    if (checking && start_rotation)
      assert (!rotation_loop_busy && mode_q == IDLE)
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
  logic [5:0]        base_d_q;
  logic [5:0]        base_e_q;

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

  // register = field0 * 2^(E - ET + 8), rounded, saturated to 26 bits; ET is
  // at least E - 8 for every loaded word (E + 4 unless ET clamps at 127), so
  // the left shift is at most 8, and a right shift beyond 19 leaves zero
  logic signed [18:0] convert_field;
  logic signed [26:0] converted_left;
  logic signed [18:0] converted_floor;
  logic [18:0]        converted_below;
  logic               converted_half;
  logic signed [26:0] converted;

  assign convert_shift   = 10'($signed(common_exponent_q)) - 10'($signed(convert_word_q[45:38])) - 10'sd8;
  assign convert_field   = convert_word_q[18:0];
  assign converted_left  = 27'(convert_field) <<< ((convert_shift < -10'sd8) ? 4'd8 : 4'(-convert_shift));
  assign converted_floor = convert_field >>> 5'(convert_shift);
  assign converted_below = (19'd1 << (5'(convert_shift) - 5'd1)) - 19'd1;
  assign converted_half  = convert_field[5'(convert_shift) - 5'd1];

  always_comb begin
    if (convert_shift <= 10'sd0)
      converted = converted_left;
    else if (convert_shift > 10'sd19)
      converted = 27'sd0;
    else
      converted = 27'(converted_floor) + 27'(converted_half && (|(19'(convert_field) & converted_below)
                                                               || converted_floor[0]));
  end

  always_comb begin
    converted_saturated = 1'b0;
    if (converted > 27'sd33554431) begin
      converted_register  = 26'sh1FFFFFF;
      converted_saturated = 1'b1;
    end else if (converted < -27'sd33554432) begin
      converted_register  = -26'sh2000000;
      converted_saturated = 1'b1;
    end else begin
      converted_register = 26'(converted);
    end
  end

  always @(posedge clk) begin
    if (checking && convert_valid_q)
      assert (convert_shift >= -10'sd8) else $error("givens: load shift beyond its range");
  end

  assign saturated = convert_valid_q && converted_saturated;

  // ==========================================================================
  // Front pipeline, shared by the shift and the rotation
  // ==========================================================================
  // f0 counts the sign bits of the chase registers, f1 shifts the pair to 20
  // bits, f2 and f3 form the norm, f4..f6 run the root core, f7 holds the root
  logic front_start;
  logic front_active [1:7];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 7; stage++)
        front_active[stage] <= 1'b0;
    end else begin
      front_active[1] <= front_start;
      for (int stage = 2; stage <= 7; stage++)
        front_active[stage] <= front_active[stage - 1];
    end
  end

  always @(posedge clk) begin
    if (checking && front_start)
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

  logic [5:0] front_shift_q;
  logic       front_zero_q;

  always_ff @(posedge clk) begin
    if (front_start) begin
      front_shift_q <= front_shift;
      front_zero_q  <= front_zero;
    end
  end

  // f1: top 20 bits, shifted from the chase registers, which hold the pair
  // until f1; both zero give (1/2, 0) with a shift of 39, the identity
  // rotation and a zero root; held until the next front pipeline starts
  logic signed [38:0] shifted_x;
  logic signed [38:0] shifted_z;
  logic signed [19:0] hat_x_q;
  logic signed [19:0] hat_z_q;
  logic [5:0]         pair_shift_q;

  assign shifted_x = chase_x_q <<< front_shift_q;
  assign shifted_z = chase_z_q <<< front_shift_q;

  logic pair_clk;

  riftia_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (front_active[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (front_zero_q) begin
      hat_x_q      <= 20'sh40000;
      hat_z_q      <= 20'sd0;
      pair_shift_q <= 6'd39;
    end else begin
      hat_x_q      <= shifted_x[38:19];
      hat_z_q      <= shifted_z[38:19];
      pair_shift_q <= front_shift_q;
    end
  end

  // f2, f3: squared norm, U2.38, on the dot-product unit below; f4: root core
  // on n, or on 4n with the root doubled when n < 1
  logic signed [46:0] dot_result_q;
  logic [40:0]        norm;
  logic [23:0]        norm_top_q;
  logic               norm_small;
  logic               double_q [5:7];

  assign norm          = 41'(dot_result_q);
  assign norm_small    = !norm[40] && !norm[39] && !norm[38];
  assign rsqrt_operand = norm_small ? norm[37:14] : norm[39:16];
  assign rsqrt_active  = front_active[4];

  logic norm_clk;

  riftia_clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (front_active[4]),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_top_q <= norm[39:16];
  end

  always_ff @(posedge clk) begin
    double_q[5] <= norm_small;
    double_q[6] <= double_q[5];
    double_q[7] <= double_q[6];
  end

  // f7: the root of the pair's norm, held for the products that follow
  logic [24:0] y_hat;
  logic [24:0] y_hat_q;
  logic [24:0] y_now;

  assign y_hat = double_q[7] ? {rsqrt_root, 1'b0} : {1'b0, rsqrt_root};
  assign y_now = front_active[7] ? y_hat : y_hat_q;

  logic root_hold_clk;

  riftia_clock_gate u_root_hold_gate (
    .clk         (clk),
    .enable      (front_active[7]),
    .test_enable (scan_en),
    .gated_clk   (root_hold_clk)
  );

  always_ff @(posedge root_hold_clk) begin
    y_hat_q <= y_hat;
  end

  // ==========================================================================
  // Dot-product unit: two multipliers, two stages
  // ==========================================================================
  // it takes in turn the norm (f2), p (r3), q (r4), A1 (r6) and E1 (r7); each
  // result is valid two cycles later
  localparam logic [2:0] DOT_NONE = 3'd0;
  localparam logic [2:0] DOT_NORM = 3'd1;
  localparam logic [2:0] DOT_P    = 3'd2;
  localparam logic [2:0] DOT_Q    = 3'd3;
  localparam logic [2:0] DOT_A1   = 3'd4;
  localparam logic [2:0] DOT_E1   = 3'd5;

  logic signed [25:0] rotation_a_q;
  logic signed [25:0] rotation_b_q;
  logic signed [25:0] rotation_c_q;
  logic [2:0]         dot_use;
  logic signed [26:0] dot_right_first;
  logic signed [26:0] dot_right_second;
  logic signed [26:0] p_q;
  logic signed [26:0] q_q;
  logic signed [27:0] diagonal_term_q;
  logic signed [27:0] off_term_q;

  always_comb begin
    dot_use          = DOT_NONE;
    dot_right_first  = 27'(hat_x_q);
    dot_right_second = 27'(hat_z_q);
    if (front_active[2]) begin
      dot_use = DOT_NORM;
    end else if (rotation_active[3]) begin
      dot_use          = DOT_P;
      dot_right_first  = 27'(rotation_a_q);
      dot_right_second = 27'(rotation_b_q);
    end else if (rotation_active[4]) begin
      dot_use          = DOT_Q;
      dot_right_first  = 27'(rotation_b_q);
      dot_right_second = 27'(rotation_c_q);
    end else if (rotation_active[6]) begin
      dot_use          = DOT_A1;
      dot_right_first  = p_q;
      dot_right_second = 27'(dot_result_q);
    end else if (rotation_active[7]) begin
      dot_use          = DOT_E1;
      dot_right_first  = q_q;
      dot_right_second = p_q;
    end
  end

  logic signed [46:0] dot_first_q;
  logic signed [46:0] dot_second_q;
  logic [2:0]         dot_use_q;
  logic signed [47:0] dot_sum;

  always_ff @(posedge clk) begin
    dot_first_q  <= 47'(hat_x_q * dot_right_first);
    dot_second_q <= 47'(hat_z_q * dot_right_second);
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
  logic p_clk;
  logic q_clk;
  logic diagonal_term_clk;
  logic off_term_clk;

  riftia_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (rotation_active[5]),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  riftia_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (rotation_active[6]),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  riftia_clock_gate u_diagonal_term_gate (
    .clk         (clk),
    .enable      (rotation_active[8]),
    .test_enable (scan_en),
    .gated_clk   (diagonal_term_clk)
  );

  riftia_clock_gate u_off_term_gate (
    .clk         (clk),
    .enable      (rotation_active[9]),
    .test_enable (scan_en),
    .gated_clk   (off_term_clk)
  );

  always_ff @(posedge p_clk) begin
    p_q <= 27'(dot_result_q);
  end

  always_ff @(posedge q_clk) begin
    q_q <= 27'(dot_result_q);
  end

  always_ff @(posedge diagonal_term_clk) begin
    diagonal_term_q <= 28'(dot_result_q);
  end

  always_ff @(posedge off_term_clk) begin
    off_term_q <= 28'(dot_result_q);
  end

  // ==========================================================================
  // Product unit: one multiplier, two stages, one product a cycle
  // ==========================================================================
  // a rotation issues y^2 (r7), s (r8), c (r9), y^2 E1 (r10), s e[k+1] (r11),
  // y^2 A1 (r12), c e[k+1] (r13) and the root product (r14); the shift issues
  // its root product in f7. Each product is split on its second operand.
  logic               root_of_shift;
  logic signed [27:0] multiply_a;
  logic signed [27:0] multiply_b;
  logic signed [24:0] cosine_q;
  logic signed [24:0] sine_q;
  logic [25:0]        square_q;
  logic signed [25:0] next_off_q;

  assign root_of_shift = (mode_q == SHIFT) && front_active[7];

  always_comb begin
    multiply_a = 28'($signed({1'b0, y_now}));
    multiply_b = 28'($signed({1'b0, y_now}));
    if (rotation_active[8]) begin
      multiply_a = 28'(hat_z_q);
    end else if (rotation_active[9]) begin
      multiply_a = 28'(hat_x_q);
    end else if (rotation_active[10]) begin
      multiply_a = 28'($signed({1'b0, square_q}));
      multiply_b = off_term_q;
    end else if (rotation_active[11]) begin
      multiply_a = 28'(sine_q);
      multiply_b = 28'(next_off_q);
    end else if (rotation_active[12]) begin
      multiply_a = 28'($signed({1'b0, square_q}));
      multiply_b = diagonal_term_q;
    end else if (rotation_active[13]) begin
      multiply_a = 28'(cosine_q);
      multiply_b = 28'(next_off_q);
    end else if (rotation_active[14] || root_of_shift) begin
      multiply_a = 28'($signed({1'b0, norm_top_q}));
    end
  end

  logic signed [41:0] product_low_q;
  logic signed [41:0] product_high_q;
  logic signed [55:0] product_q;

  always_ff @(posedge clk) begin
    product_low_q  <= 42'(multiply_a * $signed({1'b0, multiply_b[13:0]}));
    product_high_q <= 42'(multiply_a * $signed(multiply_b[27:14]));
    product_q      <= 56'(product_low_q) + (56'(product_high_q) <<< 14);
  end

  // the root keeps the pair's shift of its own rotation or shift
  logic [5:0]         root_shift_q;
  logic [5:0]         root_shift_hold_q [15:16];
  logic signed [26:0] root_q;

  always_ff @(posedge clk) begin
    root_shift_hold_q[15] <= (mode_q == SHIFT) ? pair_shift_q : root_shift_q;
    root_shift_hold_q[16] <= root_shift_hold_q[15];
    if (rotation_active[7])
      root_shift_q <= pair_shift_q;
  end

  // root = product * 2^-(19 + k), to nearest even: the 19 low bits only feed the
  // sticky bit, so the variable shift runs on the 29 bits above them
  logic [28:0]        root_upper;
  logic [5:0]         root_shift;
  logic [28:0]        root_floor;
  logic               root_half;
  logic               root_sticky;
  logic signed [26:0] root_rounded;

  assign root_upper   = product_q[47:19];
  assign root_shift   = root_shift_hold_q[16];
  assign root_floor   = (root_shift > 6'd28) ? 29'd0 : root_upper >> root_shift;
  assign root_half    = (root_shift == 6'd0) ? product_q[18]
                        : ((root_shift > 6'd29) ? 1'b0 : root_upper[5'(root_shift - 6'd1)]);
  assign root_sticky  = (|product_q[17:0]) || ((root_shift != 6'd0) && product_q[18])
                        || ((root_shift > 6'd1) && |(root_upper & ((29'd1 << (root_shift - 6'd1)) - 29'd1)));
  assign root_rounded = 27'(root_floor) + 27'(root_half && (root_sticky || root_floor[0]));

  // ==========================================================================
  // Rounded products and register writes of a rotation
  // ==========================================================================
  logic signed [24:0] cosine;
  logic [3:0]         position_12;
  logic [3:0]         position_15;
  logic [3:0]         position_17;
  logic signed [25:0] new_diagonal;
  logic signed [25:0] trace_q;

  assign cosine      = 25'(round_even(64'(product_q), 7'd20));
  assign position_12 = rotation_position[12];
  assign position_15 = rotation_position[15];
  assign position_17 = rotation_position[17];
  assign new_diagonal = 26'(round_even(64'(product_q), 7'd23));

  logic square_clk;
  logic sine_clk;
  logic cosine_clk;
  logic trace_clk;
  logic root_clk;

  riftia_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (rotation_active[9]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  riftia_clock_gate u_sine_gate (
    .clk         (clk),
    .enable      (rotation_active[10]),
    .test_enable (scan_en),
    .gated_clk   (sine_clk)
  );

  riftia_clock_gate u_cosine_gate (
    .clk         (clk),
    .enable      (rotation_active[11]),
    .test_enable (scan_en),
    .gated_clk   (cosine_clk)
  );

  riftia_clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (rotation_active[14]),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  riftia_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (rotation_active[16] || ((mode_q == SHIFT) && cycle_q == 7'd11)),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge square_clk) begin
    square_q <= 26'(round_even(64'(product_q), 7'd23));
  end

  always_ff @(posedge sine_clk) begin
    sine_q     <= 25'(round_even(64'(product_q), 7'd20));
    next_off_q <= port_b;
  end

  always_ff @(posedge cosine_clk) begin
    cosine_q        <= cosine;
    givens_word     <= {8'd0, 19'(round_even(64'(sine_q), 7'd5)), 19'(round_even(64'(cosine), 7'd5))};
    givens_position <= rotation_position[11];
  end

  always_ff @(posedge trace_clk) begin
    trace_q <= 26'(27'(rotation_a_q) + 27'(rotation_c_q) - 27'(new_diagonal));
  end

  always_ff @(posedge root_clk) begin
    root_q <= root_rounded;
  end

  // ==========================================================================
  // Sweep: block scan, Wilkinson shift, chase start
  // ==========================================================================
  // The scan tests e[i-1] for i = high, high-1, .. 1, one entry a cycle, with
  // its result two cycles later; tests issued past the end of the scan are
  // dropped. Then the shift: h1 moves its pair into the chase registers,
  // h2..h9 run the front pipeline f0..f7, h9 issues the root product, h11
  // rounds it, h12 forms the shift value and h13 the chase start.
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
    test_off_q       <= port_b;
    test_upper_q     <= port_a;
    test_lower_q     <= port_c;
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
    if (mode_q == SCAN && high_q == 4'd0 && !test_valid_q[1] && !test_valid_q[2] && !scan_low_phase_q) begin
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

  logic               sweep_operands;
  logic signed [26:0] shift_sum_q;
  logic               shift_negative_q;
  logic signed [26:0] shift_value_q;

  assign sweep_operands = (mode_q == SHIFT) && cycle_q == 7'd1;

  logic shift_sum_clk;
  logic shift_value_clk;

  riftia_clock_gate u_shift_sum_gate (
    .clk         (clk),
    .enable      (sweep_operands),
    .test_enable (scan_en),
    .gated_clk   (shift_sum_clk)
  );

  riftia_clock_gate u_shift_value_gate (
    .clk         (clk),
    .enable      ((mode_q == SHIFT) && cycle_q == 7'd12),
    .test_enable (scan_en),
    .gated_clk   (shift_value_clk)
  );

  always_ff @(posedge shift_sum_clk) begin
    shift_sum_q      <= 27'(port_a) + 27'(port_c);
    shift_negative_q <= port_a < port_c;
  end

  always_ff @(posedge shift_value_clk) begin
    if (shift_negative_q)
      shift_value_q <= 27'(round_even(64'(shift_sum_q) + 64'(root_q), 7'd1));
    else
      shift_value_q <= 27'(round_even(64'(shift_sum_q) - 64'(root_q), 7'd1));
  end

  // ==========================================================================
  // Source selection: four passes of sixteen compares, then the threshold test
  // ==========================================================================
  // cycles 1 + 18 k .. 16 + 18 k scan pass k, 18 + 18 k accepts or stops. The
  // first pass takes the largest eigenvalue, which passes the threshold
  // whenever it is above zero (T < 65536); lambda_max * T is then formed bit by
  // bit while the second pass scans.
  logic [6:0]         select_cycle;
  logic [1:0]         select_pass;
  logic [4:0]         select_offset;
  logic [3:0]         scan_index;
  logic signed [25:0] best_q;
  logic [3:0]         best_index_q;
  logic               best_found_q;
  logic [15:0]        chosen_q;
  logic               stopped_q;
  logic signed [25:0] largest_value_q;
  logic signed [41:0] threshold_product_q;
  logic [2:0]         limit;
  logic               above_threshold;
  logic               accept;

  assign select_cycle    = cycle_q - 7'd1;
  assign select_pass     = 2'(select_cycle / 7'd18);
  assign select_offset   = 5'(select_cycle % 7'd18);
  assign scan_index      = select_offset[3:0];
  assign limit           = (source_limit > 3'd4) ? 3'd4 : source_limit;
  assign above_threshold = (select_pass == 2'd0) || ($signed({best_q, 16'd0}) >= threshold_product_q);
  assign accept          = !stopped_q && 3'(select_pass) < limit && best_found_q && best_q > 26'sd0
                           && above_threshold;

  always_ff @(posedge clk) begin
    if (start_select) begin
      chosen_q  <= '0;
      stopped_q <= 1'b0;
    end else if (mode_q == SELECT) begin
      if (select_offset == 5'd0) begin
        best_found_q <= !chosen_q[0];
        best_q       <= port_a;
        best_index_q <= 4'd0;
      end else if (select_offset < 5'd16) begin
        if (!chosen_q[scan_index] && (!best_found_q || port_a > best_q)) begin
          best_found_q <= 1'b1;
          best_q       <= port_a;
          best_index_q <= scan_index;
        end
      end else if (select_offset == 5'd17) begin
        if (accept)
          chosen_q[best_index_q] <= 1'b1;
        else
          stopped_q <= 1'b1;
      end
    end
  end

  // lambda_max * T, most significant bit of T first, in pass 1
  logic largest_take;
  logic product_step;
  logic largest_clk;
  logic product_clk;

  assign largest_take = mode_q == SELECT && select_pass == 2'd0 && select_offset == 5'd17;
  assign product_step = mode_q == SELECT && select_pass == 2'd1 && select_offset < 5'd16;

  riftia_clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (largest_take),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  riftia_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (largest_take || product_step),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge largest_clk) begin
    largest_value_q <= best_q;
  end

  always_ff @(posedge product_clk) begin
    if (largest_take)
      threshold_product_q <= '0;
    else
      threshold_product_q <= (threshold_product_q <<< 1)
                             + (threshold[4'd15 - select_offset[3:0]] ? 42'(largest_value_q) : 42'sd0);
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================
  // A and B serve the rotation in r2 (a = d[k], b = e[k]) and B again in r10
  // (e[k+1]); C serves it in r3 (d[k+1]). Sweep, shift and selection use them
  // while no rotation runs, and C serves the store of strst, which issues
  // only while the datapath is idle.
  always_comb begin
    port_a_index = rotation_position[2];
    port_b_index = rotation_position[2];
    port_c_index = rotation_position[3] + 4'd1;
    if (rotation_active[10]) begin
      port_b_index = rotation_position[10] + 4'd1;
    end else if (!rotation_active[2] && !rotation_active[3]) begin
      case (mode_q)
        SCAN: begin
          port_a_index = (scan_index_q == 4'd0) ? 4'd0 : scan_index_q - 4'd1;
          port_b_index = (scan_index_q == 4'd0) ? 4'd0 : scan_index_q - 4'd1;
          port_c_index = scan_index_q;
        end
        SHIFT: begin
          port_a_index = (cycle_q == 7'd13) ? low_q : high_q - 4'd1;
          port_b_index = (cycle_q == 7'd13) ? low_q : high_q - 4'd1;
          port_c_index = high_q;
        end
        default: begin
          port_a_index = scan_index;
          port_c_index = store_index;
        end
      endcase
    end
  end

  logic operands_clk;
  logic operand_c_clk;

  riftia_clock_gate u_operands_gate (
    .clk         (clk),
    .enable      (rotation_active[2]),
    .test_enable (scan_en),
    .gated_clk   (operands_clk)
  );

  riftia_clock_gate u_operand_c_gate (
    .clk         (clk),
    .enable      (rotation_active[3]),
    .test_enable (scan_en),
    .gated_clk   (operand_c_clk)
  );

  always_ff @(posedge operands_clk) begin
    rotation_a_q <= port_a;
    rotation_b_q <= port_b;
  end

  always_ff @(posedge operand_c_clk) begin
    rotation_c_q <= port_c;
  end

  // ==========================================================================
  // Write ports
  // ==========================================================================
  // diagonal: load, d[k] in r14, d[k+1] in r15; off-diagonal: load, scan
  // clears, e[k] in r12, e[k+1] in r15, e[k-1] in r17
  logic write_next;
  logic write_root;

  assign write_next = position_15 + 4'd1 < high_q;
  assign write_root = position_17 > low_q;

  always_comb begin
    diagonal_write       = 1'b0;
    diagonal_write_index = rotation_position[14];
    diagonal_write_value = new_diagonal;
    if (convert_valid_q && convert_step_q < 6'd16) begin
      diagonal_write       = 1'b1;
      diagonal_write_index = convert_step_q[3:0];
      diagonal_write_value = converted_register;
    end else if (rotation_active[14]) begin
      diagonal_write = 1'b1;
    end else if (rotation_active[15]) begin
      diagonal_write       = 1'b1;
      diagonal_write_index = position_15 + 4'd1;
      diagonal_write_value = trace_q;
    end
  end

  always_comb begin
    off_write       = 1'b0;
    off_write_index = position_12;
    off_write_value = 26'(round_even(64'(product_q), 7'd23));
    if (convert_valid_q && convert_step_q >= 6'd16) begin
      off_write       = 1'b1;
      off_write_index = 4'(convert_step_q - 6'd16);
      off_write_value = converted_register;
    end else if (test_result && test_negligible && (!scan_low_phase_q || scan_finish)) begin
      off_write       = 1'b1;
      off_write_index = test_index_q[2] - 4'd1;
      off_write_value = 26'sd0;
    end else if (rotation_active[12]) begin
      off_write = 1'b1;
    end else if (rotation_active[15]) begin
      off_write       = write_next;
      off_write_index = position_15 + 4'd1;
      off_write_value = 26'(round_even(64'(product_q), 7'd22));
    end else if (rotation_active[17]) begin
      off_write       = write_root;
      off_write_index = position_17 - 4'd1;
      off_write_value = 26'(root_q);
    end
  end

  always @(posedge clk) begin
    if (checking && convert_valid_q)
      assert (!rotation_busy && mode_q == LOAD) else $error("givens: load overlaps the QR");
  end

  // ==========================================================================
  // State updates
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
      source_index    <= '0;
    end else begin
      if (start_load || (command_valid && command_op == OP_QRINIT)) begin
        high_q          <= 4'd15;
        sweeps_q        <= 6'd0;
        qr_done         <= 1'b0;
        sweep_limit_hit <= 1'b0;
      end

      // the block the scan found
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

      if (rotation_active[12])
        position_q <= position_12 + 4'd1;

      // selection: indices beyond the count read zero
      if (start_select) begin
        source_count <= 3'd0;
        source_index <= '0;
      end else if (mode_q == SELECT && select_offset == 5'd17 && accept) begin
        source_index[select_pass] <= best_index_q;
        source_count              <= 3'(select_pass) + 3'd1;
      end
    end
  end

  // chase pair: the shift's, then the chase start, then each rotation's
  logic chase_start;
  logic chase_x_clk;
  logic chase_z_clk;

  assign chase_start = mode_q == SHIFT && cycle_q == 7'd13;

  riftia_clock_gate u_chase_x_gate (
    .clk         (clk),
    .enable      (!reset && (sweep_operands || chase_start || rotation_active[12])),
    .test_enable (scan_en),
    .gated_clk   (chase_x_clk)
  );

  riftia_clock_gate u_chase_z_gate (
    .clk         (clk),
    .enable      (!reset && (sweep_operands || chase_start || rotation_active[13])),
    .test_enable (scan_en),
    .gated_clk   (chase_z_clk)
  );

  always_ff @(posedge chase_x_clk) begin
    if (rotation_active[12])
      chase_x_q <= 39'(round_even(64'(product_q), 7'd11));
    else if (chase_start)
      chase_x_q <= (39'(port_a) - 39'(shift_value_q)) <<< 12;
    else
      chase_x_q <= (39'(port_a) - 39'(port_c)) <<< 12;
  end

  always_ff @(posedge chase_z_clk) begin
    if (rotation_active[13])
      chase_z_q <= (rotation_position[13] + 4'd1 < high_q) ? 39'(round_even(64'(product_q), 7'd10)) : 39'sd0;
    else if (chase_start)
      chase_z_q <= 39'(port_b) <<< 12;
    else
      chase_z_q <= 39'(port_b) <<< 13;
  end

  assign front_start = start_rotation || ((mode_q == SHIFT) && cycle_q == 7'd2);

endmodule
