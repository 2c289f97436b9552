// ----------------------------------------------------------------------------
// store_monitor.sv : store write trace of the revision-2 engine
// ----------------------------------------------------------------------------

// usage: bind riftia_engine store_monitor #(.LANES(LANES)) u_store_monitor (.clk(clk), .reset(reset));
//        with +define+STORE_MONITOR_ENGINE=<bench path of the engine> and +store_trace=<file>

// engine instance and the stores inside it
`ifndef STORE_MONITOR_ENGINE
`define STORE_MONITOR_ENGINE tb_engine_smoke.u_doa.u_engine
`endif
`ifndef STORE_MONITOR_LANE
`define STORE_MONITOR_LANE(lane) `STORE_MONITOR_ENGINE.g_lane[lane].u_lane
`endif
`ifndef STORE_MONITOR_SCALAR_FILE
`define STORE_MONITOR_SCALAR_FILE `STORE_MONITOR_ENGINE.u_rotation_unit.u_scalar_file
`endif
`ifndef STORE_MONITOR_VA_FILE
`define STORE_MONITOR_VA_FILE `STORE_MONITOR_ENGINE.u_rotation_unit.u_va_file
`endif
`ifndef STORE_MONITOR_BANKS
`define STORE_MONITOR_BANKS `STORE_MONITOR_ENGINE.u_bank_array
`endif

module store_monitor #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic reset
);

  // ==========================================================================
  // Trace file and cycle count
  // ==========================================================================
  // The count starts at the first rising edge after the first reset is
  // released and runs on through later resets, so that the trace stays in
  // cycle order. A write is taken at the edge from the enables before it, and
  // its value is read back from the store half a cycle later, so that a write
  // that a closed clock gate drops shows as the old value.
  int     handle;
  longint cycle   = -1;
  bit     started = 1'b0;

  initial begin
    string path;
    if (!$value$plusargs("store_trace=%s", path))
      path = "store_trace.txt";
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "store monitor: cannot open %s", path);
  end

  always @(posedge clk) begin
    if (!reset)
      started = 1'b1;
    if (started)
      cycle = cycle + 1;
  end

  // ==========================================================================
  // VR writes of each lane
  // ==========================================================================
  logic        vr_taken [LANES];
  logic [4:0]  vr_index [LANES];
  logic [45:0] vr_stored [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vr
    always @(posedge clk) begin
      vr_taken[lane] <= !reset && `STORE_MONITOR_LANE(lane).vector_write;
      vr_index[lane] <= `STORE_MONITOR_LANE(lane).vector_write_index;
    end

    assign vr_stored[lane] = `STORE_MONITOR_LANE(lane).u_vector_file.stored[vr_index[lane]];
  end

`ifndef STORE_MONITOR_LANES_ONLY
  // ==========================================================================
  // Bank writes
  // ==========================================================================
  logic [15:0]       bank_taken;
  logic [15:0][4:0]  bank_address;
  logic [15:0][45:0] bank_stored;

  always @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_taken[bank]   <= !reset && `STORE_MONITOR_BANKS.write_enable[bank];
      bank_address[bank] <= `STORE_MONITOR_BANKS.write_address[bank];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_stored[bank]     = `STORE_MONITOR_BANKS.g_matrix[bank].u_bank.u_macro.memory[bank_address[bank]];
    assign bank_stored[8 + bank] = `STORE_MONITOR_BANKS.g_vector[bank].u_bank.u_macro.memory[bank_address[8 + bank]];
  end

  // ==========================================================================
  // Scalar registers, exponent registers, VA entries, result words
  // ==========================================================================
  logic        scalar_taken;
  logic [4:0]  scalar_index;
  logic [31:0] exponent_taken;
  logic        vector_taken;
  logic [3:0]  vector_index;
  logic        result_taken;
  logic [63:0] result_value;

  always @(posedge clk) begin
    scalar_taken   <= !reset && `STORE_MONITOR_ENGINE.u_rotation_unit.write_enable;
    scalar_index   <= `STORE_MONITOR_ENGINE.u_rotation_unit.write_index;
    exponent_taken <= '0;
    if (!reset && `STORE_MONITOR_ENGINE.u_sequencer.bound_exponent_write)
      exponent_taken[`STORE_MONITOR_ENGINE.u_sequencer.bound_exponent_index] <= 1'b1;
    if (!reset && `STORE_MONITOR_ENGINE.u_sequencer.exponent_write)
      exponent_taken[`STORE_MONITOR_ENGINE.u_sequencer.exponent_index] <= 1'b1;
    vector_taken   <= !reset && `STORE_MONITOR_ENGINE.u_rotation_unit.tree_valid;
    vector_index   <= `STORE_MONITOR_ENGINE.u_rotation_unit.tree_index;
    result_taken   <= !reset && `STORE_MONITOR_ENGINE.result_push;
    result_value   <= `STORE_MONITOR_ENGINE.result_word;
  end
`endif

  // ==========================================================================
  // Lines of one edge, in the order of the trace format
  // ==========================================================================
  task automatic flush();
`ifndef STORE_MONITOR_LANES_ONLY
    logic [95:0]       vector_value;
    logic signed [8:0] vector_exponent;

    for (int bank = 0; bank < 16; bank++) begin
      if (bank_taken[bank])
        $fdisplay(handle, "%0d BANK %0d %0d %012h", cycle, bank, bank_address[bank], bank_stored[bank]);
    end
`endif
    for (int lane = 0; lane < LANES; lane++) begin
      if (vr_taken[lane])
        $fdisplay(handle, "%0d VR %0d %0d %012h", cycle, lane, vr_index[lane], vr_stored[lane]);
    end
`ifndef STORE_MONITOR_LANES_ONLY
    if (scalar_taken)
      $fdisplay(handle, "%0d S %0d %012h", cycle, scalar_index, `STORE_MONITOR_SCALAR_FILE.stored[scalar_index]);
    for (int index = 0; index < 32; index++) begin
      if (exponent_taken[index])
        $fdisplay(handle, "%0d XE %0d %0d", cycle, index,
                  $signed(`STORE_MONITOR_ENGINE.u_sequencer.exponent_q[index]));
    end
    if (vector_taken) begin
      vector_value    = `STORE_MONITOR_VA_FILE.stored_value[vector_index];
      vector_exponent = `STORE_MONITOR_VA_FILE.stored_exponent[vector_index];
      $fdisplay(handle, "%0d VA %0d %012h %012h %0d", cycle, vector_index, vector_value[47:0],
                vector_value[95:48], vector_exponent);
    end
    if (result_taken)
      $fdisplay(handle, "%0d RESULT %016h", cycle, result_value);
`endif
  endtask

  longint printed = -1;

  always @(negedge clk) begin
    if (started && cycle != printed) begin
      flush();
      printed = cycle;
    end
  end

  // a write at the last edge has no falling edge after it
  final begin
    if (started && cycle != printed)
      flush();
    $fclose(handle);
  end

endmodule
