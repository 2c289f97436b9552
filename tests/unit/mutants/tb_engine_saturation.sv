// ----------------------------------------------------------------------------
// tb_engine_saturation.sv : lane word saturations and the detection flag
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_engine_saturation;

  import riftia_tb_pkg::*;

  localparam int LANES       = 2;
  localparam int DETECTIONS  = 5;
  localparam int CYCLE_LIMIT = 200000;

  // ==========================================================================
  // Clocks, resets and the block
  // ==========================================================================
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         det_valid;
  logic         det_ready;
  logic         det_first;
  logic [127:0] det_data;
  logic [15:0]  det_tag;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [16:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  riftia_doa #(
    .LANES   (LANES),
    .RING_ID (RING_ID)
  ) u_doa (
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
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  riftia_detection_driver u_driver (
    .clk       (clk),
    .rst_n     (rst_n),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_first (det_first),
    .det_data  (det_data),
    .det_tag   (det_tag)
  );

  // the ring stays idle, so the reset configuration applies
  riftia_ring_bfm u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  assign res_ready = 1'b1;

  // ==========================================================================
  // Saturations written into the lanes
  // ==========================================================================
  // No input is known to saturate a lane's normaliser, so the bench sets the
  // saturated bit of one word at a lane's output, beside the word's own
  // valid. A word of the next detection's covariance flags that detection,
  // any other word the current one (Riftia-DOA Engine Revision 2, section 4.3).
  typedef struct {
    int lane;
    int switches;
    bit covariance;
    int count;
  } saturation_t;

  saturation_t plan [3] = '{
    '{lane: 0, switches: 1, covariance: 1'b0, count: 200},
    '{lane: 1, switches: 2, covariance: 1'b1, count: 10},
    '{lane: 1, switches: 4, covariance: 1'b0, count: 50}
  };

  bit   flagged [DETECTIONS];
  bit   applied [3];
  int   seen [3];
  int   switches = 0;
  bit   forcing  = 1'b0;

  logic [LANES-1:0] word_valid;
  logic [LANES-1:0] word_covariance;
  logic             switching;

  assign word_valid      = u_doa.u_engine.lane_word_valid;
  assign word_covariance = u_doa.u_engine.write_covariance;
  assign switching       = u_doa.u_engine.u_sequencer.switch_context;

  task automatic force_lane(input int lane, input bit on);
    if (lane == 0) begin
      if (on) force u_doa.u_engine.g_lane[0].u_lane.word_saturated_q = 1'b1;
      else release u_doa.u_engine.g_lane[0].u_lane.word_saturated_q;
    end else begin
      if (on) force u_doa.u_engine.g_lane[1].u_lane.word_saturated_q = 1'b1;
      else release u_doa.u_engine.g_lane[1].u_lane.word_saturated_q;
    end
  endtask

  // Each planned word is taken in the falling half of its valid cycle, outside
  // a context switch, and released after the rising edge.
  always @(negedge clk) begin
    if (forcing) begin
      for (int index = 0; index < 3; index++)
        force_lane(plan[index].lane, 1'b0);
      forcing = 1'b0;
    end
    if (rst_n) begin
      for (int index = 0; index < 3; index++) begin
        automatic int lane = plan[index].lane;
        if (!applied[index] && switches == plan[index].switches && !switching
            && word_valid[lane] === 1'b1 && word_covariance[lane] === plan[index].covariance) begin
          seen[index]++;
          if (seen[index] == plan[index].count) begin
            automatic int    detection = plan[index].covariance ? switches : switches - 1;
            automatic string owner     = plan[index].covariance ? "the next covariance" : "the current detection";
            force_lane(lane, 1'b1);
            forcing            = 1'b1;
            applied[index]     = 1'b1;
            flagged[detection] = 1'b1;
            $display("note: lane %0d word %0d of %s saturated at %0t, flag of detection %0d", lane,
                     plan[index].count, owner, $realtime, detection);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && switching === 1'b1)
      switches <= switches + 1;
  end

  // ==========================================================================
  // Result words
  // ==========================================================================
  detection_case_t cases [$];
  int              errors = 0;
  int              detections_done = 0;
  int              word_in_detection = 0;
  int              words_checked = 0;
  int              flag_words = 0;
  int              saturation_events = 0;

  task automatic miss(input string text);
    errors = errors + 1;
    $display("MISS %s", text);
  endtask

  // Every word must be the reference word, with the saturation flag of its
  // detection as the reference gives it or as a planned word set it.
  always @(posedge clk) begin
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      if (detections_done >= DETECTIONS) begin
        miss($sformatf("word %016h after the last detection", res_data));
      end else begin
        automatic logic [63:0] expected = cases[detections_done].expected[word_in_detection];
        expected[55] = expected[55] | flagged[detections_done];
        words_checked++;
        if (res_data[55]) flag_words++;
        if (res_data !== expected)
          miss($sformatf("detection %0d word %0d is %016h, expected %016h (saturation flag %0d, expected %0d)",
                         detections_done, word_in_detection, res_data, expected, res_data[55], expected[55]));
        if (res_data[53]) begin
          detections_done   = detections_done + 1;
          word_in_detection = 0;
        end else begin
          word_in_detection = word_in_detection + 1;
        end
      end
    end
  end

  // the engine's counter event, one for each flagged detection
  always @(posedge clk) begin
    if (rst_n && u_doa.u_engine.event_saturation === 1'b1)
      saturation_events++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string path;
  bit    whole;
  int    cycles;
  int    expected_events;

  initial begin
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/workload.txt";
    if (read_cases(path, cases) < DETECTIONS) begin
      $display("UNIT FAIL engine_saturation (cannot read %0d detections from %s)", DETECTIONS, path);
      $finish;
    end

    repeat (20) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < DETECTIONS; index++) begin
      if (cases[index].threshold != RESET_THRESHOLD || cases[index].limit != RESET_LIMIT
          || cases[index].sweeps != RESET_SWEEPS) begin
        $display("UNIT FAIL engine_saturation (detection %0d needs a ring configuration)", index);
        $finish;
      end
      u_driver.send(cases[index], cases[index].tag, 16, whole);
      if (!whole)
        miss($sformatf("detection %0d not taken whole", index));
    end

    cycles = 0;
    while (detections_done < DETECTIONS && cycles < DETECTIONS * CYCLE_LIMIT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    repeat (50) @(posedge clk);

    if (detections_done < DETECTIONS)
      miss($sformatf("%0d of %0d detections answered after %0d cycles", detections_done, DETECTIONS, cycles));
    for (int index = 0; index < 3; index++)
      if (!applied[index])
        miss($sformatf("planned saturation %0d (lane %0d, after %0d switches) found no word", index,
                       plan[index].lane, plan[index].switches));
    expected_events = 0;
    for (int index = 0; index < DETECTIONS; index++)
      if (flagged[index] || cases[index].expected[0][55]) expected_events++;
    if (saturation_events != expected_events)
      miss($sformatf("%0d saturation events, expected %0d", saturation_events, expected_events));

    $display("%0d words of %0d detections checked, %0d with the saturation flag, %0d saturation events",
             words_checked, detections_done, flag_words, saturation_events);
    if (errors == 0 && words_checked > 0)
      $display("UNIT PASS engine_saturation");
    else
      $display("UNIT FAIL engine_saturation (%0d misses)", errors);
    $finish;
  end

endmodule
