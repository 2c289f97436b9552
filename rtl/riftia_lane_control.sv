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
  output logic                        drained,
  output logic                        error,
  output logic [7:0]                  error_address,

  // Givens rotation of the eigenvector banks
  input  logic                        vrot_valid,
  input  logic [4:0]                  vrot_exponent,
  input  logic [45:0]                 vrot_givens,
  input  logic [3:0]                  vrot_position,

  // cycles taken from the covariance of the next detection
  output logic                        group_issue,
  output logic                        cycle_held,

  // readiness from the other units
  input  logic [31:0]                 scalar_ready,
  input  logic [31:0]                 scalar_free,
  input  logic [15:0]                 scalar_port_busy,
  input  logic [31:0]                 exponent_ready,
  input  logic [31:0][7:0]            exponent_file,
  input  logic [LANES-1:0][7:0]       register_exponent,
  input  logic [15:0]                 va_free,
  input  logic [15:0]                 bank_read_busy,
  input  logic [2:0]                  source_count,
  input  logic [3:0][4:0]             signal_index,

  // scoreboard
  output logic [15:0]                 va_pending,
  output logic [15:0]                 bank_writes_pending,
  output logic [31:0]                 exponent_reading,
  output logic [31:0]                 scalar_writes_pending,
  output logic [31:0]                 scalar_reading,
  output logic [15:0]                 lane_scalar_slots,

  // lane fields, operand cycle
  output logic [LANES-1:0]            mac_valid,
  output logic [LANES-1:0][2:0]       x_select,
  output logic [LANES-1:0][1:0]       x_part,
  output logic [LANES-1:0]            x_conj,
  output logic [LANES-1:0][2:0]       y_select,
  output logic [LANES-1:0]            y_conj,
  output logic [LANES-1:0][4:0]       vr_read_a,
  output logic [LANES-1:0][4:0]       vr_read_b,
  output logic [LANES-1:0][1:0]       pair,
  output logic [LANES-1:0][1:0]       acc_index,
  output logic [LANES-1:0][1:0]       acc_op,
  output logic [LANES-1:0][1:0]       acc_exponent_select,
  output logic [LANES-1:0][8:0]       acc_exponent,
  output logic [LANES-1:0]            preload,
  output logic [LANES-1:0][1:0]       preload_select,
  output logic [LANES-1:0]            preload_negate,
  output logic [LANES-1:0]            hermitian,
  output logic [LANES-1:0]            tree,
  output logic [LANES-1:0]            acc_close,
  output logic [LANES-1:0]            dump,
  output logic [LANES-1:0][1:0]       dump_acc,
  output logic [LANES-1:0]            drive,
  output logic [LANES-1:0]            vr_load,
  output logic [LANES-1:0][4:0]       vr_load_index,
  output logic [LANES-1:0]            vr_load_return,

  // lane fields, normalise cycle
  output logic [LANES-1:0]            norm_valid,
  output logic [LANES-1:0][1:0]       norm_acc,
  output logic [LANES-1:0][1:0]       norm_pair,
  output logic [LANES-1:0][1:0]       norm_exponent_select,
  output logic [LANES-1:0][7:0]       norm_exponent,
  output logic [LANES-1:0]            norm_to_vr,
  output logic [LANES-1:0][4:0]       norm_vr_index,
  output logic [LANES-1:0]            register_conj,
  output logic [LANES-1:0]            register_tight,
  output logic [LANES-1:0]            norm_diagonal,

  // Givens operand on the broadcast
  output logic                        givens_drive,
  output logic [45:0]                 givens_operand,

  // bank ports of the lanes
  output logic [LANES-1:0]            read_enable,
  output logic [LANES-1:0][3:0]       read_bank,
  output logic [LANES-1:0][4:0]       read_address,
  output logic [LANES-1:0]            write_enable,
  output logic [LANES-1:0][3:0]       write_bank,
  output logic [LANES-1:0][4:0]       write_address,
  output logic                        return_write_enable,
  output logic [3:0]                  return_write_bank,
  output logic [4:0]                  return_write_address,

  // rotation unit: broadcast read, lane writes, VA return, tree
  output logic                        scalar_read,
  output logic [4:0]                  scalar_read_index,
  output logic                        scalar_write,
  output logic [4:0]                  scalar_write_index,
  output logic [2:0]                  scalar_write_lane,
  output logic [1:0]                  scalar_write_age,
  output logic                        return_read,
  output logic [3:0]                  return_entry,
  output logic                        return_scalar,
  output logic [4:0]                  return_register,
  output logic                        broadcast_load,
  output logic                        return_held,
  output logic                        return_issued,
  output logic                        return_scalar_issued,
  output logic [4:0]                  return_register_issued,
  output logic                        tree_first,
  output logic [3:0]                  tree_index,
  output logic [8:0]                  tree_exponent,

  // column bound unit
  output logic [LANES-1:0]            diagonal_finished,
  output logic                        diagonal_start,
  output logic                        diagonal_last,
  output logic                        dfin_load
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int QUEUE        = 4;
  localparam int BLOCKS       = (8 + LANES - 1) / LANES;
  localparam int NORMALISED   = 9;
  // rows of A22 that the first update pass takes: row k+1, then the rows whose
  // groups issue while the last words of row k+1 pass the normaliser
  localparam int FIRST_ROWS   = (LANES >= 5) ? 3 : 2;
  localparam int BROADCAST    = 2;
  localparam int RETURN       = 7;
  localparam int TREE         = 8;
  localparam int EXPONENT_USE = 6;
  localparam int Q_ROLE       = 2;
  localparam int GROUPS       = 2 * BLOCKS;
  localparam int PENDING      = 2 * LANES;
  localparam int LANE_DRAIN   = 9;
  localparam int LANE_WRITE   = 8;
  // Writes land at most NORMALISED (bank, VR) or NORMALISED + 4 (scalar)
  // cycles after issue, and their frames are sized to those slots.
  localparam int WRITE_FRAME  = NORMALISED;
  localparam int SCALAR_FRAME = NORMALISED + 3;
  localparam logic signed [7:0] ZERO_EXPONENT = -8'sd128;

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
  localparam logic [5:0] PASS_VECTOR_ROW     = 6'h0F;
  localparam logic [5:0] PASS_IDENTITY       = 6'h10;
  localparam logic [5:0] PASS_SIGNAL_START   = 6'h11;
  localparam logic [5:0] PASS_VECTOR_LOAD    = 6'h12;
  localparam logic [5:0] PASS_DOTS           = 6'h13;
  localparam logic [5:0] PASS_UPDATES        = 6'h14;
  localparam logic [5:0] PASS_AUGMENTED_ZERO = 6'h18;
  localparam logic [5:0] PASS_PIVOT_COPY     = 6'h1A;
  localparam logic [5:0] PASS_ELIMINATE      = 6'h1B;
  localparam logic [5:0] PASS_GRAM_ROW       = 6'h19;
  localparam logic [5:0] PASS_PIVOT_ENTRIES  = 6'h20;
  localparam logic [5:0] PASS_SIMILARITY     = 6'h21;
  localparam logic [5:0] PASS_CORNER         = 6'h22;
  localparam logic [5:0] PASS_ITERATION_START = 6'h23;
  localparam logic [5:0] PASS_ROW_PASS       = 6'h24;
  localparam logic [5:0] PASS_ITERATION_END  = 6'h25;

  // Givens rotation of the eigenvector banks: a vrot takes a queue entry and
  // runs as one pass of its own under a code that no table word may hold
  localparam logic [5:0] PASS_VROT           = 6'h3F;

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
    return 2 * (lane + (rank >> 1) * LANES) + (rank & 1);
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

  // owner lane and VR word base of every column a pass can name (0 to 63)
  function automatic logic [63:0][3:0] owner_table();
    logic [63:0][3:0] owners;
    for (int column = 0; column < 64; column++) begin
      owners[column] = 4'((column / 2) % LANES);
    end
    return owners;
  endfunction

  function automatic logic [63:0][4:0] word_table();
    logic [63:0][4:0] words;
    for (int column = 0; column < 64; column++) begin
      words[column] = 5'(3 * (2 * ((column / 2) / LANES) + column % 2));
    end
    return words;
  endfunction

  localparam logic [63:0][3:0] COLUMN_OWNER = owner_table();
  localparam logic [63:0][4:0] COLUMN_WORD  = word_table();

  function automatic int owner(input int column);
    return int'(COLUMN_OWNER[column[5:0]]);
  endfunction

  function automatic logic [4:0] role_word(input int column, input int role);
    return COLUMN_WORD[column[5:0]] + 5'(role);
  endfunction

  // columns of the lane below first
  function automatic int skipped_below(input int lane, input int first);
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
  function automatic int rounds_from(input int first);
    int most;
    most = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_ranks(lane) - skipped_below(lane, first) > most) begin
        most = lane_ranks(lane) - skipped_below(lane, first);
      end
    end
    return most;
  endfunction

  // Both counts by first; a first above 31 reads entry 31, as every column lies below 16.
  function automatic logic [LANES-1:0][31:0][3:0] skipped_table();
    logic [LANES-1:0][31:0][3:0] counts;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int first = 0; first < 32; first++) begin
        counts[lane][first] = 4'(skipped_below(lane, first));
      end
    end
    return counts;
  endfunction

  function automatic logic [31:0][3:0] round_table();
    logic [31:0][3:0] counts;
    for (int first = 0; first < 32; first++) begin
      counts[first] = 4'(rounds_from(first));
    end
    return counts;
  endfunction

  localparam logic [LANES-1:0][31:0][3:0] SKIPPED       = skipped_table();
  localparam logic [31:0][3:0]             COLUMN_ROUNDS = round_table();

  function automatic logic [4:0] first_index(input int first);
    return (first > 31) ? 5'd31 : first[4:0];
  endfunction

  function automatic int skipped(input int lane, input int first);
    return int'(SKIPPED[lane][first_index(first)]);
  endfunction

  function automatic int round_count(input int first);
    return int'(COLUMN_ROUNDS[first_index(first)]);
  endfunction

  // column group g: parity 1 blocks first, then parity 0, blocks of L banks
  function automatic logic [15:0] group_columns(input int group);
    logic [15:0] mask;
    mask = '0;
    for (int column = 0; column < 16; column++) begin
      mask[column] = (column % 2 == (group < BLOCKS ? 1 : 0)) && ((column / 2) / LANES == group % BLOCKS);
    end
    return mask;
  endfunction

  // column of a lane in column group g, 16 or more where the lane has none
  function automatic int lane_group_column(input int group, input int lane);
    return 2 * ((group % BLOCKS) * LANES + lane) + ((group < BLOCKS) ? 1 : 0);
  endfunction

  // columns, highest column and lane columns of every group value (0 to 15)
  function automatic logic [15:0][15:0] group_table();
    logic [15:0][15:0] masks;
    for (int group = 0; group < 16; group++) begin
      masks[group] = group_columns(group);
    end
    return masks;
  endfunction

  function automatic logic [15:0][4:0] group_top_table();
    logic [15:0][4:0] tops;
    logic [15:0]      mask;
    for (int group = 0; group < 16; group++) begin
      tops[group] = '0;
      mask        = group_columns(group);
      for (int column = 0; column < 16; column++) begin
        if (mask[column]) begin
          tops[group] = 5'(column);
        end
      end
    end
    return tops;
  endfunction

  function automatic logic [15:0][LANES-1:0][5:0] group_column_table();
    logic [15:0][LANES-1:0][5:0] columns;
    for (int group = 0; group < 16; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        columns[group][lane] = 6'(lane_group_column(group, lane));
      end
    end
    return columns;
  endfunction

  localparam logic [15:0][15:0]            GROUP_COLUMNS = group_table();
  localparam logic [15:0][4:0]             GROUP_TOP     = group_top_table();
  localparam logic [15:0][LANES-1:0][5:0]  GROUP_COLUMN  = group_column_table();

  function automatic logic [15:0] group_mask(input int group, input int first);
    logic [15:0] mask;
    for (int column = 0; column < 16; column++) begin
      mask[column] = GROUP_COLUMNS[group[3:0]][column] && (column >= first);
    end
    return mask;
  endfunction

  function automatic int group_column(input int group, input int lane);
    return int'(GROUP_COLUMN[group[3:0]][lane]);
  endfunction

  // first column group from group on that holds a column at or above first
  function automatic int next_group(input int group, input int first);
    int found;
    found = GROUPS;
    for (int index = GROUPS - 1; index >= 0; index--) begin
      if (index >= group && GROUP_COLUMNS[index] != '0 && int'(GROUP_TOP[index]) >= first) begin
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

  function automatic logic [4:0] pivot_region_word(input int axis, input int parity, input int column);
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

  // pivot words of every axis, parity and entry (0 to 31)
  function automatic logic [1:0][1:0][31:0][4:0] pivot_table();
    logic [1:0][1:0][31:0][4:0] words;
    for (int axis = 0; axis < 2; axis++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int column = 0; column < 32; column++) begin
          words[axis][parity][column] = pivot_region_word(axis, parity, column);
        end
      end
    end
    return words;
  endfunction

  localparam logic [1:0][1:0][31:0][4:0] PIVOT_WORD = pivot_table();

  function automatic logic [4:0] pivot_word(input int axis, input int parity, input int column);
    return PIVOT_WORD[axis[0]][parity[0]][column[4:0]];
  endfunction

  // One round of entries: at most L, one a bank and one a lane, taken in the
  // order of their banks' remaining counts, largest first, list order on a tie.
  // Entry e is (row e/8, column e%8) of the axis; its bank is column / 2. The
  // lane follows from the bank, so only the first entry left in a bank competes.
  function automatic logic [31:0] bank_round(input logic [31:0] remaining, input int axis);
    logic [31:0]      batch;
    logic [3:0]       considered;
    logic [LANES-1:0] lanes;
    int               counts[4];
    int               firsts[4];
    int               taken;
    int               best;
    batch      = '0;
    considered = '0;
    lanes      = '0;
    taken      = 0;
    for (int bank = 0; bank < 4; bank++) begin
      counts[bank] = 0;
      firsts[bank] = 32;
    end
    for (int entry = 0; entry < 32; entry++) begin
      if (remaining[entry]) begin
        counts[(entry % 8) / 2] = counts[(entry % 8) / 2] + 1;
        if (firsts[(entry % 8) / 2] == 32) begin
          firsts[(entry % 8) / 2] = entry;
        end
      end
    end
    for (int pick = 0; pick < 4; pick++) begin
      best = 4;
      for (int bank = 0; bank < 4; bank++) begin
        if (!considered[bank] && counts[bank] > 0
            && (best == 4 || counts[bank] > counts[best]
                || (counts[bank] == counts[best] && firsts[bank] < firsts[best]))) begin
          best = bank;
        end
      end
      if (best < 4) begin
        considered[best] = 1'b1;
        if (taken < LANES && !lanes[pivot_lane(axis, 2 * best)]) begin
          batch[firsts[best]]               = 1'b1;
          lanes[pivot_lane(axis, 2 * best)] = 1'b1;
          taken++;
        end
      end
    end
    return batch;
  endfunction

  // Entries at the start of a least-squares pass: kind 0 zeroes [G | C]
  // outside N x N, kind 1 is the pivot-row copy and every Gauss-Jordan row.
  localparam int LS_SOURCES = 5;

  function automatic logic [31:0] ls_start(input int kind, input int sources);
    logic [31:0] entries;
    for (int entry = 0; entry < 32; entry++) begin
      if (kind == 0) begin
        entries[entry] = (entry / 8 >= sources) || (entry % 4 >= sources);
      end else begin
        entries[entry] = (entry < 8) && (entry % 4 < sources);
      end
    end
    return entries;
  endfunction

  function automatic logic [31:0][31:0] ls_sequence(input int kind, input int axis, input int sources);
    logic [31:0][31:0] sequence_out;
    logic [31:0]       rest;
    sequence_out = '0;
    rest         = ls_start(kind, sources);
    for (int round = 0; round < 32; round++) begin
      if (rest != '0) begin
        sequence_out[round] = bank_round(rest, axis);
        rest                = rest & ~sequence_out[round];
      end
    end
    return sequence_out;
  endfunction

  // the round's entry of each lane: valid bit and entry
  function automatic logic [31:0][LANES-1:0][5:0] ls_places(input int kind, input int axis, input int sources);
    logic [31:0][31:0]           sequence_in;
    logic [31:0][LANES-1:0][5:0] places;
    sequence_in = ls_sequence(kind, axis, sources);
    places      = '0;
    for (int round = 0; round < 32; round++) begin
      for (int entry = 0; entry < 32; entry++) begin
        if (sequence_in[round][entry]) begin
          places[round][pivot_lane(axis, entry % 8)] = {1'b1, 5'(entry)};
        end
      end
    end
    return places;
  endfunction

  function automatic logic [5:0] ls_round_count(input int kind, input int axis, input int sources);
    logic [31:0] rest;
    logic [5:0]  rounds_out;
    rest       = ls_start(kind, sources);
    rounds_out = '0;
    for (int round = 0; round < 32; round++) begin
      if (rest != '0) begin
        rest       = rest & ~bank_round(rest, axis);
        rounds_out = 6'(round + 1);
      end
    end
    return rounds_out;
  endfunction

  // Gram row pass: the 12 partner items of axis a, part 0 (G) pairs (e, e),
  // part 1 (C) pairs (e, e + s). Sums run in rounds by the bank of the
  // partner entry, lane = place in the round and VR word = round; the row
  // entries are loaded into those words in rounds by their own bank, one a lane.
  typedef struct packed {
    logic [11:0][3:0] round;
    logic [11:0][2:0] place;
    logic [3:0]       rounds;
  } item_rounds_t;

  function automatic int gram_element(input int axis, input int item);
    return (axis == 0) ? item + item / 3 : item;
  endfunction

  function automatic int gram_partner(input int axis, input int part, input int item);
    return gram_element(axis, item) + ((part == 0) ? 0 : ((axis == 0) ? 1 : 4));
  endfunction

  function automatic item_rounds_t item_rounds(input logic [11:0][2:0] bank, input logic [11:0][2:0] lane,
                                               input logic use_lane);
    item_rounds_t result;
    logic [11:0]  remaining;
    logic [7:0]   banks;
    logic [7:0]   lanes;
    int           counts[8];
    int           taken;
    result    = '0;
    remaining = 12'hFFF;
    for (int round = 0; round < 12; round++) begin
      if (remaining != '0) begin
        for (int index = 0; index < 8; index++) begin
          counts[index] = 0;
        end
        for (int item = 0; item < 12; item++) begin
          if (remaining[item]) begin
            counts[bank[item]] = counts[bank[item]] + 1;
          end
        end
        banks = '0;
        lanes = '0;
        taken = 0;
        for (int count = 12; count >= 1; count--) begin
          for (int item = 0; item < 12; item++) begin
            if (remaining[item] && counts[bank[item]] == count && taken < LANES && !banks[bank[item]]
                && !(use_lane && lanes[lane[item]])) begin
              result.round[item] = 4'(round);
              result.place[item] = 3'(taken);
              banks[bank[item]]  = 1'b1;
              lanes[lane[item]]  = 1'b1;
              remaining[item]    = 1'b0;
              taken++;
            end
          end
        end
        result.rounds = 4'(round + 1);
      end
    end
    return result;
  endfunction

  function automatic item_rounds_t gram_sums(input int axis, input int part);
    logic [11:0][2:0] bank;
    for (int item = 0; item < 12; item++) begin
      bank[item] = 3'(gram_partner(axis, part, item) / 2);
    end
    return item_rounds(bank, '0, 1'b0);
  endfunction

  function automatic item_rounds_t gram_loads(input int axis, input int part);
    item_rounds_t     sums;
    logic [11:0][2:0] bank;
    sums = gram_sums(axis, part);
    for (int item = 0; item < 12; item++) begin
      bank[item] = 3'(gram_element(axis, item) / 2);
    end
    return item_rounds(bank, sums.place, 1'b1);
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
  logic [QUEUE-1:0]            queue_vrot_q;
  logic [1:0]                  queue_head_q;
  logic [1:0]                  queue_tail_q;
  logic [2:0]                  queue_count_q;
  logic [2:0]                  unstarted_q;

  logic [10:0][7:0] vsub_operand;
  logic [10:0][7:0] entry_operand;
  logic             accept;
  logic             push;
  logic             pop;
  logic             first_issue;
  logic             empty_end;

  always_comb begin
    vsub_operand[0] = 8'd0;
    for (int index = 1; index < 8; index++) begin
      vsub_operand[index] = vsub_index[index];
    end
    for (int index = 0; index < 3; index++) begin
      vsub_operand[8 + index] = {2'b00, vsub_argument[index]};
    end
    entry_operand = vsub_operand;
    if (vrot_valid) begin
      entry_operand       = '0;
      entry_operand[6:1]  = 48'(vrot_givens);
      entry_operand[8]    = {4'd0, vrot_position};
      entry_operand[9]    = {3'd0, vrot_exponent};
    end
  end

  assign queue_full = (unstarted_q == 3'(QUEUE));
  assign accept     = (vsub_valid || vrot_valid) && !queue_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
      unstarted_q   <= 3'd0;
    end else begin
      if (push) begin
        queue_start_q[queue_tail_q]   <= vsub_start;
        queue_operand_q[queue_tail_q] <= entry_operand;
        queue_vrot_q[queue_tail_q]    <= vrot_valid;
        queue_tail_q                  <= queue_tail_q + 2'd1;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(push) - 3'(pop);
      unstarted_q   <= unstarted_q + 3'(accept) - 3'(first_issue) - 3'(empty_end);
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
  logic [7:0]       fetch_start_q;

  logic             table_read;
  logic [7:0]       table_address;
  logic [63:0]      table_word;
  logic             table_valid_q;
  logic             table_first_q;
  logic             table_vrot_q;
  logic [7:0]       table_address_q;

  logic             table_end;
  logic             fetch_more;
  logic             fetch_new;
  logic [7:0]       new_start;
  logic [10:0][7:0] new_operand;
  logic [1:0]       buffer_count_q;
  logic [1:0]       buffer_after;
  logic             consume;

  riftia_r2_sub_rom #(
    .LANES (LANES)
  ) u_table (
    .clk     (clk),
    .enable  (table_read),
    .address (table_address),
    .word    (table_word)
  );

  assign table_end  = table_valid_q && (table_word[57] || table_vrot_q);
  assign fetch_more = fetch_active_q && !table_end;

  always_comb begin
    buffer_after   = buffer_count_q + 2'(table_valid_q) - 2'(consume);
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
      table_vrot_q   <= 1'b0;
    end else begin
      table_valid_q <= table_read;
      if (table_read) begin
        fetch_active_q  <= 1'b1;
        fetch_address_q <= table_address + 8'd1;
        table_address_q <= table_address;
        table_first_q   <= !fetch_more;
        table_vrot_q    <= !fetch_more && (queue_count_q != 3'd0) && queue_vrot_q[queue_head_q];
        if (!fetch_more) begin
          fetch_operand_q <= new_operand;
          fetch_start_q   <= new_start;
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
    logic              stop;
    logic              fault;
    logic [7:0]        address;
    logic [7:0]        start;
    logic [4:0]        a;
    logic [4:0]        b;
    logic [4:0]        c;
    logic [4:0]        scalar;
    logic [3:0]        bank;
    logic [4:0]        word;
    logic              vr;
    logic [45:0]       givens;
  } pass_word_t;

  function automatic logic signed [9:0] operand_value(input logic [3:0] select,
                                                      input logic [4:0] offset,
                                                      input logic [10:0][7:0] operands);
    logic signed [9:0] base;
    if (select > 4'd10) begin
      base = '0;
    end else if (select >= 4'd8) begin
      base = 10'(operands[select]);
    end else begin
      base = 10'($signed(operands[select]));
    end
    return base + 10'($signed(offset));
  endfunction

  function automatic logic known_pass(input logic [5:0] code);
    case (code)
      PASS_SIDE, PASS_DFIN, PASS_ROW_ZERO, PASS_SQUARES, PASS_VECTOR_HEAD, PASS_PRODUCT,
      PASS_VA_RETURN, PASS_SECOND_UPDATE, PASS_VECTOR_ROW,
      PASS_SCALED_PRODUCT, PASS_VECTOR_DOT, PASS_Q_VECTOR, PASS_NEW_DIAGONAL,
      PASS_FIRST_UPDATE, PASS_IDENTITY, PASS_SIGNAL_START, PASS_VECTOR_LOAD, PASS_DOTS,
      PASS_UPDATES, PASS_AUGMENTED_ZERO, PASS_PIVOT_COPY, PASS_ELIMINATE, PASS_GRAM_ROW:
        return 1'b1;
      PASS_PIVOT_ENTRIES, PASS_SIMILARITY, PASS_CORNER, PASS_ITERATION_START, PASS_ROW_PASS,
      PASS_ITERATION_END:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic operand_fault(input logic signed [9:0] value);
    return (value < 10'sd0) || (value > 10'sd31);
  endfunction

  // The operands of the word on the table output are those of its own
  // sub-program, which fetch_operand_q holds from the read of its first word.
  pass_word_t        table_pass;
  logic signed [9:0] table_a;
  logic signed [9:0] table_b;
  logic signed [9:0] table_c;

  always_comb begin
    table_a             = operand_value(table_word[56:53], table_word[52:48], fetch_operand_q);
    table_b             = operand_value(table_word[47:44], table_word[43:39], fetch_operand_q);
    table_c             = operand_value(table_word[38:35], table_word[34:30], fetch_operand_q);
    table_pass.code     = table_word[63:58];
    table_pass.first    = table_first_q;
    table_pass.stop     = table_word[57] || table_vrot_q;
    table_pass.address  = table_address_q;
    table_pass.start    = fetch_start_q;
    table_pass.a        = table_a[4:0];
    table_pass.b        = table_b[4:0];
    table_pass.c        = table_c[4:0];
    table_pass.scalar   = table_word[20:16];
    table_pass.bank     = table_word[15:12];
    table_pass.word     = table_word[11:7];
    table_pass.vr       = table_word[6];
    table_pass.givens   = '0;
    table_pass.fault    = !known_pass(table_word[63:58])
                          || table_word[56:53] > 4'd10 || table_word[47:44] > 4'd10
                          || table_word[38:35] > 4'd10
                          || operand_fault(table_a) || operand_fault(table_b)
                          || operand_fault(table_c);
    if (table_vrot_q) begin
      table_pass.code   = PASS_VROT;
      table_pass.a      = fetch_operand_q[8][4:0];
      table_pass.b      = fetch_operand_q[9][4:0];
      table_pass.c      = '0;
      table_pass.scalar = '0;
      table_pass.givens = 46'(fetch_operand_q[6:1]);
      table_pass.fault  = 1'b0;
    end
  end

  // word buffer
  pass_word_t [1:0] buffer_q;
  pass_word_t       incoming;
  logic             incoming_valid;

  // A pass is taken only from the buffer, so that no group is expanded from
  // the table output in the cycle of its read.
  assign incoming_valid = (buffer_count_q != 2'd0);
  assign incoming       = buffer_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count_q <= 2'd0;
    end else begin
      buffer_count_q <= buffer_after;
      if (consume) begin
        buffer_q[0] <= buffer_q[1];
      end
      if (table_valid_q) begin
        buffer_q[buffer_count_q - 2'(consume)] <= table_pass;
      end
    end
  end

  // ==========================================================================
  // Pass state
  // ==========================================================================
  // A pass is held in the state registers only while it has groups left after
  // the current cycle; an idle lane control runs the first group of the next
  // word straight from the buffer.
  logic             busy_q;
  pass_word_t       pass_q;
  logic [45:0]      givens_word_q;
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
  logic [2:0]       ls_sources_q;

  // columns of v_k that the last second update pass left, for vector_row: the
  // step and each lane's rank from which its columns are left
  logic                  left_valid_q;
  logic [4:0]            left_step_q;
  logic [LANES-1:0][3:0] left_rank_q;
  logic                  left_none;

  logic [4:0]       row;
  logic [3:0]       group;
  logic [3:0]       index;
  logic [1:0]       mode;
  logic [PENDING-1:0][3:0] pending_column;
  logic [PENDING-1:0][3:0] pending_index;
  logic [3:0]       pending_count;
  logic [LANES-1:0][3:0] waiting;
  logic [2:0]       ls_sources;

  pass_word_t       pass;
  logic [4:0]       count0;
  logic [2:0]       count1;
  logic             phase;
  logic             started;
  logic             present;

  always_comb begin
    if (busy_q) begin
      pass    = pass_q;
      // The operand register took this Givens word from the pass in the cycle
      // the pass was held, so the held copy is not kept.
      pass.givens = givens_word_q;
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
      ls_sources     = ls_sources_q;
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
        row   = 5'(int'(incoming.a[4:0]) + 1 + FIRST_ROWS);
        group = 4'(next_group(0, int'(incoming.a[4:0]) + 2 + FIRST_ROWS));
        mode  = (next_group(0, int'(incoming.a[4:0]) + 2 + FIRST_ROWS) == GROUPS) ? MODE_LEFT : MODE_ROWS;
      end else begin
        row   = 5'(incoming.a[4:0] + 5'd1);
        group = 4'(next_group(0, int'(incoming.a[4:0]) + 1));
        mode  = MODE_ROWS;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        waiting[lane] = 4'(skipped(lane, int'(incoming.a[4:0]) + 1));
      end
      // vector_row continues the moves of the last second update pass
      if (incoming.code == PASS_VECTOR_ROW) begin
        mode    = MODE_LEFT;
        waiting = left_rank_q;
      end
      ls_sources = source_count;
      if (incoming.code == PASS_GRAM_ROW) begin
        mode = MODE_ROWS;
      end
      if (incoming.code == PASS_ELIMINATE) begin
        mode = MODE_FLUSH;
        row  = 5'(incoming.b[1:0]);
      end
    end
  end

  // Least-squares rounds come from tables built at elaboration. The entries
  // left follow from the kind, the axis, the source count taken when the
  // entries were set (pass start, or each Gauss-Jordan row) and the round in count0.
  logic [1:0][1:0][LS_SOURCES-1:0][31:0][LANES-1:0][5:0] ls_table;
  logic [1:0][1:0][LS_SOURCES-1:0][5:0]                   ls_rounds;

  for (genvar kind = 0; kind < 2; kind++) begin : ls_kind
    for (genvar table_axis = 0; table_axis < 2; table_axis++) begin : ls_axis
      for (genvar sources = 0; sources < LS_SOURCES; sources++) begin : ls_count
        localparam logic [31:0][LANES-1:0][5:0] SEQUENCE = ls_places(kind, table_axis, sources);
        localparam logic [5:0]                  ROUNDS   = ls_round_count(kind, table_axis, sources);
        assign ls_table[kind][table_axis][sources]  = SEQUENCE;
        assign ls_rounds[kind][table_axis][sources] = ROUNDS;
      end
    end
  end

  logic        ls_copy;
  logic [2:0]  ls_index;
  logic [LANES-1:0][5:0] ls_place;
  logic [LANES-1:0]      ls_following;
  logic [5:0]  ls_round_total;
  logic        ls_none;
  logic        ls_last;

  always_comb begin
    ls_copy        = (pass.code != PASS_AUGMENTED_ZERO);
    ls_index       = (ls_sources > 3'(LS_SOURCES - 1)) ? 3'(LS_SOURCES - 1) : ls_sources;
    ls_place       = ls_table[ls_copy][pass.a[0]][ls_index][count0];
    for (int lane = 0; lane < LANES; lane++) begin
      ls_following[lane] = ls_place[lane][5] && (ls_place[lane][4:0] == 5'(int'(pass.b[1:0]) + 1));
    end
    ls_round_total = ls_rounds[ls_copy][pass.a[0]][ls_index];
    ls_none        = (ls_round_total <= 6'(count0));
    ls_last        = (ls_round_total <= 6'(count0) + 6'd1);
  end

  // ==========================================================================
  // Lane fields
  // ==========================================================================
  typedef struct packed {
    logic       mac_valid;
    logic [2:0] x_select;
    logic [1:0] x_part;
    logic       x_conj;
    logic [2:0] y_select;
    logic       y_conj;
    logic [4:0] vr_read_a;
    logic [4:0] vr_read_b;
    logic [1:0] pair;
    logic [1:0] acc_index;
    logic [1:0] acc_op;
    logic [1:0] acc_exponent_select;
    logic [8:0] acc_exponent;
    logic       preload;
    logic [1:0] preload_select;
    logic       preload_negate;
    logic       hermitian;
    logic       tree;
    logic       acc_close;
    logic       dump;
    logic [1:0] dump_acc;
    logic       drive;
    logic       vr_load;
    logic [4:0] vr_load_index;
  } operand_fields_t;

  typedef struct packed {
    logic       norm_valid;
    logic [1:0] norm_acc;
    logic [1:0] norm_pair;
    logic [1:0] norm_exponent_select;
    logic [7:0] norm_exponent;
    logic       norm_to_vr;
    logic [4:0] norm_vr_index;
    logic       register_conj;
    logic       register_tight;
    logic       norm_diagonal;
  } normalise_fields_t;

  typedef struct packed {
    logic       enable;
    logic [3:0] bank;
    logic [4:0] address;
  } bank_port_t;

  localparam logic [2:0] X_BANK           = 3'd0;
  localparam logic [2:0] X_VECTOR         = 3'd2;
  localparam logic [2:0] X_BROADCAST      = 3'd3;
  localparam logic [2:0] X_ONE            = 3'd4;
  localparam logic [2:0] X_J              = 3'd5;
  localparam logic [2:0] X_ZERO           = 3'd6;
  localparam logic [2:0] Y_BROADCAST      = 3'd0;
  localparam logic [2:0] Y_VECTOR         = 3'd1;
  localparam logic [2:0] Y_ONE            = 3'd2;
  localparam logic [2:0] Y_X              = 3'd3;
  localparam logic [1:0] OPERATION_HOLD   = 2'd0;
  localparam logic [1:0] OPERATION_LOAD   = 2'd1;
  localparam logic [1:0] OPERATION_ADD    = 2'd2;
  localparam logic [1:0] OPERATION_SUB    = 2'd3;
  localparam logic [1:0] EXPONENT_FIELD   = 2'd0;
  localparam logic [1:0] EXPONENT_PRODUCT = 2'd1;
  localparam logic [1:0] EXPONENT_LARGER  = 2'd2;
  localparam logic [1:0] PRELOAD_BANK     = 2'd0;
  localparam logic [1:0] PRELOAD_VECTOR   = 2'd1;
  localparam logic [1:0] OUTPUT_FIELD     = 2'd0;
  localparam logic [1:0] OUTPUT_AUTOMATIC = 2'd1;
  localparam logic [1:0] OUTPUT_KEEP      = 2'd2;

  // ==========================================================================
  // Pairing passes
  // ==========================================================================
  logic                       pairing_pass;
  logic                       pairing_issue;
  logic                       pairing_none;
  logic                       pairing_last;
  logic [15:0]                pairing_read;
  logic [15:0][4:0]           pairing_read_address;
  logic [15:0]                pairing_write;
  logic [15:0][4:0]           pairing_write_address;
  logic [15:0][3:0]           pairing_write_delay;
  logic [LANES-1:0][1:0]      pairing_vr_read;
  logic [LANES-1:0][1:0][4:0] pairing_vr_read_word;
  logic [LANES-1:0]           pairing_vr_write;
  logic [LANES-1:0][4:0]      pairing_vr_write_word;
  logic [LANES-1:0][3:0]      pairing_vr_write_delay;
  logic                       pairing_scalar;
  logic [4:0]                 pairing_scalar_register;
  logic [3:0]                 pairing_scalar_write;
  logic [3:0][4:0]            pairing_scalar_write_register;
  logic [3:0][3:0]            pairing_scalar_write_delay;
  logic [31:0]                pairing_exponent;
  logic                       pairing_va_read;
  logic [3:0]                 pairing_va_read_entry;
  logic                       pairing_va_write;
  logic [3:0]                 pairing_va_write_entry;
  logic [LANES-1:0]           pf_mac_valid;
  logic [LANES-1:0][2:0]      pf_x_select;
  logic [LANES-1:0][1:0]      pf_x_part;
  logic [LANES-1:0]           pf_x_conj;
  logic [LANES-1:0][2:0]      pf_y_select;
  logic [LANES-1:0]           pf_y_conj;
  logic [LANES-1:0][4:0]      pf_vr_read_a;
  logic [LANES-1:0][4:0]      pf_vr_read_b;
  logic [LANES-1:0][1:0]      pf_pair;
  logic [LANES-1:0][1:0]      pf_acc_index;
  logic [LANES-1:0][1:0]      pf_acc_op;
  logic [LANES-1:0][1:0]      pf_acc_exponent_select;
  logic [LANES-1:0][8:0]      pf_acc_exponent;
  logic [LANES-1:0]           pf_preload;
  logic [LANES-1:0][1:0]      pf_preload_select;
  logic [LANES-1:0]           pf_preload_negate;
  logic [LANES-1:0]           pf_hermitian;
  logic [LANES-1:0]           pf_tree;
  logic [LANES-1:0]           pf_acc_close;
  logic [LANES-1:0]           pf_dump;
  logic [LANES-1:0][1:0]      pf_dump_acc;
  logic [LANES-1:0]           pf_drive;
  logic [LANES-1:0]           pf_vr_load;
  logic [LANES-1:0][4:0]      pf_vr_load_index;
  logic [LANES-1:0]           pf_norm_valid;
  logic [LANES-1:0][1:0]      pf_norm_acc;
  logic [LANES-1:0][1:0]      pf_norm_pair;
  logic [LANES-1:0][1:0]      pf_norm_exponent_select;
  logic [LANES-1:0][7:0]      pf_norm_exponent;
  logic [LANES-1:0]           pf_norm_to_vr;
  logic [LANES-1:0][4:0]      pf_norm_vr_index;
  logic [LANES-1:0]           pf_register_conj;
  logic [LANES-1:0]           pf_register_tight;
  logic [LANES-1:0]           pf_norm_diagonal;
  logic [LANES-1:0]           pf_read_enable;
  logic [LANES-1:0][3:0]      pf_read_bank;
  logic [LANES-1:0][4:0]      pf_read_address;
  logic [LANES-1:0]           pf_write_enable;
  logic [LANES-1:0][3:0]      pf_write_bank;
  logic [LANES-1:0][4:0]      pf_write_address;
  logic                       pf_scalar_read;
  logic [4:0]                 pf_scalar_read_index;
  logic [3:0][2:0]            pf_scalar_write_lane;

  assign pairing_pass = (pass.code >= PASS_PIVOT_ENTRIES) && (pass.code <= PASS_ITERATION_END);

  riftia_pairing_control #(
    .LANES (LANES)
  ) u_pairing_control (
    .clk                        (clk),
    .reset                      (reset),
    .fresh                      (!busy_q),
    .issue                      (pairing_issue),
    .code                       (pass.code),
    .a                          (pass.a[4:0]),
    .b                          (pass.b[4:0]),
    .c                          (pass.c[4:0]),
    .source_count               (source_count),
    .exponent_file              (exponent_file),
    .none                       (pairing_none),
    .last                       (pairing_last),
    .want_read                  (pairing_read),
    .want_read_address          (pairing_read_address),
    .want_write                 (pairing_write),
    .want_write_address         (pairing_write_address),
    .want_write_delay           (pairing_write_delay),
    .want_vr_read               (pairing_vr_read),
    .want_vr_read_word          (pairing_vr_read_word),
    .want_vr_write              (pairing_vr_write),
    .want_vr_write_word         (pairing_vr_write_word),
    .want_vr_write_delay        (pairing_vr_write_delay),
    .want_scalar                (pairing_scalar),
    .want_scalar_register       (pairing_scalar_register),
    .want_scalar_write          (pairing_scalar_write),
    .want_scalar_write_register (pairing_scalar_write_register),
    .want_scalar_write_delay    (pairing_scalar_write_delay),
    .want_exponent              (pairing_exponent),
    .want_va_read               (pairing_va_read),
    .want_va_read_entry         (pairing_va_read_entry),
    .want_va_write              (pairing_va_write),
    .want_va_write_entry        (pairing_va_write_entry),
    .f_mac_valid                (pf_mac_valid),
    .f_x_select                 (pf_x_select),
    .f_x_part                   (pf_x_part),
    .f_x_conj                   (pf_x_conj),
    .f_y_select                 (pf_y_select),
    .f_y_conj                   (pf_y_conj),
    .f_vr_read_a                (pf_vr_read_a),
    .f_vr_read_b                (pf_vr_read_b),
    .f_pair                     (pf_pair),
    .f_acc_index                (pf_acc_index),
    .f_acc_op                   (pf_acc_op),
    .f_acc_exponent_select      (pf_acc_exponent_select),
    .f_acc_exponent             (pf_acc_exponent),
    .f_preload                  (pf_preload),
    .f_preload_select           (pf_preload_select),
    .f_preload_negate           (pf_preload_negate),
    .f_hermitian                (pf_hermitian),
    .f_tree                     (pf_tree),
    .f_acc_close                (pf_acc_close),
    .f_dump                     (pf_dump),
    .f_dump_acc                 (pf_dump_acc),
    .f_drive                    (pf_drive),
    .f_vr_load                  (pf_vr_load),
    .f_vr_load_index            (pf_vr_load_index),
    .f_norm_valid               (pf_norm_valid),
    .f_norm_acc                 (pf_norm_acc),
    .f_norm_pair                (pf_norm_pair),
    .f_norm_exponent_select     (pf_norm_exponent_select),
    .f_norm_exponent            (pf_norm_exponent),
    .f_norm_to_vr               (pf_norm_to_vr),
    .f_norm_vr_index            (pf_norm_vr_index),
    .f_register_conj            (pf_register_conj),
    .f_register_tight           (pf_register_tight),
    .f_norm_diagonal            (pf_norm_diagonal),
    .f_read_enable              (pf_read_enable),
    .f_read_bank                (pf_read_bank),
    .f_read_address             (pf_read_address),
    .f_write_enable             (pf_write_enable),
    .f_write_bank               (pf_write_bank),
    .f_write_address            (pf_write_address),
    .f_scalar_read              (pf_scalar_read),
    .f_scalar_read_index        (pf_scalar_read_index),
    .f_scalar_write_lane        (pf_scalar_write_lane)
  );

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
  logic [2:0]                 next_ls_sources;
  int                         pivot;
  int                         following;
  int                         entry_row;

  logic                       want_scalar;
  logic [4:0]                 want_scalar_register;
  logic [3:0]                 want_scalar_write;
  logic [3:0][4:0]            want_scalar_write_register;
  logic [31:0]                want_exponent;
  logic                       want_va_read;
  logic [3:0]                 want_va_read_entry;
  logic                       want_va_write;
  logic [3:0]                 want_va_write_entry;

  // Gram rounds by axis and part, built at elaboration
  item_rounds_t [1:0][1:0] gram_sum_table;
  item_rounds_t [1:0][1:0] gram_load_table;

  for (genvar gram_axis = 0; gram_axis < 2; gram_axis++) begin : gram_axis_table
    for (genvar part = 0; part < 2; part++) begin : gram_part_table
      localparam item_rounds_t SUMS  = gram_sums(gram_axis, part);
      localparam item_rounds_t LOADS = gram_loads(gram_axis, part);
      assign gram_sum_table[gram_axis][part]  = SUMS;
      assign gram_load_table[gram_axis][part] = LOADS;
    end
  end

  item_rounds_t gram_sum;
  item_rounds_t gram_load;
  int           gram_part;
  int           gram_signal;
  int           gram_row_index;

  int step;
  int first;
  int rounds;
  int column;
  int rank;
  int sources;

  always_comb begin
    want_scalar                = 1'b0;
    want_scalar_register       = '0;
    want_scalar_write          = '0;
    want_scalar_write_register = '0;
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
    next_ls_sources            = ls_sources;
    pivot                      = int'(pass.b[1:0]);
    following                  = pivot + 1;
    entry_row                  = 0;

    gram_sum       = '0;
    gram_load      = '0;
    gram_part      = 0;
    gram_signal    = 0;
    gram_row_index = 0;

    step    = int'(pass.a[4:0]);
    sources = int'(source_count);
    first   = step + 1;
    rounds  = 0;
    column  = 0;
    rank    = 0;

    case (pass.code)

      // ----------------------------------------------------------------------
      // single groups
      // ----------------------------------------------------------------------
      PASS_SIDE: begin
        want_scalar                                  = 1'b1;
        want_scalar_register                         = pass.scalar;
      end

      // one bank read, which the fields give
      PASS_DFIN: begin
      end

      PASS_VECTOR_HEAD: begin
        want_scalar                        = 1'b1;
        want_scalar_register               = pass.scalar;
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
            for (int lane = 0; lane < LANES; lane++) begin
              column = group_column(int'(group), lane);
              if (column < 16 && column >= step + 1) begin
                next_pending_column[next_pending_count] = 4'(column);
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
      // rows of A22 below the first update pass's, two groups an entry; idle
      // lanes move v_k to row k, and the columns left wait for vector_row,
      // which moves them as the same pass with no rows left
      // ----------------------------------------------------------------------
      PASS_SECOND_UPDATE, PASS_VECTOR_ROW: begin
        mask = group_mask(int'(group), step + 2 + FIRST_ROWS);
        want_exponent[pass.b[4:0]] = (mode == MODE_ROWS);
        if (mode == MODE_ROWS) begin
          for (int lane = 0; lane < LANES; lane++) begin
            column = group_column(int'(group), lane);
            if (column < 16 && column >= step + 2 + FIRST_ROWS && column > int'(row)) begin
              lane_busy[lane]                     = 1'b1;
              want_exponent[{1'b1, 4'(column)}] = phase;
            end
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (!lane_busy[lane] && int'(waiting[lane]) < lane_ranks(lane)) begin
            next_waiting[lane] = waiting[lane] + 4'd1;
          end
        end
        if (mode == MODE_ROWS) begin
          next_phase = !phase;
          if (phase) begin
            next_row = row + 5'd1;
            if (int'(row) + 1 >= highest(mask)) begin
              next_group_index = 4'(next_group(int'(group) + 1, step + 2 + FIRST_ROWS));
              next_row         = 5'(step + 1 + FIRST_ROWS);
              if (next_group(int'(group) + 1, step + 2 + FIRST_ROWS) == GROUPS) begin
                next_mode = MODE_LEFT;
              end
            end
          end
        end
        if (pass.code == PASS_SECOND_UPDATE) begin
          none = (mode != MODE_ROWS);
          last = (next_mode != MODE_ROWS);
        end else begin
          none = !left_valid_q || left_none;
          last = 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (int'(next_waiting[lane]) < lane_ranks(lane)) begin
              last = 1'b0;
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // [G | C] outside N x N, zero
      // ----------------------------------------------------------------------
      PASS_AUGMENTED_ZERO: begin
        none           = ls_none;
        last           = ls_last;
      end

      // ----------------------------------------------------------------------
      // pivot row 0 into VR
      // ----------------------------------------------------------------------
      PASS_PIVOT_COPY: begin
        none           = ls_none;
        last           = ls_last;
      end

      // ----------------------------------------------------------------------
      // Gauss-Jordan step: pivot row scaled (mode FLUSH), then each other row
      // ----------------------------------------------------------------------
      PASS_ELIMINATE: begin
        none           = (sources == 0);
        entry_row      = int'(row);
        want_scalar    = 1'b1;
        if (mode == MODE_FLUSH) begin
          want_scalar_register = LS_RECIP[pass.a[0]];
        end else begin
          want_scalar_register = 5'(int'(LS_FACTOR[pass.a[0]][pass.b[0]]) + entry_row);
        end
        if (following < sources && ls_following != '0) begin
          want_scalar_write[0]          = 1'b1;
          want_scalar_write_register[0] = (entry_row == following) ? LS_PIVOT[pass.a[0]][!pass.b[0]]
                                          : 5'(int'(LS_FACTOR[pass.a[0]][!pass.b[0]]) + entry_row);
        end

        // next row, skipping the pivot row
        last = 1'b0;
        if (ls_last) begin
          next_mode       = MODE_ROWS;
          next_count0     = 5'd0;
          next_ls_sources = source_count;
          next_row        = (mode == MODE_FLUSH) ? 5'd0 : row + 5'd1;
          if (int'(next_row) == pivot) begin
            next_row = next_row + 5'd1;
          end
          last = (int'(next_row) >= sources);
        end
      end

      // ----------------------------------------------------------------------
      // Givens rotation of rows p, p+1 of W: three slots a block of L banks
      // (capture p, low fields, high fields), the pair normalises riding on
      // the first two slots of the next block, two closing slots
      // ----------------------------------------------------------------------
      PASS_VROT: begin
        last        = (int'(count0) == 3 * BLOCKS + 1);
        next_count0 = count0 + 5'd1;
      end

      // ----------------------------------------------------------------------
      // Gram row: loads, sums by signal, then the returns into [G | C]
      // ----------------------------------------------------------------------
      PASS_GRAM_ROW: begin
        gram_part  = int'(phase);
        gram_sum   = gram_sum_table[pass.a[0]][phase];
        gram_load  = gram_load_table[pass.a[0]][phase];
        gram_row_index = int'(pass.b[1:0]);
        last       = 1'b0;
        case (mode)
          MODE_ROWS: begin
            if (int'(count0) + 1 >= int'(gram_load.rounds)) begin
              next_count0 = 5'd0;
              next_count1 = 3'd0;
              if (sources != 0) begin
                next_mode = MODE_FLUSH;
              end else if (gram_part == 0) begin
                next_phase = 1'b1;
              end else begin
                last = 1'b1;
              end
            end
          end
          MODE_FLUSH: begin
            want_exponent[pass.c[4:0]] = 1'b1;
            want_va_write              = 1'b1;
            want_va_write_entry        = 4'(8 + 4 * gram_part + int'(count1));
            if (int'(count0) + 1 >= int'(gram_sum.rounds)) begin
              next_count0 = 5'd0;
              next_count1 = count1 + 3'd1;
              if (int'(count1) + 1 >= sources) begin
                next_count1 = 3'd0;
                if (gram_part == 0) begin
                  next_phase = 1'b1;
                  next_mode  = MODE_ROWS;
                end else begin
                  next_mode = MODE_FINAL;
                end
              end
            end
          end
          default: begin
            gram_part   = (int'(count0) >= sources) ? 1 : 0;
            gram_signal = int'(count0) - gram_part * sources;
            column      = 4 * gram_part + gram_signal;
            want_va_read       = 1'b1;
            want_va_read_entry = 4'(8 + 4 * gram_part + gram_signal);
            if (column == 0) begin
              want_scalar_write[0]          = 1'b1;
              want_scalar_write_register[0] = (gram_row_index == 0) ? LS_PIVOT[pass.a[0]][0]
                                              : 5'(int'(LS_FACTOR[pass.a[0]][0]) + gram_row_index);
            end
            last = (int'(count0) + 1 >= 2 * sources);
          end
        endcase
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
      end

      // ----------------------------------------------------------------------
      // W = I, one word a lane a cycle
      // ----------------------------------------------------------------------
      PASS_IDENTITY: begin
        last        = (count0 == 5'd15) && (int'(count1) == BLOCKS - 1);
        next_count0 = (count0 == 5'd15) ? 5'd0 : count0 + 5'd1;
        next_count1 = (count0 == 5'd15) ? count1 + 3'd1 : count1;
      end

      // ----------------------------------------------------------------------
      // u_m = D w_m: signal, half, block
      // ----------------------------------------------------------------------
      PASS_SIGNAL_START: begin
        last        = (count1 == 3'd3) && phase && (int'(count0) == BLOCKS - 1);
        next_count0 = (int'(count0) == BLOCKS - 1) ? 5'd0 : count0 + 5'd1;
        next_phase  = (int'(count0) == BLOCKS - 1) ? !phase : phase;
        next_count1 = (int'(count0) == BLOCKS - 1 && phase) ? count1 + 3'd1 : count1;
      end

      // ----------------------------------------------------------------------
      // Passes by rounds of columns
      // ----------------------------------------------------------------------
      default: begin
        case (pass.code)
          PASS_ROW_ZERO:     first = 1;
          PASS_SQUARES:      first = step;
          PASS_FIRST_UPDATE: first = int'(row) + 1;
          default:           first = step + 1;
        endcase
        rounds = round_count(first);

        case (pass.code)
          // row k+1 (count1 0), then the next rows of FIRST_ROWS that have
          // columns; the row register holds the row, from a + 1 at the start
          PASS_FIRST_UPDATE: begin
            none        = (rounds == 0);
            last        = (int'(count0) == rounds - 1) && phase;
            next_phase  = !phase;
            next_count0 = phase ? count0 + 5'd1 : count0;
            if (last && int'(count1) < FIRST_ROWS - 1 && round_count(int'(row) + 2) != 0) begin
              last        = 1'b0;
              next_count0 = 5'd0;
              next_count1 = count1 + 3'd1;
              next_row    = row + 5'd1;
            end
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

        if (pass.code == PASS_FIRST_UPDATE) begin
          want_exponent[pass.b[4:0]] = 1'b1;
        end

        for (int lane = 0; lane < LANES; lane++) begin
          rank   = skipped(lane, first) + int'(count0);
          column = lane_column(lane, rank);
          if (rank < lane_ranks(lane)) begin
            case (pass.code)

              PASS_ROW_ZERO: begin
                if (column == 1) begin
                  want_scalar_write[0]          = 1'b1;
                  want_scalar_write_register[0] = pass.scalar;
                end
              end

              PASS_FIRST_UPDATE: begin
                if (phase) begin
                  want_exponent[16 + column]     = 1'b1;
                  if (column == step + 2) begin
                    want_scalar_write[0]          = 1'b1;
                    want_scalar_write_register[0] = pass.scalar;
                  end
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
            want_scalar_register = pass.scalar;
          end
          PASS_DOTS: begin
            want_va_write              = 1'b1;
            want_va_write_entry        = 4'(int'(pass.c[3:0]) + int'(count1));
            want_exponent[pass.b[4:0]] = 1'b1;
          end
          PASS_UPDATES: begin
            want_scalar                = 1'b1;
            want_scalar_register       = 5'(int'(pass.scalar) + int'(count1));
            want_exponent[pass.b[4:0]] = 1'b1;
          end
          default: begin
          end
        endcase
      end
    endcase

    // pairing passes come from their own expander
    if (pairing_pass) begin
      none                       = pairing_none;
      last                       = pairing_last;
      want_scalar                = pairing_scalar;
      want_scalar_register       = pairing_scalar_register;
      want_scalar_write          = pairing_scalar_write;
      want_scalar_write_register = pairing_scalar_write_register;
      want_exponent              = pairing_exponent;
      want_va_read               = pairing_va_read;
      want_va_read_entry         = pairing_va_read_entry;
      want_va_write              = pairing_va_write;
      want_va_write_entry        = pairing_va_write_entry;
    end

    if (pass.fault) begin
      none = 1'b1;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // Reservations are kept in frames of the current cycle: bit d stands for
  // cycle now + d, and every frame shifts down by one each cycle.
  logic [LANES-1:0][WRITE_FRAME-1:0]   vr_port_q;
  logic [LANES-1:0][WRITE_FRAME-1:0][4:0] vr_word_q;
  logic [15:0][3:0]                    va_wait_q;
  logic [SCALAR_FRAME-1:0]             scalar_port_q;
  logic [31:0][3:0]                    scalar_wait_q;
  logic [31:0][2:0]                    exponent_use_q;
  logic [LANES-1:0][WRITE_FRAME-1:0]   row_port_q;
  logic signed [7:0]                   row_exponent_q;

  logic       hazard;
  logic       issue;

  // Scalar words of a group go out one a cycle from t + 9, word i in
  // t + 9 + i, or in t + 7 by VA return; every pass writes them in that order.
  function automatic logic [3:0] scalar_delay(input int index, input logic va_return);
    return va_return ? 4'(RETURN + 1) : 4'(NORMALISED + 1 + index);
  endfunction

  assign issue       = present && !none && !hazard;
  assign consume     = !busy_q && incoming_valid;
  assign first_issue = issue && !started;

  // A sub-program whose passes all issue no group (augmented_zero at N = 4)
  // leaves the queue when its last word is passed over.
  assign empty_end = present && none && pass.stop && !started;

  // pass state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q    <= 1'b0;
      started_q <= 1'b1;
    end else begin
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
        ls_sources_q     <= next_ls_sources;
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
        ls_sources_q     <= ls_sources;
      end
    end
  end

  // The second update pass keeps the ranks its moves reached when it ends, and
  // the vector_row pass that moves the rest clears them when it ends.
  always_comb begin
    left_none = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(left_rank_q[lane]) < lane_ranks(lane)) begin
        left_none = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      left_valid_q <= 1'b0;
      left_step_q  <= '0;
      left_rank_q  <= '0;
    end else if (present && pass.code == PASS_SECOND_UPDATE && ((issue && last) || none)) begin
      left_valid_q <= 1'b1;
      left_step_q  <= pass.a[4:0];
      left_rank_q  <= none ? waiting : next_waiting;
    end else if (present && pass.code == PASS_VECTOR_ROW && ((issue && last) || none)) begin
      left_valid_q <= 1'b0;
    end
  end

  // reservations
  always_ff @(posedge clk) begin
    if (reset) begin
      vr_port_q      <= '0;
      va_wait_q      <= '0;
      scalar_port_q  <= '0;
      scalar_wait_q  <= '0;
      exponent_use_q <= '0;
    end else begin
      // Two writes to one VR word land in the order of their groups, so a
      // word is ready once no later slot of its lane's write frame holds it.
      for (int lane = 0; lane < LANES; lane++) begin
        vr_port_q[lane] <= vr_port_q[lane] >> 1;
        for (int slot = 0; slot < WRITE_FRAME - 1; slot++) begin
          vr_word_q[lane][slot] <= vr_word_q[lane][slot + 1];
        end
        if (issue && use_vr_write[lane]) begin
          vr_port_q[lane][use_vr_write_delay[lane] - 4'd1] <= 1'b1;
          vr_word_q[lane][use_vr_write_delay[lane] - 4'd1] <= use_vr_write_word[lane];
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
      for (int scalar = 0; scalar < 32; scalar++) begin
        if (scalar_wait_q[scalar] != 4'd0) begin
          scalar_wait_q[scalar] <= scalar_wait_q[scalar] - 4'd1;
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (issue && want_scalar_write[index]) begin
          scalar_port_q[scalar_delay(index, want_va_read) - 4'd2]  <= 1'b1;
          scalar_wait_q[want_scalar_write_register[index]]      <= scalar_delay(index, want_va_read) - 4'd1;
        end
      end

      for (int register = 0; register < 32; register++) begin
        if (issue && want_exponent[register]) begin
          exponent_use_q[register] <= 3'(EXPONENT_USE + 1);
        end else if (exponent_use_q[register] != 3'd0) begin
          exponent_use_q[register] <= exponent_use_q[register] - 3'd1;
        end
      end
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
  // Fields of the group
  // ==========================================================================
  // Each lane takes at most one column of a round or column group, so the
  // fields are formed lane by lane from the same pass state as the group.
  operand_fields_t   [LANES-1:0] field_operand;
  normalise_fields_t [LANES-1:0] field_normalise;
  bank_port_t        [LANES-1:0] field_read;
  bank_port_t        [LANES-1:0] field_write;
  logic [LANES-1:0][3:0]         field_write_delay;
  logic [3:0][2:0]               field_scalar_lane;
  logic [8:0]                    field_tree_exponent;
  logic [2:0]                    field_return_lane;
  logic [4:0]                    field_return_word;
  logic                          field_dfin;
  logic                          field_diagonal;
  logic [LANES-1:0]              field_finished;
  logic [8:0]                    field_exponent;
  logic [LANES-1:0]              field_busy;
  int                            field_step;
  int                            field_role;
  int                            field_first;
  int                            field_rank;
  int                            field_column;
  int                            field_lane;
  int                            field_bank;
  int                            field_row;
  int                            field_axis;
  int                            field_pivot;
  int                            field_entry;
  bank_port_t                    field_return_store;
  normalise_fields_t [LANES-1:0] field_early;
  logic                          field_givens;

  function automatic logic [8:0] wide(input logic [7:0] exponent);
    return {exponent[7], exponent};
  endfunction

  function automatic int bank_lane(input int bank);
    return (bank % 8) % LANES;
  endfunction

  // a word times ONE at its own exponent, normalised at that exponent: an exact copy
  function automatic operand_fields_t copy_operand(input logic [2:0] source, input logic [4:0] word);
    operand_fields_t fields;
    fields                     = '0;
    fields.mac_valid           = 1'b1;
    fields.x_select            = source;
    fields.vr_read_a           = word;
    fields.y_select            = Y_ONE;
    fields.acc_op              = OPERATION_LOAD;
    fields.acc_exponent_select = EXPONENT_PRODUCT;
    return fields;
  endfunction

  function automatic normalise_fields_t normalise_with(input logic [1:0] exponent_select,
                                                       input logic [7:0] exponent);
    normalise_fields_t fields;
    fields                      = '0;
    fields.norm_valid           = 1'b1;
    fields.norm_exponent_select = exponent_select;
    fields.norm_exponent        = exponent;
    return fields;
  endfunction

  function automatic bank_port_t bank_access(input int bank, input logic [4:0] address);
    bank_port_t value;
    value.enable  = 1'b1;
    value.bank    = 4'(bank);
    value.address = address;
    return value;
  endfunction

  always_comb begin
    field_operand       = '0;
    field_normalise     = '0;
    field_read          = '0;
    field_write         = '0;
    field_write_delay   = '0;
    field_scalar_lane   = '0;
    field_tree_exponent = wide(exponent_file[pass.b[4:0]]);
    field_return_lane   = '0;
    field_return_word   = '0;
    field_dfin          = 1'b0;
    field_diagonal      = (pass.code == PASS_NEW_DIAGONAL);
    field_finished      = '0;
    field_busy          = '0;
    field_exponent      = wide(exponent_file[pass.b[4:0]]);
    field_step          = int'(pass.a[4:0]);
    field_role          = field_step % 2;
    field_first         = field_step + 1;
    field_rank          = 0;
    field_column        = 0;
    field_lane          = 0;
    field_bank          = 0;
    field_row           = int'(row);
    field_axis          = int'(pass.a[0]);
    field_pivot         = int'(pass.b[1:0]);
    field_entry         = 0;
    field_return_store  = '0;
    field_early         = '0;
    field_givens        = 1'b0;

    case (pass.code)

      // ----------------------------------------------------------------------
      // single groups
      // ----------------------------------------------------------------------
      PASS_SIDE: begin
        field_lane                          = bank_lane(int'(pass.bank));
        field_operand[field_lane]           = copy_operand(X_BROADCAST, 5'd0);
        field_normalise[field_lane]         = normalise_with(OUTPUT_KEEP, 8'd0);
        field_write[field_lane]             = bank_access(int'(pass.bank), pass.word + pass.a[4:0]);
        field_write_delay[field_lane]       = 4'(NORMALISED);
        if (pass.vr) begin
          field_column                                  = int'(pass.b[3:0]);
          field_operand[owner(field_column)].vr_load       = 1'b1;
          field_operand[owner(field_column)].vr_load_index = role_word(field_column, field_column % 2);
        end
      end

      PASS_DFIN: begin
        field_read[0] = bank_access(0, 5'd0);
        field_dfin    = 1'b1;
      end

      PASS_VECTOR_HEAD: begin
        field_column                                   = field_step + 1;
        field_operand[owner(field_column)].vr_load       = 1'b1;
        field_operand[owner(field_column)].vr_load_index = role_word(field_column, field_role);
      end

      PASS_VA_RETURN: begin
        field_column      = field_step + 1 + int'(count0);
        field_return_lane = 3'(owner(field_column));
        field_return_word = role_word(field_column, Q_ROLE);
      end

      // ----------------------------------------------------------------------
      // p' = A22 v: column parts in ACC(g mod 2), row parts by the tree
      // ----------------------------------------------------------------------
      PASS_PRODUCT: begin
        if (mode == MODE_ROWS && !phase) begin
          field_operand[owner(field_row)].drive     = 1'b1;
          field_operand[owner(field_row)].vr_read_b = role_word(field_row, field_role);
          for (int lane = 0; lane < LANES; lane++) begin
            field_column = group_column(int'(group), lane);
            if (field_column < 16 && field_column >= field_step + 1 && field_column >= field_row) begin
              field_lane                                     = lane;
              field_read[field_lane]                         = bank_access(field_column / 2,
                                                                           matrix_address(field_row, field_column));
              field_operand[field_lane].mac_valid            = 1'b1;
              field_operand[field_lane].x_select             = X_BANK;
              field_operand[field_lane].x_conj               = 1'b1;
              field_operand[field_lane].y_select             = Y_BROADCAST;
              field_operand[field_lane].acc_index            = {1'b0, index[0]};
              field_operand[field_lane].acc_op               = (field_row == field_step + 1) ? OPERATION_LOAD
                                                               : OPERATION_ADD;
              field_operand[field_lane].acc_exponent_select  = EXPONENT_FIELD;
              field_operand[field_lane].acc_exponent         = field_exponent;
            end
          end
        end
        if (mode == MODE_ROWS && phase) begin
          for (int lane = 0; lane < LANES; lane++) begin
            field_column = group_column(int'(group), lane);
            if (field_column < 16 && field_column >= field_step + 1 && field_column > field_row) begin
              field_lane                                     = lane;
              field_read[field_lane]                         = bank_access(field_column / 2,
                                                                           matrix_address(field_row, field_column));
              field_operand[field_lane].mac_valid            = 1'b1;
              field_operand[field_lane].x_select             = X_BANK;
              field_operand[field_lane].y_select             = Y_VECTOR;
              field_operand[field_lane].vr_read_b            = role_word(field_column, field_role);
              field_operand[field_lane].tree                 = 1'b1;
              field_operand[field_lane].acc_exponent_select  = EXPONENT_FIELD;
              field_operand[field_lane].acc_exponent         = field_exponent;
            end
          end
        end
        if (!(mode == MODE_ROWS && phase) && pending_count != 4'd0) begin
          field_lane                           = owner(int'(pending_column[0]));
          field_operand[field_lane].dump       = 1'b1;
          field_operand[field_lane].dump_acc   = {1'b0, pending_index[0][0]};
        end
      end

      // ----------------------------------------------------------------------
      // rows below the first update pass's: two groups an entry, v_k into row
      // k on idle lanes; vector_row moves the rest, of the step it keeps
      // ----------------------------------------------------------------------
      PASS_SECOND_UPDATE, PASS_VECTOR_ROW: begin
        if (pass.code == PASS_VECTOR_ROW) begin
          field_step = int'(left_step_q);
          field_role = field_step % 2;
        end
        if (mode == MODE_ROWS) begin
          for (int lane = 0; lane < LANES; lane++) begin
            field_column = group_column(int'(group), lane);
            if (field_column < 16 && field_column >= field_step + 2 + FIRST_ROWS && field_column > field_row) begin
              field_lane             = lane;
              field_busy[field_lane] = 1'b1;
              field_operand[field_lane].mac_valid           = 1'b1;
              field_operand[field_lane].x_select            = X_VECTOR;
              field_operand[field_lane].x_conj              = 1'b1;
              field_operand[field_lane].vr_read_a           = role_word(field_column, phase ? field_role : Q_ROLE);
              field_operand[field_lane].y_select            = Y_BROADCAST;
              field_operand[field_lane].acc_op              = OPERATION_SUB;
              field_operand[field_lane].acc_exponent_select = EXPONENT_FIELD;
              field_operand[field_lane].acc_exponent        = field_exponent;
              if (!phase) begin
                field_read[field_lane]                     = bank_access(field_column / 2,
                                                                         matrix_address(field_row, field_column));
                field_operand[field_lane].preload          = 1'b1;
                field_operand[field_lane].preload_select   = PRELOAD_BANK;
              end else begin
                field_normalise[field_lane]   = normalise_with(OUTPUT_FIELD, exponent_file[{1'b1, 4'(field_column)}]);
                field_write[field_lane]       = bank_access(field_column / 2, matrix_address(field_row, field_column));
                field_write_delay[field_lane] = 4'(NORMALISED);
              end
            end
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          field_rank = int'(waiting[lane]);
          if (!field_busy[lane] && field_rank < lane_ranks(lane)) begin
            field_column             = lane_column(lane, field_rank);
            field_operand[lane]      = copy_operand(X_VECTOR, role_word(field_column, field_role));
            field_normalise[lane]    = normalise_with(OUTPUT_KEEP, 8'd0);
            field_write[lane]        = bank_access(field_column / 2, matrix_address(field_step, field_column));
            field_write_delay[lane]  = 4'(NORMALISED);
          end
        end
        // row operand from its own lane, also where that lane copies v_k
        if (mode == MODE_ROWS) begin
          field_operand[owner(field_row)].drive     = 1'b1;
          field_operand[owner(field_row)].vr_read_b = role_word(field_row, phase ? Q_ROLE : field_role);
        end
      end

      // ----------------------------------------------------------------------
      // W = I, one word a lane a cycle
      // ----------------------------------------------------------------------
      PASS_IDENTITY: begin
        for (int lane = 0; lane < LANES; lane++) begin
          field_bank = int'(count1) * LANES + lane;
          if (field_bank < 8) begin
            if (int'(count0) == 2 * field_bank) begin
              field_operand[lane] = copy_operand(X_ONE, 5'd0);
            end else if (int'(count0) == 2 * field_bank + 1) begin
              field_operand[lane] = copy_operand(X_J, 5'd0);
            end else begin
              field_operand[lane] = copy_operand(X_ZERO, 5'd0);
            end
            field_normalise[lane]   = normalise_with(OUTPUT_KEEP, 8'd0);
            field_write[lane]       = bank_access(8 + field_bank, count0);
            field_write_delay[lane] = 4'(NORMALISED);
          end
        end
      end

      // ----------------------------------------------------------------------
      // u_m = D w_m, the W entry taken as a real word
      // ----------------------------------------------------------------------
      PASS_SIGNAL_START: begin
        for (int lane = 0; lane < LANES; lane++) begin
          field_bank = int'(count0) * LANES + lane;
          if (field_bank < 8) begin
            field_column            = 2 * field_bank + int'(phase);
            field_write[lane]       = bank_access(8 + field_bank, 5'(16 + 2 * int'(count1) + field_column % 2));
            field_write_delay[lane] = 4'(NORMALISED);
            if (int'(count1) < int'(source_count)) begin
              field_read[lane]                     = bank_access(8 + field_bank, signal_index[count1[1:0]]);
              field_operand[lane].mac_valid           = 1'b1;
              field_operand[lane].x_select            = X_BANK;
              field_operand[lane].x_part              = phase ? 2'd2 : 2'd1;
              field_operand[lane].y_select            = Y_VECTOR;
              field_operand[lane].vr_read_b           = role_word(field_column, field_column % 2);
              field_operand[lane].acc_op              = OPERATION_LOAD;
              field_operand[lane].acc_exponent_select = EXPONENT_PRODUCT;
              field_normalise[lane]                   = normalise_with(OUTPUT_AUTOMATIC, 8'd0);
            end else begin
              field_operand[lane]   = copy_operand(X_ZERO, 5'd0);
              field_normalise[lane] = normalise_with(OUTPUT_KEEP, 8'd0);
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Givens rotation: pair capture and products, normalise in c
      // ----------------------------------------------------------------------
      PASS_VROT: begin
        field_givens = (int'(count0) < 3 * BLOCKS) && (int'(count0) % 3 != 0);
        for (int lane = 0; lane < LANES; lane++) begin
          field_bank = (int'(count0) / 3) * LANES + lane;
          if (int'(count0) < 3 * BLOCKS && field_bank < 8) begin
            field_operand[lane].mac_valid           = 1'b1;
            field_operand[lane].x_select            = X_BANK;
            field_operand[lane].pair                = 2'(int'(count0) % 3 + 1);
            if (int'(count0) % 3 != 0) begin
              field_operand[lane].y_select            = Y_BROADCAST;
              field_operand[lane].y_conj              = 1'b1;
              field_operand[lane].acc_index           = 2'(int'(count0) % 3 - 1);
              field_operand[lane].acc_op              = OPERATION_LOAD;
              field_operand[lane].acc_exponent_select = EXPONENT_FIELD;
              field_operand[lane].acc_exponent        = field_exponent;
            end
            if (int'(count0) % 3 != 2) begin
              field_read[lane] = bank_access(8 + field_bank, 5'(int'(pass.a[3:0]) + int'(count0) % 3));
            end
          end
          field_bank = (int'(count0) / 3 - 1) * LANES + lane;
          if (int'(count0) >= 3 && int'(count0) % 3 != 2 && field_bank < 8) begin
            field_early[lane]           = normalise_with(OUTPUT_KEEP, 8'd0);
            field_early[lane].norm_pair = 2'(int'(count0) % 3 + 2);
            field_write[lane]           = bank_access(8 + field_bank, 5'(int'(pass.a[3:0]) + int'(count0) % 3));
            field_write_delay[lane]     = 4'(LANE_WRITE);
          end
        end
      end

      // ----------------------------------------------------------------------
      // Gram row: entry loads, sums into the tree, returns into [G | C]
      // ----------------------------------------------------------------------
      PASS_GRAM_ROW: begin
        field_tree_exponent = wide(exponent_file[pass.c[4:0]]);
        case (mode)
          MODE_ROWS: begin
            for (int item = 0; item < 12; item++) begin
              if (int'(gram_load.round[item]) == int'(count0)) begin
                field_lane                                = int'(gram_sum.place[item]);
                field_column                              = gram_element(field_axis, item);
                field_read[field_lane]                    = bank_access(8 + field_column / 2,
                                                                        5'(16 + 2 * int'(pass.b[1:0]) + field_column % 2));
                field_operand[field_lane]                 = copy_operand(X_BANK, 5'd0);
                field_normalise[field_lane]               = normalise_with(OUTPUT_KEEP, 8'd0);
                field_normalise[field_lane].norm_to_vr    = 1'b1;
                field_normalise[field_lane].norm_vr_index = 5'(gram_sum.round[item]);
              end
            end
          end
          MODE_FLUSH: begin
            for (int item = 0; item < 12; item++) begin
              if (int'(gram_sum.round[item]) == int'(count0)) begin
                field_lane                                      = int'(gram_sum.place[item]);
                field_column                                    = gram_partner(field_axis, int'(phase), item);
                field_read[field_lane]                          = bank_access(8 + field_column / 2,
                                                                              5'(16 + 2 * int'(count1) + field_column % 2));
                field_operand[field_lane].mac_valid             = 1'b1;
                field_operand[field_lane].x_select              = X_BANK;
                field_operand[field_lane].y_select              = Y_VECTOR;
                field_operand[field_lane].vr_read_b             = 5'(count0);
                field_operand[field_lane].y_conj                = 1'b1;
                field_operand[field_lane].tree                  = 1'b1;
                field_operand[field_lane].acc_exponent_select   = EXPONENT_FIELD;
                field_operand[field_lane].acc_exponent          = field_tree_exponent;
              end
            end
          end
          default: begin
            field_return_store = '{1'b1, 4'(augmented_bank(field_axis, 4 * gram_part + gram_signal)),
                                   augmented_word(int'(pass.b[1:0]), 4 * gram_part + gram_signal)};
          end
        endcase
      end

      // ----------------------------------------------------------------------
      // least squares: zero entries, pivot row copy, Gauss-Jordan step
      // ----------------------------------------------------------------------
      PASS_AUGMENTED_ZERO: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (ls_place[lane][5]) begin
            field_entry             = int'(ls_place[lane][4:0]);
            field_operand[lane]     = copy_operand(X_ZERO, 5'd0);
            field_normalise[lane]   = normalise_with(OUTPUT_KEEP, 8'd0);
            field_write[lane]       = bank_access(augmented_bank(field_axis, field_entry % 8),
                                                  augmented_word(field_entry / 8, field_entry % 8));
            field_write_delay[lane] = 4'(NORMALISED);
          end
        end
      end

      PASS_PIVOT_COPY: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (ls_place[lane][5]) begin
            field_entry                         = int'(ls_place[lane][4:0]);
            field_read[lane]                    = bank_access(augmented_bank(field_axis, field_entry),
                                                              augmented_word(0, field_entry));
            field_operand[lane]                 = copy_operand(X_BANK, 5'd0);
            field_normalise[lane]               = normalise_with(OUTPUT_KEEP, 8'd0);
            field_normalise[lane].norm_to_vr    = 1'b1;
            field_normalise[lane].norm_vr_index = pivot_word(field_axis, 0, field_entry);
          end
        end
      end

      PASS_ELIMINATE: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (ls_place[lane][5]) begin
            field_entry                   = int'(ls_place[lane][4:0]);
            field_lane                    = lane;
            field_normalise[field_lane]   = normalise_with(OUTPUT_AUTOMATIC, 8'd0);
            field_write[field_lane]       = bank_access(augmented_bank(field_axis, field_entry),
                                                        augmented_word(field_row, field_entry));
            field_write_delay[field_lane] = 4'(NORMALISED);
            if (mode == MODE_FLUSH) begin
              field_operand[field_lane].mac_valid           = 1'b1;
              field_operand[field_lane].x_select            = X_VECTOR;
              field_operand[field_lane].vr_read_a           = pivot_word(field_axis, field_pivot % 2, field_entry);
              field_operand[field_lane].y_select            = Y_BROADCAST;
              field_operand[field_lane].acc_op              = OPERATION_LOAD;
              field_operand[field_lane].acc_exponent_select = EXPONENT_PRODUCT;
              field_normalise[field_lane].norm_to_vr        = 1'b1;
              field_normalise[field_lane].norm_vr_index     = pivot_word(field_axis, field_pivot % 2, field_entry);
            end else begin
              field_read[field_lane]                        = bank_access(augmented_bank(field_axis, field_entry),
                                                                          augmented_word(field_row, field_entry));
              field_operand[field_lane].mac_valid           = 1'b1;
              field_operand[field_lane].x_select            = X_BROADCAST;
              field_operand[field_lane].y_select            = Y_VECTOR;
              field_operand[field_lane].vr_read_b           = pivot_word(field_axis, field_pivot % 2, field_entry);
              field_operand[field_lane].preload             = 1'b1;
              field_operand[field_lane].preload_select      = PRELOAD_BANK;
              field_operand[field_lane].acc_op              = OPERATION_SUB;
              field_operand[field_lane].acc_exponent_select = EXPONENT_LARGER;
              if (field_row == field_pivot + 1) begin
                field_normalise[field_lane].norm_to_vr    = 1'b1;
                field_normalise[field_lane].norm_vr_index = pivot_word(field_axis, 1 - field_pivot % 2, field_entry);
              end
            end
            if (field_pivot + 1 < int'(source_count) && field_entry == field_pivot + 1) begin
              field_scalar_lane[0] = 3'(field_lane);
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // passes by rounds of columns
      // ----------------------------------------------------------------------
      default: begin
        case (pass.code)
          PASS_ROW_ZERO:     field_first = 1;
          PASS_SQUARES:      field_first = field_step;
          PASS_FIRST_UPDATE: field_first = int'(row) + 1;
          default:           field_first = field_step + 1;
        endcase
        if (pass.code == PASS_SQUARES) begin
          field_tree_exponent = {row_exponent_q, 1'b0};
        end

        // row operand of the first update, broadcast from its own lane: row
        // k+1, then the rows below it
        if (pass.code == PASS_FIRST_UPDATE) begin
          field_row                                 = int'(row);
          field_operand[owner(field_row)].drive     = 1'b1;
          field_operand[owner(field_row)].vr_read_b = role_word(field_row, phase ? Q_ROLE : field_role);
        end

        for (int lane = 0; lane < LANES; lane++) begin
          field_rank   = skipped(lane, field_first) + int'(count0);
          field_column = lane_column(lane, field_rank);
          if (field_rank < lane_ranks(lane)) begin
            case (pass.code)

              PASS_ROW_ZERO: begin
                field_read[lane]                     = bank_access(field_column / 2, matrix_address(0, field_column));
                field_operand[lane]                  = copy_operand(X_BANK, 5'd0);
                field_normalise[lane]                = normalise_with(OUTPUT_KEEP, 8'd0);
                field_normalise[lane].norm_to_vr     = 1'b1;
                field_normalise[lane].norm_vr_index  = role_word(field_column, 0);
                field_normalise[lane].register_conj  = 1'b1;
                field_normalise[lane].register_tight = 1'b1;
                if (field_column == 1) begin
                  field_scalar_lane[0] = 3'(lane);
                end
              end

              PASS_SQUARES: begin
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_VECTOR;
                field_operand[lane].vr_read_a           = role_word(field_column, int'(pass.b[0]));
                field_operand[lane].y_select            = Y_X;
                field_operand[lane].y_conj              = 1'b1;
                field_operand[lane].tree                = 1'b1;
                field_operand[lane].acc_exponent_select = EXPONENT_FIELD;
                field_operand[lane].acc_exponent        = {row_exponent_q, 1'b0};
              end

              PASS_SCALED_PRODUCT: begin
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_VECTOR;
                field_operand[lane].vr_read_a           = role_word(field_column, Q_ROLE);
                field_operand[lane].y_select            = Y_BROADCAST;
                field_operand[lane].acc_op              = OPERATION_LOAD;
                field_operand[lane].acc_exponent_select = EXPONENT_PRODUCT;
                field_normalise[lane]                   = normalise_with(OUTPUT_AUTOMATIC, 8'd0);
                field_normalise[lane].norm_to_vr        = 1'b1;
                field_normalise[lane].norm_vr_index     = role_word(field_column, Q_ROLE);
              end

              PASS_VECTOR_DOT: begin
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_VECTOR;
                field_operand[lane].vr_read_a           = role_word(field_column, field_role);
                field_operand[lane].x_conj              = 1'b1;
                field_operand[lane].y_select            = Y_VECTOR;
                field_operand[lane].vr_read_b           = role_word(field_column, Q_ROLE);
                field_operand[lane].tree                = 1'b1;
                field_operand[lane].acc_exponent_select = EXPONENT_FIELD;
                field_operand[lane].acc_exponent        = field_exponent;
              end

              PASS_Q_VECTOR: begin
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_BROADCAST;
                field_operand[lane].y_select            = Y_VECTOR;
                field_operand[lane].vr_read_b           = role_word(field_column, field_role);
                field_operand[lane].vr_read_a           = role_word(field_column, Q_ROLE);
                field_operand[lane].preload             = 1'b1;
                field_operand[lane].preload_select      = PRELOAD_VECTOR;
                field_operand[lane].acc_op              = OPERATION_SUB;
                field_operand[lane].acc_exponent_select = EXPONENT_LARGER;
                field_normalise[lane]                   = normalise_with(OUTPUT_AUTOMATIC, 8'd0);
                field_normalise[lane].norm_to_vr        = 1'b1;
                field_normalise[lane].norm_vr_index     = role_word(field_column, Q_ROLE);
              end

              PASS_NEW_DIAGONAL: begin
                field_read[lane]                        = bank_access(field_column / 2, matrix_address(field_column, field_column));
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_VECTOR;
                field_operand[lane].vr_read_a           = role_word(field_column, field_role);
                field_operand[lane].y_select            = Y_VECTOR;
                field_operand[lane].vr_read_b           = role_word(field_column, Q_ROLE);
                field_operand[lane].y_conj              = 1'b1;
                field_operand[lane].hermitian           = 1'b1;
                field_operand[lane].preload             = 1'b1;
                field_operand[lane].preload_select      = PRELOAD_BANK;
                field_operand[lane].acc_op              = OPERATION_SUB;
                field_operand[lane].acc_exponent_select = EXPONENT_FIELD;
                field_operand[lane].acc_exponent        = field_exponent;
                field_normalise[lane]                   = normalise_with(OUTPUT_AUTOMATIC, 8'd0);
                field_normalise[lane].norm_diagonal     = 1'b1;
                field_write[lane]                       = bank_access(field_column / 2, matrix_address(field_column, field_column));
                field_write_delay[lane]                 = 4'(NORMALISED);
                field_finished[lane]                    = (field_column == field_step + 1);
              end

              PASS_FIRST_UPDATE: begin
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_VECTOR;
                field_operand[lane].x_conj              = 1'b1;
                field_operand[lane].vr_read_a           = role_word(field_column, phase ? field_role : Q_ROLE);
                field_operand[lane].y_select            = Y_BROADCAST;
                field_operand[lane].acc_op              = OPERATION_SUB;
                field_operand[lane].acc_exponent_select = EXPONENT_FIELD;
                field_operand[lane].acc_exponent        = field_exponent;
                if (!phase) begin
                  field_read[lane]                   = bank_access(field_column / 2, matrix_address(field_row, field_column));
                  field_operand[lane].preload        = 1'b1;
                  field_operand[lane].preload_select = PRELOAD_BANK;
                end else begin
                  field_normalise[lane]   = normalise_with(OUTPUT_FIELD, exponent_file[{1'b1, 4'(field_column)}]);
                  field_write[lane]       = bank_access(field_column / 2, matrix_address(field_row, field_column));
                  field_write_delay[lane] = 4'(NORMALISED);
                  // row k+1 alone is the next x, into VR and x0 into S
                  if (count1 == 3'd0) begin
                    field_normalise[lane].norm_to_vr     = 1'b1;
                    field_normalise[lane].norm_vr_index  = role_word(field_column, 1 - field_role);
                    field_normalise[lane].register_conj  = 1'b1;
                    field_normalise[lane].register_tight = 1'b1;
                    if (field_column == field_step + 2) begin
                      field_scalar_lane[0] = 3'(lane);
                    end
                  end
                end
              end

              PASS_VECTOR_LOAD: begin
                field_read[lane]                     = bank_access(field_column / 2, matrix_address(field_step, field_column));
                field_operand[lane]                  = copy_operand(X_BANK, 5'd0);
                field_normalise[lane]                = normalise_with(OUTPUT_KEEP, 8'd0);
                field_normalise[lane].norm_to_vr     = 1'b1;
                field_normalise[lane].norm_vr_index  = role_word(field_column, vector_role(field_step, field_column));
                field_normalise[lane].register_tight = 1'b1;
              end

              PASS_DOTS: begin
                field_read[lane]                        = bank_access(8 + field_column / 2,
                                                               5'(16 + 2 * int'(count1) + field_column % 2));
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_BANK;
                field_operand[lane].y_select            = Y_VECTOR;
                field_operand[lane].vr_read_b           = role_word(field_column, vector_role(field_step, field_column));
                field_operand[lane].y_conj              = 1'b1;
                field_operand[lane].tree                = 1'b1;
                field_operand[lane].acc_exponent_select = EXPONENT_FIELD;
                field_operand[lane].acc_exponent        = field_exponent;
              end

              PASS_UPDATES: begin
                field_read[lane]                        = bank_access(8 + field_column / 2,
                                                               5'(16 + 2 * int'(count1) + field_column % 2));
                field_operand[lane].mac_valid           = 1'b1;
                field_operand[lane].x_select            = X_VECTOR;
                field_operand[lane].vr_read_a           = role_word(field_column, vector_role(field_step, field_column));
                field_operand[lane].y_select            = Y_BROADCAST;
                field_operand[lane].preload             = 1'b1;
                field_operand[lane].preload_select      = PRELOAD_BANK;
                field_operand[lane].acc_op              = OPERATION_ADD;
                field_operand[lane].acc_exponent_select = EXPONENT_FIELD;
                field_operand[lane].acc_exponent        = field_exponent;
                field_normalise[lane]                   = normalise_with(OUTPUT_AUTOMATIC, 8'd0);
                field_write[lane]                       = bank_access(8 + field_column / 2,
                                                               5'(16 + 2 * int'(count1) + field_column % 2));
                field_write_delay[lane]                 = 4'(NORMALISED);
              end

              default: begin
              end
            endcase
          end
        end
      end
    endcase

    // pairing passes: fields as the expander gives them
    if (pairing_pass) begin
      for (int lane = 0; lane < LANES; lane++) begin
        field_operand[lane].mac_valid            = pf_mac_valid[lane];
        field_operand[lane].x_select             = pf_x_select[lane];
        field_operand[lane].x_part               = pf_x_part[lane];
        field_operand[lane].x_conj               = pf_x_conj[lane];
        field_operand[lane].y_select             = pf_y_select[lane];
        field_operand[lane].y_conj               = pf_y_conj[lane];
        field_operand[lane].vr_read_a            = pf_vr_read_a[lane];
        field_operand[lane].vr_read_b            = pf_vr_read_b[lane];
        field_operand[lane].pair                 = pf_pair[lane];
        field_operand[lane].acc_index            = pf_acc_index[lane];
        field_operand[lane].acc_op               = pf_acc_op[lane];
        field_operand[lane].acc_exponent_select  = pf_acc_exponent_select[lane];
        field_operand[lane].acc_exponent         = pf_acc_exponent[lane];
        field_operand[lane].preload              = pf_preload[lane];
        field_operand[lane].preload_select       = pf_preload_select[lane];
        field_operand[lane].preload_negate       = pf_preload_negate[lane];
        field_operand[lane].hermitian            = pf_hermitian[lane];
        field_operand[lane].tree                 = pf_tree[lane];
        field_operand[lane].acc_close            = pf_acc_close[lane];
        field_operand[lane].dump                 = pf_dump[lane];
        field_operand[lane].dump_acc             = pf_dump_acc[lane];
        field_operand[lane].drive                = pf_drive[lane];
        field_operand[lane].vr_load              = pf_vr_load[lane];
        field_operand[lane].vr_load_index        = pf_vr_load_index[lane];
        field_normalise[lane].norm_valid           = pf_norm_valid[lane];
        field_normalise[lane].norm_acc             = pf_norm_acc[lane];
        field_normalise[lane].norm_pair            = pf_norm_pair[lane];
        field_normalise[lane].norm_exponent_select = pf_norm_exponent_select[lane];
        field_normalise[lane].norm_exponent        = pf_norm_exponent[lane];
        field_normalise[lane].norm_to_vr           = pf_norm_to_vr[lane];
        field_normalise[lane].norm_vr_index        = pf_norm_vr_index[lane];
        field_normalise[lane].register_conj        = pf_register_conj[lane];
        field_normalise[lane].register_tight       = pf_register_tight[lane];
        field_normalise[lane].norm_diagonal        = pf_norm_diagonal[lane];
        field_read[lane]                           = '{pf_read_enable[lane], pf_read_bank[lane], pf_read_address[lane]};
        field_write[lane]                          = '{pf_write_enable[lane], pf_write_bank[lane], pf_write_address[lane]};
        field_write_delay[lane]                    = 4'(NORMALISED);
      end
      field_scalar_lane = pf_scalar_write_lane;
    end
  end

  // ==========================================================================
  // Field delays
  // ==========================================================================
  // Operand fields go to the lanes in c = t + 1 and normalise fields in
  // n = t + 2. The pair normalises of a vrot go in n = t + 1, so that their
  // words land in t + 8 as the Givens rotation of revision 1 writes them.
  // Bank writes, lane-to-scalar writes, tree totals, VA return loads and
  // diagonal flags wait for the cycles in which their words land.
  typedef struct packed {
    logic       valid;
    logic [4:0] index;
    logic [2:0] lane;
    logic [1:0] age;
  } scalar_slot_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic [3:0] index;
    logic [8:0] exponent;
  } tree_slot_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic [4:0] word;
  } return_slot_t;

  typedef struct packed {
    logic             valid;
    logic             start;
    logic             last;
    logic [LANES-1:0] finished;
  } diagonal_slot_t;

  localparam int TREE_DELAY     = 7;
  localparam int RETURN_DELAY   = 6;
  localparam int DIAGONAL_DELAY = NORMALISED;

  operand_fields_t   [LANES-1:0]             operand_q;
  normalise_fields_t [LANES-1:0]             normalise_stage_q;
  normalise_fields_t [LANES-1:0]             normalise_q;
  normalise_fields_t [LANES-1:0]             early_q;
  logic                                      givens_q;
  bank_port_t        [LANES-1:0][WRITE_FRAME-1:0] write_slot_q;
  logic              [LANES-1:0][WRITE_FRAME-1:0] write_own_q;
  logic              [RETURN + 1:1]          return_own_q;
  scalar_slot_t      [SCALAR_FRAME-1:0]      scalar_slot_q;
  tree_slot_t        [TREE_DELAY:1]          tree_slot_q;
  return_slot_t      [RETURN_DELAY:1]        return_slot_q;
  bank_port_t        [RETURN + 1:1]          return_store_q;
  diagonal_slot_t    [DIAGONAL_DELAY:1]      diagonal_slot_q;
  logic                                      dfin_q;
  logic                                      issued_q;
  logic [15:0]                               touched_q;
  logic [15:0]                               touched;
  logic                                      tree_first_now;

  // a pass's first tree total into an entry replaces the old sum
  assign touched        = issued_q ? touched_q : '0;
  assign tree_first_now = !touched[want_va_write_entry];

  // ==========================================================================
  // VR use of the group
  // ==========================================================================
  // The VR reads and writes of a lane follow from its fields: port a feeds
  // the x operand or the vector preload, port b the y operand or the drive.
  logic [LANES-1:0][1:0]      use_vr_read;
  logic [LANES-1:0][1:0][4:0] use_vr_read_word;
  logic [LANES-1:0]           use_vr_write;
  logic [LANES-1:0][4:0]      use_vr_write_word;
  logic [LANES-1:0][3:0]      use_vr_write_delay;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      use_vr_read[lane][0]      = field_operand[lane].x_select == X_VECTOR
                                  || (field_operand[lane].preload && field_operand[lane].preload_select == PRELOAD_VECTOR);
      use_vr_read[lane][1]      = field_operand[lane].y_select == Y_VECTOR || field_operand[lane].drive;
      use_vr_read_word[lane][0] = field_operand[lane].vr_read_a;
      use_vr_read_word[lane][1] = field_operand[lane].vr_read_b;
      use_vr_write[lane]        = 1'b0;
      use_vr_write_word[lane]   = '0;
      use_vr_write_delay[lane]  = '0;
      if (field_normalise[lane].norm_to_vr) begin
        use_vr_write[lane]       = 1'b1;
        use_vr_write_word[lane]  = field_normalise[lane].norm_vr_index;
        use_vr_write_delay[lane] = 4'(NORMALISED);
      end
      if (field_operand[lane].vr_load) begin
        use_vr_write[lane]       = 1'b1;
        use_vr_write_word[lane]  = field_operand[lane].vr_load_index;
        use_vr_write_delay[lane] = 4'(BROADCAST);
      end
      if (pass.code == PASS_VA_RETURN && int'(field_return_lane) == lane) begin
        use_vr_write[lane]       = 1'b1;
        use_vr_write_word[lane]  = field_return_word;
        use_vr_write_delay[lane] = 4'(RETURN);
      end
    end
  end

  // ==========================================================================
  // Row exponent
  // ==========================================================================
  // The squares pass aligns at twice the largest exponent of the tight words
  // x(j) that the row pass before it writes into VR. Each such write is marked
  // in a frame beside the VR frame, and its exponent is taken from the lane's
  // register word in its write cycle, when the mark stands in slot 0. The
  // squares pass waits until no mark is left, one cycle after the last word is
  // readable, so that the register and not the comparison feeds its fields. The
  // first group of a row pass starts the register again.
  logic [LANES-1:0]  use_row_write;
  logic              row_start;
  logic signed [7:0] row_exponent_next;

  always_comb begin
    row_start = issue && (pass.code == PASS_ROW_ZERO || pass.code == PASS_FIRST_UPDATE)
                && count0 == 5'd0 && count1 == 3'd0 && !phase;
    for (int lane = 0; lane < LANES; lane++) begin
      use_row_write[lane] = (pass.code == PASS_ROW_ZERO || pass.code == PASS_FIRST_UPDATE)
                            && field_normalise[lane].norm_to_vr && field_normalise[lane].register_tight;
    end
    row_exponent_next = row_start ? ZERO_EXPONENT : row_exponent_q;
    for (int lane = 0; lane < LANES; lane++) begin
      if (row_port_q[lane][0] && $signed(register_exponent[lane]) > row_exponent_next) begin
        row_exponent_next = $signed(register_exponent[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_port_q     <= '0;
      row_exponent_q <= ZERO_EXPONENT;
    end else begin
      row_exponent_q <= row_exponent_next;
      for (int lane = 0; lane < LANES; lane++) begin
        row_port_q[lane] <= row_port_q[lane] >> 1;
        if (issue && use_row_write[lane]) begin
          row_port_q[lane][NORMALISED - 1] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Conditions of the group
  // ==========================================================================
  always_comb begin
    hazard = 1'b0;

    // bank reads: shared port, writes of earlier sub-programs, own writes to the word
    for (int lane = 0; lane < LANES; lane++) begin
      if (field_read[lane].enable) begin
        if (bank_read_busy[field_read[lane].bank]) begin
          hazard = 1'b1;
        end
        for (int other = 0; other < LANES; other++) begin
          for (int slot = 0; slot < WRITE_FRAME; slot++) begin
            if (write_slot_q[other][slot].enable && write_slot_q[other][slot].bank == field_read[lane].bank
                && !(write_own_q[other][slot] && started
                     && write_slot_q[other][slot].address != field_read[lane].address)) begin
              hazard = 1'b1;
            end
          end
        end
        for (int stage = 1; stage <= RETURN + 1; stage++) begin
          if (return_store_q[stage].enable && return_store_q[stage].bank == field_read[lane].bank
              && !(return_own_q[stage] && started
                   && return_store_q[stage].address != field_read[lane].address)) begin
            hazard = 1'b1;
          end
        end
      end
    end

    // bank write ports in the landing cycle
    for (int lane = 0; lane < LANES; lane++) begin
      if (field_write[lane].enable) begin
        for (int other = 0; other < LANES; other++) begin
          for (int slot = 0; slot < WRITE_FRAME; slot++) begin
            if (int'(field_write_delay[lane]) == slot && write_slot_q[other][slot].enable
                && write_slot_q[other][slot].bank == field_write[lane].bank) begin
              hazard = 1'b1;
            end
          end
        end
        for (int stage = 1; stage <= RETURN; stage++) begin
          if (int'(field_write_delay[lane]) == RETURN + 1 - stage && return_store_q[stage].enable
              && return_store_q[stage].bank == field_write[lane].bank) begin
            hazard = 1'b1;
          end
        end
      end
    end
    for (int other = 0; other < LANES; other++) begin
      if (field_return_store.enable && write_slot_q[other][RETURN + 1].enable
          && write_slot_q[other][RETURN + 1].bank == field_return_store.bank) begin
        hazard = 1'b1;
      end
    end

    // VR words and write ports
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < 2; port++) begin
        for (int slot = 1; slot < WRITE_FRAME; slot++) begin
          if (use_vr_read[lane][port] && vr_port_q[lane][slot]
              && vr_word_q[lane][slot] == use_vr_read_word[lane][port]) begin
            hazard = 1'b1;
          end
        end
      end
      for (int slot = 0; slot < WRITE_FRAME; slot++) begin
        if (use_vr_write[lane] && int'(use_vr_write_delay[lane]) == slot && vr_port_q[lane][slot]) begin
          hazard = 1'b1;
        end
      end
    end

    // the squares pass waits for the whole row, whose exponent it uses
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < WRITE_FRAME; slot++) begin
        if (pass.code == PASS_SQUARES && row_port_q[lane][slot]) begin
          hazard = 1'b1;
        end
      end
    end

    // scalars
    if (want_scalar && !scalar_ready[want_scalar_register]) begin
      hazard = 1'b1;
    end
    for (int index = 0; index < 4; index++) begin
      if (want_scalar_write[index]
          && (!scalar_free[want_scalar_write_register[index]]
              || scalar_port_busy[scalar_delay(index, want_va_read) - 4'd1])) begin
        hazard = 1'b1;
      end
    end

    for (int index = 0; index < 4; index++) begin
      for (int slot = 0; slot < SCALAR_FRAME; slot++) begin
        if (want_scalar_write[index] && int'(scalar_delay(index, want_va_read)) == slot + 1 && scalar_port_q[slot]) begin
          hazard = 1'b1;
        end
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

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_q <= 1'b0;
    end else if (issue) begin
      issued_q <= !last;
    end else if (present && none) begin
      issued_q <= 1'b0;
    end
    if (issue) begin
      touched_q <= touched | (want_va_write ? 16'(1) << want_va_write_entry : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_q         <= '0;
      normalise_stage_q <= '0;
      normalise_q       <= '0;
      early_q           <= '0;
      givens_q          <= 1'b0;
      write_slot_q      <= '0;
      write_own_q       <= '0;
      return_own_q      <= '0;
      scalar_slot_q     <= '0;
      tree_slot_q       <= '0;
      return_slot_q     <= '0;
      return_store_q    <= '0;
      diagonal_slot_q   <= '0;
      dfin_q            <= 1'b0;
    end else begin
      operand_q         <= issue ? field_operand : '0;
      normalise_stage_q <= issue ? field_normalise : '0;
      normalise_q       <= normalise_stage_q;
      early_q           <= issue ? field_early : '0;
      givens_q          <= issue && field_givens;
      givens_word_q     <= pass.givens;
      dfin_q            <= issue && field_dfin;

      // A write is marked as its own sub-program's until the first group of
      // the next sub-program issues.
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < WRITE_FRAME - 1; slot++) begin
          write_slot_q[lane][slot] <= write_slot_q[lane][slot + 1];
          write_own_q[lane][slot]  <= write_own_q[lane][slot + 1] && !first_issue;
        end
        write_slot_q[lane][WRITE_FRAME - 1] <= '0;
        write_own_q[lane][WRITE_FRAME - 1]  <= 1'b0;
        if (issue && field_write[lane].enable) begin
          write_slot_q[lane][field_write_delay[lane] - 4'd1] <= field_write[lane];
          write_own_q[lane][field_write_delay[lane] - 4'd1]  <= 1'b1;
        end
      end

      for (int slot = 0; slot < SCALAR_FRAME - 1; slot++) begin
        scalar_slot_q[slot] <= scalar_slot_q[slot + 1];
      end
      scalar_slot_q[SCALAR_FRAME - 1] <= '0;
      for (int index = 0; index < 4; index++) begin
        if (issue && want_scalar_write[index] && !want_va_read) begin
          scalar_slot_q[scalar_delay(index, want_va_read) - 4'd2] <= '{1'b1, want_scalar_write_register[index],
                                                                   field_scalar_lane[index],
                                                                   2'(scalar_delay(index, want_va_read) - 4'(NORMALISED + 1))};
        end
      end

      tree_slot_q[1] <= '{issue && want_va_write, tree_first_now, want_va_write_entry, field_tree_exponent};
      for (int stage = 2; stage <= TREE_DELAY; stage++) begin
        tree_slot_q[stage] <= tree_slot_q[stage - 1];
      end

      return_slot_q[1] <= '{issue && want_va_read && pass.code == PASS_VA_RETURN, field_return_lane,
                            field_return_word};
      return_store_q[1] <= issue ? field_return_store : '0;
      return_own_q[1]   <= 1'b1;
      for (int stage = 2; stage <= RETURN + 1; stage++) begin
        return_store_q[stage] <= return_store_q[stage - 1];
        return_own_q[stage]   <= return_own_q[stage - 1] && !first_issue;
      end
      for (int stage = 2; stage <= RETURN_DELAY; stage++) begin
        return_slot_q[stage] <= return_slot_q[stage - 1];
      end

      diagonal_slot_q[1] <= '{issue && field_diagonal, !issued_q, last, field_finished};
      for (int stage = 2; stage <= DIAGONAL_DELAY; stage++) begin
        diagonal_slot_q[stage] <= diagonal_slot_q[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Group record
  // ==========================================================================
  // The stores of the issued group, as the unit bench compares them with the
  // model's groups; they drive nothing else.
  logic                        group_valid;
  logic [5:0]                  group_pass;
  logic                        group_hold_next;
  logic [15:0]                 group_bank_read;
  logic [15:0][4:0]            group_bank_read_address;
  logic [15:0]                 group_bank_write;
  logic [15:0][4:0]            group_bank_write_address;
  logic [15:0][3:0]            group_bank_write_delay;
  logic [LANES-1:0][1:0]       group_vr_read;
  logic [LANES-1:0][1:0][4:0]  group_vr_read_word;
  logic [LANES-1:0]            group_vr_write;
  logic [LANES-1:0][4:0]       group_vr_write_word;
  logic [LANES-1:0][3:0]       group_vr_write_delay;
  logic                        group_scalar_read;
  logic [4:0]                  group_scalar_register;
  logic [3:0]                  group_scalar_write;
  logic [3:0][4:0]             group_scalar_write_register;
  logic [3:0][3:0]             group_scalar_write_delay;
  logic [31:0]                 group_exponent_read;
  logic                        group_va_read;
  logic [3:0]                  group_va_read_entry;
  logic                        group_va_write;
  logic [3:0]                  group_va_write_entry;

  always_comb begin
    group_valid                 = issue;
    group_pass                  = pass.code;
    group_bank_read             = '0;
    group_bank_read_address     = '0;
    group_bank_write            = '0;
    group_bank_write_address    = '0;
    group_bank_write_delay      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue && field_read[lane].enable) begin
        group_bank_read[field_read[lane].bank]         = 1'b1;
        group_bank_read_address[field_read[lane].bank] = field_read[lane].address;
      end
      if (issue && field_write[lane].enable) begin
        group_bank_write[field_write[lane].bank]         = 1'b1;
        group_bank_write_address[field_write[lane].bank] = field_write[lane].address;
        group_bank_write_delay[field_write[lane].bank]   = field_write_delay[lane];
      end
    end
    if (issue && field_return_store.enable) begin
      group_bank_write[field_return_store.bank]         = 1'b1;
      group_bank_write_address[field_return_store.bank] = field_return_store.address;
      group_bank_write_delay[field_return_store.bank]   = 4'(RETURN + 1);
    end
    group_vr_read               = issue ? use_vr_read : '0;
    group_vr_read_word          = use_vr_read_word;
    group_vr_write              = issue ? use_vr_write : '0;
    group_vr_write_word         = use_vr_write_word;
    group_vr_write_delay        = use_vr_write_delay;
    group_scalar_read           = issue && want_scalar;
    group_scalar_register       = want_scalar_register;
    group_scalar_write          = issue ? want_scalar_write : '0;
    group_scalar_write_register = want_scalar_write_register;
    for (int index = 0; index < 4; index++) begin
      group_scalar_write_delay[index] = scalar_delay(index, want_va_read);
    end
    group_exponent_read         = issue ? want_exponent : '0;
    group_va_read               = issue && want_va_read;
    group_va_read_entry         = want_va_read_entry;
    group_va_write              = issue && want_va_write;
    group_va_write_entry        = want_va_write_entry;
    group_hold_next             = issue && (field_return_store.enable || want_scalar_write != '0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue && field_write[lane].enable) begin
        group_hold_next = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue && use_vr_write[lane] && use_vr_write_delay[lane] >= 4'(NORMALISED)) begin
        group_hold_next = 1'b1;
      end
    end
  end

  assign pairing_issue = issue && pairing_pass;

  // ==========================================================================
  // Cycles held against the covariance
  // ==========================================================================
  // Bit d of held_q stands for cycle now + d. A group holds the cycle after it
  // for its normalise, and a group that sends words to scalar registers one a
  // cycle also holds the cycle before each of their later normalises. A VA
  // return to a scalar register and a Givens rotation use no normaliser slot
  // of their own and hold nothing more.
  localparam int HELD = 4;

  logic [HELD-1:0] held_q;
  logic [HELD:1]   held_set;

  always_comb begin
    held_set    = '0;
    held_set[1] = group_hold_next && pass.code != PASS_VROT;
    for (int index = 0; index < 4; index++) begin
      if (issue && want_scalar_write[index] && !want_va_read
          && int'(scalar_delay(index, want_va_read)) > NORMALISED
          && int'(scalar_delay(index, want_va_read)) <= NORMALISED + HELD) begin
        held_set[int'(scalar_delay(index, want_va_read)) - NORMALISED] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= '0;
    end else begin
      for (int offset = 0; offset < HELD - 1; offset++) begin
        held_q[offset] <= held_q[offset + 1] | held_set[offset + 1];
      end
      held_q[HELD - 1] <= held_set[HELD];
    end
  end

  assign group_issue = issue;
  assign cycle_held  = held_q[0];

  // ==========================================================================
  // Lane outputs
  // ==========================================================================
  logic [LANES-1:0]  return_load;
  normalise_fields_t normalise_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      return_load[lane]          = return_slot_q[RETURN_DELAY].valid && int'(return_slot_q[RETURN_DELAY].lane) == lane;
      mac_valid[lane]            = operand_q[lane].mac_valid;
      x_select[lane]             = operand_q[lane].x_select;
      x_part[lane]               = operand_q[lane].x_part;
      x_conj[lane]               = operand_q[lane].x_conj;
      y_select[lane]             = operand_q[lane].y_select;
      y_conj[lane]               = operand_q[lane].y_conj;
      vr_read_a[lane]            = operand_q[lane].vr_read_a;
      vr_read_b[lane]            = operand_q[lane].vr_read_b;
      pair[lane]                 = operand_q[lane].pair;
      acc_index[lane]            = operand_q[lane].acc_index;
      acc_op[lane]               = operand_q[lane].acc_op;
      acc_exponent_select[lane]  = operand_q[lane].acc_exponent_select;
      acc_exponent[lane]         = operand_q[lane].acc_exponent;
      preload[lane]              = operand_q[lane].preload;
      preload_select[lane]       = operand_q[lane].preload_select;
      preload_negate[lane]       = operand_q[lane].preload_negate;
      hermitian[lane]            = operand_q[lane].hermitian;
      tree[lane]                 = operand_q[lane].tree;
      acc_close[lane]            = operand_q[lane].acc_close;
      dump[lane]                 = operand_q[lane].dump;
      dump_acc[lane]             = operand_q[lane].dump_acc;
      drive[lane]                = operand_q[lane].drive;
      vr_load[lane]              = operand_q[lane].vr_load || return_load[lane];
      vr_load_index[lane]        = return_load[lane] ? return_slot_q[RETURN_DELAY].word : operand_q[lane].vr_load_index;
      vr_load_return[lane]       = return_load[lane];
      normalise_lane             = early_q[lane].norm_valid ? early_q[lane] : normalise_q[lane];
      norm_valid[lane]           = normalise_lane.norm_valid;
      norm_acc[lane]             = normalise_lane.norm_acc;
      norm_pair[lane]            = normalise_lane.norm_pair;
      norm_exponent_select[lane] = normalise_lane.norm_exponent_select;
      norm_exponent[lane]        = normalise_lane.norm_exponent;
      norm_to_vr[lane]           = normalise_lane.norm_to_vr;
      norm_vr_index[lane]        = normalise_lane.norm_vr_index;
      register_conj[lane]        = normalise_lane.register_conj;
      register_tight[lane]       = normalise_lane.register_tight;
      norm_diagonal[lane]        = normalise_lane.norm_diagonal;
      read_enable[lane]          = issue && field_read[lane].enable;
      read_bank[lane]            = field_read[lane].bank;
      read_address[lane]         = field_read[lane].address;
      write_enable[lane]         = write_slot_q[lane][0].enable;
      write_bank[lane]           = write_slot_q[lane][0].bank;
      write_address[lane]        = write_slot_q[lane][0].address;
    end
  end

  assign scalar_read        = issue && want_scalar;
  assign scalar_read_index  = want_scalar_register;
  assign scalar_write       = scalar_slot_q[0].valid;
  assign scalar_write_index = scalar_slot_q[0].index;
  assign scalar_write_lane  = scalar_slot_q[0].lane;
  assign scalar_write_age   = scalar_slot_q[0].age;
  assign return_read        = issue && want_va_read;
  assign return_entry       = want_va_read_entry;
  assign tree_first         = tree_slot_q[TREE_DELAY].first;
  assign tree_index         = tree_slot_q[TREE_DELAY].index;
  assign tree_exponent      = tree_slot_q[TREE_DELAY].exponent;
  assign diagonal_start     = diagonal_slot_q[DIAGONAL_DELAY].valid && diagonal_slot_q[DIAGONAL_DELAY].start;
  assign diagonal_last      = diagonal_slot_q[DIAGONAL_DELAY].valid && diagonal_slot_q[DIAGONAL_DELAY].last;
  assign diagonal_finished  = diagonal_slot_q[DIAGONAL_DELAY].valid ? diagonal_slot_q[DIAGONAL_DELAY].finished : '0;
  assign dfin_load          = dfin_q;

  assign return_scalar           = issue && want_va_read && want_scalar_write[0];
  assign return_register         = want_scalar_write_register[0];
  assign return_write_enable     = return_store_q[RETURN + 1].enable;
  assign return_write_bank       = return_store_q[RETURN + 1].bank;
  assign return_write_address    = return_store_q[RETURN + 1].address;
  assign givens_drive            = givens_q;
  assign givens_operand          = givens_word_q;

  // The rotation unit takes no signal that depends on issue in the same cycle.
  // It loads the broadcast register for every presented group that reads a
  // scalar, and sees a VA return one cycle after its issue.
  assign broadcast_load = want_scalar;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_issued        <= 1'b0;
      return_scalar_issued <= 1'b0;
    end else begin
      return_issued        <= return_read;
      return_scalar_issued <= return_scalar;
    end
  end

  always_ff @(posedge clk) begin
    return_register_issued <= return_register;
  end

  // ==========================================================================
  // Stores of queued sub-programs
  // ==========================================================================
  // The sequencer must not let a scalar instruction overtake the lane passes
  // queued before it. Every scalar register, VA entry and bank counts the
  // sub-programs accepted and not ended that read or write it, from a table
  // of each start word's stores for any operand values. A vrot counts for the
  // eigenvector banks.
  logic [95:0]      accept_stores;
  logic [95:0]      end_stores;
  logic [95:0]      vrot_stores;
  logic             pass_done;
  logic             sub_end;
  logic [95:0][2:0] store_count_q;

  riftia_r2_sub_summary u_accept_summary (
    .address (vsub_start),
    .stores  (accept_stores)
  );

  riftia_r2_sub_summary u_end_summary (
    .address (pass.start),
    .stores  (end_stores)
  );

  assign vrot_stores = {16'hFF00, 80'd0};
  assign pass_done   = (issue && last) || (present && none);
  assign sub_end     = pass_done && pass.stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_count_q <= '0;
    end else begin
      for (int store = 0; store < 96; store++) begin
        store_count_q[store] <= store_count_q[store]
                                + 3'(accept && vsub_valid && accept_stores[store])
                                + 3'(accept && vrot_valid && vrot_stores[store])
                                - 3'(sub_end && (pass.code == PASS_VROT ? vrot_stores[store] : end_stores[store]));
      end
    end
  end

  // ==========================================================================
  // Scoreboard outputs
  // ==========================================================================
  logic [3:0] quiet_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_q <= '0;
    end else if (issue) begin
      quiet_q <= 4'(LANE_DRAIN - 1);
    end else if (quiet_q != 4'd0) begin
      quiet_q <= quiet_q - 4'd1;
    end
  end

  logic [15:0] landing;
  logic [5:0]  held_code;
  logic [15:0] held_slots;

  // Slots t + delay - 1 that a pass may take for its scalar writes. They are
  // held while the pass stands in the pass state, which the registers give
  // alone, so that the sequencer's check needs nothing of the group logic.
  function automatic logic [15:0] pass_slots(input logic [5:0] code);
    case (code)
      PASS_ROW_ZERO, PASS_FIRST_UPDATE, PASS_ELIMINATE: return 16'h0200;
      PASS_GRAM_ROW: return 16'h0080;
      PASS_PIVOT_ENTRIES, PASS_SIMILARITY, PASS_CORNER, PASS_ITERATION_START, PASS_ROW_PASS,
      PASS_ITERATION_END: return 16'h1E00;
      default: return 16'h0000;
    endcase
  endfunction

  assign held_code  = busy_q ? pass_q.code : buffer_q[0].code;
  assign held_slots = (busy_q || buffer_count_q != 2'd0) ? pass_slots(held_code) : 16'h0000;

  // A pass that returns VA entries holds the VA read port and the scalar
  // pipe's normaliser in the same cycles
  assign return_held = (busy_q || buffer_count_q != 2'd0)
                       && (held_code == PASS_VA_RETURN || held_code == PASS_GRAM_ROW);

  always_comb begin
    landing = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < WRITE_FRAME; slot++) begin
        if (write_slot_q[lane][slot].enable) begin
          landing[write_slot_q[lane][slot].bank] = 1'b1;
        end
      end
    end
    for (int stage = 1; stage <= RETURN + 1; stage++) begin
      if (return_store_q[stage].enable) begin
        landing[return_store_q[stage].bank] = 1'b1;
      end
    end
  end

  always_comb begin
    exponent_reading      = '0;
    scalar_reading        = '0;
    scalar_writes_pending = '0;
    va_pending            = '0;
    lane_scalar_slots     = 16'(scalar_port_q) | held_slots;
    for (int register = 0; register < 32; register++) begin
      exponent_reading[register] = (exponent_use_q[register] != 3'd0);
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_writes_pending[bank] = landing[bank] || (store_count_q[80 + bank] != 3'd0);
    end
    for (int entry = 0; entry < 16; entry++) begin
      va_pending[entry] = (va_wait_q[entry] != 4'd0) || (store_count_q[64 + entry] != 3'd0);
    end
    for (int scalar = 0; scalar < 32; scalar++) begin
      scalar_writes_pending[scalar] = (scalar_wait_q[scalar] != 4'd0) || (store_count_q[32 + scalar] != 3'd0);
      scalar_reading[scalar]        = (store_count_q[scalar] != 3'd0);
    end
  end

  assign idle    = !busy_q && !incoming_valid && !fetch_active_q && (queue_count_q == 3'd0);
  assign drained = idle && (quiet_q == 4'd0);

endmodule
