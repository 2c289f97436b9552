// ----------------------------------------------------------------------------
// tb_angle_unit.sv : angle codes and result words against the model
// ----------------------------------------------------------------------------

module tb_angle_unit;

  logic        clk = 1'b0;
  logic        reset;
  logic        scan_en = 1'b0;
  logic        angle_start;
  logic [45:0] angle_operand;
  logic [2:0]  angle_index;
  logic        angle_busy;
  logic        result_request;
  logic [1:0]  result_index;
  logic        result_last;
  logic        result_empty;
  logic [7:0]  result_exponent;
  logic        result_saturation;
  logic        result_sweep;
  logic [2:0]  result_count;
  logic [15:0] result_tag;
  logic        result_valid;
  logic [63:0] result_word;

  riftia_angle_unit dut (.*);

  always #5 clk = !clk;

  initial begin
    int handle;
    int count;
    int errors;
    int checked;
    int index;
    int source;
    int last;
    int empty;
    int saturation;
    int sweep;
    int count_field;
    string path;
    string kind;
    logic [7:0]  exponent;
    logic [15:0] tag;
    logic [63:0] expected;
    logic [45:0] operand;
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d", count));
    {angle_start, angle_operand, angle_index, result_request, result_index, result_last, result_empty,
     result_exponent, result_saturation, result_sweep, result_count, result_tag} = '0;
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    for (int line = 0; line < count; line++) begin
      void'($fscanf(handle, "%s", kind));
      if (kind == "A") begin
        void'($fscanf(handle, "%d %h", index, operand));
        angle_start   = 1'b1;
        angle_operand = operand;
        angle_index   = 3'(index);
        @(posedge clk);
        #1;
        angle_start = 1'b0;
        while (angle_busy) begin
          @(posedge clk);
          #1;
        end
      end else begin
        void'($fscanf(handle, "%d %d %d %h %d %d %d %h %h", source, last, empty, exponent, saturation, sweep,
                      count_field, tag, expected));
        result_request    = 1'b1;
        result_index      = 2'(source);
        result_last       = last[0];
        result_empty      = empty[0];
        result_exponent   = exponent;
        result_saturation = saturation[0];
        result_sweep      = sweep[0];
        result_count      = 3'(count_field);
        result_tag        = tag;
        @(posedge clk);
        #1;
        result_request = 1'b0;
        checked++;
        if (!result_valid || result_word !== expected) begin
          errors++;
          if (errors < 10)
            $display("MISMATCH line %0d: got %b %h expected %h", line, result_valid, result_word, expected);
        end
      end
    end
    $display("angle_unit: %0d result words, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
