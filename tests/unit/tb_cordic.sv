// ----------------------------------------------------------------------------
// tb_cordic.sv : CORDIC phase against the model's vectors
// ----------------------------------------------------------------------------

module tb_cordic;

  logic        clk = 1'b0;
  logic        reset;
  logic        start;
  logic [45:0] operand;
  logic        busy;
  logic        done;
  logic [15:0] code;

  riftia_cordic dut (.*);

  always #5 clk = !clk;

  initial begin
    int handle;
    int count;
    int errors;
    int latency;
    string path;
    logic [15:0] expected;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d", count));
    start = 1'b0;
    reset = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    for (int index = 0; index < count; index++) begin
      void'($fscanf(handle, "%h %h", operand, expected));
      start = 1'b1;
      @(posedge clk);
      #1;
      start   = 1'b0;
      latency = 1;
      while (!done) begin
        @(posedge clk);
        #1;
        latency++;
      end
      if (code !== expected || latency != 21) begin
        errors++;
        if (errors < 10)
          $display("MISMATCH %0d: operand %h got %h after %0d cycles, expected %h", index, operand, code, latency,
                   expected);
      end
    end
    $display("cordic: %0d vectors, %0d errors", count, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
