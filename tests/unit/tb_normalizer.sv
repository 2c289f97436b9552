// ----------------------------------------------------------------------------
// tb_normalizer.sv : normaliser against the model's vectors
// ----------------------------------------------------------------------------

module tb_normalizer;

  logic               clk = 1'b0;
  logic               valid;
  logic signed [47:0] value_real;
  logic signed [47:0] value_imaginary;
  logic signed [9:0]  accumulator_exponent;
  logic               automatic_exponent;
  logic signed [7:0]  output_exponent;
  logic               valid_out;
  logic [45:0]        word;
  logic               saturated;

  riftia_normalizer dut (.*);

  // outputs change at the rising edge; a check after edge k sees the vector
  // applied before edge k - 1, the two register stages
  always #5 clk = !clk;

  logic [45:0] expected_word [0:19999];
  logic        expected_saturated [0:19999];

  initial begin
    int handle;
    int count;
    int errors;
    int automatic_flag;
    int saturated_flag;
    string path;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d", count));
    for (int index = 0; index < count + 1; index++) begin
      valid = 1'b0;
      if (index < count) begin
        void'($fscanf(handle, "%h %h %h %d %h %h %d", value_real, value_imaginary, accumulator_exponent,
                      automatic_flag, output_exponent, expected_word[index], saturated_flag));
        automatic_exponent        = automatic_flag[0];
        expected_saturated[index] = saturated_flag[0];
        valid                     = 1'b1;
      end
      @(posedge clk);
      #1;
      if (index >= 1) begin
        if (!valid_out || word !== expected_word[index - 1] || saturated !== expected_saturated[index - 1]) begin
          errors++;
          if (errors < 10)
            $display("MISMATCH %0d: got %h %b expected %h %b", index - 1, word, saturated,
                     expected_word[index - 1], expected_saturated[index - 1]);
        end
      end
    end
    $display("normalizer: %0d vectors, %0d errors", count, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
