// Leading-zero count as a balanced tree of priority merges.
module rtu_fp_leading_zeros #(
  parameter WIDTH = 16,        // a power of two
  parameter COUNT_BITS = 4     // log2(WIDTH)
) (
  input  [WIDTH-1:0]      value,
  output [COUNT_BITS-1:0] count,
  output                  all_zero
);

  generate
    if (WIDTH == 2) begin : g_leaf
      assign all_zero = ~value[1] & ~value[0];
      assign count = ~value[1];
    end else begin : g_split
      wire [COUNT_BITS-2:0] count_high;
      wire [COUNT_BITS-2:0] count_low;
      wire                  zero_high;
      wire                  zero_low;

      rtu_fp_leading_zeros #(.WIDTH(WIDTH / 2), .COUNT_BITS(COUNT_BITS - 1)) u_high (
        .value    (value[WIDTH-1:WIDTH/2]),
        .count    (count_high),
        .all_zero (zero_high)
      );

      rtu_fp_leading_zeros #(.WIDTH(WIDTH / 2), .COUNT_BITS(COUNT_BITS - 1)) u_low (
        .value    (value[WIDTH/2-1:0]),
        .count    (count_low),
        .all_zero (zero_low)
      );

      assign all_zero = zero_high & zero_low;
      assign count = zero_high ? {1'b1, count_low} : {1'b0, count_high};
    end
  endgenerate

endmodule
