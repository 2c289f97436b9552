// ----------------------------------------------------------------------------
// tb_engine.sv : engine core against the schedule model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps


module tb_engine #(
  parameter int LANES = 2
);

  localparam int DETECTIONS = 64;
  localparam int RESULTS    = 256;

  // vectors written by tests/unit/run_engine.py
  logic [31:0] snapshot [DETECTIONS * 64];
  logic [31:0] configuration [DETECTIONS];
  logic [63:0] expected_word [RESULTS];
  logic [31:0] expected_cycle [RESULTS];
  logic [31:0] expected_count [2];
  logic [45:0] expected_bank [16 * 32];
  logic [45:0] expected_scalar [64];

  initial begin
    $readmemh("build/engine/snapshot.hex", snapshot);
    $readmemh("build/engine/configuration.hex", configuration);
    $readmemh("build/engine/expected_word.hex", expected_word);
    $readmemh("build/engine/expected_cycle.hex", expected_cycle);
    $readmemh("build/engine/expected_count.hex", expected_count);
    $readmemh("build/engine/expected_bank.hex", expected_bank);
    $readmemh("build/engine/expected_scalar.hex", expected_scalar);
  end

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.476 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Input queue and loader stand-ins
  // --------------------------------------------------------------------------
  logic                   snapshot_available;
  logic                   snapshot_load;
  logic                   snapshot_loaded;
  logic [15:0]            snapshot_tag;
  logic [4:0]             broadcast_subarray;
  logic [3:0]             broadcast_element;
  logic [45:0]            broadcast_sample;
  logic [LANES-1:0][4:0]  lane_subarray;
  logic [LANES-1:0][3:0]  lane_element;
  logic [LANES-1:0][45:0] lane_sample;
  logic                   result_push;
  logic [63:0]            result_word;
  logic                   event_sweep_limit;
  logic                   event_saturation;

  int          loaded = 0;
  logic [31:0] current_configuration;

  assign current_configuration = configuration[(loaded < DETECTIONS) ? loaded : 0];
  int          load_countdown = 0;
  logic [31:0] channel [64];

  function automatic logic [45:0] channel_word(input logic [4:0] subarray, input logic [3:0] element);
    int          index;
    logic [31:0] sample;
    index  = (int'(subarray) / 5 + int'(element) / 4) * 8 + (int'(subarray) % 5 + int'(element) % 4);
    sample = channel[index];
    channel_word = {8'd0, {3{sample[31]}}, sample[31:16], {3{sample[15]}}, sample[15:0]};
  endfunction

  logic [4:0]             broadcast_subarray_q;
  logic [3:0]             broadcast_element_q;
  logic [LANES-1:0][4:0]  lane_subarray_q;
  logic [LANES-1:0][3:0]  lane_element_q;

  always @(posedge clk) begin
    broadcast_subarray_q <= broadcast_subarray;
    broadcast_element_q  <= broadcast_element;
    lane_subarray_q      <= lane_subarray;
    lane_element_q       <= lane_element;
    broadcast_sample     <= channel_word(broadcast_subarray_q, broadcast_element_q);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sample[lane] <= channel_word(lane_subarray_q[lane], lane_element_q[lane]);
    end
  end

  always @(posedge clk) begin
    snapshot_loaded <= 1'b0;
    if (reset) begin
      snapshot_available <= 1'b0;
      load_countdown     <= 0;
    end else if (snapshot_load) begin
      snapshot_available <= 1'b0;
      snapshot_tag       <= 16'h1000 + 16'(loaded);
      load_countdown     <= 18;
    end else if (load_countdown > 1) begin
      load_countdown <= load_countdown - 1;
    end else if (load_countdown == 1) begin
      load_countdown  <= 0;
      snapshot_loaded <= 1'b1;
      for (int index = 0; index < 64; index++) begin
        channel[index] = snapshot[loaded * 64 + index];
      end
      loaded <= loaded + 1;
    end else begin
      snapshot_available <= (loaded < int'(expected_count[1]));
    end
  end

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  riftia_engine #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .snapshot_available  (snapshot_available),
    .snapshot_load       (snapshot_load),
    .snapshot_loaded     (snapshot_loaded),
    .snapshot_tag        (snapshot_tag),
    .broadcast_subarray  (broadcast_subarray),
    .broadcast_element   (broadcast_element),
    .broadcast_sample    (broadcast_sample),
    .lane_subarray       (lane_subarray),
    .lane_element        (lane_element),
    .lane_sample         (lane_sample),
    .config_threshold    (current_configuration[15:0]),
    .config_source_limit (current_configuration[18:16]),
    .config_sweep_limit  (current_configuration[29:24]),
    .result_push         (result_push),
    .result_word         (result_word),
    .result_free         (4'd8),
    .event_sweep_limit   (event_sweep_limit),
    .event_saturation    (event_saturation)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int results = 0;
  int load_cycle [DETECTIONS];
  int loads = 0;

  always @(posedge clk) begin
    // the load pulse leaves the engine one cycle after the LOAD instruction issues
    if (!reset && snapshot_load) begin
      load_cycle[loads] = cycle - 1;
      if (loads > 0)
        $display("detection %0d: %0d cycles", loads - 1, cycle - load_cycle[loads - 1]);
      loads = loads + 1;
    end
    if (!reset && result_push) begin
      if (results >= int'(expected_count[0])) begin
        $display("ERROR extra result %016h", result_word);
        errors = errors + 1;
      end else begin
        if (result_word !== expected_word[results]) begin
          $display("ERROR result %0d: %016h, model %016h", results, result_word, expected_word[results]);
          errors = errors + 1;
        end
        if (cycle - load_cycle[loads - 1] != int'(expected_cycle[results])) begin
          $display("ERROR result %0d at cycle %0d after its load, model %0d", results,
                   cycle - load_cycle[loads - 1], expected_cycle[results]);
          errors = errors + 1;
        end
      end
      results = results + 1;
    end
  end

  // the model starts from zero words in the banks and scalar registers
  localparam logic [45:0] ZERO_WORD = {8'h80, 38'd0};

  initial begin
    for (int address = 0; address < 32; address++) begin
      dut.u_bank_array.g_matrix[0].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_matrix[1].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_matrix[2].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_matrix[3].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_matrix[4].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_matrix[5].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_matrix[6].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_matrix[7].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[0].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[1].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[2].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[3].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[4].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[5].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[6].u_bank.u_macro.memory[address] = ZERO_WORD;
      dut.u_bank_array.g_vector[7].u_bank.u_macro.memory[address] = ZERO_WORD;
    end
    for (int index = 0; index < 64; index++) begin
      dut.u_rotation_unit.scalar_q[index] = ZERO_WORD;
    end
    repeat (4) @(posedge clk);
    reset = 1'b0;
    wait (results == int'(expected_count[0]));
    repeat (200) @(posedge clk);
    for (int bank = 0; bank < 16; bank++) begin
      for (int address = 0; address < 32; address++) begin
        logic [45:0] value;
        value = bank_word(bank, address);
        if (value !== expected_bank[bank * 32 + address]) begin
          $display("ERROR bank %0d address %0d: %012h, model %012h", bank, address, value,
                   expected_bank[bank * 32 + address]);
          errors = errors + 1;
        end
      end
    end
    for (int index = 0; index < 64; index++) begin
      if (dut.u_rotation_unit.scalar_q[index] !== expected_scalar[index]) begin
        $display("ERROR S%0d: %012h, model %012h", index, dut.u_rotation_unit.scalar_q[index],
                 expected_scalar[index]);
        errors = errors + 1;
      end
    end
    if (errors == 0)
      $display("ENGINE PASS: %0d results, banks and scalars equal to the model", results);
    else
      $display("ENGINE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("ENGINE FAIL: time-out after %0d results", results);
    $finish;
  end

  function automatic logic [45:0] bank_word(input int bank, input int address);
    case (bank)
      0:  bank_word = dut.u_bank_array.g_matrix[0].u_bank.u_macro.memory[address];
      1:  bank_word = dut.u_bank_array.g_matrix[1].u_bank.u_macro.memory[address];
      2:  bank_word = dut.u_bank_array.g_matrix[2].u_bank.u_macro.memory[address];
      3:  bank_word = dut.u_bank_array.g_matrix[3].u_bank.u_macro.memory[address];
      4:  bank_word = dut.u_bank_array.g_matrix[4].u_bank.u_macro.memory[address];
      5:  bank_word = dut.u_bank_array.g_matrix[5].u_bank.u_macro.memory[address];
      6:  bank_word = dut.u_bank_array.g_matrix[6].u_bank.u_macro.memory[address];
      7:  bank_word = dut.u_bank_array.g_matrix[7].u_bank.u_macro.memory[address];
      8:  bank_word = dut.u_bank_array.g_vector[0].u_bank.u_macro.memory[address];
      9:  bank_word = dut.u_bank_array.g_vector[1].u_bank.u_macro.memory[address];
      10: bank_word = dut.u_bank_array.g_vector[2].u_bank.u_macro.memory[address];
      11: bank_word = dut.u_bank_array.g_vector[3].u_bank.u_macro.memory[address];
      12: bank_word = dut.u_bank_array.g_vector[4].u_bank.u_macro.memory[address];
      13: bank_word = dut.u_bank_array.g_vector[5].u_bank.u_macro.memory[address];
      14: bank_word = dut.u_bank_array.g_vector[6].u_bank.u_macro.memory[address];
      default: bank_word = dut.u_bank_array.g_vector[7].u_bank.u_macro.memory[address];
    endcase
  endfunction

endmodule
