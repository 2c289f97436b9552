// ----------------------------------------------------------------------------
// riftia_detection_driver.sv : detection input driver
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module riftia_detection_driver
  import riftia_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          det_valid,
  input  logic          det_ready,
  output logic          det_first,
  output logic [127:0]  det_data,
  output logic [15:0]   det_tag
);

  // ==========================================================================
  // State seen by the test sequences
  // ==========================================================================

  // Beat being offered and its detection number, -1 when idle
  int          offer_beat      = -1;
  int          offer_sequence  = -1;

  // Percentage of cycles with det_valid low between beats
  int          gap_percent     = 0;

  // Last clock edge at which det_ready was high
  realtime     ready_time      = 0;

  // Number of the detection being sent, counted by the test sequence
  int          sequence_count  = 0;

  // Times of beat 15 of whole detections
  realtime     taken_time [$];

  logic        reset_sampled   = 1'b1;

  initial begin
    det_valid = 1'b0;
    det_first = 1'b0;
    det_data  = '0;
    det_tag   = '0;
  end

  always @(posedge clk) begin
    reset_sampled <= rst_n;
  end

  always @(posedge clk) begin
    if (det_ready === 1'b1) ready_time <= $realtime;
  end

  // ==========================================================================
  // Send beats 0 to beats-1 of a detection
  // ==========================================================================

  // Each beat is held until accepted. A compute reset seen at or after the
  // first accepted beat breaks the detection; the remaining beats are still
  // sent, as a sender that does not see the reset would, and must be dropped.
  // Returns 1 for a whole detection that the design must answer.
  task automatic send(input detection_case_t detection, input logic [15:0] tag,
                      input int beats, output bit whole);
    int  accepted;
    bit  broken;

    accepted = 0;
    broken   = 1'b0;
    @(negedge clk);
    for (int b = 0; b < beats; b++) begin
      while (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        det_valid = 1'b0;
        @(negedge clk);
        if (!reset_sampled && accepted > 0) broken = 1'b1;
      end

      det_valid      = 1'b1;
      det_first      = (b == 0);
      det_data       = detection.beats[b];
      det_tag        = (b == 0) ? tag : 16'($urandom);
      offer_beat     = b;
      offer_sequence = sequence_count;

      forever begin
        automatic bit taken = det_ready;
        @(negedge clk);
        if (taken) accepted = accepted + 1;
        if (!reset_sampled && accepted > 0) broken = 1'b1;
        if (taken) break;
      end

      if (b == 15 && !broken) begin
        taken_time.push_back($realtime);
      end
    end

    det_valid  = 1'b0;
    det_first  = 1'b0;
    det_data   = '0;
    det_tag    = '0;
    offer_beat = -1;
    whole      = (beats == 16) && !broken;
  endtask

  // One beat without det_first, as a sender out of step would send it
  task automatic send_stray_beat(input logic [127:0] data);
    @(negedge clk);
    det_valid  = 1'b1;
    det_first  = 1'b0;
    det_data   = data;
    det_tag    = 16'($urandom);
    offer_beat = 16;
    forever begin
      automatic bit taken = det_ready;
      @(negedge clk);
      if (taken) break;
    end
    det_valid  = 1'b0;
    det_data   = '0;
    offer_beat = -1;
  endtask

endmodule
