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

  // broadcast and scalar read, data in the next cycle
  input  logic                   shared_read_enable,
  input  logic [3:0]             shared_read_bank,
  input  logic [4:0]             shared_read_address,
  output logic [45:0]            shared_read_word,

  // lane writes
  input  logic [LANES-1:0]       lane_write_enable,
  input  logic [LANES-1:0][3:0]  lane_write_bank,
  input  logic [LANES-1:0][4:0]  lane_write_address,
  input  logic [LANES-1:0][45:0] lane_write_word,

  // scalar store
  input  logic                   store_enable,
  input  logic [3:0]             store_bank,
  input  logic [4:0]             store_address,
  input  logic [45:0]            store_word
);

  localparam int BANKS = 16;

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

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank]   = 1'b0;
      read_address[bank]  = '0;
      read_count[bank]    = '0;
      write_enable[bank]  = 1'b0;
      write_address[bank] = '0;
      write_data[bank]    = '0;
      write_count[bank]   = '0;

      if (shared_read_enable && shared_read_bank == 4'(bank)) begin
        read_enable[bank]  = 1'b1;
        read_address[bank] = shared_read_address;
        read_count[bank]   = read_count[bank] + 4'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_read_enable[lane] && lane_read_bank[lane] == 4'(bank)) begin
          read_enable[bank]  = 1'b1;
          read_address[bank] = lane_read_address[lane];
          read_count[bank]   = read_count[bank] + 4'd1;
        end
      end

      if (store_enable && store_bank == 4'(bank)) begin
        write_enable[bank]  = 1'b1;
        write_address[bank] = store_address;
        write_data[bank]    = store_word;
        write_count[bank]   = write_count[bank] + 4'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_write_enable[lane] && lane_write_bank[lane] == 4'(bank)) begin
          write_enable[bank]  = 1'b1;
          write_address[bank] = lane_write_address[lane];
          write_data[bank]    = lane_write_word[lane];
          write_count[bank]   = write_count[bank] + 4'd1;
        end
      end
    end
  end

  // One read and one write per bank and cycle: the schedule guarantees it,
  // so two requests on one bank are a schedule fault. The check starts after
  // a reset has been seen, since the power-up state of the requesters is
  // arbitrary; synthesis removes the flag, which feeds only the check. The
  // flag starts clear, so that a random power-up state cannot set it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen_q === 1'b1) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (read_count[bank] <= 4'd1) else $error("bank %0d: two reads in one cycle", bank);
        assert (write_count[bank] <= 4'd1) else $error("bank %0d: two writes in one cycle", bank);
      end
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

  always_ff @(posedge clk) begin
    lane_bank_q   <= lane_read_bank;
    shared_bank_q <= shared_read_bank;
  end

  // Each bank row chooses its word before the data leave the row, and the two row
  // words meet at the requester. The row words are kept, so that synthesis cannot fold
  // both levels into one 16-way choice whose cells all gather between the rows.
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
  end

endmodule
