// ----------------------------------------------------------------------------
// riftia_angle_unit.sv : angle codes and result word formatting
// ----------------------------------------------------------------------------

module riftia_angle_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // angle of one word into CODE[angle_index]
  input  logic        angle_start,
  input  logic [45:0] angle_operand,
  input  logic [2:0]  angle_index,
  output logic        angle_busy,

  // result word of source result_index
  input  logic        result_request,
  input  logic [1:0]  result_index,
  input  logic        result_last,
  input  logic        result_empty,
  input  logic [7:0]  result_exponent,
  input  logic        result_saturation,
  input  logic        result_sweep,
  input  logic [2:0]  result_count,
  input  logic [15:0] result_tag,
  output logic        result_valid,
  output logic [63:0] result_word
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;
  logic cordic_busy;
  logic cordic_done;

  riftia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (angle_start | cordic_busy | cordic_done | result_request | result_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // CORDIC and the code registers
  // ==========================================================================
  logic [15:0] cordic_code;
  logic [2:0]  target_q;
  logic [15:0] codes_q [8];

  riftia_cordic u_cordic (
    .clk     (gated_clk),
    .reset   (reset),
    .start   (angle_start),
    .operand (angle_operand),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .code    (cordic_code)
  );

  always_ff @(posedge gated_clk) begin
    if (angle_start && !cordic_busy)
      target_q <= angle_index;
  end

  // one gate per code register, opened by the done pulse for its target
  for (genvar slot = 0; slot < 8; slot++) begin : g_code
    logic        code_clk;
    logic [15:0] code_n_q;

    riftia_clock_gate u_code_gate (
      .clk         (clk),
      .enable      (cordic_done & (target_q == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (code_clk)
    );

    // held inverted, which saves the inverter behind the CORDIC's code flops
    always_ff @(posedge code_clk) begin
      code_n_q <= ~cordic_code;
    end

    assign codes_q[slot] = ~code_n_q;
  end

  assign angle_busy = cordic_busy || cordic_done;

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
      assert (!(angle_start && cordic_busy)) else $error("angle unit: start while busy");
  end

  // ==========================================================================
  // Result word
  // ==========================================================================
  logic [15:0] azimuth;
  logic [15:0] elevation;

  assign azimuth   = result_empty ? 16'd0 : codes_q[{result_index, 1'b0}];
  assign elevation = result_empty ? 16'd0 : codes_q[{result_index, 1'b1}];

  always_ff @(posedge gated_clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= result_request;
  end

  // the result word loads on a request only
  logic word_clk;

  riftia_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (result_request),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // the angle codes are held inverted, so that the output needs no inverter
  logic [31:0] angles_n_q;

  always_ff @(posedge word_clk) begin
    result_word[63:32] <= {result_exponent, result_saturation, result_sweep, result_last || result_empty,
                           result_empty ? 3'd0 : result_count, result_empty ? 2'd0 : result_index, result_tag};
    angles_n_q         <= ~{elevation, azimuth};
  end

  assign result_word[31:0] = ~angles_n_q;

endmodule
