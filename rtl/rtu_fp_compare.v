// FP32 compare with subnormals read as zero, -0 equal to +0 and NaN unordered (neither output set).
module rtu_fp_compare (
  input  [31:0] in_a,
  input  [31:0] in_b,
  output        out_less,
  output        out_greater
);

  wire        zero_a = (in_a[30:23] == 8'd0);
  wire        zero_b = (in_b[30:23] == 8'd0);
  wire        nan_a = (in_a[30:23] == 8'hff) & (in_a[22:0] != 23'd0);
  wire        nan_b = (in_b[30:23] == 8'hff) & (in_b[22:0] != 23'd0);
  wire [30:0] magnitude_a = zero_a ? 31'd0 : in_a[30:0];
  wire [30:0] magnitude_b = zero_b ? 31'd0 : in_b[30:0];
  wire        sign_a = in_a[31] & ~zero_a;
  wire        sign_b = in_b[31] & ~zero_b;

  wire        magnitude_less = (magnitude_a < magnitude_b);
  wire        magnitude_equal = (magnitude_a == magnitude_b);
  wire        ordered = ~nan_a & ~nan_b;

  wire        equal = magnitude_equal & (sign_a == sign_b);
  wire        less = (sign_a & ~sign_b)
                   | (~sign_a & ~sign_b & magnitude_less)
                   | (sign_a & sign_b & ~magnitude_less & ~magnitude_equal);

  assign out_less = ordered & less;
  assign out_greater = ordered & ~less & ~equal;

endmodule
