// ----------------------------------------------------------------------------
// tb_column_bound.sv : column bound unit against the model's cycle trace
// ----------------------------------------------------------------------------

module tb_column_bound #(
  parameter int LANES = 2
);

  localparam int CARE_DMAX   = 1;
  localparam int CARE_FINAL  = 2;
  localparam int CARE_ALL    = 8;

  logic                   clk = 1'b0;
  logic                   reset;
  logic                   scan_en;
  logic [LANES-1:0]       diagonal_valid;
  logic [LANES-1:0][45:0] diagonal_word;
  logic [LANES-1:0]       diagonal_finished;
  logic                   diagonal_start;
  logic                   diagonal_last;
  logic                   diagonal_covariance;
  logic                   dfin_load;
  logic [45:0]            dfin_word;
  logic                   xbnd_valid;
  logic [4:0]             xbnd_column;
  logic                   xbnd_busy;
  logic                   dmax_final;
  logic [45:0]            dmax_word;
  logic [15:0]            bound_pending;
  logic                   shared_read_request;
  logic [3:0]             shared_read_bank;
  logic [4:0]             shared_read_address;
  logic                   shared_read_grant;
  logic [45:0]            shared_read_word;
  logic [15:0]            bank_read_busy;
  logic                   exponent_write;
  logic [4:0]             exponent_index;
  logic [7:0]             exponent_value;
  logic                   exponent_port_next;

  riftia_column_bound #(.LANES(LANES)) dut (.*);

  always #5 clk = !clk;

  // expected outputs of one cycle
  typedef struct {
    int          care;
    logic        request;
    logic [3:0]  bank;
    logic [4:0]  address;
    logic [15:0] busy;
    logic        write;
    logic [4:0]  index;
    logic [7:0]  value;
    logic        port_next;
    logic [45:0] dmax;
    logic        final_flag;
    logic [15:0] pending;
  } expected_t;

  int errors = 0;
  int checked = 0;
  int writes_seen = 0;

  task automatic mismatch(input int cycle, input string name, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s is %h, model %h", cycle, name, got, want);
  endtask

  task automatic compare(input int cycle, input expected_t e);
    if ((e.care & CARE_ALL) != 0) begin
      checked++;
      if (shared_read_request !== e.request)
        mismatch(cycle, "shared_read_request", 64'(shared_read_request), 64'(e.request));
      if (e.request && (shared_read_bank !== e.bank || shared_read_address !== e.address))
        mismatch(cycle, "read bank/address", {shared_read_bank, shared_read_address}, {e.bank, e.address});
      if (bank_read_busy !== e.busy)
        mismatch(cycle, "bank_read_busy", 64'(bank_read_busy), 64'(e.busy));
      if (exponent_write !== e.write)
        mismatch(cycle, "exponent_write", 64'(exponent_write), 64'(e.write));
      if (e.write) begin
        writes_seen++;
        if (exponent_index !== e.index || exponent_value !== e.value)
          mismatch(cycle, "exponent index/value", {exponent_index, exponent_value}, {e.index, e.value});
      end
      if (exponent_port_next !== e.port_next)
        mismatch(cycle, "exponent_port_next", 64'(exponent_port_next), 64'(e.port_next));
      if (bound_pending !== e.pending)
        mismatch(cycle, "bound_pending", 64'(bound_pending), 64'(e.pending));
    end
    if ((e.care & CARE_DMAX) != 0 && dmax_word !== e.dmax)
      mismatch(cycle, "dmax_word", 64'(dmax_word), 64'(e.dmax));
    if ((e.care & CARE_FINAL) != 0 && dmax_final !== e.final_flag)
      mismatch(cycle, "dmax_final", 64'(dmax_final), 64'(e.final_flag));
  endtask

  initial begin
    int        handle;
    int        lanes;
    int        count;
    int        fields;
    string     path;
    expected_t e;
    logic [LANES-1:0] valid_bits;
    logic [LANES-1:0] finished_bits;
    logic [45:0]      word;
    int               value;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d %d", lanes, count);
    if (fields != 2 || lanes != LANES)
      $fatal(1, "trace is for %0d lanes, bench has %0d", lanes, LANES);

    scan_en = 1'b0;
    for (int cycle = 0; cycle < count; cycle++) begin
      // inputs of the cycle
      fields = 0;
      fields += $fscanf(handle, "%h", value);
      reset = value[0];
      fields += $fscanf(handle, "%h %h", valid_bits, finished_bits);
      diagonal_valid    = valid_bits;
      diagonal_finished = finished_bits;
      fields += $fscanf(handle, "%h", value);
      diagonal_start = value[0];
      fields += $fscanf(handle, "%h", value);
      diagonal_last = value[0];
      fields += $fscanf(handle, "%h", value);
      diagonal_covariance = value[0];
      fields += $fscanf(handle, "%h", value);
      dfin_load = value[0];
      fields += $fscanf(handle, "%h", dfin_word);
      fields += $fscanf(handle, "%h", value);
      xbnd_valid = value[0];
      fields += $fscanf(handle, "%h", xbnd_column);
      fields += $fscanf(handle, "%h", value);
      shared_read_grant = value[0];
      fields += $fscanf(handle, "%h", shared_read_word);
      for (int lane = 0; lane < LANES; lane++) begin
        fields += $fscanf(handle, "%h", word);
        diagonal_word[lane] = word;
      end

      // expected outputs of the cycle
      fields += $fscanf(handle, "%h %h %h %h %h", e.care, e.request, e.bank, e.address, e.busy);
      fields += $fscanf(handle, "%h %h %h %h", e.write, e.index, e.value, e.port_next);
      fields += $fscanf(handle, "%h %h %h", e.dmax, e.final_flag, e.pending);
      if (fields != 12 + LANES + 12)
        $fatal(1, "trace line %0d has %0d fields", cycle + 2, fields);

      #1;
      compare(cycle, e);
      @(posedge clk);
      #1;
    end

    if (checked == 0 || writes_seen == 0)
      $fatal(1, "trace checked nothing");
    $display("tb_column_bound LANES=%0d: %0d cycles checked, %0d bound writes, %0d mismatches",
             LANES, checked, writes_seen, errors);
    if (errors == 0)
      $display("UNIT PASS column_bound %0d", LANES);
    else
      $display("UNIT FAIL column_bound %0d", LANES);
    $finish;
  end

endmodule
