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

  wire  [31:0] channel [64];

  // Each beat has a clock gate of its own, so that a channel flop needs no hold
  // multiplexer. The gate opens for a set select bit during beat_valid or reset.
  for (genvar b = 0; b < 16; b++) begin : g_beat
    logic beat_clk;

    riftia_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (beat_select[b] & (beat_valid | reset)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    // beat b carries channels 4b to 4b+3
    for (genvar w = 0; w < 4; w++) begin : g_channel
      logic [31:0] word_q;

      always_ff @(posedge beat_clk) begin
        word_q <= beat_data[32 * w +: 32];
      end

      assign channel[4 * b + w] = word_q;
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
    logic [4:0]  subarray_q;
    logic [3:0]  element_q;
    logic [2:0]  row;
    logic [2:0]  column;
    logic [31:0] sample_n_q;
    logic [31:0] sample;

    // The port address is taken as it arrives, and the channel index is
    // formed behind the register, so that the lane control's issue logic
    // does not run into the division by five.
    always_ff @(posedge clk) begin
      subarray_q <= port_subarray[p];
      element_q  <= port_element[p];
    end

    // subarray s has its origin at row s/5, column s%5
    assign row    = 3'(subarray_q / 5'd5 + 5'(element_q[3:2]));
    assign column = 3'(subarray_q % 5'd5 + 5'(element_q[1:0]));

    // The sample is held inverted because the selection tree forms the
    // complement, which saves an inverter on each side of the register.
    always_ff @(posedge clk) begin
      sample_n_q <= ~channel[{row, column}];
    end

    assign sample = ~sample_n_q;

    // I and Q sign-extended into the two 19-bit fields, exponent 0
    assign port_sample[p] = {8'd0, {3{sample[31]}}, sample[31:16], {3{sample[15]}}, sample[15:0]};
  end

endmodule
