// ----------------------------------------------------------------------------
// riftia_bank_array.sv : matrix and eigenvector banks with lane crossbar
// ----------------------------------------------------------------------------

module riftia_bank_array #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // lane reads, data in the next cycle
  input  logic [LANES-1:0]       lane_read_enable,
  input  logic [LANES-1:0][3:0]  lane_read_bank,
  input  logic [LANES-1:0][4:0]  lane_read_address,
  output logic [LANES-1:0][45:0] lane_read_word,

  // scalar load, data in the next cycle
  input  logic                   shared_read_enable,
  input  logic [3:0]             shared_read_bank,
  input  logic [4:0]             shared_read_address,
  output logic [45:0]            shared_read_word,

  // column bound unit, data in the next cycle
  input  logic                   bound_read_enable,
  input  logic [3:0]             bound_read_bank,
  input  logic [4:0]             bound_read_address,
  output logic [45:0]            bound_read_word,

  // lane writes, the next detection's covariance flagged
  input  logic [LANES-1:0]       lane_write_enable,
  input  logic [LANES-1:0][3:0]  lane_write_bank,
  input  logic [LANES-1:0][4:0]  lane_write_address,
  input  logic [LANES-1:0][45:0] lane_write_word,
  input  logic [LANES-1:0]       lane_write_next,

  // VA return into a bank
  input  logic                   return_write_enable,
  input  logic [3:0]             return_write_bank,
  input  logic [4:0]             return_write_address,
  input  logic [45:0]            return_write_word,

  // next context made current
  input  logic                   context_switch
);

  localparam int BANKS        = 16;
  localparam int MATRIX_BANKS = 8;

  // ==========================================================================
  // Read and write select per bank
  // ==========================================================================
  logic [BANKS-1:0]       read_enable;
  logic [BANKS-1:0][4:0]  read_address;
  logic [BANKS-1:0][45:0] read_data;
  logic [BANKS-1:0]       write_enable;
  logic [BANKS-1:0][4:0]  write_address;
  logic [BANKS-1:0][45:0] write_data;
  logic [BANKS-1:0][3:0]  read_count;
  logic [BANKS-1:0][3:0]  write_count;
  logic [BANKS-1:0]       current_access;
  logic [BANKS-1:0]       next_write;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      // address and data are free while their enable is low, so they
      // default to a requester's fields instead of zero
      read_enable[bank]    = 1'b0;
      read_address[bank]   = shared_read_address;
      read_count[bank]     = '0;
      write_enable[bank]   = 1'b0;
      write_address[bank]  = return_write_address;
      write_data[bank]     = return_write_word;
      write_count[bank]    = '0;
      current_access[bank] = 1'b0;
      next_write[bank]     = 1'b0;

      if (shared_read_enable && shared_read_bank == 4'(bank)) begin
        read_enable[bank]    = 1'b1;
        read_address[bank]   = shared_read_address;
        read_count[bank]     = read_count[bank] + 4'd1;
        current_access[bank] = 1'b1;
      end
      if (bound_read_enable && bound_read_bank == 4'(bank)) begin
        read_enable[bank]  = 1'b1;
        read_address[bank] = bound_read_address;
        read_count[bank]   = read_count[bank] + 4'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_read_enable[lane] && lane_read_bank[lane] == 4'(bank)) begin
          read_enable[bank]    = 1'b1;
          read_address[bank]   = lane_read_address[lane];
          read_count[bank]     = read_count[bank] + 4'd1;
          current_access[bank] = 1'b1;
        end
      end

      if (return_write_enable && return_write_bank == 4'(bank)) begin
        write_enable[bank]   = 1'b1;
        write_address[bank]  = return_write_address;
        write_data[bank]     = return_write_word;
        write_count[bank]    = write_count[bank] + 4'd1;
        current_access[bank] = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_write_enable[lane] && lane_write_bank[lane] == 4'(bank)) begin
          write_enable[bank]  = 1'b1;
          write_address[bank] = lane_write_address[lane];
          write_data[bank]    = lane_write_word[lane];
          write_count[bank]   = write_count[bank] + 4'd1;
          if (lane_write_next[lane])
            next_write[bank] = 1'b1;
          else
            current_access[bank] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Schedule checks
  // ==========================================================================
  // One read and one write per bank and cycle, and the bank ownership of the
  // two detections: the covariance of the next detection writes only matrix
  // banks, and once it has written one, the current detection touches none of
  // them until the next context is made current. The schedule guarantees all
  // of it, so a miss is a schedule fault. The checks start after a reset has
  // been seen, since the power-up state of the requesters is arbitrary;
  // synthesis removes the flags, which feed only the checks.
  logic reset_seen_q  = 1'b0;
  logic next_matrix_q = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || context_switch)
      next_matrix_q <= 1'b0;
    else if (|next_write)
      next_matrix_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q === 1'b1) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (read_count[bank] <= 4'd1) else $error("bank %0d: two reads in one cycle", bank);
        assert (write_count[bank] <= 4'd1) else $error("bank %0d: two writes in one cycle", bank);
        if (bank >= MATRIX_BANKS)
          assert (!next_write[bank]) else $error("bank %0d: covariance writes an eigenvector bank", bank);
        if (bank < MATRIX_BANKS)
          assert (!(current_access[bank] && (next_matrix_q || |next_write)))
            else $error("bank %0d: current detection uses a matrix bank of the next one", bank);
      end
      assert (!(bound_read_enable && bound_read_bank[3])) else $error("bound read of an eigenvector bank");
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  for (genvar bank = 0; bank < 8; bank++) begin : g_matrix
    riftia_rf32x46 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_vector
    riftia_rf32x46 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[8 + bank]),
      .read_address  (read_address[8 + bank]),
      .read_data     (read_data[8 + bank]),
      .write_enable  (write_enable[8 + bank]),
      .write_address (write_address[8 + bank]),
      .write_data    (write_data[8 + bank])
    );
  end

  // ==========================================================================
  // Read data back to the requesters
  // ==========================================================================
  logic [LANES-1:0][3:0] lane_bank_q;
  logic [3:0]            shared_bank_q;
  logic [2:0]            bound_bank_q;

  always_ff @(posedge clk) begin
    lane_bank_q   <= lane_read_bank;
    shared_bank_q <= shared_read_bank;
    bound_bank_q  <= bound_read_bank[2:0];
  end

  // Each bank row chooses its word before the data leave the row, and the two row
  // words meet at the requester. The row words are kept, so that synthesis cannot fold
  // both levels into one 16-way choice whose cells all gather between the rows.
  // The column bound unit reads only matrix banks, the lower row.
  localparam int ROW_BANKS = BANKS / 2;

  (* keep *) logic [LANES-1:0][1:0][45:0] lane_row_word;
  (* keep *) logic [1:0][45:0]            shared_row_word;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_row_word[lane][row] = read_data[row * ROW_BANKS + int'(lane_bank_q[lane][2:0])];
      end
      shared_row_word[row] = read_data[row * ROW_BANKS + int'(shared_bank_q[2:0])];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_word[lane] = lane_row_word[lane][lane_bank_q[lane][3]];
    end
    shared_read_word = shared_row_word[shared_bank_q[3]];
    bound_read_word  = read_data[bound_bank_q];
  end

endmodule
