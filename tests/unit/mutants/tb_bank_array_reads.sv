// ----------------------------------------------------------------------------
// tb_bank_array_reads.sv : bank read enables, addresses and held words
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bank_array_reads;

  localparam int LANES        = 2;
  localparam int BANKS        = 16;
  localparam int MATRIX_BANKS = 8;
  localparam int WORDS        = 32;
  localparam int SHARED       = LANES;
  localparam int BOUND        = LANES + 1;
  localparam int READERS      = LANES + 2;
  localparam int RETURN       = LANES;
  localparam int WRITERS      = LANES + 1;

  logic                   clk = 1'b0;
  logic                   reset;
  logic [LANES-1:0]       lane_read_enable;
  logic [LANES-1:0][3:0]  lane_read_bank;
  logic [LANES-1:0][4:0]  lane_read_address;
  logic [LANES-1:0][45:0] lane_read_word;
  logic                   shared_read_enable;
  logic [3:0]             shared_read_bank;
  logic [4:0]             shared_read_address;
  logic [45:0]            shared_read_word;
  logic                   bound_read_enable;
  logic [3:0]             bound_read_bank;
  logic [4:0]             bound_read_address;
  logic [45:0]            bound_read_word;
  logic [LANES-1:0]       lane_write_enable;
  logic [LANES-1:0][3:0]  lane_write_bank;
  logic [LANES-1:0][4:0]  lane_write_address;
  logic [LANES-1:0][45:0] lane_write_word;
  logic                   return_write_enable;
  logic [3:0]             return_write_bank;
  logic [4:0]             return_write_address;
  logic [45:0]            return_write_word;

  always #1.0 clk = ~clk;

  // The next detection's covariance writes are left out, so the bank
  // ownership checks of the unit stay quiet.
  riftia_bank_array #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .reset                (reset),
    .lane_read_enable     (lane_read_enable),
    .lane_read_bank       (lane_read_bank),
    .lane_read_address    (lane_read_address),
    .lane_read_word       (lane_read_word),
    .shared_read_enable   (shared_read_enable),
    .shared_read_bank     (shared_read_bank),
    .shared_read_address  (shared_read_address),
    .shared_read_word     (shared_read_word),
    .bound_read_enable    (bound_read_enable),
    .bound_read_bank      (bound_read_bank),
    .bound_read_address   (bound_read_address),
    .bound_read_word      (bound_read_word),
    .lane_write_enable    (lane_write_enable),
    .lane_write_bank      (lane_write_bank),
    .lane_write_address   (lane_write_address),
    .lane_write_word      (lane_write_word),
    .lane_write_next      ('0),
    .return_write_enable  (return_write_enable),
    .return_write_bank    (return_write_bank),
    .return_write_address (return_write_address),
    .return_write_word    (return_write_word),
    .context_switch       (1'b0)
  );

  // ==========================================================================
  // Reference banks and read ports
  // ==========================================================================
  // A bank's read port keeps its last word until that bank is read again,
  // because its read enable is high only for a request.
  logic [45:0] memory     [BANKS][WORDS];
  logic [45:0] port_word  [BANKS];
  bit          port_known [BANKS];

  // read requests (lanes, shared port, bound port) and write requests (lanes,
  // VA return) of the current cycle
  bit          read_on      [READERS];
  logic [3:0]  read_bank    [READERS];
  logic [4:0]  read_address [READERS];
  bit          write_on      [WRITERS];
  logic [3:0]  write_bank    [WRITERS];
  logic [4:0]  write_address [WRITERS];
  logic [45:0] write_word    [WRITERS];

  string       section;
  int          errors   = 0;
  int          checks   = 0;
  int          cycles   = 0;
  int          section_errors;

  function automatic logic [45:0] new_word(input int bank, input int address);
    return {4'(bank), 5'(address), 5'(cycles), 32'($urandom)};
  endfunction

  // the bound port reads matrix banks only
  function automatic int bank_limit(input int reader);
    return (reader == BOUND) ? MATRIX_BANKS : BANKS;
  endfunction

  task automatic clear_requests();
    for (int r = 0; r < READERS; r++) begin
      read_on[r]      = 1'b0;
      read_bank[r]    = '0;
      read_address[r] = '0;
    end
    for (int w = 0; w < WRITERS; w++) begin
      write_on[w]      = 1'b0;
      write_bank[w]    = '0;
      write_address[w] = '0;
      write_word[w]    = '0;
    end
  endtask

  task automatic drive();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_enable[lane]   = read_on[lane];
      lane_read_bank[lane]     = read_bank[lane];
      lane_read_address[lane]  = read_address[lane];
      lane_write_enable[lane]  = write_on[lane];
      lane_write_bank[lane]    = write_bank[lane];
      lane_write_address[lane] = write_address[lane];
      lane_write_word[lane]    = write_word[lane];
    end
    shared_read_enable   = read_on[SHARED];
    shared_read_bank     = read_bank[SHARED];
    shared_read_address  = read_address[SHARED];
    bound_read_enable    = read_on[BOUND];
    bound_read_bank      = read_bank[BOUND];
    bound_read_address   = read_address[BOUND];
    return_write_enable  = write_on[RETURN];
    return_write_bank    = write_bank[RETURN];
    return_write_address = write_address[RETURN];
    return_write_word    = write_word[RETURN];
  endtask

  function automatic logic [45:0] reader_word(input int r);
    if (r == SHARED) return shared_read_word;
    if (r == BOUND) return bound_read_word;
    return lane_read_word[r];
  endfunction

  function automatic string reader_name(input int r);
    if (r == SHARED) return "shared";
    if (r == BOUND) return "bound";
    return $sformatf("lane %0d", r);
  endfunction

  // One clock with the requests set up: the reference reads before it
  // writes, since a read beside a write to its address returns the old word.
  task automatic step();
    logic [3:0] looked_at [READERS];
    drive();
    for (int r = 0; r < READERS; r++) begin
      looked_at[r] = read_bank[r];
      if (read_on[r]) begin
        port_word[read_bank[r]]  = memory[read_bank[r]][read_address[r]];
        port_known[read_bank[r]] = 1'b1;
      end
    end
    for (int w = 0; w < WRITERS; w++)
      if (write_on[w]) memory[write_bank[w]][write_address[w]] = write_word[w];

    @(posedge clk);
    cycles++;
    @(negedge clk);

    if (!reset) begin
      for (int r = 0; r < READERS; r++) begin
        if (!port_known[looked_at[r]]) continue;
        checks++;
        if (reader_word(r) !== port_word[looked_at[r]]) begin
          errors++;
          section_errors++;
          if (section_errors <= 5)
            $display("ERROR %s, cycle %0d: %s sees bank %0d as %012h, expected %012h", section, cycles,
                     reader_name(r), looked_at[r], reader_word(r), port_word[looked_at[r]]);
        end
      end
    end
    clear_requests();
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
  // every word of every bank, three writes a cycle on three banks
  task automatic fill();
    begin_section("fill");
    for (int address = 0; address < WORDS; address++) begin
      for (int first = 0; first < BANKS; first += WRITERS) begin
        for (int w = 0; w < WRITERS; w++) begin
          if (first + w < BANKS) begin
            write_on[w]      = 1'b1;
            write_bank[w]    = 4'(first + w);
            write_address[w] = 5'(address);
            write_word[w]    = new_word(first + w, address);
          end
        end
        step();
      end
    end
    end_section();
  endtask

  // A requester reads one word, then every requester points at that bank
  // with its enable low, at addresses 0 and 31 in turn. In the second of
  // those cycles lane 1 reads another bank, in the third the shared port and
  // in the fourth the bound port.
  task automatic held_words();
    begin_section("held words");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int reader = 0; reader < READERS; reader++) begin
        if (bank >= bank_limit(reader)) continue;
        read_on[reader]      = 1'b1;
        read_bank[reader]    = 4'(bank);
        read_address[reader] = 5'(1 + (7 * bank + 3 * reader) % (WORDS - 2));
        step();
        for (int idle = 0; idle < 4; idle++) begin
          for (int r = 0; r < READERS; r++) begin
            if (bank < bank_limit(r)) read_bank[r] = 4'(bank);
            read_address[r] = (idle % 2) ? 5'(WORDS - 1) : 5'd0;
          end
          if (idle > 0) begin
            automatic int other = (idle == 1) ? LANES - 1 : (idle == 2) ? SHARED : BOUND;
            read_on[other]      = 1'b1;
            read_bank[other]    = 4'((bank + 4 + idle) % bank_limit(other));
            read_address[other] = 5'((11 * bank + 5 * idle + 2) % WORDS);
            if (read_bank[other] == 4'(bank)) read_bank[other] = 4'((bank + 1) % bank_limit(other));
          end
          step();
        end
      end
    end
    end_section();
  endtask

  // One requester reads a bank while the others read other banks at other
  // addresses in the same cycle.
  task automatic one_address_per_bank();
    begin_section("one address");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int reader = 0; reader < READERS; reader++) begin
        automatic int address = (5 * bank + 9 * reader + 1) % WORDS;
        bit [BANKS-1:0] taken;
        if (bank >= bank_limit(reader)) continue;
        taken       = '0;
        taken[bank] = 1'b1;
        read_on[reader]      = 1'b1;
        read_bank[reader]    = 4'(bank);
        read_address[reader] = 5'(address);
        for (int r = 0; r < READERS; r++) begin
          if (r == reader) continue;
          for (int next = 1; next < BANKS; next++) begin
            automatic int other = (bank + 3 * next + r) % bank_limit(r);
            if (!taken[other]) begin
              taken[other]    = 1'b1;
              read_on[r]      = 1'b1;
              read_bank[r]    = 4'(other);
              read_address[r] = 5'((address + 4 * next + r) % WORDS);
              break;
            end
          end
        end
        step();
      end
    end
    end_section();
  endtask

  // random reads and writes, at most one read and one write a bank and cycle
  task automatic random_traffic(input int count);
    begin_section("random");
    for (int c = 0; c < count; c++) begin
      bit [BANKS-1:0] read_taken;
      bit [BANKS-1:0] write_taken;
      read_taken  = '0;
      write_taken = '0;
      for (int r = 0; r < READERS; r++) begin
        read_bank[r]    = 4'($urandom_range(bank_limit(r) - 1));
        read_address[r] = 5'($urandom_range(WORDS - 1));
        if ($urandom_range(99) < 50 && !read_taken[read_bank[r]]) begin
          read_on[r]               = 1'b1;
          read_taken[read_bank[r]] = 1'b1;
        end
      end
      for (int w = 0; w < WRITERS; w++) begin
        write_bank[w]    = 4'($urandom_range(BANKS - 1));
        write_address[w] = 5'($urandom_range(WORDS - 1));
        if ($urandom_range(99) < 40 && !write_taken[write_bank[w]]) begin
          write_on[w]                = 1'b1;
          write_word[w]              = new_word(write_bank[w], write_address[w]);
          write_taken[write_bank[w]] = 1'b1;
        end
      end
      step();
    end
    end_section();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int count;
    if (!$value$plusargs("cycles=%d", count)) count = 4000;
    for (int bank = 0; bank < BANKS; bank++) port_known[bank] = 1'b0;
    clear_requests();
    reset = 1'b1;
    section = "reset";
    repeat (4) step();
    reset = 1'b0;

    fill();
    held_words();
    one_address_per_bank();
    random_traffic(count);

    $display("%0d checks in %0d cycles", checks, cycles);
    if (errors == 0 && checks > 0) $display("UNIT PASS bank_array_reads");
    else $display("UNIT FAIL bank_array_reads (%0d mismatches)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL bank_array_reads (watchdog)");
    $finish;
  end

endmodule
