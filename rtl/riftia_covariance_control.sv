// ----------------------------------------------------------------------------
// riftia_covariance_control.sv : next detection's covariance in free lane cycles
// ----------------------------------------------------------------------------

module riftia_covariance_control #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,

  // sequencer
  input  logic                       covariance_start,
  output logic                       covariance_done,

  // current detection's lane groups
  input  logic                       group_valid,
  input  logic                       cycle_held,

  // column bound unit and column exponents
  input  logic [15:0]                bound_pending,
  input  logic [15:0][7:0]           column_exponent,
  output logic                       diagonal_start,
  output logic                       diagonal_last,
  output logic                       diagonal_covariance,

  // loader read ports, two a lane
  output logic [LANES-1:0][4:0]      lane_subarray,
  output logic [LANES-1:0][3:0]      lane_element,
  output logic [LANES-1:0][4:0]      partner_subarray,
  output logic [LANES-1:0][3:0]      partner_element,

  // lane fields of the operand cycle
  output logic [LANES-1:0]           mac_valid,
  output logic [LANES-1:0][2:0]      x_select,
  output logic [LANES-1:0][2:0]      y_select,
  output logic [LANES-1:0]           y_conj,
  output logic [LANES-1:0][1:0]      acc_index,
  output logic [LANES-1:0][1:0]      acc_op,
  output logic [LANES-1:0]           acc_close,

  // lane fields of the normalise cycle
  output logic [LANES-1:0]           norm_valid,
  output logic [LANES-1:0][1:0]      norm_acc,
  output logic [LANES-1:0][1:0]      norm_exponent_select,
  output logic [LANES-1:0][7:0]      norm_exponent,
  output logic [LANES-1:0]           norm_diagonal,

  // lane bank writes
  output logic [LANES-1:0]           write_enable,
  output logic [LANES-1:0][3:0]      write_bank,
  output logic [LANES-1:0][4:0]      write_address,
  output logic [LANES-1:0]           write_covariance
);

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================
  localparam int PRODUCTS         = 50;
  localparam int WRITE_DELAY      = 8;
  localparam int DIAGONAL_BATCHES = (8 + LANES - 1) / LANES;
  localparam int OFF_BATCHES      = (64 + LANES - 1) / LANES;

  localparam logic [2:0] X_LOADER         = 3'd1;
  localparam logic [2:0] Y_PARTNER        = 3'd4;
  localparam logic [1:0] ACC2             = 2'd2;
  localparam logic [1:0] OPERATION_LOAD   = 2'd1;
  localparam logic [1:0] OPERATION_ADD    = 2'd2;
  localparam logic [1:0] SOURCE_RESULT    = 2'd2;
  localparam logic [1:0] OUTPUT_AUTOMATIC = 2'd1;

  localparam logic [2:0] STATE_IDLE          = 3'd0;
  localparam logic [2:0] STATE_DIAGONAL      = 3'd1;
  localparam logic [2:0] STATE_DIAGONAL_TAIL = 3'd2;
  localparam logic [2:0] STATE_BOUNDS        = 3'd3;
  localparam logic [2:0] STATE_OFF           = 3'd4;
  localparam logic [2:0] STATE_OFF_TAIL      = 3'd5;

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Off-diagonal entry q is the q-th (row, column) with column > row and
  // row + column <= 15, in row order, as {row, column}.
  typedef logic [63:0][7:0] entry_table_t;

  function automatic entry_table_t off_entries();
    entry_table_t table_value;
    int           count;
    table_value = '0;
    count       = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = row + 1; column < 16 - row; column++) begin
        table_value[count] = {4'(row), 4'(column)};
        count++;
      end
    end
    return table_value;
  endfunction

  localparam entry_table_t OFF_ENTRY = off_entries();

  typedef struct packed {
    logic       valid;
    logic [3:0] row;
    logic [3:0] column;
  } entry_t;

  // entry of a lane in batch b: number b L + lane of its part
  function automatic entry_t entry_of(input logic off, input logic [5:0] batch, input int lane);
    logic [8:0] index;
    entry_t     entry;
    index = 9'(batch) * 9'(LANES) + 9'(lane);
    if (off) begin
      entry.valid  = (index < 9'd64);
      entry.row    = OFF_ENTRY[index[5:0]][7:4];
      entry.column = OFF_ENTRY[index[5:0]][3:0];
    end else begin
      entry.valid  = (index < 9'd8);
      entry.row    = index[3:0];
      entry.column = index[3:0];
    end
    return entry;
  endfunction

  // a(row, column), row <= column, is word row of bank column/2 for an even
  // column and word column + row for an odd one
  function automatic logic [7:0] location(input logic [3:0] row, input logic [3:0] column);
    return {column[3:1], (column[0] ? 5'(column) : 5'd0) + 5'(row)};
  endfunction

  // ==========================================================================
  // Cycle sharing
  // ==========================================================================
  logic [2:0] state_q;
  logic       off_q;
  logic [5:0] batch_q;
  logic [5:0] product_q;

  logic [LANES-1:0][1:0] pending_q;
  logic                  products_now;
  logic                  free;
  logic                  slot;
  logic                  take_product;
  logic                  closing;
  logic                  last_batch;
  logic                  last_close;

  always_comb begin
    case (state_q)
      STATE_IDLE:     products_now = covariance_start;
      STATE_DIAGONAL: products_now = 1'b1;
      STATE_BOUNDS:   products_now = (bound_pending == 16'd0);
      STATE_OFF:      products_now = 1'b1;
      default:        products_now = 1'b0;
    endcase
  end

  // a cycle goes to the covariance only where the current detection neither
  // issues a group nor holds it for a normalise of an earlier group
  assign free         = !group_valid && !cycle_held;
  assign slot         = free && (products_now || (pending_q != '0));
  assign take_product = slot && products_now;
  assign last_batch   = off_q ? (batch_q == 6'(OFF_BATCHES - 1)) : (batch_q == 6'(DIAGONAL_BATCHES - 1));
  assign closing      = take_product && (product_q == 6'(PRODUCTS - 1));
  assign last_close   = closing && last_batch;

  // ==========================================================================
  // Product counters: the product of the next slot
  // ==========================================================================
  logic       step_off;
  logic [5:0] step_batch;
  logic [5:0] step_product;

  always_comb begin
    step_off     = off_q;
    step_batch   = batch_q;
    step_product = product_q + 6'd1;
    if (product_q == 6'(PRODUCTS - 1)) begin
      step_product = 6'd0;
      step_batch   = batch_q + 6'd1;
      if (last_batch) begin
        step_batch = 6'd0;
        step_off   = !off_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      off_q     <= 1'b0;
      batch_q   <= 6'd0;
      product_q <= 6'd0;
    end else if (take_product) begin
      off_q     <= step_off;
      batch_q   <= step_batch;
      product_q <= step_product;
    end
  end

  // ==========================================================================
  // Loader addresses
  // ==========================================================================
  // Product m of entry (i, j) multiplies subarray m/2: forward x(i) conj x(j),
  // backward x(15-j) conj x(15-i). The loader answers two cycles after the
  // address, which is the operand cycle of the next slot. The choice between
  // the two address sets depends on this cycle's group_valid, so it is made
  // after the lookups.
  typedef struct packed {
    logic [4:0] subarray;
    logic [3:0] lane_element;
    logic [3:0] partner_element;
  } address_t;

  function automatic address_t address_of(input logic off, input logic [5:0] batch, input logic [5:0] product,
                                          input int lane);
    entry_t   entry;
    address_t address;
    entry            = entry_of(off, batch, lane);
    address.subarray = product[5:1];
    if (product[0]) begin
      address.lane_element    = 4'd15 - entry.column;
      address.partner_element = 4'd15 - entry.row;
    end else begin
      address.lane_element    = entry.row;
      address.partner_element = entry.column;
    end
    return address;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    address_t address_now;
    address_t address_step;
    address_t address;

    assign address_now  = address_of(off_q, batch_q, product_q, lane);
    assign address_step = address_of(step_off, step_batch, step_product, lane);
    assign address      = take_product ? address_step : address_now;

    assign lane_subarray[lane]    = address.subarray;
    assign lane_element[lane]     = address.lane_element;
    assign partner_subarray[lane] = address.subarray;
    assign partner_element[lane]  = address.partner_element;
  end

  // ==========================================================================
  // Write placement
  // ==========================================================================
  // An entry closes into the ACC2 result register with its last product, and
  // its two words a(i,j) and a(15-j,15-i) are normalised from there. In every
  // slot the waiting words are taken in lane order, target before mirror, each
  // where its lane's normaliser and its bank's write port are still free, as
  // the cycle model places them one after the other. The choice is formed as
  // if the cycle were a slot, so that group_valid only gates it.
  logic                  pending_off_q;
  logic [5:0]            pending_batch_q;
  logic                  written_q;

  logic [LANES-1:0][1:0] offer;
  logic [LANES-1:0]      offer_lane;
  logic [LANES-1:0][2:0] offer_bank;
  logic [LANES-1:0][4:0] offer_address;
  logic [LANES-1:0][3:0] offer_column;
  logic                  offer_last;
  logic [LANES-1:0][1:0] place;
  logic                  placed_any;

  always_comb begin
    logic [7:0]       bank_taken;
    entry_t           entry;
    logic [1:0][3:0]  target_row;
    logic [1:0][3:0]  target_column;
    logic [1:0][7:0]  target_location;

    bank_taken    = '0;
    offer         = '0;
    offer_lane    = '0;
    offer_bank    = '0;
    offer_address = '0;
    offer_column  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry            = entry_of(pending_off_q, pending_batch_q, lane);
      target_row[0]    = entry.row;
      target_column[0] = entry.column;
      target_row[1]    = 4'd15 - entry.column;
      target_column[1] = 4'd15 - entry.row;
      for (int target = 0; target < 2; target++) begin
        target_location[target] = location(target_row[target], target_column[target]);
        if (pending_q[lane][target] && !offer_lane[lane] && !bank_taken[target_location[target][7:5]]) begin
          offer[lane][target]                      = 1'b1;
          offer_lane[lane]                         = 1'b1;
          offer_bank[lane]                         = target_location[target][7:5];
          offer_address[lane]                      = target_location[target][4:0];
          offer_column[lane]                       = target_column[target];
          bank_taken[target_location[target][7:5]] = 1'b1;
        end
      end
    end
  end

  assign offer_last = (offer != '0) && ((pending_q & ~offer) == '0);
  assign place      = slot ? offer : '0;
  assign placed_any = slot && (offer != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q       <= '0;
      pending_off_q   <= 1'b0;
      pending_batch_q <= 6'd0;
      written_q       <= 1'b0;
    end else begin
      pending_q <= pending_q & ~place;
      if (closing) begin
        pending_off_q   <= off_q;
        pending_batch_q <= batch_q;
        for (int lane = 0; lane < LANES; lane++) begin
          if (entry_of(off_q, batch_q, lane).valid)
            pending_q[lane] <= 2'b11;
        end
      end
      if (state_q == STATE_IDLE)
        written_q <= 1'b0;
      else if (placed_any)
        written_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Sequence of the parts
  // ==========================================================================
  typedef struct packed {
    logic [LANES-1:0]      enable;
    logic [LANES-1:0][2:0] bank;
    logic [LANES-1:0][4:0] address;
    logic                  diagonal;
    logic                  first;
    logic                  last_diagonal;
    logic                  last_off;
  } write_t;

  write_t write_q [1:WRITE_DELAY];
  write_t write_out;

  // the last stage in true polarity
  assign write_out = (WRITE_DELAY % 2 == 0) ? ~write_q[WRITE_DELAY] : write_q[WRITE_DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE:
          if (covariance_start)
            state_q <= STATE_DIAGONAL;
        STATE_DIAGONAL:
          if (last_close)
            state_q <= STATE_DIAGONAL_TAIL;
        STATE_DIAGONAL_TAIL:
          if (write_out.last_diagonal)
            state_q <= STATE_BOUNDS;
        STATE_BOUNDS:
          if (take_product)
            state_q <= STATE_OFF;
        STATE_OFF:
          if (last_close)
            state_q <= STATE_OFF_TAIL;
        STATE_OFF_TAIL:
          if (write_out.last_off)
            state_q <= STATE_IDLE;
        default:
          state_q <= STATE_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Slot to bank write: lane fields in p + 1, bank port in p + 8
  // ==========================================================================
  write_t placed_write;

  always_comb begin
    placed_write.enable        = slot ? offer_lane : '0;
    placed_write.bank          = offer_bank;
    placed_write.address       = offer_address;
    placed_write.diagonal      = !pending_off_q;
    placed_write.first         = placed_any && !written_q;
    placed_write.last_diagonal = slot && offer_last && (state_q == STATE_DIAGONAL_TAIL);
    placed_write.last_off      = slot && offer_last && (state_q == STATE_OFF_TAIL);
  end

  // Every stage holds the complement of the stage before it, so that the
  // flops of the delay line chain without an inverter between them.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= WRITE_DELAY; stage++) begin
        write_q[stage].enable        <= (stage % 2 == 0) ? '1 : '0;
        write_q[stage].first         <= (stage % 2 == 0);
        write_q[stage].last_diagonal <= (stage % 2 == 0);
        write_q[stage].last_off      <= (stage % 2 == 0);
      end
    end else begin
      write_q[1].enable        <= placed_write.enable;
      write_q[1].first         <= placed_write.first;
      write_q[1].last_diagonal <= placed_write.last_diagonal;
      write_q[1].last_off      <= placed_write.last_off;
      for (int stage = 2; stage <= WRITE_DELAY; stage++) begin
        write_q[stage].enable        <= ~write_q[stage - 1].enable;
        write_q[stage].first         <= ~write_q[stage - 1].first;
        write_q[stage].last_diagonal <= ~write_q[stage - 1].last_diagonal;
        write_q[stage].last_off      <= ~write_q[stage - 1].last_off;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_q[1].bank     <= placed_write.bank;
    write_q[1].address  <= placed_write.address;
    write_q[1].diagonal <= placed_write.diagonal;
    for (int stage = 2; stage <= WRITE_DELAY; stage++) begin
      write_q[stage].bank     <= ~write_q[stage - 1].bank;
      write_q[stage].address  <= ~write_q[stage - 1].address;
      write_q[stage].diagonal <= ~write_q[stage - 1].diagonal;
    end
  end

  // ==========================================================================
  // Lane field registers
  // ==========================================================================
  logic [LANES-1:0]      product_valid_q;
  logic                  product_first_q;
  logic                  product_close_q;
  logic [LANES-1:0][7:0] exponent_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        product_valid_q[lane] <= take_product && entry_of(off_q, batch_q, lane).valid;
      end
    end
    product_first_q <= (product_q == 6'd0);
    product_close_q <= (product_q == 6'(PRODUCTS - 1));
    for (int lane = 0; lane < LANES; lane++) begin
      exponent_q[lane] <= column_exponent[offer_column[lane]];
    end
  end

  logic done_q;

  always_ff @(posedge clk) begin
    if (reset)
      done_q <= 1'b0;
    else
      done_q <= write_out.last_off;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // Every field is zero outside the covariance's own cycles, so that the
  // engine can join them with the lane control's fields by OR.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mac_valid[lane]            = product_valid_q[lane];
      x_select[lane]             = product_valid_q[lane] ? X_LOADER : 3'd0;
      y_select[lane]             = product_valid_q[lane] ? Y_PARTNER : 3'd0;
      y_conj[lane]               = product_valid_q[lane];
      acc_index[lane]            = product_valid_q[lane] ? ACC2 : 2'd0;
      acc_op[lane]               = !product_valid_q[lane] ? 2'd0 : (product_first_q ? OPERATION_LOAD : OPERATION_ADD);
      acc_close[lane]            = product_valid_q[lane] && product_close_q;

      norm_valid[lane]           = write_q[1].enable[lane];
      norm_acc[lane]             = write_q[1].enable[lane] ? SOURCE_RESULT : 2'd0;
      norm_diagonal[lane]        = write_q[1].enable[lane] && write_q[1].diagonal;
      norm_exponent_select[lane] = norm_diagonal[lane] ? OUTPUT_AUTOMATIC : 2'd0;
      norm_exponent[lane]        = (write_q[1].enable[lane] && !write_q[1].diagonal) ? exponent_q[lane] : 8'd0;

      write_enable[lane]         = write_out.enable[lane];
      write_covariance[lane]     = write_out.enable[lane];
      write_bank[lane]           = write_out.enable[lane] ? {1'b0, write_out.bank[lane]} : 4'd0;
      write_address[lane]        = write_out.enable[lane] ? write_out.address[lane] : 5'd0;
    end
  end

  assign diagonal_start      = write_out.first;
  assign diagonal_last       = write_out.last_diagonal;
  assign diagonal_covariance = (write_out.enable != '0) && write_out.diagonal;
  assign covariance_done     = done_q;

  // ==========================================================================
  // Control checks
  // ==========================================================================
  // The ACC2 result register holds one entry a lane, so every word of a batch
  // must be placed before the next batch closes; with 50 products an entry
  // and at least one word placed a slot, the schedule always achieves this.
  logic [1:0] reset_history_q = 2'b11;
  logic       checking;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[0], reset};
  end

  assign checking = !reset && (reset_history_q == 2'b00);

  always @(posedge clk) begin
    if (checking) begin
      assert (!(closing && (pending_q & ~place) != '0))
        else $error("covariance control: a batch closes over words not yet written");
      assert (!(covariance_start && state_q != STATE_IDLE))
        else $error("covariance control: start while a covariance runs");
    end
  end

endmodule
