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

  // loader read ports
  output logic [4:0]             broadcast_subarray,
  output logic [3:0]             broadcast_element,
  input  logic [45:0]            broadcast_sample,
  output logic [LANES-1:0][4:0]  lane_subarray,
  output logic [LANES-1:0][3:0]  lane_element,
  input  logic [LANES-1:0][45:0] lane_sample,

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
  logic                   queue_valid;
  logic [1:0]             queue_kind;
  logic [63:0]            queue_word0;
  logic [63:0]            queue_word1;
  logic [7:0]             queue_x_a;
  logic [7:0]             queue_x_b;
  logic [45:0]            queue_givens;
  logic [3:0]             queue_position;
  logic                   lane_take;
  logic                   lane_control_idle;
  logic                   lane_control_drained;
  logic                   lane_saturated;
  logic [31:0][7:0]       exponent_file;
  logic [63:0]            scalar_pending;

  logic                   command_valid;
  logic                   command_enable;
  logic [5:0]             command_op;
  logic [5:0]             command_dst;
  logic [5:0]             command_a;
  logic [5:0]             command_b;
  logic [7:0]             command_imm;
  logic [45:0]            command_word;
  logic [7:0]             command_exponent;
  logic [45:0]            operand_word;
  logic                   exponent_write;
  logic [4:0]             exponent_index;
  logic [7:0]             exponent_value;
  logic [45:0]            givens_word;
  logic [3:0]             givens_position;
  logic [4:0]             rotation_count;
  logic                   qr_done;
  logic                   sweep_limit_hit;
  logic                   qr_busy;
  logic [2:0]             source_count;
  logic [3:0][3:0]        source_index;
  logic                   rotation_saturated;
  logic [15:0]            threshold;
  logic [2:0]             source_limit;
  logic [5:0]             sweep_limit;

  logic                   load_enable;
  logic [3:0]             load_bank;
  logic [4:0]             load_address;
  logic                   store_enable;
  logic [3:0]             store_bank;
  logic [4:0]             store_address;
  logic [45:0]            store_word;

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

  logic                   scalar_write;
  logic [5:0]             scalar_write_index;
  logic [2:0]             scalar_write_lane;

  riftia_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                     (clk),
    .reset                   (reset),
    .queue_valid             (queue_valid),
    .queue_kind              (queue_kind),
    .queue_word0             (queue_word0),
    .queue_word1             (queue_word1),
    .queue_x_a               (queue_x_a),
    .queue_x_b               (queue_x_b),
    .queue_givens            (queue_givens),
    .queue_position          (queue_position),
    .lane_take               (lane_take),
    .lane_control_idle       (lane_control_idle),
    .lane_control_drained    (lane_control_drained),
    .lane_scalar_write       (scalar_write),
    .lane_scalar_write_index (scalar_write_index),
    .lane_saturated          (lane_saturated),
    .exponent_file           (exponent_file),
    .scalar_pending          (scalar_pending),
    .command_valid           (command_valid),
    .command_enable          (command_enable),
    .command_op              (command_op),
    .command_dst             (command_dst),
    .command_a               (command_a),
    .command_b               (command_b),
    .command_imm             (command_imm),
    .command_word            (command_word),
    .command_exponent        (command_exponent),
    .operand_word            (operand_word),
    .exponent_write          (exponent_write),
    .exponent_index          (exponent_index),
    .exponent_value          (exponent_value),
    .givens_word             (givens_word),
    .givens_position         (givens_position),
    .rotation_count          (rotation_count),
    .qr_done                 (qr_done),
    .sweep_limit_hit         (sweep_limit_hit),
    .qr_busy                 (qr_busy),
    .source_count            (source_count),
    .source_index            (source_index),
    .rotation_saturated      (rotation_saturated),
    .threshold               (threshold),
    .source_limit            (source_limit),
    .sweep_limit             (sweep_limit),
    .load_enable             (load_enable),
    .load_bank               (load_bank),
    .load_address            (load_address),
    .store_enable            (store_enable),
    .store_bank              (store_bank),
    .store_address           (store_address),
    .store_word              (store_word),
    .angle_start             (angle_start),
    .angle_index             (angle_index),
    .result_request          (result_request),
    .result_index            (result_index),
    .result_last             (result_last),
    .result_empty            (result_empty),
    .result_exponent         (result_exponent),
    .result_saturation       (result_saturation),
    .result_sweep            (result_sweep),
    .result_count            (result_count),
    .result_tag              (result_tag),
    .snapshot_available      (snapshot_available),
    .snapshot_load           (snapshot_load),
    .snapshot_loaded         (snapshot_loaded),
    .snapshot_tag            (snapshot_tag),
    .config_threshold        (config_threshold),
    .config_source_limit     (config_source_limit),
    .config_sweep_limit      (config_sweep_limit),
    .result_free             (result_free),
    .event_sweep_limit       (event_sweep_limit),
    .event_saturation        (event_saturation)
  );

  // ==========================================================================
  // Lane control
  // ==========================================================================
  logic [LANES-1:0]       mac_valid;
  logic [LANES-1:0][1:0]  x_select;
  logic [LANES-1:0]       x_conj;
  logic [LANES-1:0][1:0]  y_select;
  logic [LANES-1:0]       y_conj;
  logic [LANES-1:0][1:0]  lreg_index;
  logic [LANES-1:0][1:0]  y_lreg_index;
  logic [LANES-1:0][1:0]  pair;
  logic [LANES-1:0]       acc_index;
  logic [LANES-1:0][1:0]  acc_op;
  logic [LANES-1:0][7:0]  acc_exponent;
  logic [LANES-1:0]       preload;
  logic [LANES-1:0]       tree;
  logic [LANES-1:0]       lreg_load;
  logic [LANES-1:0][1:0]  lreg_write_index;
  logic [LANES-1:0]       norm_valid;
  logic [LANES-1:0]       norm_acc;
  logic [LANES-1:0][1:0]  norm_pair;
  logic [LANES-1:0]       norm_automatic;
  logic [LANES-1:0][7:0]  norm_exponent;
  logic [LANES-1:0]       norm_dump;
  logic [LANES-1:0]       norm_to_lreg;
  logic [LANES-1:0][1:0]  norm_lreg_index;
  logic [1:0]             broadcast_select;
  logic [45:0]            givens_operand;

  logic [LANES-1:0]       read_enable;
  logic [LANES-1:0][3:0]  read_bank;
  logic [LANES-1:0][4:0]  read_address;
  logic [LANES-1:0]       write_enable;
  logic [LANES-1:0][3:0]  write_bank;
  logic [LANES-1:0][4:0]  write_address;

  logic                   scalar_read;
  logic [5:0]             scalar_read_index;
  logic [3:0]             tree_index;

  riftia_lane_control #(
    .LANES (LANES)
  ) u_lane_control (
    .clk                       (clk),
    .reset                     (reset),
    .queue_valid               (queue_valid),
    .queue_kind                (queue_kind),
    .queue_word0               (queue_word0),
    .queue_word1               (queue_word1),
    .queue_x_a                 (queue_x_a),
    .queue_x_b                 (queue_x_b),
    .queue_givens              (queue_givens),
    .queue_position            (queue_position),
    .exponent_file             (exponent_file),
    .scalar_pending            (scalar_pending),
    .take                      (lane_take),
    .idle                      (lane_control_idle),
    .drained                   (lane_control_drained),
    .mac_valid                 (mac_valid),
    .x_select                  (x_select),
    .x_conj                    (x_conj),
    .y_select                  (y_select),
    .y_conj                    (y_conj),
    .lreg_index                (lreg_index),
    .y_lreg_index              (y_lreg_index),
    .pair                      (pair),
    .acc_index                 (acc_index),
    .acc_op                    (acc_op),
    .acc_exponent              (acc_exponent),
    .preload                   (preload),
    .tree                      (tree),
    .lreg_load                 (lreg_load),
    .lreg_write_index          (lreg_write_index),
    .norm_valid                (norm_valid),
    .norm_acc                  (norm_acc),
    .norm_pair                 (norm_pair),
    .norm_automatic            (norm_automatic),
    .norm_exponent             (norm_exponent),
    .norm_dump                 (norm_dump),
    .norm_to_lreg              (norm_to_lreg),
    .norm_lreg_index           (norm_lreg_index),
    .broadcast_select          (broadcast_select),
    .givens_operand            (givens_operand),
    .read_enable               (read_enable),
    .read_bank                 (read_bank),
    .read_address              (read_address),
    .write_enable              (write_enable),
    .write_bank                (write_bank),
    .write_address             (write_address),
    .scalar_read               (scalar_read),
    .scalar_read_index         (scalar_read_index),
    .scalar_write              (scalar_write),
    .scalar_write_index        (scalar_write_index),
    .scalar_write_lane         (scalar_write_lane),
    .tree_index                (tree_index),
    .loader_broadcast_subarray (broadcast_subarray),
    .loader_broadcast_element  (broadcast_element),
    .loader_lane_subarray      (lane_subarray),
    .loader_lane_element       (lane_element)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [LANES-1:0][45:0] lane_read_word;
  logic [45:0]            shared_read_word;
  logic [LANES-1:0][45:0] lane_word;
  logic [LANES-1:0]       lane_word_valid;
  logic [LANES-1:0]       lane_word_saturated;

  riftia_bank_array #(
    .LANES (LANES)
  ) u_bank_array (
    .clk                 (clk),
    .reset               (reset),
    .lane_read_enable    (read_enable),
    .lane_read_bank      (read_bank),
    .lane_read_address   (read_address),
    .lane_read_word      (lane_read_word),
    .shared_read_enable  (load_enable),
    .shared_read_bank    (load_bank),
    .shared_read_address (load_address),
    .shared_read_word    (shared_read_word),
    .lane_write_enable   (write_enable),
    .lane_write_bank     (write_bank),
    .lane_write_address  (write_address),
    .lane_write_word     (lane_word),
    .store_enable        (store_enable),
    .store_bank          (store_bank),
    .store_address       (store_address),
    .store_word          (store_word)
  );

  // ==========================================================================
  // Broadcast operand
  // ==========================================================================
  logic [45:0] scalar_broadcast;
  logic [45:0] broadcast_word;

  always_comb begin
    case (broadcast_select)
      2'd0:    broadcast_word = scalar_broadcast;
      2'd1:    broadcast_word = broadcast_sample;
      default: broadcast_word = givens_operand;
    endcase
  end

  // ==========================================================================
  // Lanes and reduction tree
  // ==========================================================================
  logic [LANES-1:0]       tree_valid;
  logic [LANES-1:0][47:0] tree_real;
  logic [LANES-1:0][47:0] tree_imaginary;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    riftia_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .bank_word        (lane_read_word[lane]),
      .loader_word      (lane_sample[lane]),
      .broadcast_word   (broadcast_word),
      .mac_valid        (mac_valid[lane]),
      .x_select         (x_select[lane]),
      .x_conj           (x_conj[lane]),
      .y_select         (y_select[lane]),
      .y_conj           (y_conj[lane]),
      .lreg_index       (lreg_index[lane]),
      .y_lreg_index     (y_lreg_index[lane]),
      .pair             (pair[lane]),
      .acc_index        (acc_index[lane]),
      .acc_op           (acc_op[lane]),
      .acc_exponent     (acc_exponent[lane]),
      .preload          (preload[lane]),
      .tree             (tree[lane]),
      .lreg_load        (lreg_load[lane]),
      .lreg_write_index (lreg_write_index[lane]),
      .norm_valid       (norm_valid[lane]),
      .norm_acc         (norm_acc[lane]),
      .norm_pair        (norm_pair[lane]),
      .norm_automatic   (norm_automatic[lane]),
      .norm_exponent    (norm_exponent[lane]),
      .norm_dump        (norm_dump[lane]),
      .norm_to_lreg     (norm_to_lreg[lane]),
      .norm_lreg_index  (norm_lreg_index[lane]),
      .tree_valid       (tree_valid[lane]),
      .tree_real        (tree_real[lane]),
      .tree_imaginary   (tree_imaginary[lane]),
      .word_valid       (lane_word_valid[lane]),
      .word             (lane_word[lane]),
      .word_saturated   (lane_word_saturated[lane])
    );
  end

  assign lane_saturated = |(lane_word_valid & lane_word_saturated);

  // word of the lane whose normalise writes a scalar register
  logic [45:0] scalar_write_word;

  always_comb begin
    scalar_write_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (scalar_write_lane == 3'(lane))
        scalar_write_word = lane_word[lane];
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
    .operand_word     (operand_word),
    .broadcast_read   (scalar_read),
    .broadcast_index  (scalar_read_index),
    .broadcast_word   (scalar_broadcast),
    .lane_write       (scalar_write),
    .lane_write_index (scalar_write_index),
    .lane_write_word  (scalar_write_word),
    .tree_valid       (total_valid),
    .tree_index       (tree_index),
    .tree_real        (total_real),
    .tree_imaginary   (total_imaginary),
    .threshold        (threshold),
    .source_limit     (source_limit),
    .sweep_limit      (sweep_limit),
    .exponent_write   (exponent_write),
    .exponent_index   (exponent_index),
    .exponent_value   (exponent_value),
    .givens_word      (givens_word),
    .givens_position  (givens_position),
    .rotation_count   (rotation_count),
    .qr_done          (qr_done),
    .sweep_limit_hit  (sweep_limit_hit),
    .qr_busy          (qr_busy),
    .source_count     (source_count),
    .source_index     (source_index),
    .saturated        (rotation_saturated)
  );

  // ==========================================================================
  // Angle unit and result words
  // ==========================================================================
  riftia_angle_unit u_angle_unit (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .angle_start       (angle_start),
    .angle_operand     (operand_word),
    .angle_index       (angle_index),
    .angle_busy        (),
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

endmodule
