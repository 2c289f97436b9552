// ----------------------------------------------------------------------------
// tb_sequencer.sv : revision-2 sequencer against the model issue trace
// ----------------------------------------------------------------------------

module tb_sequencer;

  parameter int LANES = 2;

  logic clk = 1'b0;
  logic reset;

  always #5 clk = !clk;

  // ==========================================================================
  // Unit inputs
  // ==========================================================================
  logic        queue_full;
  logic        lane_drained;
  logic        return_held;
  logic        covariance_done;
  logic [31:0] scalar_writes_pending;
  logic [31:0] scalar_reading;
  logic [15:0] lane_scalar_slots;
  logic [15:0] vr_busy;
  logic [15:0] bank_writes_pending;
  logic [31:0] exponent_reading;
  logic        exponent_write;
  logic [4:0]  exponent_index;
  logic [4:0]  rotation_count;
  logic        qr_done;
  logic        sweep_limit_hit;
  logic        qr_busy;
  logic [2:0]  source_count;
  logic [15:0] source_index;
  logic        dmax_final;
  logic [15:0] bound_pending;
  logic [15:0] bank_read_busy;
  logic        exponent_port_next;
  logic        bound_exponent_write;
  logic [4:0]  bound_exponent_index;
  logic        snapshot_available;
  logic        snapshot_loaded;
  logic [15:0] snapshot_tag;
  logic [15:0] config_threshold;
  logic [2:0]  config_source_limit;
  logic [5:0]  config_sweep_limit;
  logic [3:0]  result_free;

  // ==========================================================================
  // Unit outputs
  // ==========================================================================
  logic             vsub_valid;
  logic [7:0]       vsub_start;
  logic [2:0][5:0]  vsub_argument;
  logic [6:0][7:0]  vsub_index;
  logic             vrot_valid;
  logic [4:0]       vrot_exponent;
  logic [45:0]      vrot_givens;
  logic [3:0]       vrot_position;
  logic             covariance_start;
  logic [7:0]       covariance_start_word;
  logic [31:0]      scalar_ready;
  logic [31:0]      scalar_free;
  logic [15:0]      scalar_port_busy;
  logic [31:0]      exponent_ready;
  logic [15:0]      va_free;
  logic [31:0][7:0] exponent_file;
  logic             command_valid;
  logic             command_enable;
  logic [5:0]       command_op;
  logic [4:0]       command_dst;
  logic [4:0]       command_a;
  logic [4:0]       command_b;
  logic [7:0]       command_imm;
  logic [45:0]      command_word;
  logic [7:0]       command_exponent;
  logic             context_start;
  logic [15:0]      threshold;
  logic [2:0]       source_limit;
  logic [5:0]       sweep_limit;
  logic             xbnd_valid;
  logic [4:0]       xbnd_column;
  logic             load_enable;
  logic [3:0]       load_bank;
  logic [4:0]       load_address;
  logic             angle_start;
  logic [2:0]       angle_index;
  logic             result_request;
  logic [1:0]       result_index;
  logic             result_last;
  logic             result_empty;
  logic [7:0]       result_exponent;
  logic             result_saturation;
  logic             result_sweep;
  logic [2:0]       result_count;
  logic [15:0]      result_tag;
  logic             snapshot_load;
  logic             event_sweep_limit;
  logic             event_saturation;

  riftia_sequencer #(
    .LANES (LANES)
  ) dut (
    .clk                   (clk),
    .reset                 (reset),
    .vsub_valid            (vsub_valid),
    .vsub_start            (vsub_start),
    .vsub_argument         (vsub_argument),
    .vsub_index            (vsub_index),
    .queue_full            (queue_full),
    .vrot_valid            (vrot_valid),
    .vrot_exponent         (vrot_exponent),
    .vrot_givens           (vrot_givens),
    .vrot_position         (vrot_position),
    .lane_drained          (lane_drained),
    .return_held           (return_held),
    .covariance_start      (covariance_start),
    .covariance_start_word (covariance_start_word),
    .covariance_done       (covariance_done),
    .scalar_ready          (scalar_ready),
    .scalar_free           (scalar_free),
    .scalar_port_busy      (scalar_port_busy),
    .exponent_ready        (exponent_ready),
    .va_free               (va_free),
    .exponent_file         (exponent_file),
    .scalar_writes_pending (scalar_writes_pending),
    .scalar_reading        (scalar_reading),
    .lane_scalar_slots     (lane_scalar_slots),
    .vr_busy               (vr_busy),
    .bank_writes_pending   (bank_writes_pending),
    .exponent_reading      (exponent_reading),
    .command_valid         (command_valid),
    .command_enable        (command_enable),
    .command_op            (command_op),
    .command_dst           (command_dst),
    .command_a             (command_a),
    .command_b             (command_b),
    .command_imm           (command_imm),
    .command_word          (command_word),
    .command_exponent      (command_exponent),
    .exponent_write        (exponent_write),
    .exponent_index        (exponent_index),
    .exponent_value        (8'd0),
    .givens_word           (46'd0),
    .givens_position       (4'd0),
    .rotation_count        (rotation_count),
    .qr_done               (qr_done),
    .sweep_limit_hit       (sweep_limit_hit),
    .qr_busy               (qr_busy),
    .source_count          (source_count),
    .source_index          (source_index),
    .rotation_saturated    (1'b0),
    .context_start         (context_start),
    .threshold             (threshold),
    .source_limit          (source_limit),
    .sweep_limit           (sweep_limit),
    .xbnd_valid            (xbnd_valid),
    .xbnd_column           (xbnd_column),
    .xbnd_busy             (1'b0),
    .dmax_final            (dmax_final),
    .bound_pending         (bound_pending),
    .bank_read_busy        (bank_read_busy),
    .exponent_port_next    (exponent_port_next),
    .bound_exponent_write  (bound_exponent_write),
    .bound_exponent_index  (bound_exponent_index),
    .bound_exponent_value  (8'd0),
    .load_enable           (load_enable),
    .load_bank             (load_bank),
    .load_address          (load_address),
    .angle_start           (angle_start),
    .angle_index           (angle_index),
    .result_request        (result_request),
    .result_index          (result_index),
    .result_last           (result_last),
    .result_empty          (result_empty),
    .result_exponent       (result_exponent),
    .result_saturation     (result_saturation),
    .result_sweep          (result_sweep),
    .result_count          (result_count),
    .result_tag            (result_tag),
    .snapshot_available    (snapshot_available),
    .snapshot_load         (snapshot_load),
    .snapshot_loaded       (snapshot_loaded),
    .snapshot_tag          (snapshot_tag),
    .config_threshold      (config_threshold),
    .config_source_limit   (config_source_limit),
    .config_sweep_limit    (config_sweep_limit),
    .lane_saturated        (1'b0),
    .covariance_saturated  (1'b0),
    .result_free           (result_free),
    .event_sweep_limit     (event_sweep_limit),
    .event_saturation      (event_saturation)
  );

  // ==========================================================================
  // Expected values of a line
  // ==========================================================================
  logic        line_reset;
  logic        expect_issue;
  logic [9:0]  expect_pc;
  logic        check_index;
  logic [55:0] expect_index;
  logic        expect_vsub;
  logic [55:0] expect_vsub_index;
  logic [17:0] expect_vsub_argument;
  logic        check_context;
  logic [15:0] expect_tag;
  logic [15:0] expect_threshold;
  logic [2:0]  expect_source_limit;
  logic [5:0]  expect_sweep_limit;
  logic        expect_snapshot_load;
  logic        expect_covariance_start;
  logic        expect_result;
  logic [17:0] expect_result_flags;
  logic [5:0]  expect_own_bounds;

  integer      handle;
  integer      lines;
  integer      fields;
  int          errors;
  int          issued;
  int          contexts;
  int          captures;
  int          results;
  int          held_waits;
  int          foreign_bounds;
  logic [55:0] index_now;
  string       path;

  task automatic miss(input integer line, input string what);
    errors = errors + 1;
    if (errors <= 20)
      $display("MISMATCH line %0d: %s", line, what);
  endtask

  initial begin
    errors     = 0;
    issued     = 0;
    contexts   = 0;
    captures   = 0;
    results    = 0;
    held_waits = 0;
    foreign_bounds = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT FAIL sequencer no vectors file");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("UNIT FAIL sequencer cannot open %s", path);
      $finish;
    end
    fields = $fscanf(handle, "%d\n", lines);
    if (fields != 1) begin
      $display("UNIT FAIL sequencer unreadable header");
      $finish;
    end

    for (int line = 0; line < lines; line++) begin
      fields = $fscanf(handle,
        "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
        line_reset, queue_full, lane_drained, return_held, covariance_done, scalar_writes_pending,
        scalar_reading, lane_scalar_slots, vr_busy, bank_writes_pending, exponent_reading,
        exponent_write, exponent_index, rotation_count, qr_done, sweep_limit_hit, qr_busy,
        source_count, source_index, dmax_final, bound_pending, bank_read_busy,
        exponent_port_next, bound_exponent_write, bound_exponent_index, snapshot_available,
        snapshot_loaded, snapshot_tag,
        config_threshold, config_source_limit, config_sweep_limit, result_free,
        expect_issue, expect_pc, check_index, expect_index, expect_vsub, expect_vsub_index,
        expect_vsub_argument, check_context, expect_tag, expect_threshold, expect_source_limit,
        expect_sweep_limit, expect_snapshot_load, expect_covariance_start, expect_result,
        expect_result_flags, expect_own_bounds);
      if (fields != 49) begin
        $display("UNIT FAIL sequencer line %0d has %0d fields", line, fields);
        $finish;
      end
      reset = line_reset;
      #1;

      // nothing leaves the sequencer while it is in reset
      if (line_reset && (dut.issue || vsub_valid || vrot_valid || command_valid || xbnd_valid
                         || load_enable || result_request || dut.load_now))
        miss(line, "a transfer during reset");

      if (!line_reset) begin
        // issue and pc
        if (dut.issue !== expect_issue)
          miss(line, $sformatf("issue %0b, expected %0b (pc %0d, IR pc %0d)", dut.issue, expect_issue,
                               expect_pc, dut.ir_pc_q));
        else if (expect_issue && dut.ir_pc_q !== expect_pc)
          miss(line, $sformatf("pc %0d issued, expected %0d", dut.ir_pc_q, expect_pc));
        if (expect_issue)
          issued = issued + 1;

        // normalising words that meet a pass that returns VA entries
        if (return_held && dut.ir_valid_q && dut.is_scalar && dut.normalises)
          held_waits = held_waits + 1;

        // bounds of this detection's xbnd runs still to be written
        if (dut.own_bounds_q !== expect_own_bounds)
          miss(line, $sformatf("%0d own bounds pending, expected %0d", dut.own_bounds_q, expect_own_bounds));

        // result and vrot words issued while the covariance's bounds are pending
        if (expect_issue && (dut.op == dut.OP_RESULT || dut.op == dut.OP_VROT) && bound_pending != '0)
          foreign_bounds = foreign_bounds + 1;

        // index registers after the word
        for (int slot = 0; slot < 7; slot++) begin
          index_now[8 * slot +: 8] = dut.index_q[slot + 1];
        end
        if (check_index && index_now !== expect_index)
          miss(line, $sformatf("index registers %h, expected %h", index_now, expect_index));

        // vsub capture
        if (vsub_valid !== expect_vsub)
          miss(line, $sformatf("vsub_valid %0b, expected %0b", vsub_valid, expect_vsub));
        if (expect_vsub) begin
          captures = captures + 1;
          if (vsub_index !== expect_vsub_index || vsub_argument !== expect_vsub_argument)
            miss(line, $sformatf("vsub capture %h %h, expected %h %h", vsub_index, vsub_argument,
                                 expect_vsub_index, expect_vsub_argument));
        end

        // context after wcov
        if (check_context) begin
          contexts = contexts + 1;
          if (result_tag !== expect_tag || threshold !== expect_threshold
              || source_limit !== expect_source_limit || sweep_limit !== expect_sweep_limit
              || context_start !== 1'b1)
            miss(line, $sformatf("context tag %h thr %h lim %0d sweep %0d, expected %h %h %0d %0d",
                                 result_tag, threshold, source_limit, sweep_limit, expect_tag,
                                 expect_threshold, expect_source_limit, expect_sweep_limit));
        end

        // load and covariance start
        if (snapshot_load !== expect_snapshot_load)
          miss(line, $sformatf("snapshot_load %0b, expected %0b", snapshot_load, expect_snapshot_load));
        if (covariance_start !== expect_covariance_start)
          miss(line, $sformatf("covariance_start %0b, expected %0b", covariance_start, expect_covariance_start));

        // result word context
        if (result_request !== expect_result)
          miss(line, $sformatf("result_request %0b, expected %0b", result_request, expect_result));
        if (expect_result) begin
          results = results + 1;
          if ({result_tag, result_saturation, result_sweep} !== expect_result_flags)
            miss(line, $sformatf("result tag/flags %h, expected %h",
                                 {result_tag, result_saturation, result_sweep}, expect_result_flags));
        end
      end
      if (line == lines - 1) begin
        $display("lines %0d, words issued %0d, vsub captures %0d, context switches %0d, result words %0d",
                 lines, issued, captures, contexts, results);
        $display("cycles of a normalising word held by a VA return pass %0d", held_waits);
        $display("result and vrot words issued beside pending bounds of the next detection %0d", foreign_bounds);
        if (errors == 0 && issued > 0 && held_waits > 0 && foreign_bounds > 0)
          $display("UNIT PASS sequencer");
        else
          $display("UNIT FAIL sequencer %0d mismatches", errors);
        $finish;
      end
      @(posedge clk);
      #1;
    end
  end

endmodule
