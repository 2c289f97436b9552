// ----------------------------------------------------------------------------
// riftia_vector_file.sv : lane vector registers, one write, two reads
// ----------------------------------------------------------------------------

module riftia_vector_file #(
  parameter int WORDS = 24
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [45:0] write_word,

  input  logic [4:0]  read_index_a,
  output logic [45:0] read_word_a,
  input  logic [4:0]  read_index_b,
  output logic [45:0] read_word_b
);

  // ==========================================================================
  // Storage: one gated clock a word
  // ==========================================================================
  logic [45:0] stored [WORDS];

  for (genvar index = 0; index < WORDS; index++) begin : g_word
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
  always_comb begin
    read_word_a = '0;
    read_word_b = '0;
    for (int index = 0; index < WORDS; index++) begin
      if (read_index_a == 5'(index))
        read_word_a = stored[index];
      if (read_index_b == 5'(index))
        read_word_b = stored[index];
    end
  end

endmodule
