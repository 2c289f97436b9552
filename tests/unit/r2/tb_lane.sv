// ----------------------------------------------------------------------------
// tb_lane.sv : revision-2 lane against cycle vectors
// ----------------------------------------------------------------------------

// the store monitor watches the VR writes of the one lane
`define STORE_MONITOR_LANES_ONLY
`define STORE_MONITOR_LANE(lane) tb_lane.dut

module tb_lane #(
  parameter int LANES = 2
);

  logic        clk = 1'b0;
  logic        reset;
  logic        scan_en = 1'b0;
  logic [45:0] bank_word;
  logic [45:0] loader_word;
  logic [45:0] partner_word;
  logic [45:0] broadcast_word;
  logic [45:0] broadcast_in;
  logic [45:0] return_word;
  logic        loop;

  // group fields
  logic        mac_valid;
  logic [2:0]  x_select;
  logic [1:0]  x_part;
  logic        x_conj;
  logic [2:0]  y_select;
  logic        y_conj;
  logic [4:0]  vr_read_a;
  logic [4:0]  vr_read_b;
  logic [1:0]  pair;
  logic [1:0]  acc_index;
  logic [1:0]  acc_op;
  logic [1:0]  acc_exponent_select;
  logic [8:0]  acc_exponent;
  logic        preload;
  logic [1:0]  preload_select;
  logic        preload_negate;
  logic        hermitian;
  logic        tree;
  logic        acc_close;
  logic        dump;
  logic [1:0]  dump_acc;
  logic        drive;
  logic        vr_load;
  logic [4:0]  vr_load_index;
  logic        vr_load_return;

  // normalise fields
  logic        norm_valid;
  logic [1:0]  norm_acc;
  logic [1:0]  norm_pair;
  logic [1:0]  norm_exponent_select;
  logic [7:0]  norm_exponent;
  logic        norm_to_vr;
  logic [4:0]  norm_vr_index;
  logic        register_conj;
  logic        register_tight;
  logic        norm_diagonal;

  // results
  logic        drive_valid;
  logic [45:0] drive_word;
  logic        tree_valid;
  logic [47:0] tree_real;
  logic [47:0] tree_imaginary;
  logic        word_valid;
  logic [45:0] word;
  logic        word_saturated;
  logic        word_diagonal;
  logic [45:0] register_word;

  riftia_lane #(.LANES(LANES)) dut (.*);

  store_monitor #(.LANES(1)) u_store_monitor (
    .clk   (clk),
    .reset (reset)
  );

  // the lane's own drive looped onto the bus, as the engine's mux does
  assign broadcast_word = loop ? drive_word : broadcast_in;

  always #5 clk = !clk;

  task automatic set_idle();
    {mac_valid, x_select, x_part, x_conj, y_select, y_conj, vr_read_a, vr_read_b, pair, acc_index, acc_op,
     acc_exponent_select, acc_exponent, preload, preload_select, preload_negate, hermitian, tree, acc_close, dump,
     dump_acc, drive, vr_load, vr_load_index, vr_load_return} = '0;
    {norm_valid, norm_acc, norm_pair, norm_exponent_select, norm_exponent, norm_to_vr, norm_vr_index, register_conj,
     register_tight, norm_diagonal} = '0;
    bank_word    = '0;
    loader_word  = '0;
    partner_word = '0;
    broadcast_in = '0;
    return_word  = '0;
    loop         = 1'b0;
  endtask

  task automatic report(input string what, input int cycle, input logic [47:0] got, input logic [47:0] expected,
                        inout int errors);
    errors++;
    if (errors <= 10)
      $display("MISMATCH %s cycle %0d: got %h expected %h", what, cycle, got, expected);
  endtask

  initial begin
    int handle;
    int count;
    int errors;
    int checked;
    int scanned;
    string path;
    logic [31:0] field [35];
    logic        loop_in;
    logic        expected_drive_valid;
    logic [45:0] expected_drive_word;
    logic        expected_tree_valid;
    logic [47:0] expected_tree_real;
    logic [47:0] expected_tree_imaginary;
    logic        expected_word_valid;
    logic [45:0] expected_word;
    logic        expected_saturated;
    logic        expected_diagonal;
    logic [45:0] expected_register;
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(handle, "%d", count) != 1) $fatal(1, "no cycle count in %s", path);

    // reset with the clock gate forced open
    set_idle();
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;

    for (int cycle = 0; cycle < count; cycle++) begin
      scanned = $fscanf(handle, "%h %h %h %h %h %h", bank_word, loader_word, partner_word, broadcast_in, return_word,
                        loop_in);
      for (int index = 0; index < 35; index++)
        scanned += $fscanf(handle, "%h", field[index]);
      scanned += $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h", expected_drive_valid, expected_drive_word,
                         expected_tree_valid, expected_tree_real, expected_tree_imaginary, expected_word_valid,
                         expected_word, expected_saturated, expected_diagonal, expected_register);
      if (scanned != 51) $fatal(1, "vector line %0d: %0d fields", cycle, scanned);
      loop                 = loop_in;
      mac_valid            = field[0][0];
      x_select             = field[1][2:0];
      x_part               = field[2][1:0];
      x_conj               = field[3][0];
      y_select             = field[4][2:0];
      y_conj               = field[5][0];
      vr_read_a            = field[6][4:0];
      vr_read_b            = field[7][4:0];
      pair                 = field[8][1:0];
      acc_index            = field[9][1:0];
      acc_op               = field[10][1:0];
      acc_exponent_select  = field[11][1:0];
      acc_exponent         = field[12][8:0];
      preload              = field[13][0];
      preload_select       = field[14][1:0];
      preload_negate       = field[15][0];
      hermitian            = field[16][0];
      tree                 = field[17][0];
      acc_close            = field[18][0];
      dump                 = field[19][0];
      dump_acc             = field[20][1:0];
      drive                = field[21][0];
      vr_load              = field[22][0];
      vr_load_index        = field[23][4:0];
      vr_load_return       = field[24][0];
      norm_valid           = field[25][0];
      norm_acc             = field[26][1:0];
      norm_pair            = field[27][1:0];
      norm_exponent_select = field[28][1:0];
      norm_exponent        = field[29][7:0];
      norm_to_vr           = field[30][0];
      norm_vr_index        = field[31][4:0];
      register_conj        = field[32][0];
      register_tight       = field[33][0];
      norm_diagonal        = field[34][0];
      #1;
      if (drive_valid !== expected_drive_valid || (expected_drive_valid && drive_word !== expected_drive_word))
        report("drive", cycle, 48'(drive_word), 48'(expected_drive_word), errors);
      if (tree_valid !== expected_tree_valid)
        report("tree valid", cycle, 48'(tree_valid), 48'(expected_tree_valid), errors);
      else if (expected_tree_valid && tree_real !== expected_tree_real)
        report("tree real", cycle, tree_real, expected_tree_real, errors);
      else if (expected_tree_valid && tree_imaginary !== expected_tree_imaginary)
        report("tree imaginary", cycle, tree_imaginary, expected_tree_imaginary, errors);
      if (word_valid !== expected_word_valid)
        report("word valid", cycle, 48'(word_valid), 48'(expected_word_valid), errors);
      else if (expected_word_valid && word !== expected_word)
        report("word", cycle, 48'(word), 48'(expected_word), errors);
      else if (expected_word_valid && word_saturated !== expected_saturated)
        report("saturated", cycle, 48'(word_saturated), 48'(expected_saturated), errors);
      else if (expected_word_valid && word_diagonal !== expected_diagonal)
        report("diagonal", cycle, 48'(word_diagonal), 48'(expected_diagonal), errors);
      else if (expected_word_valid && register_word !== expected_register)
        report("register word", cycle, 48'(register_word), 48'(expected_register), errors);
      checked += int'(expected_drive_valid) + int'(expected_tree_valid) + int'(expected_word_valid);
      @(posedge clk);
      #1;
    end
    $display("lane %0d: %0d cycles, %0d results checked, %0d errors", LANES, count, checked, errors);
    if (errors == 0 && checked > 0)
      $display("UNIT PASS lane %0d", LANES);
    else
      $display("UNIT FAIL lane %0d", LANES);
    $finish;
  end

endmodule
