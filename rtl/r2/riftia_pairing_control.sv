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
  localparam int NORMALISED = 9;
  localparam int PAIRS      = 8;
  localparam int SLOTS      = 4;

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
  localparam logic [2:0] X_BANK           = 3'd0;
  localparam logic [2:0] X_BROADCAST      = 3'd3;
  localparam logic [2:0] Y_BROADCAST      = 3'd0;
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

  // scalar registers of the pairing
  localparam int P_COSINE = 8;
  localparam int P_ENTRY  = 14;
  localparam int P_SHIFT  = 22;

  // ==========================================================================
  // Psi entries in the eigenvector banks
  // ==========================================================================
  // Entry (r, n) of Psi_a stands in bank 8 + 4a + 2 + n/2, word 24 + 2r + n%2.
  function automatic logic [3:0] psi_bank(input int axis, input int column);
    return 4'(10 + 4 * axis + column / 2);
  endfunction

  function automatic logic [4:0] psi_word(input int row, input int column);
    return 5'(24 + 2 * row + column % 2);
  endfunction

  // ==========================================================================
  // Pass word
  // ==========================================================================
  logic first_iteration;
  int   size;
  int   window;
  int   following;
  int   forwards;

  always_comb begin
    first_iteration = (int'(b) == int'(a) - 1) && (c == 5'd0);
    size            = 4;
    window          = int'(c);
    following       = 0;
    forwards        = 0;
    case (code)
      PASS_PIVOT_ENTRIES:   forwards = 4;
      PASS_CORNER:          forwards = 8;
      PASS_ITERATION_START: begin
        size     = int'(a);
        forwards = first_iteration ? 3 : 0;
      end
      PASS_ROW_PASS: begin
        size     = int'(b);
        forwards = (int'(a) + 1 < window) ? 2 : 0;
      end
      PASS_ITERATION_END: begin
        size      = int'(a);
        window    = int'(b);
        following = (c < b) ? int'(b) : int'(b) - 1;
      end
      default: begin
      end
    endcase
  end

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

  logic [7:0] all_pairs;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      all_pairs[pair] = (pair % 4 < size);
    end
  end

  // first group of a new pass word
  always_comb begin
    if (fresh) begin
      index     = 4'd0;
      rotation  = 5'd0;
      remaining = all_pairs;
      step      = 2'd0;
      case (code)
        PASS_SIMILARITY:      phase = PHASE_ROTATE;
        PASS_ITERATION_START: phase = (size != 0) ? PHASE_SHIFT : PHASE_FORWARD;
        PASS_ROW_PASS:        phase = (forwards != 0) ? PHASE_FORWARD : PHASE_ROTATE;
        PASS_ITERATION_END:   phase = (window != 0) ? PHASE_ROTATE : PHASE_SHIFT;
        default:              phase = PHASE_FORWARD;
      endcase
    end else begin
      phase     = phase_q;
      index     = index_q;
      rotation  = rotation_q;
      remaining = remaining_q;
      step      = step_q;
    end
  end

  // ==========================================================================
  // Rotation pairs and their rounds
  // ==========================================================================
  // Pair p is (axis p/4, place p%4): a column over rows r, r+1 for a row
  // rotation, a row over columns n, n+1 for a column rotation. The row pass
  // takes column k+1 first. A round takes the pairs in order while their banks
  // are free, at most one a lane; lane l holds the round's pair of rank l.
  logic                  columns;
  int                    line;
  int                    rotation_index;
  logic [PAIRS-1:0][3:0] first_bank;
  logic [PAIRS-1:0][4:0] first_word;
  logic [PAIRS-1:0][3:0] second_bank;
  logic [PAIRS-1:0][4:0] second_word;
  logic [PAIRS-1:0][1:0] first_row;
  logic [PAIRS-1:0][1:0] first_column;
  logic [PAIRS-1:0][1:0] second_row;
  logic [PAIRS-1:0][1:0] second_column;
  logic [PAIRS-1:0]      batch;
  logic [PAIRS-1:0][2:0] rank;
  logic [LANES-1:0]      lane_taken;
  logic [LANES-1:0]      lane_axis;
  logic [LANES-1:0][1:0] lane_row;
  logic [LANES-1:0][1:0] lane_column;
  logic [15:0]           banks_taken;
  int                    taken;
  int                    place;
  int                    lead;

  always_comb begin
    columns        = (code == PASS_ITERATION_END) || (code == PASS_SIMILARITY && rotation != 5'd0);
    line           = (code == PASS_ITERATION_END) ? int'(rotation) : int'(a);
    rotation_index = (code == PASS_SIMILARITY) ? int'(b) : line;
    lead           = int'(a) + 1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      place = pair % 4;
      if (code == PASS_ROW_PASS && lead < size) begin
        if (place == 0) begin
          place = lead;
        end else if (place - 1 < lead) begin
          place = place - 1;
        end
      end
      if (columns) begin
        first_row[pair]     = 2'(place);
        first_column[pair]  = 2'(line);
        second_row[pair]    = 2'(place);
        second_column[pair] = 2'(line + 1);
        first_bank[pair]    = psi_bank(pair / 4, line);
        first_word[pair]    = psi_word(place, line);
        second_bank[pair]   = psi_bank(pair / 4, line + 1);
        second_word[pair]   = psi_word(place, line + 1);
      end else begin
        first_row[pair]     = 2'(line);
        first_column[pair]  = 2'(place);
        second_row[pair]    = 2'(line + 1);
        second_column[pair] = 2'(place);
        first_bank[pair]    = psi_bank(pair / 4, place);
        first_word[pair]    = psi_word(line, place);
        second_bank[pair]   = psi_bank(pair / 4, place);
        second_word[pair]   = psi_word(line + 1, place);
      end
    end

    batch       = '0;
    rank        = '0;
    banks_taken = '0;
    taken       = 0;
    lane_taken  = '0;
    lane_axis   = '0;
    lane_row    = '0;
    lane_column = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (remaining[pair] && taken < LANES && !banks_taken[first_bank[pair]]
          && !banks_taken[second_bank[pair]]) begin
        batch[pair]                    = 1'b1;
        rank[pair]                     = 3'(taken);
        banks_taken[first_bank[pair]]  = 1'b1;
        banks_taken[second_bank[pair]] = 1'b1;
        // the entry that the lane writes in the third and fourth group
        lane_taken[taken]  = 1'b1;
        lane_axis[taken]   = (pair >= 4);
        lane_row[taken]    = step[0] ? second_row[pair] : first_row[pair];
        lane_column[taken] = step[0] ? second_column[pair] : first_column[pair];
        taken++;
      end
    end
  end

  // ==========================================================================
  // Entries that also go to the rotation unit
  // ==========================================================================
  // Registers of a written entry, in the order of the model's lists: the
  // diagonal of Psi_az of the next rotation (row pass), or the corner of the
  // next window and the first pivot, from the column rotation that writes the
  // entry last (iteration end).
  function automatic logic [2:0] forward_count(input int axis, input int row, input int column);
    int count;
    count = 0;
    if (code == PASS_ROW_PASS && forwards != 0 && row == int'(a) + 1 && column == int'(a) + 1) begin
      count = 1;
    end
    if (code == PASS_ITERATION_END && following != 0 && !(axis == 0 && row == column)
        && ((column < window - 1 ? column : window - 1) == int'(rotation))) begin
      if (row >= following - 1 && row <= following && column >= following - 1 && column <= following) begin
        count++;
      end
      if ((axis == 1 && row == 0 && column == 0) || (row == 1 && column == 0)) begin
        count++;
      end
    end
    return 3'(count);
  endfunction

  function automatic logic [4:0] forward_register(input int axis, input int row, input int column,
                                                  input int which);
    int found;
    int register;
    found    = 0;
    register = 0;
    if (code == PASS_ROW_PASS) begin
      register = P_ENTRY + axis;
    end else begin
      if (row >= following - 1 && row <= following && column >= following - 1 && column <= following) begin
        if (found == which) begin
          register = P_ENTRY + 2 * (2 * (row - following + 1) + column - following + 1) + axis;
        end
        found++;
      end
      if (found == which) begin
        if (row == 0) begin
          register = 6;
        end else if (axis == 0) begin
          register = 7;
        end else begin
          register = 30;
        end
      end
    end
    return 5'(register);
  endfunction

  // entry of a forward group
  logic [1:0] entry_axis;
  int         entry_row;
  int         entry_column;
  int         entry_register;

  always_comb begin
    entry_axis     = 2'(index[0]);
    entry_row      = 0;
    entry_column   = 0;
    entry_register = P_ENTRY + int'(index);
    case (code)
      PASS_PIVOT_ENTRIES: begin
        entry_row    = int'(a) + int'(index[3:1]);
        entry_column = int'(b);
      end
      PASS_CORNER: begin
        entry_row    = int'(a) - 1 + int'(index[2]);
        entry_column = int'(a) - 1 + int'(index[1]);
      end
      PASS_ITERATION_START: begin
        entry_axis     = (index == 4'd1) ? 2'd0 : 2'd1;
        entry_row      = (index == 4'd0) ? 0 : 1;
        entry_register = (index == 4'd0) ? 6 : (index == 4'd1) ? 7 : 30;
      end
      PASS_ROW_PASS: begin
        entry_row      = int'(a) + 2;
        entry_column   = int'(a) + 1;
        entry_register = P_ENTRY + 2 + int'(index[0]);
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Group of the current state
  // ==========================================================================
  logic [1:0] next_phase;
  logic [3:0] next_index;
  logic [4:0] next_rotation;
  logic [7:0] next_remaining;
  logic [1:0] next_step;
  logic       finish;
  int         slot;
  int         lane;
  int         row;
  int         count;
  logic [3:0] bank;
  logic [4:0] word;
  logic       subtract;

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
    f_scalar_read          = 1'b0;
    f_scalar_read_index    = '0;
    f_scalar_write_lane    = '0;

    next_phase     = phase;
    next_index     = index + 4'd1;
    next_rotation  = rotation;
    next_remaining = remaining;
    next_step      = step;
    finish         = 1'b0;
    slot           = 0;
    lane           = 0;
    row            = 0;
    count          = 0;
    bank           = '0;
    word           = '0;
    subtract       = (code == PASS_ITERATION_START);

    case (code)
      PASS_PIVOT_ENTRIES, PASS_CORNER: none = 1'b0;
      PASS_SIMILARITY:                 none = 1'b0;
      PASS_ITERATION_START:            none = (size == 0) && (forwards == 0);
      PASS_ROW_PASS:                   none = (size == 0) && (forwards == 0);
      PASS_ITERATION_END:              none = (size == 0);
      default:                         none = 1'b1;
    endcase

    if (!none) begin
      case (phase)

        // ---------------------------------------------------------------------
        // entry to a scalar register, exact copy through lane 0
        // ---------------------------------------------------------------------
        PHASE_FORWARD: begin
          bank = psi_bank(int'(entry_axis), entry_column);
          word = psi_word(entry_row, entry_column);
          want_read[bank]               = 1'b1;
          want_read_address[bank]       = word;
          want_scalar_write[0]          = 1'b1;
          want_scalar_write_register[0] = 5'(entry_register);
          want_scalar_write_delay[0]    = 4'(NORMALISED + 1);

          f_read_enable[0]          = 1'b1;
          f_read_bank[0]            = bank;
          f_read_address[0]         = word;
          f_mac_valid[0]            = 1'b1;
          f_x_select[0]             = X_BANK;
          f_y_select[0]             = Y_ONE;
          f_acc_op[0]               = OPERATION_LOAD;
          f_acc_exponent_select[0]  = EXPONENT_PRODUCT;
          f_norm_valid[0]           = 1'b1;
          f_norm_exponent_select[0] = OUTPUT_KEEP;
          f_scalar_write_lane[0]    = 3'd0;

          if (int'(index) == forwards - 1) begin
            next_index = 4'd0;
            if (code == PASS_ROW_PASS && size != 0) begin
              next_phase     = PHASE_ROTATE;
              next_remaining = all_pairs;
            end else begin
              finish = 1'b1;
            end
          end
        end

        // ---------------------------------------------------------------------
        // shift off or back on the diagonal of Psi_az, rounded as the scalar add
        // ---------------------------------------------------------------------
        PHASE_SHIFT: begin
          row  = int'(index);
          bank = psi_bank(0, row);
          word = psi_word(row, row);
          want_read[bank]           = 1'b1;
          want_read_address[bank]   = word;
          want_write[bank]          = 1'b1;
          want_write_address[bank]  = word;
          want_write_delay[bank]    = 4'(NORMALISED);
          want_scalar               = 1'b1;
          want_scalar_register      = 5'(P_SHIFT);
          if ((subtract && row == 0)
              || (!subtract && following != 0 && (row == following - 1 || row == following))) begin
            want_scalar_write[0]          = 1'b1;
            want_scalar_write_register[0] = (subtract || row == following - 1) ? 5'(P_ENTRY) : 5'(P_ENTRY + 6);
            want_scalar_write_delay[0]    = 4'(NORMALISED + 1);
          end

          f_read_enable[0]          = 1'b1;
          f_read_bank[0]            = bank;
          f_read_address[0]         = word;
          f_write_enable[0]         = 1'b1;
          f_write_bank[0]           = bank;
          f_write_address[0]        = word;
          f_scalar_read             = 1'b1;
          f_scalar_read_index       = 5'(P_SHIFT);
          f_mac_valid[0]            = 1'b1;
          f_x_select[0]             = X_BROADCAST;
          f_y_select[0]             = Y_ONE;
          f_acc_op[0]               = subtract ? OPERATION_SUB : OPERATION_ADD;
          f_acc_exponent_select[0]  = EXPONENT_LARGER;
          f_preload[0]              = 1'b1;
          f_preload_select[0]       = PRELOAD_BANK;
          f_norm_valid[0]           = 1'b1;
          f_norm_exponent_select[0] = OUTPUT_AUTOMATIC;
          f_scalar_write_lane[0]    = 3'd0;

          if (row == size - 1) begin
            next_index = 4'd0;
            if (code == PASS_ITERATION_START && forwards != 0) begin
              next_phase = PHASE_FORWARD;
            end else begin
              finish = 1'b1;
            end
          end
        end

        // ---------------------------------------------------------------------
        // rotation pairs, four groups a round: c X1 into ACC0, s X1 into ACC1,
        // then X2 with the first product rebased to the larger exponent
        // ---------------------------------------------------------------------
        // A rebase never follows a write of its own accumulator from the cycle
        // before, because the group of the other accumulator lies between.
        default: begin
          want_scalar          = 1'b1;
          want_scalar_register = 5'(P_COSINE + 2 * rotation_index + int'(step == 2'd1 || step == 2'd2));
          f_scalar_read        = 1'b1;
          f_scalar_read_index  = want_scalar_register;

          for (int pair = 0; pair < PAIRS; pair++) begin
            if (batch[pair]) begin
              lane = int'(rank[pair]);
              bank = step[1] ? second_bank[pair] : first_bank[pair];
              word = step[1] ? second_word[pair] : first_word[pair];
              want_read[bank]         = 1'b1;
              want_read_address[bank] = word;
              f_read_enable[lane]     = 1'b1;
              f_read_bank[lane]       = bank;
              f_read_address[lane]    = word;

              f_mac_valid[lane] = 1'b1;
              f_x_select[lane]  = X_BANK;
              f_y_select[lane]  = Y_BROADCAST;
              f_acc_index[lane] = 2'(step[0]);
              if (!step[1]) begin
                f_y_conj[lane]              = step[0] && !columns;
                f_acc_op[lane]              = OPERATION_LOAD;
                f_acc_exponent_select[lane] = EXPONENT_PRODUCT;
              end else begin
                f_y_conj[lane]              = !step[0] && columns;
                f_acc_op[lane]              = OPERATION_ADD;
                f_acc_exponent_select[lane] = EXPONENT_LARGER;
                f_preload[lane]             = 1'b1;
                f_preload_select[lane]      = PRELOAD_REBASE;
                f_preload_negate[lane]      = step[0];

                bank = step[0] ? second_bank[pair] : first_bank[pair];
                word = step[0] ? second_word[pair] : first_word[pair];
                want_write[bank]               = 1'b1;
                want_write_address[bank]       = word;
                want_write_delay[bank]         = 4'(NORMALISED);
                f_write_enable[lane]           = 1'b1;
                f_write_bank[lane]             = bank;
                f_write_address[lane]          = word;
                f_norm_valid[lane]             = 1'b1;
                f_norm_acc[lane]               = 2'(step[0]);
                f_norm_exponent_select[lane]   = OUTPUT_AUTOMATIC;

              end
            end
          end

          // Entries for the rotation unit, one a cycle in round order, which is
          // lane order. Slot i lands in t + 9 + i, but every lane gives its word
          // in t + 9 only, so the word of a slot must be taken from its lane in
          // t + 9 and held.
          if (step[1]) begin
            for (int lane_index = 0; lane_index < LANES; lane_index++) begin
              if (lane_taken[lane_index]) begin
                count = int'(forward_count(int'(lane_axis[lane_index]), int'(lane_row[lane_index]),
                                           int'(lane_column[lane_index])));
                for (int which = 0; which < 2; which++) begin
                  if (which < count && slot < SLOTS) begin
                    want_scalar_write[slot]          = 1'b1;
                    want_scalar_write_register[slot] = forward_register(int'(lane_axis[lane_index]),
                                                                        int'(lane_row[lane_index]),
                                                                        int'(lane_column[lane_index]), which);
                    want_scalar_write_delay[slot]    = 4'(NORMALISED + 1 + slot);
                    f_scalar_write_lane[slot]        = 3'(lane_index);
                    slot++;
                  end
                end
              end
            end
          end

          next_step  = step + 2'd1;
          next_index = index;
          if (step == 2'd3) begin
            next_remaining = remaining & ~batch;
            if ((remaining & ~batch) == '0) begin
              next_remaining = all_pairs;
              if (code == PASS_SIMILARITY && rotation == 5'd0) begin
                next_rotation = 5'd1;
              end else if (code == PASS_ITERATION_END && int'(rotation) + 1 < window) begin
                next_rotation = rotation + 5'd1;
              end else if (code == PASS_ITERATION_END) begin
                next_phase = PHASE_SHIFT;
                next_index = 4'd0;
              end else begin
                finish = 1'b1;
              end
            end
          end
        end
      endcase
    end

    last = finish;
  end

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
