// Prefix adder unit testbench

`timescale 1ns / 1ps

// One adder of the given width against +, every input pair where there are
// few, else random pairs and carry chains of every start and length.
module prefix_add_check #(
  parameter int WIDTH = 8,
  parameter int RANDOM_PAIRS = 100000
) (
  output bit done,
  output int checks,
  output int errors
);

  localparam bit EXHAUSTIVE = WIDTH <= 10;

  logic [WIDTH-1:0] a;
  logic [WIDTH-1:0] b;
  logic             carry_in;
  logic [WIDTH-1:0] sum;
  logic             carry_out;

  slc_dp_prefix_add #(.WIDTH(WIDTH)) dut (
    .a         (a),
    .b         (b),
    .carry_in  (carry_in),
    .sum       (sum),
    .carry_out (carry_out)
  );

  function automatic logic [WIDTH-1:0] random_word();
    logic [95:0] bits;
    bits = {$urandom, $urandom, $urandom};
    return bits[WIDTH-1:0];
  endfunction

  function automatic logic [WIDTH-1:0] ones(input int low, input int high);
    logic [WIDTH-1:0] mask;
    mask = '0;
    for (int k = low; k <= high; k++) mask[k] = 1'b1;
    return mask;
  endfunction

  task automatic check(input logic [WIDTH-1:0] left, input logic [WIDTH-1:0] right, input logic carry);
    logic [WIDTH:0] expected;
    a = left;
    b = right;
    carry_in = carry;
    #1;
    expected = {1'b0, left} + {1'b0, right} + {{WIDTH{1'b0}}, carry};
    checks++;
    if ({carry_out, sum} !== expected) begin
      errors++;
      if (errors <= 10)
        $display("ERROR width %0d: %h + %h + %0d gives carry %b sum %h, expected carry %b sum %h", WIDTH, left,
                 right, carry, carry_out, sum, expected[WIDTH], expected[WIDTH-1:0]);
    end
  endtask

  // Chain from a generate at bit start, or from the carry in where start is
  // -1, through propagating bits up to bit stop. The bit above stop kills
  // the carry, and the others hold the background.
  task automatic check_chain(input int start, input int stop, input logic [WIDTH-1:0] background);
    logic [WIDTH-1:0] chain;
    logic [WIDTH-1:0] split;
    logic [WIDTH-1:0] left;
    logic [WIDTH-1:0] right;
    chain = (stop > start) ? ones(start + 1, stop) : '0;
    split = random_word();
    left = background & ~chain;
    right = background & ~chain;
    if (stop + 1 < WIDTH) begin
      left[stop + 1] = 1'b0;
      right[stop + 1] = 1'b0;
    end
    if (start >= 0) begin
      left[start] = 1'b1;
      right[start] = 1'b1;
    end
    left |= chain & split;
    right |= chain & ~split;
    check(left, right, 1'b1);
    if (start >= 0) check(left, right, 1'b0);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 100 + WIDTH));
    done = 0;
    checks = 0;
    errors = 0;
    #1;

    // every pair and both carries in
    if (EXHAUSTIVE) begin
      for (int left = 0; left < 2 ** WIDTH; left++)
        for (int right = 0; right < 2 ** WIDTH; right++) begin
          check(WIDTH'(left), WIDTH'(right), 1'b0);
          check(WIDTH'(left), WIDTH'(right), 1'b1);
        end
      $display("[width %0d] every pair: %0d checks, %0d errors", WIDTH, checks, errors);
    end else begin
      // carry chains of every start and length, on zero and random backgrounds
      for (int start = -1; start < WIDTH; start++)
        for (int stop = (start < 0 ? 0 : start); stop < WIDTH; stop++) begin
          check_chain(start, stop, '0);
          check_chain(start, stop, random_word());
        end
      $display("[width %0d] carry chains: %0d checks, %0d errors", WIDTH, checks, errors);

      // edges: all ones, all zeros, one operand the complement of the other
      check('1, '0, 1'b1);
      check('1, '1, 1'b1);
      check('1, '1, 1'b0);
      check('0, '0, 1'b1);
      check('0, '0, 1'b0);
      for (int n = 0; n < 1000; n++) begin
        logic [WIDTH-1:0] word;
        word = random_word();
        check(word, ~word, 1'b0);
        check(word, ~word, 1'b1);
      end

      // random pairs
      for (int n = 0; n < RANDOM_PAIRS; n++) check(random_word(), random_word(), 1'($urandom));
      $display("[width %0d] with random pairs: %0d checks, %0d errors", WIDTH, checks, errors);
    end
    done = 1;
  end

endmodule

module tb_prefix_add;

  bit done [4];
  int checks [4];
  int errors [4];

  prefix_add_check #(.WIDTH(8))  u_width_8  (.done(done[0]), .checks(checks[0]), .errors(errors[0]));
  prefix_add_check #(.WIDTH(16)) u_width_16 (.done(done[1]), .checks(checks[1]), .errors(errors[1]));
  prefix_add_check #(.WIDTH(17)) u_width_17 (.done(done[2]), .checks(checks[2]), .errors(errors[2]));
  prefix_add_check #(.WIDTH(33)) u_width_33 (.done(done[3]), .checks(checks[3]), .errors(errors[3]));

  initial begin
    int seed;
    int total_checks;
    int total_errors;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("prefix adder unit test, seed %0d", seed);
    wait (done[0] && done[1] && done[2] && done[3]);
    total_checks = checks[0] + checks[1] + checks[2] + checks[3];
    total_errors = errors[0] + errors[1] + errors[2] + errors[3];
    $display("%0d checks, %0d errors", total_checks, total_errors);
    if (total_checks > 0 && total_errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
