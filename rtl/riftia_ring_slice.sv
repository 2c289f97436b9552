// ----------------------------------------------------------------------------
// riftia_ring_slice.sv : register ring stage, decode and registers
// ----------------------------------------------------------------------------

module riftia_ring_slice #(
  parameter int         LANES   = 4,
  parameter logic [5:0] RING_ID = 6'h01
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_port_reset,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [15:0] threshold,
  output logic [2:0]  source_limit,
  output logic [5:0]  sweep_limit,

  input  logic        increment_valid,
  input  logic [7:0]  increment_detections,
  input  logic [7:0]  increment_results,
  input  logic [7:0]  increment_framing_errors,
  input  logic [7:0]  increment_sweep_limits,
  input  logic [7:0]  increment_saturations
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD      = 8'h04;
  localparam logic [7:0] ADDRESS_SOURCE_LIMIT   = 8'h08;
  localparam logic [7:0] ADDRESS_DETECTIONS     = 8'h0C;
  localparam logic [7:0] ADDRESS_RESULTS        = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h14;
  localparam logic [7:0] ADDRESS_SWEEP_LIMITS   = 8'h18;
  localparam logic [7:0] ADDRESS_SATURATIONS    = 8'h1C;
  localparam logic [7:0] ADDRESS_SWEEP_LIMIT    = 8'h20;

  localparam logic [31:0] IDENTIFIER = 32'h5244_0000 | (32'(LANES) << 8) | 32'(RING_ID);

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_ANSWERED = 2'b11;

  // ==========================================================================
  // Byte position
  // ==========================================================================

  // index of the next byte without a frame bit, 6 past the end of a packet
  logic [2:0] position;
  logic [2:0] byte_index;

  assign byte_index = ring_in_frame ? 3'd0 : position;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      position <= 3'd6;
    else if (ring_in_frame)
      position <= 3'd1;
    else if (position != 3'd6)
      position <= position + 3'd1;
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic        header_hit;
  logic        write_hit_q;
  logic        read_hit_q;
  logic [7:0]  address_q;
  logic [23:0] write_low_q;
  logic [31:0] holding_q;
  logic [31:0] read_value;
  logic        commit;
  logic [31:0] write_value;

  assign header_hit = (ring_in_data[5:0] == RING_ID) &
                      ((ring_in_data[7:6] == OP_WRITE) | (ring_in_data[7:6] == OP_READ));

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      write_hit_q <= 1'b0;
      read_hit_q  <= 1'b0;
    end else if (byte_index == 3'd0) begin
      write_hit_q <= header_hit & (ring_in_data[7:6] == OP_WRITE);
      read_hit_q  <= header_hit & (ring_in_data[7:6] == OP_READ);
    end
  end

  // a read copies the whole register at its address byte, so that its four
  // data bytes come from one value even while a counter carries
  logic address_clk;
  logic holding_clk;

  riftia_clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      (byte_index == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  riftia_clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      ((byte_index == 3'd1) & read_hit_q),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= ring_in_data;
  end

  always_ff @(posedge holding_clk) begin
    holding_q <= read_value;
  end

  // write data bytes 0 to 2, one gate each
  for (genvar index = 0; index < 3; index++) begin : g_write_byte
    logic byte_clk;

    riftia_clock_gate u_byte_gate (
      .clk         (ring_clk),
      .enable      (write_hit_q & (byte_index == 3'(index + 2))),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    logic [7:0] byte_q;

    always_ff @(posedge byte_clk) begin
      byte_q <= ring_in_data;
    end

    assign write_low_q[8 * index +: 8] = byte_q;
  end

  assign commit      = write_hit_q & (byte_index == 3'd5);
  assign write_value = {ring_in_data, write_low_q};

  // ==========================================================================
  // Ring output
  // ==========================================================================

  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (byte_index == 3'd0 && header_hit)
      out_byte = {OP_ANSWERED, ring_in_data[5:0]};
    else if (read_hit_q && byte_index == 3'd2)
      out_byte = holding_q[7:0];
    else if (read_hit_q && byte_index == 3'd3)
      out_byte = holding_q[15:8];
    else if (read_hit_q && byte_index == 3'd4)
      out_byte = holding_q[23:16];
    else if (read_hit_q && byte_index == 3'd5)
      out_byte = holding_q[31:24];
  end

  // no-operation frames from the first edge at which the pin is low
  always_ff @(posedge ring_clk) begin
    if (ring_port_reset || ring_reset) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data  <= out_byte;
    end
  end

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  logic [15:0] threshold_q;
  logic [2:0]  source_limit_q;
  logic [5:0]  sweep_limit_q;
  logic [31:0] detections_q;
  logic [31:0] results_q;
  logic [31:0] framing_errors_q;
  logic [31:0] sweep_limits_q;
  logic [31:0] saturations_q;

  logic write_threshold;
  logic write_source_limit;
  logic write_sweep_limit;
  logic write_detections;
  logic write_results;
  logic write_framing_errors;
  logic write_sweep_limits;
  logic write_saturations;

  assign write_threshold      = commit & (address_q == ADDRESS_THRESHOLD);
  assign write_source_limit   = commit & (address_q == ADDRESS_SOURCE_LIMIT);
  assign write_sweep_limit    = commit & (address_q == ADDRESS_SWEEP_LIMIT);
  assign write_detections     = commit & (address_q == ADDRESS_DETECTIONS);
  assign write_results        = commit & (address_q == ADDRESS_RESULTS);
  assign write_framing_errors = commit & (address_q == ADDRESS_FRAMING_ERRORS);
  assign write_sweep_limits   = commit & (address_q == ADDRESS_SWEEP_LIMITS);
  assign write_saturations    = commit & (address_q == ADDRESS_SATURATIONS);

  // one gate per register, so that none needs a hold path
  logic threshold_clk;
  logic source_limit_clk;
  logic sweep_limit_clk;
  logic detections_clk;
  logic results_clk;
  logic framing_errors_clk;
  logic sweep_limits_clk;
  logic saturations_clk;

  riftia_clock_gate u_threshold_gate (
    .clk         (ring_clk),
    .enable      (write_threshold | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  riftia_clock_gate u_source_limit_gate (
    .clk         (ring_clk),
    .enable      (write_source_limit | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (source_limit_clk)
  );

  riftia_clock_gate u_sweep_limit_gate (
    .clk         (ring_clk),
    .enable      (write_sweep_limit | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_limit_clk)
  );

  riftia_clock_gate u_detections_gate (
    .clk         (ring_clk),
    .enable      (write_detections | increment_valid | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (detections_clk)
  );

  riftia_clock_gate u_results_gate (
    .clk         (ring_clk),
    .enable      (write_results | increment_valid | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  riftia_clock_gate u_framing_errors_gate (
    .clk         (ring_clk),
    .enable      (write_framing_errors | increment_valid | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (framing_errors_clk)
  );

  riftia_clock_gate u_sweep_limits_gate (
    .clk         (ring_clk),
    .enable      (write_sweep_limits | increment_valid | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_limits_clk)
  );

  riftia_clock_gate u_saturations_gate (
    .clk         (ring_clk),
    .enable      (write_saturations | increment_valid | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (saturations_clk)
  );

  // configuration
  always_ff @(posedge threshold_clk) begin
    if (ring_reset)
      threshold_q <= 16'h0200;
    else
      threshold_q <= write_value[15:0];
  end

  always_ff @(posedge source_limit_clk) begin
    if (ring_reset)
      source_limit_q <= 3'd4;
    else
      source_limit_q <= write_value[2:0];
  end

  always_ff @(posedge sweep_limit_clk) begin
    if (ring_reset)
      sweep_limit_q <= 6'd40;
    else
      sweep_limit_q <= write_value[5:0];
  end

  // counters: a write in the same cycle as an increment wins and the
  // increment is lost
  always_ff @(posedge detections_clk) begin
    if (ring_reset)
      detections_q <= 32'd0;
    else if (write_detections)
      detections_q <= write_value;
    else
      detections_q <= detections_q + 32'(increment_detections);
  end

  always_ff @(posedge results_clk) begin
    if (ring_reset)
      results_q <= 32'd0;
    else if (write_results)
      results_q <= write_value;
    else
      results_q <= results_q + 32'(increment_results);
  end

  always_ff @(posedge framing_errors_clk) begin
    if (ring_reset)
      framing_errors_q <= 32'd0;
    else if (write_framing_errors)
      framing_errors_q <= write_value;
    else
      framing_errors_q <= framing_errors_q + 32'(increment_framing_errors);
  end

  always_ff @(posedge sweep_limits_clk) begin
    if (ring_reset)
      sweep_limits_q <= 32'd0;
    else if (write_sweep_limits)
      sweep_limits_q <= write_value;
    else
      sweep_limits_q <= sweep_limits_q + 32'(increment_sweep_limits);
  end

  always_ff @(posedge saturations_clk) begin
    if (ring_reset)
      saturations_q <= 32'd0;
    else if (write_saturations)
      saturations_q <= write_value;
    else
      saturations_q <= saturations_q + 32'(increment_saturations);
  end

  always_comb begin
    case (ring_in_data)
      ADDRESS_ID             : read_value = IDENTIFIER;
      ADDRESS_THRESHOLD      : read_value = {16'd0, threshold_q};
      ADDRESS_SOURCE_LIMIT   : read_value = {29'd0, source_limit_q};
      ADDRESS_DETECTIONS     : read_value = detections_q;
      ADDRESS_RESULTS        : read_value = results_q;
      ADDRESS_FRAMING_ERRORS : read_value = framing_errors_q;
      ADDRESS_SWEEP_LIMITS   : read_value = sweep_limits_q;
      ADDRESS_SATURATIONS    : read_value = saturations_q;
      ADDRESS_SWEEP_LIMIT    : read_value = {26'd0, sweep_limit_q};
      default                : read_value = 32'd0;
    endcase
  end

  assign threshold    = threshold_q;
  assign source_limit = source_limit_q;
  assign sweep_limit  = sweep_limit_q;

endmodule
