// ----------------------------------------------------------------------------
// tb_engine_trace.sv : revision-2 engine store trace for the model compare
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_engine_trace;

  parameter int LANES = 2;

  // ==========================================================================
  // Engine
  // ==========================================================================
  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   snapshot_available;
  logic                   snapshot_load;
  logic                   snapshot_loaded;
  logic [15:0]            snapshot_tag;
  logic [LANES-1:0][4:0]  lane_subarray;
  logic [LANES-1:0][3:0]  lane_element;
  logic [LANES-1:0][4:0]  partner_subarray;
  logic [LANES-1:0][3:0]  partner_element;
  logic                   result_push;
  logic [63:0]            result_word;
  logic                   event_sweep_limit;
  logic                   event_saturation;
  logic [15:0]            threshold;
  logic [2:0]             source_limit;
  logic [5:0]             sweep_limit;
  logic [LANES-1:0][45:0] lane_sample;
  logic [LANES-1:0][45:0] partner_sample;
  logic                   beat_valid = 1'b0;
  logic [15:0]            beat_select = '0;
  logic [127:0]           beat_data = '0;
  logic                   loader_loaded;
  logic                   standin_loaded;
  logic                   real_covariance;

  always #0.5 clk = ~clk;

  riftia_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .snapshot_available  (snapshot_available),
    .snapshot_load       (snapshot_load),
    .snapshot_loaded     (snapshot_loaded),
    .snapshot_tag        (snapshot_tag),
    .lane_subarray       (lane_subarray),
    .lane_element        (lane_element),
    .lane_sample         (lane_sample),
    .partner_subarray    (partner_subarray),
    .partner_element     (partner_element),
    .partner_sample      (partner_sample),
    .config_threshold    (threshold),
    .config_source_limit (source_limit),
    .config_sweep_limit  (sweep_limit),
    .result_push         (result_push),
    .result_word         (result_word),
    .result_free         (4'd8),
    .event_sweep_limit   (event_sweep_limit),
    .event_saturation    (event_saturation)
  );

  // ==========================================================================
  // Loader
  // ==========================================================================
  // With +snapshots= the engine's own covariance control runs on the samples
  // of the case file through the loader. With +covariance= the loader stays
  // empty and the bench writes the model's covariance words instead.
  riftia_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_select      (beat_select),
    .beat_data        (beat_data),
    .snapshot_loaded  (loader_loaded),
    .lane_subarray    (lane_subarray),
    .lane_element     (lane_element),
    .lane_sample      (lane_sample),
    .partner_subarray (partner_subarray),
    .partner_element  (partner_element),
    .partner_sample   (partner_sample)
  );

  assign snapshot_loaded = real_covariance ? loader_loaded : standin_loaded;

  int           snapshot_count;
  logic [15:0]  snapshot_tags[$];
  logic [127:0] snapshot_beats[$];

  task automatic read_snapshots(input string path);
    int           handle;
    logic [15:0]  tag;
    logic [127:0] beat;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("UNIT FAIL engine_trace cannot open %s", path);
      $finish;
    end
    void'($fscanf(handle, "%h %d %d %d", threshold, source_limit, sweep_limit, snapshot_count));
    for (int detection = 0; detection < snapshot_count; detection++) begin
      void'($fscanf(handle, "%h", tag));
      snapshot_tags.push_back(tag);
      for (int index = 0; index < 16; index++) begin
        void'($fscanf(handle, "%h", beat));
        snapshot_beats.push_back(beat);
      end
    end
    $fclose(handle);
  endtask

  // beats of a snapshot one a cycle from the cycle after the load request
  task automatic send_snapshot(input int detection);
    snapshot_tag = snapshot_tags[detection];
    @(negedge clk);
    for (int index = 0; index < 16; index++) begin
      beat_valid  = 1'b1;
      beat_select = 16'd1 << index;
      beat_data   = snapshot_beats[16 * detection + index];
      @(negedge clk);
    end
    beat_valid  = 1'b0;
    beat_select = '0;
  endtask

  // ==========================================================================
  // Covariance of the model (stand-in)
  // ==========================================================================
  // The model's matrix words are written straight into the banks, and its
  // diagonal goes to the column bound unit as the covariance's diagonal
  // writes would, two words a cycle, so that DMAX, DFIN and the bounds of all
  // sixteen columns come from the unit itself.
  int          covariance_bank[$];
  int          covariance_address[$];
  logic [45:0] covariance_word[$];
  logic [45:0] diagonal[16];

  task automatic read_covariance(input string path);
    int          handle;
    int          bank;
    int          address;
    logic [45:0] word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("UNIT FAIL engine_trace cannot open %s", path);
      $finish;
    end
    void'($fscanf(handle, "%h %d %d %d", threshold, source_limit, sweep_limit, snapshot_tag));
    while ($fscanf(handle, "%d %d %h", bank, address, word) == 3) begin
      covariance_bank.push_back(bank);
      covariance_address.push_back(address);
      covariance_word.push_back(word);
    end
    $fclose(handle);
  endtask

  task automatic write_matrix(input int bank, input int address, input logic [45:0] word);
    case (bank)
      0: u_engine.u_bank_array.g_matrix[0].u_bank.u_macro.memory[address] = word;
      1: u_engine.u_bank_array.g_matrix[1].u_bank.u_macro.memory[address] = word;
      2: u_engine.u_bank_array.g_matrix[2].u_bank.u_macro.memory[address] = word;
      3: u_engine.u_bank_array.g_matrix[3].u_bank.u_macro.memory[address] = word;
      4: u_engine.u_bank_array.g_matrix[4].u_bank.u_macro.memory[address] = word;
      5: u_engine.u_bank_array.g_matrix[5].u_bank.u_macro.memory[address] = word;
      6: u_engine.u_bank_array.g_matrix[6].u_bank.u_macro.memory[address] = word;
      default: u_engine.u_bank_array.g_matrix[7].u_bank.u_macro.memory[address] = word;
    endcase
  endtask

  logic [LANES-1:0][45:0] words;

  task automatic run_covariance();
    for (int index = 0; index < covariance_word.size(); index++) begin
      write_matrix(covariance_bank[index], covariance_address[index], covariance_word[index]);
      // a(j,j) stands in bank j / 2 at word 2j (odd j) or j (even j)
      for (int column = 0; column < 16; column++) begin
        if (covariance_bank[index] == column / 2
            && covariance_address[index] == ((column % 2 == 1) ? 2 * column : column)) begin
          diagonal[column] = covariance_word[index];
        end
      end
    end
    for (int column = 0; column < 16; column += LANES) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] = diagonal[column + lane];
      end
      force u_engine.lane_word = words;
      force u_engine.diagonal_valid      = '1;
      force u_engine.diagonal_covariance = 1'b1;
      force u_engine.diagonal_start      = (column == 0);
      force u_engine.diagonal_last       = (column + LANES >= 16);
    end
    @(negedge clk);
    release u_engine.lane_word;
    release u_engine.diagonal_valid;
    release u_engine.diagonal_covariance;
    release u_engine.diagonal_start;
    release u_engine.diagonal_last;
    repeat (24) @(negedge clk);
    force u_engine.covariance_done = 1'b1;
    @(negedge clk);
    release u_engine.covariance_done;
  endtask

  // ==========================================================================
  // Store trace
  // ==========================================================================
  int          trace_handle;
  int          cycle;
  int          vector_writes;
  int          stop_cycle;
  int          results;
  int          detections;
  logic [8:0]  va_exponent[16];

  always @(posedge clk) begin
    if (!reset) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (u_engine.u_bank_array.write_enable[bank]) begin
          $fdisplay(trace_handle, "%0d BANK %0d %0d %012h", cycle, bank, u_engine.u_bank_array.write_address[bank],
                    u_engine.u_bank_array.write_data[bank]);
          if (bank >= 8) begin
            vector_writes++;
          end
        end
      end
      if (u_engine.u_rotation_unit.write_enable) begin
        $fdisplay(trace_handle, "%0d S %0d %012h", cycle, u_engine.u_rotation_unit.write_index,
                  u_engine.u_rotation_unit.write_word);
      end
      if (u_engine.u_sequencer.bound_exponent_write) begin
        $fdisplay(trace_handle, "%0d XE %0d %0d", cycle, u_engine.u_sequencer.bound_exponent_index,
                  $signed(u_engine.u_sequencer.bound_exponent_value));
      end
      if (u_engine.u_sequencer.exponent_write) begin
        $fdisplay(trace_handle, "%0d XE %0d %0d", cycle, u_engine.u_sequencer.exponent_index,
                  $signed(u_engine.u_sequencer.exponent_value));
      end
      if (u_engine.u_rotation_unit.tree_valid) begin
        if (u_engine.u_rotation_unit.tree_first) begin
          va_exponent[u_engine.u_rotation_unit.tree_index] = u_engine.u_rotation_unit.tree_exponent;
        end
        $fdisplay(trace_handle, "%0d VA %0d %012h %012h %0d", cycle, u_engine.u_rotation_unit.tree_index,
                  u_engine.u_rotation_unit.u_va_file.tree_sum[47:0], u_engine.u_rotation_unit.u_va_file.tree_sum[95:48],
                  $signed(va_exponent[u_engine.u_rotation_unit.tree_index]));
      end
      if (result_push) begin
        $fdisplay(trace_handle, "%0d RESULT %016h", cycle, result_word);
        results++;
        if (result_word[53]) begin
          detections++;
        end
      end
      if (u_engine.lane_error) begin
        $display("MISS lane control table error at word %0d, cycle %0d", u_engine.lane_error_address, cycle);
      end
      cycle <= cycle + 1;
    end
  end

  // VR writes, lane by lane after the bank writes of the cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vector_trace
    always @(posedge clk) begin
      if (!reset && u_engine.g_lane[lane].u_lane.vector_write) begin
        $fdisplay(trace_handle, "%0d VR %0d %0d %012h", cycle, lane,
                  u_engine.g_lane[lane].u_lane.vector_write_index, u_engine.g_lane[lane].u_lane.vector_write_word);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string path;
  string out;
  int    limit;
  int    after;

  initial begin
    real_covariance = $value$plusargs("snapshots=%s", path);
    if (!real_covariance && !$value$plusargs("covariance=%s", path)) begin
      $display("UNIT FAIL engine_trace (+snapshots= or +covariance= is needed)");
      $finish;
    end
    if (!$value$plusargs("out=%s", out)) begin
      $display("UNIT FAIL engine_trace (+out= is needed)");
      $finish;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 40000;
    end
    if (!$value$plusargs("after=%d", after)) begin
      after = 100;
    end
    if (real_covariance) begin
      read_snapshots(path);
    end else begin
      read_covariance(path);
      snapshot_count = 1;
    end
    trace_handle = $fopen(out, "w");
    snapshot_available = 1'b0;
    standin_loaded     = 1'b0;
    cycle              = 0;
    vector_writes      = 0;
    stop_cycle         = -1;
    results            = 0;
    detections         = 0;

    repeat (4) @(negedge clk);
    reset = 1'b0;
    snapshot_available = 1'b1;

    if (real_covariance) begin
      // every snapshot is waiting from the start, as in a full input queue
      fork
        begin
          for (int detection = 0; detection < snapshot_count; detection++) begin
            snapshot_available = 1'b1;
            while (!snapshot_load) begin
              @(negedge clk);
            end
            snapshot_available = (detection + 1 < snapshot_count);
            send_snapshot(detection);
          end
        end
      join_none
    end else begin
      // load of the first snapshot, then the stand-in covariance in place of
      // the engine's own, which stays idle
      force u_engine.u_covariance_control.covariance_start = 1'b0;
      while (!snapshot_load) begin
        @(negedge clk);
      end
      snapshot_available = 1'b0;
      repeat (16) @(negedge clk);
      standin_loaded = 1'b1;
      @(negedge clk);
      standin_loaded = 1'b0;
      while (!u_engine.covariance_start) begin
        @(negedge clk);
      end
      run_covariance();
    end

    // on to the last result word of the last detection, or the cycle limit
    while (cycle < limit && (stop_cycle < 0 || cycle < stop_cycle)) begin
      @(negedge clk);
      if (stop_cycle < 0 && detections >= snapshot_count) begin
        stop_cycle = cycle + after;
      end
    end
    $fclose(trace_handle);
    $display("note: %0d cycles, %0d result words of %0d detections, %0d eigenvector bank writes", cycle, results,
             detections, vector_writes);
    $display("UNIT DONE engine_trace");
    $finish;
  end

endmodule
