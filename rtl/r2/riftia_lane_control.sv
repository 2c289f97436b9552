// ----------------------------------------------------------------------------
// riftia_lane_control.sv : lane sub-program queue and pass expansion
// ----------------------------------------------------------------------------

module riftia_lane_control #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,

  // sub-program issue
  input  logic                        vsub_valid,
  input  logic [7:0]                  vsub_start,
  input  logic [2:0][5:0]             vsub_argument,
  input  logic [7:1][7:0]             vsub_index,
  output logic                        queue_full,
  output logic                        queue_started,
  output logic                        idle,
  output logic                        error,
  output logic [7:0]                  error_address,

  // covariance of the next detection
  input  logic                        covariance_start,
  output logic                        covariance_done,

  // readiness from the other units
  input  logic [31:0]                 scalar_ready,
  input  logic [31:0]                 scalar_free,
  input  logic [15:0]                 scalar_port_busy,
  input  logic [31:0]                 exponent_ready,
  input  logic [15:0]                 va_free,
  input  logic [15:0]                 bank_read_busy,
  input  logic [2:0]                  source_count,
  input  logic [3:0][4:0]             signal_index,

  // scoreboard
  output logic [15:0]                 va_pending,
  output logic [15:0]                 bank_writes_pending,
  output logic [31:0]                 exponent_reading,
  output logic [31:0]                 scalar_writes_pending,

  // micro-operation group
  output logic                        group_valid,
  output logic [5:0]                  group_pass,
  output logic                        group_hold_next,
  output logic [15:0]                 bank_read,
  output logic [15:0][4:0]            bank_read_address,
  output logic [15:0]                 bank_write,
  output logic [15:0][4:0]            bank_write_address,
  output logic [15:0][3:0]            bank_write_delay,
  output logic [LANES-1:0][1:0]       vr_read,
  output logic [LANES-1:0][1:0][4:0]  vr_read_word,
  output logic [LANES-1:0]            vr_write,
  output logic [LANES-1:0][4:0]       vr_write_word,
  output logic [LANES-1:0][3:0]       vr_write_delay,
  output logic                        scalar_read,
  output logic [4:0]                  scalar_register,
  output logic [3:0]                  scalar_write,
  output logic [3:0][4:0]             scalar_write_register,
  output logic [3:0][3:0]             scalar_write_delay,
  output logic [31:0]                 exponent_read,
  output logic                        va_read,
  output logic [3:0]                  va_read_entry,
  output logic                        va_write,
  output logic [3:0]                  va_write_entry
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int QUEUE        = 4;
  localparam int BLOCKS       = (8 + LANES - 1) / LANES;
  localparam int VR_WORDS     = 24;
  localparam int RESERVE      = 16;
  localparam int NORMALISED   = 9;
  localparam int BROADCAST    = 2;
  localparam int RETURN       = 7;
  localparam int TREE         = 8;
  localparam int EXPONENT_USE = 6;
  localparam int Q_ROLE       = 2;
  localparam int GROUPS       = 2 * BLOCKS;
  localparam int PENDING      = 2 * LANES;

  localparam logic [1:0] MODE_ROWS  = 2'd0;
  localparam logic [1:0] MODE_FLUSH = 2'd1;
  localparam logic [1:0] MODE_FINAL = 2'd2;
  localparam logic [1:0] MODE_LEFT  = 2'd3;

  localparam logic [5:0] PASS_COVARIANCE     = 6'h01;
  localparam logic [5:0] PASS_SIDE           = 6'h02;
  localparam logic [5:0] PASS_DFIN           = 6'h03;
  localparam logic [5:0] PASS_ROW_ZERO       = 6'h04;
  localparam logic [5:0] PASS_SQUARES        = 6'h05;
  localparam logic [5:0] PASS_VECTOR_HEAD    = 6'h06;
  localparam logic [5:0] PASS_PRODUCT        = 6'h07;
  localparam logic [5:0] PASS_VA_RETURN      = 6'h08;
  localparam logic [5:0] PASS_SCALED_PRODUCT = 6'h09;
  localparam logic [5:0] PASS_VECTOR_DOT     = 6'h0A;
  localparam logic [5:0] PASS_Q_VECTOR       = 6'h0B;
  localparam logic [5:0] PASS_NEW_DIAGONAL   = 6'h0C;
  localparam logic [5:0] PASS_FIRST_UPDATE   = 6'h0D;
  localparam logic [5:0] PASS_SECOND_UPDATE  = 6'h0E;
  localparam logic [5:0] PASS_IDENTITY       = 6'h10;
  localparam logic [5:0] PASS_SIGNAL_START   = 6'h11;
  localparam logic [5:0] PASS_VECTOR_LOAD    = 6'h12;
  localparam logic [5:0] PASS_DOTS           = 6'h13;
  localparam logic [5:0] PASS_UPDATES        = 6'h14;
  localparam logic [5:0] PASS_AUGMENTED_ZERO = 6'h18;
  localparam logic [5:0] PASS_PIVOT_COPY     = 6'h1A;
  localparam logic [5:0] PASS_ELIMINATE      = 6'h1B;

  // least-squares scalar registers by axis and pivot parity
  localparam logic [1:0][4:0] LS_RECIP         = {5'd19, 5'd8};
  localparam logic [1:0][1:0][4:0] LS_PIVOT    = {{5'd21, 5'd20}, {5'd10, 5'd9}};
  localparam logic [1:0][1:0][4:0] LS_FACTOR   = {{5'd26, 5'd22}, {5'd15, 5'd11}};

  // ==========================================================================
  // Column ownership
  // ==========================================================================
  // Lane l owns the banks b = l, l + L, ...; its columns in rank order are
  // 2b and 2b + 1 of each bank, and role r of its rank-i column is VR word 3i + r.
  function automatic int lane_column(input int lane, input int rank);
    return 2 * (lane + (rank / 2) * LANES) + rank % 2;
  endfunction

  function automatic int lane_ranks(input int lane);
    int count;
    count = 0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank % LANES == lane) begin
        count += 2;
      end
    end
    return count;
  endfunction

  function automatic int owner(input int column);
    return (column / 2) % LANES;
  endfunction

  function automatic int column_rank(input int column);
    return 2 * ((column / 2) / LANES) + column % 2;
  endfunction

  function automatic logic [4:0] role_word(input int column, input int role);
    return 5'(3 * column_rank(column) + role);
  endfunction

  // columns of the lane below first
  function automatic int skipped(input int lane, input int first);
    int count;
    count = 0;
    for (int rank = 0; rank < 8; rank++) begin
      if (rank < lane_ranks(lane) && lane_column(lane, rank) < first) begin
        count++;
      end
    end
    return count;
  endfunction

  // rounds over the columns first to 15
  function automatic int round_count(input int first);
    int most;
    most = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_ranks(lane) - skipped(lane, first) > most) begin
        most = lane_ranks(lane) - skipped(lane, first);
      end
    end
    return most;
  endfunction

  // column group g: parity 1 blocks first, then parity 0, blocks of L banks
  function automatic logic [15:0] group_mask(input int group, input int first);
    logic [15:0] mask;
    mask = '0;
    for (int column = 0; column < 16; column++) begin
      mask[column] = (column % 2 == (group < BLOCKS ? 1 : 0)) && ((column / 2) / LANES == group % BLOCKS)
                     && (column >= first);
    end
    return mask;
  endfunction

  // first column group from group on that holds a column at or above first
  function automatic int next_group(input int group, input int first);
    int found;
    found = GROUPS;
    for (int index = GROUPS - 1; index >= 0; index--) begin
      if (index >= group && group_mask(index, first) != '0) begin
        found = index;
      end
    end
    return found;
  endfunction

  function automatic int highest(input logic [15:0] mask);
    int found;
    found = 0;
    for (int column = 0; column < 16; column++) begin
      if (mask[column]) begin
        found = column;
      end
    end
    return found;
  endfunction

  // entry c of row r of [G | C] of axis a: bank 8 + 4a + c/2, word 24 + 2r + c%2
  function automatic int augmented_bank(input int axis, input int column);
    return 8 + 4 * axis + column / 2;
  endfunction

  function automatic logic [4:0] augmented_word(input int row, input int column);
    return 5'(24 + 2 * row + column % 2);
  endfunction

  // lane and VR word of pivot-row entry c, two regions an axis by pivot parity
  function automatic int pivot_lane(input int axis, input int column);
    return (4 * axis + column / 2) % LANES;
  endfunction

  function automatic logic [4:0] pivot_word(input int axis, input int parity, input int column);
    int bank;
    int rank;
    bank = 4 * axis + column / 2;
    rank = 0;
    for (int other = 0; other < 8; other++) begin
      if (other >= 4 * axis && other < bank && other % LANES == bank % LANES) begin
        rank++;
      end
    end
    return 5'(2 * ((4 + LANES - 1) / LANES) * (2 * axis + parity) + 2 * rank + column % 2);
  endfunction

  // One round of entries: at most L, one a bank and one a lane, taken in the
  // order of their banks' remaining counts, largest first, list order on a tie.
  // Entry e is (row e/8, column e%8) of the axis; its bank is column / 2.
  function automatic logic [31:0] bank_round(input logic [31:0] remaining, input int axis);
    logic [31:0]  batch;
    logic [3:0]   banks;
    logic [LANES-1:0] lanes;
    int           counts[4];
    int           taken;
    batch = '0;
    banks = '0;
    lanes = '0;
    taken = 0;
    for (int bank = 0; bank < 4; bank++) begin
      counts[bank] = 0;
    end
    for (int entry = 0; entry < 32; entry++) begin
      if (remaining[entry]) begin
        counts[(entry % 8) / 2]++;
      end
    end
    for (int count = 8; count >= 1; count--) begin
      for (int entry = 0; entry < 32; entry++) begin
        if (remaining[entry] && counts[(entry % 8) / 2] == count && taken < LANES
            && !banks[(entry % 8) / 2] && !lanes[pivot_lane(axis, entry % 8)]) begin
          batch[entry]                      = 1'b1;
          banks[(entry % 8) / 2]            = 1'b1;
          lanes[pivot_lane(axis, entry % 8)] = 1'b1;
          taken++;
        end
      end
    end
    return batch;
  endfunction

  // bank and word of a(row, column), row <= column
  function automatic logic [4:0] matrix_address(input int row, input int column);
    return 5'((column % 2 == 1 ? column : 0) + row);
  endfunction

  // role of v_k in the back-transform
  function automatic int vector_role(input int step, input int column);
    return (step % 2 == 0) ? Q_ROLE : 1 - column % 2;
  endfunction

  // ==========================================================================
  // Sub-program queue
  // ==========================================================================
  logic [QUEUE-1:0][7:0]       queue_start_q;
  logic [QUEUE-1:0][10:0][7:0] queue_operand_q;
  logic [1:0]                  queue_head_q;
  logic [1:0]                  queue_tail_q;
  logic [2:0]                  queue_count_q;
  logic [2:0]                  unstarted_q;

  logic [10:0][7:0] vsub_operand;
  logic             accept;
  logic             push;
  logic             pop;
  logic             first_issue;

  always_comb begin
    vsub_operand[0] = 8'd0;
    for (int index = 1; index < 8; index++) begin
      vsub_operand[index] = vsub_index[index];
    end
    for (int index = 0; index < 3; index++) begin
      vsub_operand[8 + index] = {2'b00, vsub_argument[index]};
    end
  end

  assign queue_full = (unstarted_q == 3'(QUEUE));
  assign accept     = vsub_valid && !queue_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
      unstarted_q   <= 3'd0;
    end else begin
      if (push) begin
        queue_start_q[queue_tail_q]   <= vsub_start;
        queue_operand_q[queue_tail_q] <= vsub_operand;
        queue_tail_q                  <= queue_tail_q + 2'd1;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(push) - 3'(pop);
      unstarted_q   <= unstarted_q + 3'(accept) - 3'(first_issue);
    end
  end

  assign queue_started = first_issue;

  // ==========================================================================
  // Word fetch
  // ==========================================================================
  // The fetch reads one word a cycle while the word buffer has room, and stops
  // a sub-program at the word whose end bit shows on the table output. An idle
  // lane control reads the start word of a vsub in its issue cycle.
  logic             fetch_active_q;
  logic [7:0]       fetch_address_q;
  logic [10:0][7:0] fetch_operand_q;

  logic             table_read;
  logic [7:0]       table_address;
  logic [63:0]      table_word;
  logic             table_valid_q;
  logic             table_first_q;
  logic [7:0]       table_address_q;
  logic [10:0][7:0] table_operand_q;

  logic             table_end;
  logic             fetch_more;
  logic             fetch_new;
  logic [7:0]       new_start;
  logic [10:0][7:0] new_operand;
  logic [1:0]       buffer_count_q;
  logic [1:0]       buffer_after;
  logic             consume;
  logic             consume_buffer;

  riftia_r2_sub_rom #(
    .LANES (LANES)
  ) u_table (
    .clk     (clk),
    .enable  (table_read),
    .address (table_address),
    .word    (table_word)
  );

  assign table_end  = table_valid_q && table_word[57];
  assign fetch_more = fetch_active_q && !table_end;

  always_comb begin
    consume_buffer = consume && (buffer_count_q != 2'd0);
    buffer_after   = buffer_count_q
                     + 2'(table_valid_q && !(consume && !consume_buffer))
                     - 2'(consume_buffer);
    fetch_new      = !fetch_more && (queue_count_q != 3'd0 || vsub_valid && accept);
    new_start      = (queue_count_q != 3'd0) ? queue_start_q[queue_head_q] : vsub_start;
    new_operand    = (queue_count_q != 3'd0) ? queue_operand_q[queue_head_q] : vsub_operand;
    table_read     = (fetch_more || fetch_new) && (buffer_after <= 2'd1);
    table_address  = fetch_more ? fetch_address_q : new_start;
    pop            = table_read && fetch_new && (queue_count_q != 3'd0);
    push           = accept && !(table_read && fetch_new && queue_count_q == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active_q <= 1'b0;
      table_valid_q  <= 1'b0;
    end else begin
      table_valid_q <= table_read;
      if (table_read) begin
        fetch_active_q  <= 1'b1;
        fetch_address_q <= table_address + 8'd1;
        table_address_q <= table_address;
        table_first_q   <= !fetch_more;
        table_operand_q <= fetch_more ? fetch_operand_q : new_operand;
        if (!fetch_more) begin
          fetch_operand_q <= new_operand;
        end
      end else if (table_end) begin
        fetch_active_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Word decode and operands
  // ==========================================================================
  typedef struct packed {
    logic [5:0]        code;
    logic              first;
    logic              fault;
    logic [7:0]        address;
    logic signed [9:0] a;
    logic signed [9:0] b;
    logic signed [9:0] c;
    logic [4:0]        register;
    logic [3:0]        bank;
    logic [4:0]        word;
    logic              vr;
  } pass_word_t;

  function automatic logic signed [9:0] operand_value(input logic [3:0] select,
                                                      input logic [4:0] offset,
                                                      input logic [10:0][7:0] operands);
    logic signed [9:0] base;
    if (select >= 4'd8) begin
      base = 10'(operands[select]);
    end else begin
      base = 10'($signed(operands[select]));
    end
    return base + 10'($signed(offset));
  endfunction

  function automatic logic known_pass(input logic [5:0] code);
    case (code)
      PASS_SIDE, PASS_DFIN, PASS_ROW_ZERO, PASS_SQUARES, PASS_VECTOR_HEAD, PASS_PRODUCT,
      PASS_VA_RETURN, PASS_SECOND_UPDATE,
      PASS_SCALED_PRODUCT, PASS_VECTOR_DOT, PASS_Q_VECTOR, PASS_NEW_DIAGONAL,
      PASS_FIRST_UPDATE, PASS_IDENTITY, PASS_SIGNAL_START, PASS_VECTOR_LOAD, PASS_DOTS,
      PASS_UPDATES, PASS_AUGMENTED_ZERO, PASS_PIVOT_COPY, PASS_ELIMINATE:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic operand_fault(input logic signed [9:0] value);
    return (value < 10'sd0) || (value > 10'sd31);
  endfunction

  pass_word_t table_pass;

  always_comb begin
    table_pass.code     = table_word[63:58];
    table_pass.first    = table_first_q;
    table_pass.address  = table_address_q;
    table_pass.a        = operand_value(table_word[56:53], table_word[52:48], table_operand_q);
    table_pass.b        = operand_value(table_word[47:44], table_word[43:39], table_operand_q);
    table_pass.c        = operand_value(table_word[38:35], table_word[34:30], table_operand_q);
    table_pass.register = table_word[20:16];
    table_pass.bank     = table_word[15:12];
    table_pass.word     = table_word[11:7];
    table_pass.vr       = table_word[6];
    table_pass.fault    = !known_pass(table_word[63:58])
                          || table_word[56:53] > 4'd10 || table_word[47:44] > 4'd10
                          || table_word[38:35] > 4'd10
                          || operand_fault(table_pass.a) || operand_fault(table_pass.b)
                          || operand_fault(table_pass.c);
  end

  // word buffer
  pass_word_t [1:0] buffer_q;
  pass_word_t       incoming;
  logic             incoming_valid;

  assign incoming_valid = (buffer_count_q != 2'd0) || table_valid_q;
  assign incoming       = (buffer_count_q != 2'd0) ? buffer_q[0] : table_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count_q <= 2'd0;
    end else begin
      buffer_count_q <= buffer_after;
      if (consume_buffer) begin
        buffer_q[0] <= buffer_q[1];
      end
      if (table_valid_q && !(consume && !consume_buffer)) begin
        buffer_q[buffer_count_q - 2'(consume_buffer)] <= table_pass;
      end
    end
  end

  // ==========================================================================
  // Pass state
  // ==========================================================================
  // A pass is held in the state registers only while it has groups left after
  // the current cycle; an idle lane control runs the first group of the next
  // word straight from the buffer or the table output.
  logic             busy_q;
  pass_word_t       pass_q;
  logic [4:0]       count0_q;
  logic [2:0]       count1_q;
  logic             phase_q;
  logic             started_q;
  logic [4:0]       row_q;
  logic [3:0]       group_q;
  logic [3:0]       index_q;
  logic [1:0]       mode_q;
  logic [PENDING-1:0][3:0] pending_column_q;
  logic [PENDING-1:0][3:0] pending_index_q;
  logic [3:0]       pending_count_q;
  logic [LANES-1:0][3:0] waiting_q;
  logic [31:0]      remaining_q;

  logic [4:0]       row;
  logic [3:0]       group;
  logic [3:0]       index;
  logic [1:0]       mode;
  logic [PENDING-1:0][3:0] pending_column;
  logic [PENDING-1:0][3:0] pending_index;
  logic [3:0]       pending_count;
  logic [LANES-1:0][3:0] waiting;
  logic [31:0]      remaining;

  pass_word_t       pass;
  logic [4:0]       count0;
  logic [2:0]       count1;
  logic             phase;
  logic             started;
  logic             present;

  always_comb begin
    if (busy_q) begin
      pass    = pass_q;
      count0  = count0_q;
      count1  = count1_q;
      phase   = phase_q;
      started = started_q;
      present = 1'b1;
      row            = row_q;
      group          = group_q;
      index          = index_q;
      mode           = mode_q;
      pending_column = pending_column_q;
      pending_index  = pending_index_q;
      pending_count  = pending_count_q;
      waiting        = waiting_q;
      remaining      = remaining_q;
    end else begin
      pass    = incoming;
      count0  = 5'd0;
      count1  = 3'd0;
      phase   = 1'b0;
      started = started_q && !incoming.first;
      present = incoming_valid;
      pending_column = '0;
      pending_index  = '0;
      pending_count  = 4'd0;
      index          = 4'd0;
      if (incoming.code == PASS_SECOND_UPDATE) begin
        row   = 5'(incoming.a[4:0] + 5'd2);
        group = 4'(next_group(0, int'(incoming.a[4:0]) + 3));
        mode  = (next_group(0, int'(incoming.a[4:0]) + 3) == GROUPS) ? MODE_LEFT : MODE_ROWS;
      end else begin
        row   = 5'(incoming.a[4:0] + 5'd1);
        group = 4'(next_group(0, int'(incoming.a[4:0]) + 1));
        mode  = MODE_ROWS;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        waiting[lane] = 4'(skipped(lane, int'(incoming.a[4:0]) + 1));
      end
      remaining = '0;
      for (int entry = 0; entry < 32; entry++) begin
        if (incoming.code == PASS_AUGMENTED_ZERO) begin
          remaining[entry] = (entry / 8 >= int'(source_count)) || (entry % 4 >= int'(source_count));
        end else begin
          remaining[entry] = (entry < 8) && (entry % 4 < int'(source_count));
        end
      end
      if (incoming.code == PASS_ELIMINATE) begin
        mode = MODE_FLUSH;
        row  = 5'(incoming.b[1:0]);
      end
    end
  end

  // ==========================================================================
  // Group of the current pass state
  // ==========================================================================
  logic                       none;
  logic                       last;
  logic [4:0]                 next_count0;
  logic [2:0]                 next_count1;
  logic                       next_phase;
  logic [4:0]                 next_row;
  logic [3:0]                 next_group_index;
  logic [3:0]                 next_index;
  logic [1:0]                 next_mode;
  logic [PENDING-1:0][3:0]    next_pending_column;
  logic [PENDING-1:0][3:0]    next_pending_index;
  logic [3:0]                 next_pending_count;
  logic [LANES-1:0][3:0]      next_waiting;
  logic [15:0]                mask;
  logic [LANES-1:0]           lane_busy;
  logic                       advance;
  logic [31:0]                next_remaining;
  logic [31:0]                batch;
  int                         axis;
  int                         pivot;
  int                         following;
  int                         entry_row;

  logic [15:0]                want_read;
  logic [15:0][4:0]           want_read_address;
  logic [15:0]                want_write;
  logic [15:0][4:0]           want_write_address;
  logic [15:0][3:0]           want_write_delay;
  logic [LANES-1:0][1:0]      want_vr_read;
  logic [LANES-1:0][1:0][4:0] want_vr_read_word;
  logic [LANES-1:0]           want_vr_write;
  logic [LANES-1:0][4:0]      want_vr_write_word;
  logic [LANES-1:0][3:0]      want_vr_write_delay;
  logic                       want_scalar;
  logic [4:0]                 want_scalar_register;
  logic [3:0]                 want_scalar_write;
  logic [3:0][4:0]            want_scalar_write_register;
  logic [3:0][3:0]            want_scalar_write_delay;
  logic [31:0]                want_exponent;
  logic                       want_va_read;
  logic [3:0]                 want_va_read_entry;
  logic                       want_va_write;
  logic [3:0]                 want_va_write_entry;

  int step;
  int first;
  int rounds;
  int role;
  int column;
  int rank;
  int sources;
  int port;

  always_comb begin
    want_read                  = '0;
    want_read_address          = '0;
    want_write                 = '0;
    want_write_address         = '0;
    want_write_delay           = '0;
    want_vr_read               = '0;
    want_vr_read_word          = '0;
    want_vr_write              = '0;
    want_vr_write_word         = '0;
    want_vr_write_delay        = '0;
    want_scalar                = 1'b0;
    want_scalar_register       = '0;
    want_scalar_write          = '0;
    want_scalar_write_register = '0;
    want_scalar_write_delay    = '0;
    want_exponent              = '0;
    want_va_read               = 1'b0;
    want_va_read_entry         = '0;
    want_va_write              = 1'b0;
    want_va_write_entry        = '0;
    none                       = 1'b0;
    last                       = 1'b1;
    next_count0                = count0 + 5'd1;
    next_count1                = count1;
    next_phase                 = phase;
    next_row                   = row;
    next_group_index           = group;
    next_index                 = index;
    next_mode                  = mode;
    next_pending_column        = pending_column;
    next_pending_index         = pending_index;
    next_pending_count         = pending_count;
    next_waiting               = waiting;
    mask                       = '0;
    lane_busy                  = '0;
    advance                    = 1'b0;
    next_remaining             = remaining;
    batch                      = '0;
    axis                       = int'(pass.a[0]);
    pivot                      = int'(pass.b[1:0]);
    following                  = pivot + 1;
    entry_row                  = 0;

    step    = int'(pass.a[4:0]);
    sources = int'(source_count);
    first   = step + 1;
    role    = step % 2;
    rounds  = 0;
    column  = 0;
    rank    = 0;
    port    = 0;

    case (pass.code)

      // ----------------------------------------------------------------------
      // single groups
      // ----------------------------------------------------------------------
      PASS_SIDE: begin
        want_scalar                                  = 1'b1;
        want_scalar_register                         = pass.register;
        want_write[pass.bank]                        = 1'b1;
        want_write_address[pass.bank]                = pass.word + pass.a[4:0];
        want_write_delay[pass.bank]                  = 4'(NORMALISED);
        if (pass.vr) begin
          column                                     = int'(pass.b[3:0]);
          want_vr_write[owner(column)]               = 1'b1;
          want_vr_write_word[owner(column)]          = role_word(column, column % 2);
          want_vr_write_delay[owner(column)]         = 4'(BROADCAST);
        end
      end

      PASS_DFIN: begin
        want_read[0]         = 1'b1;
        want_read_address[0] = 5'd0;
      end

      PASS_VECTOR_HEAD: begin
        column                             = step + 1;
        want_scalar                        = 1'b1;
        want_scalar_register               = pass.register;
        want_vr_write[owner(column)]       = 1'b1;
        want_vr_write_word[owner(column)]  = role_word(column, role);
        want_vr_write_delay[owner(column)] = 4'(BROADCAST);
      end

      // ----------------------------------------------------------------------
      // p' = A22 v: row groups over the column groups, parts into VA
      // ----------------------------------------------------------------------
      PASS_PRODUCT: begin
        mask = group_mask(int'(group), step + 1);
        none = (step >= 15);
        last = 1'b0;
        want_exponent[pass.b[4:0]] = (mode == MODE_ROWS);
        if (mode == MODE_ROWS) begin
          if (!phase) begin
            for (int target = 0; target < 16; target++) begin
              if (mask[target] && target >= int'(row)) begin
                want_read[target / 2]         = 1'b1;
                want_read_address[target / 2] = matrix_address(int'(row), target);
              end
            end
            want_vr_read[owner(int'(row))][0]      = 1'b1;
            want_vr_read_word[owner(int'(row))][0] = role_word(int'(row), role);
            if (pending_count != 4'd0) begin
              want_va_write       = 1'b1;
              want_va_write_entry = pending_column[0];
            end
            if (highest(mask) > int'(row)) begin
              next_phase = 1'b1;
            end else begin
              advance = 1'b1;
            end
          end else begin
            for (int target = 0; target < 16; target++) begin
              if (mask[target] && target > int'(row)) begin
                want_read[target / 2]                 = 1'b1;
                want_read_address[target / 2]         = matrix_address(int'(row), target);
                want_vr_read[owner(target)][0]        = 1'b1;
                want_vr_read_word[owner(target)][0]   = role_word(target, role);
              end
            end
            want_va_write       = 1'b1;
            want_va_write_entry = row[3:0];
            next_phase          = 1'b0;
            advance             = 1'b1;
          end
        end else begin
          want_va_write       = 1'b1;
          want_va_write_entry = pending_column[0];
        end

        // parts taken by this group leave the queue
        if (want_va_write && !(mode == MODE_ROWS && phase)) begin
          for (int slot = 0; slot < PENDING - 1; slot++) begin
            next_pending_column[slot] = pending_column[slot + 1];
            next_pending_index[slot]  = pending_index[slot + 1];
          end
          next_pending_count = pending_count - 4'd1;
        end
        if (mode == MODE_FINAL) begin
          last = (pending_count == 4'd1);
        end
        if (mode == MODE_FLUSH) begin
          if (next_pending_count == 4'd0 || int'(next_pending_index[0]) >= int'(index) - 1) begin
            next_mode = MODE_ROWS;
          end
        end

        // end of a column group: its parts join the queue
        if (advance) begin
          next_row = row + 5'd1;
          if (int'(row) + 1 > highest(mask)) begin
            for (int target = 0; target < 16; target++) begin
              if (mask[target]) begin
                next_pending_column[next_pending_count] = 4'(target);
                next_pending_index[next_pending_count]  = index;
                next_pending_count                      = next_pending_count + 4'd1;
              end
            end
            next_group_index = 4'(next_group(int'(group) + 1, step + 1));
            next_index       = index + 4'd1;
            next_row         = 5'(step + 1);
            if (next_group(int'(group) + 1, step + 1) == GROUPS) begin
              next_mode = MODE_FINAL;
            end else if (int'(next_pending_index[0]) < int'(index)) begin
              next_mode = MODE_FLUSH;
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // rows k+2 on of A22, two groups an entry; idle lanes move v_k to row k
      // ----------------------------------------------------------------------
      PASS_SECOND_UPDATE: begin
        mask = group_mask(int'(group), step + 3);
        want_exponent[pass.b[4:0]] = (mode == MODE_ROWS);
        if (mode == MODE_ROWS) begin
          column = int'(row);
          want_vr_read[owner(column)][0]      = 1'b1;
          want_vr_read_word[owner(column)][0] = role_word(column, phase ? Q_ROLE : role);
          for (int target = 0; target < 16; target++) begin
            if (mask[target] && target > int'(row)) begin
              lane_busy[owner(target)] = 1'b1;
              port                                  = int'(want_vr_read[owner(target)][0]);
              want_vr_read[owner(target)][port]      = 1'b1;
              want_vr_read_word[owner(target)][port] = role_word(target, phase ? role : Q_ROLE);
              if (!phase) begin
                want_read[target / 2]         = 1'b1;
                want_read_address[target / 2] = matrix_address(int'(row), target);
              end else begin
                want_exponent[16 + target]     = 1'b1;
                want_write[target / 2]         = 1'b1;
                want_write_address[target / 2] = matrix_address(int'(row), target);
                want_write_delay[target / 2]   = 4'(NORMALISED);
              end
            end
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          rank = int'(waiting[lane]);
          if (!lane_busy[lane] && rank < lane_ranks(lane)) begin
            column                            = lane_column(lane, rank);
            port                              = int'(want_vr_read[lane][0]);
            want_vr_read[lane][port]          = 1'b1;
            want_vr_read_word[lane][port]     = role_word(column, role);
            want_write[column / 2]            = 1'b1;
            want_write_address[column / 2]    = matrix_address(step, column);
            want_write_delay[column / 2]      = 4'(NORMALISED);
            next_waiting[lane]                = waiting[lane] + 4'd1;
          end
        end
        if (mode == MODE_ROWS) begin
          next_phase = !phase;
          if (phase) begin
            next_row = row + 5'd1;
            if (int'(row) + 1 >= highest(mask)) begin
              next_group_index = 4'(next_group(int'(group) + 1, step + 3));
              next_row         = 5'(step + 2);
              if (next_group(int'(group) + 1, step + 3) == GROUPS) begin
                next_mode = MODE_LEFT;
              end
            end
          end
        end
        last = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (int'(next_waiting[lane]) < lane_ranks(lane)) begin
            last = 1'b0;
          end
        end
        if (next_mode == MODE_ROWS) begin
          last = 1'b0;
        end
      end

      // ----------------------------------------------------------------------
      // [G | C] outside N x N, zero
      // ----------------------------------------------------------------------
      PASS_AUGMENTED_ZERO: begin
        batch          = bank_round(remaining, axis);
        next_remaining = remaining & ~batch;
        none           = (remaining == '0);
        last           = (next_remaining == '0);
        for (int entry = 0; entry < 32; entry++) begin
          if (batch[entry]) begin
            want_write[augmented_bank(axis, entry % 8)]         = 1'b1;
            want_write_address[augmented_bank(axis, entry % 8)] = augmented_word(entry / 8, entry % 8);
            want_write_delay[augmented_bank(axis, entry % 8)]   = 4'(NORMALISED);
          end
        end
      end

      // ----------------------------------------------------------------------
      // pivot row 0 into VR
      // ----------------------------------------------------------------------
      PASS_PIVOT_COPY: begin
        batch          = bank_round(remaining, axis);
        next_remaining = remaining & ~batch;
        none           = (remaining == '0);
        last           = (next_remaining == '0);
        for (int entry = 0; entry < 8; entry++) begin
          if (batch[entry]) begin
            want_read[augmented_bank(axis, entry)]         = 1'b1;
            want_read_address[augmented_bank(axis, entry)] = augmented_word(0, entry);
            want_vr_write[pivot_lane(axis, entry)]         = 1'b1;
            want_vr_write_word[pivot_lane(axis, entry)]    = pivot_word(axis, 0, entry);
            want_vr_write_delay[pivot_lane(axis, entry)]   = 4'(NORMALISED);
          end
        end
      end

      // ----------------------------------------------------------------------
      // Gauss-Jordan step: pivot row scaled (mode FLUSH), then each other row
      // ----------------------------------------------------------------------
      PASS_ELIMINATE: begin
        batch          = bank_round(remaining, axis);
        next_remaining = remaining & ~batch;
        none           = (sources == 0);
        entry_row      = int'(row);
        want_scalar    = 1'b1;
        if (mode == MODE_FLUSH) begin
          want_scalar_register = LS_RECIP[axis];
        end else begin
          want_scalar_register = 5'(int'(LS_FACTOR[axis][pivot % 2]) + entry_row);
        end
        for (int entry = 0; entry < 8; entry++) begin
          if (batch[entry]) begin
            want_vr_read[pivot_lane(axis, entry)][0]        = 1'b1;
            want_vr_read_word[pivot_lane(axis, entry)][0]   = pivot_word(axis, pivot % 2, entry);
            want_write[augmented_bank(axis, entry)]         = 1'b1;
            want_write_address[augmented_bank(axis, entry)] = augmented_word(entry_row, entry);
            want_write_delay[augmented_bank(axis, entry)]   = 4'(NORMALISED);
            if (mode == MODE_FLUSH) begin
              want_vr_write[pivot_lane(axis, entry)]       = 1'b1;
              want_vr_write_word[pivot_lane(axis, entry)]  = pivot_word(axis, pivot % 2, entry);
              want_vr_write_delay[pivot_lane(axis, entry)] = 4'(NORMALISED);
            end else begin
              want_read[augmented_bank(axis, entry)]         = 1'b1;
              want_read_address[augmented_bank(axis, entry)] = augmented_word(entry_row, entry);
              if (entry_row == following) begin
                want_vr_write[pivot_lane(axis, entry)]       = 1'b1;
                want_vr_write_word[pivot_lane(axis, entry)]  = pivot_word(axis, 1 - pivot % 2, entry);
                want_vr_write_delay[pivot_lane(axis, entry)] = 4'(NORMALISED);
              end
            end
          end
        end
        if (following < sources && batch[following]) begin
          want_scalar_write[0]          = 1'b1;
          want_scalar_write_register[0] = (entry_row == following) ? LS_PIVOT[axis][1 - pivot % 2]
                                          : 5'(int'(LS_FACTOR[axis][1 - pivot % 2]) + entry_row);
          want_scalar_write_delay[0]    = 4'(NORMALISED + 1);
        end

        // next row, skipping the pivot row
        last = 1'b0;
        if (next_remaining == '0) begin
          next_mode = MODE_ROWS;
          for (int entry = 0; entry < 8; entry++) begin
            next_remaining[entry] = (entry % 4 < sources);
          end
          next_row = (mode == MODE_FLUSH) ? 5'd0 : row + 5'd1;
          if (int'(next_row) == pivot) begin
            next_row = next_row + 5'd1;
          end
          last = (int'(next_row) >= sources);
        end
      end

      // ----------------------------------------------------------------------
      // VA return, one entry a cycle
      // ----------------------------------------------------------------------
      PASS_VA_RETURN: begin
        column                             = step + 1 + int'(count0);
        none                               = (step >= 15);
        last                               = (column >= 15);
        want_va_read                       = 1'b1;
        want_va_read_entry                 = 4'(column);
        want_vr_write[owner(column)]       = 1'b1;
        want_vr_write_word[owner(column)]  = role_word(column, Q_ROLE);
        want_vr_write_delay[owner(column)] = 4'(RETURN);
      end

      // ----------------------------------------------------------------------
      // W = I, one word a lane a cycle
      // ----------------------------------------------------------------------
      PASS_IDENTITY: begin
        last        = (count0 == 5'd15) && (int'(count1) == BLOCKS - 1);
        next_count0 = (count0 == 5'd15) ? 5'd0 : count0 + 5'd1;
        next_count1 = (count0 == 5'd15) ? count1 + 3'd1 : count1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (int'(count1) * LANES + lane < 8) begin
            want_write[8 + int'(count1) * LANES + lane]         = 1'b1;
            want_write_address[8 + int'(count1) * LANES + lane] = count0;
            want_write_delay[8 + int'(count1) * LANES + lane]   = 4'(NORMALISED);
          end
        end
      end

      // ----------------------------------------------------------------------
      // u_m = D w_m: signal, half, block
      // ----------------------------------------------------------------------
      PASS_SIGNAL_START: begin
        last        = (count1 == 3'd3) && phase && (int'(count0) == BLOCKS - 1);
        next_count0 = (int'(count0) == BLOCKS - 1) ? 5'd0 : count0 + 5'd1;
        next_phase  = (int'(count0) == BLOCKS - 1) ? !phase : phase;
        next_count1 = (int'(count0) == BLOCKS - 1 && phase) ? count1 + 3'd1 : count1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (int'(count0) * LANES + lane < 8) begin
            column = 2 * (int'(count0) * LANES + lane) + int'(phase);
            want_write[8 + column / 2]         = 1'b1;
            want_write_address[8 + column / 2] = 5'(16 + 2 * int'(count1) + column % 2);
            want_write_delay[8 + column / 2]   = 4'(NORMALISED);
            if (int'(count1) < sources) begin
              want_read[8 + column / 2]         = 1'b1;
              want_read_address[8 + column / 2] = signal_index[count1[1:0]];
              want_vr_read[lane][0]             = 1'b1;
              want_vr_read_word[lane][0]        = role_word(column, column % 2);
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Passes by rounds of columns
      // ----------------------------------------------------------------------
      default: begin
        case (pass.code)
          PASS_ROW_ZERO:     first = 1;
          PASS_SQUARES:      first = step;
          PASS_FIRST_UPDATE: first = step + 2;
          default:           first = step + 1;
        endcase
        rounds = round_count(first);

        case (pass.code)
          PASS_FIRST_UPDATE: begin
            none        = (rounds == 0);
            last        = (int'(count0) == rounds - 1) && phase;
            next_phase  = !phase;
            next_count0 = phase ? count0 + 5'd1 : count0;
          end
          PASS_DOTS, PASS_UPDATES: begin
            none        = (rounds == 0) || (sources == 0);
            last        = (int'(count0) == rounds - 1) && (int'(count1) == sources - 1);
            next_count0 = (int'(count0) == rounds - 1) ? 5'd0 : count0 + 5'd1;
            next_count1 = (int'(count0) == rounds - 1) ? count1 + 3'd1 : count1;
          end
          default: begin
            none = (rounds == 0);
            last = (int'(count0) == rounds - 1);
          end
        endcase

        // row operand of the first update, broadcast from its own lane
        if (pass.code == PASS_FIRST_UPDATE) begin
          column = step + 1;
          want_vr_read[owner(column)][0]      = 1'b1;
          want_vr_read_word[owner(column)][0] = role_word(column, phase ? Q_ROLE : role);
          want_exponent[pass.b[4:0]]          = 1'b1;
        end

        for (int lane = 0; lane < LANES; lane++) begin
          rank   = skipped(lane, first) + int'(count0);
          column = lane_column(lane, rank);
          if (rank < lane_ranks(lane)) begin
            case (pass.code)

              PASS_ROW_ZERO: begin
                want_read[column / 2]         = 1'b1;
                want_read_address[column / 2] = matrix_address(0, column);
                want_vr_write[lane]           = 1'b1;
                want_vr_write_word[lane]      = role_word(column, 0);
                want_vr_write_delay[lane]     = 4'(NORMALISED);
                if (column == 1) begin
                  want_scalar_write[0]          = 1'b1;
                  want_scalar_write_register[0] = pass.register;
                  want_scalar_write_delay[0]    = 4'(NORMALISED + 1);
                end
              end

              PASS_SQUARES: begin
                want_vr_read[lane][0]      = 1'b1;
                want_vr_read_word[lane][0] = role_word(column, int'(pass.b[0]));
              end

              PASS_SCALED_PRODUCT: begin
                want_vr_read[lane][0]      = 1'b1;
                want_vr_read_word[lane][0] = role_word(column, Q_ROLE);
                want_vr_write[lane]        = 1'b1;
                want_vr_write_word[lane]   = role_word(column, Q_ROLE);
                want_vr_write_delay[lane]  = 4'(NORMALISED);
              end

              PASS_VECTOR_DOT, PASS_NEW_DIAGONAL, PASS_Q_VECTOR: begin
                want_vr_read[lane]         = 2'b11;
                want_vr_read_word[lane][0] = role_word(column, role);
                want_vr_read_word[lane][1] = role_word(column, Q_ROLE);
                if (pass.code == PASS_Q_VECTOR) begin
                  want_vr_write[lane]       = 1'b1;
                  want_vr_write_word[lane]  = role_word(column, Q_ROLE);
                  want_vr_write_delay[lane] = 4'(NORMALISED);
                end
                if (pass.code == PASS_NEW_DIAGONAL) begin
                  want_read[column / 2]          = 1'b1;
                  want_read_address[column / 2]  = matrix_address(column, column);
                  want_write[column / 2]         = 1'b1;
                  want_write_address[column / 2] = matrix_address(column, column);
                  want_write_delay[column / 2]   = 4'(NORMALISED);
                end
              end

              PASS_FIRST_UPDATE: begin
                port                          = int'(want_vr_read[lane][0]);
                want_vr_read[lane][port]      = 1'b1;
                want_vr_read_word[lane][port] = role_word(column, phase ? role : Q_ROLE);
                if (!phase) begin
                  want_read[column / 2]         = 1'b1;
                  want_read_address[column / 2] = matrix_address(step + 1, column);
                end else begin
                  want_exponent[16 + column]     = 1'b1;
                  want_write[column / 2]         = 1'b1;
                  want_write_address[column / 2] = matrix_address(step + 1, column);
                  want_write_delay[column / 2]   = 4'(NORMALISED);
                  want_vr_write[lane]            = 1'b1;
                  want_vr_write_word[lane]       = role_word(column, 1 - role);
                  want_vr_write_delay[lane]      = 4'(NORMALISED);
                  if (column == step + 2) begin
                    want_scalar_write[0]          = 1'b1;
                    want_scalar_write_register[0] = pass.register;
                    want_scalar_write_delay[0]    = 4'(NORMALISED + 1);
                  end
                end
              end

              PASS_VECTOR_LOAD: begin
                want_read[column / 2]         = 1'b1;
                want_read_address[column / 2] = matrix_address(step, column);
                want_vr_write[lane]           = 1'b1;
                want_vr_write_word[lane]      = role_word(column, vector_role(step, column));
                want_vr_write_delay[lane]     = 4'(NORMALISED);
              end

              PASS_DOTS, PASS_UPDATES: begin
                want_read[8 + column / 2]         = 1'b1;
                want_read_address[8 + column / 2] = 5'(16 + 2 * int'(count1) + column % 2);
                want_vr_read[lane][0]             = 1'b1;
                want_vr_read_word[lane][0]        = role_word(column, vector_role(step, column));
                if (pass.code == PASS_UPDATES) begin
                  want_write[8 + column / 2]         = 1'b1;
                  want_write_address[8 + column / 2] = 5'(16 + 2 * int'(count1) + column % 2);
                  want_write_delay[8 + column / 2]   = 4'(NORMALISED);
                end
              end

              default: begin
              end
            endcase
          end
        end

        // pass-wide operands
        case (pass.code)
          PASS_SQUARES: begin
            want_va_write = 1'b1;
            if (count0 == 5'd0) begin
              for (int register = 16; register < 32; register++) begin
                want_exponent[register] = (register - 16 >= step);
              end
            end
          end
          PASS_VECTOR_DOT: begin
            want_va_write              = 1'b1;
            want_exponent[pass.b[4:0]] = 1'b1;
          end
          PASS_NEW_DIAGONAL: begin
            want_exponent[pass.b[4:0]] = 1'b1;
          end
          PASS_SCALED_PRODUCT, PASS_Q_VECTOR: begin
            want_scalar          = 1'b1;
            want_scalar_register = pass.register;
          end
          PASS_DOTS: begin
            want_va_write              = 1'b1;
            want_va_write_entry        = 4'(int'(pass.c[3:0]) + int'(count1));
            want_exponent[pass.b[4:0]] = 1'b1;
          end
          PASS_UPDATES: begin
            want_scalar                = 1'b1;
            want_scalar_register       = 5'(int'(pass.register) + int'(count1));
            want_exponent[pass.b[4:0]] = 1'b1;
          end
          default: begin
          end
        endcase
      end
    endcase

    if (pass.fault) begin
      none = 1'b1;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // Reservations are kept in frames of the current cycle: bit d stands for
  // cycle now + d, and every frame shifts down by one each cycle.
  logic [LANES-1:0][VR_WORDS-1:0][3:0] vr_wait_q;
  logic [LANES-1:0][RESERVE-1:0]       vr_port_q;
  logic [15:0][3:0]                    va_wait_q;
  logic [RESERVE-1:0]                  scalar_port_q;
  logic [31:0][3:0]                    scalar_wait_q;
  logic [15:0][RESERVE-1:0]            landing_q;
  logic [15:0][RESERVE-1:0][4:0]       landing_address_q;
  logic [15:0][RESERVE-1:0][3:0]       landing_tag_q;
  logic [EXPONENT_USE:0][31:0]         exponent_use_q;
  logic [3:0]                          tag_q;

  logic [3:0] tag;
  logic       hazard;
  logic       issue;

  assign tag = started ? tag_q : tag_q + 4'd1;

  always_comb begin
    hazard = 1'b0;

    // bank reads: shared port, writes of earlier sub-programs, own writes to the word
    for (int bank = 0; bank < 16; bank++) begin
      if (want_read[bank]) begin
        if (bank_read_busy[bank]) begin
          hazard = 1'b1;
        end
        for (int slot = 0; slot < RESERVE; slot++) begin
          if (landing_q[bank][slot]
              && (landing_tag_q[bank][slot] != tag
                  || landing_address_q[bank][slot] == want_read_address[bank])) begin
            hazard = 1'b1;
          end
        end
      end
      if (want_write[bank] && landing_q[bank][want_write_delay[bank]]) begin
        hazard = 1'b1;
      end
    end

    // VR words and write ports
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < 2; port++) begin
        if (want_vr_read[lane][port] && vr_wait_q[lane][want_vr_read_word[lane][port]] != 4'd0) begin
          hazard = 1'b1;
        end
      end
      if (want_vr_write[lane] && vr_port_q[lane][want_vr_write_delay[lane]]) begin
        hazard = 1'b1;
      end
    end

    // scalars
    if (want_scalar && !scalar_ready[want_scalar_register]) begin
      hazard = 1'b1;
    end
    for (int index = 0; index < 4; index++) begin
      if (want_scalar_write[index]
          && (!scalar_free[want_scalar_write_register[index]]
              || scalar_port_q[want_scalar_write_delay[index] - 4'd1]
              || scalar_port_busy[want_scalar_write_delay[index] - 4'd1])) begin
        hazard = 1'b1;
      end
    end

    // exponents and VA
    if ((want_exponent & ~exponent_ready) != 32'd0) begin
      hazard = 1'b1;
    end
    if (want_va_read && va_wait_q[want_va_read_entry] != 4'd0) begin
      hazard = 1'b1;
    end
    if (want_va_write && !va_free[want_va_write_entry]) begin
      hazard = 1'b1;
    end
  end

  assign issue       = present && !none && !hazard;
  assign consume     = !busy_q && incoming_valid;
  assign first_issue = issue && !started;

  // pass state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q    <= 1'b0;
      started_q <= 1'b1;
      tag_q <= 4'd0;
    end else begin
      if (first_issue) begin
        tag_q <= tag;
      end
      if (present && none) begin
        busy_q    <= 1'b0;
        started_q <= started;
      end else if (issue) begin
        busy_q    <= !last;
        pass_q    <= pass;
        count0_q  <= next_count0;
        count1_q  <= next_count1;
        phase_q   <= next_phase;
        started_q <= 1'b1;
        row_q            <= next_row;
        group_q          <= next_group_index;
        index_q          <= next_index;
        mode_q           <= next_mode;
        pending_column_q <= next_pending_column;
        pending_index_q  <= next_pending_index;
        pending_count_q  <= next_pending_count;
        waiting_q        <= next_waiting;
        remaining_q      <= next_remaining;
      end else if (present) begin
        busy_q    <= 1'b1;
        pass_q    <= pass;
        count0_q  <= count0;
        count1_q  <= count1;
        phase_q   <= phase;
        started_q <= started;
        row_q            <= row;
        group_q          <= group;
        index_q          <= index;
        mode_q           <= mode;
        pending_column_q <= pending_column;
        pending_index_q  <= pending_index;
        pending_count_q  <= pending_count;
        waiting_q        <= waiting;
        remaining_q      <= remaining;
      end
    end
  end

  // reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      vr_wait_q      <= '0;
      vr_port_q      <= '0;
      va_wait_q      <= '0;
      scalar_port_q  <= '0;
      scalar_wait_q  <= '0;
      landing_q      <= '0;
      exponent_use_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < VR_WORDS; word++) begin
          if (issue && want_vr_write[lane] && int'(want_vr_write_word[lane]) == word) begin
            vr_wait_q[lane][word] <= want_vr_write_delay[lane] - 4'd1;
          end else if (vr_wait_q[lane][word] != 4'd0) begin
            vr_wait_q[lane][word] <= vr_wait_q[lane][word] - 4'd1;
          end
        end
        vr_port_q[lane] <= vr_port_q[lane] >> 1;
        if (issue && want_vr_write[lane]) begin
          vr_port_q[lane][want_vr_write_delay[lane] - 4'd1] <= 1'b1;
        end
      end

      for (int entry = 0; entry < 16; entry++) begin
        if (issue && want_va_write && int'(want_va_write_entry) == entry) begin
          va_wait_q[entry] <= 4'(TREE - 1);
        end else if (va_wait_q[entry] != 4'd0) begin
          va_wait_q[entry] <= va_wait_q[entry] - 4'd1;
        end
      end

      scalar_port_q <= scalar_port_q >> 1;
      for (int register = 0; register < 32; register++) begin
        if (scalar_wait_q[register] != 4'd0) begin
          scalar_wait_q[register] <= scalar_wait_q[register] - 4'd1;
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (issue && want_scalar_write[index]) begin
          scalar_port_q[want_scalar_write_delay[index] - 4'd2]  <= 1'b1;
          scalar_wait_q[want_scalar_write_register[index]]      <= want_scalar_write_delay[index] - 4'd1;
        end
      end

      for (int bank = 0; bank < 16; bank++) begin
        landing_q[bank]         <= landing_q[bank] >> 1;
        for (int slot = 0; slot < RESERVE - 1; slot++) begin
          landing_address_q[bank][slot] <= landing_address_q[bank][slot + 1];
          landing_tag_q[bank][slot] <= landing_tag_q[bank][slot + 1];
        end
        if (issue && want_write[bank]) begin
          landing_q[bank][want_write_delay[bank] - 4'd1]         <= 1'b1;
          landing_address_q[bank][want_write_delay[bank] - 4'd1] <= want_write_address[bank];
          landing_tag_q[bank][want_write_delay[bank] - 4'd1] <= tag;
        end
      end

      for (int slot = 0; slot < EXPONENT_USE; slot++) begin
        exponent_use_q[slot] <= exponent_use_q[slot + 1];
      end
      exponent_use_q[EXPONENT_USE] <= issue ? want_exponent : 32'd0;
    end
  end

  // ==========================================================================
  // Scoreboard outputs
  // ==========================================================================
  always_comb begin
    exponent_reading = '0;
    for (int slot = 0; slot <= EXPONENT_USE; slot++) begin
      exponent_reading = exponent_reading | exponent_use_q[slot];
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_writes_pending[bank] = (landing_q[bank] != '0);
    end
    for (int entry = 0; entry < 16; entry++) begin
      va_pending[entry] = (va_wait_q[entry] != 4'd0);
    end
    for (int register = 0; register < 32; register++) begin
      scalar_writes_pending[register] = (scalar_wait_q[register] != 4'd0);
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      error         <= 1'b0;
      error_address <= 8'd0;
    end else if (present && pass.fault && !error) begin
      error         <= 1'b1;
      error_address <= pass.address;
    end
  end

  // ==========================================================================
  // Group outputs
  // ==========================================================================
  always_comb begin
    group_valid           = issue;
    group_pass            = pass.code;
    bank_read             = issue ? want_read : '0;
    bank_read_address     = want_read_address;
    bank_write            = issue ? want_write : '0;
    bank_write_address    = want_write_address;
    bank_write_delay      = want_write_delay;
    vr_read               = issue ? want_vr_read : '0;
    vr_read_word          = want_vr_read_word;
    vr_write              = issue ? want_vr_write : '0;
    vr_write_word         = want_vr_write_word;
    vr_write_delay        = want_vr_write_delay;
    scalar_read           = issue && want_scalar;
    scalar_register       = want_scalar_register;
    scalar_write          = issue ? want_scalar_write : '0;
    scalar_write_register = want_scalar_write_register;
    scalar_write_delay    = want_scalar_write_delay;
    exponent_read         = issue ? want_exponent : '0;
    va_read               = issue && want_va_read;
    va_read_entry         = want_va_read_entry;
    va_write              = issue && want_va_write;
    va_write_entry        = want_va_write_entry;
    group_hold_next       = issue && (want_write != '0 || want_scalar_write != '0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue && want_vr_write[lane] && want_vr_write_delay[lane] >= 4'(NORMALISED)) begin
        group_hold_next = 1'b1;
      end
    end
  end

  // not built yet
  assign covariance_done = 1'b0;
  assign idle            = !busy_q && !incoming_valid && !fetch_active_q && (queue_count_q == 3'd0);

endmodule
