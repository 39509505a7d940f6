// Saturating accumulator adder, 1.2 GHz grade

module slc_dp_acc_add (
  input  wire [39:0] base,
  input  wire [32:0] product,
  output wire [39:0] total
);

  localparam [39:0] MOST_POSITIVE = 40'h7F_FFFF_FFFF;
  localparam [39:0] MOST_NEGATIVE = 40'h80_0000_0001;
  localparam [39:0] BELOW_RANGE = 40'h80_0000_0000;

  wire [33:0] low_sum;
  wire        low_carry;
  wire [7:0]  base_top;
  wire [7:0]  high_no_carry;
  wire [7:0]  high_with_carry;
  wire [6:0]  high;
  wire        overflow_no_carry;
  wire        overflow_with_carry;
  wire        overflow;
  wire [39:0] extended;
  wire [39:0] carry_needed;
  wire [39:0] carry_given;
  wire        at_bottom;
  wire [39:0] limit;

  // add the low 33 bits
  slc_dp_prefix_add #(.WIDTH(33)) u_low (
    .a         (base[32:0]),
    .b         (product),
    .carry_in  (1'b0),
    .sum       (low_sum[32:0]),
    .carry_out (low_sum[33])
  );
  assign low_carry = low_sum[33];

  // form bits 40:33 for both carries in parallel (carry select)
  assign base_top = {base[39], base[39:33]};
  assign high_no_carry = base_top + {8{product[32]}};
  assign high_with_carry = product[32] ? base_top : base_top + 8'd1;
  assign overflow_no_carry = high_no_carry[7] ^ high_no_carry[6];
  assign overflow_with_carry = high_with_carry[7] ^ high_with_carry[6];

  assign high = low_carry ? high_with_carry[6:0] : high_no_carry[6:0];
  assign overflow = low_carry ? overflow_with_carry : overflow_no_carry;

  // A sum of exactly -2^39 fits in 40 bits but lies outside the saturation range.
  // Detect it from the operands, without waiting for the carries.
  assign extended = {{7{product[32]}}, product};
  assign carry_needed = base ^ extended ^ BELOW_RANGE;
  assign carry_given = {(base[38:0] & extended[38:0]) | ((base[38:0] | extended[38:0]) & ~BELOW_RANGE[38:0]), 1'b0};
  assign at_bottom = &(~(carry_needed ^ carry_given));

  // saturate towards the sign of the base, which overflow shares with the product
  assign limit = base[39] ? MOST_NEGATIVE : MOST_POSITIVE;
  assign total = (overflow | at_bottom) ? limit : {high[6:0], low_sum[32:0]};

endmodule
