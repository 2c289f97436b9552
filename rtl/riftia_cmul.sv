// ----------------------------------------------------------------------------
// riftia_cmul.sv : 19x19 complex multiply, two stages
// ----------------------------------------------------------------------------

module riftia_cmul (
  input  logic               clk,
  input  logic signed [18:0] a_real,
  input  logic signed [18:0] a_imaginary,
  input  logic signed [18:0] b_real,
  input  logic signed [18:0] b_imaginary,
  input  logic               conjugate_a,
  input  logic               conjugate_b,
  output logic signed [38:0] product_real,
  output logic signed [38:0] product_imaginary
);

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------
  // Each product is split on the second operand (9 signed high bits and 10
  // unsigned low bits) so that a stage holds only half a multiplier array.
  logic signed [10:0] b_real_low;
  logic signed [10:0] b_imaginary_low;
  logic signed [8:0]  b_real_high;
  logic signed [8:0]  b_imaginary_high;

  assign b_real_low       = {1'b0, b_real[9:0]};
  assign b_imaginary_low  = {1'b0, b_imaginary[9:0]};
  assign b_real_high      = b_real[18:10];
  assign b_imaginary_high = b_imaginary[18:10];

  logic signed [29:0] rr_low_q;
  logic signed [27:0] rr_high_q;
  logic signed [29:0] ii_low_q;
  logic signed [27:0] ii_high_q;
  logic signed [29:0] ri_low_q;
  logic signed [27:0] ri_high_q;
  logic signed [29:0] ir_low_q;
  logic signed [27:0] ir_high_q;
  logic               conjugate_a_q;
  logic               conjugate_b_q;

  always_ff @(posedge clk) begin
    rr_low_q      <= a_real * b_real_low;
    rr_high_q     <= a_real * b_real_high;
    ii_low_q      <= a_imaginary * b_imaginary_low;
    ii_high_q     <= a_imaginary * b_imaginary_high;
    ri_low_q      <= a_real * b_imaginary_low;
    ri_high_q     <= a_real * b_imaginary_high;
    ir_low_q      <= a_imaginary * b_real_low;
    ir_high_q     <= a_imaginary * b_real_high;
    conjugate_a_q <= conjugate_a;
    conjugate_b_q <= conjugate_b;
  end

  // --------------------------------------------------------------------------
  // Stage 2: sums with the conjugate signs
  // --------------------------------------------------------------------------
  logic signed [38:0] rr;
  logic signed [38:0] ii;
  logic signed [38:0] ri;
  logic signed [38:0] ir;

  assign rr = (39'(rr_high_q) <<< 10) + 39'(rr_low_q);
  assign ii = (39'(ii_high_q) <<< 10) + 39'(ii_low_q);
  assign ri = (39'(ri_high_q) <<< 10) + 39'(ri_low_q);
  assign ir = (39'(ir_high_q) <<< 10) + 39'(ir_low_q);

  // conj(a) and conj(b) negate the imaginary terms; both together leave ii
  always_ff @(posedge clk) begin
    if (conjugate_a_q ^ conjugate_b_q)
      product_real <= rr + ii;
    else
      product_real <= rr - ii;
    if (conjugate_a_q)
      product_imaginary <= (conjugate_b_q ? -ri : ri) - ir;
    else
      product_imaginary <= (conjugate_b_q ? -ri : ri) + ir;
  end

endmodule
