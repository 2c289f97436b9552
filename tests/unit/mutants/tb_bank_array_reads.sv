// ----------------------------------------------------------------------------
// tb_bank_array_reads.sv : bank read enables, addresses and held words
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bank_array_reads;

  localparam int LANES      = 2;
  localparam int BANKS      = 16;
  localparam int WORDS      = 32;
  localparam int REQUESTERS = LANES + 1;
  localparam int SHARED     = LANES;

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
  logic [LANES-1:0]       lane_write_enable;
  logic [LANES-1:0][3:0]  lane_write_bank;
  logic [LANES-1:0][4:0]  lane_write_address;
  logic [LANES-1:0][45:0] lane_write_word;
  logic                   store_enable;
  logic [3:0]             store_bank;
  logic [4:0]             store_address;
  logic [45:0]            store_word;

  always #1.0 clk = ~clk;

  riftia_bank_array #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .lane_read_enable    (lane_read_enable),
    .lane_read_bank      (lane_read_bank),
    .lane_read_address   (lane_read_address),
    .lane_read_word      (lane_read_word),
    .shared_read_enable  (shared_read_enable),
    .shared_read_bank    (shared_read_bank),
    .shared_read_address (shared_read_address),
    .shared_read_word    (shared_read_word),
    .lane_write_enable   (lane_write_enable),
    .lane_write_bank     (lane_write_bank),
    .lane_write_address  (lane_write_address),
    .lane_write_word     (lane_write_word),
    .store_enable        (store_enable),
    .store_bank          (store_bank),
    .store_address       (store_address),
    .store_word          (store_word)
  );

  // ==========================================================================
  // Reference banks and read ports
  // ==========================================================================
  // A bank's read port keeps its last word until that bank is read again,
  // because its read enable is high only for a request.
  logic [45:0] memory     [BANKS][WORDS];
  logic [45:0] port_word  [BANKS];
  bit          port_known [BANKS];

  // requests of the current cycle, the shared port last
  bit          read_on      [REQUESTERS];
  logic [3:0]  read_bank    [REQUESTERS];
  logic [4:0]  read_address [REQUESTERS];
  bit          write_on      [REQUESTERS];
  logic [3:0]  write_bank    [REQUESTERS];
  logic [4:0]  write_address [REQUESTERS];
  logic [45:0] write_word    [REQUESTERS];

  string       section;
  int          errors   = 0;
  int          checks   = 0;
  int          cycles   = 0;
  int          section_errors;

  function automatic logic [45:0] new_word(input int bank, input int address);
    return {4'(bank), 5'(address), 5'(cycles), 32'($urandom)};
  endfunction

  task automatic clear_requests();
    for (int r = 0; r < REQUESTERS; r++) begin
      read_on[r]       = 1'b0;
      read_bank[r]     = '0;
      read_address[r]  = '0;
      write_on[r]      = 1'b0;
      write_bank[r]    = '0;
      write_address[r] = '0;
      write_word[r]    = '0;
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
    shared_read_enable  = read_on[SHARED];
    shared_read_bank    = read_bank[SHARED];
    shared_read_address = read_address[SHARED];
    store_enable        = write_on[SHARED];
    store_bank          = write_bank[SHARED];
    store_address       = write_address[SHARED];
    store_word          = write_word[SHARED];
  endtask

  function automatic logic [45:0] requester_word(input int r);
    return (r == SHARED) ? shared_read_word : lane_read_word[r];
  endfunction

  function automatic string requester_name(input int r);
    return (r == SHARED) ? "shared" : $sformatf("lane %0d", r);
  endfunction

  // One clock with the requests set up: the reference reads before it
  // writes, since a read beside a write to its address returns the old word.
  task automatic step();
    logic [3:0] looked_at [REQUESTERS];
    drive();
    for (int r = 0; r < REQUESTERS; r++) begin
      looked_at[r] = read_bank[r];
      if (read_on[r]) begin
        port_word[read_bank[r]]  = memory[read_bank[r]][read_address[r]];
        port_known[read_bank[r]] = 1'b1;
      end
    end
    for (int r = 0; r < REQUESTERS; r++)
      if (write_on[r]) memory[write_bank[r]][write_address[r]] = write_word[r];

    @(posedge clk);
    cycles++;
    @(negedge clk);

    if (!reset) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (!port_known[looked_at[r]]) continue;
        checks++;
        if (requester_word(r) !== port_word[looked_at[r]]) begin
          errors++;
          section_errors++;
          if (section_errors <= 5)
            $display("ERROR %s, cycle %0d: %s sees bank %0d as %012h, expected %012h", section, cycles,
                     requester_name(r), looked_at[r], requester_word(r), port_word[looked_at[r]]);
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
      for (int first = 0; first < BANKS; first += REQUESTERS) begin
        for (int r = 0; r < REQUESTERS; r++) begin
          if (first + r < BANKS) begin
            write_on[r]      = 1'b1;
            write_bank[r]    = 4'(first + r);
            write_address[r] = 5'(address);
            write_word[r]    = new_word(first + r, address);
          end
        end
        step();
      end
    end
    end_section();
  endtask

  // A requester reads one word, then every requester points at that bank
  // with its enable low. In the second of those cycles lane 1 reads another
  // bank, and in the third the shared port does.
  task automatic held_words();
    begin_section("held words");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int reader = 0; reader < REQUESTERS; reader++) begin
        read_on[reader]      = 1'b1;
        read_bank[reader]    = 4'(bank);
        read_address[reader] = 5'(1 + (7 * bank + 3 * reader) % (WORDS - 1));
        step();
        for (int idle = 0; idle < 3; idle++) begin
          for (int r = 0; r < REQUESTERS; r++) read_bank[r] = 4'(bank);
          if (idle > 0) begin
            automatic int other = (idle == 1) ? LANES - 1 : SHARED;
            read_on[other]      = 1'b1;
            read_bank[other]    = 4'((bank + 5 + idle) % BANKS);
            read_address[other] = 5'((11 * bank + 5 * idle + 2) % WORDS);
          end
          step();
        end
      end
    end
    end_section();
  endtask

  // One requester reads a bank while the other two read other banks at
  // other addresses in the same cycle.
  task automatic one_address_per_bank();
    begin_section("one address");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int reader = 0; reader < REQUESTERS; reader++) begin
        automatic int address = (5 * bank + 9 * reader + 1) % WORDS;
        automatic int next    = 1;
        for (int r = 0; r < REQUESTERS; r++) begin
          read_on[r] = 1'b1;
          if (r == reader) begin
            read_bank[r]    = 4'(bank);
            read_address[r] = 5'(address);
          end else begin
            read_bank[r]    = 4'((bank + 3 * next) % BANKS);
            read_address[r] = 5'((address + 4 * next) % WORDS);
            next++;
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
      for (int r = 0; r < REQUESTERS; r++) begin
        read_bank[r]    = 4'($urandom_range(BANKS - 1));
        read_address[r] = 5'($urandom_range(WORDS - 1));
        if ($urandom_range(99) < 60 && !read_taken[read_bank[r]]) begin
          read_on[r]                 = 1'b1;
          read_taken[read_bank[r]] = 1'b1;
        end
        write_bank[r]    = 4'($urandom_range(BANKS - 1));
        write_address[r] = 5'($urandom_range(WORDS - 1));
        if ($urandom_range(99) < 40 && !write_taken[write_bank[r]]) begin
          write_on[r]                  = 1'b1;
          write_word[r]                = new_word(write_bank[r], write_address[r]);
          write_taken[write_bank[r]] = 1'b1;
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
