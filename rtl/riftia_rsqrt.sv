// ----------------------------------------------------------------------------
// riftia_rsqrt.sv : reciprocal square root core, three stages
// ----------------------------------------------------------------------------

module riftia_rsqrt (
  input  logic        clk,
  input  logic [23:0] operand,
  output logic [23:0] root
);

  // --------------------------------------------------------------------------
  // Stage 1: segment, offset from its midpoint, table
  // --------------------------------------------------------------------------
  logic [6:0]         index;
  logic signed [17:0] offset;
  logic signed [13:0] offset_top;
  logic [26:0]        offset_top_square;
  logic [23:0]        unused_seed;
  logic [23:0]        slope;
  logic [17:0]        curvature;

  always_comb begin
    if (operand[23]) begin
      index  = {1'b1, operand[22:17]};
      offset = $signed({1'b0, operand[16:0]}) - 18'sd65536;
    end else begin
      index  = {1'b0, operand[21:16]};
      offset = $signed({2'b0, operand[15:0]}) - 18'sd32768;
    end
  end

  assign offset_top        = 14'(offset >>> 4);
  assign offset_top_square = 27'(offset_top * offset_top);

  riftia_rsqrt_table u_table (
    .index     (index),
    .seed      (unused_seed),
    .slope     (slope),
    .curvature (curvature)
  );

  logic [6:0]         index_q;
  logic [23:0]        slope_q;
  logic [17:0]        curvature_q;
  logic signed [17:0] offset_q;
  logic [16:0]        offset_square_q;

  always_ff @(posedge clk) begin
    index_q         <= index;
    slope_q         <= slope;
    curvature_q     <= curvature;
    offset_q        <= offset;
    offset_square_q <= offset_top_square[24:8];
  end

  // --------------------------------------------------------------------------
  // Stage 2: first- and second-order terms
  // --------------------------------------------------------------------------
  logic signed [42:0] linear_q;
  logic [34:0]        square_q;
  logic [6:0]         index_2_q;

  always_ff @(posedge clk) begin
    linear_q   <= $signed({1'b0, slope_q}) * offset_q;
    square_q   <= curvature_q * offset_square_q;
    index_2_q  <= index_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: y0 - slope h + curvature h^2, truncated to U1.23
  // --------------------------------------------------------------------------
  // the seed is looked up again here, which is cheaper than carrying it
  logic [23:0]        seed_2;
  logic [23:0]        unused_slope;
  logic [17:0]        unused_curvature;
  logic signed [48:0] total;

  riftia_rsqrt_table u_seed_table (
    .index     (index_2_q),
    .seed      (seed_2),
    .slope     (unused_slope),
    .curvature (unused_curvature)
  );

  assign total = $signed({2'b0, seed_2, 23'd0}) - 49'(linear_q) + $signed({14'd0, square_q});

  // held inverted, so that the output needs no inverter
  logic [23:0] root_n_q;

  always_ff @(posedge clk) begin
    root_n_q <= ~total[47:24];
  end

  assign root = ~root_n_q;

endmodule
