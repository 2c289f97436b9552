// ----------------------------------------------------------------------------
// tb_rotation_unit.sv : revision-2 rotation unit against the model trace
// ----------------------------------------------------------------------------

module tb_rotation_unit;

  logic            clk = 1'b0;
  logic            reset;
  logic            scan_en = 1'b0;
  logic            command_valid;
  logic            command_enable;
  logic [5:0]      command_op;
  logic [4:0]      command_dst;
  logic [4:0]      command_a;
  logic [4:0]      command_b;
  logic [7:0]      command_imm;
  logic [45:0]     command_word;
  logic [7:0]      command_exponent;
  logic [45:0]     load_word;
  logic [45:0]     dmax_word;
  logic [45:0]     operand_word;
  logic            broadcast_load;
  logic [4:0]      broadcast_index;
  logic [45:0]     broadcast_word;
  logic            lane_write;
  logic [4:0]      lane_write_index;
  logic [45:0]     lane_write_word;
  logic            return_held;
  logic            return_issued;
  logic [3:0]      return_entry;
  logic            return_scalar;
  logic [4:0]      return_register;
  logic            return_valid;
  logic [45:0]     return_word;
  logic            tree_valid;
  logic            tree_first;
  logic [3:0]      tree_index;
  logic [47:0]     tree_real;
  logic [47:0]     tree_imaginary;
  logic [8:0]      tree_exponent;
  logic            context_start;
  logic [15:0]     threshold = 16'h0200;
  logic [2:0]      source_limit = 3'd4;
  logic [5:0]      sweep_limit = 6'd40;
  logic            exponent_write;
  logic [4:0]      exponent_index;
  logic [7:0]      exponent_value;
  logic [45:0]     givens_word;
  logic [3:0]      givens_position;
  logic [4:0]      rotation_count;
  logic            qr_done;
  logic            sweep_limit_hit;
  logic            qr_busy;
  logic [2:0]      source_count;
  logic [3:0][3:0] source_index;
  logic [9:0]      write_slots;
  logic            saturated;

  assign command_enable = command_valid;

  riftia_rotation_unit dut (.*);

  always #5 clk = !clk;

  // trace columns, in the order of the generator's FIELDS
  localparam int COLUMNS = 50;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what, input int cycle);
    errors++;
    if (errors < 16)
      $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  initial begin
    int handle;
    int count;
    int columns;
    int expected_saturations;
    int saturations;
    string path;
    logic [63:0] field [COLUMNS];
    saturations = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(handle, "%d %d %d", count, columns, expected_saturations) != 3) $fatal(1, "bad trace header");
    if (columns != COLUMNS) $fatal(1, "trace has %0d columns, bench expects %0d", columns, COLUMNS);
    {command_valid, command_op, command_dst, command_a, command_b, command_imm, command_word, command_exponent,
     load_word, dmax_word, broadcast_load, broadcast_index, lane_write, lane_write_index, lane_write_word,
     return_held, return_entry, return_issued, return_scalar, return_register, tree_valid, tree_first, tree_index, tree_real,
     tree_imaginary, tree_exponent, context_start} = '0;
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    for (int cycle = 0; cycle < count; cycle++) begin
      for (int index = 0; index < COLUMNS; index++) begin
        if ($fscanf(handle, "%h", field[index]) != 1) $fatal(1, "trace ends in cycle %0d", cycle);
      end
      // configuration of a QR run
      if (field[0][15:0] != 16'd0)
        threshold = field[0][15:0];
      if (field[1][3])
        source_limit = field[1][2:0];
      if (field[2][5:0] != 6'd0)
        sweep_limit = field[2][5:0];

      // inputs
      command_valid    = field[3][0];
      command_op       = field[4][5:0];
      command_dst      = field[5][4:0];
      command_a        = field[6][4:0];
      command_b        = field[7][4:0];
      command_imm      = field[8][7:0];
      command_word     = field[9][45:0];
      command_exponent = field[10][7:0];
      load_word        = field[11][45:0];
      dmax_word        = field[12][45:0];
      broadcast_load   = field[13][0];
      broadcast_index  = field[14][4:0];
      lane_write       = field[15][0];
      lane_write_index = field[16][4:0];
      lane_write_word  = field[17][45:0];
      return_held      = field[18][0];
      return_entry     = field[19][3:0];
      return_scalar    = field[20][0];
      return_register  = field[21][4:0];
      tree_valid       = field[22][0];
      tree_first       = field[23][0];
      tree_index       = field[24][3:0];
      tree_real        = field[25][47:0];
      tree_imaginary   = field[26][47:0];
      tree_exponent    = field[27][8:0];
      context_start    = field[48][0];
      return_issued    = field[49][0];
      #1;

      // the one scalar write port, every cycle
      checks++;
      if (dut.write_enable !== field[28][0])
        fail($sformatf("scalar write %b expected %b", dut.write_enable, field[28][0]), cycle);
      else if (field[28][0] && (dut.write_index !== field[29][4:0] || dut.write_word !== field[30][45:0]))
        fail($sformatf("S%0d = %h expected S%0d = %h", dut.write_index, dut.write_word, field[29][4:0],
                       field[30][45:0]), cycle);
      if (field[31][0]) begin
        checks++;
        if (broadcast_word !== field[32][45:0])
          fail($sformatf("broadcast %h expected %h", broadcast_word, field[32][45:0]), cycle);
      end
      if (field[33][0]) begin
        checks++;
        if (!return_valid || return_word !== field[34][45:0])
          fail($sformatf("VA return %b %h expected %h", return_valid, return_word, field[34][45:0]), cycle);
      end else if (return_valid) begin
        fail("unexpected VA return", cycle);
      end
      if (field[35][0]) begin
        checks++;
        if (!exponent_write || exponent_index !== field[36][4:0] || exponent_value !== field[37][7:0])
          fail($sformatf("XE write %b %0d %h expected %0d %h", exponent_write, exponent_index, exponent_value,
                         field[36][4:0], field[37][7:0]), cycle);
      end else if (exponent_write) begin
        fail("unexpected XE write", cycle);
      end
      if (field[38][0]) begin
        checks++;
        if (operand_word !== field[39][45:0])
          fail($sformatf("angle operand %h expected %h", operand_word, field[39][45:0]), cycle);
      end
      if (field[40][0]) begin
        checks++;
        if (givens_word !== field[41][45:0])
          fail($sformatf("G %h expected %h", givens_word, field[41][45:0]), cycle);
      end
      if (field[42][0]) begin
        checks++;
        if (qr_done !== field[43][0] || (!qr_done && rotation_count !== field[44][4:0]))
          fail($sformatf("QR done %b count %0d expected %b %0d", qr_done, rotation_count, field[43][0],
                         field[44][4:0]), cycle);
      end
      if (field[45][0]) begin
        checks++;
        if (source_count !== field[46][2:0])
          fail($sformatf("source count %0d expected %0d", source_count, field[46][2:0]), cycle);
        for (int index = 0; index < 4; index++) begin
          if (source_index[index] !== field[47][4 * index +: 4])
            fail($sformatf("source index %0d: %0d expected %0d", index, source_index[index],
                           field[47][4 * index +: 4]), cycle);
        end
      end
      if (saturated)
        saturations++;
      @(posedge clk);
      #1;
    end
    if (saturations != expected_saturations)
      fail($sformatf("%0d saturations, expected %0d", saturations, expected_saturations), count);
    $display("rotation_unit: %0d cycles, %0d checks, %0d saturations, %0d errors", count, checks, saturations,
             errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
