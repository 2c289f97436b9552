// ----------------------------------------------------------------------------
// riftia_rotation_unit.sv : scalar registers, VA return, scalar operations, QR
// ----------------------------------------------------------------------------

module riftia_rotation_unit (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // scalar instruction in its issue cycle
  input  logic               command_valid,
  input  logic               command_enable,    // a superset of command_valid, for the clock gate only
  input  logic [5:0]         command_op,
  input  logic [4:0]         command_dst,
  input  logic [4:0]         command_a,
  input  logic [4:0]         command_b,
  input  logic [7:0]         command_imm,
  input  logic [45:0]        command_word,
  input  logic [7:0]         command_exponent,
  input  logic [45:0]        load_word,
  input  logic [45:0]        dmax_word,
  output logic [45:0]        operand_word,

  // lanes: broadcast read, scalar writes
  input  logic               broadcast_load,    // a superset of the groups that read a scalar
  input  logic [4:0]         broadcast_index,
  output logic [45:0]        broadcast_word,
  input  logic               lane_write,
  input  logic [4:0]         lane_write_index,
  input  logic [45:0]        lane_write_word,

  // VA return
  input  logic               return_held,       // the VA read port is the lane control's
  input  logic [3:0]         return_entry,
  input  logic               return_issued,     // a group returned VA[entry] in the cycle before
  input  logic               return_scalar,     // and its word goes to S[return_register]
  input  logic [4:0]         return_register,
  output logic               return_valid,
  output logic [45:0]        return_word,

  // reduction tree
  input  logic               tree_valid,
  input  logic               tree_first,
  input  logic [3:0]         tree_index,
  input  logic [47:0]        tree_real,
  input  logic [47:0]        tree_imaginary,
  input  logic [8:0]         tree_exponent,

  // detection context
  input  logic               context_start,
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
  output logic [9:0]         write_slots,
  output logic               saturated
);

  localparam logic [5:0] OP_SIGN   = 6'h14;
  localparam logic [5:0] OP_ADD    = 6'h15;
  localparam logic [5:0] OP_SUB    = 6'h16;
  localparam logic [5:0] OP_MUL    = 6'h17;
  localparam logic [5:0] OP_MULC   = 6'h18;
  localparam logic [5:0] OP_MAX    = 6'h1A;
  localparam logic [5:0] OP_RECIP  = 6'h1D;
  localparam logic [5:0] OP_VA     = 6'h21;
  localparam logic [5:0] OP_XEW    = 6'h24;
  localparam logic [5:0] OP_XEI    = 6'h25;
  localparam logic [5:0] OP_TRLD   = 6'h26;
  localparam logic [5:0] OP_TRST   = 6'h27;
  localparam logic [5:0] OP_SRC    = 6'h2B;
  localparam logic [5:0] OP_XN     = 6'h2C;
  localparam logic [5:0] OP_DMAX   = 6'h2E;
  localparam logic [5:0] OP_ANGLE  = 6'h38;

  // ==========================================================================
  // Operation classes
  // ==========================================================================
  logic givens_command;
  logic pipe_command;
  logic [3:0] latency;

  assign givens_command = (command_op == OP_TRLD) || (command_op >= 6'h28 && command_op <= 6'h2B);
  assign pipe_command   = (command_op >= 6'h10 && command_op <= 6'h1F) || command_op == OP_VA
                          || command_op == OP_XEW || command_op == OP_XEI || command_op == OP_TRST
                          || command_op == OP_XN || command_op == OP_DMAX;

  // scalar write latency, zero where nothing is written
  always_comb begin
    if (command_op == OP_RECIP)
      latency = 4'd10;
    else if (command_op == OP_MAX)
      latency = 4'd3;
    else if ((command_op >= 6'h10 && command_op <= OP_SIGN) || command_op == 6'h1E || command_op == 6'h1F
             || command_op == OP_DMAX)
      latency = 4'd2;
    else if ((command_op >= 6'h15 && command_op <= 6'h1C) || command_op == OP_VA || command_op == OP_TRST
             || command_op == OP_XN)
      latency = 4'd6;
    else
      latency = 4'd0;
  end

  // ==========================================================================
  // Clock gate: on for commands, lane traffic, and a window after a command
  // ==========================================================================
  logic       gated_clk;
  logic [3:0] activity_q;
  logic       givens_busy;
  logic [6:1] return_active;
  logic       return_write_q;

  riftia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (command_enable | lane_write | tree_valid | (|return_active)
                  | return_write_q | (activity_q != 4'd0) | givens_busy | context_start | reset),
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

  // scalar pipe writes ahead, for the scoreboard
  logic [9:0] slots_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      slots_q <= '0;
    else if (command_valid && latency >= 4'd2)
      slots_q <= (slots_q >> 1) | (10'd1 << (latency - 4'd2));
    else
      slots_q <= slots_q >> 1;
  end

  assign write_slots = slots_q;

  // ==========================================================================
  // Scalar registers S0..S31: read ports A, B and C, one write port
  // ==========================================================================
  // port A serves operand a and the Givens load, port B operand b, port C the
  // broadcast. The words have clock gates of their own in place of a load
  // multiplexer on each bit. None of them is reset, so their gates stay shut
  // in reset.
  logic        givens_read;
  logic [5:0]  givens_read_index;
  logic [4:0]  read_a_index;
  logic [45:0] read_a;
  logic [45:0] read_b;
  logic [45:0] read_broadcast;

  assign read_a_index = givens_read ? givens_read_index[4:0] : command_a;

  logic        pipe_write;
  logic [4:0]  pipe_write_index;
  logic [45:0] pipe_write_word;
  logic [4:0]  return_write_index_q;
  logic [45:0] return_write_word_q;
  logic        write_enable;
  logic [4:0]  write_index;
  logic [45:0] write_word;

  always_comb begin
    write_enable = pipe_write || lane_write || return_write_q;
    if (pipe_write) begin
      write_index = pipe_write_index;
      write_word  = pipe_write_word;
    end else if (return_write_q) begin
      write_index = return_write_index_q;
      write_word  = return_write_word_q;
    end else begin
      write_index = lane_write_index;
      write_word  = lane_write_word;
    end
  end

  riftia_scalar_file u_scalar_file (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_word   (write_word),
    .read_index_a (read_a_index),
    .read_word_a  (read_a),
    .read_index_b (command_b),
    .read_word_b  (read_b),
    .read_index_c (broadcast_index),
    .read_word_c  (read_broadcast)
  );

  // The register also loads for a presented group that does not issue. No
  // group uses the word after the cycle that follows its own read, and the
  // group that issues loads its word last.
  logic broadcast_clk;

  riftia_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_word <= read_broadcast;
  end

  // ==========================================================================
  // Tree accumulators VA0..VA15 and their exponents EVA0..EVA15
  // ==========================================================================
  // The sequencer issues no sva while return_held is asserted, so the port
  // goes to the lane control's entry then. The read register also loads in
  // held cycles without a return, which no later stage takes.
  logic              sva_read;
  logic              sva_read_q;
  logic              vector_request;
  logic [3:0]        vector_index;
  logic [3:1]        vector_stage;
  logic [3:2]        vector_stage_q;
  logic [95:0]       vector_value;
  logic signed [8:0] vector_exponent;

  assign sva_read       = command_valid && command_op == OP_VA;
  assign vector_request = sva_read || return_held;
  assign vector_index   = return_held ? return_entry : command_a[3:0];

  riftia_va_file u_va_file (
    .clk            (clk),
    .scan_en        (scan_en),
    .tree_valid     (tree_valid),
    .tree_first     (tree_first),
    .tree_index     (tree_index),
    .tree_real      (tree_real),
    .tree_imaginary (tree_imaginary),
    .tree_exponent  (tree_exponent),
    .read_index     (vector_index),
    .read_value     (vector_value),
    .read_exponent  (vector_exponent)
  );

  // ==========================================================================
  // VA entry of sva or a VA return: read in t, normalised in t+3..t+5
  // ==========================================================================
  // The entry waits two cycles to reach the scalar pipe's normaliser beside
  // the pipe's own cycle 3, and the sequencer keeps the two apart. It is read
  // in t because a tree total may land in it at the end of t.
  logic              vector_read_clk;
  logic              vector_wait_clk;
  logic              vector_hold_clk;
  logic [95:0]       vector_read_q;
  logic signed [8:0] vector_read_exponent_q;
  logic [95:0]       vector_wait_q;
  logic signed [8:0] vector_wait_exponent_q;
  logic [95:0]       vector_hold_q;
  logic signed [8:0] vector_hold_exponent_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sva_read_q     <= 1'b0;
      vector_stage_q <= '0;
    end else begin
      sva_read_q     <= sva_read;
      vector_stage_q <= vector_stage[2:1];
    end
  end

  assign vector_stage = {vector_stage_q, sva_read_q || return_issued};

  riftia_clock_gate u_vector_read_gate (
    .clk         (clk),
    .enable      (vector_request),
    .test_enable (scan_en),
    .gated_clk   (vector_read_clk)
  );

  riftia_clock_gate u_vector_wait_gate (
    .clk         (clk),
    .enable      (vector_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (vector_wait_clk)
  );

  riftia_clock_gate u_vector_hold_gate (
    .clk         (clk),
    .enable      (vector_stage_q[2]),
    .test_enable (scan_en),
    .gated_clk   (vector_hold_clk)
  );

  always_ff @(posedge vector_read_clk) begin
    vector_read_q          <= vector_value;
    vector_read_exponent_q <= vector_exponent;
  end

  always_ff @(posedge vector_wait_clk) begin
    vector_wait_q          <= vector_read_q;
    vector_wait_exponent_q <= vector_read_exponent_q;
  end

  always_ff @(posedge vector_hold_clk) begin
    vector_hold_q          <= vector_wait_q;
    vector_hold_exponent_q <= vector_wait_exponent_q;
  end

  // ==========================================================================
  // VA return: on the output in t+6, into a scalar register in t+7
  // ==========================================================================
  logic [6:1]  return_scalar_q;
  logic [4:0]  return_register_q [1:6];
  logic [45:0] vector_word;
  logic        vector_saturated;
  logic [45:0] return_word_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      return_active[6:2]   <= '0;
      return_scalar_q[6:2] <= '0;
    end else begin
      return_active[6:2]   <= return_active[5:1];
      return_scalar_q[6:2] <= return_scalar_q[5:1];
    end
  end

  assign return_active[1]   = return_issued;
  assign return_scalar_q[1] = return_issued && return_scalar;

  assign return_register_q[1] = return_register;

  always_ff @(posedge gated_clk) begin
    for (int stage = 2; stage <= 6; stage++)
      return_register_q[stage] <= return_register_q[stage - 1];
  end

  logic return_word_clk;
  logic return_write_clk;

  riftia_clock_gate u_return_word_gate (
    .clk         (clk),
    .enable      (return_active[5]),
    .test_enable (scan_en),
    .gated_clk   (return_word_clk)
  );

  riftia_clock_gate u_return_write_gate (
    .clk         (clk),
    .enable      (return_scalar_q[6]),
    .test_enable (scan_en),
    .gated_clk   (return_write_clk)
  );

  always_ff @(posedge return_word_clk) begin
    return_word_q <= vector_word;
  end

  assign return_valid = return_active[6];
  assign return_word  = return_word_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      return_write_q <= 1'b0;
    else
      return_write_q <= return_scalar_q[6];
  end

  always_ff @(posedge return_write_clk) begin
    return_write_index_q <= return_register_q[6];
    return_write_word_q  <= return_word_q;
  end

  // ==========================================================================
  // Issue register of the scalar pipe
  // ==========================================================================
  logic               pipe_valid_q;
  logic [5:0]         pipe_op_q;
  logic [4:0]         pipe_dst_q;
  logic [7:0]         pipe_imm_q;
  logic [7:0]         pipe_exponent_q;
  logic [45:0]        pipe_a_q;
  logic [45:0]        pipe_b_q;
  logic [45:0]        pipe_word_q;
  logic signed [25:0] pipe_tridiagonal_q;
  logic [7:0]         pipe_tridiagonal_exponent_q;
  logic signed [25:0] store_value;
  logic [7:0]         common_exponent;
  logic [2:0]         selected_count;
  logic [3:0][3:0]    selected_index;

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
    pipe_tridiagonal_q          <= store_value;
    pipe_tridiagonal_exponent_q <= common_exponent;
  end

  // the registered S[a] serves the angle unit
  assign operand_word = pipe_a_q;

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
    .dmax_word            (dmax_word),
    .tridiagonal_value    (pipe_tridiagonal_q),
    .tridiagonal_exponent (pipe_tridiagonal_exponent_q),
    .vector_valid         (vector_stage_q[3]),
    .vector_real          ($signed(vector_hold_q[47:0])),
    .vector_imaginary     ($signed(vector_hold_q[95:48])),
    .vector_exponent      (vector_hold_exponent_q),
    .vector_word          (vector_word),
    .vector_saturated     (vector_saturated),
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
    .scan_en         (scan_en),
    .command_valid   (command_valid && givens_command),
    .command_op      (command_op),
    .command_a       ({1'b0, command_a}),
    .command_b       ({1'b0, command_b}),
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
    .source_count    (selected_count),
    .source_index    (selected_index),
    .saturated       (givens_saturated)
  );

  assign qr_busy = givens_busy;

  // wcov clears NSRC and IDX0..IDX3 of the new detection until its ssrc,
  // at which the Givens datapath clears its own
  logic sources_cleared_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      sources_cleared_q <= 1'b0;
    else if (context_start)
      sources_cleared_q <= 1'b1;
    else if (command_valid && command_op == OP_SRC)
      sources_cleared_q <= 1'b0;
  end

  assign source_count = sources_cleared_q ? 3'd0 : selected_count;
  assign source_index = sources_cleared_q ? '0 : selected_index;

  // saturation pulses one cycle after the write or normalisation that
  // saturated; the flop runs on the free clock so that a closing gate cannot
  // hold the pulse
  always_ff @(posedge clk) begin
    if (reset)
      saturated <= 1'b0;
    else
      saturated <= (pipe_write && pipe_saturated) || givens_saturated
                   || (vector_saturated && return_active[5]);
  end

  // ==========================================================================
  // Issue rules of the two read ports and the one write port
  // ==========================================================================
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
    if (checking) begin
      assert ($countones({pipe_write, lane_write, return_write_q}) <= 1)
        else $error("rotation unit: two scalar writes in one cycle");
      assert (pipe_write == slots_q[0]) else $error("rotation unit: scalar write outside its slot");
      assert (!(sva_read && return_held)) else $error("rotation unit: sva while the lane control holds the VA port");
      assert (!(sva_read_q && return_issued)) else $error("rotation unit: sva and VA return in one cycle");
      assert (!(command_valid && givens_read)) else $error("rotation unit: instruction during the QR load");
    end
  end

  always @(posedge clk) begin
    if (checking && command_valid) begin
      assert (pipe_command || givens_command || command_op == OP_ANGLE)
        else $error("rotation unit: unknown operation %h", command_op);
      if (command_op == OP_TRLD)
        assert (command_a <= 5'd16) else $error("rotation unit: strld d words beyond S31");
      if (command_op == OP_TRLD)
        assert (command_b <= 5'd17) else $error("rotation unit: strld e words beyond S31");
      if (command_op == OP_TRST)
        assert (!givens_busy) else $error("rotation unit: strst while the QR runs");
    end
  end

endmodule
