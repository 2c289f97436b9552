// ----------------------------------------------------------------------------
// riftia_column_bound.sv : diagonal maximum and column exponent bounds
// ----------------------------------------------------------------------------

module riftia_column_bound #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // new diagonal words in their bank write cycle
  input  logic [LANES-1:0]       diagonal_valid,
  input  logic [LANES-1:0][45:0] diagonal_word,
  input  logic [LANES-1:0]       diagonal_finished,
  input  logic                   diagonal_start,
  input  logic                   diagonal_last,
  input  logic                   diagonal_covariance,
  input  logic                   dfin_load,
  input  logic [45:0]            dfin_word,

  // sequencer
  input  logic                   xbnd_valid,
  input  logic [4:0]             xbnd_column,
  output logic                   xbnd_busy,
  output logic                   dmax_final,
  output logic [45:0]            dmax_word,
  output logic [15:0]            bound_pending,

  // shared bank read port
  output logic                   shared_read_request,
  output logic [3:0]             shared_read_bank,
  output logic [4:0]             shared_read_address,
  input  logic                   shared_read_grant,
  input  logic [45:0]            shared_read_word,
  output logic [15:0]            bank_read_busy,

  // column exponent registers
  output logic                   exponent_write,
  output logic [4:0]             exponent_index,
  output logic [7:0]             exponent_value,
  output logic                   exponent_port_next
);

  localparam logic [45:0]       ZERO_WORD     = {8'h80, 38'd0};

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;
  logic active;

  riftia_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Compare key
  // ==========================================================================
  // The key orders words by the value of their real part: zero is 0, a
  // positive value is {exponent of its leading one + 147, fraction below the
  // leading one}, a negative value the one's complement of its magnitude's key.
  function automatic logic signed [27:0] compare_key(input logic [45:0] word);
    logic signed [7:0]  exponent;
    logic signed [18:0] mantissa;
    logic [18:0]        magnitude;
    logic [4:0]         zeros;
    logic [18:0]        shifted;
    logic [8:0]         biased;
    logic [27:0]        positive;
    exponent  = word[45:38];
    mantissa  = word[18:0];
    magnitude = mantissa[18] ? 19'(-mantissa) : 19'(mantissa);
    zeros     = 5'd18;
    for (int index = 0; index < 19; index++) begin
      if (magnitude[index])
        zeros = 5'(18 - index);
    end
    shifted  = magnitude << zeros;
    biased   = 9'(10'(exponent) - 10'($signed({1'b0, zeros})) + 10'sd147);
    positive = {1'b0, biased, shifted[17:0]};
    if (mantissa == 19'sd0)
      compare_key = 28'sd0;
    else if (mantissa[18])
      compare_key = ~positive;
    else
      compare_key = positive;
  endfunction

  // ==========================================================================
  // Diagonal stage 1: keys of the written words
  // ==========================================================================
  logic [45:0]            dfin_word_q;
  logic                   dfin_load_q;
  logic [LANES-1:0][45:0] entry_word;

  always_ff @(posedge gated_clk) begin
    if (reset)
      dfin_load_q <= 1'b0;
    else
      dfin_load_q <= dfin_load;
    dfin_word_q <= dfin_word;
  end

  // the DFIN word takes lane 0's place, which writes no diagonal in that cycle
  always_comb begin
    entry_word    = diagonal_word;
    entry_word[0] = dfin_load_q ? dfin_word_q : diagonal_word[0];
  end

  logic [LANES-1:0]       entry_valid_q;
  logic [LANES-1:0]       entry_finished_q;
  logic [LANES-1:0][45:0] entry_word_q;
  logic signed [27:0]     entry_key_q [LANES];
  logic                   entry_start_q;
  logic                   entry_covariance_q;
  logic                   entry_dfin_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entry_valid_q      <= '0;
      entry_finished_q   <= '0;
      entry_start_q      <= 1'b0;
      entry_covariance_q <= 1'b0;
      entry_dfin_q       <= 1'b0;
    end else begin
      entry_valid_q      <= diagonal_valid;
      entry_finished_q   <= diagonal_valid & diagonal_finished;
      entry_start_q      <= diagonal_start;
      entry_covariance_q <= diagonal_covariance;
      entry_dfin_q       <= dfin_load_q;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      entry_word_q[lane] <= entry_word[lane];
      entry_key_q[lane]  <= compare_key(entry_word[lane]);
    end
  end

  // ==========================================================================
  // Diagonal stage 2: DMAX and DFIN
  // ==========================================================================
  logic [45:0]        dmax_q;
  logic signed [27:0] dmax_key_q;
  logic [45:0]        dfin_q;
  logic signed [27:0] dfin_key_q;

  // candidate 0 is the register the pass starts from, then lanes in order
  localparam int CANDIDATES = LANES + 1;

  logic [CANDIDATES-1:0]       candidate_valid;
  logic [CANDIDATES-1:0][45:0] candidate_word;
  logic signed [27:0]          candidate_key [CANDIDATES];
  logic [CANDIDATES-1:0]       winner;
  logic [45:0]                 maximum_word;
  logic signed [27:0]          maximum_key;

  always_comb begin
    candidate_valid[0] = 1'b1;
    if (entry_start_q && entry_covariance_q) begin
      candidate_word[0] = ZERO_WORD;
      candidate_key[0]  = 28'sd0;
    end else if (entry_start_q) begin
      candidate_word[0] = dfin_q;
      candidate_key[0]  = dfin_key_q;
    end else begin
      candidate_word[0] = dmax_q;
      candidate_key[0]  = dmax_key_q;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_valid[lane + 1] = entry_valid_q[lane];
      candidate_word[lane + 1]  = entry_word_q[lane];
      candidate_key[lane + 1]   = entry_key_q[lane];
    end
  end

  // the first of the largest wins, as a sequence of strict compares would give
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      winner[candidate] = candidate_valid[candidate];
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate && candidate_valid[other] && !(candidate_key[candidate] > candidate_key[other]))
          winner[candidate] = 1'b0;
        if (other > candidate && candidate_valid[other] && (candidate_key[candidate] < candidate_key[other]))
          winner[candidate] = 1'b0;
      end
    end
  end

  always_comb begin
    maximum_word = '0;
    maximum_key  = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (winner[candidate]) begin
        maximum_word = maximum_word | candidate_word[candidate];
        maximum_key  = maximum_key | candidate_key[candidate];
      end
    end
  end

  // DFIN: one finished word a pass outside the covariance
  logic [45:0]        finished_word;
  logic signed [27:0] finished_key;
  logic               finished_any;

  always_comb begin
    finished_word = '0;
    finished_key  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry_finished_q[lane]) begin
        finished_word = finished_word | entry_word_q[lane];
        finished_key  = finished_key | entry_key_q[lane];
      end
    end
  end

  assign finished_any = |entry_finished_q;

  logic entry_any;
  logic dmax_clk;

  assign entry_any = |entry_valid_q;

  // DMAX loads on a pass entry or a reset only
  riftia_clock_gate u_dmax_gate (
    .clk         (clk),
    .enable      (entry_any | entry_start_q | reset),
    .test_enable (scan_en),
    .gated_clk   (dmax_clk)
  );

  always_ff @(posedge dmax_clk) begin
    if (reset) begin
      dmax_q     <= ZERO_WORD;
      dmax_key_q <= 28'sd0;
    end else begin
      dmax_q     <= maximum_word;
      dmax_key_q <= maximum_key;
    end
  end

  // DFIN loads on a DFIN word, a covariance pass entry, a larger finished
  // word or a reset only
  logic dfin_clk;
  logic dfin_from_entry;
  logic dfin_from_maximum;
  logic dfin_from_finished;

  assign dfin_from_entry    = entry_dfin_q;
  assign dfin_from_maximum  = entry_covariance_q && (entry_any || entry_start_q);
  assign dfin_from_finished = finished_any && finished_key > dfin_key_q;

  riftia_clock_gate u_dfin_gate (
    .clk         (clk),
    .enable      (dfin_from_entry | dfin_from_maximum | dfin_from_finished | reset),
    .test_enable (scan_en),
    .gated_clk   (dfin_clk)
  );

  always_ff @(posedge dfin_clk) begin
    if (reset) begin
      dfin_q     <= ZERO_WORD;
      dfin_key_q <= 28'sd0;
    end else if (dfin_from_entry) begin
      dfin_q     <= entry_word_q[0];
      dfin_key_q <= entry_key_q[0];
    end else if (dfin_from_maximum) begin
      dfin_q     <= maximum_word;
      dfin_key_q <= maximum_key;
    end else begin
      dfin_q     <= finished_word;
      dfin_key_q <= finished_key;
    end
  end

  assign dmax_word = dmax_q;

  // ==========================================================================
  // Run control
  // ==========================================================================
  // A run waits for the end of one diagonal pass after the previous run: the
  // pass ends with diagonal_last, which leaves a token. A covariance pass
  // starts its own run of all sixteen columns.
  logic       pass_open_q;
  logic       token_q;
  logic       waiting_q;
  logic [4:0] waiting_column_q;
  logic       request_q;
  logic [3:0] column_q;
  logic       covariance_run_q;
  logic       request_tag_q;
  logic       run_tag_q;
  logic       run_tag_next;
  logic [15:0] pending_set;

  logic       pass_end;
  logic       covariance_end;
  logic       token_now;
  logic       run_wanted;
  logic [4:0] run_column;
  logic       run_start;
  logic       advance;

  assign pass_end       = diagonal_last && !diagonal_covariance;
  assign covariance_end = diagonal_last && diagonal_covariance;
  assign token_now      = token_q || pass_end;
  assign run_wanted     = waiting_q || xbnd_valid;
  assign run_column     = waiting_q ? waiting_column_q : xbnd_column;
  assign advance        = request_q && shared_read_grant;
  assign run_start      = (covariance_end || (run_wanted && token_now))
                          && (!request_q || (advance && column_q == 4'd15));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pass_open_q      <= 1'b0;
      token_q          <= 1'b0;
      waiting_q        <= 1'b0;
      waiting_column_q <= '0;
      request_q        <= 1'b0;
      column_q         <= '0;
      covariance_run_q <= 1'b0;
      request_tag_q    <= 1'b0;
    end else begin
      if (diagonal_start)
        pass_open_q <= 1'b1;
      if (diagonal_last)
        pass_open_q <= 1'b0;

      if (xbnd_valid) begin
        waiting_q        <= 1'b1;
        waiting_column_q <= xbnd_column;
      end

      if (run_start && covariance_end) begin
        token_q          <= token_q;
        request_q        <= 1'b1;
        column_q         <= 4'd0;
        covariance_run_q <= 1'b1;
        request_tag_q    <= run_tag_next;
      end else if (run_start) begin
        token_q          <= 1'b0;
        waiting_q        <= 1'b0;
        request_q        <= !run_column[4];
        column_q         <= run_column[3:0];
        covariance_run_q <= 1'b0;
        request_tag_q    <= run_tag_next;
      end else begin
        if (pass_end)
          token_q <= 1'b1;
        if (advance) begin
          request_q <= (column_q != 4'd15);
          column_q  <= column_q + 4'd1;
        end
      end
    end
  end

  assign xbnd_busy  = waiting_q;
  assign dmax_final = !pass_open_q && !waiting_q;

  // a(j,j) is word j of bank j/2 for even j, word 2j for odd j
  assign shared_read_request = request_q;
  assign shared_read_bank    = {1'b0, column_q[3:1]};
  assign shared_read_address = column_q[0] ? {column_q, 1'b0} : {1'b0, column_q};

  always_comb begin
    bank_read_busy = '0;
    if (request_q)
      bank_read_busy[{1'b0, column_q[3:1]}] = 1'b1;
  end

  // ==========================================================================
  // Bound pipeline
  // ==========================================================================
  // r + 1: diagonal word from the bank
  logic        read_valid_q;
  logic [3:0]  read_column_q;
  logic        read_covariance_q;
  logic        read_tag_q;

  logic [26:0] column_word_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= advance;
    read_column_q     <= column_q;
    read_covariance_q <= covariance_run_q;
    read_tag_q        <= request_tag_q;
  end

  always_ff @(posedge gated_clk) begin
    column_word_q <= {shared_read_word[45:38], shared_read_word[18:0]};
  end

  // r + 2: floor test, partial products, length of DMAX
  logic signed [7:0]  maximum_exponent;
  logic signed [18:0] maximum_mantissa;
  logic signed [7:0]  column_exponent;
  logic signed [18:0] column_mantissa;

  assign maximum_exponent = dmax_q[45:38];
  assign maximum_mantissa = dmax_q[18:0];
  assign column_exponent  = column_word_q[26:19];
  assign column_mantissa  = column_word_q[18:0];

  logic signed [9:0] floor_exponent;
  logic signed [9:0] exponent_gap;
  logic [4:0]        column_shift;
  logic [4:0]        floor_shift;
  logic [36:0]       column_scaled;
  logic [36:0]       floor_scaled;
  logic              floored;

  assign floor_exponent = 10'(maximum_exponent) - 10'sd12;
  assign exponent_gap   = 10'(column_exponent) - floor_exponent;

  // both mantissas are below 2^18, so a gap of 19 decides as any larger one
  assign column_shift  = exponent_gap[9] ? 5'd0 : ((exponent_gap > 10'sd19) ? 5'd19 : 5'(exponent_gap));
  assign floor_shift   = exponent_gap[9] ? ((exponent_gap < -10'sd19) ? 5'd19 : 5'(-exponent_gap)) : 5'd0;
  assign column_scaled = 37'(column_mantissa[17:0]) << column_shift;
  assign floor_scaled  = 37'(maximum_mantissa[17:0]) << floor_shift;
  assign floored       = column_mantissa[18] || (column_mantissa == 19'sd0) || (column_scaled < floor_scaled);

  // Floored, the bound is ceil((len(m^2) + 2 E1 - 46) / 2), and len(m^2) is
  // 2 len(m) - 1 or 2 len(m). Both give the same ceiling, so the square is
  // not formed.
  logic [4:0]  maximum_length;

  always_comb begin
    maximum_length = 5'd0;
    for (int index = 0; index < 18; index++) begin
      if (maximum_mantissa[index])
        maximum_length = 5'(index + 1);
    end
  end

  // product of the real parts, split on the column mantissa
  logic [27:0]       product_low_q;
  logic [25:0]       product_high_q;
  logic              floored_q;
  logic              zero_bound_q;
  logic signed [9:0] product_exponent_q;
  logic signed [9:0] floor_total_q;
  logic              bound_valid_q [2:4];
  logic [3:0]        bound_column_q [2:4];
  logic              bound_covariance_q [2:4];
  logic              bound_tag_q [2:4];

  always_ff @(posedge gated_clk) begin
    product_low_q      <= maximum_mantissa[17:0] * column_mantissa[9:0];
    product_high_q     <= maximum_mantissa[17:0] * column_mantissa[17:10];
    floored_q          <= floored;
    zero_bound_q       <= maximum_mantissa[18] || (maximum_mantissa == 19'sd0);
    product_exponent_q <= 10'(maximum_exponent) + 10'(column_exponent) - 10'sd33;
    floor_total_q      <= 10'($signed({1'b0, maximum_length, 1'b0})) + 10'(maximum_exponent)
                          + 10'(maximum_exponent) - 10'sd46;
  end

  // r + 3: product, its bit length and the total
  logic [35:0]        product;
  logic [5:0]         product_length;
  logic signed [10:0] total;
  logic signed [10:0] total_q;
  logic               zero_bound_3_q;

  assign product = (36'(product_high_q) << 10) + 36'(product_low_q);

  always_comb begin
    product_length = 6'd0;
    for (int index = 0; index < 36; index++) begin
      if (product[index])
        product_length = 6'(index + 1);
    end
  end

  // totals carry the +1 of the rounding up, so half = ceil(L + E1 + E2 - 34) / 2
  assign total = floored_q ? 11'(floor_total_q)
                           : 11'($signed({1'b0, product_length})) + 11'(product_exponent_q);

  always_ff @(posedge gated_clk) begin
    total_q        <= total;
    zero_bound_3_q <= zero_bound_q;
  end

  // r + 4: halving and clamp
  logic signed [10:0] half;
  logic [7:0]         bound;

  assign half = total_q >>> 1;

  always_comb begin
    if (zero_bound_3_q || half < -11'sd128)
      bound = 8'h80;
    else if (half > 11'sd127)
      bound = 8'd127;
    else
      bound = half[7:0];
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int stage = 2; stage <= 4; stage++)
        bound_valid_q[stage] <= 1'b0;
    end else begin
      bound_valid_q[2] <= read_valid_q;
      bound_valid_q[3] <= bound_valid_q[2];
      bound_valid_q[4] <= bound_valid_q[3];
    end
    bound_column_q[2]     <= read_column_q;
    bound_covariance_q[2] <= read_covariance_q;
    bound_tag_q[2]        <= read_tag_q;
    for (int stage = 3; stage <= 4; stage++) begin
      bound_column_q[stage]     <= bound_column_q[stage - 1];
      bound_covariance_q[stage] <= bound_covariance_q[stage - 1];
      bound_tag_q[stage]        <= bound_tag_q[stage - 1];
    end
  end

  // r + 5: exponent register write
  logic              write_q;
  logic [3:0]        write_column_q;
  logic              write_tag_q;
  logic signed [7:0] write_value_q;

  always_ff @(posedge gated_clk) begin
    if (reset)
      write_q <= 1'b0;
    else
      write_q <= bound_valid_q[4];
    write_column_q <= bound_column_q[4];
    write_tag_q    <= bound_tag_q[4];
    write_value_q  <= bound;
  end

  assign exponent_write     = write_q;
  assign exponent_index     = {1'b1, write_column_q};
  assign exponent_value     = write_value_q;
  assign exponent_port_next = bound_valid_q[4] && !bound_covariance_q[4];

  // ==========================================================================
  // Bounds in flight
  // ==========================================================================
  logic [15:0] pending_q;

  always_comb begin
    pending_set = '0;
    if (diagonal_start && diagonal_covariance)
      pending_set = '1;
    if (xbnd_valid) begin
      for (int column = 0; column < 16; column++) begin
        if (5'(column) >= xbnd_column)
          pending_set[column] = 1'b1;
      end
    end
  end

  // A write of an older run leaves the bit of a column that a newer run has
  // set, so each run carries a tag through the pipeline.
  logic [15:0] run_columns_q;
  logic [15:0] pending_clear;

  logic run_clk;

  assign run_tag_next = (pending_set != '0) ? !run_tag_q : run_tag_q;

  riftia_clock_gate u_run_gate (
    .clk         (clk),
    .enable      ((pending_set != '0) | reset),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (reset) begin
      run_tag_q     <= 1'b0;
      run_columns_q <= '0;
    end else begin
      run_tag_q     <= !run_tag_q;
      run_columns_q <= pending_set;
    end
  end

  always_comb begin
    pending_clear = '0;
    if (write_q && (write_tag_q == run_tag_q || !run_columns_q[write_column_q]))
      pending_clear[write_column_q] = 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (reset)
      pending_q <= '0;
    else
      pending_q <= (pending_q & ~pending_clear) | pending_set;
  end

  assign bound_pending = pending_q;

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign active = (|diagonal_valid) | diagonal_start | diagonal_last | dfin_load | dfin_load_q
                  | (|entry_valid_q) | entry_start_q | entry_dfin_q | xbnd_valid | waiting_q | request_q
                  | read_valid_q | bound_valid_q[2] | bound_valid_q[3] | bound_valid_q[4] | write_q;

endmodule
