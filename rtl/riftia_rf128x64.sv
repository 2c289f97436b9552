// ----------------------------------------------------------------------------
// riftia_rf128x64.sv : wrapper of the 128x64 register file
// ----------------------------------------------------------------------------

module riftia_rf128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // port checks
  always_ff @(posedge clk) begin
    if (read_enable)
      assert (!$isunknown(read_address)) else $error("riftia_rf128x64: unknown read address");
    if (write_enable)
      assert (!$isunknown(write_address)) else $error("riftia_rf128x64: unknown write address");
  end

endmodule
