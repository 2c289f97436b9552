// ----------------------------------------------------------------------------
// riftia_va_file.sv : tree accumulators VA0..VA15 and their exponents
// ----------------------------------------------------------------------------

module riftia_va_file (
  input  logic              clk,
  input  logic              scan_en,

  // tree total, added at the end of its cycle
  input  logic              tree_valid,
  input  logic              tree_first,
  input  logic [3:0]        tree_index,
  input  logic [47:0]       tree_real,
  input  logic [47:0]       tree_imaginary,
  input  logic [8:0]        tree_exponent,

  // read port of sva and VA return
  input  logic [3:0]        read_index,
  output logic [95:0]       read_value,
  output logic signed [8:0] read_exponent
);

  // ==========================================================================
  // Add port
  // ==========================================================================
  logic [95:0] stored_value [16];
  logic [8:0]  stored_exponent [16];
  logic [95:0] tree_read;
  logic [95:0] tree_sum;

  assign tree_read = stored_value[tree_index];
  assign tree_sum  = tree_first ? {tree_imaginary, tree_real}
                                : {tree_read[95:48] + tree_imaginary, tree_read[47:0] + tree_real};

  // ==========================================================================
  // Storage: one gated clock an entry
  // ==========================================================================
  // EVA stays behind the entry's gate with a load multiplexer, because a gate
  // of its own would clock only nine registers.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_clk;
    logic [95:0] value_q;
    logic [8:0]  exponent_q;

    riftia_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (tree_valid && (tree_index == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= tree_sum;
      if (tree_first)
        exponent_q <= tree_exponent;
    end

    assign stored_value[index]    = value_q;
    assign stored_exponent[index] = exponent_q;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================
  assign read_value    = stored_value[read_index];
  assign read_exponent = stored_exponent[read_index];

endmodule
