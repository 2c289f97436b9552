// ----------------------------------------------------------------------------
// tb_lane.sv : lane against the model's cycle-by-cycle vectors
// ----------------------------------------------------------------------------

module tb_lane;

  logic        clk = 1'b0;
  logic        reset;
  logic        scan_en = 1'b0;
  logic [45:0] bank_word;
  logic [45:0] loader_word;
  logic [45:0] broadcast_word;
  logic        mac_valid;
  logic [1:0]  x_select;
  logic        x_conj;
  logic [1:0]  y_select;
  logic        y_conj;
  logic [1:0]  lreg_index;
  logic [1:0]  y_lreg_index;
  logic [1:0]  pair;
  logic        acc_index;
  logic [1:0]  acc_op;
  logic [7:0]  acc_exponent;
  logic        preload;
  logic        tree;
  logic        lreg_load;
  logic [1:0]  lreg_write_index;
  logic        norm_valid;
  logic        norm_acc;
  logic [1:0]  norm_pair;
  logic        norm_automatic;
  logic [7:0]  norm_exponent;
  logic        norm_dump;
  logic        norm_to_lreg;
  logic [1:0]  norm_lreg_index;
  logic        tree_valid;
  logic [47:0] tree_real;
  logic [47:0] tree_imaginary;
  logic        word_valid;
  logic [45:0] word;
  logic        word_saturated;

  riftia_lane dut (.*);

  always #5 clk = !clk;

  task automatic idle();
    {mac_valid, x_select, x_conj, y_select, y_conj, lreg_index, y_lreg_index, pair, acc_index, acc_op, acc_exponent,
     preload, tree, lreg_load, lreg_write_index, norm_valid, norm_acc, norm_pair, norm_automatic, norm_exponent,
     norm_dump, norm_to_lreg, norm_lreg_index} = '0;
    bank_word      = '0;
    loader_word    = '0;
    broadcast_word = '0;
  endtask

  initial begin
    int handle;
    int count;
    int errors;
    int checked;
    string path;
    logic [31:0] field [23];
    logic        expected_tree_valid;
    logic [47:0] expected_tree_real;
    logic [47:0] expected_tree_imaginary;
    logic        expected_word_valid;
    logic [45:0] expected_word;
    logic        expected_saturated;
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(handle, "%d", count));

    // reset with the clock gate forced open
    idle();
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;

    for (int cycle = 0; cycle < count; cycle++) begin
      void'($fscanf(handle, "%h %h %h", bank_word, loader_word, broadcast_word));
      for (int index = 0; index < 23; index++)
        void'($fscanf(handle, "%h", field[index]));
      void'($fscanf(handle, "%h %h %h %h %h %h", expected_tree_valid, expected_tree_real, expected_tree_imaginary,
                    expected_word_valid, expected_word, expected_saturated));
      mac_valid        = field[0][0];
      x_select         = field[1][1:0];
      x_conj           = field[2][0];
      y_select         = field[3][1:0];
      y_conj           = field[4][0];
      lreg_index       = field[5][1:0];
      y_lreg_index     = field[6][1:0];
      pair             = field[7][1:0];
      acc_index        = field[8][0];
      acc_op           = field[9][1:0];
      acc_exponent     = field[10][7:0];
      preload          = field[11][0];
      tree             = field[12][0];
      lreg_load        = field[13][0];
      lreg_write_index = field[14][1:0];
      norm_valid       = field[15][0];
      norm_acc         = field[16][0];
      norm_pair        = field[17][1:0];
      norm_automatic   = field[18][0];
      norm_exponent    = field[19][7:0];
      norm_dump        = field[20][0];
      norm_to_lreg     = field[21][0];
      norm_lreg_index  = field[22][1:0];
      #1;
      if (tree_valid !== expected_tree_valid ||
          (expected_tree_valid && (tree_real !== expected_tree_real || tree_imaginary !== expected_tree_imaginary))) begin
        errors++;
        if (errors < 10)
          $display("TREE MISMATCH cycle %0d: got %b %h %h expected %b %h %h", cycle, tree_valid, tree_real,
                   tree_imaginary, expected_tree_valid, expected_tree_real, expected_tree_imaginary);
      end
      if (word_valid !== expected_word_valid ||
          (expected_word_valid && (word !== expected_word || word_saturated !== expected_saturated))) begin
        errors++;
        if (errors < 10)
          $display("WORD MISMATCH cycle %0d: got %b %h %b expected %b %h %b", cycle, word_valid, word,
                   word_saturated, expected_word_valid, expected_word, expected_saturated);
      end
      checked += int'(expected_tree_valid) + int'(expected_word_valid);
      @(posedge clk);
      #1;
    end
    $display("lane: %0d cycles, %0d results checked, %0d errors", count, checked, errors);
    if (errors == 0 && checked > 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
