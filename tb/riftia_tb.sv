// ----------------------------------------------------------------------------
// riftia_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module riftia_tb;
  import riftia_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real           clk_period  = 0.952;
  real           ring_period = 4.0;

  logic          clk         = 1'b0;
  logic          ring_clk    = 1'b0;
  logic          rst_n       = 1'b0;
  logic          ring_rst_n  = 1'b0;

  logic          det_valid;
  logic          det_ready;
  logic          det_first;
  logic [127:0]  det_data;
  logic [15:0]   det_tag;
  logic          res_valid;
  logic          res_ready;
  logic [63:0]   res_data;
  logic [7:0]    ring_in_data;
  logic          ring_in_frame;
  logic [7:0]    ring_out_data;
  logic          ring_out_frame;
  logic          scan_en     = 1'b0;
  logic [16:0]   scan_in     = '0;
  logic [16:0]   scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.952;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges walk across clk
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

  riftia_detection_driver driver (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_first      (det_first),
    .det_data       (det_data),
    .det_tag        (det_tag)
  );

  riftia_result_monitor monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data)
  );

  riftia_ring_bfm ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string          test;
  string          case_folder;
  int             errors           = 0;
  logic [15:0]    next_tag         = 16'h0001;
  logic [15:0]    config_threshold = RESET_THRESHOLD;
  logic [2:0]     config_limit     = RESET_LIMIT;
  logic [5:0]     config_sweeps    = RESET_SWEEPS;
  int             lanes            = 0;
  realtime        watchdog_ns      = 2000000.0;
  bit             started          = 1'b0;

  // Time allowed for one detection: 2.5 times the longest model cycle count
  // of the cases loaded, at least 30 us. The model counts at two lanes.
  real            detection_ns     = 30000.0;

  // A ring write reaches the compute domain within 12 ring cycles; the bench
  // waits longer before it relies on the new configuration
  localparam int  CROSSING_RING_CYCLES = 32;

  // Timing against the cycle model: per detection 1% and 40 cycles. The
  // model's detection cycles run from wcov to wcov, and the spacing of last
  // words differs from them by the covariance waits at both ends, so a mean
  // over a window of the workload carries up to one covariance of error.
  localparam real MODEL_SHARE       = 0.01;
  localparam real MODEL_CYCLES      = 40.0;
  localparam real COVARIANCE_CYCLES = 2000.0;

  // Counter bookkeeping: the value and time of the last write or ring reset,
  // and windows around resets in which an increment may be lost. Flag events
  // are seen at the result port, up to a detection after the design counts
  // them, so their window reaches further back.
  localparam real SETTLE_NS        = 400.0;
  logic [31:0]    counter_base      [COUNTERS];
  realtime        counter_base_time [COUNTERS];
  realtime        loss_start        [$];
  realtime        loss_end          [$];
  realtime        framing_time      [$];

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR %0t bench: %s", $realtime, text);
  endtask

  // ==========================================================================
  // Reset checks at the ports
  // ==========================================================================

  // det_ready and res_valid are low after every edge at which rst_n was
  // sampled low and after the edge that follows it
  logic [1:0] compute_history = 2'b00;
  always @(posedge clk) compute_history <= {compute_history[0], rst_n};

  always @(negedge clk) begin
    if (started) begin
      if ($isunknown({det_ready, res_valid}))
        fail($sformatf("control output unknown: det_ready %b res_valid %b", det_ready, res_valid));
      if (compute_history != 2'b11 && (det_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("det_ready %b res_valid %b while the compute domain is in reset", det_ready, res_valid));
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic start_up();
    for (int k = 0; k < COUNTERS; k++) begin
      counter_base[k]      = '0;
      counter_base_time[k] = 0;
    end
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    started = 1'b1;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
    for (int k = 0; k < COUNTERS; k++) counter_base_time[k] = $realtime;
    config_threshold = RESET_THRESHOLD;
    config_limit     = RESET_LIMIT;
    config_sweeps    = RESET_SWEEPS;
  endtask

  task automatic compute_reset(input int cycles);
    loss_start.push_back($realtime);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    loss_end.push_back($realtime);
  endtask

  task automatic ring_reset(input int cycles);
    loss_start.push_back($realtime);
    for (int k = 0; k < COUNTERS; k++) begin
      counter_base[k]      = '0;
      counter_base_time[k] = $realtime;
    end
    config_threshold = RESET_THRESHOLD;
    config_limit     = RESET_LIMIT;
    config_sweeps    = RESET_SWEEPS;
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    loss_end.push_back($realtime);
  endtask

  task automatic load(input string name, ref detection_case_t list[$]);
    int count;
    count = read_cases({case_folder, "/", name}, list);
    if (count <= 0) fail($sformatf("no test cases from %s/%s", case_folder, name));
    else $display("INFO %0d detections from %s/%s", count, case_folder, name);
    foreach (list[d])
      if (2.5 * list[d].cycles * clk_period > detection_ns) detection_ns = 2.5 * list[d].cycles * clk_period;
  endtask

  task automatic read_identifier();
    logic [31:0] value;
    ring.read_register(ADDR_ID, value);
    lanes = value[15:8];
    if (value[31:16] != ID_SIGNATURE || value[5:0] != RING_ID || value[7:6] != 2'b00 || lanes < 2 || lanes > 6)
      fail($sformatf("ID register reads %08h", value));
    $display("INFO ID %08h, %0d lanes", value, lanes);
  endtask

  task automatic write_counter(input int index, input logic [31:0] value);
    ring.write_register(counter_address(index), value);
    counter_base[index]      = value;
    counter_base_time[index] = $realtime;
  endtask

  // Configuration changes go over the ring and are waited out until they
  // have crossed; the caller decides whether the design must be idle first
  task automatic configure(input logic [15:0] threshold, input logic [2:0] limit,
                           input logic [5:0] sweeps = RESET_SWEEPS);
    bit changed;
    changed = 1'b0;
    if (sweeps != config_sweeps) begin
      ring.write_register(ADDR_SWEEP_LIMIT, {26'h0, sweeps});
      config_sweeps = sweeps;
      changed       = 1'b1;
    end
    if (threshold != config_threshold) begin
      ring.write_register(ADDR_THRESHOLD, {16'h0, threshold});
      config_threshold = threshold;
      changed          = 1'b1;
    end
    if (limit != config_limit) begin
      ring.write_register(ADDR_LIMIT, {29'h0, limit});
      config_limit = limit;
      changed      = 1'b1;
    end
    if (changed) repeat (CROSSING_RING_CYCLES) @(negedge ring_clk);
  endtask

  function automatic expected_detection_t expect_one(detection_case_t detection, logic [15:0] tag);
    expected_detection_t entry;
    entry                 = '0;
    entry.tag             = tag;
    entry.words0          = detection.words;
    entry.expected0       = detection.expected;
    return entry;
  endfunction

  function automatic expected_detection_t expect_either(detection_case_t first, detection_case_t second,
                                                        logic [15:0] tag);
    expected_detection_t entry;
    entry                 = expect_one(first, tag);
    entry.has_alternative = 1'b1;
    entry.words1          = second.words;
    entry.expected1       = second.expected;
    return entry;
  endfunction

  // Sends a whole detection and hands its expected words to the scoreboard
  // unless a compute reset broke it. Returns the tag used.
  task automatic send(input detection_case_t detection, input expected_detection_t entry,
                      output logic [15:0] tag, output bit whole);
    tag       = next_tag;
    next_tag  = next_tag + 1;
    entry.tag = tag;
    driver.sequence_count = driver.sequence_count + 1;
    driver.send(detection, tag, 16, whole);
    if (whole) monitor.push(entry);
  endtask

  task automatic send_plain(input detection_case_t detection);
    logic [15:0] tag;
    bit          whole;
    send(detection, expect_one(detection, 16'h0), tag, whole);
    if (!whole) fail("detection broken without a reset");
  endtask

  task automatic send_partial(input detection_case_t detection, input int beats);
    bit whole;
    driver.sequence_count = driver.sequence_count + 1;
    driver.send(detection, next_tag, beats, whole);
    next_tag = next_tag + 1;
  endtask

  // Waits until every expected word has come back
  task automatic drain(input realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (monitor.outstanding() > 0 && $realtime < deadline) @(negedge clk);
    if (monitor.outstanding() > 0)
      fail($sformatf("%0d detections did not come back", monitor.outstanding()));
  endtask

  // ==========================================================================
  // Counter check
  // ==========================================================================

  // An increment may be lost only if it was on its way when a reset began.
  // Events during a ring reset wait in the compute domain and are counted
  // after it.
  function automatic bit near_loss(realtime time_ns, realtime before_ns);
    for (int w = 0; w < loss_start.size(); w++)
      if (time_ns >= loss_start[w] - before_ns && time_ns <= loss_start[w] + SETTLE_NS) return 1'b1;
    return 1'b0;
  endfunction

  task automatic count_events(input int index, ref realtime times[$], input realtime before_ns,
                              output int certain, output int uncertain);
    certain   = 0;
    uncertain = 0;
    foreach (times[e]) begin
      if (times[e] < counter_base_time[index] - SETTLE_NS) continue;
      if (times[e] < counter_base_time[index]) uncertain++;
      else if (near_loss(times[e], before_ns)) uncertain++;
      else certain++;
    end
  endtask

  task automatic check_counters();
    int          certain;
    int          uncertain;
    logic [31:0] value;
    logic [31:0] low;

    repeat (100) @(negedge ring_clk);
    for (int k = 0; k < COUNTERS; k++) begin
      case (k)
        COUNTER_DETECTIONS : count_events(k, driver.taken_time, SETTLE_NS, certain, uncertain);
        COUNTER_RESULTS    : count_events(k, monitor.word_time, SETTLE_NS, certain, uncertain);
        COUNTER_FRAMING    : count_events(k, framing_time, SETTLE_NS, certain, uncertain);
        COUNTER_SWEEPS     : count_events(k, monitor.sweep_time, detection_ns, certain, uncertain);
        default            : count_events(k, monitor.saturation_time, detection_ns, certain, uncertain);
      endcase
      ring.read_register(counter_address(k), value);
      low = counter_base[k] + certain;
      if (value - low > uncertain)
        fail($sformatf("%s reads %0d, expected %0d%s", counter_name(k), value, low,
                       uncertain > 0 ? $sformatf(" to %0d", low + uncertain) : ""));
      else
        $display("INFO %s = %0d", counter_name(k), value);
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Keeps the input queue full and measures the mean spacing of detection
  // completions once the pipeline has filled
  task automatic run_workload();
    detection_case_t cases [$];
    int              count;
    logic [15:0]     first_tag;
    realtime         span;
    real             model_cycles;

    load("workload.txt", cases);
    if (cases.size() == 0) return;
    if (!$value$plusargs("detections=%d", count)) count = 12;
    if (count > cases.size()) count = cases.size();
    if (count < 6) fail("workload needs at least six detections");
    watchdog_ns = $realtime + 300000.0 + detection_ns * count;

    start_up();
    read_identifier();
    $display("FIGURE lanes %0d", lanes);

    first_tag = next_tag;
    for (int d = 0; d < count; d++) send_plain(cases[d]);
    drain(detection_ns * count);

    if (monitor.done_time.exists(first_tag + 1) && monitor.done_time.exists(first_tag + count - 2)) begin
      span = monitor.done_time[first_tag + count - 2] - monitor.done_time[first_tag + 1];
      $display("FIGURE detection_cycles %0d", $rtoi(span / clk_period / (count - 3) + 0.5));
      model_cycles = 0;
      for (int d = 2; d < count - 1; d++) model_cycles += cases[d].cycles;
      for (int d = 1; d < count; d++)
        if (monitor.done_time.exists(first_tag + d) && monitor.done_time.exists(first_tag + d - 1))
          $display("INFO detection %0d: %0d cycles after the previous one, model %0d", d,
                   $rtoi((monitor.done_time[first_tag + d] - monitor.done_time[first_tag + d - 1]) / clk_period + 0.5),
                   cases[d].cycles);
      $display("INFO model mean %0.1f cycles over the same detections", model_cycles / (count - 3));
      check_mean(span / clk_period / (count - 3), model_cycles / (count - 3), count - 3);
      $display("INFO budget %0d cycles at %0d lanes", 5200 + 11200 / (lanes > 0 ? lanes : 2), lanes);
    end else begin
      fail("no steady-state figure");
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // res_ready is held low while the sender keeps offering four-source
  // detections. The hold lasts 30 us, or longer if the model needs it for
  // three detections, so that two fill the result queue and the third must
  // wait before its result phase. The input queue then fills, and every tag
  // must come back once and in order when res_ready rises.
  task automatic run_backpressure();
    detection_case_t cases [$];
    detection_case_t full [$];
    realtime         hold_end;
    real             mean_cycles;
    int              sent;

    load("workload.txt", cases);
    if (cases.size() == 0) return;
    foreach (cases[d]) if (cases[d].words == 4) full.push_back(cases[d]);
    if (full.size() == 0) full = cases;
    mean_cycles = 0;
    foreach (full[d]) mean_cycles += full[d].cycles;
    mean_cycles = mean_cycles / full.size();
    start_up();

    monitor.ready_mode = 1;
    hold_end = $realtime + ((4.0 * mean_cycles * clk_period > 30000.0) ? 4.0 * mean_cycles * clk_period : 30000.0);
    watchdog_ns = hold_end + 300000.0 + 12.0 * detection_ns;
    $display("INFO res_ready low for %0.1f us", (hold_end - $realtime) / 1000.0);
    sent = 0;
    fork
      while ($realtime < hold_end - 1000.0) begin
        send_plain(full[sent % full.size()]);
        sent++;
      end
      begin
        #(hold_end - $realtime);
        if (res_valid !== 1'b1) fail("no result waiting at the end of the hold");
        if (driver.ready_time > hold_end - 2000.0)
          fail($sformatf("det_ready was high at %0t, within 2 us of the end of the hold", driver.ready_time));
        if (monitor.words_taken != 0) fail("words taken while res_ready was low");
        monitor.ready_mode    = 2;
        monitor.ready_percent = 70;
      end
    join
    $display("INFO %0d detections accepted, the last while res_ready was low", sent);
    if (sent < 9) fail($sformatf("only %0d detections accepted; the input queue did not fill", sent));

    drain(detection_ns * sent);
    if (monitor.detections_done != sent)
      fail($sformatf("%0d of %0d detections came back", monitor.detections_done, sent));
    monitor.ready_mode = 0;
    check_counters();
  endtask

  // ==========================================================================
  // Run: compute reset
  // ==========================================================================

  // Traffic under a written configuration; a compute reset at beat 7 of a
  // detection and one on the edge that offers a beat 0. The sender holds its
  // beat through each reset, so beats are offered on the first reset edge and
  // in the first cycle after it. Detections after the reset must use the
  // configuration written before it.
  task automatic run_compute_reset();
    detection_case_t pairs [$];
    detection_case_t alternative [$];
    int              count;

    load("config_pairs.txt", pairs);
    if (pairs.size() < 2) return;
    for (int p = 1; p < pairs.size(); p += 2)
      if (pairs[p].threshold == pairs[1].threshold && pairs[p].limit == pairs[1].limit) alternative.push_back(pairs[p]);
    count = 9;
    watchdog_ns = $realtime + 400000.0 + detection_ns * count;

    start_up();
    configure(alternative[0].threshold, alternative[0].limit);

    monitor.ready_mode    = 2;
    monitor.ready_percent = 60;
    fork
      for (int d = 0; d < count; d++) begin
        logic [15:0] tag;
        bit          whole;
        // results flowing before each reset
        if (d == 2) wait (monitor.detections_seen >= 1);
        if (d == 5) wait (monitor.detections_seen >= 2);
        send(alternative[d % alternative.size()], expect_one(alternative[d % alternative.size()], 16'h0), tag, whole);
        if (!whole) $display("INFO detection %04h broken by the reset", tag);
      end
      begin
        wait (driver.offer_sequence == 3 && driver.offer_beat == 7);
        $display("INFO compute reset at beat 7");
        compute_reset(4);
        wait (driver.offer_sequence == 6 && driver.offer_beat == 0);
        $display("INFO compute reset at beat 0");
        compute_reset(4);
      end
      begin
        // the ring keeps its registers through a compute reset
        wait (driver.offer_sequence == 3 && driver.offer_beat == 7);
        ring.expect_register(ADDR_THRESHOLD, {16'h0, config_threshold});
        ring.expect_register(ADDR_LIMIT, {29'h0, config_limit});
      end
    join
    drain(detection_ns * count);

    // a compute reset while a word waits for res_ready: res_valid must fall
    // at the first reset edge and the word is lost
    monitor.ready_mode = 1;
    send_plain(alternative[0]);
    wait (res_valid === 1'b1);
    repeat (3) @(negedge clk);
    $display("INFO compute reset with a word waiting");
    compute_reset(4);
    monitor.ready_mode = 0;
    send_plain(alternative[0]);
    drain(detection_ns);
    check_counters();
  endtask

  // ==========================================================================
  // Run: ring reset
  // ==========================================================================

  task automatic run_ring_reset();
    detection_case_t pairs [$];
    logic [47:0]     returned;
    logic [5:0]      returned_frames;
    logic [31:0]     value;
    int              count;
    logic [15:0]     first_tag;
    logic [15:0]     late_tag;
    int              previous;
    bit              reset_done;

    load("config_pairs.txt", pairs);
    if (pairs.size() < 2) return;
    count = 8;
    watchdog_ns = $realtime + 400000.0 + detection_ns * count;
    start_up();

    // every register back to its reset value
    ring.write_register(ADDR_THRESHOLD, 32'h0000_1F40);
    ring.write_register(ADDR_LIMIT, 32'h0000_0002);
    ring.write_register(ADDR_SWEEP_LIMIT, 32'h0000_0003);
    for (int k = 0; k < COUNTERS; k++) write_counter(k, 32'h1000_0000 + k);
    ring_reset(4);
    @(negedge ring_clk);
    ring.expect_register(ADDR_THRESHOLD, {16'h0, RESET_THRESHOLD});
    ring.expect_register(ADDR_LIMIT, {29'h0, RESET_LIMIT});
    ring.expect_register(ADDR_SWEEP_LIMIT, {26'h0, RESET_SWEEPS});
    for (int k = 0; k < COUNTERS; k++) ring.expect_register(counter_address(k), 32'h0);

    // a packet cut by a slice upstream in reset must not write
    for (int position = 0; position < 6; position++) begin
      automatic logic [47:0] bytes  = ring.packet(OP_WRITE, RING_ID, ADDR_THRESHOLD, 32'h0000_1F40);
      automatic logic [5:0]  frames = 6'b000001;
      ring.write_register(ADDR_THRESHOLD, 32'h0000_1234);
      for (int b = position; b < position + 2 && b < 6; b++) begin
        bytes[8 * b +: 8] = 8'h00;
        frames[b]         = 1'b1;
      end
      ring.transfer(bytes, frames, returned, returned_frames);
      ring.expect_register(ADDR_THRESHOLD, 32'h0000_1234);
    end

    // a ring reset at each byte of a write
    for (int position = 0; position < 6; position++) begin
      ring.write_register(ADDR_THRESHOLD, 32'h0000_1234);
      config_threshold = 16'h1234;
      fork
        ring.transfer(ring.packet(OP_WRITE, RING_ID, ADDR_THRESHOLD, 32'h0000_1F40), 6'b000001,
                      returned, returned_frames);
        begin
          wait (ring.drive_position == position);
          ring_reset(4);
        end
      join
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring.expect_register(ADDR_THRESHOLD, {16'h0, RESET_THRESHOLD});
    end

    // a write whose header is sampled at the first, second and third edge
    // after the release; only the last one is decoded
    for (int offset = 0; offset < 3; offset++) begin
      fork
        ring_reset(4);
        begin
          repeat (3 + offset) @(negedge ring_clk);
          ring.transfer(ring.packet(OP_WRITE, RING_ID, ADDR_THRESHOLD, 32'h0000_1F40), 6'b000001,
                        returned, returned_frames);
        end
      join
      ring.expect_register(ADDR_THRESHOLD, offset == 2 ? 32'h0000_1F40 : {16'h0, RESET_THRESHOLD});
    end

    // traffic under a written configuration, counter well above zero, then a
    // ring reset while detections are in flight
    configure(pairs[1].threshold, pairs[1].limit);
    write_counter(COUNTER_DETECTIONS, 32'd1000);
    reset_done = 1'b0;
    monitor.ready_mode = 0;
    first_tag = next_tag;
    late_tag  = 16'hFFFF;
    fork
      for (int d = 0; d < count; d++) begin
        automatic int index = 2 * (d % (pairs.size() / 2));
        logic [15:0] tag;
        bit          whole;
        if (pairs[index + 1].threshold != pairs[1].threshold || pairs[index + 1].limit != pairs[1].limit) index = 0;
        if (d == count - 2) begin
          wait (reset_done);
          repeat (CROSSING_RING_CYCLES) @(negedge ring_clk);
          late_tag = next_tag;
        end
        send(pairs[index + 1], expect_either(pairs[index + 1], pairs[index], 16'h0), tag, whole);
      end
      begin
        automatic realtime reset_start;
        automatic int      recent;
        wait (monitor.detections_seen >= 1);
        repeat (2000) @(negedge clk);
        @(negedge ring_clk);
        reset_start = $realtime;
        $display("INFO ring reset with %0d detections outstanding", monitor.outstanding());
        ring_reset(4);
        reset_done = 1'b1;

        // the header of the first packet that can be decoded is sampled at
        // the third edge after the release
        @(negedge ring_clk);
        ring.read_register(ADDR_DETECTIONS, value);
        recent = 0;
        foreach (driver.taken_time[e]) if (driver.taken_time[e] >= reset_start - SETTLE_NS) recent++;
        if (value > recent)
          fail($sformatf("DETECTIONS reads %0d in the first packet after a ring reset, %0d taken since",
                         value, recent));
        $display("INFO first packet after the ring reset: DETECTIONS %0d", value);
      end
    join
    drain(detection_ns * count);

    // a ring reset that lasts longer than a detection: the events in it are
    // counted after it
    for (int d = 0; d < 3; d++) send_plain(pairs[0]);
    fork
      drain(4.0 * detection_ns);
      begin
        wait (monitor.detections_seen >= count + 1);
        repeat (20) @(negedge clk);
        $display("INFO ring reset for %0.1f us", 1.2 * detection_ns / 2.5 / 1000.0);
        ring_reset($rtoi(1.2 * detection_ns / 2.5 / ring_period));
      end
    join

    // written configuration before the first reset, reset configuration
    // after it, and never back
    previous = 0;
    for (int t = first_tag; t < first_tag + count; t++) begin
      if (!monitor.done_choice.exists(t) || monitor.done_choice[t] < 0) continue;
      if (monitor.done_choice[t] < previous)
        fail($sformatf("tag %04h went back to the written configuration", t));
      if (t >= late_tag && monitor.done_choice[t] != 1)
        fail($sformatf("tag %04h, sent after the ring reset, did not use the reset configuration", t));
      previous = monitor.done_choice[t];
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    detection_case_t pairs [$];
    detection_case_t cases [$];
    logic [47:0]     returned;
    logic [5:0]      returned_frames;
    logic [31:0]     value;
    logic [31:0]     identifier;
    logic [15:0]     tag;
    bit              whole;
    int              words;

    load("config_pairs.txt", pairs);
    load("sources.txt", cases);
    if (pairs.size() < 4 || cases.size() == 0) begin
      fail("registers run needs two configuration pairs and the source cases");
      return;
    end
    watchdog_ns = $realtime + 300000.0 + 12.0 * detection_ns;
    start_up();

    // reset values
    read_identifier();
    ring.read_register(ADDR_ID, identifier);
    ring.expect_register(ADDR_THRESHOLD, {16'h0, RESET_THRESHOLD});
    ring.expect_register(ADDR_LIMIT, {29'h0, RESET_LIMIT});
    ring.expect_register(ADDR_SWEEP_LIMIT, {26'h0, RESET_SWEEPS});
    for (int k = 0; k < COUNTERS; k++) ring.expect_register(counter_address(k), 32'h0);
    ring.expect_register(8'h24, 32'h0);
    ring.expect_register(8'h02, 32'h0);
    ring.expect_register(8'hFC, 32'h0);

    // writable bits
    ring.write_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    ring.expect_register(ADDR_THRESHOLD, 32'h0000_FFFF);
    ring.write_register(ADDR_THRESHOLD, 32'hA5A5_5A5A);
    ring.expect_register(ADDR_THRESHOLD, 32'h0000_5A5A);
    ring.write_register(ADDR_LIMIT, 32'hFFFF_FFFF);
    ring.expect_register(ADDR_LIMIT, 32'h0000_0007);
    ring.write_register(ADDR_LIMIT, 32'h0000_0002);
    ring.expect_register(ADDR_LIMIT, 32'h0000_0002);
    ring.write_register(ADDR_SWEEP_LIMIT, 32'hFFFF_FFFF);
    ring.expect_register(ADDR_SWEEP_LIMIT, 32'h0000_003F);
    ring.write_register(ADDR_SWEEP_LIMIT, 32'h0000_0015);
    ring.expect_register(ADDR_SWEEP_LIMIT, 32'h0000_0015);
    for (int k = 0; k < COUNTERS; k++) begin
      write_counter(k, 32'hFFFF_FFFF);
      ring.expect_register(counter_address(k), 32'hFFFF_FFFF);
      write_counter(k, 32'h5A5A_A5A5 ^ k);
      ring.expect_register(counter_address(k), 32'h5A5A_A5A5 ^ k);
    end
    ring.write_register(ADDR_ID, 32'h0);
    ring.expect_register(ADDR_ID, identifier);
    ring.write_register(8'h24, 32'hFFFF_FFFF);
    ring.expect_register(8'h24, 32'h0);

    // packets that are not for this slice pass and change nothing
    ring.transfer(ring.packet(OP_WRITE, RING_ID + 6'd1, ADDR_THRESHOLD, 32'h0000_0777), 6'b000001,
                  returned, returned_frames);
    ring.transfer(ring.packet(OP_READ, 6'h3F, ADDR_THRESHOLD, 32'h1234_5678), 6'b000001, returned, returned_frames);
    ring.transfer(ring.packet(OP_NONE, RING_ID, ADDR_THRESHOLD, 32'h0000_0777), 6'b000001, returned, returned_frames);
    ring.transfer(ring.packet(OP_ANSWERED, RING_ID, ADDR_THRESHOLD, 32'h0000_0777), 6'b000001,
                  returned, returned_frames);
    // bytes beyond the sixth are passed and ignored
    ring.transfer(ring.packet(OP_READ, RING_ID, ADDR_LIMIT, 32'h0), 6'b000001, returned, returned_frames);
    ring.transfer({8'h04, 8'h04, 8'h81, 8'h41, 8'h77, 8'h42}, 6'b000000, returned, returned_frames);
    ring.expect_register(ADDR_THRESHOLD, 32'h0000_5A5A);
    ring.expect_register(ADDR_LIMIT, 32'h0000_0002);
    ring.expect_register(ADDR_SWEEP_LIMIT, 32'h0000_0015);

    ring.write_register(ADDR_THRESHOLD, {16'h0, RESET_THRESHOLD});
    ring.write_register(ADDR_LIMIT, {29'h0, RESET_LIMIT});
    ring.write_register(ADDR_SWEEP_LIMIT, {26'h0, RESET_SWEEPS});
    config_threshold = RESET_THRESHOLD;
    config_limit     = RESET_LIMIT;
    config_sweeps    = RESET_SWEEPS;
    for (int k = 0; k < COUNTERS; k++) write_counter(k, 32'h0);

    // Counter read while an increment carries: one result word is released
    // at a phase that steps across the packet, and every read must show the
    // value before or after the increment, never a mix. The two detections
    // with the most words give the most phases.
    monitor.ready_mode    = 3;
    monitor.release_count = 0;
    cases.rsort(entry) with (entry.words);
    words = 0;
    for (int d = 0; d < 2; d++) begin
      send_plain(cases[d % cases.size()]);
      words += cases[d % cases.size()].words;
    end
    for (int w = 0; w < words; w++) begin
      automatic logic [31:0] old_value = 32'h00FF_FFFF;
      automatic logic [31:0] new_value = 32'h0100_0000;
      wait (res_valid === 1'b1);
      repeat (50) @(negedge ring_clk);
      write_counter(COUNTER_RESULTS, old_value);
      fork
        begin
          for (int r = 0; r < 6; r++) begin
            ring.read_register(ADDR_RESULTS, value);
            if (value !== old_value && value !== new_value)
              fail($sformatf("RESULTS read %08h while carrying from %08h to %08h", value, old_value, new_value));
          end
        end
        begin
          wait (ring.packets > 0 && ring.drive_position == 0);
          @(negedge ring_clk);
          #(3.0 * w + 0.4);
          @(negedge clk);
          monitor.release_count = 1;
        end
      join
      repeat (50) @(negedge ring_clk);
      ring.expect_register(ADDR_RESULTS, new_value);
    end
    drain(2.0 * detection_ns);
    monitor.ready_mode = 0;

    // configuration change while two detections overlap: A started before it
    // and keeps the old one, C is sent after it
    for (int trial = 0; trial < 2; trial++) begin
      automatic int              pair_count = pairs.size() / 2;
      automatic detection_case_t a     = pairs[2 * ((2 * trial) % pair_count)];
      automatic detection_case_t b     = pairs[2 * ((2 * trial + 1) % pair_count)];
      automatic detection_case_t b_new = pairs[2 * ((2 * trial + 1) % pair_count) + 1];
      automatic realtime         delay;
      configure(RESET_THRESHOLD, RESET_LIMIT);
      send(a, expect_one(a, 16'h0), tag, whole);
      // B captures at its wcov, after A's last word, so a write in A's
      // least squares reaches B; the later write of trial 1 may miss it
      if (trial == 0) send(b, expect_one(b_new, 16'h0), tag, whole);
      else send(b, expect_either(b, b_new, 16'h0), tag, whole);
      delay = (a.cycles > 0 ? a.cycles : 8000) * clk_period * (trial == 0 ? 0.7 : 0.95);
      #(delay);
      configure(b_new.threshold, b_new.limit);
      send(b_new, expect_one(b_new, 16'h0), tag, whole);
      drain(3.0 * detection_ns);
    end
    configure(RESET_THRESHOLD, RESET_LIMIT);
    check_counters();
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  // det_first inside a detection drops it and counts a framing error; the
  // new det_first starts the next detection
  task automatic run_framing();
    detection_case_t cases [$];
    int              cut [4];

    load("workload.txt", cases);
    if (cases.size() < 4) return;
    watchdog_ns = $realtime + 300000.0 + 10.0 * detection_ns;
    start_up();

    cut[0] = 1;
    cut[1] = 7;
    cut[2] = 15;
    cut[3] = 2;
    monitor.ready_mode    = 2;
    monitor.ready_percent = 80;
    send_plain(cases[0]);
    for (int k = 0; k < 4; k++) begin
      driver.gap_percent = (k == 3) ? 40 : 0;
      send_partial(cases[k + 1], cut[k]);
      framing_time.push_back($realtime);
      send_plain(cases[(k + 2) % cases.size()]);
    end
    driver.gap_percent = 0;

    // a beat without det_first between detections is dropped
    driver.send_stray_beat(cases[0].beats[3]);
    send_plain(cases[1]);
    drain(8.0 * detection_ns);
    monitor.ready_mode = 0;
    check_counters();
  endtask

  // ==========================================================================
  // Run: case files, configuration per detection
  // ==========================================================================

  // Sends every step-th detection from first to last of a case file back to
  // back, draining the design before each configuration change
  task automatic run_file(input string name, input int first = 0, input int last = 1000, input int step = 1);
    detection_case_t cases [$];

    load(name, cases);
    if (cases.size() <= first) begin
      fail($sformatf("%s holds no detection %0d", name, first));
      return;
    end
    if (last >= cases.size()) last = cases.size() - 1;
    watchdog_ns = $realtime + 300000.0 + detection_ns * ((last - first) / step + 1);
    if (!started) begin
      start_up();
      read_identifier();
    end
    for (int d = first; d <= last; d += step) begin
      if (cases[d].threshold != config_threshold || cases[d].limit != config_limit ||
          cases[d].sweeps != config_sweeps) begin
        drain(detection_ns * (d - first + 1));
        configure(cases[d].threshold, cases[d].limit, cases[d].sweeps);
      end
      send_plain(cases[d]);
    end
    drain(detection_ns * ((last - first) / step + 1));
  endtask

  // ==========================================================================
  // Timing against the cycle model
  // ==========================================================================

  task automatic check_mean(input real measured, input real model, input int intervals);
    real allowed;
    allowed = MODEL_SHARE * model + MODEL_CYCLES + COVARIANCE_CYCLES / intervals;
    if (measured > model + allowed || measured < model - allowed)
      fail($sformatf("mean of %0.1f cycles a detection, model %0.1f, allowed %0.1f either way",
                     measured, model, allowed));
  endtask

  // Cycles from the last word of detection d-1 to that of d when the list
  // runs back to back from its start, as in the model: the wcov spacing of
  // d, plus the wait at its own wcov, less the wait at the next one
  function automatic real model_spacing(detection_case_t current, detection_case_t following, bit last);
    return real'(current.cycles) + real'(current.exposed) - (last ? 2.0 : real'(following.exposed));
  endfunction

  // Cycles from beat 15 of a detection sent alone to its last word: a whole
  // covariance (the wait of the list's first detection) and its own work
  function automatic real model_alone(detection_case_t first, detection_case_t current,
                                      detection_case_t following, bit last);
    return real'(first.exposed) + real'(current.cycles) - (last ? 2.0 : real'(following.exposed));
  endfunction

  task automatic check_spacing(ref detection_case_t list[$], input logic [15:0] first_tag);
    real measured;
    real model;
    for (int d = 1; d < list.size(); d++) begin
      if (!monitor.done_time.exists(first_tag + d) || !monitor.done_time.exists(first_tag + d - 1)) continue;
      measured = (monitor.done_time[first_tag + d] - monitor.done_time[first_tag + d - 1]) / clk_period;
      model    = model_spacing(list[d], list[(d + 1) % list.size()], d + 1 == list.size());
      $display("INFO detection %0d: %0d cycles after the previous one, model %0d", d, $rtoi(measured + 0.5),
               $rtoi(model + 0.5));
      if (measured > model * (1.0 + MODEL_SHARE) + MODEL_CYCLES || measured < model * (1.0 - MODEL_SHARE) - MODEL_CYCLES)
        fail($sformatf("detection %0d took %0d cycles after the previous one, model %0d", d,
                       $rtoi(measured + 0.5), $rtoi(model + 0.5)));
    end
  endtask

  // Sends one detection alone and checks that it returns in time
  task automatic send_alone(ref detection_case_t list[$], input int d);
    logic [15:0] tag;
    bit          whole;
    realtime     taken;
    real         measured;
    real         limit;
    send(list[d], expect_one(list[d], 16'h0), tag, whole);
    taken = $realtime;
    drain(detection_ns);
    limit = model_alone(list[0], list[d], list[(d + 1) % list.size()], d + 1 == list.size());
    if (!monitor.done_time.exists(tag)) return;
    measured = (monitor.done_time[tag] - taken) / clk_period;
    $display("INFO detection %04h alone: %0d cycles from beat 15 to its last word, model %0d", tag,
             $rtoi(measured + 0.5), $rtoi(limit + 0.5));
    if (measured > limit * (1.0 + MODEL_SHARE) + MODEL_CYCLES)
      fail($sformatf("detection %04h alone took %0d cycles, model %0d", tag, $rtoi(measured + 0.5),
                     $rtoi(limit + 0.5)));
  endtask

  // ==========================================================================
  // Run: overlap and zero_four
  // ==========================================================================

  // Detections back to back with no gap, so that each covariance runs in the
  // lane cycles of its predecessor's back-transform, least squares and
  // pairing. Words are bit-exact and each spacing follows the model.
  task automatic run_back_to_back(input string name);
    detection_case_t cases [$];
    logic [15:0]     first_tag;

    load(name, cases);
    if (cases.size() < 2) begin
      fail($sformatf("%s needs two detections", name));
      return;
    end
    watchdog_ns = $realtime + 300000.0 + detection_ns * cases.size();
    start_up();
    read_identifier();
    first_tag = next_tag;
    foreach (cases[d]) send_plain(cases[d]);
    drain(detection_ns * cases.size());
    check_spacing(cases, first_tag);
    check_counters();
  endtask

  // ==========================================================================
  // Run: single
  // ==========================================================================

  // One detection after reset with nothing behind it: its lcov finds no
  // slot and must not wait. The same after long gaps, with one and with no
  // source.
  task automatic run_single();
    detection_case_t cases [$];
    detection_case_t zeros [$];

    load("overlap.txt", cases);
    load("zero_four.txt", zeros);
    if (cases.size() < 3 || zeros.size() < 2) begin
      fail("single run needs overlap.txt and zero_four.txt");
      return;
    end
    watchdog_ns = $realtime + 300000.0 + 4.0 * detection_ns;
    start_up();
    read_identifier();
    send_alone(cases, 0);
    repeat (5000) @(negedge clk);
    send_alone(zeros, 1);
    repeat (5000) @(negedge clk);
    send_alone(cases, 2);
    check_counters();
  endtask

  // ==========================================================================
  // Run: hold
  // ==========================================================================

  // res_ready is held low from the start. Detections 0 and 1 fill the result
  // queue, detection 2 (one source, short pairing) waits before its results,
  // and the covariance of detection 3 must run to its end meanwhile. After
  // the release, detection 3 follows detection 2 by its work alone. Then
  // long stretches of res_ready low while the rest runs.
  task automatic run_hold();
    detection_case_t cases [$];
    logic [15:0]     first_tag;
    real             hold_cycles;
    real             measured;
    real             model;
    realtime         deadline;

    load("hold.txt", cases);
    if (cases.size() < 6) begin
      fail("hold run needs six detections");
      return;
    end
    watchdog_ns = $realtime + 400000.0 + 3.0 * detection_ns * cases.size();
    start_up();
    read_identifier();

    first_tag = next_tag;
    hold_cycles = 2.0 * cases[0].exposed + cases[0].cycles + cases[1].cycles + cases[2].cycles + 2000.0;
    monitor.ready_mode = 1;
    fork
      for (int d = 0; d < 4; d++) send_plain(cases[d]);
      begin
        #(hold_cycles * clk_period);
        if (monitor.words_taken != 0) fail("words taken while res_ready was low");
        if (res_valid !== 1'b1) fail("no result waiting at the end of the hold");
        $display("INFO res_ready low for %0d cycles", $rtoi(hold_cycles));
        monitor.ready_mode = 0;
      end
    join
    drain(4.0 * detection_ns);

    if (monitor.done_time.exists(first_tag + 2) && monitor.done_time.exists(first_tag + 3)) begin
      measured = (monitor.done_time[first_tag + 3] - monitor.done_time[first_tag + 2]) / clk_period;
      model    = real'(cases[3].cycles) - real'(cases[4].exposed);
      $display("INFO detection 3: %0d cycles after detection 2 once released, model %0d with its covariance done",
               $rtoi(measured + 0.5), $rtoi(model + 0.5));
      if (measured > model * (1.0 + MODEL_SHARE) + MODEL_CYCLES)
        fail($sformatf("detection 3 took %0d cycles after the release, model %0d: its covariance did not end in the hold",
                       $rtoi(measured + 0.5), $rtoi(model + 0.5)));
    end else begin
      fail("detections 2 and 3 did not come back");
    end

    deadline = $realtime + 3.0 * detection_ns * cases.size();
    fork
      for (int d = 4; d < cases.size(); d++) send_plain(cases[d]);
      begin
        while (monitor.detections_seen < cases.size() && $realtime < deadline) begin
          monitor.ready_mode = 1;
          repeat (3000) @(negedge clk);
          monitor.ready_mode    = 2;
          monitor.ready_percent = 50;
          repeat (200) @(negedge clk);
        end
        monitor.ready_mode = 0;
      end
    join
    drain(detection_ns * cases.size());
    check_counters();
  endtask

  // ==========================================================================
  // Run: sweep_next
  // ==========================================================================

  // A detection at a small sweep limit with a normal one right behind it.
  // SWEEP_LIMIT goes back to 40 while the first runs, after its wcov and
  // before its last word, so that the second captures 40 at its own wcov
  // and starts with its flags clear.
  task automatic run_sweep_next();
    detection_case_t cases [$];

    load("sweep_next.txt", cases);
    if (cases.size() < 2) begin
      fail("sweep_next run needs two detections");
      return;
    end
    watchdog_ns = $realtime + 300000.0 + 3.0 * detection_ns * cases.size();
    start_up();
    read_identifier();
    for (int p = 0; p + 1 < cases.size(); p += 2) begin
      automatic detection_case_t first  = cases[p];
      automatic detection_case_t second = cases[p + 1];
      automatic int              taken;
      drain(3.0 * detection_ns);
      configure(first.threshold, first.limit, first.sweeps);
      taken = driver.taken_time.size();
      fork
        begin
          send_plain(first);
          send_plain(second);
        end
        begin
          wait (driver.taken_time.size() > taken);
          #(0.5 * first.cycles * clk_period);
          configure(second.threshold, second.limit, second.sweeps);
        end
      join
    end
    drain(3.0 * detection_ns);
    check_counters();
  endtask

  // ==========================================================================
  // Run: compute_reset_overlap
  // ==========================================================================

  // det_ready rises within the restart delay once a compute reset ends while
  // the ring domain runs: 6 ring_clk and 12 clk cycles from r0 to the
  // configuration, one more to det_ready
  task automatic check_restart(input realtime ended);
    realtime limit;
    limit = ended + 6.0 * ring_period + 15.0 * clk_period;
    while (det_ready !== 1'b1 && $realtime < limit + 50.0 * clk_period) @(negedge clk);
    if (det_ready !== 1'b1) fail("det_ready did not rise after the compute reset");
    else if ($realtime > limit)
      fail($sformatf("det_ready rose %0.1f ns after the compute reset, restart delay %0.1f ns",
                     $realtime - ended, limit - ended));
    else $display("INFO det_ready rose %0.1f ns after the compute reset", $realtime - ended);
  endtask

  // Time after the last word of detection d-1 at which detection d is past
  // its lcov, half way to its end, so that the covariance of d+1 runs
  function automatic real inside_cycles(detection_case_t current);
    real start;
    start = current.lcov > 0 ? real'(current.lcov) : 0.0;
    return start + 0.5 * (real'(current.cycles) - start);
  endfunction

  // Four-source detections at the reset configuration (even entries of
  // reset_pairs.txt). A compute reset while detection 1 runs its least
  // squares or pairing and the covariance of detection 2 runs beside it;
  // detections 1 to 3 are lost. Detection 4 is offered from the first reset
  // edge on and taken after it; it must start from a covariance of its own.
  task automatic run_compute_reset_overlap();
    detection_case_t pairs [$];
    logic [15:0]     first_tag;
    logic [31:0]     identifier;
    bit              reset_done;

    load("reset_pairs.txt", pairs);
    if (pairs.size() < 8) begin
      fail("compute_reset_overlap run needs eight detections");
      return;
    end
    watchdog_ns = $realtime + 400000.0 + 12.0 * detection_ns;
    start_up();
    read_identifier();
    ring.read_register(ADDR_ID, identifier);
    write_counter(COUNTER_DETECTIONS, 32'd1000);

    first_tag  = next_tag;
    reset_done = 1'b0;
    fork
      for (int d = 0; d < 4; d++) begin
        logic [15:0] tag;
        bit          whole;
        send(pairs[2 * d], expect_one(pairs[2 * d], 16'h0), tag, whole);
      end
      begin
        automatic realtime ended;
        wait (monitor.done_time.exists(first_tag));
        #(inside_cycles(pairs[2]) * clk_period);
        @(negedge clk);
        $display("INFO compute reset with %0d detections outstanding", monitor.outstanding());
        if (monitor.outstanding() < 3) fail("fewer than three detections outstanding at the compute reset");
        fork
          begin
            compute_reset(4);
            ended = $realtime;
            reset_done = 1'b1;
          end
          begin
            logic [15:0] tag;
            bit          whole;
            send(pairs[2], expect_one(pairs[2], 16'h0), tag, whole);
            if (!whole) fail("detection offered through the compute reset was not taken whole");
          end
          begin
            // the ring answers in its first cycle after the compute reset
            wait (reset_done);
            ring.expect_register(ADDR_ID, identifier);
            ring.expect_register(ADDR_THRESHOLD, {16'h0, RESET_THRESHOLD});
          end
          begin
            wait (reset_done);
            check_restart(ended);
          end
        join
      end
    join
    drain(2.0 * detection_ns);
    if (monitor.detections_done != 2) fail($sformatf("%0d detections matched, expected 2", monitor.detections_done));

    // back to back again after the reset
    send_plain(pairs[0]);
    send_plain(pairs[4]);
    send_plain(pairs[6]);
    drain(4.0 * detection_ns);
    check_counters();
  endtask

  // ==========================================================================
  // Run: ring_reset_overlap
  // ==========================================================================

  // SOURCE_LIMIT 2 written, then four snapshots back to back. A ring reset
  // while detection 1 runs its least squares or pairing and the covariance
  // of detection 2 runs beside it: detections 0 and 1 keep the limit of 2
  // they captured, and detection 2 on capture the reset limit of 4 at their
  // wcov. det_ready stays high through the reset, a beat is offered in the
  // first clk cycle after it, and a packet whose header is sampled at m0+2
  // is decoded.
  task automatic run_ring_reset_overlap();
    detection_case_t pairs [$];
    logic [15:0]     first_tag;
    logic [31:0]     value;
    bit              reset_done;
    bit              watching;

    load("reset_pairs.txt", pairs);
    if (pairs.size() < 8) begin
      fail("ring_reset_overlap run needs eight detections");
      return;
    end
    watchdog_ns = $realtime + 400000.0 + 12.0 * detection_ns;
    start_up();
    read_identifier();
    configure(pairs[1].threshold, pairs[1].limit);

    first_tag  = next_tag;
    reset_done = 1'b0;
    watching   = 1'b0;
    fork
      begin
        logic [15:0] tag;
        bit          whole;
        send(pairs[1], expect_one(pairs[1], 16'h0), tag, whole);
        send(pairs[3], expect_one(pairs[3], 16'h0), tag, whole);
        send(pairs[4], expect_one(pairs[4], 16'h0), tag, whole);
        send(pairs[6], expect_one(pairs[6], 16'h0), tag, whole);
        wait (reset_done);
        send(pairs[0], expect_one(pairs[0], 16'h0), tag, whole);
      end
      begin
        wait (monitor.done_time.exists(first_tag));
        #(inside_cycles(pairs[3]) * clk_period);
        @(negedge ring_clk);
        $display("INFO ring reset with %0d detections outstanding", monitor.outstanding());
        if (monitor.outstanding() < 3) fail("fewer than three detections outstanding at the ring reset");
        watching = 1'b1;
        ring_reset(4);
        reset_done = 1'b1;
        @(negedge ring_clk);
        ring.read_register(ADDR_LIMIT, value);
        if (value !== {29'h0, RESET_LIMIT}) fail($sformatf("SOURCE_LIMIT reads %08h after the ring reset", value));
        watching = 1'b0;
        ring.expect_register(ADDR_THRESHOLD, {16'h0, RESET_THRESHOLD});
      end
      begin
        wait (watching);
        while (watching) begin
          if (det_ready !== 1'b1) fail("det_ready low during a reset of the ring domain alone");
          @(negedge clk);
        end
      end
    join
    drain(6.0 * detection_ns);
    check_counters();
  endtask

  // ==========================================================================
  // Run: householder
  // ==========================================================================

  // Sparse snapshots whose covariance has four-fold eigenvalues: one column
  // of the array, the same at half scale, and three lone channels. Each is
  // sent alone after its own reset at the reset configuration. Besides the
  // words of the model, every word's exponent field must equal the exponent
  // of the largest eigenvalue of the exact covariance, which the case file
  // gives apart from the words, and no flag may be set.
  localparam int  HOUSEHOLDER_DETECTIONS = 3;

  bit             exponent_watch = 1'b0;
  logic [7:0]     exponent_expected [logic [15:0]];
  int             exponent_words    [logic [15:0]];

  always @(posedge clk) begin
    if (exponent_watch && rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      automatic logic [15:0] tag = res_data[47:32];
      if (!exponent_expected.exists(tag)) begin
        fail($sformatf("word of tag %04h, which was not sent", tag));
      end else begin
        exponent_words[tag] = exponent_words[tag] + 1;
        if (res_data[63:56] !== exponent_expected[tag])
          fail($sformatf("tag %04h: exponent field %0d, largest covariance eigenvalue at %0d", tag,
                         $signed(res_data[63:56]), $signed(exponent_expected[tag])));
        if (res_data[55:54] !== 2'b00)
          fail($sformatf("tag %04h: sweep_limit %b saturation %b, no flag expected", tag, res_data[54],
                         res_data[55]));
      end
    end
  end

  task automatic run_householder();
    detection_case_t cases [$];

    load("householder.txt", cases);
    if (cases.size() != HOUSEHOLDER_DETECTIONS)
      fail($sformatf("householder.txt holds %0d detections, %0d expected", cases.size(), HOUSEHOLDER_DETECTIONS));
    if (cases.size() == 0) return;
    foreach (cases[d]) begin
      if (!cases[d].has_exponent) fail($sformatf("householder.txt detection %0d gives no exponent", d));
      if (cases[d].threshold != RESET_THRESHOLD || cases[d].limit != RESET_LIMIT || cases[d].sweeps != RESET_SWEEPS)
        fail($sformatf("householder.txt detection %0d is not at the reset configuration", d));
    end
    watchdog_ns = $realtime + 300000.0 + 2.0 * detection_ns * cases.size();

    exponent_watch = 1'b1;
    foreach (cases[d]) begin
      start_up();
      if (d == 0) read_identifier();
      exponent_expected[next_tag] = cases[d].exponent;
      exponent_words[next_tag]    = 0;
      send_plain(cases[d]);
      $display("INFO tag %04h: beat 15 taken at %0.1f ns", next_tag - 16'd1, driver.taken_time[$]);
      drain(detection_ns);
    end
    repeat (10) @(negedge clk);
    exponent_watch = 1'b0;

    foreach (exponent_words[tag])
      if (exponent_words[tag] == 0) fail($sformatf("tag %04h: no word came back for the exponent check", tag));
    check_counters();
  endtask

  // ==========================================================================
  // Dispatch, watchdog and verdict
  // ==========================================================================

  // A run list such as +test=single,hold runs its parts one after another
  // in one simulation.
  task automatic run_named(input string name);
    case (name)
      "workload"     : run_workload();
      "backpressure" : run_backpressure();
      "compute_reset": run_compute_reset();
      "ring_reset"   : run_ring_reset();
      "registers"    : run_registers();
      "framing"      : run_framing();
      // directed.txt holds the no-source cases first (noise only, noise
      // with limit 0, all zero, identical channels, identical at full
      // scale), then shared azimuth, shared elevation and the other
      // multi-source cases. corner.txt holds structured inputs: constant,
      // alternating, impulse and most negative snapshots, equal eigenvalues,
      // and the threshold and limit at their ends.
      "sources"      : begin
        monitor.ready_mode    = 2;
        monitor.ready_percent = 70;
        driver.gap_percent    = 10;
        run_file("sources.txt", 0, 1000, 2);
        run_file("directed.txt", 5);
        check_counters();
      end
      "no_source"    : begin
        run_file("zero.txt");
        run_file("directed.txt", 0, 4);
        run_file("corner.txt");
        check_counters();
      end
      "saturation"   : begin
        run_file("saturation.txt");
        run_file("two_source.txt", 0, 1000, 2);
        check_counters();
      end
      "sweep_limit"  : begin
        run_file("sweep_limit.txt");
        check_counters();
      end
      "overlap"               : run_back_to_back("overlap.txt");
      "zero_four"             : run_back_to_back("zero_four.txt");
      "single"                : run_single();
      "hold"                  : run_hold();
      "sweep_next"            : run_sweep_next();
      "compute_reset_overlap" : run_compute_reset_overlap();
      "ring_reset_overlap"    : run_ring_reset_overlap();
      "householder"           : run_householder();
      default        : fail($sformatf("unknown run %s", name));
    endcase

  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    $display("INFO run %s, clk period %0.3f ns", test, clk_period);

    begin
      int start;
      start = 0;
      for (int position = 0; position <= test.len(); position++) begin
        if (position == test.len() || test[position] == ",") begin
          run_named(test.substr(start, position - 1));
          start = position + 1;
        end
      end
    end

    finish_run();
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog at %0t", $realtime));
    finish_run();
  end

  task automatic finish_run();
    int total;
    if (monitor.outstanding() > 0) fail($sformatf("%0d detections outstanding at the end", monitor.outstanding()));
    total = errors + monitor.errors + ring.errors;
    $display("INFO %0d of %0d detections matched, %0d words, %0d ring packets", monitor.detections_done,
             monitor.detections_seen, monitor.words_taken, ring.packets);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("INFO %0d errors (bench %0d, results %0d, ring %0d)", total, errors, monitor.errors, ring.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
