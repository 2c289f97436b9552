// ----------------------------------------------------------------------------
// riftia_cmul.sv : 19x19 complex multiply, three multipliers, two stages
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
  // Stage 1: three products
  // --------------------------------------------------------------------------
  // Because conj(a) b is the conjugate of a conj(b), the products form
  // a (br + j t bi), with t = -1 when one operand alone is conjugated, and
  // stage 2 conjugates that result for conj(a). With k1 = ar (br + t bi),
  // k2 = bi (ar + ai) and k3 = br (ai - ar), the real part is k1 - t k2 and
  // the imaginary part k1 + k3. Every sum and product is exact in its width,
  // so the result is that of four multipliers.
  logic               one_conjugate;
  logic signed [19:0] sum_b;
  logic signed [19:0] sum_a;
  logic signed [19:0] difference_a;

  assign one_conjugate = conjugate_a ^ conjugate_b;
  assign sum_b         = one_conjugate ? 20'(b_real) - 20'(b_imaginary) : 20'(b_real) + 20'(b_imaginary);
  assign sum_a         = 20'(a_real) + 20'(a_imaginary);
  assign difference_a  = 20'(a_imaginary) - 20'(a_real);

  logic signed [38:0] first_q;
  logic signed [38:0] second_q;
  logic signed [38:0] third_q;
  logic               one_conjugate_q;
  logic               conjugate_a_q;

  always_ff @(posedge clk) begin
    first_q         <= 39'(a_real * sum_b);
    second_q        <= 39'(b_imaginary * sum_a);
    third_q         <= 39'(b_real * difference_a);
    one_conjugate_q <= one_conjugate;
    conjugate_a_q   <= conjugate_a;
  end

  // --------------------------------------------------------------------------
  // Stage 2: sums with the conjugate signs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (one_conjugate_q)
      product_real <= first_q + second_q;
    else
      product_real <= first_q - second_q;
    if (conjugate_a_q)
      product_imaginary <= -(first_q + third_q);
    else
      product_imaginary <= first_q + third_q;
  end

endmodule
