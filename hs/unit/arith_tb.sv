// Unit testbench of the 1.4 arithmetic blocks against plain operators
`timescale 1ns/1ps

module arith_tb;

  localparam int RANDOM_VECTORS = 200000;
  localparam int TOP_WIDTH = 29;
  localparam int REPORT_LIMIT = 10;

  int unsigned seed = 1;
  int          checks = 0;
  int          errors = 0;

  // Adders at every width that the RTL instantiates: 25 (square sums),
  // 26 (tap powers), 27 (pair powers) and 29 (denominators)
  logic [TOP_WIDTH-1:0] add_a;
  logic [TOP_WIDTH-1:0] add_b;
  logic                 add_carry;
  logic [24:0]          sum_25;
  logic [25:0]          sum_26;
  logic [26:0]          sum_27;
  logic [28:0]          sum_29;

  brp_prefix_adder #(.WIDTH(25)) u_adder_25 (
    .a        (add_a[24:0]),
    .b        (add_b[24:0]),
    .carry_in (add_carry),
    .sum      (sum_25)
  );

  brp_prefix_adder #(.WIDTH(26)) u_adder_26 (
    .a        (add_a[25:0]),
    .b        (add_b[25:0]),
    .carry_in (add_carry),
    .sum      (sum_26)
  );

  brp_prefix_adder #(.WIDTH(27)) u_adder_27 (
    .a        (add_a[26:0]),
    .b        (add_b[26:0]),
    .carry_in (add_carry),
    .sum      (sum_27)
  );

  brp_prefix_adder #(.WIDTH(29)) u_adder_29 (
    .a        (add_a),
    .b        (add_b),
    .carry_in (add_carry),
    .sum      (sum_29)
  );

  // Comparator of the peak search
  logic [25:0] compare_a;
  logic [25:0] compare_b;
  logic        compare_ge;

  brp_compare_ge #(.WIDTH(26)) u_compare (
    .a  (compare_a),
    .b  (compare_b),
    .ge (compare_ge)
  );

  // Square of a 13-bit component, parts then sum
  logic [12:0] square_value;
  logic [50:0] square_parts;
  logic [24:0] square;

  brp_square_parts u_parts (
    .value (square_value),
    .parts (square_parts)
  );

  brp_square_sum u_sum (
    .parts  (square_parts),
    .square (square)
  );

  function automatic logic [TOP_WIDTH-1:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic report(input string unit, input string detail);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ARITH FAIL %s %s", unit, detail);
    end
  endtask

  // Adders
  task automatic check_add(input logic [TOP_WIDTH-1:0] a, input logic [TOP_WIDTH-1:0] b, input logic carry);
    logic [TOP_WIDTH:0] expected;

    add_a = a;
    add_b = b;
    add_carry = carry;
    #1;
    expected = {1'b0, a} + {1'b0, b} + (TOP_WIDTH + 1)'(carry);
    checks++;
    if (sum_29 !== expected[28:0]) begin
      report("adder 29", $sformatf("%h + %h + %0d gives %h, expected %h", a, b, carry, sum_29, expected[28:0]));
    end
    expected = {1'b0, a[26:0]} + {1'b0, b[26:0]} + 28'(carry);
    if (sum_27 !== expected[26:0]) begin
      report("adder 27", $sformatf("%h + %h + %0d gives %h, expected %h", a[26:0], b[26:0], carry, sum_27, expected[26:0]));
    end
    expected = {1'b0, a[25:0]} + {1'b0, b[25:0]} + 27'(carry);
    if (sum_26 !== expected[25:0]) begin
      report("adder 26", $sformatf("%h + %h + %0d gives %h, expected %h", a[25:0], b[25:0], carry, sum_26, expected[25:0]));
    end
    expected = {1'b0, a[24:0]} + {1'b0, b[24:0]} + 26'(carry);
    if (sum_25 !== expected[24:0]) begin
      report("adder 25", $sformatf("%h + %h + %0d gives %h, expected %h", a[24:0], b[24:0], carry, sum_25, expected[24:0]));
    end
  endtask

  // Every carry span: bit low generates or kills, bits low + 1 to high
  // propagate, and bit high + 1 kills or generates. Each prefix node then
  // sees its generate and group propagate both set and clear with a known
  // carry behind them, which a uniform random operand pair reaches only
  // about once in 2^span vectors.
  task automatic adder_spans();
    for (int low = 0; low < TOP_WIDTH; low++) begin
      for (int high = low; high < TOP_WIDTH; high++) begin
        for (int variant = 0; variant < 16; variant++) begin
          logic [TOP_WIDTH-1:0] a;
          logic [TOP_WIDTH-1:0] b;
          logic [TOP_WIDTH-1:0] flip;

          a = variant[2] ? random_word() : '0;
          b = variant[2] ? random_word() : '0;
          flip = random_word();
          for (int i = low + 1; i <= high; i++) begin
            a[i] = flip[i];
            b[i] = ~flip[i];
          end
          a[low] = variant[0];
          b[low] = variant[0];
          if (high + 1 < TOP_WIDTH) begin
            a[high+1] = variant[1];
            b[high+1] = variant[1];
          end
          for (int i = high + 2; i < TOP_WIDTH; i++) begin
            a[i] = variant[3] ? flip[i] : 1'b0;
            b[i] = variant[3] ? $urandom_range(1) : 1'b0;
          end
          check_add(a, b, variant[2] ? 1'($urandom_range(1)) : 1'b0);
        end
      end
    end
  endtask

  task automatic adder_random();
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      logic [TOP_WIDTH-1:0] a;
      logic [TOP_WIDTH-1:0] b;

      a = random_word();
      case (n % 4)
        0: b = random_word();
        1: b = ~a ^ (random_word() & random_word() & random_word());
        2: b = ~a;
        default: b = (TOP_WIDTH)'(n) - a;
      endcase
      check_add(a, b, 1'($urandom_range(1)));
    end
    check_add('0, '0, 1'b0);
    check_add('1, '1, 1'b1);
    check_add('1, '0, 1'b1);
  endtask

  // Comparator
  task automatic check_compare(input logic [25:0] a, input logic [25:0] b);
    compare_a = a;
    compare_b = b;
    #1;
    checks++;
    if (compare_ge !== (a >= b)) begin
      report("compare", $sformatf("%h >= %h gives %b", a, b, compare_ge));
    end
  endtask

  // Equal above bit top, either order at it, and equal or random below
  task automatic compare_vectors();
    for (int top = 0; top < 26; top++) begin
      for (int variant = 0; variant < 32; variant++) begin
        logic [25:0] a;
        logic [25:0] b;

        a = 26'(random_word());
        b = variant[0] ? 26'(random_word()) : a;
        for (int i = top + 1; i < 26; i++) begin
          b[i] = a[i];
        end
        a[top] = variant[1];
        b[top] = variant[1] ^ variant[2];
        check_compare(a, b);
      end
    end
    for (int n = 0; n < RANDOM_VECTORS / 4; n++) begin
      logic [25:0] a;

      a = 26'(random_word());
      check_compare(a, 26'(random_word()));
      check_compare(a, a);
      check_compare(a, a + 26'($urandom_range(3)) - 26'd1);
    end
    check_compare('0, '0);
    check_compare('1, '0);
    check_compare('0, '1);
    check_compare('1, '1);
  endtask

  // Squares, every 13-bit value
  task automatic square_vectors();
    for (int n = 0; n < 8192; n++) begin
      logic signed [12:0] value;
      logic signed [4:0]  digit_a;
      logic        [3:0]  digit_b;
      logic        [3:0]  digit_d;
      logic        [50:0] expected_parts;
      logic        [24:0] expected;

      value = 13'(n);
      square_value = value;
      #1;
      {digit_a, digit_b, digit_d} = value;
      expected_parts = {9'(digit_a * digit_a), 8'(digit_b * digit_b), 8'(digit_d * digit_d),
                        9'(digit_a * $signed({1'b0, digit_b})), 8'(digit_b * digit_d),
                        9'(digit_a * $signed({1'b0, digit_d}))};
      expected = 25'(int'(value) * int'(value));
      checks++;
      if (square_parts !== expected_parts) begin
        report("square parts", $sformatf("%0d gives %h, expected %h", value, square_parts, expected_parts));
      end
      if (square !== expected) begin
        report("square", $sformatf("%0d gives %0d, expected %0d", value, square, expected));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    adder_spans();
    adder_random();
    compare_vectors();
    square_vectors();

    if (errors == 0) begin
      $display("ARITH PASS %0d vectors, seed %0d", checks, seed);
    end else begin
      $display("ARITH FAIL %0d mismatches in %0d vectors, seed %0d", errors, checks, seed);
    end
    $finish;
  end

endmodule
