// ----------------------------------------------------------------------------
// reset_x.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  real           clk_period  = 0.952;
  real           ring_period = 4.0;

  logic          clk         = 1'b0;
  logic          ring_clk    = 1'b0;
  logic          rst_n       = 1'b0;
  logic          ring_rst_n  = 1'b0;

  logic          det_valid   = 1'b0;
  logic          det_ready;
  logic          det_first   = 1'b0;
  logic [127:0]  det_data    = '0;
  logic [15:0]   det_tag     = '0;
  logic          res_valid;
  logic          res_ready   = 1'b1;
  logic [63:0]   res_data;
  logic [7:0]    ring_in_data  = 8'h00;
  logic          ring_in_frame = 1'b0;
  logic [7:0]    ring_out_data;
  logic          ring_out_frame;
  logic          scan_en     = 1'b0;
  logic [16:0]   scan_in     = '0;
  logic [16:0]   scan_out;

  int            errors      = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.952;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  riftia_doa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_first      (det_first),
    .det_data       (det_data),
    .det_tag        (det_tag),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks, armed from the first edge at which each reset pin is low
  // ==========================================================================

  bit compute_armed = 1'b0;
  bit ring_armed    = 1'b0;

  always @(posedge clk) if (!rst_n) compute_armed <= 1'b1;
  always @(posedge ring_clk) if (!ring_rst_n) ring_armed <= 1'b1;

  always @(negedge clk) begin
    if (compute_armed && $isunknown({det_ready, res_valid})) begin
      errors = errors + 1;
      if (errors <= 10) $display("ERROR %0t det_ready %b res_valid %b", $realtime, det_ready, res_valid);
    end
    if (compute_armed && res_valid === 1'b1 && $isunknown(res_data)) begin
      errors = errors + 1;
      if (errors <= 10) $display("ERROR %0t res_data %h while res_valid", $realtime, res_data);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && $isunknown({ring_out_frame, ring_out_data})) begin
      errors = errors + 1;
      if (errors <= 10) $display("ERROR %0t ring_out %b/%h", $realtime, ring_out_frame, ring_out_data);
    end
  end

  // ==========================================================================
  // Sequence: both resets from power-up, then each alone
  // ==========================================================================

  initial begin
    repeat (8) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (400) @(negedge clk);

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);

    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (100) @(negedge ring_clk);

    if (!compute_armed || !ring_armed) errors = errors + 1;
    if (det_ready !== 1'b1) begin
      errors = errors + 1;
      $display("ERROR det_ready %b, expected high once the configuration has arrived", det_ready);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
