// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 17;
  localparam int RING_CHAIN  = 16;
  localparam int MAX_LENGTH  = 4096;
  localparam real PERIOD_NS  = 10.0;

  logic         clk;
  logic         ring_clk;
  logic         clk_run;
  logic         ring_run;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         det_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  riftia_doa dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .det_valid      (1'b0),
    .det_ready      (det_ready),
    .det_first      (1'b0),
    .det_data       (128'd0),
    .det_tag        (16'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = clk_run ? ~clk : 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(PERIOD_NS / 4);
    forever begin
      #(PERIOD_NS / 2);
      ring_clk = ring_run ? ~ring_clk : 1'b0;
    end
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  int length [CHAINS];
  int longest;
  int errors;

  initial begin
    int file;
    int chain;
    int count;
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan shift: no +chains=FILE given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan shift: cannot read %s", path);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d\n", chain, count) != 2 || chain != i || count < 1 || count > MAX_LENGTH) begin
        $display("scan shift: line %0d of %s is not 'chain length'", i + 1, path);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[i] = count;
    end
    $fclose(file);
  end

  // ==========================================================================
  // Flush through every chain
  // ==========================================================================
  // Each scan flip-flop stores the complement of its scan input, so a chain of L flip-flops returns the
  // input L cycles later, inverted when L is odd. The input of chain i is a 16-bit LFSR seeded with i.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH * 3];
  int          cycle;

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  task automatic flush(input bit compute, input bit ring);
    int cycles;
    int checked;
    cycles = 2 * longest + 64;
    for (int i = 0; i < CHAINS; i++) lfsr[i] = 16'hace1 ^ 16'(i * 40503);
    for (cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = lfsr[i][0];
        sent[i][cycle] = lfsr[i][0];
        lfsr[i] = lfsr_next(lfsr[i]);
      end
      @(posedge (compute ? clk : ring_clk));
      #(PERIOD_NS / 8);
      for (int i = 0; i < CHAINS; i++) begin
        if ((i == RING_CHAIN) ? !ring : !compute) continue;
        if (cycle + 1 < length[i]) continue;
        if (scan_out[i] !== (sent[i][cycle + 1 - length[i]] ^ length[i][0])) begin
          if (errors < 20)
            $display("scan shift: chain %0d cycle %0d: out %b, expected %b", i, cycle, scan_out[i],
                     sent[i][cycle + 1 - length[i]] ^ length[i][0]);
          errors++;
        end
        checked++;
      end
    end
    $display("scan shift: %0d outputs checked", checked);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [16:0] held;
    errors = 0;
    clk_run = 1'b0;
    ring_run = 1'b0;
    scan_in = '0;
    #1;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) longest = (length[i] > longest) ? length[i] : longest;

    // both clocks: every chain
    clk_run = 1'b1;
    ring_run = 1'b1;
    flush(1'b1, 1'b0);
    ring_run = 1'b0;
    #(PERIOD_NS);
    clk_run = 1'b0;
    ring_run = 1'b1;
    flush(1'b0, 1'b1);

    // domain separation: each clock alone moves only its own chains
    held = scan_out;
    ring_run = 1'b0;
    clk_run = 1'b1;
    repeat (2 * longest) @(posedge clk);
    if (scan_out[RING_CHAIN] !== held[RING_CHAIN]) begin
      $display("scan shift: the ring chain moved on clk");
      errors++;
    end
    held = scan_out;
    clk_run = 1'b0;
    ring_run = 1'b1;
    repeat (2 * longest) @(posedge ring_clk);
    if (scan_out[RING_CHAIN - 1:0] !== held[RING_CHAIN - 1:0]) begin
      $display("scan shift: a compute chain moved on ring_clk");
      errors++;
    end

    for (int i = 0; i < CHAINS; i++) $display("scan shift: chain %0d of %0d flip-flops", i, length[i]);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * MAX_LENGTH * 12);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
