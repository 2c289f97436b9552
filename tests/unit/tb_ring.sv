// ----------------------------------------------------------------------------
// tb_ring.sv : ring slice and crossings unit test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_ring;

  localparam real CLK_PERIOD  = 0.952;
  localparam real RING_PERIOD = 4.0;

  localparam logic [1:0] OP_NONE     = 2'b00;
  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_ANSWERED = 2'b11;

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD      = 8'h04;
  localparam logic [7:0] ADDRESS_SOURCE_LIMIT   = 8'h08;
  localparam logic [7:0] ADDRESS_DETECTIONS     = 8'h0C;
  localparam logic [7:0] ADDRESS_RESULTS        = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h14;
  localparam logic [7:0] ADDRESS_SWEEP_LIMITS   = 8'h18;
  localparam logic [7:0] ADDRESS_SATURATIONS    = 8'h1C;
  localparam logic [7:0] ADDRESS_SWEEP_LIMIT    = 8'h20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Resets as in the top
  // ==========================================================================

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic neighbour_rst_n = 1'b0;
  logic rst_pin_q;
  logic rst_q;
  logic ring_rst_pin_q;
  logic ring_rst_q;
  logic neighbour_rst_pin_q;
  logic neighbour_rst_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_q     <= rst_pin_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_pin_q      <= ring_rst_n;
    ring_rst_q          <= ring_rst_pin_q;
    neighbour_rst_pin_q <= neighbour_rst_n;
    neighbour_rst_q     <= neighbour_rst_pin_q;
  end

  // ==========================================================================
  // Slice under test, its crossings, and a neighbour slice downstream
  // ==========================================================================

  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b1;
  logic [7:0]  middle_data;
  logic        middle_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] ring_threshold;
  logic [2:0]  ring_source_limit;
  logic [5:0]  ring_sweep_limit;
  logic        configured;
  logic [15:0] config_threshold;
  logic [2:0]  config_source_limit;
  logic [5:0]  config_sweep_limit;
  logic [4:0]  event_pulse = '0;
  logic        increment_valid;
  logic [7:0]  increment_detections;
  logic [7:0]  increment_results;
  logic [7:0]  increment_framing_errors;
  logic [7:0]  increment_sweep_limits;
  logic [7:0]  increment_saturations;

  riftia_ring_slice #(
    .LANES   (4),
    .RING_ID (6'h01)
  ) u_slice (
    .ring_clk                 (ring_clk),
    .ring_reset               (~ring_rst_q),
    .ring_port_reset          (~ring_rst_n),
    .scan_en                  (1'b0),
    .ring_in_data             (ring_in_data),
    .ring_in_frame            (ring_in_frame),
    .ring_out_data            (middle_data),
    .ring_out_frame           (middle_frame),
    .threshold                (ring_threshold),
    .source_limit             (ring_source_limit),
    .sweep_limit              (ring_sweep_limit),
    .increment_valid          (increment_valid),
    .increment_detections     (increment_detections),
    .increment_results        (increment_results),
    .increment_framing_errors (increment_framing_errors),
    .increment_sweep_limits   (increment_sweep_limits),
    .increment_saturations    (increment_saturations)
  );

  riftia_config_crossing u_config_crossing (
    .clk                 (clk),
    .reset               (~rst_q),
    .configured          (configured),
    .config_threshold    (config_threshold),
    .config_source_limit (config_source_limit),
    .config_sweep_limit  (config_sweep_limit),
    .ring_clk            (ring_clk),
    .ring_reset          (~ring_rst_q),
    .ring_threshold      (ring_threshold),
    .ring_source_limit   (ring_source_limit),
    .ring_sweep_limit    (ring_sweep_limit)
  );

  riftia_event_crossing u_event_crossing (
    .clk                      (clk),
    .reset                    (~rst_q),
    .event_detection          (event_pulse[0]),
    .event_result             (event_pulse[1]),
    .event_framing_error      (event_pulse[2]),
    .event_sweep_limit        (event_pulse[3]),
    .event_saturation         (event_pulse[4]),
    .ring_clk                 (ring_clk),
    .ring_reset               (~ring_rst_q),
    .increment_valid          (increment_valid),
    .increment_detections     (increment_detections),
    .increment_results        (increment_results),
    .increment_framing_errors (increment_framing_errors),
    .increment_sweep_limits   (increment_sweep_limits),
    .increment_saturations    (increment_saturations)
  );

  riftia_ring_slice #(
    .LANES   (4),
    .RING_ID (6'h02)
  ) u_neighbour (
    .ring_clk                 (ring_clk),
    .ring_reset               (~neighbour_rst_q),
    .ring_port_reset          (~neighbour_rst_n),
    .scan_en                  (1'b0),
    .ring_in_data             (middle_data),
    .ring_in_frame            (middle_frame),
    .ring_out_data            (ring_out_data),
    .ring_out_frame           (ring_out_frame),
    .threshold                (),
    .source_limit             (),
    .sweep_limit              (),
    .increment_valid          (1'b0),
    .increment_detections     (8'd0),
    .increment_results        (8'd0),
    .increment_framing_errors (8'd0),
    .increment_sweep_limits   (8'd0),
    .increment_saturations    (8'd0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // the slice sends no-operation frames while its pin or its body reset is low
  always @(posedge ring_clk) begin
    #0.1;
    if ((!ring_rst_pin_q || !ring_rst_q) && (middle_frame !== 1'b1 || middle_data !== 8'h00))
      fail("slice output is not a no-operation frame during reset");
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  logic [7:0] response [7];
  logic       response_frame [7];

  task automatic ring_byte(input logic frame, input logic [7:0] data);
    ring_in_frame = frame;
    ring_in_data  = data;
    @(posedge ring_clk);
    #0.1;
  endtask

  // Sends one packet and two idle bytes. response[i] is byte i as it left the neighbour.
  task automatic packet(input logic [1:0] op, input logic [5:0] id, input logic [7:0] address,
                        input logic [31:0] data);
    logic [7:0] bytes [8];
    bytes = '{{op, id}, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00};
    for (int i = 0; i < 8; i++) begin
      ring_in_frame = (i == 0);
      ring_in_data  = bytes[i];
      @(posedge ring_clk);
      #0.1;
      if (i >= 1) begin
        response[i - 1]       = ring_out_data;
        response_frame[i - 1] = ring_out_frame;
      end
    end
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic ring_read(input logic [5:0] id, input logic [7:0] address, output logic [31:0] value);
    packet(OP_READ, id, address, 32'h0);
    value = {response[5], response[4], response[3], response[2]};
    if (response[0] !== {OP_ANSWERED, id} || response_frame[0] !== 1'b1)
      fail($sformatf("read of slice %0d address %h not answered (header %h)", id, address, response[0]));
    if (response[1] !== address)
      fail("address byte changed");
  endtask

  task automatic ring_write(input logic [5:0] id, input logic [7:0] address, input logic [31:0] value);
    packet(OP_WRITE, id, address, value);
    if (response[0] !== {OP_ANSWERED, id})
      fail($sformatf("write to slice %0d address %h not answered", id, address));
    if ({response[5], response[4], response[3], response[2]} !== value)
      fail("write data changed on its way");
  endtask

  task automatic expect_read(input logic [5:0] id, input logic [7:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    ring_read(id, address, value);
    if (value !== expected)
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  // ==========================================================================
  // Event source
  // ==========================================================================

  int  sent [5] = '{0, 0, 0, 0, 0};
  int  percent [5] = '{0, 0, 0, 0, 0};
  bit  events_on = 1'b0;

  always @(posedge clk) begin
    for (int k = 0; k < 5; k++)
      if (event_pulse[k] && rst_q)
        sent[k]++;
    #0.1;
    for (int k = 0; k < 5; k++)
      event_pulse[k] = events_on && ($urandom_range(0, 99) < percent[k]);
  end

  task automatic clear_counters();
    for (int k = 0; k < 5; k++) begin
      ring_write(6'h01, ADDRESS_DETECTIONS + 8'(4 * k), 32'h0);
      sent[k] = 0;
    end
  endtask

  task automatic check_counters(input string what);
    for (int k = 0; k < 5; k++)
      expect_read(6'h01, ADDRESS_DETECTIONS + 8'(4 * k), 32'(sent[k]), $sformatf("%s, counter %0d", what, k));
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  task automatic pulse_ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    // bytes are taken again from the third edge with the pin high
    repeat (2) @(posedge ring_clk);
    #0.1;
  endtask

  task automatic pulse_compute_reset(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic wait_configured(input logic [15:0] threshold, input logic [2:0] limit, input string what,
                                 input logic [5:0] sweeps = 6'd40);
    int cycles;
    cycles = 0;
    while (!(configured && config_threshold === threshold && config_source_limit === limit &&
             config_sweep_limit === sweeps)) begin
      @(posedge clk);
      #0.1;
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: configuration %h/%0d not seen on the compute side", what, threshold, limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic [31:0] last_value;
    realtime     written_at;
    realtime     latency;
    realtime     worst_latency;

    repeat (5) @(posedge ring_clk);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    neighbour_rst_n = 1'b1;
    repeat (3) ring_byte(1'b1, 8'h00);

    $display("test: identifier, reset values, other slices");
    expect_read(6'h01, ADDRESS_ID, 32'h5244_0401, "identifier");
    expect_read(6'h02, ADDRESS_ID, 32'h5244_0402, "neighbour identifier");
    expect_read(6'h01, ADDRESS_THRESHOLD, 32'h0000_0200, "threshold reset value");
    expect_read(6'h01, ADDRESS_SOURCE_LIMIT, 32'h0000_0004, "source limit reset value");
    expect_read(6'h01, ADDRESS_SWEEP_LIMIT, 32'h0000_0028, "sweep limit reset value");
    expect_read(6'h01, 8'h24, 32'h0, "unused address");
    expect_read(6'h01, 8'h05, 32'h0, "unaligned address");
    wait_configured(16'h0200, 3'd4, "after power-up");
    packet(OP_READ, 6'h03, ADDRESS_ID, 32'hA5A5_5A5A);
    if (response[0] !== {OP_READ, 6'h03} || {response[5], response[4], response[3], response[2]} !== 32'hA5A5_5A5A)
      fail("packet for another slice changed");
    packet(OP_NONE, 6'h01, ADDRESS_ID, 32'h1234_5678);
    if (response[0] !== {OP_NONE, 6'h01} || response[2] !== 8'h78)
      fail("no-operation packet changed");

    $display("test: writes and configuration crossing");
    worst_latency = 0;
    for (int i = 0; i < 6; i++) begin
      value = {$urandom} & 32'hFFFF_FFFF;
      ring_write(6'h01, ADDRESS_THRESHOLD, value);
      written_at = $realtime;
      ring_write(6'h01, ADDRESS_SOURCE_LIMIT, {value[31:3], 3'(i + 2)});
      ring_write(6'h01, ADDRESS_SWEEP_LIMIT, {value[31:6], 6'(i * 11)});
      expect_read(6'h01, ADDRESS_THRESHOLD, {16'd0, value[15:0]}, "threshold");
      expect_read(6'h01, ADDRESS_SOURCE_LIMIT, {29'd0, 3'(i + 2)}, "source limit");
      expect_read(6'h01, ADDRESS_SWEEP_LIMIT, {26'd0, 6'(i * 11)}, "sweep limit");
      wait_configured(value[15:0], 3'(i + 2), "after a write", 6'(i * 11));
    end
    ring_write(6'h01, ADDRESS_SWEEP_LIMIT, 32'd40);
    // latency from the threshold write's last byte to the compute copy
    for (int i = 0; i < 20; i++) begin
      repeat ($urandom_range(0, 9)) ring_byte(1'b0, 8'h00);
      value = 32'h0000_1000 + 32'(i);
      fork
        ring_write(6'h01, ADDRESS_THRESHOLD, value);
        begin
          // the last byte is taken at the sixth edge
          repeat (6) @(posedge ring_clk);
          written_at = $realtime;
          while (config_threshold !== value[15:0])
            @(posedge clk);
          latency = $realtime - written_at;
          if (latency > worst_latency)
            worst_latency = latency;
        end
      join
    end
    $display("configuration latency at most %0.1f ns", worst_latency);
    // six ring_clk cycles and nine clk cycles: one full round of the handshake
    if (worst_latency > 6 * RING_PERIOD + 9 * CLK_PERIOD)
      fail("configuration took longer than one handshake round");
    ring_write(6'h01, ADDRESS_ID, 32'hFFFF_FFFF);
    expect_read(6'h01, ADDRESS_ID, 32'h5244_0401, "identifier after a write");

    $display("test: counters");
    clear_counters();
    percent = '{7, 60, 20, 3, 3};
    events_on = 1'b1;
    #5000;
    percent = '{0, 100, 0, 0, 0};
    #1000;
    events_on = 1'b0;
    #200;
    check_counters("after traffic");

    // one event reaches its counter within twelve ring_clk and eight clk
    // cycles, also while other kinds keep the handshake busy
    worst_latency = 0;
    percent = '{0, 60, 0, 0, 0};
    events_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      int count_before;
      #($urandom_range(5, 80));
      @(posedge clk);
      #0.1;
      count_before = u_slice.saturations_q;
      force event_pulse[4] = 1'b1;
      @(posedge clk);
      #0.1;
      release event_pulse[4];
      written_at = $realtime;
      while (u_slice.saturations_q == count_before)
        @(posedge ring_clk);
      latency = $realtime - written_at;
      if (latency > worst_latency)
        worst_latency = latency;
    end
    events_on = 1'b0;
    #200;
    $display("event to counter at most %0.1f ns", worst_latency);
    if (worst_latency > 12 * RING_PERIOD + 8 * CLK_PERIOD)
      fail("event took longer than twelve ring_clk and eight clk cycles");
    check_counters("after event latency");

    // reads while increments arrive: no read may mix bytes of two values
    $display("test: counter reads while increments carry");
    ring_write(6'h01, ADDRESS_RESULTS, 32'h00FF_FF00);
    sent[1] = 32'h00FF_FF00;
    percent = '{0, 35, 0, 0, 0};
    events_on = 1'b1;
    last_value = 32'h00FF_FF00;
    for (int i = 0; i < 60; i++) begin
      ring_read(6'h01, ADDRESS_RESULTS, value);
      if (value < last_value || value > 32'(sent[1]))
        fail($sformatf("counter read %h after %h with %h sent", value, last_value, sent[1]));
      last_value = value;
    end
    events_on = 1'b0;
    #200;
    if (last_value < 32'h0100_0000)
      fail("counter did not carry into byte 3 during the reads");
    check_counters("after carry reads");

    $display("test: ring reset clears registers and keeps the compute side");
    ring_write(6'h01, ADDRESS_THRESHOLD, 32'h1F40);
    ring_write(6'h01, ADDRESS_SWEEP_LIMIT, 32'd3);
    wait_configured(16'h1F40, 3'd7, "before ring reset", 6'd3);
    ring_write(6'h01, ADDRESS_DETECTIONS, 32'd1000);
    pulse_ring_reset(4);
    // first packet after the reset
    expect_read(6'h01, ADDRESS_DETECTIONS, 32'h0, "counter in the first packet after ring reset");
    expect_read(6'h01, ADDRESS_THRESHOLD, 32'h0200, "threshold after ring reset");
    expect_read(6'h01, ADDRESS_SWEEP_LIMIT, 32'h0028, "sweep limit after ring reset");
    if (!configured)
      fail("compute side lost its configuration in a ring reset");
    wait_configured(16'h0200, 3'd4, "restored configuration");

    $display("test: ring reset of the slice at each byte of a write to its neighbour");
    ring_write(6'h02, ADDRESS_THRESHOLD, 32'h0000_0111);
    for (int position = 0; position < 6; position++) begin
      logic [7:0] bytes [6];
      bytes = '{{OP_WRITE, 6'h02}, ADDRESS_THRESHOLD, 8'h40, 8'h1F, 8'h00, 8'h00};
      for (int i = 0; i < 6; i++) begin
        if (i == position)
          ring_rst_n = 1'b0;
        if (i == position + 4)
          ring_rst_n = 1'b1;
        ring_byte(i == 0, bytes[i]);
      end
      if (!ring_rst_n) begin
        repeat (position - 2) @(posedge ring_clk);
        #0.1;
        ring_rst_n = 1'b1;
      end
      repeat (3) ring_byte(1'b0, 8'h00);
      expect_read(6'h02, ADDRESS_THRESHOLD, 32'h0000_0111, $sformatf("neighbour after a cut at byte %0d", position));
    end

    $display("test: cut packets");
    ring_write(6'h01, ADDRESS_THRESHOLD, 32'h0000_0222);
    for (int position = 1; position < 6; position++) begin
      logic [7:0] bytes [6];
      bytes = '{{OP_WRITE, 6'h01}, ADDRESS_THRESHOLD, 8'h33, 8'h03, 8'h00, 8'h00};
      for (int i = 0; i < position; i++)
        ring_byte(i == 0, bytes[i]);
      expect_read(6'h01, ADDRESS_THRESHOLD, 32'h0000_0222, $sformatf("write cut after %0d bytes", position));
    end
    // bytes past the sixth are ignored
    ring_write(6'h01, ADDRESS_SOURCE_LIMIT, 32'h2);
    ring_byte(1'b0, 8'h05);
    ring_byte(1'b0, 8'h07);
    expect_read(6'h01, ADDRESS_SOURCE_LIMIT, 32'h2, "bytes after a packet");

    $display("test: first packet after a ring reset");
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    // the header offered at the second edge with the pin high is swallowed
    @(posedge ring_clk);
    #0.1;
    packet(OP_READ, 6'h01, ADDRESS_ID, 32'h0);
    if (response[0] !== 8'h00 || response_frame[0] !== 1'b1)
      fail("header taken while the body was still in reset");
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #0.1;
    expect_read(6'h01, ADDRESS_ID, 32'h5244_0401, "read at the third edge with the pin high");

    $display("test: compute reset keeps the ring registers");
    ring_write(6'h01, ADDRESS_THRESHOLD, 32'h0000_1234);
    ring_write(6'h01, ADDRESS_SOURCE_LIMIT, 32'h3);
    ring_write(6'h01, ADDRESS_SWEEP_LIMIT, 32'd17);
    wait_configured(16'h1234, 3'd3, "before compute reset", 6'd17);
    clear_counters();
    percent = '{5, 20, 5, 2, 2};
    events_on = 1'b1;
    #2000;
    events_on = 1'b0;
    #200;
    pulse_compute_reset(4);
    @(posedge clk);
    #0.1;
    if (configured)
      fail("configured still high after a compute reset");
    wait_configured(16'h1234, 3'd3, "after compute reset", 6'd17);
    check_counters("after compute reset");

    // configured after a compute reset: at most six ring_clk and twelve clk
    // cycles after the pin is first sampled high
    worst_latency = 0;
    for (int i = 0; i < 30; i++) begin
      #($urandom_range(1, 50));
      pulse_compute_reset(4);
      written_at = $realtime;
      while (configured !== 1'b1)
        @(posedge clk);
      latency = $realtime - written_at;
      if (latency > worst_latency)
        worst_latency = latency;
    end
    $display("configuration after compute reset at most %0.1f ns", worst_latency);
    if (worst_latency > 6 * RING_PERIOD + 12 * CLK_PERIOD)
      fail("configuration after compute reset took too long");

    $display("test: resets of both sides during handshakes");
    for (int round = 0; round < 40; round++) begin
      percent = '{10, 50, 10, 5, 5};
      events_on = 1'b1;
      fork
        begin
          #($urandom_range(10, 400));
          if (round % 3 != 1)
            pulse_compute_reset($urandom_range(4, 9));
        end
        begin
          #($urandom_range(10, 400));
          if (round % 3 != 0)
            pulse_ring_reset($urandom_range(4, 9));
        end
      join
      events_on = 1'b0;
      #300;
      wait_configured(ring_threshold, ring_source_limit, "after both resets", ring_sweep_limit);
      clear_counters();
      percent = '{10, 50, 10, 5, 5};
      events_on = 1'b1;
      #($urandom_range(100, 600));
      events_on = 1'b0;
      #200;
      check_counters("after both resets");
    end

    if (errors == 0)
      $display("PASS tb_ring");
    else
      $display("FAIL tb_ring: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $display("FAIL tb_ring: watchdog");
    $finish;
  end

endmodule
