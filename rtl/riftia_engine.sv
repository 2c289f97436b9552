// ----------------------------------------------------------------------------
// riftia_engine.sv : sequencer, lanes, rotation unit, angle unit and banks
// ----------------------------------------------------------------------------

module riftia_engine #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // snapshot queue and loader
  input  logic                   snapshot_available,
  output logic                   snapshot_load,
  input  logic                   snapshot_loaded,
  input  logic [15:0]            snapshot_tag,

  // loader read ports, two a lane
  output logic [LANES-1:0][4:0]  lane_subarray,
  output logic [LANES-1:0][3:0]  lane_element,
  input  logic [LANES-1:0][45:0] lane_sample,
  output logic [LANES-1:0][4:0]  partner_subarray,
  output logic [LANES-1:0][3:0]  partner_element,
  input  logic [LANES-1:0][45:0] partner_sample,

  // configuration
  input  logic [15:0]            config_threshold,
  input  logic [2:0]             config_source_limit,
  input  logic [5:0]             config_sweep_limit,

  // result queue
  output logic                   result_push,
  output logic [63:0]            result_word,
  input  logic [3:0]             result_free,

  // counter events
  output logic                   event_sweep_limit,
  output logic                   event_saturation
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic                   vsub_valid;
  logic [7:0]             vsub_start;
  logic [2:0][5:0]        vsub_argument;
  logic [6:0][7:0]        vsub_index;
  logic                   queue_full;
  logic                   vrot_valid;
  logic [4:0]             vrot_exponent;
  logic [45:0]            vrot_givens;
  logic [3:0]             vrot_position;
  logic                   lane_drained;
  logic                   covariance_start;
  logic [7:0]             covariance_start_word;
  logic                   covariance_done;

  logic [31:0]            scalar_ready;
  logic [31:0]            scalar_free;
  logic [15:0]            scalar_port_busy;
  logic [31:0]            exponent_ready;
  logic [15:0]            va_free;
  logic [31:0][7:0]       exponent_file;
  logic [31:0]            scalar_writes_pending;
  logic [31:0]            scalar_reading;
  logic [15:0]            lane_scalar_slots;
  logic [15:0]            va_pending;
  logic [15:0]            bank_writes_pending;
  logic [31:0]            exponent_reading;

  logic                   command_valid;
  logic                   command_enable;
  logic [5:0]             command_op;
  logic [4:0]             command_dst;
  logic [4:0]             command_a;
  logic [4:0]             command_b;
  logic [7:0]             command_imm;
  logic [45:0]            command_word;
  logic [7:0]             command_exponent;
  logic                   rotation_exponent_write;
  logic [4:0]             rotation_exponent_index;
  logic [7:0]             rotation_exponent_value;
  logic [45:0]            givens_word;
  logic [3:0]             givens_position;
  logic [4:0]             rotation_count;
  logic                   qr_done;
  logic                   sweep_limit_hit;
  logic                   qr_busy;
  logic [2:0]             source_count;
  logic [3:0][3:0]        source_index;
  logic                   rotation_saturated;
  logic                   context_start;
  logic [15:0]            threshold;
  logic [2:0]             source_limit;
  logic [5:0]             sweep_limit;

  logic                   xbnd_valid;
  logic [4:0]             xbnd_column;
  logic                   xbnd_busy;
  logic                   dmax_final;
  logic [45:0]            dmax_word;
  logic [15:0]            bound_pending;
  logic [15:0]            bound_read_busy;
  logic                   exponent_port_next;
  logic                   bound_exponent_write;
  logic [4:0]             bound_exponent_index;
  logic [7:0]             bound_exponent_value;
  logic [LANES-1:0][7:0]  register_exponent;

  logic                   load_enable;
  logic [3:0]             load_bank;
  logic [4:0]             load_address;

  logic                   angle_start;
  logic [2:0]             angle_index;
  logic                   result_request;
  logic [1:0]             result_index;
  logic                   result_last;
  logic                   result_empty;
  logic [7:0]             result_exponent;
  logic                   result_saturation;
  logic                   result_sweep;
  logic [2:0]             result_count;
  logic [15:0]            result_tag;

  logic                   lane_saturated;
  logic                   covariance_saturated;

  riftia_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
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
    .vr_busy               (va_pending),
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
    .exponent_write        (rotation_exponent_write),
    .exponent_index        (rotation_exponent_index),
    .exponent_value        (rotation_exponent_value),
    .givens_word           (givens_word),
    .givens_position       (givens_position),
    .rotation_count        (rotation_count),
    .qr_done               (qr_done),
    .sweep_limit_hit       (sweep_limit_hit),
    .qr_busy               (qr_busy),
    .source_count          (source_count),
    .source_index          (source_index),
    .rotation_saturated    (rotation_saturated),
    .context_start         (context_start),
    .threshold             (threshold),
    .source_limit          (source_limit),
    .sweep_limit           (sweep_limit),
    .xbnd_valid            (xbnd_valid),
    .xbnd_column           (xbnd_column),
    .xbnd_busy             (xbnd_busy),
    .dmax_final            (dmax_final),
    .bound_pending         (bound_pending),
    .bank_read_busy        (bound_read_busy),
    .exponent_port_next    (exponent_port_next),
    .bound_exponent_write  (bound_exponent_write),
    .bound_exponent_index  (bound_exponent_index),
    .bound_exponent_value  (bound_exponent_value),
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
    .lane_saturated        (lane_saturated),
    .covariance_saturated  (covariance_saturated),
    .result_free           (result_free),
    .event_sweep_limit     (event_sweep_limit),
    .event_saturation      (event_saturation)
  );

  // ==========================================================================
  // Lane control
  // ==========================================================================
  logic [LANES-1:0]         mac_valid;
  logic [LANES-1:0][2:0]    x_select;
  logic [LANES-1:0][1:0]    x_part;
  logic [LANES-1:0]         x_conj;
  logic [LANES-1:0][2:0]    y_select;
  logic [LANES-1:0]         y_conj;
  logic [LANES-1:0][4:0]    vr_read_a;
  logic [LANES-1:0][4:0]    vr_read_b;
  logic [LANES-1:0][1:0]    pair;
  logic [LANES-1:0][1:0]    acc_index;
  logic [LANES-1:0][1:0]    acc_op;
  logic [LANES-1:0][1:0]    acc_exponent_select;
  logic [LANES-1:0][8:0]    acc_exponent;
  logic [LANES-1:0]         preload;
  logic [LANES-1:0][1:0]    preload_select;
  logic [LANES-1:0]         preload_negate;
  logic [LANES-1:0]         hermitian;
  logic [LANES-1:0]         tree;
  logic [LANES-1:0]         acc_close;
  logic [LANES-1:0]         dump;
  logic [LANES-1:0][1:0]    dump_acc;
  logic [LANES-1:0]         drive;
  logic [LANES-1:0]         vr_load;
  logic [LANES-1:0][4:0]    vr_load_index;
  logic [LANES-1:0]         vr_load_return;
  logic [LANES-1:0]         norm_valid;
  logic [LANES-1:0][1:0]    norm_acc;
  logic [LANES-1:0][1:0]    norm_pair;
  logic [LANES-1:0][1:0]    norm_exponent_select;
  logic [LANES-1:0][7:0]    norm_exponent;
  logic [LANES-1:0]         norm_to_vr;
  logic [LANES-1:0][4:0]    norm_vr_index;
  logic [LANES-1:0]         register_conj;
  logic [LANES-1:0]         register_tight;
  logic [LANES-1:0]         norm_diagonal;

  logic                   queue_started;
  logic                   lane_idle;
  logic                   lane_error;
  logic [7:0]             lane_error_address;
  logic [3:0][4:0]        signal_index;
  logic [15:0]            group_read_busy;

  logic [LANES-1:0]       read_enable;
  logic [LANES-1:0][3:0]  read_bank;
  logic [LANES-1:0][4:0]  read_address;
  logic [LANES-1:0]       write_enable;
  logic [LANES-1:0][3:0]  write_bank;
  logic [LANES-1:0][4:0]  write_address;
  logic [LANES-1:0]       write_covariance;
  logic                   return_write_enable;
  logic [3:0]             return_write_bank;
  logic [4:0]             return_write_address;

  logic                   scalar_read;
  logic [4:0]             scalar_read_index;
  logic                   lane_scalar_write;
  logic [4:0]             lane_scalar_write_index;
  logic [2:0]             lane_scalar_write_lane;
  logic [1:0]             lane_scalar_write_age;
  logic                   return_read;
  logic                   broadcast_load;
  logic                   return_held;
  logic                   return_issued;
  logic                   return_scalar_issued;
  logic [4:0]             return_register_issued;
  logic [3:0]             return_entry;
  logic                   return_scalar;
  logic [4:0]             return_register;
  logic                   tree_first;
  logic [3:0]             tree_index;
  logic [8:0]             tree_exponent;
  logic                   givens_drive;
  logic [45:0]            givens_operand;


  logic [LANES-1:0]       diagonal_finished;
  logic                   diagonal_start;
  logic                   diagonal_last;
  logic                   diagonal_covariance;
  logic                   dfin_load;
  logic                   group_issue;
  logic                   cycle_held;

  // fields of the current detection, joined with the covariance's below
  logic [LANES-1:0]       control_mac_valid;
  logic [LANES-1:0][2:0]  control_x_select;
  logic [LANES-1:0][2:0]  control_y_select;
  logic [LANES-1:0]       control_y_conj;
  logic [LANES-1:0][1:0]  control_acc_index;
  logic [LANES-1:0][1:0]  control_acc_op;
  logic [LANES-1:0]       control_acc_close;
  logic [LANES-1:0]       control_norm_valid;
  logic [LANES-1:0][1:0]  control_norm_acc;
  logic [LANES-1:0][1:0]  control_norm_exponent_select;
  logic [LANES-1:0][7:0]  control_norm_exponent;
  logic [LANES-1:0]       control_norm_diagonal;
  logic [LANES-1:0]       control_write_enable;
  logic [LANES-1:0][3:0]  control_write_bank;
  logic [LANES-1:0][4:0]  control_write_address;
  logic                   control_diagonal_start;
  logic                   control_diagonal_last;

  // source indices are four bits, the lane control takes five
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      signal_index[source] = {1'b0, source_index[source]};
    end
  end

  // A bank read of the column bound unit or of a scalar load holds the lane
  // group that would read the same bank in that cycle.
  logic [15:0] load_read_busy;

  always_comb begin
    load_read_busy = '0;
    if (load_enable)
      load_read_busy[load_bank] = 1'b1;
  end

  assign group_read_busy = bound_read_busy | load_read_busy;

  riftia_lane_control #(
    .LANES (LANES)
  ) u_lane_control (
    .clk                        (clk),
    .reset                      (reset),
    .vsub_valid                 (vsub_valid),
    .vsub_start                 (vsub_start),
    .vsub_argument              (vsub_argument),
    .vsub_index                 (vsub_index),
    .queue_full                 (queue_full),
    .queue_started              (queue_started),
    .idle                       (lane_idle),
    .drained                    (lane_drained),
    .error                      (lane_error),
    .error_address              (lane_error_address),
    .vrot_valid                 (vrot_valid),
    .vrot_exponent              (vrot_exponent),
    .vrot_givens                (vrot_givens),
    .vrot_position              (vrot_position),
    .group_issue                (group_issue),
    .cycle_held                 (cycle_held),
    .scalar_ready               (scalar_ready),
    .scalar_free                (scalar_free),
    .scalar_port_busy           (scalar_port_busy),
    .exponent_ready             (exponent_ready),
    .exponent_file              (exponent_file),
    .register_exponent          (register_exponent),
    .va_free                    (va_free),
    .bank_read_busy             (group_read_busy),
    .source_count               (source_count),
    .signal_index               (signal_index),
    .va_pending                 (va_pending),
    .bank_writes_pending        (bank_writes_pending),
    .exponent_reading           (exponent_reading),
    .scalar_writes_pending      (scalar_writes_pending),
    .scalar_reading             (scalar_reading),
    .lane_scalar_slots          (lane_scalar_slots),
    .mac_valid                  (control_mac_valid),
    .x_select                   (control_x_select),
    .x_part                     (x_part),
    .x_conj                     (x_conj),
    .y_select                   (control_y_select),
    .y_conj                     (control_y_conj),
    .vr_read_a                  (vr_read_a),
    .vr_read_b                  (vr_read_b),
    .pair                       (pair),
    .acc_index                  (control_acc_index),
    .acc_op                     (control_acc_op),
    .acc_exponent_select        (acc_exponent_select),
    .acc_exponent               (acc_exponent),
    .preload                    (preload),
    .preload_select             (preload_select),
    .preload_negate             (preload_negate),
    .hermitian                  (hermitian),
    .tree                       (tree),
    .acc_close                  (control_acc_close),
    .dump                       (dump),
    .dump_acc                   (dump_acc),
    .drive                      (drive),
    .vr_load                    (vr_load),
    .vr_load_index              (vr_load_index),
    .vr_load_return             (vr_load_return),
    .norm_valid                 (control_norm_valid),
    .norm_acc                   (control_norm_acc),
    .norm_pair                  (norm_pair),
    .norm_exponent_select       (control_norm_exponent_select),
    .norm_exponent              (control_norm_exponent),
    .norm_to_vr                 (norm_to_vr),
    .norm_vr_index              (norm_vr_index),
    .register_conj              (register_conj),
    .register_tight             (register_tight),
    .norm_diagonal              (control_norm_diagonal),
    .givens_drive               (givens_drive),
    .givens_operand             (givens_operand),
    .read_enable                (read_enable),
    .read_bank                  (read_bank),
    .read_address               (read_address),
    .write_enable               (control_write_enable),
    .write_bank                 (control_write_bank),
    .write_address              (control_write_address),
    .return_write_enable        (return_write_enable),
    .return_write_bank          (return_write_bank),
    .return_write_address       (return_write_address),
    .scalar_read                (scalar_read),
    .scalar_read_index          (scalar_read_index),
    .scalar_write               (lane_scalar_write),
    .scalar_write_index         (lane_scalar_write_index),
    .scalar_write_lane          (lane_scalar_write_lane),
    .scalar_write_age           (lane_scalar_write_age),
    .return_read                (return_read),
    .return_entry               (return_entry),
    .return_scalar              (return_scalar),
    .return_register            (return_register),
    .broadcast_load             (broadcast_load),
    .return_held                (return_held),
    .return_issued              (return_issued),
    .return_scalar_issued       (return_scalar_issued),
    .return_register_issued     (return_register_issued),
    .tree_first                 (tree_first),
    .tree_index                 (tree_index),
    .tree_exponent              (tree_exponent),
    .diagonal_finished          (diagonal_finished),
    .diagonal_start             (control_diagonal_start),
    .diagonal_last              (control_diagonal_last),
    .dfin_load                  (dfin_load)
  );

  // ==========================================================================
  // Covariance of the next detection
  // ==========================================================================
  logic [LANES-1:0]       covariance_mac_valid;
  logic [LANES-1:0][2:0]  covariance_x_select;
  logic [LANES-1:0][2:0]  covariance_y_select;
  logic [LANES-1:0]       covariance_y_conj;
  logic [LANES-1:0][1:0]  covariance_acc_index;
  logic [LANES-1:0][1:0]  covariance_acc_op;
  logic [LANES-1:0]       covariance_acc_close;
  logic [LANES-1:0]       covariance_norm_valid;
  logic [LANES-1:0][1:0]  covariance_norm_acc;
  logic [LANES-1:0][1:0]  covariance_norm_exponent_select;
  logic [LANES-1:0][7:0]  covariance_norm_exponent;
  logic [LANES-1:0]       covariance_norm_diagonal;
  logic [LANES-1:0]       covariance_write_enable;
  logic [LANES-1:0][3:0]  covariance_write_bank;
  logic [LANES-1:0][4:0]  covariance_write_address;
  logic                   covariance_diagonal_start;
  logic                   covariance_diagonal_last;

  riftia_covariance_control #(
    .LANES (LANES)
  ) u_covariance_control (
    .clk                  (clk),
    .reset                (reset),
    .covariance_start     (covariance_start),
    .covariance_done      (covariance_done),
    .group_valid          (group_issue),
    .cycle_held           (cycle_held),
    .bound_pending        (bound_pending),
    .column_exponent      (exponent_file[31:16]),
    .diagonal_start       (covariance_diagonal_start),
    .diagonal_last        (covariance_diagonal_last),
    .diagonal_covariance  (diagonal_covariance),
    .lane_subarray        (lane_subarray),
    .lane_element         (lane_element),
    .partner_subarray     (partner_subarray),
    .partner_element      (partner_element),
    .mac_valid            (covariance_mac_valid),
    .x_select             (covariance_x_select),
    .y_select             (covariance_y_select),
    .y_conj               (covariance_y_conj),
    .acc_index            (covariance_acc_index),
    .acc_op               (covariance_acc_op),
    .acc_close            (covariance_acc_close),
    .norm_valid           (covariance_norm_valid),
    .norm_acc             (covariance_norm_acc),
    .norm_exponent_select (covariance_norm_exponent_select),
    .norm_exponent        (covariance_norm_exponent),
    .norm_diagonal        (covariance_norm_diagonal),
    .write_enable         (covariance_write_enable),
    .write_bank           (covariance_write_bank),
    .write_address        (covariance_write_address),
    .write_covariance     (write_covariance)
  );

  // Both controls hold their fields at zero outside their own cycles, so the
  // fields are joined by OR; the checks at the end catch an overlap.
  assign mac_valid            = control_mac_valid | covariance_mac_valid;
  assign x_select             = control_x_select | covariance_x_select;
  assign y_select             = control_y_select | covariance_y_select;
  assign y_conj               = control_y_conj | covariance_y_conj;
  assign acc_index            = control_acc_index | covariance_acc_index;
  assign acc_op               = control_acc_op | covariance_acc_op;
  assign acc_close            = control_acc_close | covariance_acc_close;
  assign norm_valid           = control_norm_valid | covariance_norm_valid;
  assign norm_acc             = control_norm_acc | covariance_norm_acc;
  assign norm_exponent_select = control_norm_exponent_select | covariance_norm_exponent_select;
  assign norm_exponent        = control_norm_exponent | covariance_norm_exponent;
  assign norm_diagonal        = control_norm_diagonal | covariance_norm_diagonal;
  assign write_enable         = control_write_enable | covariance_write_enable;
  assign write_bank           = control_write_bank | covariance_write_bank;
  assign write_address        = control_write_address | covariance_write_address;
  assign diagonal_start       = control_diagonal_start | covariance_diagonal_start;
  assign diagonal_last        = control_diagonal_last | covariance_diagonal_last;

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [LANES-1:0][45:0] lane_read_word;
  logic [45:0]            shared_read_word;
  logic                   bound_read_enable;
  logic [3:0]             bound_read_bank;
  logic [4:0]             bound_read_address;
  logic [45:0]            bound_read_word;
  logic [LANES-1:0][45:0] lane_word;
  logic [45:0]            return_store_word;

  riftia_bank_array #(
    .LANES (LANES)
  ) u_bank_array (
    .clk                  (clk),
    .reset                (reset),
    .lane_read_enable     (read_enable),
    .lane_read_bank       (read_bank),
    .lane_read_address    (read_address),
    .lane_read_word       (lane_read_word),
    .shared_read_enable   (load_enable),
    .shared_read_bank     (load_bank),
    .shared_read_address  (load_address),
    .shared_read_word     (shared_read_word),
    .bound_read_enable    (bound_read_enable),
    .bound_read_bank      (bound_read_bank),
    .bound_read_address   (bound_read_address),
    .bound_read_word      (bound_read_word),
    .lane_write_enable    (write_enable),
    .lane_write_bank      (write_bank),
    .lane_write_address   (write_address),
    .lane_write_word      (lane_word),
    .lane_write_next      (write_covariance),
    .return_write_enable  (return_write_enable),
    .return_write_bank    (return_write_bank),
    .return_write_address (return_write_address),
    .return_write_word    (return_store_word),
    .context_switch       (context_start)
  );

  // ==========================================================================
  // Column bound unit
  // ==========================================================================
  logic [LANES-1:0]       lane_word_valid;
  logic [LANES-1:0]       lane_word_saturated;
  logic [LANES-1:0]       lane_word_diagonal;
  logic [LANES-1:0]       diagonal_valid;

  assign diagonal_valid = lane_word_valid & lane_word_diagonal;

  riftia_column_bound #(
    .LANES (LANES)
  ) u_column_bound (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .diagonal_valid      (diagonal_valid),
    .diagonal_word       (lane_word),
    .diagonal_finished   (diagonal_finished),
    .diagonal_start      (diagonal_start),
    .diagonal_last       (diagonal_last),
    .diagonal_covariance (diagonal_covariance),
    .dfin_load           (dfin_load),
    .dfin_word           (lane_read_word[0]),
    .xbnd_valid          (xbnd_valid),
    .xbnd_column         (xbnd_column),
    .xbnd_busy           (xbnd_busy),
    .dmax_final          (dmax_final),
    .dmax_word           (dmax_word),
    .bound_pending       (bound_pending),
    .shared_read_request (bound_read_enable),
    .shared_read_bank    (bound_read_bank),
    .shared_read_address (bound_read_address),
    .shared_read_grant   (1'b1),
    .shared_read_word    (bound_read_word),
    .bank_read_busy      (bound_read_busy),
    .exponent_write      (bound_exponent_write),
    .exponent_index      (bound_exponent_index),
    .exponent_value      (bound_exponent_value),
    .exponent_port_next  (exponent_port_next)
  );

  // ==========================================================================
  // Broadcast bus
  // ==========================================================================
  // One lane's VR word, the Givens operand or a scalar register, in that
  // order. A VA return reaches the lanes on its own input. The lane control
  // keeps the sources in different cycles; the checks below catch a schedule
  // that does not.
  logic [45:0]            scalar_broadcast;
  logic                   return_valid;
  logic [45:0]            return_word;
  logic [LANES-1:0]       drive_valid;
  logic [LANES-1:0][45:0] drive_word;
  logic [45:0]            lane_broadcast;
  logic                   lane_drives;
  logic [45:0]            broadcast_word;

  always_comb begin
    lane_broadcast = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (drive_valid[lane])
        lane_broadcast = lane_broadcast | drive_word[lane];
    end
  end

  assign lane_drives = |drive_valid;

  always_comb begin
    if (lane_drives)
      broadcast_word = lane_broadcast;
    else if (givens_drive)
      broadcast_word = givens_operand;
    else
      broadcast_word = scalar_broadcast;
  end

  // a scalar read of group t is on the bus in t + 1
  logic scalar_on_bus;

  always_ff @(posedge clk) begin
    if (reset)
      scalar_on_bus <= 1'b0;
    else
      scalar_on_bus <= scalar_read;
  end

  // VA return into a bank two cycles after the word is on the bus
  logic [45:0] return_word_q;

  always_ff @(posedge clk) begin
    if (return_valid)
      return_word_q <= return_word;
  end

  always_ff @(posedge clk) begin
    return_store_word <= return_word_q;
  end

  // ==========================================================================
  // Lanes and reduction tree
  // ==========================================================================
  logic [LANES-1:0]       tree_valid;
  logic [LANES-1:0][47:0] tree_real;
  logic [LANES-1:0][47:0] tree_imaginary;
  logic [LANES-1:0][45:0] register_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_register_exponent
    assign register_exponent[lane] = register_word[lane][45:38];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    riftia_lane u_lane (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .bank_word            (lane_read_word[lane]),
      .loader_word          (lane_sample[lane]),
      .partner_word         (partner_sample[lane]),
      .broadcast_word       (broadcast_word),
      .return_word          (return_word),
      .mac_valid            (mac_valid[lane]),
      .x_select             (x_select[lane]),
      .x_part               (x_part[lane]),
      .x_conj               (x_conj[lane]),
      .y_select             (y_select[lane]),
      .y_conj               (y_conj[lane]),
      .vr_read_a            (vr_read_a[lane]),
      .vr_read_b            (vr_read_b[lane]),
      .pair                 (pair[lane]),
      .acc_index            (acc_index[lane]),
      .acc_op               (acc_op[lane]),
      .acc_exponent_select  (acc_exponent_select[lane]),
      .acc_exponent         (acc_exponent[lane]),
      .preload              (preload[lane]),
      .preload_select       (preload_select[lane]),
      .preload_negate       (preload_negate[lane]),
      .hermitian            (hermitian[lane]),
      .tree                 (tree[lane]),
      .acc_close            (acc_close[lane]),
      .dump                 (dump[lane]),
      .dump_acc             (dump_acc[lane]),
      .drive                (drive[lane]),
      .vr_load              (vr_load[lane]),
      .vr_load_index        (vr_load_index[lane]),
      .vr_load_return       (vr_load_return[lane]),
      .norm_valid           (norm_valid[lane]),
      .norm_acc             (norm_acc[lane]),
      .norm_pair            (norm_pair[lane]),
      .norm_exponent_select (norm_exponent_select[lane]),
      .norm_exponent        (norm_exponent[lane]),
      .norm_to_vr           (norm_to_vr[lane]),
      .norm_vr_index        (norm_vr_index[lane]),
      .register_conj        (register_conj[lane]),
      .register_tight       (register_tight[lane]),
      .norm_diagonal        (norm_diagonal[lane]),
      .drive_valid          (drive_valid[lane]),
      .drive_word           (drive_word[lane]),
      .tree_valid           (tree_valid[lane]),
      .tree_real            (tree_real[lane]),
      .tree_imaginary       (tree_imaginary[lane]),
      .word_valid           (lane_word_valid[lane]),
      .word                 (lane_word[lane]),
      .word_saturated       (lane_word_saturated[lane]),
      .word_diagonal        (lane_word_diagonal[lane]),
      .register_word        (register_word[lane])
    );
  end

  // saturation of the next detection's covariance goes to its own context
  assign lane_saturated       = |(lane_word_valid & lane_word_saturated & ~write_covariance);
  assign covariance_saturated = |(lane_word_valid & lane_word_saturated & write_covariance);

  // Word of the lane that writes a scalar register. A group whose lanes send
  // several words to the scalar registers sends them one a cycle, so a word
  // may wait up to three cycles after its normaliser gave it.
  localparam int WORD_AGES = 4;

  logic [WORD_AGES-1:1][LANES-1:0][45:0] register_word_q;
  logic [WORD_AGES-1:0][LANES-1:0][45:0] register_word_aged;
  logic [45:0]                           scalar_write_word;

  always_ff @(posedge clk) begin
    register_word_q[1] <= register_word;
    for (int age = 2; age < WORD_AGES; age++)
      register_word_q[age] <= register_word_q[age - 1];
  end

  assign register_word_aged = {register_word_q, register_word};

  always_comb begin
    scalar_write_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_scalar_write_lane == 3'(lane))
        scalar_write_word = register_word_aged[lane_scalar_write_age][lane];
    end
  end

  logic        total_valid;
  logic [47:0] total_real;
  logic [47:0] total_imaginary;

  riftia_reduction_tree #(
    .LANES (LANES)
  ) u_reduction_tree (
    .clk             (clk),
    .reset           (reset),
    .lane_valid      (tree_valid),
    .lane_real       (tree_real),
    .lane_imaginary  (tree_imaginary),
    .total_valid     (total_valid),
    .total_real      (total_real),
    .total_imaginary (total_imaginary)
  );

  // ==========================================================================
  // Rotation unit
  // ==========================================================================
  logic [45:0] operand_word;
  logic [9:0]  write_slots;

  riftia_rotation_unit u_rotation_unit (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_enable   (command_enable),
    .command_op       (command_op),
    .command_dst      (command_dst),
    .command_a        (command_a),
    .command_b        (command_b),
    .command_imm      (command_imm),
    .command_word     (command_word),
    .command_exponent (command_exponent),
    .load_word        (shared_read_word),
    .dmax_word        (dmax_word),
    .operand_word     (operand_word),
    .broadcast_load   (broadcast_load),
    .broadcast_index  (scalar_read_index),
    .broadcast_word   (scalar_broadcast),
    .lane_write       (lane_scalar_write),
    .lane_write_index (lane_scalar_write_index),
    .lane_write_word  (scalar_write_word),
    .return_held      (return_held),
    .return_entry     (return_entry),
    .return_issued    (return_issued),
    .return_scalar    (return_scalar_issued),
    .return_register  (return_register_issued),
    .return_valid     (return_valid),
    .return_word      (return_word),
    .tree_valid       (total_valid),
    .tree_first       (tree_first),
    .tree_index       (tree_index),
    .tree_real        (total_real),
    .tree_imaginary   (total_imaginary),
    .tree_exponent    (tree_exponent),
    .context_start    (context_start),
    .threshold        (threshold),
    .source_limit     (source_limit),
    .sweep_limit      (sweep_limit),
    .exponent_write   (rotation_exponent_write),
    .exponent_index   (rotation_exponent_index),
    .exponent_value   (rotation_exponent_value),
    .givens_word      (givens_word),
    .givens_position  (givens_position),
    .rotation_count   (rotation_count),
    .qr_done          (qr_done),
    .sweep_limit_hit  (sweep_limit_hit),
    .qr_busy          (qr_busy),
    .source_count     (source_count),
    .source_index     (source_index),
    .write_slots      (write_slots),
    .saturated        (rotation_saturated)
  );

  // ==========================================================================
  // Angle unit and result words
  // ==========================================================================
  logic angle_busy;

  riftia_angle_unit u_angle_unit (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .angle_start       (angle_start),
    .angle_operand     (operand_word),
    .angle_index       (angle_index),
    .angle_busy        (angle_busy),
    .result_request    (result_request),
    .result_index      (result_index),
    .result_last       (result_last),
    .result_empty      (result_empty),
    .result_exponent   (result_exponent),
    .result_saturation (result_saturation),
    .result_sweep      (result_sweep),
    .result_count      (result_count),
    .result_tag        (result_tag),
    .result_valid      (result_push),
    .result_word       (result_word)
  );

  // ==========================================================================
  // Schedule checks
  // ==========================================================================
  // The bus has one driver a cycle and the lane control raises no table
  // error. Checks start once a reset has been seen; synthesis removes them.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q === 1'b1) begin
      assert ($onehot0(drive_valid)) else $error("two lanes drive the broadcast bus");
      assert ($onehot0({lane_drives, givens_drive, scalar_on_bus}))
        else $error("broadcast bus: two sources in one cycle");
      assert (!(scalar_read && !broadcast_load)) else $error("lane control: broadcast read outside broadcast_load");
      assert (!(return_read && !return_held)) else $error("lane control: VA return outside return_held");
      assert (!lane_error) else $error("lane control: table error at sub-program word %0d", lane_error_address);
      assert ((control_mac_valid & covariance_mac_valid) == '0)
        else $error("lane operand cycle taken by both detections");
      assert ((control_norm_valid & covariance_norm_valid) == '0)
        else $error("lane normaliser taken by both detections");
      assert ((control_write_enable & covariance_write_enable) == '0)
        else $error("lane bank write taken by both detections");
      assert (!(control_diagonal_start && covariance_diagonal_start) && !(control_diagonal_last && covariance_diagonal_last))
        else $error("diagonal run flagged by both detections");
    end
  end

endmodule
