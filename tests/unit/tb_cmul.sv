// ----------------------------------------------------------------------------
// tb_cmul.sv : complex multiply against the model's vectors
// ----------------------------------------------------------------------------

module tb_cmul;

  logic               clk = 1'b0;
  logic signed [18:0] a_real;
  logic signed [18:0] a_imaginary;
  logic signed [18:0] b_real;
  logic signed [18:0] b_imaginary;
  logic               conjugate_a;
  logic               conjugate_b;
  logic signed [38:0] product_real;
  logic signed [38:0] product_imaginary;

  riftia_cmul dut (.*);

  // outputs change at the rising edge; a check after edge k sees the vector
  // applied before edge k - 1, the two register stages
  always #5 clk = !clk;

  logic [38:0] expected_real [0:9999];
  logic [38:0] expected_imaginary [0:9999];

  initial begin
    int handle;
    int count;
    int errors;
    string path;
    logic [18:0] a0;
    logic [18:0] a1;
    logic [18:0] b0;
    logic [18:0] b1;
    int ca;
    int cb;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d", count));
    for (int index = 0; index < count + 1; index++) begin
      if (index < count) begin
        void'($fscanf(handle, "%h %h %h %h %d %d %h %h", a0, a1, b0, b1, ca, cb,
                      expected_real[index], expected_imaginary[index]));
        a_real      = a0;
        a_imaginary = a1;
        b_real      = b0;
        b_imaginary = b1;
        conjugate_a = ca[0];
        conjugate_b = cb[0];
      end
      @(posedge clk);
      #1;
      if (index >= 1) begin
        if (product_real !== expected_real[index - 1] || product_imaginary !== expected_imaginary[index - 1]) begin
          errors++;
          if (errors < 10)
            $display("MISMATCH %0d: got %h %h expected %h %h", index - 1, product_real, product_imaginary,
                     expected_real[index - 1], expected_imaginary[index - 1]);
        end
      end
    end
    $display("cmul: %0d vectors, %0d errors", count, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
