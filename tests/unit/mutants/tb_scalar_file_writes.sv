// ----------------------------------------------------------------------------
// tb_scalar_file_writes.sv : scalar register writes through the word clock gates
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_scalar_file_writes;

  localparam int WORDS = 32;

  logic        clk = 1'b0;
  logic        write_enable;
  logic [4:0]  write_index;
  logic [45:0] write_word;
  logic [4:0]  read_index_a;
  logic [45:0] read_word_a;
  logic [4:0]  read_index_b;
  logic [45:0] read_word_b;
  logic [4:0]  read_index_c;
  logic [45:0] read_word_c;

  always #1.0 clk = ~clk;

  riftia_scalar_file dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_word   (write_word),
    .read_index_a (read_index_a),
    .read_word_a  (read_word_a),
    .read_index_b (read_index_b),
    .read_word_b  (read_word_b),
    .read_index_c (read_index_c),
    .read_word_c  (read_word_c)
  );

  // ==========================================================================
  // Reference registers and checks
  // ==========================================================================
  logic [45:0] memory [WORDS];
  string       section;
  int          errors = 0;
  int          checks = 0;
  int          writes = 0;
  int          section_errors;

  function automatic logic [45:0] new_word(input int index);
    return {5'(index), 9'(writes), 32'($urandom)};
  endfunction

  // One clock edge with the write set up. Inputs change after the falling
  // edge, while the clock gates' latches are open.
  task automatic write(input bit enable, input int index, input logic [45:0] word);
    write_enable = enable;
    write_index  = 5'(index);
    write_word   = word;
    @(posedge clk);
    if (enable) begin
      memory[index] = word;
      writes++;
    end
    @(negedge clk);
    write_enable = 1'b0;
    write_index  = 5'($urandom_range(WORDS - 1));
    write_word   = 46'({$urandom, $urandom});
  endtask

  task automatic check_port(input string port, input int index, input logic [45:0] word);
    checks++;
    if (word !== memory[index]) begin
      errors++;
      section_errors++;
      if (section_errors <= 5)
        $display("ERROR %s, after %0d writes: port %s reads word %0d as %012h, expected %012h", section, writes,
                 port, index, word, memory[index]);
    end
  endtask

  // every word on every port, read combinationally
  task automatic check_all();
    for (int index = 0; index < WORDS; index++) begin
      read_index_a = 5'(index);
      read_index_b = 5'((index + 11) % WORDS);
      read_index_c = 5'((index + 22) % WORDS);
      #0.1;
      check_port("a", index, read_word_a);
      check_port("b", (index + 11) % WORDS, read_word_b);
      check_port("c", (index + 22) % WORDS, read_word_c);
    end
  endtask

  task automatic begin_section(input string name);
    section        = name;
    section_errors = 0;
  endtask

  task automatic end_section();
    $display("%-16s %0d mismatches", section, section_errors);
  endtask

  // ==========================================================================
  // Sections
  // ==========================================================================
  task automatic fill();
    begin_section("fill");
    for (int index = 0; index < WORDS; index++)
      write(1'b1, index, new_word(index));
    check_all();
    end_section();
  endtask

  // One word is written, then all 32 are read back, so a write that reaches
  // a second word shows in the other word.
  task automatic single_writes();
    begin_section("single writes");
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < WORDS; index++) begin
        automatic int order = round ? WORDS - 1 - index : index;
        write(1'b1, order, new_word(order));
        check_all();
      end
    end
    end_section();
  endtask

  // the index of an idle write port names each word in turn
  task automatic idle_index();
    begin_section("idle index");
    for (int index = 0; index < WORDS; index++) begin
      write(1'b0, index, new_word(index));
      check_all();
    end
    end_section();
  endtask

  task automatic random_traffic(input int count);
    begin_section("random");
    for (int step = 0; step < count; step++) begin
      automatic int index = $urandom_range(WORDS - 1);
      write($urandom_range(99) < 70, index, new_word(index));
      read_index_a = 5'($urandom_range(WORDS - 1));
      read_index_b = 5'($urandom_range(WORDS - 1));
      read_index_c = 5'($urandom_range(WORDS - 1));
      #0.1;
      check_port("a", read_index_a, read_word_a);
      check_port("b", read_index_b, read_word_b);
      check_port("c", read_index_c, read_word_c);
    end
    check_all();
    end_section();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int count;
    if (!$value$plusargs("cycles=%d", count)) count = 4000;
    write_enable = 1'b0;
    write_index  = '0;
    write_word   = '0;
    read_index_a = '0;
    read_index_b = '0;
    read_index_c = '0;
    @(negedge clk);

    fill();
    single_writes();
    idle_index();
    random_traffic(count);

    $display("%0d checks after %0d writes", checks, writes);
    if (errors == 0 && checks > 0) $display("UNIT PASS scalar_file_writes");
    else $display("UNIT FAIL scalar_file_writes (%0d mismatches)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL scalar_file_writes (watchdog)");
    $finish;
  end

endmodule
