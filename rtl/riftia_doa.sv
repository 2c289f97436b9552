// ----------------------------------------------------------------------------
// riftia_doa.sv : ESPRIT angle solver top level
// ----------------------------------------------------------------------------

module riftia_doa #(
  parameter int         LANES   = 2,
  parameter logic [5:0] RING_ID = 6'h01
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic         det_first,
  input  logic [127:0] det_data,
  input  logic [15:0]  det_tag,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset pin is registered twice, and the second copy resets the body of
  // its domain. The port handshakes take the pin itself, so they close a cycle
  // ahead of the body.
  logic rst_pin_q;
  logic rst_q;
  logic ring_rst_pin_q;
  logic ring_rst_q;
  logic reset;
  logic port_reset;
  logic ring_reset;
  logic ring_port_reset;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_q     <= rst_pin_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_pin_q <= ring_rst_n;
    ring_rst_q     <= ring_rst_pin_q;
  end

  assign port_reset      = ~rst_n;
  assign reset           = ~rst_q;
  assign ring_port_reset = ~ring_rst_n;
  assign ring_reset      = ~ring_rst_q;

  // chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Detection input
  // ==========================================================================

  logic                   configured;
  logic [15:0]            config_threshold;
  logic [2:0]             config_source_limit;
  logic [5:0]             config_sweep_limit;
  logic                   snapshot_load;
  logic                   snapshot_available;
  logic                   snapshot_loaded;
  logic [15:0]            snapshot_tag;
  logic                   beat_valid;
  logic [15:0]            beat_select;
  logic [127:0]           beat_data;
  logic                   event_detection;
  logic                   event_framing_error;

  riftia_input_queue u_input_queue (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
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

  logic [LANES-1:0][4:0]  lane_subarray;
  logic [LANES-1:0][3:0]  lane_element;
  logic [LANES-1:0][45:0] lane_sample;
  logic [LANES-1:0][4:0]  partner_subarray;
  logic [LANES-1:0][3:0]  partner_element;
  logic [LANES-1:0][45:0] partner_sample;

  riftia_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_select        (beat_select),
    .beat_data          (beat_data),
    .snapshot_loaded    (snapshot_loaded),
    .lane_subarray      (lane_subarray),
    .lane_element       (lane_element),
    .lane_sample        (lane_sample),
    .partner_subarray   (partner_subarray),
    .partner_element    (partner_element),
    .partner_sample     (partner_sample)
  );

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic        result_push;
  logic [63:0] result_word;
  logic [3:0]  result_free;
  logic        event_sweep_limit;
  logic        event_saturation;

  riftia_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .snapshot_available  (snapshot_available),
    .snapshot_load       (snapshot_load),
    .snapshot_loaded     (snapshot_loaded),
    .snapshot_tag        (snapshot_tag),
    .lane_subarray       (lane_subarray),
    .lane_element        (lane_element),
    .lane_sample         (lane_sample),
    .partner_subarray    (partner_subarray),
    .partner_element     (partner_element),
    .partner_sample      (partner_sample),
    .config_threshold    (config_threshold),
    .config_source_limit (config_source_limit),
    .config_sweep_limit  (config_sweep_limit),
    .result_push         (result_push),
    .result_word         (result_word),
    .result_free         (result_free),
    .event_sweep_limit   (event_sweep_limit),
    .event_saturation    (event_saturation)
  );

  // ==========================================================================
  // Result output
  // ==========================================================================

  logic event_result;

  riftia_result_queue u_result_queue (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .result_push  (result_push),
    .result_word  (result_word),
    .result_free  (result_free),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .event_result (event_result)
  );

  // ==========================================================================
  // Register ring and crossings
  // ==========================================================================

  logic [15:0] ring_threshold;
  logic [2:0]  ring_source_limit;
  logic [5:0]  ring_sweep_limit;
  logic        increment_valid;
  logic [7:0]  increment_detections;
  logic [7:0]  increment_results;
  logic [7:0]  increment_framing_errors;
  logic [7:0]  increment_sweep_limits;
  logic [7:0]  increment_saturations;

  riftia_ring_slice #(
    .LANES   (LANES),
    .RING_ID (RING_ID)
  ) u_ring_slice (
    .ring_clk                 (ring_clk),
    .ring_reset               (ring_reset),
    .ring_port_reset          (ring_port_reset),
    .scan_en                  (scan_en),
    .ring_in_data             (ring_in_data),
    .ring_in_frame            (ring_in_frame),
    .ring_out_data            (ring_out_data),
    .ring_out_frame           (ring_out_frame),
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

  riftia_event_crossing u_event_crossing (
    .clk                      (clk),
    .reset                    (reset),
    .event_detection          (event_detection),
    .event_result             (event_result),
    .event_framing_error      (event_framing_error),
    .event_sweep_limit        (event_sweep_limit),
    .event_saturation         (event_saturation),
    .ring_clk                 (ring_clk),
    .ring_reset               (ring_reset),
    .increment_valid          (increment_valid),
    .increment_detections     (increment_detections),
    .increment_results        (increment_results),
    .increment_framing_errors (increment_framing_errors),
    .increment_sweep_limits   (increment_sweep_limits),
    .increment_saturations    (increment_saturations)
  );

endmodule
