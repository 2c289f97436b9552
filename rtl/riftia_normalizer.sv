// ----------------------------------------------------------------------------
// riftia_normalizer.sv : accumulator to word, rounding and saturation
// ----------------------------------------------------------------------------

module riftia_normalizer (
  input  logic               clk,
  input  logic               valid,
  input  logic signed [47:0] value_real,
  input  logic signed [47:0] value_imaginary,
  input  logic signed [9:0]  accumulator_exponent,
  input  logic               automatic_exponent,
  input  logic signed [7:0]  output_exponent,
  output logic               valid_out,
  output logic [45:0]        word,
  output logic               saturated
);

  // --------------------------------------------------------------------------
  // Stage 1: width of the larger part, output exponent, shift amount
  // --------------------------------------------------------------------------
  logic [46:0] sign_change;
  logic [5:0]  top_change;
  logic        any_change;
  logic        is_zero;
  logic [5:0]  width;

  assign sign_change = (value_real[46:0] ^ value_real[47:1]) | (value_imaginary[46:0] ^ value_imaginary[47:1]);
  assign any_change  = |sign_change;
  assign is_zero     = !any_change && !value_real[47] && !value_imaginary[47];

  always_comb begin
    top_change = '0;
    for (int index = 0; index < 47; index++) begin
      if (sign_change[index])
        top_change = 6'(index);
    end
  end

  assign width = any_change ? top_change + 6'd2 : 6'd1;

  // automatic exponent E = Eacc + width - 35, clamped; the right shift is then
  // width - 18 unless the exponent clamps, so both clamp tests compare the
  // width with bounds that depend on Eacc alone
  logic signed [11:0] exponent_wide;
  logic signed [11:0] low_bound;
  logic signed [11:0] high_bound;
  logic               clamp_low;
  logic               clamp_high;
  logic signed [11:0] shift_automatic;
  logic signed [11:0] shift_low;
  logic signed [11:0] shift_high;
  logic signed [11:0] shift_given;
  logic signed [11:0] shift_selected;
  logic signed [7:0]  exponent_selected;
  logic [6:0]         amount;

  assign exponent_wide = 12'(accumulator_exponent) + 12'($signed({1'b0, width})) - 12'sd35;
  assign low_bound     = -12'sd93 - 12'(accumulator_exponent);
  assign high_bound    = 12'sd162 - 12'(accumulator_exponent);
  assign clamp_low     = is_zero || ($signed({6'd0, width}) < low_bound);
  assign clamp_high    = !is_zero && ($signed({6'd0, width}) > high_bound);

  assign shift_automatic = $signed({6'd0, width}) - 12'sd18;
  assign shift_low       = -12'sd111 - 12'(accumulator_exponent);
  assign shift_high      = 12'sd144 - 12'(accumulator_exponent);
  assign shift_given     = 12'(output_exponent) - 12'(accumulator_exponent) + 12'sd17;

  always_comb begin
    if (!automatic_exponent) begin
      shift_selected    = shift_given;
      exponent_selected = output_exponent;
    end else if (clamp_low) begin
      shift_selected    = shift_low;
      exponent_selected = -8'sd128;
    end else if (clamp_high) begin
      shift_selected    = shift_high;
      exponent_selected = 8'sd127;
    end else begin
      shift_selected    = shift_automatic;
      exponent_selected = exponent_wide[7:0];
    end
  end

  // shifts beyond -19..49 give the same rounded and saturated result
  always_comb begin
    if (shift_selected < -12'sd19)
      amount = 7'd0;
    else if (shift_selected > 12'sd49)
      amount = 7'd68;
    else
      amount = 7'(shift_selected + 12'sd19);
  end

  logic               valid_1_q;
  logic signed [47:0] real_1_q;
  logic signed [47:0] imaginary_1_q;
  logic [6:0]         amount_1_q;
  logic signed [7:0]  exponent_1_q;

  always_ff @(posedge clk) begin
    valid_1_q     <= valid;
    real_1_q      <= value_real;
    imaginary_1_q <= value_imaginary;
    amount_1_q    <= amount;
    exponent_1_q  <= exponent_selected;
  end

  // --------------------------------------------------------------------------
  // Stage 2: shift, round and sticky bits
  // --------------------------------------------------------------------------
  // one sign bit above the value keeps the half bit of the largest shift
  logic signed [67:0] real_extended;
  logic signed [67:0] imaginary_extended;
  logic [87:0]        real_padded;
  logic [87:0]        imaginary_padded;
  logic [67:0]        dropped_mask;
  logic [67:0]        half_bit;
  logic [46:0]        real_outside;
  logic [46:0]        imaginary_outside;

  assign real_extended      = {real_1_q[47], real_1_q, 19'd0};
  assign imaginary_extended = {imaginary_1_q[47], imaginary_1_q, 19'd0};
  assign real_padded        = {{20{real_1_q[47]}}, real_extended};
  assign imaginary_padded   = {{20{imaginary_1_q[47]}}, imaginary_extended};
  assign dropped_mask       = (68'd1 << amount_1_q) - 68'd1;
  assign half_bit           = (amount_1_q == 7'd0) ? 68'd0 : (68'd1 << (amount_1_q - 7'd1));
  assign real_outside       = (real_1_q[46:0] ^ {47{real_1_q[47]}}) & ~dropped_mask[46:0];
  assign imaginary_outside  = (imaginary_1_q[46:0] ^ {47{imaginary_1_q[47]}}) & ~dropped_mask[46:0];

  logic               valid_2_q;
  logic signed [7:0]  exponent_2_q;
  logic signed [19:0] real_floor_q;
  logic signed [19:0] imaginary_floor_q;
  logic               real_fits_q;
  logic               imaginary_fits_q;
  logic               real_sign_q;
  logic               imaginary_sign_q;
  logic               real_round_q;
  logic               imaginary_round_q;
  logic               real_sticky_q;
  logic               imaginary_sticky_q;

  always_ff @(posedge clk) begin
    valid_2_q          <= valid_1_q;
    exponent_2_q       <= exponent_1_q;
    real_floor_q       <= real_padded[amount_1_q +: 20];
    imaginary_floor_q  <= imaginary_padded[amount_1_q +: 20];
    real_fits_q        <= !(|real_outside);
    imaginary_fits_q   <= !(|imaginary_outside);
    real_sign_q        <= real_1_q[47];
    imaginary_sign_q   <= imaginary_1_q[47];
    real_round_q       <= |(real_extended & half_bit);
    imaginary_round_q  <= |(imaginary_extended & half_bit);
    real_sticky_q      <= |(real_extended & dropped_mask & ~half_bit);
    imaginary_sticky_q <= |(imaginary_extended & dropped_mask & ~half_bit);
  end

  // --------------------------------------------------------------------------
  // Output: round to nearest even, saturate to 19 bits
  // --------------------------------------------------------------------------
  function automatic logic [19:0] round_field(
    input logic signed [19:0] floor_value,
    input logic               fits,
    input logic               sign,
    input logic               round_bit,
    input logic               sticky
  );
    logic signed [20:0] rounded;
    rounded = 21'(floor_value) + 21'($signed({1'b0, round_bit && (sticky || floor_value[0])}));
    if (!fits)
      round_field = sign ? {1'b1, 19'h40000} : {1'b1, 19'h3FFFF};
    else if (rounded > 21'sd262143)
      round_field = {1'b1, 19'h3FFFF};
    else if (rounded < -21'sd262144)
      round_field = {1'b1, 19'h40000};
    else
      round_field = {1'b0, rounded[18:0]};
  endfunction

  logic [19:0] real_rounded;
  logic [19:0] imaginary_rounded;

  assign real_rounded      = round_field(real_floor_q, real_fits_q, real_sign_q, real_round_q, real_sticky_q);
  assign imaginary_rounded = round_field(imaginary_floor_q, imaginary_fits_q, imaginary_sign_q, imaginary_round_q,
                                         imaginary_sticky_q);

  assign valid_out = valid_2_q;
  assign word      = {exponent_2_q, imaginary_rounded[18:0], real_rounded[18:0]};
  assign saturated = valid_2_q && (real_rounded[19] || imaginary_rounded[19]);

endmodule
