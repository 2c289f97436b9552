// ----------------------------------------------------------------------------
// tb_engine_smoke.sv : revision-2 top level smoke bench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_engine_smoke;

  import riftia_tb_pkg::*;

  localparam int LANES          = 2;
  localparam int CYCLE_LIMIT    = 200000;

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
  // Result words
  // ==========================================================================
  int          errors = 0;
  int          detections_done = 0;
  int          word_in_detection = 0;
  int          count = 1;
  logic [15:0] tags [$];
  int          words_expected [$];

  task automatic miss(input string text);
    errors = errors + 1;
    $display("MISS %s", text);
  endtask

  // Each word is checked for its place: tag of the oldest open detection,
  // index in order, one count for the whole detection, last on its final word.
  always @(posedge clk) begin
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      automatic logic [15:0] tag   = res_data[47:32];
      automatic int          index = int'(res_data[49:48]);
      automatic int          words = int'(res_data[52:50]);
      automatic logic        last  = res_data[53];
      automatic int          final_index;

      $display("word %016h tag %04h index %0d count %0d last %0d flags %02b exponent %0d",
               res_data, tag, index, words, last, res_data[55:54], $signed(res_data[63:56]));
      if (detections_done >= tags.size()) begin
        miss($sformatf("word %016h without an open detection", res_data));
      end else begin
        final_index = (words == 0) ? 0 : words - 1;
        if (tag !== tags[detections_done])
          miss($sformatf("tag %04h, expected %04h of detection %0d", tag, tags[detections_done], detections_done));
        if (index != word_in_detection)
          miss($sformatf("index %0d, expected %0d", index, word_in_detection));
        if (words > 4)
          miss($sformatf("count %0d above 4", words));
        if (last !== (index == final_index))
          miss($sformatf("last %0d at index %0d of count %0d", last, index, words));
        if (words != words_expected[detections_done])
          $display("note: count %0d, reference model %0d (values are not judged here)",
                   words, words_expected[detections_done]);
        if (last) begin
          detections_done   = detections_done + 1;
          word_in_detection = 0;
        end else begin
          word_in_detection = word_in_detection + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && res_valid === 1'bx)
      miss("res_valid unknown after reset");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  detection_case_t cases [$];
  string           path;
  bit              whole;
  int              cycles;

  initial begin
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/workload.txt";
    void'($value$plusargs("count=%d", count));
    if (read_cases(path, cases) < count) begin
      $display("UNIT FAIL engine_smoke (cannot read %0d detections from %s)", count, path);
      $finish;
    end

    repeat (20) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < count; index++) begin
      if (cases[index].threshold != RESET_THRESHOLD || cases[index].limit != RESET_LIMIT
          || cases[index].sweeps != RESET_SWEEPS) begin
        $display("UNIT FAIL engine_smoke (detection %0d needs a ring configuration)", index);
        $finish;
      end
      tags.push_back(cases[index].tag);
      words_expected.push_back(int'(cases[index].words));
      u_driver.send(cases[index], cases[index].tag, 16, whole);
      if (!whole)
        miss($sformatf("detection %0d not taken whole", index));
    end

    cycles = 0;
    while (detections_done < count && cycles < count * CYCLE_LIMIT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    repeat (50) @(posedge clk);

    if (detections_done < count)
      miss($sformatf("%0d of %0d detections answered after %0d cycles", detections_done, count, cycles));
    if (errors == 0)
      $display("UNIT PASS engine_smoke");
    else
      $display("UNIT FAIL engine_smoke (%0d misses)", errors);
    $finish;
  end

endmodule
