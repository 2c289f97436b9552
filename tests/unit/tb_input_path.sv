// ----------------------------------------------------------------------------
// tb_input_path.sv : input queue and loader unit test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_input_path;

  localparam int   LANES  = 4;
  localparam real  PERIOD = 0.952;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   rst_pin_q;
  logic                   rst_q;
  logic                   configured = 1'b0;
  logic                   det_valid = 1'b0;
  logic                   det_ready;
  logic                   det_first = 1'b0;
  logic [127:0]           det_data = '0;
  logic [15:0]            det_tag = '0;
  logic                   snapshot_load = 1'b0;
  logic                   snapshot_available;
  logic [15:0]            snapshot_tag;
  logic                   beat_valid;
  logic [15:0]            beat_select;
  logic [127:0]           beat_data;
  logic                   snapshot_loaded;
  logic                   event_detection;
  logic                   event_framing_error;
  logic [4:0]             broadcast_subarray = '0;
  logic [3:0]             broadcast_element = '0;
  logic [LANES-1:0][45:0] partner_sample;
  logic [45:0]            broadcast_sample;
  logic [LANES-1:0][4:0]  lane_subarray = '0;
  logic [LANES-1:0][3:0]  lane_element = '0;
  logic [LANES-1:0][45:0] lane_sample;

  always #(PERIOD / 2) clk = ~clk;

  // reset registers as in the top
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_q     <= rst_pin_q;
  end

  riftia_input_queue u_input_queue (
    .clk                 (clk),
    .reset               (~rst_q),
    .port_reset          (~rst_n),
    .configured          (configured),
    .det_valid           (det_valid),
    .det_ready           (det_ready),
    .det_first           (det_first),
    .det_data            (det_data),
    .det_tag             (det_tag),
    .snapshot_load       (snapshot_load),
    .snapshot_available  (snapshot_available),
    .snapshot_tag        (snapshot_tag),
    .beat_valid          (beat_valid),
    .beat_select         (beat_select),
    .beat_data           (beat_data),
    .event_detection     (event_detection),
    .event_framing_error (event_framing_error)
  );

  riftia_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk                (clk),
    .reset              (~rst_q),
    .scan_en            (1'b0),
    .beat_valid         (beat_valid),
    .beat_select        (beat_select),
    .beat_data          (beat_data),
    .snapshot_loaded    (snapshot_loaded),
    .lane_subarray      (lane_subarray),
    .lane_element       (lane_element),
    .lane_sample        (lane_sample),
    .partner_subarray   ({LANES{broadcast_subarray}}),
    .partner_element    ({LANES{broadcast_element}}),
    .partner_sample     (partner_sample)
  );

  // Every partner port reads the address of the former broadcast port. The
  // checks below take the last one, and each other one must agree with it.
  assign broadcast_sample = partner_sample[LANES-1];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      if (partner_sample[lane] !== partner_sample[LANES-1])
        fail($sformatf("partner port %0d differs from partner port %0d", lane, LANES - 1));
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int errors = 0;
  int detections_counted = 0;
  int framing_errors_counted = 0;

  logic [15:0]  expected_tag [$];
  logic [127:0] expected_beats [$];

  always @(posedge clk) begin
    if (event_detection)
      detections_counted++;
    if (event_framing_error)
      framing_errors_counted++;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Detection sender
  // ==========================================================================

  // Offers one beat and waits until it is taken. Inputs change 0.1 ns after an edge.
  task automatic offer_beat(input logic first, input logic [127:0] data, input logic [15:0] tag);
    det_valid = 1'b1;
    det_first = first;
    det_data  = data;
    det_tag   = tag;
    do
      @(posedge clk);
    while (!det_ready);
    #0.1;
    det_valid = 1'b0;
    det_first = 1'bx;
    det_data  = 'x;
    det_tag   = 'x;
  endtask

  task automatic send_detection(input logic [15:0] tag, input bit expect_kept);
    logic [127:0] beat;
    for (int b = 0; b < 16; b++) begin
      beat = random_beat();
      offer_beat(b == 0, beat, tag);
      if (expect_kept)
        expected_beats.push_back(beat);
    end
    if (expect_kept)
      expected_tag.push_back(tag);
  endtask

  // ==========================================================================
  // Engine side
  // ==========================================================================

  function automatic int channel_of(input int subarray, input int element);
    return (subarray / 5 + element / 4) * 8 + (subarray % 5 + element % 4);
  endfunction

  function automatic logic [45:0] word_of(input logic [31:0] sample);
    return {8'd0, {3{sample[31]}}, sample[31:16], {3{sample[15]}}, sample[15:0]};
  endfunction

  logic [31:0] old_first;
  logic [31:0] old_last;
  bit          old_valid = 1'b0;

  // Loads the next snapshot, checks the latency and tag, then reads every
  // subarray element through all ports. Addresses in the snapshot_load cycle
  // and the next must still read the old snapshot.
  task automatic load_and_check();
    int           wait_cycles;
    logic [15:0]  tag;
    logic [127:0] beats [16];
    logic [31:0]  channel [64];

    wait_cycles = 0;
    while (!snapshot_available) begin
      @(posedge clk);
      #0.1;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail("no snapshot became available");
        return;
      end
    end

    if (expected_tag.size() == 0) begin
      fail("snapshot available with none expected");
      return;
    end
    tag   = expected_tag.pop_front();
    for (int b = 0; b < 16; b++)
      beats[b] = expected_beats.pop_front();
    for (int c = 0; c < 64; c++)
      channel[c] = beats[c / 4][32 * (c % 4) +: 32];

    snapshot_load      = 1'b1;
    broadcast_subarray = 5'd0;
    broadcast_element  = 4'd0;
    @(posedge clk);
    #0.1;
    snapshot_load      = 1'b0;
    broadcast_subarray = 5'd24;
    broadcast_element  = 4'd15;
    if (snapshot_available)
      fail("snapshot_available still high after snapshot_load");
    @(posedge clk);
    #0.1;
    if (old_valid && broadcast_sample !== word_of(old_first))
      fail("address in the snapshot_load cycle did not read the old snapshot");
    @(posedge clk);
    #0.1;
    if (old_valid && broadcast_sample !== word_of(old_last))
      fail("address after the snapshot_load cycle did not read the old snapshot");

    wait_cycles = 3;
    while (!snapshot_loaded) begin
      @(posedge clk);
      #0.1;
      wait_cycles++;
      if (wait_cycles > 100)
        break;
    end
    if (wait_cycles != 18)
      fail($sformatf("snapshot_loaded %0d cycles after snapshot_load, expected 18", wait_cycles));
    if (snapshot_tag !== tag)
      fail($sformatf("tag %h, expected %h", snapshot_tag, tag));

    // one address per cycle on every port, words two cycles later
    for (int step = 0; step < 25 * 16 + 1; step++) begin
      if (step < 25 * 16) begin
        broadcast_subarray = 5'((step / 16));
        broadcast_element  = 4'((step % 16));
        for (int l = 0; l < LANES; l++) begin
          lane_subarray[l] = 5'((step / 16 + 7 * l + 3) % 25);
          lane_element[l]  = 4'((step + 5 * l) % 16);
        end
      end
      @(posedge clk);
      #0.1;
      if (step >= 1) begin
        int s;
        s = step - 1;
        if (broadcast_sample !== word_of(channel[channel_of(s / 16, s % 16)]))
          fail($sformatf("broadcast port, subarray %0d element %0d", s / 16, s % 16));
        for (int l = 0; l < LANES; l++)
          if (lane_sample[l] !== word_of(channel[channel_of((s / 16 + 7 * l + 3) % 25, (s + 5 * l) % 16)]))
            fail($sformatf("lane port %0d, step %0d", l, s));
      end
    end
    old_first = channel[0];
    old_last  = channel[63];
    old_valid = 1'b1;
  endtask

  task automatic send_detections(input int count, input logic [15:0] first_tag);
    for (int d = 0; d < count; d++)
      send_detection(first_tag + 16'(d), 1'b1);
  endtask

  task automatic load_detections(input int count);
    for (int d = 0; d < count; d++) begin
      repeat ($urandom_range(0, 60)) @(posedge clk);
      #0.1;
      load_and_check();
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Pulls rst_n low for the given cycles and checks that det_ready falls at the
  // first edge at which the pin is low and stays low.
  task automatic compute_reset(input int cycles);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (det_ready !== 1'b0)
      fail("det_ready high after the first reset edge");
    repeat (cycles - 1) begin
      @(posedge clk);
      #0.1;
      if (det_ready !== 1'b0)
        fail("det_ready high during reset");
    end
    configured = 1'b0;
    rst_n = 1'b1;
    expected_tag.delete();
    expected_beats.delete();
  endtask

  task automatic configure_after(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      if (det_ready !== 1'b0)
        fail("det_ready high count_before the configuration arrived");
    end
    configured = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    int count_before;

    // power-up reset
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    configure_after(5);

    // plain detections, with stray beats dropped count_before the first det_first
    $display("test: drop until det_first, plain detections");
    for (int b = 0; b < 5; b++)
      offer_beat(1'b0, random_beat(), 16'hDEAD);
    send_detection(16'h0101, 1'b1);
    send_detection(16'h0102, 1'b1);
    load_and_check();
    load_and_check();
    if (detections_counted != 2)
      fail($sformatf("detection events %0d, expected 2", detections_counted));

    // det_first at beat 5 drops the detection and counts once
    $display("test: framing error");
    for (int b = 0; b < 5; b++)
      offer_beat(b == 0, random_beat(), 16'h0BAD);
    send_detection(16'h0103, 1'b1);
    load_and_check();
    if (framing_errors_counted != 1)
      fail($sformatf("framing error events %0d, expected 1", framing_errors_counted));
    // det_first in place of beat 15
    for (int b = 0; b < 15; b++)
      offer_beat(b == 0, random_beat(), 16'h0BAD);
    send_detection(16'h0104, 1'b1);
    load_and_check();
    if (framing_errors_counted != 2)
      fail($sformatf("framing error events %0d, expected 2", framing_errors_counted));
    // beat after beat 15 without det_first is dropped silently
    send_detection(16'h0105, 1'b1);
    offer_beat(1'b0, random_beat(), 16'h0BAD);
    send_detection(16'h0106, 1'b1);
    load_and_check();
    load_and_check();
    if (framing_errors_counted != 2)
      fail($sformatf("framing error events %0d, expected 2", framing_errors_counted));

    // eight detections fill the queue, the ninth waits
    $display("test: full queue");
    for (int d = 0; d < 8; d++)
      send_detection(16'h0200 + 16'(d), 1'b1);
    @(posedge clk);
    #0.1;
    if (det_ready)
      fail("det_ready high with eight detections queued");
    fork
      send_detection(16'h0208, 1'b1);
    join_none
    repeat (50) begin
      @(posedge clk);
      #0.1;
      if (det_ready)
        fail("det_ready rose with the queue full");
    end
    for (int d = 0; d < 9; d++)
      load_and_check();
    wait fork;

    // back-pressure with loads in parallel
    $display("test: loads in parallel with traffic");
    fork
      send_detections(20, 16'h0300);
      load_detections(20);
    join

    // compute reset with beats 0 to 6 taken, sender holds beat 7
    $display("test: compute reset at beat 7");
    send_detection(16'h0400, 1'b0);
    for (int b = 0; b < 7; b++)
      offer_beat(b == 0, random_beat(), 16'h0401);
    det_valid = 1'b1;
    det_first = 1'b0;
    det_data  = random_beat();
    compute_reset(4);
    // the held beat 7 is offered in the first cycle after reset and later
    configure_after(3);
    count_before = detections_counted;
    for (int b = 7; b < 16; b++)
      offer_beat(1'b0, random_beat(), 16'h0401);
    repeat (30) @(posedge clk);
    #0.1;
    if (snapshot_available)
      fail("a detection survived the compute reset or the held beats were taken as one");
    send_detection(16'h0402, 1'b1);
    load_and_check();
    if (detections_counted != count_before + 1)
      fail("detection count after reset");

    // compute reset with beat 0 offered on the first reset edge
    $display("test: compute reset at beat 0");
    send_detection(16'h0500, 1'b0);
    det_valid = 1'b1;
    det_first = 1'b1;
    det_tag   = 16'h0501;
    det_data  = random_beat();
    compute_reset(5);
    configure_after(3);
    // det_ready must rise in the first cycle after configured
    @(posedge clk);
    #0.1;
    if (!det_ready)
      fail("det_ready low one cycle after configured");
    send_detection(16'h0502, 1'b1);
    load_and_check();

    repeat (10) @(posedge clk);
    if (expected_tag.size() != 0)
      fail("detections left unloaded");
    if (errors == 0)
      $display("PASS tb_input_path");
    else
      $display("FAIL tb_input_path: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAIL tb_input_path: watchdog");
    $finish;
  end

endmodule
