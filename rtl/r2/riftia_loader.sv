// ----------------------------------------------------------------------------
// riftia_loader.sv : snapshot channel registers and covariance read ports
// ----------------------------------------------------------------------------

module riftia_loader #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic [15:0]            beat_select,
  input  logic [127:0]           beat_data,
  output logic                   snapshot_loaded,

  input  logic [LANES-1:0][4:0]  lane_subarray,
  input  logic [LANES-1:0][3:0]  lane_element,
  output logic [LANES-1:0][45:0] lane_sample,
  input  logic [LANES-1:0][4:0]  partner_subarray,
  input  logic [LANES-1:0][3:0]  partner_element,
  output logic [LANES-1:0][45:0] partner_sample
);

  // Each lane forms its own entry of the covariance, so it reads both factors
  // here: the first port and the partner port.
  localparam int PORTS = 2 * LANES;

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  logic        channel_clk;
  logic [31:0] channel [64];

  // The gate enable comes from its own flop rather than from the select bits,
  // because it must settle ahead of the gate's earlier clock.
  riftia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  // beat b carries channels 4b to 4b+3
  for (genvar c = 0; c < 64; c++) begin : g_channel
    always_ff @(posedge channel_clk) begin
      if (beat_select[c / 4])
        channel[c] <= beat_data[32 * (c % 4) +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      snapshot_loaded <= 1'b0;
    else
      snapshot_loaded <= beat_select[15];
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  logic [PORTS-1:0][4:0]  port_subarray;
  logic [PORTS-1:0][3:0]  port_element;
  wire  [PORTS-1:0][45:0] port_sample;

  assign port_subarray  = {partner_subarray, lane_subarray};
  assign port_element   = {partner_element, lane_element};
  assign lane_sample    = port_sample[LANES-1:0];
  assign partner_sample = port_sample[PORTS-1:LANES];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [2:0]  row;
    logic [2:0]  column;
    logic [5:0]  index_q;
    logic [31:0] sample_q;

    // subarray s has its origin at row s/5, column s%5
    assign row    = 3'(port_subarray[p] / 5'd5 + 5'(port_element[p][3:2]));
    assign column = 3'(port_subarray[p] % 5'd5 + 5'(port_element[p][1:0]));

    always_ff @(posedge clk) begin
      index_q  <= {row, column};
      sample_q <= channel[index_q];
    end

    // I and Q sign-extended into the two 19-bit fields, exponent 0
    assign port_sample[p] = {8'd0, {3{sample_q[31]}}, sample_q[31:16], {3{sample_q[15]}}, sample_q[15:0]};
  end

endmodule
