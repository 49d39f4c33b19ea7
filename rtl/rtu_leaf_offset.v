// Vertex offset scaled by the block exponent, as an FP32 operand for the decompression add.
module rtu_leaf_offset (
  input  [15:0] offset,
  input  [7:0]  exponent,
  output [31:0] value
);

  // MAGNITUDE
  // Two's complement negation flips every bit above the lowest one, so it only needs a prefix OR,
  // built as a kept tree so that mapping does not chain it.
  wire        sign = offset[15];
  wire [15:0] below [0:4];     // below[k][i]: a one among the 2^k bits ending at i - 1

  assign below[0] = {offset[14:0], 1'b0};

  genvar k;
  genvar i;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_level
      for (i = 0; i < 16; i = i + 1) begin : g_bit
        if (i >= (1 << k)) begin : g_merge
          (* keep *) wire merged = below[k][i] | below[k][i - (1 << k)];
          assign below[k+1][i] = merged;
        end else begin : g_pass
          assign below[k+1][i] = below[k][i];
        end
      end
    end
  endgenerate

  wire [14:0] magnitude = offset[14:0] ^ ({15{sign}} & below[4][14:0]);

  // NORMALIZE
  // Zeros are counted on the one's complement, beside the negation. A negative offset whose one's
  // complement is all ones below its leading one (-2^k) gains a bit when one is added, so its count
  // is one less and its fraction is zero.
  wire [15:0] ones = offset ^ {16{sign}};
  wire [3:0]  ones_zeros;
  wire        ones_zero;

  rtu_fp_leading_zeros #(.WIDTH(16), .COUNT_BITS(4)) u_zeros (
    .value    (ones),
    .count    (ones_zeros),
    .all_zero (ones_zero)
  );

  wire [14:0] ones_filled = ~ones[15:1] | ones[14:0];   // bit i: ones[i + 1] implies ones[i]
  wire        power = sign & (&ones_filled);
  wire        all_zero = ones_zero & ~sign;
  wire [3:0]  zeros = ones_zero ? 4'd15 : (ones_zeros - {3'd0, power});
  wire [14:0] shifted = magnitude << ones_zeros;
  wire [14:0] normal = power ? 15'd0 : shifted;

  // RANGE
  // The product is exact, so only the range is checked: 2^-126 is flushed below, 2^128 saturates.
  // The biased exponent before normalization lies in 14..269, and the checks on it are prepared
  // while the zeros are counted.
  wire [9:0]  biased_top = {{2{exponent[7]}}, exponent} + 10'd142;
  wire [3:0]  over_margin = biased_top[3:0] + 4'd1;    // biased_top - 255 when that is 0..14
  wire        may_underflow = (biased_top[9:4] == 6'd0);
  wire        may_overflow = (biased_top >= 10'd255);
  wire        underflow = may_underflow & (biased_top[3:0] <= zeros);
  wire        overflow = may_overflow & (zeros <= over_margin);
  wire [4:0]  biased_low = {1'b0, biased_top[3:0]} - {1'b0, zeros};
  wire [3:0]  biased_high_less = biased_top[7:4] - 4'd1;
  wire [7:0]  biased = {biased_low[4] ? biased_high_less : biased_top[7:4], biased_low[3:0]};

  assign value = all_zero ? 32'd0
               : underflow ? {sign, 31'd0}
               : overflow ? {sign, 8'hff, 23'd0}
               : {sign, biased, normal, 8'd0};

endmodule
