// ----------------------------------------------------------------------------
// riftia_ring_bfm.sv : register ring master and byte stream checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module riftia_ring_bfm
  import riftia_tb_pkg::*;
(
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  output logic [7:0]    ring_in_data,
  output logic          ring_in_frame,
  input  logic [7:0]    ring_out_data,
  input  logic          ring_out_frame
);

  // ==========================================================================
  // State seen by the test sequences
  // ==========================================================================

  int          errors         = 0;
  int          packets        = 0;

  // Byte position being driven (0 to 5), -1 between packets
  int          drive_position = -1;

  // Last read: whether the slice answered it
  bit          answered;

  bit          busy           = 1'b0;

  // Pin at the last three rising edges, input byte at the last one
  logic [2:0]  reset_history  = 3'b111;
  logic        sampled_frame  = 1'b0;
  logic [7:0]  sampled_data   = 8'h00;

  initial begin
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  end

  always @(posedge ring_clk) begin
    reset_history <= {reset_history[1:0], ring_rst_n};
    sampled_frame <= ring_in_frame;
    sampled_data  <= ring_in_data;
  end

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR %0t ring: %s", $realtime, text);
  endtask

  // ==========================================================================
  // Byte stream checker
  // ==========================================================================

  // Every byte comes back one ring_clk later, unchanged except for the header
  // of a packet this slice takes and the data bytes of a read it answers.
  // A byte sampled while the pin is low or in the two edges after its
  // release comes back as a no-operation frame and is lost, so a packet cut
  // there passes its remaining bytes unchanged.
  int          packet_position = 6;
  logic [1:0]  packet_op;
  logic [7:0]  packet_header;
  bit          packet_mine;
  bit          packet_cut;
  bit          packet_taken;

  always @(negedge ring_clk) begin
    automatic bit in_reset = reset_history != 3'b111;

    if (sampled_frame) begin
      packet_position = 0;
      packet_header   = sampled_data;
      packet_op       = sampled_data[7:6];
      packet_mine     = sampled_data[5:0] == RING_ID && (sampled_data[7:6] == OP_WRITE || sampled_data[7:6] == OP_READ);
      packet_cut      = in_reset;
      packet_taken    = 1'b0;
    end else if (packet_position < 6) begin
      packet_position = packet_position + 1;
      if (in_reset) packet_cut = 1'b1;
    end

    if ($isunknown({ring_out_frame, ring_out_data})) begin
      report("ring_out unknown");
    end else if (in_reset) begin
      if (ring_out_frame !== 1'b1 || ring_out_data !== 8'h00)
        report($sformatf("in reset: ring_out %0d/%02h, expected a no-operation frame", ring_out_frame, ring_out_data));
    end else if (sampled_frame) begin
      automatic logic [7:0] header = (packet_mine && !packet_cut) ? {OP_ANSWERED, sampled_data[5:0]} : sampled_data;
      packet_taken = packet_mine && !packet_cut;
      if (ring_out_frame !== 1'b1 || ring_out_data !== header)
        report($sformatf("header %02h came back as %0d/%02h, expected %02h", sampled_data, ring_out_frame,
                         ring_out_data, header));
    end else begin
      automatic bit substituted = packet_taken && !packet_cut && packet_op == OP_READ &&
                                  packet_position >= 2 && packet_position <= 5;
      if (ring_out_frame !== 1'b0 || (!substituted && ring_out_data !== sampled_data))
        report($sformatf("byte %0d %02h of packet %02h came back as %0d/%02h", packet_position, sampled_data,
                         packet_header, ring_out_frame, ring_out_data));
    end
  end

  // ==========================================================================
  // Packet transfer
  // ==========================================================================

  // Drives six bytes on consecutive ring_clk cycles, with a frame bit where
  // frames has a one, and returns the six bytes that came back.
  task automatic transfer(input logic [47:0] bytes, input logic [5:0] frames,
                          output logic [47:0] returned, output logic [5:0] returned_frames);
    while (busy) @(negedge ring_clk);
    busy = 1'b1;
    @(negedge ring_clk);
    for (int position = 0; position < 7; position++) begin
      if (position > 0) begin
        returned[8 * (position - 1) +: 8]  = ring_out_data;
        returned_frames[position - 1]      = ring_out_frame;
      end
      if (position < 6) begin
        ring_in_frame  = frames[position];
        ring_in_data   = bytes[8 * position +: 8];
        drive_position = position;
        @(negedge ring_clk);
      end
    end
    ring_in_frame  = 1'b0;
    ring_in_data   = 8'h00;
    drive_position = -1;
    packets        = packets + 1;
    busy           = 1'b0;
  endtask

  function automatic logic [47:0] packet(logic [1:0] op, logic [5:0] slice, logic [7:0] address,
                                         logic [31:0] data);
    return {data, address, op, slice};
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] returned;
    logic [5:0]  returned_frames;
    transfer(packet(OP_WRITE, RING_ID, address, data), 6'b000001, returned, returned_frames);
    answered = returned_frames[0] && returned[7:0] == {OP_ANSWERED, RING_ID};
    if (!answered) report($sformatf("write of %08h to %02h not answered", data, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] returned;
    logic [5:0]  returned_frames;
    transfer(packet(OP_READ, RING_ID, address, 32'h0), 6'b000001, returned, returned_frames);
    answered = returned_frames[0] && returned[7:0] == {OP_ANSWERED, RING_ID};
    data     = returned[47:16];
    if (!answered) report($sformatf("read of %02h not answered", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (answered && data !== value)
      report($sformatf("register %02h reads %08h, expected %08h", address, data, value));
  endtask

endmodule
