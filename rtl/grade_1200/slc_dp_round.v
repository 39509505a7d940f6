// Round and saturate to 16 bits, 1.2 GHz grade

module slc_dp_round (
  input  wire [41:0] doubled,
  input  wire [1:0]  fine_shift,
  output wire [15:0] rounded
);

  // (x + 2^(shamt-1)) >>> shamt is computed as ((2x >>> shamt) + 1) >>> 1,
  // which needs no special case at shamt 0 and only a 16-bit increment.
  // doubled is 2x already shifted by 4 x shamt[3:2] in the AC stage, so only
  // fine_shift = shamt[1:0] remains.

  wire [41:0] shifted;
  wire [15:0] incremented;
  wire        above;
  wire        below;

  // finish the shift
  assign shifted = $signed(doubled) >>> fine_shift;

  // add the rounding bit to the bits that survive saturation
  slc_dp_prefix_add #(.WIDTH(16)) u_increment (
    .a         (shifted[16:1]),
    .b         (16'd0),
    .carry_in  (shifted[0]),
    .sum       (incremented),
    .carry_out ()
  );

  // detect results beyond 16 bits from the shifted value
  assign above = ~shifted[41] & ((|shifted[40:16]) | (&shifted[15:0]));
  assign below = shifted[41] & (~(&shifted[40:17]) | (~shifted[16] & ~(&shifted[15:0])));

  assign rounded = above ? 16'h7FFF : below ? 16'h8000 : incremented;

endmodule
