// ----------------------------------------------------------------------------
// riftia_reduction_tree.sv : sum of the lanes' aligned products
// ----------------------------------------------------------------------------

module riftia_reduction_tree #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][47:0] lane_real,
  input  logic [LANES-1:0][47:0] lane_imaginary,
  output logic                   total_valid,
  output logic [47:0]            total_real,
  output logic [47:0]            total_imaginary
);

  localparam int PAIRS = (LANES + 1) / 2;

  // --------------------------------------------------------------------------
  // Stage 1: sums of lane pairs, invalid lanes as zero
  // --------------------------------------------------------------------------
  logic [LANES-1:0][47:0] real_masked;
  logic [LANES-1:0][47:0] imaginary_masked;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      real_masked[lane]      = lane_valid[lane] ? lane_real[lane] : 48'd0;
      imaginary_masked[lane] = lane_valid[lane] ? lane_imaginary[lane] : 48'd0;
    end
  end

  logic [PAIRS-1:0][47:0] pair_real_q;
  logic [PAIRS-1:0][47:0] pair_imaginary_q;
  logic                   pair_valid_q;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (2 * pair + 1 < LANES) begin
        pair_real_q[pair]      <= real_masked[2 * pair] + real_masked[2 * pair + 1];
        pair_imaginary_q[pair] <= imaginary_masked[2 * pair] + imaginary_masked[2 * pair + 1];
      end else begin
        pair_real_q[pair]      <= real_masked[2 * pair];
        pair_imaginary_q[pair] <= imaginary_masked[2 * pair];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: total, wrapping at 48 bits
  // --------------------------------------------------------------------------
  logic [47:0] sum_real;
  logic [47:0] sum_imaginary;

  always_comb begin
    sum_real      = '0;
    sum_imaginary = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      sum_real      = sum_real + pair_real_q[pair];
      sum_imaginary = sum_imaginary + pair_imaginary_q[pair];
    end
  end

  // The totals are held inverted, so that neither the pair registers nor the
  // outputs need an inverter.
  logic [47:0] total_real_n_q;
  logic [47:0] total_imaginary_n_q;

  always_ff @(posedge clk) begin
    total_real_n_q      <= ~sum_real;
    total_imaginary_n_q <= ~sum_imaginary;
  end

  assign total_real      = ~total_real_n_q;
  assign total_imaginary = ~total_imaginary_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid_q <= 1'b0;
      total_valid  <= 1'b0;
    end else begin
      pair_valid_q <= |lane_valid;
      total_valid  <= pair_valid_q;
    end
  end

endmodule
