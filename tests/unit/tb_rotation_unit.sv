// ----------------------------------------------------------------------------
// tb_rotation_unit.sv : rotation unit against scheduled model commands
// ----------------------------------------------------------------------------

module tb_rotation_unit;

  logic        clk = 1'b0;
  logic        reset;
  logic        scan_en = 1'b0;
  logic        command_valid;
  logic        command_enable;
  logic [5:0]  command_op;
  logic [5:0]  command_dst;
  logic [5:0]  command_a;
  logic [5:0]  command_b;
  logic [7:0]  command_imm;
  logic [45:0] command_word;
  logic [7:0]  command_exponent;
  logic [45:0] load_word;
  logic [45:0] operand_word;
  logic        broadcast_read;
  logic [5:0]  broadcast_index;
  logic [45:0] broadcast_word;
  logic        lane_write = 1'b0;
  logic [5:0]  lane_write_index = '0;
  logic [45:0] lane_write_word = '0;
  logic        tree_valid;
  logic [3:0]  tree_index;
  logic [47:0] tree_real;
  logic [47:0] tree_imaginary;
  logic [15:0] threshold = 16'h0200;
  logic [2:0]  source_limit = 3'd4;
  logic [5:0]  sweep_limit = 6'd40;
  logic        exponent_write;
  logic [4:0]  exponent_index;
  logic [7:0]  exponent_value;
  logic [45:0] givens_word;
  logic [3:0]  givens_position;
  logic [4:0]  rotation_count;
  logic        qr_done;
  logic        sweep_limit_hit;
  logic        qr_busy;
  logic [2:0]  source_count;
  logic [3:0][3:0] source_index;
  logic        saturated;

  assign command_enable = command_valid;

  riftia_rotation_unit dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what, input int cycle);
    errors++;
    if (errors < 12)
      $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  initial begin
    int handle;
    int count;
    int expected_saturations;
    int expected_exponents;
    int unused;
    int saturations;
    int exponents;
    string path;
    logic [63:0] field [31];
    saturations = 0;
    exponents   = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d %d %d %d", count, expected_saturations, expected_exponents, unused));
    {command_valid, command_op, command_dst, command_a, command_b, command_imm, command_word, command_exponent,
     load_word, broadcast_read, broadcast_index, tree_valid, tree_index, tree_real, tree_imaginary} = '0;
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    for (int cycle = 0; cycle < count; cycle++) begin
      // a load line may carry the detection's threshold, limit (plus 8) and sweep limit
      for (int index = 0; index < 31; index++)
        void'($fscanf(handle, "%h", field[index]));
      if (field[0][15:0] != 16'd0)
        threshold = field[0][15:0];
      if (field[1][3])
        source_limit = field[1][2:0];
      if (field[2][5:0] != 6'd0)
        sweep_limit = field[2][5:0];
      for (int index = 0; index < 28; index++)
        field[index] = field[index + 3];
      command_valid    = field[0][0];
      command_op       = field[1][5:0];
      command_dst      = field[2][5:0];
      command_a        = field[3][5:0];
      command_b        = field[4][5:0];
      command_imm      = field[5][7:0];
      command_word     = field[6][45:0];
      command_exponent = field[7][7:0];
      load_word        = field[8][45:0];
      broadcast_read   = field[9][0];
      broadcast_index  = field[10][5:0];
      tree_valid       = field[11][0];
      tree_index       = field[12][3:0];
      tree_real        = field[13][47:0];
      tree_imaginary   = field[14][47:0];
      #1;
      if (field[15][0]) begin
        checks++;
        if (broadcast_word !== field[16][45:0])
          fail($sformatf("S read %h expected %h", broadcast_word, field[16][45:0]), cycle);
      end
      if (field[17][0]) begin
        checks++;
        if (!exponent_write || exponent_index !== field[18][4:0] || exponent_value !== field[19][7:0])
          fail($sformatf("XE write %b %0d %h expected %0d %h", exponent_write, exponent_index, exponent_value,
                         field[18][4:0], field[19][7:0]), cycle);
      end else if (exponent_write) begin
        fail("unexpected XE write", cycle);
      end
      if (field[20][0]) begin
        checks++;
        if (givens_word !== field[21][45:0])
          fail($sformatf("G %h expected %h", givens_word, field[21][45:0]), cycle);
      end
      if (field[22][0]) begin
        checks++;
        if (qr_done !== field[23][0] || (!qr_done && rotation_count !== field[24][4:0]))
          fail($sformatf("QR done %b count %0d expected %b %0d", qr_done, rotation_count, field[23][0],
                         field[24][4:0]), cycle);
      end
      if (field[25][0]) begin
        checks++;
        if (source_count !== field[26][2:0])
          fail($sformatf("source count %0d expected %0d", source_count, field[26][2:0]), cycle);
        for (int index = 0; index < 4; index++) begin
          if (source_index[index] !== field[27][4 * index +: 4])
            fail($sformatf("source index %0d: %0d expected %0d", index, source_index[index],
                           field[27][4 * index +: 4]), cycle);
        end
      end
      if (saturated)
        saturations++;
      if (exponent_write)
        exponents++;
      @(posedge clk);
      #1;
    end
    if (saturations != expected_saturations)
      fail($sformatf("%0d saturations, expected %0d", saturations, expected_saturations), count);
    $display("rotation_unit: %0d cycles, %0d checks, %0d exponent writes, %0d saturations, %0d errors", count, checks,
             exponents, saturations, errors);
    if (errors == 0 && checks > 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
