// ----------------------------------------------------------------------------
// tb_lane_control.sv : lane control against the model group trace
// ----------------------------------------------------------------------------

module tb_lane_control;

  parameter int LANES = 2;

  localparam int MAX_LANES = 6;
  localparam int RECORD    = 602;
  localparam int LEAD      = 8;
  localparam int TAIL      = 400;

  typedef struct packed {
    logic [5:0]             code;
    logic [15:0]            read;
    logic [15:0][4:0]       read_address;
    logic [15:0]            write;
    logic [15:0][4:0]       write_address;
    logic [15:0][3:0]       write_delay;
    logic [MAX_LANES-1:0][31:0] vr_read;
    logic [MAX_LANES-1:0]   vr_write;
    logic [MAX_LANES-1:0][4:0] vr_write_word;
    logic [MAX_LANES-1:0][3:0] vr_write_delay;
    logic                   scalar;
    logic [4:0]             scalar_register;
    logic [3:0]             scalar_write;
    logic [3:0][4:0]        scalar_write_register;
    logic [3:0][3:0]        scalar_write_delay;
    logic [31:0]            exponent;
    logic                   va_read;
    logic [3:0]             va_read_entry;
    logic                   va_write;
    logic [3:0]             va_write_entry;
  } record_t;

  // ==========================================================================
  // Trace
  // ==========================================================================
  int          sub_count;
  int          group_count;
  int          sub_issue[];
  int          sub_first_cycle[];
  int          sub_start[];
  int          sub_built[];
  int          sub_shadow[];
  int          sub_sources[];
  int          sub_signal[][4];
  int          sub_argument[][3];
  int          sub_index[][7];
  int          sub_first_group[];
  int          sub_groups[];

  int          group_sub[];
  int          group_code[];
  int          group_cycle[];
  record_t     group_record[];
  int          ready_register[][$];
  int          ready_cycle[][$];
  int          exponent_register[][$];
  int          exponent_cycle[][$];
  int          free_register[][$];
  int          free_cycle[][$];
  int          va_entry[][$];
  int          va_cycle[][$];
  int          busy_cycle[][$];
  int          busy_bank[][$];
  int          pipe_cycle[][$];

  task automatic read_trace(input string path);
    int    handle;
    int    lanes;
    int    count;
    int    value;
    int    other;
    int    unused;
    string tag;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("UNIT FAIL lane_control cannot open %s", path);
      $finish;
    end
    void'($fscanf(handle, "%d %d %d", lanes, sub_count, group_count));
    if (lanes != LANES) begin
      $display("UNIT FAIL lane_control trace of %0d lanes, bench of %0d", lanes, LANES);
      $finish;
    end
    sub_issue       = new[sub_count];
    sub_first_cycle = new[sub_count];
    sub_start       = new[sub_count];
    sub_built       = new[sub_count];
    sub_shadow      = new[sub_count];
    sub_sources     = new[sub_count];
    sub_signal      = new[sub_count];
    sub_argument    = new[sub_count];
    sub_index       = new[sub_count];
    sub_first_group = new[sub_count];
    sub_groups      = new[sub_count];
    for (int sub = 0; sub < sub_count; sub++) begin
      void'($fscanf(handle, " %s %d %d %d %d %d %d %d", tag, unused, sub_issue[sub], sub_first_cycle[sub],
                    sub_start[sub], sub_built[sub], sub_shadow[sub], sub_sources[sub]));
      for (int index = 0; index < 4; index++) begin
        void'($fscanf(handle, " %d", sub_signal[sub][index]));
      end
      void'($fscanf(handle, " %d", unused));
      for (int index = 0; index < 3; index++) begin
        void'($fscanf(handle, " %d", sub_argument[sub][index]));
      end
      void'($fscanf(handle, " %d %d %d %d", sub_first_group[sub], sub_groups[sub], unused, other));
      void'($fscanf(handle, " %s", tag));
      for (int index = 0; index < 7; index++) begin
        void'($fscanf(handle, " %d", sub_index[sub][index]));
      end
    end
    group_sub         = new[group_count];
    group_code        = new[group_count];
    group_cycle       = new[group_count];
    group_record      = new[group_count];
    ready_register    = new[group_count];
    ready_cycle       = new[group_count];
    exponent_register = new[group_count];
    exponent_cycle    = new[group_count];
    free_register     = new[group_count];
    free_cycle        = new[group_count];
    va_entry          = new[group_count];
    va_cycle          = new[group_count];
    busy_cycle        = new[group_count];
    busy_bank         = new[group_count];
    pipe_cycle        = new[group_count];
    for (int group = 0; group < group_count; group++) begin
      void'($fscanf(handle, " %s %d %d %d %d %h", tag, unused, group_sub[group], group_code[group],
                    group_cycle[group], group_record[group]));
      void'($fscanf(handle, " %s", tag));
      void'($fscanf(handle, " %d", count));
      repeat (count) begin
        void'($fscanf(handle, " %d %d", value, other));
        ready_register[group].push_back(value);
        ready_cycle[group].push_back(other);
      end
      void'($fscanf(handle, " %d", count));
      repeat (count) begin
        void'($fscanf(handle, " %d %d", value, other));
        exponent_register[group].push_back(value);
        exponent_cycle[group].push_back(other);
      end
      void'($fscanf(handle, " %d", count));
      repeat (count) begin
        void'($fscanf(handle, " %d %d", value, other));
        free_register[group].push_back(value);
        free_cycle[group].push_back(other);
      end
      void'($fscanf(handle, " %d", count));
      repeat (count) begin
        void'($fscanf(handle, " %d %d", value, other));
        va_entry[group].push_back(value);
        va_cycle[group].push_back(other);
      end
      void'($fscanf(handle, " %d", count));
      repeat (count) begin
        void'($fscanf(handle, " %d %d", value, other));
        busy_cycle[group].push_back(value);
        busy_bank[group].push_back(other);
      end
      void'($fscanf(handle, " %d", count));
      repeat (count) begin
        void'($fscanf(handle, " %d", value));
        pipe_cycle[group].push_back(value);
      end
    end
    if ($feof(handle) && group_count > 0 && tag != "R") begin
      $display("UNIT FAIL lane_control trace ends early");
      $finish;
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic                        clk;
  logic                        reset;
  logic                        vsub_valid;
  logic [7:0]                  vsub_start;
  logic [2:0][5:0]             vsub_argument;
  logic [7:1][7:0]             vsub_index;
  logic                        queue_full;
  logic                        queue_started;
  logic                        idle;
  logic                        error;
  logic [7:0]                  error_address;
  logic [31:0]                 scalar_ready;
  logic [31:0]                 scalar_free;
  logic [15:0]                 scalar_port_busy;
  logic [31:0]                 exponent_ready;
  logic [15:0]                 va_free;
  logic [15:0]                 bank_read_busy;
  logic [2:0]                  source_count;
  logic [3:0][4:0]             signal_index;
  logic [15:0]                 va_pending;
  logic [15:0]                 bank_writes_pending;
  logic [31:0]                 exponent_reading;
  logic [31:0]                 scalar_writes_pending;
  logic                        group_valid;
  logic [5:0]                  group_pass;
  logic                        group_hold_next;
  logic [15:0]                 bank_read;
  logic [15:0][4:0]            bank_read_address;
  logic [15:0]                 bank_write;
  logic [15:0][4:0]            bank_write_address;
  logic [15:0][3:0]            bank_write_delay;
  logic [LANES-1:0][1:0]       vr_read;
  logic [LANES-1:0][1:0][4:0]  vr_read_word;
  logic [LANES-1:0]            vr_write;
  logic [LANES-1:0][4:0]       vr_write_word;
  logic [LANES-1:0][3:0]       vr_write_delay;
  logic                        scalar_read;
  logic [4:0]                  scalar_register;
  logic [3:0]                  scalar_write;
  logic [3:0][4:0]             scalar_write_register;
  logic [3:0][3:0]             scalar_write_delay;
  logic [31:0]                 exponent_read;
  logic                        va_read;
  logic [3:0]                  va_read_entry;
  logic                        va_write;
  logic [3:0]                  va_write_entry;

  logic [31:0]                 scalar_reading;
  logic [15:0]                 lane_scalar_slots;
  logic                        drained;

  riftia_lane_control #(
    .LANES (LANES)
  ) dut (
    .clk                     (clk),
    .reset                   (reset),
    .vsub_valid              (vsub_valid),
    .vsub_start              (vsub_start),
    .vsub_argument           (vsub_argument),
    .vsub_index              (vsub_index),
    .queue_full              (queue_full),
    .queue_started           (queue_started),
    .idle                    (idle),
    .drained                 (drained),
    .error                   (error),
    .error_address           (error_address),
    .vrot_valid              (1'b0),
    .vrot_exponent           (5'd0),
    .vrot_givens             (46'd0),
    .vrot_position           (4'd0),
    .group_issue             (),
    .cycle_held              (),
    .scalar_ready            (scalar_ready),
    .scalar_free             (scalar_free),
    .scalar_port_busy        (scalar_port_busy),
    .exponent_ready          (exponent_ready),
    .exponent_file           ('0),
    .register_exponent       ('0),
    .va_free                 (va_free),
    .bank_read_busy          (bank_read_busy),
    .source_count            (source_count),
    .signal_index            (signal_index),
    .va_pending              (va_pending),
    .bank_writes_pending     (bank_writes_pending),
    .exponent_reading        (exponent_reading),
    .scalar_writes_pending   (scalar_writes_pending),
    .scalar_reading          (scalar_reading),
    .lane_scalar_slots       (lane_scalar_slots),
    .mac_valid               (),
    .x_select                (),
    .x_part                  (),
    .x_conj                  (),
    .y_select                (),
    .y_conj                  (),
    .vr_read_a               (),
    .vr_read_b               (),
    .pair                    (),
    .acc_index               (),
    .acc_op                  (),
    .acc_exponent_select     (),
    .acc_exponent            (),
    .preload                 (),
    .preload_select          (),
    .preload_negate          (),
    .hermitian               (),
    .tree                    (),
    .acc_close               (),
    .dump                    (),
    .dump_acc                (),
    .drive                   (),
    .vr_load                 (),
    .vr_load_index           (),
    .vr_load_return          (),
    .norm_valid              (),
    .norm_acc                (),
    .norm_pair               (),
    .norm_exponent_select    (),
    .norm_exponent           (),
    .norm_to_vr              (),
    .norm_vr_index           (),
    .register_conj           (),
    .register_tight          (),
    .norm_diagonal           (),
    .givens_drive            (),
    .givens_operand          (),
    .read_enable             (),
    .read_bank               (),
    .read_address            (),
    .write_enable            (),
    .write_bank              (),
    .write_address           (),
    .return_write_enable     (),
    .return_write_bank       (),
    .return_write_address    (),
    .scalar_read             (),
    .scalar_read_index       (),
    .scalar_write            (),
    .scalar_write_index      (),
    .scalar_write_lane       (),
    .scalar_write_age        (),
    .return_read             (),
    .return_entry            (),
    .return_scalar           (),
    .return_register         (),
    .tree_first              (),
    .tree_index              (),
    .tree_exponent           (),
    .diagonal_finished       (),
    .diagonal_start          (),
    .diagonal_last           (),
    .dfin_load               ()
  );

  // the group as the unit issues it
  assign group_valid           = dut.group_valid;
  assign group_pass            = dut.group_pass;
  assign group_hold_next       = dut.group_hold_next;
  assign bank_read             = dut.group_bank_read;
  assign bank_read_address     = dut.group_bank_read_address;
  assign bank_write            = dut.group_bank_write;
  assign bank_write_address    = dut.group_bank_write_address;
  assign bank_write_delay      = dut.group_bank_write_delay;
  assign vr_read               = dut.group_vr_read;
  assign vr_read_word          = dut.group_vr_read_word;
  assign vr_write              = dut.group_vr_write;
  assign vr_write_word         = dut.group_vr_write_word;
  assign vr_write_delay        = dut.group_vr_write_delay;
  assign scalar_read           = dut.group_scalar_read;
  assign scalar_register       = dut.group_scalar_register;
  assign scalar_write          = dut.group_scalar_write;
  assign scalar_write_register = dut.group_scalar_write_register;
  assign scalar_write_delay    = dut.group_scalar_write_delay;
  assign exponent_read         = dut.group_exponent_read;
  assign va_read               = dut.group_va_read;
  assign va_read_entry         = dut.group_va_read_entry;
  assign va_write              = dut.group_va_write;
  assign va_write_entry        = dut.group_va_write_entry;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ==========================================================================
  // Group record of the unit
  // ==========================================================================
  function automatic record_t unit_record();
    record_t record;
    int      count;
    logic [4:0] register;
    logic [3:0] delay;
    record      = '0;
    record.code = group_pass;
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_read[bank]) begin
        record.read[bank]         = 1'b1;
        record.read_address[bank] = bank_read_address[bank];
      end
      if (bank_write[bank]) begin
        record.write[bank]         = 1'b1;
        record.write_address[bank] = bank_write_address[bank];
        record.write_delay[bank]   = bank_write_delay[bank];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < 2; port++) begin
        if (vr_read[lane][port]) begin
          record.vr_read[lane][vr_read_word[lane][port]] = 1'b1;
        end
      end
      if (vr_write[lane]) begin
        record.vr_write[lane]       = 1'b1;
        record.vr_write_word[lane]  = vr_write_word[lane];
        record.vr_write_delay[lane] = vr_write_delay[lane];
      end
    end
    if (scalar_read) begin
      record.scalar          = 1'b1;
      record.scalar_register = scalar_register;
    end
    // scalar writes in the order of their delays
    count = 0;
    for (int wanted = 0; wanted < 16; wanted++) begin
      for (int index = 0; index < 4; index++) begin
        if (scalar_write[index] && int'(scalar_write_delay[index]) == wanted) begin
          record.scalar_write[count]          = 1'b1;
          record.scalar_write_register[count] = scalar_write_register[index];
          record.scalar_write_delay[count]    = scalar_write_delay[index];
          count++;
        end
      end
    end
    record.exponent = exponent_read;
    if (va_read) begin
      record.va_read       = 1'b1;
      record.va_read_entry = va_read_entry;
    end
    if (va_write) begin
      record.va_write       = 1'b1;
      record.va_write_entry = va_write_entry;
    end
    return record;
  endfunction

  // ==========================================================================
  // Replay
  // ==========================================================================
  int offset;
  int cycle;
  int next_sub;
  int next_group;
  int expected[$];
  int sub_order[$];
  int failures;
  int compared[64];
  int cycle_exact[64];
  int cycle_shadow[64];
  int cycle_missed[64];
  int trace_groups[64];
  int last_cycle;

  // the next expected group and its sub-program
  function automatic int pending_group();
    return (next_group < expected.size()) ? expected[next_group] : -1;
  endfunction

  // inputs of the other units for the group that the unit should issue next
  always @(negedge clk) begin
    int group;
    int model;
    group          = pending_group();
    model          = cycle - offset;
    scalar_ready   = '0;
    scalar_free    = '0;
    exponent_ready = '0;
    va_free        = '0;
    bank_read_busy = '0;
    scalar_port_busy = '0;
    if (group >= 0) begin
      for (int index = 0; index < ready_register[group].size(); index++) begin
        scalar_ready[ready_register[group][index]] = (model >= ready_cycle[group][index]);
      end
      for (int index = 0; index < exponent_register[group].size(); index++) begin
        exponent_ready[exponent_register[group][index]] = (model >= exponent_cycle[group][index]);
      end
      for (int index = 0; index < free_register[group].size(); index++) begin
        scalar_free[free_register[group][index]] = (model >= free_cycle[group][index]);
      end
      for (int index = 0; index < va_entry[group].size(); index++) begin
        va_free[va_entry[group][index]] = (model >= va_cycle[group][index]);
      end
      for (int index = 0; index < busy_cycle[group].size(); index++) begin
        if (busy_cycle[group][index] == model) begin
          bank_read_busy[busy_bank[group][index]] = 1'b1;
        end
      end
      for (int index = 0; index < pipe_cycle[group].size(); index++) begin
        if (pipe_cycle[group][index] >= model && pipe_cycle[group][index] < model + 16) begin
          scalar_port_busy[pipe_cycle[group][index] - model] = 1'b1;
        end
      end
      source_count = 3'(sub_sources[group_sub[group]]);
      for (int index = 0; index < 4; index++) begin
        signal_index[index] = 5'(sub_signal[group_sub[group]][index]);
      end
    end

    // vsub of the next built sub-program at its model cycle; the first one
    // after a skipped sub-program waits for the model's first group
    vsub_valid = 1'b0;
    if (next_sub < sub_order.size()) begin
      int sub;
      int when;
      sub  = sub_order[next_sub];
      when = sub_issue[sub];
      if (sub_shadow[sub] != 0 && sub_first_cycle[sub] - 1 > when) begin
        when = sub_first_cycle[sub] - 1;
      end
      if (model >= when) begin
        vsub_valid    = 1'b1;
        vsub_start    = 8'(sub_start[sub]);
        for (int index = 0; index < 3; index++) begin
          vsub_argument[index] = 6'(sub_argument[sub][index]);
        end
        for (int index = 0; index < 7; index++) begin
          vsub_index[index + 1] = 8'(sub_index[sub][index]);
        end
        if (model > when && !queue_full) begin
          $display("note: vsub of sub-program %0d at model cycle %0d, trace %0d", sub, model, when);
        end
      end
    end
  end

  // group check
  always @(posedge clk) begin
    if (!reset) begin
      if (vsub_valid && !queue_full) begin
        next_sub++;
      end
      if (error) begin
        $display("MISMATCH error flag at word %0d, cycle %0d", error_address, cycle - offset);
        failures++;
        $finish;
      end
      if (group_valid) begin
        int      group;
        record_t record;
        group  = pending_group();
        record = unit_record();
        if (group < 0) begin
          $display("MISMATCH extra group of pass 0x%02x at model cycle %0d", group_pass, cycle - offset);
          failures++;
        end else begin
          compared[group_code[group]]++;
          if (record != group_record[group]) begin
            $display("MISMATCH group %0d pass 0x%02x sub-program %0d model cycle %0d:", group, group_code[group],
                     group_sub[group], group_cycle[group]);
            $display("  model %h", group_record[group]);
            $display("  unit  %h", record);
            failures++;
          end
          if (cycle - offset == group_cycle[group]) begin
            cycle_exact[group_code[group]]++;
          end else if (sub_shadow[group_sub[group]] != 0) begin
            cycle_shadow[group_code[group]]++;
          end else begin
            cycle_missed[group_code[group]]++;
            if (cycle_missed[group_code[group]] <= 5) begin
              $display("MISMATCH group %0d pass 0x%02x sub-program %0d at model cycle %0d, trace %0d",
                       group, group_code[group], group_sub[group], cycle - offset, group_cycle[group]);
            end
            failures++;
          end
          next_group++;
        end
        if (failures > 20) begin
          $display("UNIT FAIL lane_control too many mismatches");
          $finish;
        end
      end
      cycle++;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $display("UNIT FAIL lane_control no trace given");
      $finish;
    end
    read_trace(path);

    // built sub-programs and their groups in order
    for (int sub = 0; sub < sub_count; sub++) begin
      for (int group = sub_first_group[sub]; group < sub_first_group[sub] + sub_groups[sub]; group++) begin
        trace_groups[group_code[group]]++;
      end
      if (sub_built[sub] != 0) begin
        sub_order.push_back(sub);
        for (int group = sub_first_group[sub]; group < sub_first_group[sub] + sub_groups[sub]; group++) begin
          expected.push_back(group);
        end
      end
    end
    if (sub_order.size() == 0) begin
      $display("UNIT FAIL lane_control no built sub-program in the trace");
      $finish;
    end
    offset     = LEAD - sub_issue[sub_order[0]];
    last_cycle = group_cycle[expected[expected.size() - 1]];
    cycle      = 0;
    vsub_valid = 1'b0;
    reset      = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    while (next_group < expected.size() && cycle - offset < last_cycle + TAIL) begin
      @(posedge clk);
    end
    @(posedge clk);

    // report by pass code
    for (int code = 0; code < 64; code++) begin
      if (trace_groups[code] != 0) begin
        if (compared[code] == 0) begin
          $display("pass 0x%02x: %5d groups in the trace, not compared (not built)", code, trace_groups[code]);
        end else begin
          $display("pass 0x%02x: %5d of %5d groups compared, stores exact; cycle exact %0d, after a skipped sub-program %0d, missed %0d",
                   code, compared[code], trace_groups[code], cycle_exact[code] + cycle_shadow[code] - cycle_shadow[code],
                   cycle_shadow[code], cycle_missed[code]);
        end
      end
    end
    if (next_group < expected.size()) begin
      $display("MISMATCH %0d expected groups not issued (next %0d, pass 0x%02x, trace cycle %0d)",
               expected.size() - next_group, expected[next_group], group_code[expected[next_group]],
               group_cycle[expected[next_group]]);
      failures++;
    end
    if (failures == 0) begin
      $display("UNIT PASS lane_control");
    end else begin
      $display("UNIT FAIL lane_control %0d mismatches", failures);
    end
    $finish;
  end

endmodule
