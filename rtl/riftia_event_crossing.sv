// ----------------------------------------------------------------------------
// riftia_event_crossing.sv : counter increments from clk to ring_clk
// ----------------------------------------------------------------------------

module riftia_event_crossing (
  input  logic       clk,
  input  logic       reset,
  input  logic       event_detection,
  input  logic       event_result,
  input  logic       event_framing_error,
  input  logic       event_sweep_limit,
  input  logic       event_saturation,

  input  logic       ring_clk,
  input  logic       ring_reset,
  output logic       increment_valid,
  output logic [7:0] increment_detections,
  output logic [7:0] increment_results,
  output logic [7:0] increment_framing_errors,
  output logic [7:0] increment_sweep_limits,
  output logic [7:0] increment_saturations
);

  localparam int KINDS = 5;

  logic               request_q;
  logic               request_sync;
  logic               acknowledge_q;
  logic               acknowledge_sync;
  logic [KINDS-1:0]   event_pulse;
  logic [KINDS*8-1:0] held;
  logic [KINDS*8-1:0] increment_q;
  logic               send;

  assign event_pulse = {event_saturation, event_sweep_limit, event_framing_error, event_result, event_detection};

  // ==========================================================================
  // Compute side
  // ==========================================================================

  logic [7:0]       count_q [KINDS];
  wire  [KINDS-1:0] pending;

  for (genvar k = 0; k < KINDS; k++) begin : g_pending
    assign pending[k] = (count_q[k] != 8'd0);
  end

  assign send = ~request_q & ~acknowledge_sync & (|pending);

  // Saturating event counts since the last transfer. The send select comes
  // last, in parallel with the increment.
  always_ff @(posedge clk) begin
    for (int k = 0; k < KINDS; k++) begin
      if (reset)
        count_q[k] <= 8'd0;
      else if (send)
        count_q[k] <= {7'd0, event_pulse[k]};
      else if (event_pulse[k] && count_q[k] != 8'hFF)
        count_q[k] <= count_q[k] + 8'd1;
    end
  end

  // The held copy has no reset, so a compute reset never changes it while the
  // ring side may be taking it.
  always_ff @(posedge clk) begin
    if (send) begin
      for (int k = 0; k < KINDS; k++)
        held[8 * k +: 8] <= count_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      request_q <= 1'b0;
    else if (send)
      request_q <= 1'b1;
    else if (request_q && acknowledge_sync)
      request_q <= 1'b0;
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
    if (ring_reset) begin
      acknowledge_q   <= 1'b0;
      increment_valid <= 1'b0;
    end else begin
      increment_valid <= request_sync & ~acknowledge_q;
      if (request_sync && !acknowledge_q)
        acknowledge_q <= 1'b1;
      else if (!request_sync && acknowledge_q)
        acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_sync && !acknowledge_q)
      increment_q <= held;
  end

  assign increment_detections     = increment_q[7:0];
  assign increment_results        = increment_q[15:8];
  assign increment_framing_errors = increment_q[23:16];
  assign increment_sweep_limits   = increment_q[31:24];
  assign increment_saturations    = increment_q[39:32];

endmodule
