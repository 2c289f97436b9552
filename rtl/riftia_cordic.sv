// ----------------------------------------------------------------------------
// riftia_cordic.sv : iterative CORDIC phase of a complex word
// ----------------------------------------------------------------------------

module riftia_cordic (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [45:0] operand,
  output logic        busy,
  output logic        done,
  output logic [15:0] code
);

  localparam int ITERATIONS = 18;

  // atan(2^-i) in units of pi/2^21
  function automatic logic [21:0] arctangent(input logic [4:0] step);
    case (step)
      5'd0:    arctangent = 22'd524288;
      5'd1:    arctangent = 22'd309505;
      5'd2:    arctangent = 22'd163534;
      5'd3:    arctangent = 22'd83012;
      5'd4:    arctangent = 22'd41667;
      5'd5:    arctangent = 22'd20854;
      5'd6:    arctangent = 22'd10430;
      5'd7:    arctangent = 22'd5215;
      5'd8:    arctangent = 22'd2608;
      5'd9:    arctangent = 22'd1304;
      5'd10:   arctangent = 22'd652;
      5'd11:   arctangent = 22'd326;
      5'd12:   arctangent = 22'd163;
      5'd13:   arctangent = 22'd81;
      5'd14:   arctangent = 22'd41;
      5'd15:   arctangent = 22'd20;
      5'd16:   arctangent = 22'd10;
      default: arctangent = 22'd5;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    ITERATE,
    ROUND
  } state_t;

  state_t      state_q;
  logic [4:0]  step_q;
  logic [37:0] fields_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      step_q  <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start)
            state_q <= PREPARE;
        end
        PREPARE: begin
          state_q <= ITERATE;
          step_q  <= '0;
        end
        ITERATE: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'(ITERATIONS - 1))
            state_q <= ROUND;
        end
        default: begin
          state_q <= IDLE;
          done    <= 1'b1;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

  // Loaded every cycle without a hold path. The fields are used only in
  // PREPARE, which always follows the start cycle.
  always_ff @(posedge clk) begin
    fields_q <= operand[37:0];
  end

  // --------------------------------------------------------------------------
  // Prepare: common left shift, turn by pi in the left half-plane
  // --------------------------------------------------------------------------
  logic signed [18:0] real_field;
  logic signed [18:0] imaginary_field;
  logic [17:0]        sign_change;
  logic [4:0]         shift;
  logic signed [18:0] real_shifted;
  logic signed [18:0] imaginary_shifted;
  logic               is_zero;

  assign real_field      = fields_q[18:0];
  assign imaginary_field = fields_q[37:19];
  assign sign_change     = (real_field[17:0] ^ real_field[18:1]) | (imaginary_field[17:0] ^ imaginary_field[18:1]);
  assign is_zero         = (real_field == 19'sd0) && (imaginary_field == 19'sd0);

  always_comb begin
    shift = 5'd18;
    for (int index = 0; index < 18; index++) begin
      if (sign_change[index])
        shift = 5'(17 - index);
    end
  end

  assign real_shifted      = real_field <<< shift;
  assign imaginary_shifted = imaginary_field <<< shift;

  // --------------------------------------------------------------------------
  // Iterate: one micro-rotation per cycle
  // --------------------------------------------------------------------------
  logic signed [23:0] x_q;
  logic signed [23:0] y_q;
  logic [21:0]        angle_q;
  logic               zero_q;
  logic signed [23:0] x_step;
  logic signed [23:0] y_step;

  assign x_step = x_q >>> step_q;
  assign y_step = y_q >>> step_q;

  always_ff @(posedge clk) begin
    if (state_q == PREPARE)
      zero_q <= is_zero;
  end

  // The vector and angle step outside ITERATE as well, since PREPARE reloads
  // them and ROUND reads the angle before its own step lands.
  always_ff @(posedge clk) begin
    if (state_q == PREPARE) begin
      if (real_shifted < 19'sd0) begin
        x_q     <= -(24'(real_shifted) <<< 3);
        y_q     <= -(24'(imaginary_shifted) <<< 3);
        angle_q <= 22'h200000;
      end else begin
        x_q     <= 24'(real_shifted) <<< 3;
        y_q     <= 24'(imaginary_shifted) <<< 3;
        angle_q <= 22'd0;
      end
    end else begin
      if (!y_q[23]) begin
        x_q     <= x_q + y_step;
        y_q     <= y_q - x_step;
        angle_q <= angle_q + arctangent(step_q);
      end else begin
        x_q     <= x_q - y_step;
        y_q     <= y_q + x_step;
        angle_q <= angle_q - arctangent(step_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round: nearest even at 16 bits
  // --------------------------------------------------------------------------
  logic [21:0] angle_rounded;

  assign angle_rounded = angle_q + 22'd31 + 22'(angle_q[6]);

  always_ff @(posedge clk) begin
    if (state_q == ROUND)
      code <= zero_q ? 16'd0 : angle_rounded[21:6];
  end

endmodule
