// ----------------------------------------------------------------------------
// tb_config_crossing.sv : compute reset across configuration transfers
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_config_crossing;

  // restart delay of 6 ring_clk + 12 clk cycles at the nominal periods, less
  // the two cycles of the reset pin's registers that this bench leaves out
  localparam int RESTART_LIMIT = 34;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        reset = 1'b1;
  logic        ring_reset = 1'b1;
  logic        configured;
  logic [15:0] config_threshold;
  logic [2:0]  config_source_limit;
  logic [5:0]  config_sweep_limit;
  logic [15:0] ring_threshold = 16'h1111;
  logic [2:0]  ring_source_limit = 3'd4;
  logic [5:0]  ring_sweep_limit = 6'd40;

  real         ring_phase;

  always #0.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("ring_phase=%f", ring_phase))
      ring_phase = 0.0;
    #(ring_phase);
    forever #2.0 ring_clk = ~ring_clk;
  end

  riftia_config_crossing dut (
    .clk                 (clk),
    .reset               (reset),
    .configured          (configured),
    .config_threshold    (config_threshold),
    .config_source_limit (config_source_limit),
    .config_sweep_limit  (config_sweep_limit),
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_threshold      (ring_threshold),
    .ring_source_limit   (ring_source_limit),
    .ring_sweep_limit    (ring_sweep_limit)
  );

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Each trial cuts the running transfers at another clk cycle with a compute
  // reset of 4 to 20 cycles, changes the ring's value at its last ring edge
  // and expects the first copy loaded after it to hold the new value.
  int errors = 0;
  int worst = 0;
  int trials = 0;

  task automatic trial(input int offset, input int length, input logic [15:0] value);
    int cycles;
    @(posedge clk);
    repeat (offset) @(posedge clk);
    reset <= 1'b1;
    repeat (length) @(posedge clk);
    @(posedge ring_clk);
    ring_threshold <= value;
    @(posedge clk);
    reset <= 1'b0;
    cycles = 0;
    @(posedge clk);
    while (!configured && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    trials++;
    if (!configured) begin
      $display("error: offset %0d, length %0d: no configuration after %0d cycles", offset, length, cycles);
      errors++;
    end else if (config_threshold !== value) begin
      $display("error: offset %0d, length %0d: loaded 0x%04h, ring holds 0x%04h since the reset", offset, length,
               config_threshold, value);
      errors++;
    end
    if (cycles > worst)
      worst = cycles;
  endtask

  initial begin
    repeat (8) @(posedge ring_clk);
    ring_reset <= 1'b0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    wait (configured);
    for (int offset = 0; offset < 24; offset++) begin
      for (int length = 3; length < 16; length++) begin
        trial(offset, length, 16'(16'h2000 + offset));
        trial(offset, length, 16'(16'h3000 + offset));
      end
    end
    $display("trials %0d, errors %0d, worst restart %0d cycles (limit %0d)", trials, errors, worst,
             RESTART_LIMIT);
    if (worst > RESTART_LIMIT) begin
      $display("error: restart took %0d cycles", worst);
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS config_crossing");
    else
      $display("UNIT FAIL config_crossing");
    $finish;
  end

endmodule
