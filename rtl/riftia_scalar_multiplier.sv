// ----------------------------------------------------------------------------
// riftia_scalar_multiplier.sv : complex product of the scalar pipe, three multipliers
// ----------------------------------------------------------------------------

module riftia_scalar_multiplier (
  input  logic               clk,
  input  logic signed [18:0] a_real,
  input  logic signed [18:0] a_imaginary,
  input  logic signed [18:0] b_real,
  input  logic signed [18:0] b_imaginary,
  input  logic               conjugate_b,
  output logic signed [38:0] product_real,
  output logic signed [38:0] product_imaginary
);

  // a b = k1 - k3 + j (k1 + k2), with k1 = br (ar + ai), k2 = ar (bi - br) and
  // k3 = ai (br + bi); every product is exact, so the result is that of four
  // multipliers
  logic signed [19:0] b_imaginary_signed;
  logic signed [19:0] sum_a;
  logic signed [20:0] difference_b;
  logic signed [20:0] sum_b;

  assign b_imaginary_signed = conjugate_b ? -20'(b_imaginary) : 20'(b_imaginary);
  assign sum_a              = 20'(a_real) + 20'(a_imaginary);
  assign difference_b       = 21'(b_imaginary_signed) - 21'(b_real);
  assign sum_b              = 21'(b_real) + 21'(b_imaginary_signed);

  logic signed [39:0] first_q;
  logic signed [39:0] second_q;
  logic signed [39:0] third_q;

  always_ff @(posedge clk) begin
    first_q  <= 40'(b_real * sum_a);
    second_q <= 40'(a_real * difference_b);
    third_q  <= 40'(a_imaginary * sum_b);
  end

  always_ff @(posedge clk) begin
    product_real      <= 39'(first_q - third_q);
    product_imaginary <= 39'(first_q + second_q);
  end

endmodule
