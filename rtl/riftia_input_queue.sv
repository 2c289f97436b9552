// ----------------------------------------------------------------------------
// riftia_input_queue.sv : detection input port and snapshot queue
// ----------------------------------------------------------------------------

module riftia_input_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         configured,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic         det_first,
  input  logic [127:0] det_data,
  input  logic [15:0]  det_tag,

  input  logic         snapshot_load,
  output logic         snapshot_available,
  output logic [15:0]  snapshot_tag,

  output logic         beat_valid,
  output logic [15:0]  beat_select,
  output logic [127:0] beat_data,

  output logic         event_detection,
  output logic         event_framing_error
);

  // ==========================================================================
  // Port framing
  // ==========================================================================

  logic       ready_q;
  logic       receiving;
  logic       last_beat_next;
  logic [2:0] write_slot;
  logic [3:0] write_beat;
  logic [3:0] filled_count;
  logic       release_slot;

  logic       accept;
  logic       start;
  logic       take;
  logic       complete;
  logic       framing_error;
  logic [3:0] filled_next;

  assign accept        = det_valid & ready_q;
  assign start         = accept & det_first;
  assign take          = accept & ~det_first & receiving;
  assign complete      = take & last_beat_next;
  assign framing_error = start & receiving;

  // The input delay leaves about half a cycle, so det_valid only selects
  // between counts and flags formed ahead of it.
  logic [3:0] filled_if_complete;
  logic [3:0] filled_if_hold;
  logic       full_next;

  assign filled_if_hold     = filled_count - {3'd0, release_slot};
  assign filled_if_complete = filled_if_hold + 4'd1;
  assign filled_next        = complete ? filled_if_complete : filled_if_hold;
  assign full_next          = ~release_slot & ((filled_count == 4'd8) | ((filled_count == 4'd7) & complete));

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving      <= 1'b0;
      last_beat_next <= 1'b0;
      write_slot     <= 3'd0;
      write_beat     <= 4'd0;
      filled_count   <= 4'd0;
    end else begin
      if (start) begin
        receiving      <= 1'b1;
        last_beat_next <= 1'b0;
        write_beat     <= 4'd1;
      end else if (take) begin
        receiving      <= ~complete;
        last_beat_next <= (write_beat == 4'd14);
        write_beat     <= write_beat + 4'd1;
      end

      if (complete)
        write_slot <= write_slot + 3'd1;

      filled_count <= filled_next;
    end
  end

  // The pin itself clears ready, so no beat is taken after the first reset edge.
  always_ff @(posedge clk) begin
    ready_q <= ~port_reset & ~reset & configured & ~full_next;
  end

  assign det_ready = ready_q;

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic         write_enable_q;
  logic         write_last_q;
  logic         tag_write_q;
  logic [6:0]   write_address_q;
  logic [127:0] write_data_q;
  logic [15:0]  tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
      write_last_q   <= 1'b0;
      tag_write_q    <= 1'b0;
    end else begin
      write_enable_q <= start | take;
      write_last_q   <= complete;
      tag_write_q    <= start;
    end
  end

  // Data and tag load every cycle without a hold path. They are used only
  // after an accepted beat (write_enable_q, tag_write_q), whose cycle always
  // loads them.
  always_ff @(posedge clk) begin
    write_address_q <= {write_slot, start ? 4'd0 : write_beat};
    write_data_q    <= det_data;
    tag_q           <= det_tag;
  end

  // tag of each slot
  logic [7:0][15:0] slot_tag;

  always_ff @(posedge clk) begin
    if (tag_write_q)
      slot_tag[write_address_q[6:4]] <= tag_q;
  end

  // ==========================================================================
  // Snapshot banks
  // ==========================================================================

  logic       read_enable_q;
  logic [6:0] read_address_q;

  riftia_rf128x64 u_bank_low (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (beat_data[63:0]),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q[63:0])
  );

  riftia_rf128x64 u_bank_high (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (beat_data[127:64]),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q[127:64])
  );

  // ==========================================================================
  // Load sequence
  // ==========================================================================

  logic [3:0]  waiting_count;
  logic [3:0]  waiting_next;
  logic [2:0]  load_slot;
  logic [15:0] beat_select_q;
  logic        beat_valid_q;
  logic        available_q;
  logic        read_enable_next;
  logic        last_read;

  assign last_read        = read_enable_q & (read_address_q[3:0] == 4'd15);
  assign read_enable_next = snapshot_load | (read_enable_q & ~last_read);
  assign release_slot     = last_read;
  assign waiting_next     = waiting_count + {3'd0, write_last_q} - {3'd0, snapshot_load};

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_count <= 4'd0;
      load_slot     <= 3'd0;
      read_enable_q <= 1'b0;
      beat_valid_q  <= 1'b0;
      available_q   <= 1'b0;
    end else begin
      waiting_count <= waiting_next;
      read_enable_q <= read_enable_next;
      beat_valid_q  <= read_enable_q;
      available_q   <= (waiting_next != 4'd0) & ~read_enable_next & ~read_enable_q;

      if (last_read)
        load_slot <= load_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      read_address_q <= {load_slot, 4'd0};
      snapshot_tag   <= slot_tag[load_slot];
    end else if (read_enable_q) begin
      read_address_q <= read_address_q + 7'd1;
    end
  end

  // one-hot beat select, so that each channel's write enable is one flop
  always_ff @(posedge clk) begin
    if (reset || !read_enable_q)
      beat_select_q <= 16'd0;
    else
      beat_select_q <= 16'd1 << read_address_q[3:0];
  end

  assign snapshot_available = available_q;
  assign beat_valid         = beat_valid_q;
  assign beat_select        = beat_select_q;

  // ==========================================================================
  // Counter events
  // ==========================================================================

  // the write stage's last-beat flag doubles as the detection event
  assign event_detection = write_last_q;

  always_ff @(posedge clk) begin
    if (reset)
      event_framing_error <= 1'b0;
    else
      event_framing_error <= framing_error;
  end

  // assertions hold once the reset has been low for two cycles, so that they
  // never judge the state before the reset has acted. The history starts as
  // if in reset, so that a random power-up state cannot arm them.
  logic [1:0] reset_history_q = 2'b11;
  logic       checking;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[0], reset};
  end

  assign checking = !reset && (reset_history_q == 2'b00);

  // engine protocol
  always_ff @(posedge clk) begin
    if (checking && snapshot_load)
      assert (available_q) else $error("riftia_input_queue: snapshot_load without a waiting detection");
  end

endmodule
