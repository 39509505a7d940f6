// Kogge-Stone parallel-prefix adder

module slc_dp_prefix_add #(
  parameter integer WIDTH = 33
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out
);

  localparam integer SPAN = WIDTH + 1;
  localparam integer LEVELS = $clog2(SPAN);

  // generate and propagate of every position after each level, level 0 first
  wire [(LEVELS+1)*SPAN-1:0] gen;
  wire [(LEVELS+1)*SPAN-1:0] prop;
  wire [WIDTH-1:0]           half = a ^ b;

  // Hold the carry in as the generate of position 0 and bit k at position
  // k + 1, so that the group generate down to position 0 is the carry into
  // each bit.
  assign gen[SPAN-1:0] = {a & b, carry_in};
  assign prop[SPAN-1:0] = {half, 1'b0};

  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (position = 0; position < SPAN; position = position + 1) begin : g_position
        if (position >= (1 << level)) begin : g_merge
          assign gen[(level+1)*SPAN+position] = gen[level*SPAN+position] |
              (prop[level*SPAN+position] & gen[level*SPAN+position-(1<<level)]);
          assign prop[(level+1)*SPAN+position] = prop[level*SPAN+position] &
              prop[level*SPAN+position-(1<<level)];
        end else begin : g_pass
          assign gen[(level+1)*SPAN+position] = gen[level*SPAN+position];
          assign prop[(level+1)*SPAN+position] = prop[level*SPAN+position];
        end
      end
    end
  endgenerate

  // the carry into each bit, and the carry out of the top one
  wire [SPAN-1:0] carries = gen[LEVELS*SPAN +: SPAN];

  assign sum = half ^ carries[WIDTH-1:0];
  assign carry_out = carries[WIDTH];

endmodule
