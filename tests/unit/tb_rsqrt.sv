// ----------------------------------------------------------------------------
// tb_rsqrt.sv : reciprocal square root core against the model's vectors
// ----------------------------------------------------------------------------

module tb_rsqrt;

  logic        clk = 1'b0;
  logic [23:0] operand;
  logic [23:0] root;

  riftia_rsqrt dut (.*);

  // outputs change at the rising edge; a check after edge k sees the operand
  // applied before edge k - 2, the three register stages
  always #5 clk = !clk;

  logic [23:0] expected [0:99999];

  initial begin
    int handle;
    int count;
    int errors;
    string path;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d", count));
    for (int index = 0; index < count + 2; index++) begin
      if (index < count)
        void'($fscanf(handle, "%h %h", operand, expected[index]));
      @(posedge clk);
      #1;
      if (index >= 2 && root !== expected[index - 2]) begin
        errors++;
        if (errors < 10)
          $display("MISMATCH %0d: got %h expected %h", index - 2, root, expected[index - 2]);
      end
    end
    $display("rsqrt: %0d vectors, %0d errors", count, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
