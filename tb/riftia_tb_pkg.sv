// ----------------------------------------------------------------------------
// riftia_tb_pkg.sv : testbench types, case reader and word helpers
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package riftia_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [5:0]  RING_ID          = 6'h01;
  localparam logic [15:0] ID_SIGNATURE     = 16'h5244;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_THRESHOLD   = 8'h04;
  localparam logic [7:0]  ADDR_LIMIT       = 8'h08;
  localparam logic [7:0]  ADDR_DETECTIONS  = 8'h0C;
  localparam logic [7:0]  ADDR_RESULTS     = 8'h10;
  localparam logic [7:0]  ADDR_SWEEP_LIMIT = 8'h20;

  localparam logic [1:0]  OP_NONE          = 2'b00;
  localparam logic [1:0]  OP_WRITE         = 2'b01;
  localparam logic [1:0]  OP_READ          = 2'b10;
  localparam logic [1:0]  OP_ANSWERED      = 2'b11;

  localparam logic [15:0] RESET_THRESHOLD  = 16'h0200;
  localparam logic [2:0]  RESET_LIMIT      = 3'd4;
  localparam logic [5:0]  RESET_SWEEPS     = 6'd40;

  // counters in address order from 0x0C
  localparam int COUNTER_DETECTIONS = 0;
  localparam int COUNTER_RESULTS    = 1;
  localparam int COUNTER_FRAMING    = 2;
  localparam int COUNTER_SWEEPS     = 3;
  localparam int COUNTER_SATURATION = 4;
  localparam int COUNTERS           = 5;

  // ==========================================================================
  // Test case record
  // ==========================================================================

  typedef struct packed {
    logic [15:0]         tag;
    logic [15:0]         threshold;
    logic [2:0]          limit;
    logic [5:0]          sweeps;
    logic [2:0]          words;
    logic [31:0]         cycles;
    logic [31:0]         exposed;
    logic signed [31:0]  lcov;
    logic                has_exponent;
    logic signed [7:0]   exponent;
    logic [15:0][127:0]  beats;
    logic [3:0][63:0]    expected;
  } detection_case_t;

  // One detection as the scoreboard expects it. A detection sent while the
  // configuration may change carries a second set of words (alternative 1).
  typedef struct packed {
    logic [15:0]         tag;
    logic                has_alternative;
    logic [2:0]          words0;
    logic [3:0][63:0]    expected0;
    logic [2:0]          words1;
    logic [3:0][63:0]    expected1;
  } expected_detection_t;

  // ==========================================================================
  // Result word fields
  // ==========================================================================

  function automatic logic [63:0] with_tag(logic [63:0] word, logic [15:0] tag);
    logic [63:0] result;
    result        = word;
    result[47:32] = tag;
    return result;
  endfunction

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("az %04h el %04h tag %04h index %0d count %0d last %0d sweep %0d sat %0d exp %02h",
                     word[15:0], word[31:16], word[47:32], word[49:48], word[52:50],
                     word[53], word[54], word[55], word[63:56]);
  endfunction

  function automatic logic [7:0] counter_address(int index);
    return 8'(12 + 4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNTER_DETECTIONS : return "DETECTIONS";
      COUNTER_RESULTS    : return "RESULTS";
      COUNTER_FRAMING    : return "FRAMING_ERRORS";
      COUNTER_SWEEPS     : return "SWEEP_LIMITS";
      default            : return "SATURATIONS";
    endcase
  endfunction

  // ==========================================================================
  // Case file reader
  // ==========================================================================

  // The first line is a comment, then the detection count, then for each
  // detection a header line (tag, threshold, limit, words, cycles, and
  // optionally the sweep limit, the covariance cycles exposed at wcov, the
  // cycles from wcov to lcov and the exponent of the largest covariance
  // eigenvalue), 16 beats and the expected words. Returns the number read,
  // or -1 on a format error.
  function automatic int read_cases(input string path, ref detection_case_t list[$]);
    int              handle;
    int              status;
    int              count;
    int              words;
    int              cycles;
    int              sweeps;
    int              exposed;
    int              lcov;
    int              exponent;
    int              fields;
    int              exponent_fields;
    string           line;
    logic [15:0]     tag;
    logic [15:0]     threshold;
    logic [15:0]     limit;
    logic [127:0]    beat;
    logic [63:0]     word;
    detection_case_t entry;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", path);
      return -1;
    end

    status = $fgets(line, handle);
    status = $fscanf(handle, "%d", count);
    if (status != 1 || count <= 0) begin
      $display("ERROR %s: no detection count", path);
      $fclose(handle);
      return -1;
    end

    for (int index = 0; index < count; index++) begin
      // header on a line of its own, after the rest of the previous line
      line   = "";
      status = 0;
      while (status <= 0 && !$feof(handle)) begin
        void'($fgets(line, handle));
        status = $sscanf(line, "%h %h %h %d %d", tag, threshold, limit, words, cycles);
      end
      // a line shorter than the format returns -1, so each length is tried
      exponent_fields = $sscanf(line, "%h %h %h %d %d %d %d %d %d", tag, threshold, limit, words, cycles, sweeps,
                                exposed, lcov, exponent);
      if ($sscanf(line, "%h %h %h %d %d %d", tag, threshold, limit, words, cycles, sweeps) != 6) sweeps = 40;
      fields = $sscanf(line, "%h %h %h %d %d %d %d %d", tag, threshold, limit, words, cycles, sweeps, exposed, lcov);
      if (fields != 8) begin
        exposed = 0;
        lcov    = -1;
      end
      if (exponent_fields == 9 && (exponent < -128 || exponent > 127)) begin
        $display("ERROR %s: exponent %0d of detection %0d out of range", path, exponent, index);
        $fclose(handle);
        return -1;
      end
      if (status < 5 || words < 1 || words > 4) begin
        $display("ERROR %s: bad header of detection %0d", path, index);
        $fclose(handle);
        return -1;
      end
      entry              = '0;
      entry.tag          = tag;
      entry.threshold    = threshold;
      entry.limit        = limit[2:0];
      entry.sweeps       = sweeps[5:0];
      entry.words        = words[2:0];
      entry.cycles       = cycles;
      entry.exposed      = exposed;
      entry.lcov         = lcov;
      entry.has_exponent = (exponent_fields == 9);
      entry.exponent     = (exponent_fields == 9) ? 8'(exponent) : 8'sd0;

      for (int b = 0; b < 16; b++) begin
        status = $fscanf(handle, "%h", beat);
        if (status != 1) begin
          $display("ERROR %s: detection %0d beat %0d missing", path, index, b);
          $fclose(handle);
          return -1;
        end
        entry.beats[b] = beat;
      end

      for (int w = 0; w < words; w++) begin
        status = $fscanf(handle, "%h", word);
        if (status != 1) begin
          $display("ERROR %s: detection %0d word %0d missing", path, index, w);
          $fclose(handle);
          return -1;
        end
        entry.expected[w] = word;
      end
      list.push_back(entry);
    end

    $fclose(handle);
    return count;
  endfunction

endpackage
