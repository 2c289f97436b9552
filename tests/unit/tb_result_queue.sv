// ----------------------------------------------------------------------------
// tb_result_queue.sv : result queue unit test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_result_queue;

  localparam real PERIOD = 0.952;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_pin_q;
  logic        rst_q;
  logic        result_push = 1'b0;
  logic [63:0] result_word = '0;
  logic [3:0]  result_free;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        event_result;

  always #(PERIOD / 2) clk = ~clk;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_q     <= rst_pin_q;
  end

  riftia_result_queue u_result_queue (
    .clk          (clk),
    .reset        (~rst_q),
    .port_reset   (~rst_n),
    .result_push  (result_push),
    .result_word  (result_word),
    .result_free  (result_free),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .event_result (event_result)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          errors = 0;
  int          pushed = 0;
  int          popped = 0;
  int          events = 0;
  int          occupancy = 0;
  logic [63:0] expected [$];
  bit          push_random = 1'b0;
  bit          ready_random = 1'b0;
  int          push_percent = 50;
  int          ready_percent = 50;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Inputs change 0.1 ns after each edge and are judged on the next one.
  always @(posedge clk) begin
    bit push_now;
    bit pop_now;

    push_now = result_push;
    pop_now  = res_valid & res_ready;

    if (rst_n && rst_pin_q && rst_q) begin
      if (res_valid !== (occupancy != 0))
        fail($sformatf("res_valid %b with %0d words", res_valid, occupancy));
      if (result_free !== 4'(8 - occupancy))
        fail($sformatf("result_free %0d with %0d words", result_free, occupancy));
      if (push_now && occupancy == 8 && !pop_now)
        fail("bench pushed into a full queue");
    end

    if (pop_now) begin
      if (expected.size() == 0)
        fail("word popped from an empty queue");
      else if (res_data !== expected[0])
        fail($sformatf("res_data %h, expected %h", res_data, expected[0]));
      if (expected.size() != 0)
        void'(expected.pop_front());
      popped++;
    end
    if (push_now) begin
      expected.push_back(result_word);
      pushed++;
    end
    occupancy = occupancy + int'(push_now) - int'(pop_now);

    // the body clears at an edge where the registered copy is low
    if (!rst_q) begin
      occupancy = 0;
      expected.delete();
    end

    if (event_result)
      events++;

    #0.1;
    if (push_random)
      result_push = ($urandom_range(0, 99) < push_percent) && (result_free != 0);
    if (push_random)
      result_word = {$urandom, $urandom};
    if (ready_random)
      res_ready = ($urandom_range(0, 99) < ready_percent);
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;

    // random traffic at several rates
    $display("test: random push and ready");
    push_random  = 1'b1;
    ready_random = 1'b1;
    for (int round = 0; round < 6; round++) begin
      push_percent  = (round % 3 == 0) ? 90 : (round % 3 == 1) ? 30 : 60;
      ready_percent = (round % 2 == 0) ? 20 : 95;
      repeat (400) @(posedge clk);
    end

    // back-pressure: fill with ready low, hold, then drain
    $display("test: full queue");
    ready_random = 1'b0;
    res_ready    = 1'b0;
    push_percent = 100;
    repeat (40) @(posedge clk);
    #0.1;
    if (result_free != 0 || occupancy != 8)
      fail("queue not full under back-pressure");
    push_random = 1'b0;
    result_push = 1'b0;
    res_ready   = 1'b1;
    repeat (12) @(posedge clk);
    #0.1;
    if (occupancy != 0 || res_valid)
      fail("queue not drained");

    // compute reset in mid-traffic: res_valid falls at the first edge at which the pin is low
    $display("test: reset in mid-traffic");
    push_random  = 1'b1;
    ready_random = 1'b1;
    push_percent = 70;
    ready_percent = 30;
    repeat (100) @(posedge clk);
    #0.1;
    push_random  = 1'b0;
    result_push  = 1'b0;
    rst_n = 1'b0;
    @(posedge clk);
    #0.05;
    if (res_valid !== 1'b0)
      fail("res_valid high after the first reset edge");
    // a word taken on the first reset edge still left the queue
    repeat (4) begin
      @(posedge clk);
      #0.05;
      if (res_valid !== 1'b0)
        fail("res_valid high in reset");
    end
    #0.05;
    rst_n = 1'b1;
    do begin
      @(posedge clk);
      #0.1;
    end while (!rst_q);
    // the first cycle after reset: a push must be taken
    result_push = 1'b1;
    result_word = 64'h0123_4567_89AB_CDEF;
    res_ready   = 1'b1;
    ready_random = 1'b0;
    @(posedge clk);
    #0.1;
    result_push = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    if (popped == 0 || expected.size() != 0)
      fail("word pushed after reset did not come out");

    repeat (10) @(posedge clk);
    if (events != popped)
      fail($sformatf("%0d result events for %0d words", events, popped));
    if (errors == 0)
      $display("PASS tb_result_queue (%0d words)", popped);
    else
      $display("FAIL tb_result_queue: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("FAIL tb_result_queue: watchdog");
    $finish;
  end

endmodule
