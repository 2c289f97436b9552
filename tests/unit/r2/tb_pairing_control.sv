// ----------------------------------------------------------------------------
// tb_pairing_control.sv : pairing control against the model's pairing passes
// ----------------------------------------------------------------------------

module tb_pairing_control;

  parameter int LANES = 2;

  localparam int RECORD = 338;
  localparam int RING   = 16;
  localparam int DRAIN  = 16;
  localparam int GROUPS = 64;
  localparam int WORDS  = 64;

  localparam logic [5:0] OTHER_CODES [4] = '{6'h01, 6'h07, 6'h1B, 6'h26};

  // ==========================================================================
  // Clock and unit
  // ==========================================================================
  logic clk = 1'b0;
  logic reset;

  always #5 clk = !clk;

  logic                        fresh;
  logic                        issue;
  logic [5:0]                  code;
  logic [4:0]                  a;
  logic [4:0]                  b;
  logic [4:0]                  c;
  logic [2:0]                  source_count;
  logic [31:0][7:0]            exponent_file;
  logic                        none;
  logic                        last;

  logic [15:0]                 want_read;
  logic [15:0][4:0]            want_read_address;
  logic [15:0]                 want_write;
  logic [15:0][4:0]            want_write_address;
  logic [15:0][3:0]            want_write_delay;
  logic [LANES-1:0][1:0]       want_vr_read;
  logic [LANES-1:0][1:0][4:0]  want_vr_read_word;
  logic [LANES-1:0]            want_vr_write;
  logic [LANES-1:0][4:0]       want_vr_write_word;
  logic [LANES-1:0][3:0]       want_vr_write_delay;
  logic                        want_scalar;
  logic [4:0]                  want_scalar_register;
  logic [3:0]                  want_scalar_write;
  logic [3:0][4:0]             want_scalar_write_register;
  logic [3:0][3:0]             want_scalar_write_delay;
  logic [31:0]                 want_exponent;
  logic                        want_va_read;
  logic [3:0]                  want_va_read_entry;
  logic                        want_va_write;
  logic [3:0]                  want_va_write_entry;

  logic [LANES-1:0]            f_mac_valid;
  logic [LANES-1:0][2:0]       f_x_select;
  logic [LANES-1:0][1:0]       f_x_part;
  logic [LANES-1:0]            f_x_conj;
  logic [LANES-1:0][2:0]       f_y_select;
  logic [LANES-1:0]            f_y_conj;
  logic [LANES-1:0][4:0]       f_vr_read_a;
  logic [LANES-1:0][4:0]       f_vr_read_b;
  logic [LANES-1:0][1:0]       f_pair;
  logic [LANES-1:0][1:0]       f_acc_index;
  logic [LANES-1:0][1:0]       f_acc_op;
  logic [LANES-1:0][1:0]       f_acc_exponent_select;
  logic [LANES-1:0][8:0]       f_acc_exponent;
  logic [LANES-1:0]            f_preload;
  logic [LANES-1:0][1:0]       f_preload_select;
  logic [LANES-1:0]            f_preload_negate;
  logic [LANES-1:0]            f_hermitian;
  logic [LANES-1:0]            f_tree;
  logic [LANES-1:0]            f_acc_close;
  logic [LANES-1:0]            f_dump;
  logic [LANES-1:0][1:0]       f_dump_acc;
  logic [LANES-1:0]            f_drive;
  logic [LANES-1:0]            f_vr_load;
  logic [LANES-1:0][4:0]       f_vr_load_index;
  logic [LANES-1:0]            f_norm_valid;
  logic [LANES-1:0][1:0]       f_norm_acc;
  logic [LANES-1:0][1:0]       f_norm_pair;
  logic [LANES-1:0][1:0]       f_norm_exponent_select;
  logic [LANES-1:0][7:0]       f_norm_exponent;
  logic [LANES-1:0]            f_norm_to_vr;
  logic [LANES-1:0][4:0]       f_norm_vr_index;
  logic [LANES-1:0]            f_register_conj;
  logic [LANES-1:0]            f_register_tight;
  logic [LANES-1:0]            f_norm_diagonal;

  logic [LANES-1:0]            f_read_enable;
  logic [LANES-1:0][3:0]       f_read_bank;
  logic [LANES-1:0][4:0]       f_read_address;
  logic [LANES-1:0]            f_write_enable;
  logic [LANES-1:0][3:0]       f_write_bank;
  logic [LANES-1:0][4:0]       f_write_address;
  logic                        f_scalar_read;
  logic [4:0]                  f_scalar_read_index;
  logic [3:0][2:0]             f_scalar_write_lane;

  riftia_pairing_control #(
    .LANES (LANES)
  ) dut (
    .clk                        (clk),
    .reset                      (reset),
    .fresh                      (fresh),
    .issue                      (issue),
    .code                       (code),
    .a                          (a),
    .b                          (b),
    .c                          (c),
    .source_count               (source_count),
    .exponent_file              (exponent_file),
    .none                       (none),
    .last                       (last),
    .want_read                  (want_read),
    .want_read_address          (want_read_address),
    .want_write                 (want_write),
    .want_write_address         (want_write_address),
    .want_write_delay           (want_write_delay),
    .want_vr_read               (want_vr_read),
    .want_vr_read_word          (want_vr_read_word),
    .want_vr_write              (want_vr_write),
    .want_vr_write_word         (want_vr_write_word),
    .want_vr_write_delay        (want_vr_write_delay),
    .want_scalar                (want_scalar),
    .want_scalar_register       (want_scalar_register),
    .want_scalar_write          (want_scalar_write),
    .want_scalar_write_register (want_scalar_write_register),
    .want_scalar_write_delay    (want_scalar_write_delay),
    .want_exponent              (want_exponent),
    .want_va_read               (want_va_read),
    .want_va_read_entry         (want_va_read_entry),
    .want_va_write              (want_va_write),
    .want_va_write_entry        (want_va_write_entry),
    .f_mac_valid                (f_mac_valid),
    .f_x_select                 (f_x_select),
    .f_x_part                   (f_x_part),
    .f_x_conj                   (f_x_conj),
    .f_y_select                 (f_y_select),
    .f_y_conj                   (f_y_conj),
    .f_vr_read_a                (f_vr_read_a),
    .f_vr_read_b                (f_vr_read_b),
    .f_pair                     (f_pair),
    .f_acc_index                (f_acc_index),
    .f_acc_op                   (f_acc_op),
    .f_acc_exponent_select      (f_acc_exponent_select),
    .f_acc_exponent             (f_acc_exponent),
    .f_preload                  (f_preload),
    .f_preload_select           (f_preload_select),
    .f_preload_negate           (f_preload_negate),
    .f_hermitian                (f_hermitian),
    .f_tree                     (f_tree),
    .f_acc_close                (f_acc_close),
    .f_dump                     (f_dump),
    .f_dump_acc                 (f_dump_acc),
    .f_drive                    (f_drive),
    .f_vr_load                  (f_vr_load),
    .f_vr_load_index            (f_vr_load_index),
    .f_norm_valid               (f_norm_valid),
    .f_norm_acc                 (f_norm_acc),
    .f_norm_pair                (f_norm_pair),
    .f_norm_exponent_select     (f_norm_exponent_select),
    .f_norm_exponent            (f_norm_exponent),
    .f_norm_to_vr               (f_norm_to_vr),
    .f_norm_vr_index            (f_norm_vr_index),
    .f_register_conj            (f_register_conj),
    .f_register_tight           (f_register_tight),
    .f_norm_diagonal            (f_norm_diagonal),
    .f_read_enable              (f_read_enable),
    .f_read_bank                (f_read_bank),
    .f_read_address             (f_read_address),
    .f_write_enable             (f_write_enable),
    .f_write_bank               (f_write_bank),
    .f_write_address            (f_write_address),
    .f_scalar_read              (f_scalar_read),
    .f_scalar_read_index        (f_scalar_read_index),
    .f_scalar_write_lane        (f_scalar_write_lane)
  );

  assign exponent_file = '0;

  // group record of the unit, in the layout of the vectors script
  logic [RECORD-1:0] record;

  assign record = {want_read, want_read_address, want_write, want_write_address, want_write_delay,
                   want_scalar, want_scalar_register, want_scalar_write, want_scalar_write_register,
                   want_scalar_write_delay, want_exponent,
                   (want_vr_read != '0) || (want_vr_write != '0), want_va_read || want_va_write};

  // ==========================================================================
  // Field delays, as the lane control applies them
  // ==========================================================================
  typedef struct packed {
    logic       mac_valid;
    logic [2:0] x_select;
    logic [1:0] x_part;
    logic       x_conj;
    logic [2:0] y_select;
    logic       y_conj;
    logic [4:0] vr_read_a;
    logic [4:0] vr_read_b;
    logic [1:0] pair;
    logic [1:0] acc_index;
    logic [1:0] acc_op;
    logic [1:0] acc_exponent_select;
    logic [8:0] acc_exponent;
    logic       preload;
    logic [1:0] preload_select;
    logic       preload_negate;
    logic       hermitian;
    logic       tree;
    logic       acc_close;
    logic       dump;
    logic [1:0] dump_acc;
    logic       drive;
    logic       vr_load;
    logic [4:0] vr_load_index;
  } operand_fields_t;

  typedef struct packed {
    logic       norm_valid;
    logic [1:0] norm_acc;
    logic [1:0] norm_pair;
    logic [1:0] norm_exponent_select;
    logic [7:0] norm_exponent;
    logic       norm_to_vr;
    logic [4:0] norm_vr_index;
    logic       register_conj;
    logic       register_tight;
    logic       norm_diagonal;
  } normalise_fields_t;

  operand_fields_t   [LANES-1:0] operand_fields;
  normalise_fields_t [LANES-1:0] normalise_fields;
  operand_fields_t   [LANES-1:0] operand_q;
  normalise_fields_t [LANES-1:0] normalise_1_q;
  normalise_fields_t [LANES-1:0] normalise_2_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_fields[lane].mac_valid            = f_mac_valid[lane];
      operand_fields[lane].x_select             = f_x_select[lane];
      operand_fields[lane].x_part               = f_x_part[lane];
      operand_fields[lane].x_conj               = f_x_conj[lane];
      operand_fields[lane].y_select             = f_y_select[lane];
      operand_fields[lane].y_conj               = f_y_conj[lane];
      operand_fields[lane].vr_read_a            = f_vr_read_a[lane];
      operand_fields[lane].vr_read_b            = f_vr_read_b[lane];
      operand_fields[lane].pair                 = f_pair[lane];
      operand_fields[lane].acc_index            = f_acc_index[lane];
      operand_fields[lane].acc_op               = f_acc_op[lane];
      operand_fields[lane].acc_exponent_select  = f_acc_exponent_select[lane];
      operand_fields[lane].acc_exponent         = f_acc_exponent[lane];
      operand_fields[lane].preload              = f_preload[lane];
      operand_fields[lane].preload_select       = f_preload_select[lane];
      operand_fields[lane].preload_negate       = f_preload_negate[lane];
      operand_fields[lane].hermitian            = f_hermitian[lane];
      operand_fields[lane].tree                 = f_tree[lane];
      operand_fields[lane].acc_close            = f_acc_close[lane];
      operand_fields[lane].dump                 = f_dump[lane];
      operand_fields[lane].dump_acc             = f_dump_acc[lane];
      operand_fields[lane].drive                = f_drive[lane];
      operand_fields[lane].vr_load              = f_vr_load[lane];
      operand_fields[lane].vr_load_index        = f_vr_load_index[lane];
      normalise_fields[lane].norm_valid           = f_norm_valid[lane];
      normalise_fields[lane].norm_acc             = f_norm_acc[lane];
      normalise_fields[lane].norm_pair            = f_norm_pair[lane];
      normalise_fields[lane].norm_exponent_select = f_norm_exponent_select[lane];
      normalise_fields[lane].norm_exponent        = f_norm_exponent[lane];
      normalise_fields[lane].norm_to_vr           = f_norm_to_vr[lane];
      normalise_fields[lane].norm_vr_index        = f_norm_vr_index[lane];
      normalise_fields[lane].register_conj        = f_register_conj[lane];
      normalise_fields[lane].register_tight       = f_register_tight[lane];
      normalise_fields[lane].norm_diagonal        = f_norm_diagonal[lane];
    end
  end

  always_ff @(posedge clk) begin
    operand_q     <= issue ? operand_fields : '0;
    normalise_1_q <= issue ? normalise_fields : '0;
    normalise_2_q <= normalise_1_q;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0][45:0] bank_word_q;
  logic [45:0]            broadcast_q;
  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][45:0] word;
  logic [LANES-1:0][45:0] register_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    riftia_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (1'b0),
      .bank_word            (bank_word_q[lane]),
      .loader_word          (46'd0),
      .partner_word         (46'd0),
      .broadcast_word       (broadcast_q),
      .return_word          (46'd0),
      .mac_valid            (operand_q[lane].mac_valid),
      .x_select             (operand_q[lane].x_select),
      .x_part               (operand_q[lane].x_part),
      .x_conj               (operand_q[lane].x_conj),
      .y_select             (operand_q[lane].y_select),
      .y_conj               (operand_q[lane].y_conj),
      .vr_read_a            (operand_q[lane].vr_read_a),
      .vr_read_b            (operand_q[lane].vr_read_b),
      .pair                 (operand_q[lane].pair),
      .acc_index            (operand_q[lane].acc_index),
      .acc_op               (operand_q[lane].acc_op),
      .acc_exponent_select  (operand_q[lane].acc_exponent_select),
      .acc_exponent         (operand_q[lane].acc_exponent),
      .preload              (operand_q[lane].preload),
      .preload_select       (operand_q[lane].preload_select),
      .preload_negate       (operand_q[lane].preload_negate),
      .hermitian            (operand_q[lane].hermitian),
      .tree                 (operand_q[lane].tree),
      .acc_close            (operand_q[lane].acc_close),
      .dump                 (operand_q[lane].dump),
      .dump_acc             (operand_q[lane].dump_acc),
      .drive                (operand_q[lane].drive),
      .vr_load              (operand_q[lane].vr_load),
      .vr_load_index        (operand_q[lane].vr_load_index),
      .vr_load_return       (1'b0),
      .norm_valid           (normalise_2_q[lane].norm_valid),
      .norm_acc             (normalise_2_q[lane].norm_acc),
      .norm_pair            (normalise_2_q[lane].norm_pair),
      .norm_exponent_select (normalise_2_q[lane].norm_exponent_select),
      .norm_exponent        (normalise_2_q[lane].norm_exponent),
      .norm_to_vr           (normalise_2_q[lane].norm_to_vr),
      .norm_vr_index        (normalise_2_q[lane].norm_vr_index),
      .register_conj        (normalise_2_q[lane].register_conj),
      .register_tight       (normalise_2_q[lane].register_tight),
      .norm_diagonal        (normalise_2_q[lane].norm_diagonal),
      .drive_valid          (),
      .drive_word           (),
      .tree_valid           (),
      .tree_real            (),
      .tree_imaginary       (),
      .word_valid           (word_valid[lane]),
      .word                 (word[lane]),
      .word_saturated       (),
      .word_diagonal        (),
      .register_word        (register_word[lane])
    );
  end

  // ==========================================================================
  // Banks, broadcast and scalar registers
  // ==========================================================================
  // Reads of cycle t give the word in t + 1 and see the writes of earlier
  // cycles only. A scalar slot takes the register word of its lane in the
  // group's word cycle t + 9 and lands in t + delay - 1.
  logic [45:0] bank [16][32];
  logic [45:0] scalar [32];
  logic [45:0] written [32];
  logic [31:0] written_mask;

  int cycle = 0;
  int errors;
  int landing_differs;

  logic             write_due [RING][LANES];
  logic [3:0]       write_bank [RING][LANES];
  logic [4:0]       write_address [RING][LANES];
  logic             capture_due [RING][4];
  logic [2:0]       capture_lane [RING][4];
  logic [4:0]       capture_register [RING][4];
  logic             land_due [RING][4];
  logic [2:0]       land_lane [RING][4];
  logic [4:0]       land_register [RING][4];

  initial begin
    for (int slot = 0; slot < RING; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_due[slot][lane] = 1'b0;
      end
      for (int index = 0; index < 4; index++) begin
        capture_due[slot][index] = 1'b0;
        land_due[slot][index]    = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    automatic int now = cycle % RING;
    automatic logic [15:0] lane_reads;
    automatic logic [15:0] lane_writes;

    // reads of this cycle's group
    lane_reads  = '0;
    lane_writes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bank_word_q[lane] <= 46'h3fffffffffff;
      if (issue && f_read_enable[lane]) begin
        bank_word_q[lane] <= bank[f_read_bank[lane]][f_read_address[lane]];
        if (lane_reads[f_read_bank[lane]] || !want_read[f_read_bank[lane]]
            || want_read_address[f_read_bank[lane]] != f_read_address[lane]) begin
          $display("ERROR cycle %0d: lane %0d reads bank %0d word %0d outside the wants", cycle, lane,
                   f_read_bank[lane], f_read_address[lane]);
          errors++;
        end
        lane_reads[f_read_bank[lane]] = 1'b1;
      end
      if (issue && f_write_enable[lane]) begin
        if (lane_writes[f_write_bank[lane]] || !want_write[f_write_bank[lane]]
            || want_write_address[f_write_bank[lane]] != f_write_address[lane]) begin
          $display("ERROR cycle %0d: lane %0d writes bank %0d word %0d outside the wants", cycle, lane,
                   f_write_bank[lane], f_write_address[lane]);
          errors++;
        end
        lane_writes[f_write_bank[lane]] = 1'b1;
        write_due[(cycle + int'(want_write_delay[f_write_bank[lane]])) % RING][lane]     = 1'b1;
        write_bank[(cycle + int'(want_write_delay[f_write_bank[lane]])) % RING][lane]    = f_write_bank[lane];
        write_address[(cycle + int'(want_write_delay[f_write_bank[lane]])) % RING][lane] = f_write_address[lane];
      end
    end
    if (issue && (lane_reads != want_read || lane_writes != want_write)) begin
      $display("ERROR cycle %0d: bank ports of the lanes %h %h, wants %h %h", cycle, lane_reads, lane_writes,
               want_read, want_write);
      errors++;
    end

    // broadcast
    if (issue && (f_scalar_read != want_scalar || (want_scalar && f_scalar_read_index != want_scalar_register))) begin
      $display("ERROR cycle %0d: broadcast read %0d of S%0d, want %0d of S%0d", cycle, f_scalar_read,
               f_scalar_read_index, want_scalar, want_scalar_register);
      errors++;
    end
    if (issue && f_scalar_read) begin
      broadcast_q <= scalar[f_scalar_read_index];
    end

    // scalar slots
    for (int index = 0; index < 4; index++) begin
      if (issue && want_scalar_write[index]) begin
        if (int'(f_scalar_write_lane[index]) >= LANES) begin
          $display("ERROR cycle %0d: slot %0d from lane %0d", cycle, index, f_scalar_write_lane[index]);
          errors++;
        end
        capture_due[(cycle + 9) % RING][index]      = 1'b1;
        capture_lane[(cycle + 9) % RING][index]     = f_scalar_write_lane[index];
        capture_register[(cycle + 9) % RING][index] = want_scalar_write_register[index];
        land_due[(cycle + int'(want_scalar_write_delay[index]) - 1) % RING][index]      = 1'b1;
        land_lane[(cycle + int'(want_scalar_write_delay[index]) - 1) % RING][index]     = f_scalar_write_lane[index];
        land_register[(cycle + int'(want_scalar_write_delay[index]) - 1) % RING][index] =
          want_scalar_write_register[index];
      end
    end

    // results landing in this cycle
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_due[now][lane]) begin
        if (!word_valid[lane]) begin
          $display("ERROR cycle %0d: bank write of lane %0d without a word", cycle, lane);
          errors++;
        end
        bank[write_bank[now][lane]][write_address[now][lane]] = word[lane];
        write_due[now][lane] = 1'b0;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (capture_due[now][index]) begin
        written[capture_register[now][index]]      = register_word[capture_lane[now][index]];
        written_mask[capture_register[now][index]] = 1'b1;
        if (!word_valid[capture_lane[now][index]]) begin
          $display("ERROR cycle %0d: scalar slot %0d of lane %0d without a word", cycle, index,
                   capture_lane[now][index]);
          errors++;
        end
        capture_due[now][index] = 1'b0;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (land_due[now][index]) begin
        if (register_word[land_lane[now][index]] !== written[land_register[now][index]]) begin
          landing_differs++;
        end
        land_due[now][index] = 1'b0;
      end
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Passes
  // ==========================================================================
  int                file;
  int                lanes_in_file;
  int                passes;
  int                pass_total;
  int                groups;
  int                checked_groups;
  int                checked_words;
  int                checked_scalars;
  int                held_cycles;
  int                pass_code;
  int                operand_a;
  int                operand_b;
  int                operand_c;
  int                sources;
  int                count;
  int                register_index;
  int                errors_before;
  int                mismatched_passes;
  int                coverage [6];
  string             tag;
  logic [45:0]       value;
  logic [45:0]       after [WORDS];
  logic [45:0]       expected_scalar [32];
  logic [31:0]       expected_mask;
  int                group_cycle [GROUPS];
  logic [RECORD-1:0] group_record [GROUPS];

  task automatic expect_tag(input string name);
    if ($fscanf(file, "%s", tag) != 1 || tag != name) begin
      $display("ERROR vectors: %s expected, %s read", name, tag);
      $finish;
    end
  endtask

  task automatic check_group(input int index, input int total);
    if (none || record !== group_record[index] || last !== (index == total - 1)) begin
      $display("ERROR pass %0d (code %02h a %0d b %0d c %0d N %0d) group %0d of %0d: none %0d last %0d", passes,
               pass_code, operand_a, operand_b, operand_c, sources, index, total, none, last);
      $display("  unit  %h", record);
      $display("  model %h", group_record[index]);
      errors++;
    end
  endtask

  initial begin
    string path;
    int    position;
    int    relative;
    int    first;

    errors          = 0;
    landing_differs = 0;
    reset           = 1'b1;
    fresh           = 1'b0;
    issue           = 1'b0;
    code            = 6'h00;
    a               = '0;
    b               = '0;
    c               = '0;
    source_count    = '0;
    for (int index = 0; index < 6; index++) begin
      coverage[index] = 0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT FAIL pairing_control: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("UNIT FAIL pairing_control: cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%d %d", lanes_in_file, pass_total));
    if (lanes_in_file != LANES) begin
      $display("UNIT FAIL pairing_control: vectors for %0d lanes, bench at %0d", lanes_in_file, LANES);
      $finish;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    for (passes = 0; passes < pass_total; passes++) begin
      expect_tag("P");
      void'($fscanf(file, "%d %d %d %d %d %d", pass_code, operand_a, operand_b, operand_c, sources, groups));
      if (groups > GROUPS) begin
        $display("ERROR vectors: %0d groups in one pass", groups);
        $finish;
      end
      expect_tag("B");
      for (int index = 0; index < WORDS; index++) begin
        void'($fscanf(file, "%h", value));
        bank[8 + index / 8][24 + index % 8] = value;
      end
      expect_tag("S");
      for (int index = 0; index < 32; index++) begin
        void'($fscanf(file, "%h", scalar[index]));
      end
      for (int index = 0; index < groups; index++) begin
        expect_tag("G");
        void'($fscanf(file, "%d %h", group_cycle[index], group_record[index]));
      end
      expect_tag("A");
      for (int index = 0; index < WORDS; index++) begin
        void'($fscanf(file, "%h", after[index]));
      end
      expect_tag("W");
      void'($fscanf(file, "%d", count));
      expected_mask = '0;
      for (int index = 0; index < count; index++) begin
        void'($fscanf(file, "%d %h", register_index, value));
        expected_scalar[register_index] = value;
        expected_mask[register_index]   = 1'b1;
      end
      written_mask  = '0;
      errors_before = errors;
      coverage[pass_code - 'h20]++;

      code         = 6'(pass_code);
      a            = 5'(operand_a);
      b            = 5'(operand_b);
      c            = 5'(operand_c);
      source_count = 3'(sources);

      // a pass without groups ends at once
      if (groups == 0) begin
        fresh = 1'b1;
        issue = 1'b0;
        #1;
        if (!none) begin
          $display("ERROR pass %0d (code %02h a %0d b %0d c %0d): the model has no group, the unit has",
                   passes, pass_code, operand_a, operand_b, operand_c);
          errors++;
          mismatched_passes++;
        end
        @(negedge clk);
        fresh = 1'b0;
        continue;
      end

      // groups at the model's cycles from the first; held groups are compared too,
      // and every other pass holds its first group for two cycles
      position = 0;
      first    = -2 * (passes % 2);
      relative = first;
      while (position < groups) begin
        fresh = (relative == first);
        issue = (relative == group_cycle[position]);
        #1;
        check_group(position, groups);
        if (issue) begin
          checked_groups++;
          position++;
        end else begin
          held_cycles++;
        end
        @(negedge clk);
        fresh = 1'b0;
        issue = 1'b0;
        relative++;
      end
      repeat (DRAIN) @(negedge clk);

      // Psi words and scalar registers after the pass
      for (int index = 0; index < WORDS; index++) begin
        checked_words++;
        if (bank[8 + index / 8][24 + index % 8] !== after[index]) begin
          $display("ERROR pass %0d (code %02h a %0d b %0d c %0d N %0d): bank %0d word %0d is %h, model %h", passes,
                   pass_code, operand_a, operand_b, operand_c, sources, 8 + index / 8, 24 + index % 8,
                   bank[8 + index / 8][24 + index % 8], after[index]);
          errors++;
        end
      end
      if (written_mask != expected_mask) begin
        $display("ERROR pass %0d (code %02h): scalar registers written %h, model %h", passes, pass_code,
                 written_mask, expected_mask);
        errors++;
      end
      for (int index = 0; index < 32; index++) begin
        if (expected_mask[index]) begin
          checked_scalars++;
          if (written[index] !== expected_scalar[index]) begin
            $display("ERROR pass %0d (code %02h a %0d b %0d c %0d N %0d): S%0d is %h, model %h", passes, pass_code,
                     operand_a, operand_b, operand_c, sources, index, written[index], expected_scalar[index]);
            errors++;
          end
        end
      end
      if (errors != errors_before) begin
        mismatched_passes++;
      end
      if (errors > 40) begin
        $display("UNIT FAIL pairing_control: stopped after %0d errors", errors);
        $finish;
      end
    end

    // other pass codes have no group here
    foreach (OTHER_CODES[index]) begin
      code  = OTHER_CODES[index];
      fresh = 1'b1;
      issue = 1'b0;
      #1;
      if (!none || record != '0) begin
        $display("ERROR code %02h: none %0d, wants %h", code, none, record);
        errors++;
      end
      @(negedge clk);
    end
    fresh = 1'b0;

    $display("note LANES %0d: %0d passes (codes 0x20 to 0x25: %0d %0d %0d %0d %0d %0d), %0d groups, %0d held cycles",
             LANES, passes, coverage[0], coverage[1], coverage[2], coverage[3], coverage[4], coverage[5],
             checked_groups, held_cycles);
    $display("note LANES %0d: %0d Psi words and %0d scalar words compared after the passes", LANES, checked_words,
             checked_scalars);
    $display("note LANES %0d: %0d scalar slots whose lane shows another register word in the landing cycle",
             LANES, landing_differs);
    if (errors == 0 && checked_groups > 0) begin
      $display("UNIT PASS pairing_control %0d", LANES);
    end else begin
      $display("UNIT FAIL pairing_control %0d: %0d errors in %0d passes", LANES, errors, mismatched_passes);
    end
    $finish;
  end

endmodule
