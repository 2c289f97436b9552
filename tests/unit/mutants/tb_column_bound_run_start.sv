// ----------------------------------------------------------------------------
// tb_column_bound_run_start.sv : bound run starts around a running run
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_column_bound_run_start;

  localparam int LANES = 2;

  logic                   clk = 1'b0;
  logic                   reset;
  logic [LANES-1:0]       diagonal_valid;
  logic [LANES-1:0][45:0] diagonal_word;
  logic                   diagonal_start;
  logic                   diagonal_last;
  logic                   xbnd_valid;
  logic [4:0]             xbnd_column;
  logic                   xbnd_busy;
  logic                   dmax_final;
  logic [45:0]            dmax_word;
  logic [15:0]            bound_pending;
  logic                   shared_read_request;
  logic [3:0]             shared_read_bank;
  logic [4:0]             shared_read_address;
  logic [45:0]            shared_read_word;
  logic [15:0]            bank_read_busy;
  logic                   exponent_write;
  logic [4:0]             exponent_index;
  logic [7:0]             exponent_value;
  logic                   exponent_port_next;

  always #1.0 clk = ~clk;

  riftia_column_bound #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .diagonal_valid      (diagonal_valid),
    .diagonal_word       (diagonal_word),
    .diagonal_finished   ('0),
    .diagonal_start      (diagonal_start),
    .diagonal_last       (diagonal_last),
    .diagonal_covariance (1'b0),
    .dfin_load           (1'b0),
    .dfin_word           ('0),
    .xbnd_valid          (xbnd_valid),
    .xbnd_column         (xbnd_column),
    .xbnd_busy           (xbnd_busy),
    .dmax_final          (dmax_final),
    .dmax_word           (dmax_word),
    .bound_pending       (bound_pending),
    .shared_read_request (shared_read_request),
    .shared_read_bank    (shared_read_bank),
    .shared_read_address (shared_read_address),
    .shared_read_grant   (1'b1),
    .shared_read_word    (shared_read_word),
    .bank_read_busy      (bank_read_busy),
    .exponent_write      (exponent_write),
    .exponent_index      (exponent_index),
    .exponent_value      (exponent_value),
    .exponent_port_next  (exponent_port_next)
  );

  // ==========================================================================
  // Reference of the reads and writes
  // ==========================================================================
  // A run reads its first column in the cycle after the later of its xbnd
  // and the last write of its pass, then one column a cycle up to 15, and
  // writes XE(16+j) five cycles after the read of j (Riftia-DOA Engine
  // Revision 2, sections 2.2.2 and 2.2.3). The read port serves one read a
  // cycle and no run is cut short, so a run that is ready while the previous
  // one still reads follows its last read.
  int          read_column [int];
  int          write_column [int];

  string       scenario;
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int          scenarios = 0;
  int          cycles = 0;

  bit          pass_start_now;
  bit          pass_last_now;
  bit          xbnd_now;
  int          xbnd_column_now;

  task automatic failure(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %s, cycle %0d: %s", scenario, cycles, text);
  endtask

  // reads of columns first to 15 from cycle start, returns the cycle after the last
  function automatic int plan_run(input int first, input int start);
    int cycle = start;
    for (int column = first; column < 16; column++) begin
      read_column[cycle]      = column;
      write_column[cycle + 5] = column;
      cycle++;
    end
    return cycle;
  endfunction

  // outputs of the cycle checked, inputs set, one clock
  task automatic step();
    if (!reset) begin
      if (read_column.exists(cycles)) begin
        automatic int column = read_column[cycles];
        reads++;
        if (shared_read_request !== 1'b1)
          failure($sformatf("no read, expected a(%0d,%0d)", column, column));
        else if (shared_read_bank !== 4'(column / 2)
                 || shared_read_address !== 5'((column % 2 == 1) ? 2 * column : column))
          failure($sformatf("read of bank %0d word %0d, expected a(%0d,%0d)", shared_read_bank,
                            shared_read_address, column, column));
        if (bank_read_busy !== 16'(1 << (column / 2)))
          failure($sformatf("bank mask %04h for a(%0d,%0d)", bank_read_busy, column, column));
      end else begin
        if (shared_read_request !== 1'b0)
          failure($sformatf("read of bank %0d word %0d, expected none", shared_read_bank, shared_read_address));
        if (bank_read_busy !== 16'h0000)
          failure($sformatf("bank mask %04h, expected none", bank_read_busy));
      end

      if (write_column.exists(cycles)) begin
        automatic int column = write_column[cycles];
        writes++;
        if (exponent_write !== 1'b1)
          failure($sformatf("no write, expected XE%0d", 16 + column));
        else if (exponent_index !== 5'(16 + column))
          failure($sformatf("write of XE%0d, expected XE%0d", exponent_index, 16 + column));
      end else if (exponent_write !== 1'b0) begin
        failure($sformatf("write of XE%0d, expected none", exponent_index));
      end
    end

    reset          = 1'b0;
    xbnd_valid     = xbnd_now;
    xbnd_column    = 5'(xbnd_column_now);
    diagonal_start = pass_start_now;
    diagonal_last  = pass_last_now;
    diagonal_valid = (pass_start_now || pass_last_now) ? 2'b11 : 2'b00;
    for (int lane = 0; lane < LANES; lane++)
      diagonal_word[lane] = {8'($urandom_range(255)), 19'd0, 19'($urandom_range(1, (1 << 18) - 1))};
    shared_read_word = {8'($urandom_range(255)), 19'd0, 19'($urandom)};

    @(posedge clk);
    cycles++;
    @(negedge clk);

    pass_start_now  = 1'b0;
    pass_last_now   = 1'b0;
    xbnd_now        = 1'b0;
    xbnd_column_now = 0;
  endtask

  task automatic idle(input int count);
    repeat (count) step();
  endtask

  // Run A from column first takes the token of the pass before it and reads
  // from the next cycle. The pass of run B writes from pass_at to pass_at +
  // pass_length after A's xbnd, and B's xbnd comes offset cycles after A's,
  // so that B becomes ready before, at or after A's last read.
  task automatic run_pair(input int first, input int second, input int offset, input int pass_at,
                          input int pass_length);
    int base;
    int a_end;
    int b_ready;

    scenario = $sformatf("runs from columns %0d and %0d, xbnd %0d apart, pass from %0d for %0d",
                         first, second, offset, pass_at, pass_length);
    scenarios++;

    // pass of run A
    pass_start_now = 1'b1;
    step();
    pass_last_now = 1'b1;
    step();
    idle(1);

    base    = cycles;
    a_end   = plan_run(first, base + 1);
    b_ready = base + ((offset > pass_at + pass_length) ? offset : pass_at + pass_length) + 1;
    void'(plan_run(second, (b_ready > a_end) ? b_ready : a_end));

    for (int cycle = 0; cycle <= 40; cycle++) begin
      if (cycle == 0) begin
        xbnd_now        = 1'b1;
        xbnd_column_now = first;
      end
      if (cycle == offset) begin
        xbnd_now        = 1'b1;
        xbnd_column_now = second;
      end
      if (cycle == pass_at)
        pass_start_now = 1'b1;
      if (cycle == pass_at + pass_length)
        pass_last_now = 1'b1;
      step();
    end
    idle(6);
    read_column.delete();
    write_column.delete();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int count;
    if (!$value$plusargs("scenarios=%d", count)) count = 3000;
    pass_start_now   = 1'b0;
    pass_last_now    = 1'b0;
    xbnd_now         = 1'b0;
    xbnd_column_now  = 0;
    xbnd_valid       = 1'b0;
    xbnd_column      = '0;
    diagonal_start   = 1'b0;
    diagonal_last    = 1'b0;
    diagonal_valid   = '0;
    diagonal_word    = '0;
    shared_read_word = '0;
    scenario = "reset";
    reset = 1'b1;
    repeat (4) @(negedge clk);
    idle(2);

    // B ready in every cycle from A's first read to past its last
    for (int first = 0; first < 16; first++)
      for (int second = 0; second <= 16; second++)
        for (int ready = 2; ready <= 18 - first; ready++) begin
          run_pair(first, second, 1, ready - 1, 1);
          run_pair(first, second, ready, 1, ready - 2);
        end
    for (int index = 0; index < count; index++) begin
      automatic int pass_at = $urandom_range(18, 1);
      run_pair($urandom_range(15), $urandom_range(16), $urandom_range(20, 1), pass_at, $urandom_range(3));
    end

    $display("%0d scenarios, %0d cycles, %0d reads, %0d bound writes", scenarios, cycles, reads, writes);
    if (errors == 0 && reads > 0 && writes > 0) $display("UNIT PASS column_bound_run_start");
    else $display("UNIT FAIL column_bound_run_start (%0d mismatches)", errors);
    $finish;
  end

endmodule
