// ----------------------------------------------------------------------------
// tb_lane_control_holds.sv : held VLR slots and bank hold counts
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_lane_control_holds;

  localparam int LANES   = 2;
  localparam int BANKS   = 16;
  localparam int HISTORY = 4000;

  localparam logic [1:0] KIND_VMAC = 2'd0;
  localparam logic [1:0] KIND_VLR  = 2'd1;

  logic                   clk = 1'b0;
  logic                   reset;
  logic                   queue_valid;
  logic [1:0]             queue_kind;
  logic [63:0]            queue_word0;
  logic [63:0]            queue_word1;
  logic [7:0]             queue_x_a;
  logic [63:0]            scalar_pending;
  logic [31:0][7:0]       exponent_file = '0;
  logic                   take;
  logic                   idle;
  logic                   drained;
  logic [LANES-1:0]       mac_valid;
  logic [LANES-1:0][1:0]  x_select;
  logic [LANES-1:0]       x_conj;
  logic [LANES-1:0][1:0]  y_select;
  logic [LANES-1:0]       y_conj;
  logic [LANES-1:0][1:0]  lreg_index;
  logic [LANES-1:0][1:0]  y_lreg_index;
  logic [LANES-1:0][1:0]  pair;
  logic [LANES-1:0]       acc_index;
  logic [LANES-1:0][1:0]  acc_op;
  logic [LANES-1:0][7:0]  acc_exponent;
  logic [LANES-1:0]       preload;
  logic [LANES-1:0]       tree;
  logic [LANES-1:0]       lreg_load;
  logic [LANES-1:0][1:0]  lreg_write_index;
  logic [LANES-1:0]       norm_valid;
  logic [LANES-1:0]       norm_acc;
  logic [LANES-1:0][1:0]  norm_pair;
  logic [LANES-1:0]       norm_automatic;
  logic [LANES-1:0][7:0]  norm_exponent;
  logic [LANES-1:0]       norm_dump;
  logic [LANES-1:0]       norm_to_lreg;
  logic [LANES-1:0][1:0]  norm_lreg_index;
  logic [1:0]             broadcast_select;
  logic [45:0]            givens_operand;
  logic [LANES-1:0]       read_enable;
  logic [LANES-1:0][3:0]  read_bank;
  logic [LANES-1:0][4:0]  read_address;
  logic [LANES-1:0]       write_enable;
  logic [LANES-1:0][3:0]  write_bank;
  logic [LANES-1:0][4:0]  write_address;
  logic                   scalar_read;
  logic [5:0]             scalar_read_index;
  logic                   scalar_write;
  logic [5:0]             scalar_write_index;
  logic [2:0]             scalar_write_lane;
  logic [3:0]             tree_index;
  logic [4:0]             loader_broadcast_subarray;
  logic [3:0]             loader_broadcast_element;
  logic [LANES-1:0][4:0]  loader_lane_subarray;
  logic [LANES-1:0][3:0]  loader_lane_element;

  always #1.0 clk = ~clk;

  riftia_lane_control #(
    .LANES (LANES)
  ) dut (
    .clk                       (clk),
    .reset                     (reset),
    .queue_valid               (queue_valid),
    .queue_kind                (queue_kind),
    .queue_word0               (queue_word0),
    .queue_word1               (queue_word1),
    .queue_x_a                 (queue_x_a),
    .queue_x_b                 (8'd0),
    .queue_givens              (46'd0),
    .queue_position            (4'd0),
    .exponent_file             (exponent_file),
    .scalar_pending            (scalar_pending),
    .take                      (take),
    .idle                      (idle),
    .drained                   (drained),
    .mac_valid                 (mac_valid),
    .x_select                  (x_select),
    .x_conj                    (x_conj),
    .y_select                  (y_select),
    .y_conj                    (y_conj),
    .lreg_index                (lreg_index),
    .y_lreg_index              (y_lreg_index),
    .pair                      (pair),
    .acc_index                 (acc_index),
    .acc_op                    (acc_op),
    .acc_exponent              (acc_exponent),
    .preload                   (preload),
    .tree                      (tree),
    .lreg_load                 (lreg_load),
    .lreg_write_index          (lreg_write_index),
    .norm_valid                (norm_valid),
    .norm_acc                  (norm_acc),
    .norm_pair                 (norm_pair),
    .norm_automatic            (norm_automatic),
    .norm_exponent             (norm_exponent),
    .norm_dump                 (norm_dump),
    .norm_to_lreg              (norm_to_lreg),
    .norm_lreg_index           (norm_lreg_index),
    .broadcast_select          (broadcast_select),
    .givens_operand            (givens_operand),
    .read_enable               (read_enable),
    .read_bank                 (read_bank),
    .read_address              (read_address),
    .write_enable              (write_enable),
    .write_bank                (write_bank),
    .write_address             (write_address),
    .scalar_read               (scalar_read),
    .scalar_read_index         (scalar_read_index),
    .scalar_write              (scalar_write),
    .scalar_write_index        (scalar_write_index),
    .scalar_write_lane         (scalar_write_lane),
    .tree_index                (tree_index),
    .loader_broadcast_subarray (loader_broadcast_subarray),
    .loader_broadcast_element  (loader_broadcast_element),
    .loader_lane_subarray      (loader_lane_subarray),
    .loader_lane_element       (loader_lane_element)
  );

  // ==========================================================================
  // Instruction words
  // ==========================================================================
  typedef struct {
    logic [1:0]  kind;
    logic [63:0] word0;
    logic [63:0] word1;
    string       name;
  } instruction_t;

  // One product per lane from the lane banks, W1 back into them. Lane l
  // works on bank first + l.
  function automatic instruction_t vmac_write(input int first);
    instruction_t item;
    item.kind          = KIND_VMAC;
    item.word0         = '0;
    item.word1         = '0;
    item.word0[57:55]  = 3'(LANES - 1);
    item.word0[43:40]  = 4'(first);
    item.word0[39:38]  = 2'd1;
    item.word0[37:33]  = 5'd4;
    item.word0[6]      = 1'b1;
    item.word1[36:35]  = 2'd1;
    item.name          = $sformatf("VMAC W1 to banks %0d and %0d", first, (first + 1) % BANKS);
    return item;
  endfunction

  // VLR of lane register target, lane l from bank first + l
  function automatic instruction_t vlr_own(input int first, input int target);
    instruction_t item;
    item.kind          = KIND_VLR;
    item.word0         = '0;
    item.word1         = '0;
    item.word0[57:55]  = 3'(LANES - 1);
    item.word0[54:53]  = 2'(target);
    item.word0[52:51]  = 2'd2;
    item.word0[49:44]  = 6'd6;
    item.word0[40:37]  = 4'd1;
    item.word0[36:33]  = 4'(first);
    item.word0[32:31]  = 2'd1;
    item.name          = $sformatf("VLR from banks %0d and %0d", first, (first + 1) % BANKS);
    return item;
  endfunction

  // VLR of lane register target, lane l from scalar register index + l
  function automatic instruction_t vlr_scalar(input int index, input int target);
    instruction_t item;
    item.kind          = KIND_VLR;
    item.word0         = '0;
    item.word1         = '0;
    item.word0[57:55]  = 3'(LANES - 1);
    item.word0[54:53]  = 2'(target);
    item.word0[52:51]  = 2'd0;
    item.word0[49:44]  = 6'(index);
    item.word0[40:37]  = 4'd1;
    item.name          = $sformatf("VLR from scalars %0d and %0d", index, index + 1);
    return item;
  endfunction

  // ==========================================================================
  // Cycle loop: inputs after the rising edge, outputs sampled at the falling
  // ==========================================================================
  instruction_t queue [$];
  int           pending_until [64];
  int           cycle = 0;

  // record of every cycle
  bit                    seen_idle     [HISTORY];
  bit                    seen_take     [HISTORY];
  logic [LANES-1:0]      seen_load     [HISTORY];
  logic [LANES-1:0][1:0] seen_target   [HISTORY];
  logic [LANES-1:0]      seen_write    [HISTORY];
  logic [LANES-1:0][3:0] seen_bank     [HISTORY];
  logic [BANKS-1:0][3:0] seen_previous [HISTORY];
  logic [BANKS-1:0][3:0] seen_own      [HISTORY];

  task automatic step();
    @(posedge clk);
    #0.1;
    queue_valid = (queue.size() > 0) && !reset;
    if (queue.size() > 0) begin
      queue_kind  = queue[0].kind;
      queue_word0 = queue[0].word0;
      queue_word1 = queue[0].word1;
    end
    for (int index = 0; index < 64; index++) scalar_pending[index] = (cycle < pending_until[index]);

    @(negedge clk);
    seen_idle[cycle]     = idle;
    seen_take[cycle]     = take;
    seen_load[cycle]     = lreg_load;
    seen_target[cycle]   = lreg_write_index;
    seen_write[cycle]    = write_enable;
    seen_bank[cycle]     = write_bank;
    // the hold counts are read inside the unit; the ports cannot show them
    seen_previous[cycle] = dut.previous_count_q;
    seen_own[cycle]      = dut.own_count_q;
    if (take && queue.size() > 0) void'(queue.pop_front());
    cycle++;
  endtask

  task automatic run_until_quiet(input int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit && quiet < 12; c++) begin
      step();
      quiet = (queue.size() == 0 && idle && drained) ? quiet + 1 : 0;
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    errors = 0;
  int    checks = 0;
  string section;
  int    section_errors;

  task automatic fail(input string text);
    errors++;
    section_errors++;
    if (section_errors <= 5) $display("ERROR %s: %s", section, text);
  endtask

  task automatic begin_section(input string name);
    section        = name;
    section_errors = 0;
  endtask

  task automatic end_section();
    $display("%-20s %0d errors", section, section_errors);
  endtask

  // Each lane loads the target register exactly once after the cycle start,
  // and not before the cycle given for it.
  task automatic check_loads(input int start, input int target, input int earliest [LANES], input string name);
    for (int lane = 0; lane < LANES; lane++) begin
      int count;
      int at;
      count = 0;
      at    = -1;
      for (int c = start + 1; c < cycle; c++) begin
        if (seen_load[c][lane]) begin
          count++;
          at = c;
          if (seen_target[c][lane] != 2'(target))
            fail($sformatf("%s: lane %0d loads register %0d, expected %0d", name, lane, seen_target[c][lane], target));
        end
      end
      checks++;
      if (count != 1)
        fail($sformatf("%s: lane %0d loads %0d times, expected once", name, lane, count));
      else if (at < earliest[lane])
        fail($sformatf("%s: lane %0d loads in cycle %0d, before cycle %0d", name, lane, at, earliest[lane]));
    end
  endtask

  // A write to a bank shows on the write port in cycle w and lands at the end
  // of it, so a read of that bank must wait w - c + 1 cycles in cycle c. Once
  // the lane control has idled for a cycle, every such count is a hold count
  // of earlier instructions and none belongs to its own instruction.
  task automatic check_idle_counts();
    begin_section("idle hold counts");
    for (int c = 1; c + 8 < cycle; c++) begin
      if (!(seen_idle[c] && seen_idle[c - 1])) continue;
      for (int bank = 0; bank < BANKS; bank++) begin
        int expected;
        expected = 0;
        for (int w = c; w < c + 8; w++)
          for (int lane = 0; lane < LANES; lane++)
            if (seen_write[w][lane] && seen_bank[w][lane] == 4'(bank) && w - c + 1 > expected)
              expected = w - c + 1;
        checks++;
        if (seen_previous[c][bank] != 4'(expected))
          fail($sformatf("cycle %0d, bank %0d: hold count %0d, expected %0d", c, bank, seen_previous[c][bank], expected));
        if (seen_own[c][bank] != 4'd0)
          fail($sformatf("cycle %0d, bank %0d: own write count %0d while idle", c, bank, seen_own[c][bank]));
      end
    end
    end_section();
  endtask

  // ==========================================================================
  // Sections
  // ==========================================================================
  // A scalar VLR whose slot for one lane waits on a pending scalar register
  task automatic scalar_holds();
    int index;
    index = 8;
    begin_section("VLR on scalars");
    for (int held_lane = 0; held_lane < LANES; held_lane++) begin
      for (int length = 0; length <= 6; length += 2) begin
        automatic instruction_t item  = vlr_scalar(index, (length / 2) % 4);
        automatic int           start = cycle;
        int earliest [LANES];
        pending_until[index + held_lane] = cycle + 1 + length;
        for (int lane = 0; lane < LANES; lane++)
          earliest[lane] = (lane == held_lane) ? pending_until[index + held_lane] + 1 : 0;
        queue.push_back(item);
        run_until_quiet(200);
        check_loads(start, (length / 2) % 4, earliest, $sformatf("%s, lane %0d held %0d cycles", item.name, held_lane, length));
        index += LANES;
      end
    end
    end_section();
  endtask

  // A VMAC writes two banks and a VLR from the same banks follows at once,
  // so its only slot waits until both writes have landed.
  task automatic bank_holds();
    begin_section("VLR after writes");
    for (int first = 0; first < BANKS; first += 2) begin
      automatic instruction_t writer = vmac_write(first);
      automatic instruction_t reader = vlr_own(first, first / 2 % 4);
      automatic int           start  = cycle;
      int earliest [LANES];
      int reader_take;
      int landed;
      queue.push_back(writer);
      queue.push_back(reader);
      run_until_quiet(200);
      reader_take = -1;
      landed      = -1;
      for (int c = start; c < cycle; c++) begin
        if (seen_take[c]) reader_take = c;
        if (|seen_write[c]) landed = c;
      end
      checks++;
      if (landed < 0) fail($sformatf("%s: no write", writer.name));
      for (int lane = 0; lane < LANES; lane++) earliest[lane] = landed + 2;
      check_loads(reader_take, first / 2 % 4, earliest, reader.name);
    end
    end_section();
  endtask

  // A VMAC that writes two banks and nothing after it
  task automatic idle_after_writes();
    begin_section("VMAC then idle");
    for (int first = 0; first < BANKS; first += 2) begin
      queue.push_back(vmac_write(first));
      run_until_quiet(200);
    end
    end_section();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    queue_valid    = 1'b0;
    queue_kind     = '0;
    queue_word0    = '0;
    queue_word1    = '0;
    queue_x_a      = '0;
    scalar_pending = '0;
    for (int index = 0; index < 64; index++) pending_until[index] = 0;

    reset = 1'b1;
    repeat (4) step();
    reset = 1'b0;
    repeat (2) step();

    scalar_holds();
    bank_holds();
    idle_after_writes();
    check_idle_counts();

    $display("%0d checks in %0d cycles", checks, cycle);
    if (errors == 0 && checks > 0) $display("UNIT PASS lane_control_holds");
    else $display("UNIT FAIL lane_control_holds (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(2.0 * (HISTORY - 10));
    $display("UNIT FAIL lane_control_holds (watchdog)");
    $finish;
  end

endmodule
