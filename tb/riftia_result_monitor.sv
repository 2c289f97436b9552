// ----------------------------------------------------------------------------
// riftia_result_monitor.sv : result port monitor and scoreboard
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module riftia_result_monitor
  import riftia_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          res_valid,
  output logic          res_ready,
  input  logic [63:0]   res_data
);

  // ==========================================================================
  // Controls and results seen by the test sequences
  // ==========================================================================

  // 0 ready, 1 held low, 2 random, 3 ready for release_count words then low
  int          ready_mode      = 0;
  int          ready_percent   = 50;
  int          release_count   = 0;

  // Detections that came back, and those of them that matched
  int          errors          = 0;
  int          words_taken     = 0;
  int          detections_done = 0;
  int          detections_seen = 0;
  realtime     word_time [$];
  realtime     sweep_time [$];
  realtime     saturation_time [$];

  // Per tag: completion time and the configuration that matched (0 the
  // first, 1 the alternative, -1 both)
  realtime     done_time   [int];
  int          done_choice [int];

  expected_detection_t expected [$];

  int          position;
  bit          match0;
  bit          match1;

  logic        reset_sampled   = 1'b1;
  logic        valid_held      = 1'b0;
  logic [63:0] data_held;

  initial begin
    res_ready = 1'b0;
    position  = 0;
    match0    = 1'b1;
    match1    = 1'b1;
  end

  always @(posedge clk) begin
    reset_sampled <= rst_n;
  end

  task automatic push(input expected_detection_t detection);
    expected.push_back(detection);
  endtask

  function automatic int outstanding();
    return expected.size();
  endfunction

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR %0t result: %s", $realtime, text);
  endtask

  // ==========================================================================
  // Handshake, protocol and comparison
  // ==========================================================================

  always @(negedge clk) begin
    if (!reset_sampled) begin
      // Results in flight are lost with a compute reset
      expected.delete();
      position   = 0;
      match0     = 1'b1;
      match1     = 1'b1;
      valid_held = 1'b0;
      if (res_valid !== 1'b0) report("res_valid not low after a reset edge");
    end else begin
      if ($isunknown(res_valid)) report("res_valid unknown");
      if (valid_held && res_valid !== 1'b1) report("res_valid dropped before its word was taken");
      if (valid_held && res_data !== data_held) report("res_data changed while waiting for res_ready");
    end

    case (ready_mode)
      0       : res_ready = 1'b1;
      1       : res_ready = 1'b0;
      2       : res_ready = ($urandom % 100) < ready_percent;
      default : res_ready = release_count > 0;
    endcase

    valid_held = 1'b0;
    if (reset_sampled && res_valid === 1'b1) begin
      if (res_ready) begin
        take(res_data);
        if (ready_mode == 3) release_count = release_count - 1;
      end else begin
        valid_held = 1'b1;
        data_held  = res_data;
      end
    end
  end

  // The word is taken at the next rising edge
  task automatic take(input logic [63:0] word);
    expected_detection_t head;

    words_taken = words_taken + 1;
    word_time.push_back($realtime);
    if ($isunknown(word)) report($sformatf("unknown bits in result word %h", word));

    // flag events as the words show them, for the counter check
    if (word[53] && word[54]) sweep_time.push_back($realtime);
    if (word[53] && word[55]) saturation_time.push_back($realtime);

    if (expected.size() == 0) begin
      report($sformatf("unexpected word %h (%s)", word, describe_word(word)));
      return;
    end

    head = expected[0];
    if (!(position < head.words0 && word === with_tag(head.expected0[position], head.tag))) match0 = 1'b0;
    if (!(head.has_alternative && position < head.words1 &&
          word === with_tag(head.expected1[position], head.tag))) match1 = 1'b0;

    if (!match0 && !match1) begin
      report($sformatf("tag %04h word %0d: got %h (%s)", head.tag, position, word, describe_word(word)));
      if (position < head.words0)
        $display("      expected %h (%s)", with_tag(head.expected0[position], head.tag),
                 describe_word(with_tag(head.expected0[position], head.tag)));
      if (head.has_alternative && position < head.words1)
        $display("      or       %h (%s)", with_tag(head.expected1[position], head.tag),
                 describe_word(with_tag(head.expected1[position], head.tag)));
      // resynchronise on the word's own last flag
      if (word[53] || position >= 3) begin
        detections_seen = detections_seen + 1;
        expected.pop_front();
        position = 0;
        match0   = 1'b1;
        match1   = 1'b1;
      end else begin
        position = position + 1;
      end
      return;
    end

    position = position + 1;
    if ((match0 && position == head.words0) || (match1 && position == head.words1)) begin
      done_time[head.tag]   = $realtime;
      if (match0 && position == head.words0 && match1 && position == head.words1) done_choice[head.tag] = -1;
      else done_choice[head.tag] = (match0 && position == head.words0) ? 0 : 1;
      detections_done       = detections_done + 1;
      detections_seen       = detections_seen + 1;
      expected.pop_front();
      position = 0;
      match0   = 1'b1;
      match1   = 1'b1;
    end
  endtask

endmodule
