// ----------------------------------------------------------------------------
// riftia_scalar_file.sv : scalar registers, one write, three reads
// ----------------------------------------------------------------------------

module riftia_scalar_file (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [45:0] write_word,

  input  logic [4:0]  read_index_a,
  output logic [45:0] read_word_a,
  input  logic [4:0]  read_index_b,
  output logic [45:0] read_word_b,
  input  logic [4:0]  read_index_c,
  output logic [45:0] read_word_c
);

  // ==========================================================================
  // Storage: one gated clock a word
  // ==========================================================================
  logic [45:0] stored [32];

  for (genvar index = 0; index < 32; index++) begin : g_word
    logic        gated_clk;
    logic [45:0] word_q;

    riftia_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && (write_index == 5'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= write_word;
    end

    assign stored[index] = word_q;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================
  assign read_word_a = stored[read_index_a];
  assign read_word_b = stored[read_index_b];
  assign read_word_c = stored[read_index_c];

endmodule
