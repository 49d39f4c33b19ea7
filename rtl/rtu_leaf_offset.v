// Vertex offset scaled by the block exponent, as an FP32 operand for the decompression add.
module rtu_leaf_offset (
  input  [15:0] offset,
  input  [7:0]  exponent,
  output [31:0] value
);

  // MAGNITUDE
  wire        sign = offset[15];
  wire [15:0] magnitude = sign ? (~offset + 16'd1) : offset;

  // NORMALIZE
  wire [3:0]  zeros;
  wire        all_zero;

  rtu_fp_leading_zeros #(.WIDTH(16), .COUNT_BITS(4)) u_zeros (
    .value    (magnitude),
    .count    (zeros),
    .all_zero (all_zero)
  );

  wire [14:0] normal = magnitude[14:0] << zeros;

  // The product is exact, so only the range is checked: 2^-126 is flushed below, 2^128 saturates.
  wire [9:0]  biased = {{2{exponent[7]}}, exponent} + 10'd142 - {6'd0, zeros};
  wire        underflow = biased[9] | (biased == 10'd0);
  wire        overflow = ~biased[9] & (biased[8:0] >= 9'd255);

  assign value = all_zero ? 32'd0
               : underflow ? {sign, 31'd0}
               : overflow ? {sign, 8'hff, 23'd0}
               : {sign, biased[7:0], normal, 8'd0};

endmodule
