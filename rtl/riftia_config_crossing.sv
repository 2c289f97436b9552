// ----------------------------------------------------------------------------
// riftia_config_crossing.sv : configuration transfer from ring_clk to clk
// ----------------------------------------------------------------------------

module riftia_config_crossing (
  input  logic        clk,
  input  logic        reset,
  output logic        configured,
  output logic [15:0] config_threshold,
  output logic [2:0]  config_source_limit,
  output logic [5:0]  config_sweep_limit,

  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [15:0] ring_threshold,
  input  logic [2:0]  ring_source_limit,
  input  logic [5:0]  ring_sweep_limit
);

  logic        request_q;
  logic        request_sync;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic [15:0] held_threshold;
  logic [2:0]  held_source_limit;
  logic [5:0]  held_sweep_limit;

  // ==========================================================================
  // Compute side
  // ==========================================================================

  // The acknowledge synchronizer shows the ring side from the third cycle
  // after a reset. The request waits for it, so that an acknowledge left high
  // by a transfer that the reset cut is seen to fall, and its held copy from
  // before the reset is never taken.
  logic [1:0] settle_q;

  always_ff @(posedge clk) begin
    if (reset)
      settle_q <= 2'd0;
    else if (settle_q != 2'd2)
      settle_q <= settle_q + 2'd1;
  end

  // The compute side asks again as soon as a transfer ends, so a ring write
  // or a ring reset reaches it within one round.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q  <= 1'b0;
      configured <= 1'b0;
    end else if (!request_q && !acknowledge_sync && settle_q == 2'd2) begin
      request_q <= 1'b1;
    end else if (request_q && acknowledge_sync) begin
      request_q  <= 1'b0;
      configured <= 1'b1;
    end
  end

  // held registers are stable while the acknowledge is up
  always_ff @(posedge clk) begin
    if (request_q && acknowledge_sync) begin
      config_threshold    <= held_threshold;
      config_source_limit <= held_source_limit;
      config_sweep_limit  <= held_sweep_limit;
    end
  end

  riftia_sync2 u_acknowledge_sync (
    .clk (clk),
    .rst (reset),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Ring side
  // ==========================================================================

  riftia_sync2 u_request_sync (
    .clk (ring_clk),
    .rst (ring_reset),
    .d   (request_q),
    .q   (request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      acknowledge_q <= 1'b0;
    else if (request_sync && !acknowledge_q)
      acknowledge_q <= 1'b1;
    else if (!request_sync && acknowledge_q)
      acknowledge_q <= 1'b0;
  end

  // The held copy has no reset, so a ring reset never changes it while the
  // compute side may be taking it.
  always_ff @(posedge ring_clk) begin
    if (request_sync && !acknowledge_q) begin
      held_threshold    <= ring_threshold;
      held_source_limit <= ring_source_limit;
      held_sweep_limit  <= ring_sweep_limit;
    end
  end

endmodule
