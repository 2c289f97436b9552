// ----------------------------------------------------------------------------
// riftia_pairing_control.sv : group expansion of the pairing passes
// ----------------------------------------------------------------------------

module riftia_pairing_control #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,

  // pass word and state
  input  logic                        fresh,
  input  logic                        issue,
  input  logic [5:0]                  code,
  input  logic [4:0]                  a,
  input  logic [4:0]                  b,
  input  logic [4:0]                  c,
  input  logic [2:0]                  source_count,
  input  logic [31:0][7:0]            exponent_file,
  output logic                        none,
  output logic                        last,

  // resource wants
  output logic [15:0]                 want_read,
  output logic [15:0][4:0]            want_read_address,
  output logic [15:0]                 want_write,
  output logic [15:0][4:0]            want_write_address,
  output logic [15:0][3:0]            want_write_delay,
  output logic [LANES-1:0][1:0]       want_vr_read,
  output logic [LANES-1:0][1:0][4:0]  want_vr_read_word,
  output logic [LANES-1:0]            want_vr_write,
  output logic [LANES-1:0][4:0]       want_vr_write_word,
  output logic [LANES-1:0][3:0]       want_vr_write_delay,
  output logic                        want_scalar,
  output logic [4:0]                  want_scalar_register,
  output logic [3:0]                  want_scalar_write,
  output logic [3:0][4:0]             want_scalar_write_register,
  output logic [3:0][3:0]             want_scalar_write_delay,
  output logic [31:0]                 want_exponent,
  output logic                        want_va_read,
  output logic [3:0]                  want_va_read_entry,
  output logic                        want_va_write,
  output logic [3:0]                  want_va_write_entry,

  // fields of the operand cycle c
  output logic [LANES-1:0]            f_mac_valid,
  output logic [LANES-1:0][2:0]       f_x_select,
  output logic [LANES-1:0][1:0]       f_x_part,
  output logic [LANES-1:0]            f_x_conj,
  output logic [LANES-1:0][2:0]       f_y_select,
  output logic [LANES-1:0]            f_y_conj,
  output logic [LANES-1:0][4:0]       f_vr_read_a,
  output logic [LANES-1:0][4:0]       f_vr_read_b,
  output logic [LANES-1:0][1:0]       f_pair,
  output logic [LANES-1:0][1:0]       f_acc_index,
  output logic [LANES-1:0][1:0]       f_acc_op,
  output logic [LANES-1:0][1:0]       f_acc_exponent_select,
  output logic [LANES-1:0][8:0]       f_acc_exponent,
  output logic [LANES-1:0]            f_preload,
  output logic [LANES-1:0][1:0]       f_preload_select,
  output logic [LANES-1:0]            f_preload_negate,
  output logic [LANES-1:0]            f_hermitian,
  output logic [LANES-1:0]            f_tree,
  output logic [LANES-1:0]            f_acc_close,
  output logic [LANES-1:0]            f_dump,
  output logic [LANES-1:0][1:0]       f_dump_acc,
  output logic [LANES-1:0]            f_drive,
  output logic [LANES-1:0]            f_vr_load,
  output logic [LANES-1:0][4:0]       f_vr_load_index,

  // fields of the normalise cycle n
  output logic [LANES-1:0]            f_norm_valid,
  output logic [LANES-1:0][1:0]       f_norm_acc,
  output logic [LANES-1:0][1:0]       f_norm_pair,
  output logic [LANES-1:0][1:0]       f_norm_exponent_select,
  output logic [LANES-1:0][7:0]       f_norm_exponent,
  output logic [LANES-1:0]            f_norm_to_vr,
  output logic [LANES-1:0][4:0]       f_norm_vr_index,
  output logic [LANES-1:0]            f_register_conj,
  output logic [LANES-1:0]            f_register_tight,
  output logic [LANES-1:0]            f_norm_diagonal,

  // bank ports by lane
  output logic [LANES-1:0]            f_read_enable,
  output logic [LANES-1:0][3:0]       f_read_bank,
  output logic [LANES-1:0][4:0]       f_read_address,
  output logic [LANES-1:0]            f_write_enable,
  output logic [LANES-1:0][3:0]       f_write_bank,
  output logic [LANES-1:0][4:0]       f_write_address,

  // scalar broadcast and lane-to-scalar writes
  output logic                        f_scalar_read,
  output logic [4:0]                  f_scalar_read_index,
  output logic [3:0][2:0]             f_scalar_write_lane
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int PAIRS  = 8;
  localparam int SLOTS  = 4;
  localparam int ROUND  = (LANES < PAIRS) ? LANES : PAIRS;

  localparam logic [5:0] PASS_PIVOT_ENTRIES   = 6'h20;
  localparam logic [5:0] PASS_SIMILARITY      = 6'h21;
  localparam logic [5:0] PASS_CORNER          = 6'h22;
  localparam logic [5:0] PASS_ITERATION_START = 6'h23;
  localparam logic [5:0] PASS_ROW_PASS        = 6'h24;
  localparam logic [5:0] PASS_ITERATION_END   = 6'h25;

  localparam logic [1:0] PHASE_FORWARD = 2'd0;
  localparam logic [1:0] PHASE_SHIFT   = 2'd1;
  localparam logic [1:0] PHASE_ROTATE  = 2'd2;

  // lane field encodings (Engine Revision 2, section 2.1.1)
  localparam logic [2:0] X_BROADCAST      = 3'd3;
  localparam logic [2:0] Y_ONE            = 3'd2;
  localparam logic [1:0] OPERATION_LOAD   = 2'd1;
  localparam logic [1:0] OPERATION_ADD    = 2'd2;
  localparam logic [1:0] OPERATION_SUB    = 2'd3;
  localparam logic [1:0] EXPONENT_PRODUCT = 2'd1;
  localparam logic [1:0] EXPONENT_LARGER  = 2'd2;
  localparam logic [1:0] PRELOAD_BANK     = 2'd0;
  localparam logic [1:0] PRELOAD_REBASE   = 2'd2;
  localparam logic [1:0] OUTPUT_AUTOMATIC = 2'd1;
  localparam logic [1:0] OUTPUT_KEEP      = 2'd2;

  localparam logic [3:0] WRITE_DELAY  = 4'd9;
  localparam logic [3:0] SCALAR_DELAY = 4'd10;

  // scalar registers of the pairing
  localparam logic [4:0] P_ENTRY = 5'd14;
  localparam logic [4:0] P_SHIFT = 5'd22;

  // Entry (r, n) of Psi_a stands in bank 8 + 4a + 2 + n/2, word 24 + 2r + n%2.
  localparam logic [1:0][3:0] AXIS_BANK = '{4'd14, 4'd10};

  // pairs below each pair, for the first-one search
  function automatic logic [PAIRS-1:0][PAIRS-1:0] lower_masks();
    logic [PAIRS-1:0][PAIRS-1:0] masks;
    for (int pair = 0; pair < PAIRS; pair++) begin
      masks[pair] = PAIRS'((1 << pair) - 1);
    end
    return masks;
  endfunction

  localparam logic [PAIRS-1:0][PAIRS-1:0] LOWER = lower_masks();

  // bank less the first bank of the axis
  function automatic logic [1:0][15:0][3:0] bank_offsets();
    logic [1:0][15:0][3:0] offsets;
    for (int axis = 0; axis < 2; axis++) begin
      for (int bank = 0; bank < 16; bank++) begin
        offsets[axis][bank] = 4'(bank) - AXIS_BANK[axis];
      end
    end
    return offsets;
  endfunction

  localparam logic [1:0][15:0][3:0] OFFSET = bank_offsets();

  function automatic logic [PAIRS-1:0] first_pair(input logic [PAIRS-1:0] pairs);
    logic [PAIRS-1:0] first;
    for (int pair = 0; pair < PAIRS; pair++) begin
      first[pair] = pairs[pair] && !(|(pairs & LOWER[pair]));
    end
    return first;
  endfunction

  // ==========================================================================
  // Pass word
  // ==========================================================================
  logic       is_pivot;
  logic       is_similarity;
  logic       is_corner;
  logic       is_start;
  logic       is_row;
  logic       is_end;
  logic [5:0] a_next;
  logic       a_zero;
  logic       b_zero;
  logic       first_iteration;
  logic       row_forward;
  logic       row_lead;
  logic [5:0] following;
  logic       following_on;
  logic [3:0] size_above;
  logic [7:0] all_pairs;
  logic [1:0] phase_start;

  assign is_pivot      = (code == PASS_PIVOT_ENTRIES);
  assign is_similarity = (code == PASS_SIMILARITY);
  assign is_corner     = (code == PASS_CORNER);
  assign is_start      = (code == PASS_ITERATION_START);
  assign is_row        = (code == PASS_ROW_PASS);
  assign is_end        = (code == PASS_ITERATION_END);

  assign a_next          = {1'b0, a} + 6'd1;
  assign a_zero          = (a == 5'd0);
  assign b_zero          = (b == 5'd0);
  assign first_iteration = !a_zero && ({1'b0, b} + 6'd1 == {1'b0, a}) && (c == 5'd0);
  assign row_forward     = (a_next < {1'b0, c});
  assign row_lead        = is_row && (a_next < {1'b0, b});

  // Row of the corner that the iteration end forwards; all ones stands for -1.
  assign following    = (c < b) ? {1'b0, b} : {1'b0, b} - 6'd1;
  assign following_on = is_end && (following != 6'd0);

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      if (is_start || is_end) begin
        size_above[place] = (a > 5'(place));
      end else if (is_row) begin
        size_above[place] = (b > 5'(place));
      end else begin
        size_above[place] = 1'b1;
      end
    end
  end

  assign all_pairs = {size_above, size_above};

  assign none = !(is_pivot || is_corner || is_similarity || ((is_start || is_end) && !a_zero)
                  || (is_row && (!b_zero || row_forward)));

  assign phase_start[1] = is_similarity || (is_row && !row_forward) || (is_end && !b_zero);
  assign phase_start[0] = (is_start && !a_zero) || (is_end && b_zero);

  // ==========================================================================
  // Pass state
  // ==========================================================================
  logic [1:0] phase_q;
  logic [3:0] index_q;
  logic [4:0] rotation_q;
  logic [7:0] remaining_q;
  logic [1:0] step_q;

  logic [1:0] phase;
  logic [3:0] index;
  logic [4:0] rotation;
  logic [7:0] remaining;
  logic [1:0] step;

  // first group of a new pass word
  assign phase     = fresh ? phase_start : phase_q;
  assign index     = fresh ? 4'd0 : index_q;
  assign rotation  = fresh ? 5'd0 : rotation_q;
  assign remaining = fresh ? all_pairs : remaining_q;
  assign step      = fresh ? 2'd0 : step_q;

  logic forward_group;
  logic shift_group;
  logic rotate_group;
  logic update_group;

  assign forward_group = !none && (phase == PHASE_FORWARD);
  assign shift_group   = !none && (phase == PHASE_SHIFT);
  assign rotate_group  = !none && phase[1];
  assign update_group  = rotate_group && step[1];

  // ==========================================================================
  // Rotation pairs
  // ==========================================================================
  // Pair p is (axis p/4, place p%4): a column over rows r, r+1 for a row
  // rotation, a row over columns n, n+1 for a column rotation. The row pass
  // takes column k+1 first. Only the iteration end and the second half of the
  // similarity rotate columns, and the row pass never does.
  logic                  columns;
  logic [4:0]            line;
  logic [3:0][4:0]       lead_place;
  logic [3:0][4:0]       place;
  logic [PAIRS-1:0][3:0] lead_bank;
  logic [PAIRS-1:0][3:0] row_bank;
  logic [PAIRS-1:0][3:0] first_bank;
  logic [PAIRS-1:0][4:0] first_word;
  logic [PAIRS-1:0][3:0] second_bank;
  logic [PAIRS-1:0][4:0] second_word;
  logic [PAIRS-1:0][15:0] first_hit;
  logic [PAIRS-1:0][15:0] second_hit;

  assign columns = is_end || (is_similarity && rotation != 5'd0);
  assign line    = is_end ? rotation : a;

  assign lead_place[0] = a_next[4:0];
  assign lead_place[1] = 5'd0;
  assign lead_place[2] = a_zero ? 5'd2 : 5'd1;
  assign lead_place[3] = (a > 5'd1) ? 5'd2 : 5'd3;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      place[column] = row_lead ? lead_place[column] : 5'(column);
    end
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      lead_bank[pair] = AXIS_BANK[pair / 4] + lead_place[pair % 4][4:1];
      row_bank[pair]  = AXIS_BANK[pair / 4] + place[pair % 4][4:1];
      if (columns) begin
        first_bank[pair]  = AXIS_BANK[pair / 4] + line[4:1];
        second_bank[pair] = AXIS_BANK[pair / 4] + line[4:1] + 4'(line[0]);
        first_word[pair]  = {4'(12 + pair % 4), line[0]};
        second_word[pair] = {4'(12 + pair % 4), !line[0]};
      end else begin
        first_bank[pair]  = row_bank[pair];
        second_bank[pair] = row_bank[pair];
        first_word[pair]  = {a[3:0] + 4'd12, place[pair % 4][0]};
        second_word[pair] = {a[3:0] + 4'd13, place[pair % 4][0]};
      end
    end
  end

  // banks in one-hot form, straight from the half column
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (columns) begin
          first_hit[pair][bank]  = (line[4:1] == OFFSET[pair / 4][bank]);
          second_hit[pair][bank] = (line[4:1] == OFFSET[pair / 4][bank] - 4'(line[0]));
        end else if (row_lead) begin
          first_hit[pair][bank]  = (lead_place[pair % 4][4:1] == OFFSET[pair / 4][bank]);
          second_hit[pair][bank] = first_hit[pair][bank];
        end else begin
          first_hit[pair][bank]  = (4'(pair % 4 / 2) == OFFSET[pair / 4][bank]);
          second_hit[pair][bank] = first_hit[pair][bank];
        end
      end
    end
  end

  // ==========================================================================
  // Round of the current state
  // ==========================================================================
  // A round takes the pairs in order while their banks are free, at most one
  // a lane: slot 0 holds the first remaining pair, and slot s + 1 the first
  // later one that shares no bank with slots 0 to s. Lane l holds slot l.
  // Two pairs of a column rotation share their banks exactly when they share
  // the axis, and two of a row rotation in plain order when they also share
  // the half column.
  logic [PAIRS-1:0][PAIRS-1:0] conflict;
  logic [ROUND-1:0][PAIRS-1:0] pick;
  logic [PAIRS-1:0]            batch;
  logic                        clashes;
  logic                        round_empty;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int other = 0; other < PAIRS; other++) begin
        if (columns) begin
          conflict[pair][other] = (pair / 4 == other / 4);
        end else if (row_lead) begin
          conflict[pair][other] = (lead_bank[pair] == lead_bank[other]);
        end else begin
          conflict[pair][other] = (pair / 4 == other / 4) && (pair % 4 / 2 == other % 4 / 2);
        end
      end
    end
  end

  // The search for a slot runs for every pair that the slot before may hold,
  // and that slot selects one result, so the search does not wait for the
  // bank test of the slot before.
  always_comb begin
    logic [PAIRS-1:0] open;
    logic [PAIRS-1:0] chosen;
    logic [PAIRS-1:0] blocked;
    logic [PAIRS-1:0] found;
    open    = remaining;
    chosen  = first_pair(open);
    pick[0] = chosen;
    batch   = chosen;
    for (int slot = 1; slot < ROUND; slot++) begin
      blocked = '0;
      found   = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (chosen[pair]) begin
          blocked = blocked | conflict[pair];
          found   = found | first_pair(open & ~conflict[pair] & ~LOWER[pair]);
        end
      end
      chosen     = found;
      pick[slot] = chosen;
      open       = open & ~blocked;
      batch      = batch | chosen;
    end
  end

  // The round takes every remaining pair exactly when they are no more than
  // the lanes and pairwise free of conflicts.
  always_comb begin
    clashes = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int other = pair + 1; other < PAIRS; other++) begin
        clashes = clashes || (remaining[pair] && remaining[other] && conflict[pair][other]);
      end
    end
    round_empty = !clashes && ($countones(remaining) <= LANES);
  end

  // ==========================================================================
  // Entries that also go to the rotation unit
  // ==========================================================================
  // Registers of a written entry, in the order of the model's lists: the
  // diagonal of Psi_az of the next rotation (row pass), or the corner of the
  // next window and the first pivot, from the column rotation that writes the
  // entry last (iteration end). The entry is the second of the pair in the
  // fourth group and the first in the third.
  logic [PAIRS-1:0][1:0] pair_count;
  logic [PAIRS-1:0][4:0] pair_first_register;
  logic [PAIRS-1:0][4:0] pair_second_register;

  always_comb begin
    logic [1:0] diagonal_row;
    logic [1:0] diagonal_column;
    logic [1:0] entry_row;
    logic [1:0] entry_column;
    logic       diagonal;
    logic       window_hit;
    logic       row_near;
    logic       column_near;
    logic       corner;
    logic       pivot;
    logic [4:0] pivot_register;

    for (int pair = 0; pair < PAIRS; pair++) begin
      // row pass: the diagonal entry (a + 1, a + 1)
      diagonal_row    = step[0] ? a[1:0] + 2'd1 : a[1:0];
      diagonal_column = place[pair % 4][1:0];
      diagonal        = is_row && row_forward && ({4'd0, diagonal_row} == a_next)
                        && ({4'd0, diagonal_column} == a_next);

      // iteration end
      entry_row      = 2'(pair % 4);
      entry_column   = step[0] ? line[1:0] + 2'd1 : line[1:0];
      if ({4'd0, entry_column} + 6'd1 < {1'b0, b}) begin
        window_hit = ({1'b0, rotation} == {4'd0, entry_column});
      end else begin
        window_hit = !b_zero && ({1'b0, rotation} + 6'd1 == {1'b0, b});
      end
      row_near       = ({4'd0, entry_row} == following) || ({4'd0, entry_row} + 6'd1 == following);
      column_near    = ({4'd0, entry_column} == following) || ({4'd0, entry_column} + 6'd1 == following);
      corner         = row_near && column_near;
      pivot          = (entry_column == 2'd0) && ((pair == 4) || (pair % 4 == 1));
      pivot_register = (pair % 4 == 0) ? 5'd6 : (pair < 4) ? 5'd7 : 5'd30;

      if (following_on && window_hit && !(pair < 4 && entry_row == entry_column)) begin
        pair_count[pair] = {corner && pivot, corner != pivot};
      end else begin
        pair_count[pair] = {1'b0, diagonal};
      end

      if (is_row) begin
        pair_first_register[pair] = P_ENTRY + 5'(pair / 4);
      end else if (corner) begin
        pair_first_register[pair] = P_ENTRY + {2'd0, {4'd0, entry_row} == following,
                                               {4'd0, entry_column} == following, 1'(pair / 4)};
      end else begin
        pair_first_register[pair] = pivot_register;
      end
      pair_second_register[pair] = pivot_register;
    end
  end

  // ==========================================================================
  // Lanes of the round
  // ==========================================================================
  logic [LANES-1:0]      lane_taken;
  logic [LANES-1:0][3:0] lane_read_bank;
  logic [LANES-1:0][4:0] lane_read_word;
  logic [LANES-1:0][3:0] lane_write_bank;
  logic [LANES-1:0][4:0] lane_write_word;

  always_comb begin
    lane_taken      = '0;
    lane_read_bank  = '0;
    lane_read_word  = '0;
    lane_write_bank = '0;
    lane_write_word = '0;
    for (int lane = 0; lane < ROUND; lane++) begin
      lane_taken[lane] = |pick[lane];
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pick[lane][pair]) begin
          lane_read_bank[lane]  |= step[1] ? second_bank[pair] : first_bank[pair];
          lane_read_word[lane]  |= step[1] ? second_word[pair] : first_word[pair];
          lane_write_bank[lane] |= step[0] ? second_bank[pair] : first_bank[pair];
          lane_write_word[lane] |= step[0] ? second_word[pair] : first_word[pair];
        end
      end
    end
  end

  // ==========================================================================
  // Entry of a forward group
  // ==========================================================================
  // The corner pass of the first window reads column -1, which stands in the
  // bank of column 0 at the word before its own.
  logic       entry_axis;
  logic [3:0] entry_row;
  logic [3:0] entry_half;
  logic       entry_odd;
  logic       entry_before;
  logic [4:0] entry_register;
  logic [3:0] forward_bank;
  logic [4:0] forward_word;
  logic       forward_last;

  always_comb begin
    entry_axis     = index[0];
    entry_row      = 4'd0;
    entry_half     = 4'd0;
    entry_odd      = 1'b0;
    entry_before   = 1'b0;
    entry_register = P_ENTRY + {1'b0, index};
    case (code)
      PASS_PIVOT_ENTRIES: begin
        entry_row  = a[3:0] + {1'b0, index[3:1]};
        entry_half = b[4:1];
        entry_odd  = b[0];
      end
      PASS_CORNER: begin
        entry_row    = a[3:0] - 4'd1 + {3'd0, index[2]};
        entry_half   = index[1] ? a[4:1] : 4'((a - 5'd1) >> 1);
        entry_odd    = index[1] ? a[0] : !a[0];
        entry_before = !index[1] && a_zero;
      end
      PASS_ITERATION_START: begin
        entry_axis     = (index != 4'd1);
        entry_row      = {3'd0, index != 4'd0};
        entry_register = (index == 4'd0) ? 5'd6 : (index == 4'd1) ? 5'd7 : 5'd30;
      end
      PASS_ROW_PASS: begin
        entry_row      = a[3:0] + 4'd2;
        entry_half     = a_next[4:1];
        entry_odd      = !a[0];
        entry_register = P_ENTRY + 5'd2 + {4'd0, index[0]};
      end
      default: begin
      end
    endcase

    forward_bank = AXIS_BANK[entry_axis] + (entry_before ? 4'd0 : entry_half);
    forward_word = entry_before ? {entry_row + 4'd11, 1'b1} : {entry_row + 4'd12, entry_odd};
  end

  assign forward_last = (is_pivot && index == 4'd3) || (is_corner && index == 4'd7)
                        || (is_start && first_iteration && index == 4'd2) || (is_row && row_forward && index == 4'd1);

  // ==========================================================================
  // Shift of the diagonal
  // ==========================================================================
  logic [3:0] shift_bank;
  logic [4:0] shift_word;
  logic       shift_write;
  logic [4:0] shift_register;
  logic       shift_last;

  assign shift_bank     = 4'd10 + {1'b0, index[3:1]};
  assign shift_word     = {index + 4'd12, index[0]};
  assign shift_write    = (is_start && index == 4'd0)
                          || (following_on && ({2'd0, index} + 6'd1 == following || {2'd0, index} == following));
  assign shift_register = (is_start || (is_end && {2'd0, index} + 6'd1 == following)) ? P_ENTRY : P_ENTRY + 5'd6;
  assign shift_last     = (is_start || is_end) ? ({1'b0, index} + 5'd1 == a)
                          : is_row ? ({1'b0, index} + 5'd1 == b) : (index == 4'd3);

  // ==========================================================================
  // Scalar writes of the rotation
  // ==========================================================================
  // Entries for the rotation unit, one a cycle in round order, which is lane
  // order. Slot i lands in t + 9 + i, but every lane gives its word in t + 9
  // only, so the word of a slot must be taken from its lane in t + 9 and held.
  // At most one pair of each axis writes such an entry in a round (one pair
  // an axis in a column rotation, one column k in the row pass), and the pair
  // of axis 0 comes first.
  logic [SLOTS-1:0]      rotate_write;
  logic [SLOTS-1:0][4:0] rotate_register;
  logic [SLOTS-1:0][2:0] rotate_lane;
  logic [4:0]            rotate_scalar;
  logic [1:0][1:0]       axis_count;
  logic [1:0][4:0]       axis_first_register;
  logic [1:0][4:0]       axis_second_register;
  logic [1:0][2:0]       axis_lane;

  always_comb begin
    axis_count           = '0;
    axis_first_register  = '0;
    axis_second_register = '0;
    axis_lane            = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (batch[pair] && pair_count[pair] != 2'd0) begin
        axis_count[pair / 4]           |= pair_count[pair];
        axis_first_register[pair / 4]  |= pair_first_register[pair];
        axis_second_register[pair / 4] |= pair_second_register[pair];
      end
      for (int slot = 0; slot < ROUND; slot++) begin
        if (pick[slot][pair] && pair_count[pair] != 2'd0) begin
          axis_lane[pair / 4] |= 3'(slot);
        end
      end
    end
  end

  always_comb begin
    logic low_one;
    logic low_two;
    logic high_one;
    logic high_two;
    low_one  = (axis_count[0] == 2'd1);
    low_two  = axis_count[0][1];
    high_one = (axis_count[1] != 2'd0);
    high_two = axis_count[1][1];

    rotate_write    = '0;
    rotate_register = '0;
    rotate_lane     = '0;
    if (low_one || low_two) begin
      rotate_write[0]    = 1'b1;
      rotate_register[0] = axis_first_register[0];
      rotate_lane[0]     = axis_lane[0];
    end else if (high_one) begin
      rotate_write[0]    = 1'b1;
      rotate_register[0] = axis_first_register[1];
      rotate_lane[0]     = axis_lane[1];
    end
    if (low_two) begin
      rotate_write[1]    = 1'b1;
      rotate_register[1] = axis_second_register[0];
      rotate_lane[1]     = axis_lane[0];
    end else if (low_one && high_one) begin
      rotate_write[1]    = 1'b1;
      rotate_register[1] = axis_first_register[1];
      rotate_lane[1]     = axis_lane[1];
    end else if (!low_one && high_two) begin
      rotate_write[1]    = 1'b1;
      rotate_register[1] = axis_second_register[1];
      rotate_lane[1]     = axis_lane[1];
    end
    if (low_two && high_one) begin
      rotate_write[2]    = 1'b1;
      rotate_register[2] = axis_first_register[1];
      rotate_lane[2]     = axis_lane[1];
    end else if (low_one && high_two) begin
      rotate_write[2]    = 1'b1;
      rotate_register[2] = axis_second_register[1];
      rotate_lane[2]     = axis_lane[1];
    end
    if (low_two && high_two) begin
      rotate_write[3]    = 1'b1;
      rotate_register[3] = axis_second_register[1];
      rotate_lane[3]     = axis_lane[1];
    end
  end

  // cosine or sine of the rotation
  always_comb begin
    logic [3:0] rotation_index;
    rotation_index = is_similarity ? b[3:0] : line[3:0];
    rotate_scalar  = {rotation_index + 4'd4, step[0] ^ step[1]};
  end

  // ==========================================================================
  // Group of the current state
  // ==========================================================================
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
    want_scalar                = shift_group || rotate_group;
    want_scalar_register       = '0;
    want_scalar_write          = '0;
    want_scalar_write_register = '0;
    want_scalar_write_delay    = '0;
    want_exponent              = '0;
    want_va_read               = 1'b0;
    want_va_read_entry         = '0;
    want_va_write              = 1'b0;
    want_va_write_entry        = '0;

    f_mac_valid            = '0;
    f_x_select             = '0;
    f_x_part               = '0;
    f_x_conj               = '0;
    f_y_select             = '0;
    f_y_conj               = '0;
    f_vr_read_a            = '0;
    f_vr_read_b            = '0;
    f_pair                 = '0;
    f_acc_index            = '0;
    f_acc_op               = '0;
    f_acc_exponent_select  = '0;
    f_acc_exponent         = '0;
    f_preload              = '0;
    f_preload_select       = '0;
    f_preload_negate       = '0;
    f_hermitian            = '0;
    f_tree                 = '0;
    f_acc_close            = '0;
    f_dump                 = '0;
    f_dump_acc             = '0;
    f_drive                = '0;
    f_vr_load              = '0;
    f_vr_load_index        = '0;
    f_norm_valid           = '0;
    f_norm_acc             = '0;
    f_norm_pair            = '0;
    f_norm_exponent_select = '0;
    f_norm_exponent        = '0;
    f_norm_to_vr           = '0;
    f_norm_vr_index        = '0;
    f_register_conj        = '0;
    f_register_tight       = '0;
    f_norm_diagonal        = '0;
    f_read_enable          = '0;
    f_read_bank            = '0;
    f_read_address         = '0;
    f_write_enable         = '0;
    f_write_bank           = '0;
    f_write_address        = '0;
    f_scalar_read          = shift_group || rotate_group;
    f_scalar_read_index    = '0;
    f_scalar_write_lane    = '0;

    // banks: the groups of one lane, then those of the round, whose banks
    // differ from pair to pair
    for (int bank = 0; bank < 16; bank++) begin
      if (forward_group && forward_bank == 4'(bank)) begin
        want_read[bank]          = 1'b1;
        want_read_address[bank] |= forward_word;
      end
      if (shift_group && {1'b0, index[3:1]} == OFFSET[0][bank]) begin
        want_read[bank]           = 1'b1;
        want_read_address[bank]  |= shift_word;
        want_write[bank]          = 1'b1;
        want_write_address[bank] |= shift_word;
        want_write_delay[bank]   |= WRITE_DELAY;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (rotate_group && batch[pair] && (step[1] ? second_hit[pair][bank] : first_hit[pair][bank])) begin
          want_read[bank]          = 1'b1;
          want_read_address[bank] |= step[1] ? second_word[pair] : first_word[pair];
        end
        if (update_group && batch[pair] && (step[0] ? second_hit[pair][bank] : first_hit[pair][bank])) begin
          want_write[bank]          = 1'b1;
          want_write_address[bank] |= step[0] ? second_word[pair] : first_word[pair];
          want_write_delay[bank]   |= WRITE_DELAY;
        end
      end
    end

    // scalar reads
    if (shift_group) begin
      want_scalar_register = P_SHIFT;
      f_scalar_read_index  = P_SHIFT;
    end
    if (rotate_group) begin
      want_scalar_register = rotate_scalar;
      f_scalar_read_index  = rotate_scalar;
    end

    // scalar writes
    if (forward_group) begin
      want_scalar_write[0]          = 1'b1;
      want_scalar_write_register[0] = entry_register;
      want_scalar_write_delay[0]    = SCALAR_DELAY;
    end
    if (shift_group && shift_write) begin
      want_scalar_write[0]          = 1'b1;
      want_scalar_write_register[0] = shift_register;
      want_scalar_write_delay[0]    = SCALAR_DELAY;
    end
    if (update_group) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        want_scalar_write[slot]          = rotate_write[slot];
        want_scalar_write_register[slot] = rotate_register[slot];
        want_scalar_write_delay[slot]    = rotate_write[slot] ? SCALAR_DELAY + 4'(slot) : 4'd0;
        f_scalar_write_lane[slot]        = rotate_lane[slot];
      end
    end

    // entry to a scalar register, exact copy through lane 0
    if (forward_group) begin
      f_read_enable[0]          = 1'b1;
      f_read_bank[0]            = forward_bank;
      f_read_address[0]         = forward_word;
      f_mac_valid[0]            = 1'b1;
      f_y_select[0]             = Y_ONE;
      f_acc_op[0]               = OPERATION_LOAD;
      f_acc_exponent_select[0]  = EXPONENT_PRODUCT;
      f_norm_valid[0]           = 1'b1;
      f_norm_exponent_select[0] = OUTPUT_KEEP;
    end

    // shift off or back on the diagonal of Psi_az, rounded as the scalar add
    if (shift_group) begin
      f_read_enable[0]          = 1'b1;
      f_read_bank[0]            = shift_bank;
      f_read_address[0]         = shift_word;
      f_write_enable[0]         = 1'b1;
      f_write_bank[0]           = shift_bank;
      f_write_address[0]        = shift_word;
      f_mac_valid[0]            = 1'b1;
      f_x_select[0]             = X_BROADCAST;
      f_y_select[0]             = Y_ONE;
      f_acc_op[0]               = is_start ? OPERATION_SUB : OPERATION_ADD;
      f_acc_exponent_select[0]  = EXPONENT_LARGER;
      f_preload[0]              = 1'b1;
      f_preload_select[0]       = PRELOAD_BANK;
      f_norm_valid[0]           = 1'b1;
      f_norm_exponent_select[0] = OUTPUT_AUTOMATIC;
    end

    // Rotation pairs, four groups a round: c X1 into ACC0, s X1 into ACC1,
    // then X2 with the first product rebased to the larger exponent. A rebase
    // never follows a write of its own accumulator from the cycle before,
    // because the group of the other accumulator lies between.
    if (rotate_group) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_taken[lane]) begin
          f_read_enable[lane]         = 1'b1;
          f_read_bank[lane]           = lane_read_bank[lane];
          f_read_address[lane]        = lane_read_word[lane];
          f_mac_valid[lane]           = 1'b1;
          f_acc_index[lane]           = {1'b0, step[0]};
          f_y_conj[lane]              = step[1] ? (!step[0] && columns) : (step[0] && !columns);
          f_acc_op[lane]              = step[1] ? OPERATION_ADD : OPERATION_LOAD;
          f_acc_exponent_select[lane] = step[1] ? EXPONENT_LARGER : EXPONENT_PRODUCT;
        end
        if (lane_taken[lane] && step[1]) begin
          f_preload[lane]              = 1'b1;
          f_preload_select[lane]       = PRELOAD_REBASE;
          f_preload_negate[lane]       = step[0];
          f_write_enable[lane]         = 1'b1;
          f_write_bank[lane]           = lane_write_bank[lane];
          f_write_address[lane]        = lane_write_word[lane];
          f_norm_valid[lane]           = 1'b1;
          f_norm_acc[lane]             = {1'b0, step[0]};
          f_norm_exponent_select[lane] = OUTPUT_AUTOMATIC;
        end
      end
    end
  end

  // ==========================================================================
  // Next state
  // ==========================================================================
  logic [1:0] next_phase;
  logic [3:0] next_index;
  logic [4:0] next_rotation;
  logic [7:0] next_remaining;
  logic [1:0] next_step;
  logic       finish;

  always_comb begin
    next_phase     = phase;
    next_index     = index + 4'd1;
    next_rotation  = rotation;
    next_remaining = remaining;
    next_step      = step;
    finish         = 1'b0;

    if (forward_group && forward_last) begin
      next_index = 4'd0;
      if (is_row && !b_zero) begin
        next_phase     = PHASE_ROTATE;
        next_remaining = all_pairs;
      end else begin
        finish = 1'b1;
      end
    end

    if (shift_group && shift_last) begin
      next_index = 4'd0;
      if (is_start && first_iteration) begin
        next_phase = PHASE_FORWARD;
      end else begin
        finish = 1'b1;
      end
    end

    if (rotate_group) begin
      next_step  = step + 2'd1;
      next_index = index;
      if (step == 2'd3) begin
        next_remaining = remaining & ~batch;
        if (round_empty) begin
          next_remaining = all_pairs;
          if (is_similarity && rotation == 5'd0) begin
            next_rotation = 5'd1;
          end else if (is_end && {1'b0, rotation} + 6'd1 < {1'b0, b}) begin
            next_rotation = rotation + 5'd1;
          end else if (is_end) begin
            next_phase = PHASE_SHIFT;
            next_index = 4'd0;
          end else begin
            finish = 1'b1;
          end
        end
      end
    end
  end

  assign last = finish;

  // ==========================================================================
  // State update
  // ==========================================================================
  // An unissued first group keeps the start state, so that the word may be
  // held with fresh low from the next cycle on.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q     <= PHASE_FORWARD;
      index_q     <= '0;
      rotation_q  <= '0;
      remaining_q <= '0;
      step_q      <= '0;
    end else if (issue) begin
      phase_q     <= next_phase;
      index_q     <= next_index;
      rotation_q  <= next_rotation;
      remaining_q <= next_remaining;
      step_q      <= next_step;
    end else if (fresh) begin
      phase_q     <= phase;
      index_q     <= index;
      rotation_q  <= rotation;
      remaining_q <= remaining;
      step_q      <= step;
    end
  end

endmodule
