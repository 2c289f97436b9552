// ----------------------------------------------------------------------------
// tb_scalar_multiplier_products.sv : exact complex products of the scalar pipe
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_scalar_multiplier_products;

  localparam int LATENCY = 2;

  logic               clk = 1'b0;
  logic signed [18:0] a_real;
  logic signed [18:0] a_imaginary;
  logic signed [18:0] b_real;
  logic signed [18:0] b_imaginary;
  logic               conjugate_b;
  logic signed [38:0] product_real;
  logic signed [38:0] product_imaginary;

  always #1.0 clk = ~clk;

  riftia_scalar_multiplier dut (
    .clk               (clk),
    .a_real            (a_real),
    .a_imaginary       (a_imaginary),
    .b_real            (b_real),
    .b_imaginary       (b_imaginary),
    .conjugate_b       (conjugate_b),
    .product_real      (product_real),
    .product_imaginary (product_imaginary)
  );

  // ==========================================================================
  // Reference products in flight
  // ==========================================================================
  typedef struct {
    longint real_part;
    longint imaginary_part;
    string  operands;
  } product_t;

  product_t in_flight [$];
  string    section;
  int       errors = 0;
  int       checks = 0;
  int       section_errors;

  function automatic product_t exact(input longint ar, input longint ai, input longint br, input longint bi,
                                     input bit conjugate);
    product_t product;
    string    form;
    form = "";
    if (conjugate) form = " conjugated";
    product.operands = $sformatf("(%0d, %0d) x (%0d, %0d)%s", ar, ai, br, bi, form);
    if (conjugate) bi = -bi;
    product.real_part      = ar * br - ai * bi;
    product.imaginary_part = ar * bi + ai * br;
    return product;
  endfunction

  // Operands are set after the falling edge, and the product of the operands
  // of cycle t stands at the outputs in cycle t + 2.
  task automatic step(input bit valid, input int ar, input int ai, input int br, input int bi, input bit conjugate);
    product_t product;
    a_real      = 19'(ar);
    a_imaginary = 19'(ai);
    b_real      = 19'(br);
    b_imaginary = 19'(bi);
    conjugate_b = conjugate;
    product     = exact(longint'(a_real), longint'(a_imaginary), longint'(b_real), longint'(b_imaginary),
                        conjugate);
    if (!valid) product.operands = "";
    in_flight.push_back(product);
    @(posedge clk);
    @(negedge clk);
    if (in_flight.size() >= LATENCY) begin
      product = in_flight.pop_front();
      if (product.operands != "") begin
        checks++;
        if (longint'(product_real) != product.real_part || longint'(product_imaginary) != product.imaginary_part) begin
          errors++;
          section_errors++;
          if (section_errors <= 5)
            $display("ERROR %s: %s gives (%0d, %0d), expected (%0d, %0d)", section, product.operands,
                     product_real, product_imaginary, product.real_part, product.imaginary_part);
        end
      end
    end
  endtask

  task automatic flush();
    repeat (LATENCY) step(1'b0, 0, 0, 0, 0, 1'b0);
  endtask

  task automatic begin_section(input string name);
    section        = name;
    section_errors = 0;
  endtask

  task automatic end_section();
    flush();
    $display("%-16s %0d mismatches", section, section_errors);
  endtask

  // ==========================================================================
  // Sections
  // ==========================================================================
  localparam int FIELD_MAX = (1 << 18) - 1;
  localparam int FIELD_MIN = -(1 << 18);

  // field limits and small values on every operand, both forms of b
  task automatic corners();
    int values [8] = '{0, 1, -1, 2, FIELD_MAX, FIELD_MIN, FIELD_MAX - 1, FIELD_MIN + 1};
    begin_section("corners");
    foreach (values[ar])
      foreach (values[ai])
        foreach (values[br])
          foreach (values[bi])
            for (int conjugate = 0; conjugate < 2; conjugate++)
              step(1'b1, values[ar], values[ai], values[br], values[bi], conjugate[0]);
    end_section();
  endtask

  // one set bit in each operand field in turn, so every bit of every partial
  // product is seen alone
  task automatic single_bits();
    begin_section("single bits");
    for (int first = 0; first < 19; first++)
      for (int second = 0; second < 19; second++)
        for (int conjugate = 0; conjugate < 2; conjugate++) begin
          step(1'b1, 1 << first, 0, 1 << second, 0, conjugate[0]);
          step(1'b1, 1 << first, 1 << second, 1, 0, conjugate[0]);
          step(1'b1, 0, 1 << first, 1 << second, 1 << second, conjugate[0]);
          step(1'b1, 1 << first, 0, 0, 1 << second, conjugate[0]);
        end
    end_section();
  endtask

  task automatic random_operands(input int count);
    begin_section("random");
    for (int index = 0; index < count; index++) begin
      int range;
      range = 1 << $urandom_range(18, 1);
      step(1'b1, $signed($urandom_range(2 * range - 1)) - range, $signed($urandom_range(2 * range - 1)) - range,
           $signed($urandom_range(2 * range - 1)) - range, $signed($urandom_range(2 * range - 1)) - range,
           $urandom_range(1));
    end
    end_section();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int count;
    if (!$value$plusargs("cycles=%d", count)) count = 20000;
    @(negedge clk);
    flush();

    corners();
    single_bits();
    random_operands(count);

    $display("%0d products checked", checks);
    if (errors == 0 && checks > 0) $display("UNIT PASS scalar_multiplier_products");
    else $display("UNIT FAIL scalar_multiplier_products (%0d mismatches)", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("UNIT FAIL scalar_multiplier_products (watchdog)");
    $finish;
  end

endmodule
