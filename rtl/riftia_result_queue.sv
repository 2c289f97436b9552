// ----------------------------------------------------------------------------
// riftia_result_queue.sv : eight-word result FIFO and output port
// ----------------------------------------------------------------------------

module riftia_result_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,

  input  logic        result_push,
  input  logic [63:0] result_word,
  output logic [3:0]  result_free,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  output logic        event_result
);

  localparam int DEPTH  = 8;
  localparam int STORED = DEPTH - 1;

  // The head word sits in the port register and the other seven in a ring
  // buffer behind it. res_ready arrives late in the cycle, so it only selects
  // the next values of the port register and the pointers. The buffer's head
  // word is already decoded from a registered pointer.
  logic [63:0]       storage [STORED];
  logic [STORED-1:0] head;
  logic [STORED-1:0] tail;
  logic [2:0]        stored_count;
  logic [63:0]       head_word;
  logic [63:0]       port_word;
  logic              valid_q;

  logic              pop;
  logic              storage_empty;
  logic              take_next;
  logic              push_direct;
  logic              push_store;
  logic              valid_next;
  logic [2:0]        stored_next;
  logic [3:0]        free_next;

  assign pop           = valid_q & res_ready;
  assign storage_empty = (stored_count == 3'd0);
  assign take_next     = pop & ~storage_empty;
  assign push_direct   = result_push & storage_empty & (~valid_q | pop);
  assign push_store    = result_push & ~push_direct;

  // Both outcomes are formed ahead of res_ready, which only selects one.
  logic [2:0] stored_if_pop;
  logic [2:0] stored_if_hold;
  logic [3:0] free_if_pop;
  logic [3:0] free_if_hold;

  assign stored_if_pop  = storage_empty ? 3'd0 : stored_count - 3'd1 + {2'd0, result_push};
  assign stored_if_hold = stored_count + {2'd0, result_push & (valid_q | ~storage_empty)};
  assign free_if_hold   = result_free - {3'd0, result_push};
  assign free_if_pop    = free_if_hold + 4'd1;

  assign valid_next  = pop ? (result_push | ~storage_empty) : (valid_q | result_push);
  assign stored_next = pop ? stored_if_pop : stored_if_hold;
  assign free_next   = pop ? free_if_pop : free_if_hold;

  // one-hot pointers, so the head word is an AND-OR of the slots
  always_comb begin
    head_word = 64'd0;
    for (int i = 0; i < STORED; i++)
      head_word = head_word | (storage[i] & {64{head[i]}});
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (take_next)
      port_word <= head_word;
    else if (push_direct)
      port_word <= result_word;
  end

  // the pin clears the port's valid at once
  always_ff @(posedge clk) begin
    valid_q <= ~port_reset & ~reset & valid_next;
  end

  assign res_valid = valid_q;
  assign res_data  = port_word;

  // ==========================================================================
  // Ring buffer
  // ==========================================================================

  // A push always writes the free tail slot, and only a stored push moves the
  // tail.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORED; i++)
      if (result_push && tail[i])
        storage[i] <= result_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head         <= STORED'(1);
      tail         <= STORED'(1);
      stored_count <= 3'd0;
      result_free  <= 4'(DEPTH);
    end else begin
      if (take_next)
        head <= {head[STORED-2:0], head[STORED-1]};
      if (push_store)
        tail <= {tail[STORED-2:0], tail[STORED-1]};
      stored_count <= stored_next;
      result_free  <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      event_result <= 1'b0;
    else
      event_result <= pop;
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

  // engine protocol
  always_ff @(posedge clk) begin
    if (checking && result_push)
      assert (result_free != 4'd0) else $error("riftia_result_queue: push into a full queue");
  end

endmodule
