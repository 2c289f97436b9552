// ----------------------------------------------------------------------------
// tb_column_bound_pending.sv : pending bounds of two overlapping xbnd runs
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_column_bound_pending;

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
  // Reference of the pending bits
  // ==========================================================================
  // Runs are numbered in xbnd order. A column's bit is set from the cycle
  // after an xbnd that covers it, and the write of its bound clears it from
  // the next cycle only if the run of that write is the newest that covers
  // the column (Riftia-DOA Engine Revision 2, section 2.2.3).
  logic [15:0] pending;
  int          newest [16];
  int          runs;
  int          write_run [$];
  int          write_column [$];

  string       scenario;
  int          errors = 0;
  int          checks = 0;
  int          writes = 0;
  int          scenarios = 0;
  int          cycles = 0;

  // pass and xbnd events of the cycle being set up
  bit          pass_start_now;
  bit          pass_last_now;
  bit          xbnd_now;
  int          xbnd_column_now;

  task automatic failure(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %s, cycle %0d: %s", scenario, cycles, text);
  endtask

  // One cycle: the outputs of the cycle are checked against the reference,
  // the inputs are set, and the reference steps to the next cycle.
  task automatic step();
    logic [15:0] clear;
    logic [15:0] set;

    if (!reset) begin
      checks++;
      if (bound_pending !== pending)
        failure($sformatf("bound_pending %04h, expected %04h", bound_pending, pending));
    end

    clear = '0;
    if (!reset && exponent_write === 1'b1) begin
      writes++;
      if (write_column.size() == 0) begin
        failure($sformatf("write of XE%0d with no bound expected", exponent_index));
      end else begin
        automatic int column = write_column.pop_front();
        automatic int run    = write_run.pop_front();
        if (exponent_index !== 5'(16 + column))
          failure($sformatf("write of XE%0d, expected XE%0d of run %0d", exponent_index, 16 + column, run));
        if (newest[column] == run)
          clear[column] = 1'b1;
      end
    end

    set = '0;
    if (xbnd_now) begin
      runs++;
      for (int column = 0; column < 16; column++) begin
        if (column >= xbnd_column_now) begin
          set[column]    = 1'b1;
          newest[column] = runs;
          write_column.push_back(column);
          write_run.push_back(runs);
        end
      end
    end

    reset          = 1'b0;
    xbnd_valid     = xbnd_now;
    xbnd_column    = 5'(xbnd_column_now);
    diagonal_start = pass_start_now;
    diagonal_last  = pass_last_now;
    diagonal_valid = pass_start_now ? 2'b11 : 2'b00;
    for (int lane = 0; lane < LANES; lane++)
      diagonal_word[lane] = {8'($urandom_range(255)), 19'd0, 19'($urandom_range(1, (1 << 18) - 1))};
    shared_read_word = {8'($urandom_range(255)), 19'd0, 19'($urandom)};

    @(posedge clk);
    cycles++;
    pending = (pending & ~clear) | set;
    @(negedge clk);

    pass_start_now  = 1'b0;
    pass_last_now   = 1'b0;
    xbnd_now        = 1'b0;
    xbnd_column_now = 0;
  endtask

  task automatic idle(input int count);
    repeat (count) step();
  endtask

  // A pass of two diagonal cycles leaves the token that the next run takes.
  task automatic pass();
    pass_start_now = 1'b1;
    step();
    pass_last_now = 1'b1;
    step();
  endtask

  // Run A of columns first to 15 starts at once on the token of a pass. The
  // next pass begins pass_at cycles after A's xbnd and lasts pass_length
  // cycles. The xbnd of run B, from column second, is issued offset cycles
  // after that of A, before, inside or after that pass. B starts once A has
  // read column 15 and the pass has ended.
  task automatic overlap(input int first, input int second, input int offset, input int pass_at,
                         input int pass_length);
    scenario = $sformatf("runs from columns %0d and %0d, xbnd %0d apart, pass from %0d for %0d",
                         first, second, offset, pass_at, pass_length);
    scenarios++;
    pass();
    idle(1);
    for (int cycle = 0; cycle <= 24 + pass_at + pass_length + offset; cycle++) begin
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
    idle(30);
    if (write_column.size() != 0)
      failure($sformatf("%0d bound writes missing", write_column.size()));
    if (pending != 16'h0000)
      failure($sformatf("reference still pending %04h", pending));
    write_column.delete();
    write_run.delete();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int count;
    if (!$value$plusargs("scenarios=%d", count)) count = 1500;
    pending         = '0;
    runs            = 0;
    pass_start_now  = 1'b0;
    pass_last_now   = 1'b0;
    xbnd_now        = 1'b0;
    xbnd_column_now = 0;
    xbnd_valid      = 1'b0;
    xbnd_column     = '0;
    diagonal_start  = 1'b0;
    diagonal_last   = 1'b0;
    diagonal_valid  = '0;
    diagonal_word   = '0;
    shared_read_word = '0;
    for (int column = 0; column < 16; column++) newest[column] = 0;
    scenario = "reset";
    reset = 1'b1;
    repeat (4) @(negedge clk);

    // B's xbnd at every cycle up to A's last bound write, then random draws
    for (int first = 0; first < 16; first++)
      for (int second = first + 1; second <= 16; second++)
        for (int offset = 1; offset <= 22 - first; offset++)
          overlap(first, second, offset, offset + 1, 1);
    for (int index = 0; index < count; index++) begin
      automatic int first  = $urandom_range(15);
      automatic int second = $urandom_range(16, first + 1);
      overlap(first, second, $urandom_range(24, 1), $urandom_range(24, 1), $urandom_range(6, 1));
    end

    $display("%0d scenarios, %0d cycles, %0d pending checks, %0d bound writes", scenarios, cycles, checks, writes);
    if (errors == 0 && checks > 0 && writes > 0) $display("UNIT PASS column_bound_pending");
    else $display("UNIT FAIL column_bound_pending (%0d mismatches)", errors);
    $finish;
  end

endmodule
