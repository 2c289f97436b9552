// ----------------------------------------------------------------------------
// tb_covariance_control.sv : covariance control with lanes against the model
// ----------------------------------------------------------------------------

module tb_covariance_control #(
  parameter int LANES = 2
);

  // a reset 632 cycles after a covariance starts finds words of an
  // off-diagonal batch waiting for their slots at two and four lanes
  localparam int ABORT_CYCLES = 632;

  logic clk = 1'b0;
  logic reset;

  always #5 clk = !clk;

  // ==========================================================================
  // Covariance control
  // ==========================================================================
  logic                      covariance_start;
  logic                      covariance_done;
  logic                      group_valid;
  logic                      cycle_held;
  logic [15:0]               bound_pending;
  logic [15:0][7:0]          column_exponent;
  logic                      diagonal_start;
  logic                      diagonal_last;
  logic                      diagonal_covariance;
  logic [LANES-1:0][4:0]     lane_subarray;
  logic [LANES-1:0][3:0]     lane_element;
  logic [LANES-1:0][4:0]     partner_subarray;
  logic [LANES-1:0][3:0]     partner_element;
  logic [LANES-1:0]          mac_valid;
  logic [LANES-1:0][2:0]     x_select;
  logic [LANES-1:0][2:0]     y_select;
  logic [LANES-1:0]          y_conj;
  logic [LANES-1:0][1:0]     acc_index;
  logic [LANES-1:0][1:0]     acc_op;
  logic [LANES-1:0]          acc_close;
  logic [LANES-1:0]          norm_valid;
  logic [LANES-1:0][1:0]     norm_acc;
  logic [LANES-1:0][1:0]     norm_exponent_select;
  logic [LANES-1:0][7:0]     norm_exponent;
  logic [LANES-1:0]          norm_diagonal;
  logic [LANES-1:0]          write_enable;
  logic [LANES-1:0][3:0]     write_bank;
  logic [LANES-1:0][4:0]     write_address;
  logic [LANES-1:0]          write_covariance;

  riftia_covariance_control #(.LANES(LANES)) dut (.*);

  // ==========================================================================
  // Loader: channel registers and two read ports a lane, two cycles
  // ==========================================================================
  logic [31:0]            channel [64];
  logic [LANES-1:0][45:0] lane_sample;
  logic [LANES-1:0][45:0] partner_sample;

  function automatic logic [5:0] channel_of(input logic [4:0] subarray, input logic [3:0] element);
    logic [2:0] row;
    logic [2:0] column;
    row    = 3'(subarray / 5'd5 + 5'(element[3:2]));
    column = 3'(subarray % 5'd5 + 5'(element[1:0]));
    return {row, column};
  endfunction

  function automatic logic [45:0] sample_word(input logic [31:0] sample);
    return {8'd0, {3{sample[31]}}, sample[31:16], {3{sample[15]}}, sample[15:0]};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_loader
    logic [5:0]  lane_index_q;
    logic [5:0]  partner_index_q;
    logic [31:0] lane_sample_q;
    logic [31:0] partner_sample_q;

    always_ff @(posedge clk) begin
      lane_index_q     <= channel_of(lane_subarray[lane], lane_element[lane]);
      partner_index_q  <= channel_of(partner_subarray[lane], partner_element[lane]);
      lane_sample_q    <= channel[lane_index_q];
      partner_sample_q <= channel[partner_index_q];
    end

    assign lane_sample[lane]    = sample_word(lane_sample_q);
    assign partner_sample[lane] = sample_word(partner_sample_q);
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][45:0] word;
  logic [LANES-1:0]       word_saturated;
  logic [LANES-1:0]       word_diagonal;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        drive_valid;
    logic [45:0] drive_word;
    logic        tree_valid;
    logic [47:0] tree_real;
    logic [47:0] tree_imaginary;
    logic [45:0] register_word;

    riftia_lane #(.LANES(LANES)) u_lane (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (1'b0),
      .bank_word            (46'd0),
      .loader_word          (lane_sample[lane]),
      .partner_word         (partner_sample[lane]),
      .broadcast_word       (46'd0),
      .return_word          (46'd0),
      .mac_valid            (mac_valid[lane]),
      .x_select             (x_select[lane]),
      .x_part               (2'd0),
      .x_conj               (1'b0),
      .y_select             (y_select[lane]),
      .y_conj               (y_conj[lane]),
      .vr_read_a            (5'd0),
      .vr_read_b            (5'd0),
      .pair                 (2'd0),
      .acc_index            (acc_index[lane]),
      .acc_op               (acc_op[lane]),
      .acc_exponent_select  (2'd0),
      .acc_exponent         (9'd0),
      .preload              (1'b0),
      .preload_select       (2'd0),
      .preload_negate       (1'b0),
      .hermitian            (1'b0),
      .tree                 (1'b0),
      .acc_close            (acc_close[lane]),
      .dump                 (1'b0),
      .dump_acc             (2'd0),
      .drive                (1'b0),
      .vr_load              (1'b0),
      .vr_load_index        (5'd0),
      .vr_load_return       (1'b0),
      .norm_valid           (norm_valid[lane]),
      .norm_acc             (norm_acc[lane]),
      .norm_pair            (2'd0),
      .norm_exponent_select (norm_exponent_select[lane]),
      .norm_exponent        (norm_exponent[lane]),
      .norm_to_vr           (1'b0),
      .norm_vr_index        (5'd0),
      .register_conj        (1'b0),
      .register_tight       (1'b0),
      .norm_diagonal        (norm_diagonal[lane]),
      .drive_valid          (drive_valid),
      .drive_word           (drive_word),
      .tree_valid           (tree_valid),
      .tree_real            (tree_real),
      .tree_imaginary       (tree_imaginary),
      .word_valid           (word_valid[lane]),
      .word                 (word[lane]),
      .word_saturated       (word_saturated[lane]),
      .word_diagonal        (word_diagonal[lane]),
      .register_word        (register_word)
    );
  end

  // ==========================================================================
  // Column bound unit and column exponents
  // ==========================================================================
  logic        xbnd_busy;
  logic        dmax_final;
  logic [45:0] dmax_word;
  logic        shared_read_request;
  logic [3:0]  shared_read_bank;
  logic [4:0]  shared_read_address;
  logic        shared_read_grant;
  logic [45:0] shared_read_word;
  logic [15:0] bank_read_busy;
  logic        exponent_write;
  logic [4:0]  exponent_index;
  logic [7:0]  exponent_value;
  logic        exponent_port_next;

  riftia_column_bound #(.LANES(LANES)) u_column_bound (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .diagonal_valid      (word_valid & word_diagonal),
    .diagonal_word       (word),
    .diagonal_finished   ('0),
    .diagonal_start      (diagonal_start),
    .diagonal_last       (diagonal_last),
    .diagonal_covariance (diagonal_covariance),
    .dfin_load           (1'b0),
    .dfin_word           (46'd0),
    .xbnd_valid          (1'b0),
    .xbnd_column         (5'd0),
    .xbnd_busy           (xbnd_busy),
    .dmax_final          (dmax_final),
    .dmax_word           (dmax_word),
    .bound_pending       (bound_pending),
    .shared_read_request (shared_read_request),
    .shared_read_bank    (shared_read_bank),
    .shared_read_address (shared_read_address),
    .shared_read_grant   (shared_read_grant),
    .shared_read_word    (shared_read_word),
    .bank_read_busy      (bank_read_busy),
    .exponent_write      (exponent_write),
    .exponent_index      (exponent_index),
    .exponent_value      (exponent_value),
    .exponent_port_next  (exponent_port_next)
  );

  always_ff @(posedge clk) begin
    if (exponent_write && exponent_index[4])
      column_exponent[exponent_index[3:0]] <= exponent_value;
  end

  // ==========================================================================
  // Matrix banks: one write port and the bound read port each
  // ==========================================================================
  logic [45:0] bank [8][32];
  int          errors = 0;
  int          cycle;

  task automatic mismatch(input string text);
    errors++;
    if (errors <= 30)
      $display("cycle %0d: %s", cycle, text);
  endtask

  always_ff @(posedge clk) begin
    if (shared_read_request && shared_read_grant)
      shared_read_word <= bank[shared_read_bank[2:0]][shared_read_address];
  end

  always_ff @(posedge clk) begin
    logic [15:0] written;
    written = '0;
    if (!reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_enable[lane]) begin
          if (write_bank[lane][3])
            mismatch($sformatf("lane %0d writes eigenvector bank %0d", lane, write_bank[lane]));
          else if (written[write_bank[lane]])
            mismatch($sformatf("bank %0d written twice", write_bank[lane]));
          else
            bank[write_bank[lane][2:0]][write_address[lane]] <= word[lane];
          written[write_bank[lane]] = 1'b1;
          if (!word_valid[lane] || !write_covariance[lane])
            mismatch($sformatf("lane %0d write without its word or covariance flag", lane));
        end
      end
    end
  end

  // ==========================================================================
  // Model records of one covariance
  // ==========================================================================
  int          start_cycle;
  int          end_cycle;
  int          final_cycle;
  int          slots;
  logic        group_at [int];
  logic        hold_at [int];
  logic [7:0]  current_read_at [int];
  logic [7:0]  write_at [int];
  logic [7:0]  bound_read_at [int];
  int          word_bank [$];
  int          word_address [$];
  logic [45:0] word_value [$];
  logic [7:0]  exponent_expected [16];
  logic [45:0] dmax_expected;
  logic [45:0] dfin_expected;
  int          saturation_expected;

  logic        saturation_seen;
  int          writes_seen;
  int          slots_seen;
  int          reads_seen;
  int          done_seen;
  int          last_seen;

  int handle;

  task automatic read_pairs(input string tag, input int count, output logic [7:0] table_value [int]);
    string token;
    int    first;
    int    second;
    if ($fscanf(handle, " %s", token) != 1 || token != tag)
      $fatal(1, "vectors: %s expected", tag);
    table_value.delete();
    for (int index = 0; index < count; index++) begin
      if ($fscanf(handle, " %d %d", first, second) != 2)
        $fatal(1, "vectors: short %s record", tag);
      if (table_value.exists(first))
        table_value[first] = table_value[first] | 8'(1 << second);
      else
        table_value[first] = 8'(1 << second);
    end
  endtask

  task automatic read_covariance();
    string       token;
    int          groups;
    int          current_reads;
    int          writes;
    int          bound_reads;
    int          count;
    int          first;
    int          second;
    logic [31:0] sample;
    logic [45:0] value;
    logic [7:0]  table_value [int];

    if ($fscanf(handle, " %s %d %d %d %d %d %d %d %d", token, start_cycle, end_cycle, final_cycle, slots,
                groups, current_reads, writes, bound_reads) != 9 || token != "C")
      $fatal(1, "vectors: covariance record expected");
    if ($fscanf(handle, " %s", token) != 1 || token != "S")
      $fatal(1, "vectors: snapshot expected");
    for (int index = 0; index < 64; index++) begin
      if ($fscanf(handle, " %h", sample) != 1)
        $fatal(1, "vectors: short snapshot");
      channel[index] = sample;
    end
    if ($fscanf(handle, " %s", token) != 1 || token != "G")
      $fatal(1, "vectors: groups expected");
    group_at.delete();
    hold_at.delete();
    for (int index = 0; index < groups; index++) begin
      if ($fscanf(handle, " %d %d", first, second) != 2)
        $fatal(1, "vectors: short group record");
      if (second[0])
        group_at[first] = 1'b1;
      if (second[1])
        hold_at[first] = 1'b1;
    end
    read_pairs("R", current_reads, table_value);
    current_read_at = table_value;
    read_pairs("W", writes, table_value);
    write_at = table_value;
    read_pairs("B", bound_reads, table_value);
    bound_read_at = table_value;
    if ($fscanf(handle, " %s %d", token, count) != 2 || token != "A")
      $fatal(1, "vectors: words expected");
    word_bank.delete();
    word_address.delete();
    word_value.delete();
    for (int index = 0; index < count; index++) begin
      if ($fscanf(handle, " %d %d %h", first, second, value) != 3)
        $fatal(1, "vectors: short word record");
      word_bank.push_back(first);
      word_address.push_back(second);
      word_value.push_back(value);
    end
    if ($fscanf(handle, " %s", token) != 1 || token != "X")
      $fatal(1, "vectors: exponents expected");
    for (int column = 0; column < 16; column++) begin
      if ($fscanf(handle, " %h", exponent_expected[column]) != 1)
        $fatal(1, "vectors: short exponent record");
    end
    if ($fscanf(handle, " %s %h %h %d", token, dmax_expected, dfin_expected, saturation_expected) != 4
        || token != "D")
      $fatal(1, "vectors: maximum record expected");
  endtask

  // ==========================================================================
  // Cycle checks
  // ==========================================================================
  function automatic logic busy_at(input int at);
    return group_at.exists(at) || hold_at.exists(at);
  endfunction

  task automatic check_cycle();
    logic [7:0] written;
    logic [7:0] expected;

    // lane fields only in the cycle after a covariance cycle
    if (busy_at(cycle - 1) && (mac_valid != '0 || norm_valid != '0))
      mismatch("lane fields in the cycle after a cycle of the current detection");

    written = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_enable[lane])
        written[write_bank[lane][2:0]] = 1'b1;
    end
    expected = write_at.exists(cycle) ? write_at[cycle] : 8'd0;
    if (written != expected)
      mismatch($sformatf("banks written %b, model %b", written, expected));
    for (int bank_index = 0; bank_index < 8; bank_index++) begin
      if (written[bank_index])
        writes_seen++;
    end

    expected = bound_read_at.exists(cycle) ? bound_read_at[cycle] : 8'd0;
    written  = '0;
    if (shared_read_request && shared_read_grant)
      written[shared_read_bank[2:0]] = 1'b1;
    if (written != expected)
      mismatch($sformatf("bound read of banks %b, model %b", written, expected));
    if (written != '0)
      reads_seen++;

    if (covariance_done) begin
      done_seen++;
      if (cycle != end_cycle)
        mismatch($sformatf("covariance_done, model ends in %0d", end_cycle));
    end
    if (diagonal_last) begin
      last_seen++;
      if (cycle != final_cycle)
        mismatch($sformatf("last diagonal write, model in %0d", final_cycle));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (word_valid[lane] && write_covariance[lane] && word_saturated[lane])
        saturation_seen = 1'b1;
    end

    // lane cycles the covariance takes, write-only ones included
    if (dut.slot)
      slots_seen++;
  endtask

  task automatic check_results(input string name, input int index);
    int earlier_errors;
    earlier_errors = errors;
    for (int entry = 0; entry < word_bank.size(); entry++) begin
      if (bank[word_bank[entry]][word_address[entry]] !== word_value[entry])
        mismatch($sformatf("bank %0d word %0d is %h, model %h", word_bank[entry], word_address[entry],
                           bank[word_bank[entry]][word_address[entry]], word_value[entry]));
    end
    for (int column = 0; column < 16; column++) begin
      if (column_exponent[column] !== exponent_expected[column])
        mismatch($sformatf("XE%0d is %h, model %h", 16 + column, column_exponent[column], exponent_expected[column]));
    end
    if (dmax_word !== dmax_expected)
      mismatch($sformatf("DMAX is %h, model %h", dmax_word, dmax_expected));
    if (u_column_bound.dfin_q !== dfin_expected)
      mismatch($sformatf("DFIN is %h, model %h", u_column_bound.dfin_q, dfin_expected));
    if (saturation_seen !== saturation_expected[0])
      mismatch($sformatf("saturation flag %0d, model %0d", saturation_seen, saturation_expected));
    if (writes_seen != 144 || reads_seen != 16 || done_seen != 1 || last_seen != 1)
      mismatch($sformatf("%0d writes, %0d bound reads, %0d ends, %0d last diagonal writes; 144, 16, 1, 1 expected",
                         writes_seen, reads_seen, done_seen, last_seen));
    if (slots_seen != slots)
      mismatch($sformatf("%0d covariance cycles, model %0d", slots_seen, slots));
    $display("%-15s %0d: start %0d end %0d, %0d cycles, %0d busy cycles beside it, %0d words, %0s", name, index,
             start_cycle, end_cycle, slots_seen, group_at.num(), word_bank.size(),
             (errors == earlier_errors) ? "match" : "MISMATCH");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    string path;
    string name;
    string token;
    int    lanes;
    int    runs;
    int    count;
    int    covariances = 0;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(handle, " %d %d", lanes, runs) != 2 || lanes != LANES)
      $fatal(1, "vectors are for %0d lanes, bench has %0d", lanes, LANES);

    covariance_start = 1'b0;
    group_valid      = 1'b0;
    cycle_held       = 1'b0;
    for (int run = 0; run < runs; run++) begin
      if ($fscanf(handle, " %s %s %d", token, name, count) != 3 || token != "N")
        $fatal(1, "vectors: run record expected");

      // each run starts from a reset, as the model starts at its first wcov;
      // from the second run on, the reset stops a covariance in its
      // off-diagonal part
      cycle = (run == 0) ? 0 : -ABORT_CYCLES;
      group_at.delete();
      hold_at.delete();
      while (cycle < 0) begin
        reset            = 1'b0;
        covariance_start = (cycle == -ABORT_CYCLES);
        group_valid      = 1'b0;
        cycle_held       = 1'b0;
        shared_read_grant = 1'b1;
        @(posedge clk);
        #1;
        cycle++;
      end
      for (int index = 0; index < count; index++) begin
        read_covariance();
        saturation_seen = 1'b0;
        writes_seen     = 0;
        slots_seen      = 0;
        reads_seen      = 0;
        done_seen       = 0;
        last_seen       = 0;
        while (cycle <= end_cycle + 2) begin
          reset            = (cycle < 2);
          covariance_start = (cycle == start_cycle);
          group_valid      = group_at.exists(cycle);
          cycle_held       = hold_at.exists(cycle);
          #1;
          shared_read_grant = !(current_read_at.exists(cycle) && current_read_at[cycle][shared_read_bank[2:0]]);
          #1;
          if (!reset)
            check_cycle();
          @(posedge clk);
          #1;
          cycle++;
        end
        check_results(name, index);
        covariances++;
      end
    end

    if (covariances == 0)
      $fatal(1, "vectors checked nothing");
    $display("tb_covariance_control LANES=%0d: %0d covariances, %0d mismatches", LANES, covariances, errors);
    if (errors == 0)
      $display("UNIT PASS covariance_control %0d", LANES);
    else
      $display("UNIT FAIL covariance_control %0d", LANES);
    $finish;
  end

endmodule
