// ----------------------------------------------------------------------------
// tb_reduction_tree.sv : reduction tree against the model's vectors
// ----------------------------------------------------------------------------

module tb_reduction_tree;

  logic             clk = 1'b0;
  logic             reset;
  logic [3:0]       lane_valid;
  logic [3:0][47:0] lane_real;
  logic [3:0][47:0] lane_imaginary;
  logic             total_valid;
  logic [47:0]      total_real;
  logic [47:0]      total_imaginary;

  riftia_reduction_tree #(.LANES(4)) dut (.*);

  // a check after edge k sees the lanes applied before edge k - 1
  always #5 clk = !clk;

  logic        expected_valid [0:19999];
  logic [47:0] expected_real [0:19999];
  logic [47:0] expected_imaginary [0:19999];

  initial begin
    int handle;
    int count;
    int errors;
    int valid_flag;
    string path;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d", count));
    lane_valid = '0;
    reset = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    for (int index = 0; index < count + 1; index++) begin
      lane_valid = '0;
      if (index < count) begin
        void'($fscanf(handle, "%h", lane_valid));
        for (int lane = 0; lane < 4; lane++)
          void'($fscanf(handle, "%h", lane_real[lane]));
        for (int lane = 0; lane < 4; lane++)
          void'($fscanf(handle, "%h", lane_imaginary[lane]));
        void'($fscanf(handle, "%d %h %h", valid_flag, expected_real[index], expected_imaginary[index]));
        expected_valid[index] = valid_flag[0];
      end
      @(posedge clk);
      #1;
      if (index >= 1 && (total_valid !== expected_valid[index - 1]
          || (expected_valid[index - 1] && (total_real !== expected_real[index - 1]
              || total_imaginary !== expected_imaginary[index - 1])))) begin
        errors++;
        if (errors < 10)
          $display("MISMATCH %0d: got %b %h %h", index - 1, total_valid, total_real, total_imaginary);
      end
    end
    $display("reduction_tree: %0d vectors, %0d errors", count, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
