// ----------------------------------------------------------------------------
// riftia_rotation_unit.sv : scalar registers, scalar operations and the QR
// ----------------------------------------------------------------------------

module riftia_rotation_unit (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // scalar command in its issue cycle
  input  logic               command_valid,
  input  logic               command_enable,    // a superset of command_valid, for the clock gate only
  input  logic [5:0]         command_op,
  input  logic [5:0]         command_dst,
  input  logic [5:0]         command_a,
  input  logic [5:0]         command_b,
  input  logic [7:0]         command_imm,
  input  logic [45:0]        command_word,
  input  logic [7:0]         command_exponent,
  input  logic [45:0]        load_word,
  output logic [45:0]        operand_word,

  // lanes: broadcast read, scalar writes, reduction tree
  input  logic               broadcast_read,
  input  logic [5:0]         broadcast_index,
  output logic [45:0]        broadcast_word,
  input  logic               lane_write,
  input  logic [5:0]         lane_write_index,
  input  logic [45:0]        lane_write_word,
  input  logic               tree_valid,
  input  logic [3:0]         tree_index,
  input  logic [47:0]        tree_real,
  input  logic [47:0]        tree_imaginary,

  // configuration of the detection
  input  logic [15:0]        threshold,
  input  logic [2:0]         source_limit,
  input  logic [5:0]         sweep_limit,

  // results
  output logic               exponent_write,
  output logic [4:0]         exponent_index,
  output logic [7:0]         exponent_value,
  output logic [45:0]        givens_word,
  output logic [3:0]         givens_position,
  output logic [4:0]         rotation_count,
  output logic               qr_done,
  output logic               sweep_limit_hit,
  output logic               qr_busy,
  output logic [2:0]         source_count,
  output logic [3:0][3:0]    source_index,
  output logic               saturated
);

  localparam logic [5:0] OP_ST     = 6'h20;
  localparam logic [5:0] OP_VA     = 6'h21;
  localparam logic [5:0] OP_VACLR  = 6'h22;
  localparam logic [5:0] OP_XEB    = 6'h23;
  localparam logic [5:0] OP_XEI    = 6'h25;
  localparam logic [5:0] OP_TRST   = 6'h27;
  localparam logic [5:0] OP_XN     = 6'h2C;

  // ==========================================================================
  // Clock gate: on for commands, lane traffic, and a window after a command
  // ==========================================================================
  logic       gated_clk;
  logic [3:0] activity_q;
  logic       givens_busy;

  riftia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (command_enable | broadcast_read | lane_write | tree_valid | (activity_q != 4'd0)
                  | givens_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the longest scalar operation writes 9 cycles after its issue
  always_ff @(posedge clk) begin
    if (reset)
      activity_q <= 4'd0;
    else if (command_valid)
      activity_q <= 4'd11;
    else if (activity_q != 4'd0)
      activity_q <= activity_q - 4'd1;
  end

  // ==========================================================================
  // Scalar registers S0..S63
  // ==========================================================================
  logic [45:0] scalar_q [64];
  logic        givens_read;
  logic [5:0]  givens_read_index;
  logic [5:0]  read_a_index;
  logic [45:0] read_a;
  logic [45:0] read_b;

  assign read_a_index = givens_read ? givens_read_index : command_a;
  assign read_a       = scalar_q[read_a_index];
  assign read_b       = scalar_q[command_b];

  logic        pipe_write;
  logic [5:0]  pipe_write_index;
  logic [45:0] pipe_write_word;

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 64; index++) begin
      if (pipe_write && pipe_write_index == 6'(index))
        scalar_q[index] <= pipe_write_word;
      else if (lane_write && lane_write_index == 6'(index))
        scalar_q[index] <= lane_write_word;
    end
  end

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
    if (checking && pipe_write && lane_write)
      assert (pipe_write_index != lane_write_index) else $error("rotation unit: two writes to one register");
  end

  always_ff @(posedge gated_clk) begin
    if (broadcast_read)
      broadcast_word <= scalar_q[broadcast_index];
  end

  // ==========================================================================
  // Tree accumulators VA0..VA15 and their exponent
  // ==========================================================================
  logic [95:0] vector_q [16];
  logic [7:0]  vector_exponent_q;
  logic        vector_clear;

  assign vector_clear = command_valid && command_op == OP_VACLR;

  // one read port and one adder, shared by the sixteen entries; SVA reads
  // through the same port because it issues only when the lanes are drained
  logic [3:0]  vector_index;
  logic [95:0] vector_read;
  logic [95:0] vector_sum;

  assign vector_index = tree_valid ? tree_index : command_a[3:0];
  assign vector_read  = vector_q[vector_index];
  assign vector_sum   = {vector_read[95:48] + tree_imaginary, vector_read[47:0] + tree_real};

  always_ff @(posedge gated_clk) begin
    if (vector_clear)
      vector_exponent_q <= command_exponent;
    for (int index = 0; index < 16; index++) begin
      if (vector_clear)
        vector_q[index] <= '0;
      else if (tree_valid && tree_index == 4'(index))
        vector_q[index] <= vector_sum;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (!(vector_clear && tree_valid)) else $error("rotation unit: tree sum during a clear");
      assert (!(command_valid && command_op == OP_VA && tree_valid))
        else $error("rotation unit: SVA during a tree sum");
    end
  end

  // ==========================================================================
  // Issue register of the scalar pipe
  // ==========================================================================
  logic               givens_command;
  logic               pipe_command;
  logic               pipe_valid_q;
  logic [5:0]         pipe_op_q;
  logic [5:0]         pipe_dst_q;
  logic [7:0]         pipe_imm_q;
  logic [7:0]         pipe_exponent_q;
  logic [45:0]        pipe_a_q;
  logic [45:0]        pipe_b_q;
  logic [45:0]        pipe_word_q;
  logic [95:0]        pipe_vector_q;
  logic [7:0]         pipe_vector_exponent_q;
  logic signed [25:0] pipe_tridiagonal_q;
  logic [7:0]         pipe_tridiagonal_exponent_q;
  logic signed [25:0] store_value;
  logic [7:0]         common_exponent;

  assign givens_command = (command_op == 6'h26) || (command_op >= 6'h28 && command_op <= 6'h2B);
  assign pipe_command   = (command_op >= 6'h10 && command_op <= 6'h1F && command_op != 6'h14) || command_op == OP_VA
                          || (command_op >= OP_XEB && command_op <= OP_XEI) || command_op == OP_TRST
                          || command_op == OP_XN;

  always_ff @(posedge gated_clk) begin
    if (reset)
      pipe_valid_q <= 1'b0;
    else
      pipe_valid_q <= command_valid && pipe_command;
  end

  always_ff @(posedge gated_clk) begin
    pipe_op_q                   <= command_op;
    pipe_dst_q                  <= command_dst;
    pipe_imm_q                  <= command_imm;
    pipe_exponent_q             <= command_exponent;
    pipe_a_q                    <= read_a;
    pipe_b_q                    <= read_b;
    pipe_word_q                 <= command_word;
    pipe_vector_q               <= vector_read;
    pipe_vector_exponent_q      <= vector_exponent_q;
    pipe_tridiagonal_q          <= store_value;
    pipe_tridiagonal_exponent_q <= common_exponent;
  end

  // the registered S[a] serves the bank store and the angle unit
  assign operand_word = pipe_a_q;

  // operations of the sequencer, the lanes and the angle unit (0x00-0x0F,
  // 0x30-0x3F) and SST pass without effect here
  always @(posedge clk) begin
    if (checking && command_valid && command_op != OP_ST && command_op[5:4] != 2'b00 && command_op[5:4] != 2'b11)
      assert (pipe_command || givens_command || command_op == OP_VACLR)
        else $error("rotation unit: unknown operation %h", command_op);
  end

  // ==========================================================================
  // Scalar pipe, root core, QR
  // ==========================================================================
  logic [23:0] pipe_rsqrt_operand;
  logic [23:0] givens_rsqrt_operand;
  logic        givens_rsqrt_active;
  logic [23:0] rsqrt_root;
  logic        pipe_saturated;
  logic        givens_saturated;

  riftia_scalar_pipe u_scalar_pipe (
    .clk                  (gated_clk),
    .reset                (reset),
    .valid                (pipe_valid_q),
    .operation            (pipe_op_q),
    .destination          (pipe_dst_q),
    .immediate            (pipe_imm_q),
    .given_exponent       (pipe_exponent_q),
    .operand_a            (pipe_a_q),
    .operand_b            (pipe_b_q),
    .immediate_word       (pipe_word_q),
    .load_word            (load_word),
    .vector_value         (pipe_vector_q),
    .vector_exponent      (pipe_vector_exponent_q),
    .tridiagonal_value    (pipe_tridiagonal_q),
    .tridiagonal_exponent (pipe_tridiagonal_exponent_q),
    .rsqrt_operand        (pipe_rsqrt_operand),
    .rsqrt_root           (rsqrt_root),
    .write_valid          (pipe_write),
    .write_index          (pipe_write_index),
    .write_word           (pipe_write_word),
    .saturated            (pipe_saturated),
    .exponent_write       (exponent_write),
    .exponent_index       (exponent_index),
    .exponent_value       (exponent_value)
  );

  // the QR and the scalar reciprocals never use the core in the same cycle;
  // the sequencer issues no SRSQRT or SRECIP while the QR is busy
  riftia_rsqrt u_rsqrt (
    .clk     (gated_clk),
    .operand (givens_rsqrt_active ? givens_rsqrt_operand : pipe_rsqrt_operand),
    .root    (rsqrt_root)
  );

  riftia_givens u_givens (
    .clk             (gated_clk),
    .reset           (reset),
    .command_valid   (command_valid && givens_command),
    .command_op      (command_op),
    .command_a       (command_a),
    .command_b       (command_b),
    .read_active     (givens_read),
    .read_index      (givens_read_index),
    .read_word       (read_a),
    .store_index     (command_a[3:0]),
    .store_value     (store_value),
    .common_exponent (common_exponent),
    .rsqrt_active    (givens_rsqrt_active),
    .rsqrt_operand   (givens_rsqrt_operand),
    .rsqrt_root      (rsqrt_root),
    .threshold       (threshold),
    .source_limit    (source_limit),
    .sweep_limit     (sweep_limit),
    .busy            (givens_busy),
    .givens_word     (givens_word),
    .givens_position (givens_position),
    .rotation_count  (rotation_count),
    .qr_done         (qr_done),
    .sweep_limit_hit (sweep_limit_hit),
    .source_count    (source_count),
    .source_index    (source_index),
    .saturated       (givens_saturated)
  );

  assign qr_busy = givens_busy;

  // saturation pulses one cycle after the write that saturated; the flop runs
  // on the free clock so that a closing gate cannot hold the pulse
  always_ff @(posedge clk) begin
    if (reset)
      saturated <= 1'b0;
    else
      saturated <= (pipe_write && pipe_saturated) || givens_saturated;
  end

endmodule
