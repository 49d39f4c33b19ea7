// Two-stage FP32 multiplier giving either the rounded product or the exact product.
module rtu_fp_mul (
  input         clk,
  input         scan_enable,
  input         in_valid,
  input         in_exact,
  input  [31:0] in_a,
  input  [31:0] in_b,
  output [31:0] out_rounded,
  output [62:0] out_product   // {overflow, nan, inf, zero, sign, exponent[9:0], significand[47:0]}
);

  // UNPACK
  wire [7:0]  exponent_a = in_a[30:23];
  wire [7:0]  exponent_b = in_b[30:23];
  wire        zero_a = (exponent_a == 8'd0);
  wire        zero_b = (exponent_b == 8'd0);
  wire        special_a = (exponent_a == 8'hff);
  wire        special_b = (exponent_b == 8'hff);
  wire        nan_a = special_a & (in_a[22:0] != 23'd0);
  wire        nan_b = special_b & (in_b[22:0] != 23'd0);
  wire        inf_a = special_a & (in_a[22:0] == 23'd0);
  wire        inf_b = special_b & (in_b[22:0] == 23'd0);
  // A zero operand keeps its fraction bits: the zero flag decides both results, and leaving the
  // significand ungated keeps the zero test off every partial product.
  wire [23:0] mantissa_a = {~zero_a, in_a[22:0]};
  wire [23:0] mantissa_b = {~zero_b, in_b[22:0]};

  wire        nan_s0 = nan_a | nan_b | (inf_a & zero_b) | (inf_b & zero_a);
  wire        inf_s0 = (inf_a | inf_b) & ~nan_s0;
  wire        zero_s0 = (zero_a | zero_b) & ~nan_s0 & ~inf_s0;
  wire        sign_s0 = in_a[31] ^ in_b[31];
  wire [9:0]  exponent_s0 = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;

  // BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of mantissa_b. The sign extension of every row is folded into constant bits,
  // and the negation carry of each row sits in the two free bits below the next row.
  wire [23:0] multiplier = mantissa_b;
  wire [47:0] row [0:12];

  genvar j;
  generate
    for (j = 0; j < 12; j = j + 1) begin : g_booth
      wire        low;
      if (j == 0) begin : g_low_first
        assign low = 1'b0;
      end else begin : g_low_rest
        assign low = multiplier[2*j-1];
      end
      wire        mid = multiplier[2*j];
      wire        high = multiplier[2*j+1];
      wire        one = mid ^ low;
      wire        two = (high & ~mid & ~low) | (~high & mid & low);
      wire [24:0] magnitude = ({25{one}} & {1'b0, mantissa_a}) | ({25{two}} & {mantissa_a, 1'b0});
      wire [24:0] term = magnitude ^ {25{high}};
      if (j == 0) begin : g_first
        assign row[j] = {20'd0, ~high, high, high, term};
      end else begin : g_rest
        wire [47:0] body = {22'd1, ~high, term};
        wire [47:0] carry_in = {47'd0, multiplier[2*j-1]};
        assign row[j] = (body << (2 * j)) | (carry_in << (2 * j - 2));
      end
    end
  endgenerate

  assign row[12] = {mantissa_a & {24{multiplier[23]}}, 1'b0, multiplier[23], 22'd0};

  // CARRY-SAVE TREE
  function [95:0] compress;
    input [47:0] x;
    input [47:0] y;
    input [47:0] z;
    reg   [46:0] carry;
    begin
      carry = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
      compress = {carry, 1'b0, x ^ y ^ z};
    end
  endfunction

  wire [95:0] level1_0 = compress(row[0], row[1], row[2]);
  wire [95:0] level1_1 = compress(row[3], row[4], row[5]);
  wire [95:0] level1_2 = compress(row[6], row[7], row[8]);
  wire [95:0] level1_3 = compress(row[9], row[10], row[11]);

  wire [95:0] level2_0 = compress(level1_0[47:0], level1_0[95:48], level1_1[47:0]);
  wire [95:0] level2_1 = compress(level1_1[95:48], level1_2[47:0], level1_2[95:48]);
  wire [95:0] level2_2 = compress(level1_3[47:0], level1_3[95:48], row[12]);

  wire [95:0] level3_0 = compress(level2_0[47:0], level2_0[95:48], level2_1[47:0]);
  wire [95:0] level3_1 = compress(level2_1[95:48], level2_2[47:0], level2_2[95:48]);

  wire [95:0] level4_0 = compress(level3_0[47:0], level3_0[95:48], level3_1[47:0]);

  wire [95:0] level5_0 = compress(level4_0[47:0], level4_0[95:48], level3_1[95:48]);

  // STAGE 1 REGISTERS
  reg         valid_s1;
  wire        clk_s1;
  reg  [47:0] sum_s1;
  reg  [47:0] carry_s1;
  reg  [9:0]  exponent_s1;
  reg         sign_s1;
  reg         nan_s1;
  reg         inf_s1;
  reg         zero_s1;
  reg         exact_s1;

  rtu_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (clk_s1)
  );

  always @(posedge clk) begin
    valid_s1 <= in_valid;
  end

  always @(posedge clk_s1) begin
    sum_s1 <= level5_0[47:0];
    carry_s1 <= level5_0[95:48];
    exponent_s1 <= exponent_s0;
    sign_s1 <= sign_s0;
    nan_s1 <= nan_s0;
    inf_s1 <= inf_s0;
    zero_s1 <= zero_s0;
    exact_s1 <= in_exact;
  end

  // LOW HALF
  // Bits 23..0 of the product, with their carry into the high half.
  wire [23:0] low_generate = sum_s1[23:0] & carry_s1[23:0];
  wire [23:0] low_propagate = sum_s1[23:0] ^ carry_s1[23:0];
  wire [23:0] low_carries;
  /* verilator lint_off PINCONNECTEMPTY */
  rtu_fp_carry_tree #(.WIDTH(24), .LEVELS(5), .PROPAGATE(0)) u_low_tree (
    .generate_in     (low_generate),
    .propagate_in    (low_propagate),
    .group_generate  (low_carries),
    .group_propagate ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wire [23:0] low = low_propagate ^ {low_carries[22:0], 1'b0};
  wire        low_carry = low_carries[23];

  // A two-operand sum is zero below bit i exactly when every propagate bit equals the OR of the
  // two operand bits below it, so the sticky bits need no carry chain.
  wire [21:0] low_any = sum_s1[21:0] | carry_s1[21:0];
  wire [22:0] low_zero_bit = ~(low_propagate[22:0] ^ {low_any, 1'b0});
  wire        low_zero_22 = &low_zero_bit[21:0];     // product bits 21..0 are zero
  wire        low_zero_23 = low_zero_22 & low_zero_bit[22];

  // HIGH HALF
  // A half-adder row leaves the second operand with a zero low bit, so the high half and the
  // high half plus one both come from one compound adder over bits 47..25.
  wire [23:0] high_half_sum = sum_s1[47:24] ^ carry_s1[47:24];
  wire [23:1] high_half_carry = sum_s1[46:24] & carry_s1[46:24];
  wire        high_bit_0 = high_half_sum[0] ^ low_carry;
  wire        high_carry_1 = high_half_sum[0] & low_carry;
  wire [21:0] upper_generate = high_half_sum[22:1] & high_half_carry[22:1];
  wire [22:0] upper_propagate = high_half_sum[23:1] ^ high_half_carry[23:1];
  wire [21:0] upper_generate_group;
  wire [21:0] upper_propagate_group;

  rtu_fp_carry_tree #(.WIDTH(22), .LEVELS(5), .PROPAGATE(1)) u_upper_tree (
    .generate_in     (upper_generate),
    .propagate_in    (upper_propagate[21:0]),
    .group_generate  (upper_generate_group),
    .group_propagate (upper_propagate_group)
  );

  wire [22:0] upper_plain = upper_propagate ^ {upper_generate_group, 1'b0};
  wire [22:0] upper_next = upper_propagate ^ {upper_generate_group | upper_propagate_group, 1'b1};
  wire [22:0] upper = high_carry_1 ? upper_next : upper_plain;
  wire [23:0] high = {upper, high_bit_0};                               // product bits 47..24
  wire [23:0] high_up = high_bit_0 ? {upper_next, 1'b0} : {upper, 1'b1};   // high plus one
  wire        top = high[23];

  // ROUNDING
  // With the leading bit at 47 the kept bits are high; otherwise they are high[22:0] and bit 23.
  wire        increment_top = low[23] & (~low_zero_23 | high[0]);
  wire [22:0] rounded_top = increment_top ? high_up[22:0] : high[22:0];
  wire        carry_top = increment_top & ~high_up[23];
  wire        increment_low = low[22] & (~low_zero_22 | low[23]);
  wire [22:0] kept_low = {high[21:0], low[23]};
  wire [22:0] kept_low_up = low[23] ? {high_up[21:0], 1'b0} : {high[21:0], 1'b1};
  wire [22:0] rounded_low = increment_low ? kept_low_up : kept_low;
  wire        carry_low = increment_low & low[23] & high_up[23];
  wire [22:0] fraction = top ? rounded_top : rounded_low;
  wire        carry_out = top ? carry_top : carry_low;

  // EXPONENT
  // The three possible exponents and their range checks are ready before the sum.
  wire [9:0]  exponent_plus_1 = exponent_s1 + 10'd1;
  wire [9:0]  exponent_plus_2 = exponent_s1 + 10'd2;
  wire        overflow_0 = ~exponent_s1[9] & (exponent_s1[8:0] >= 9'd255);
  wire        overflow_1 = ~exponent_plus_1[9] & (exponent_plus_1[8:0] >= 9'd255);
  wire        overflow_2 = ~exponent_plus_2[9] & (exponent_plus_2[8:0] >= 9'd255);
  wire        underflow_0 = exponent_s1[9] | (exponent_s1 == 10'd0);
  wire        underflow_1 = exponent_plus_1[9] | (exponent_plus_1 == 10'd0);
  wire        underflow_2 = exponent_plus_2[9] | (exponent_plus_2 == 10'd0);
  wire        step_1 = top ^ carry_out;
  wire        step_2 = top & carry_out;
  wire [7:0]  exponent_final = step_2 ? exponent_plus_2[7:0] : (step_1 ? exponent_plus_1[7:0] : exponent_s1[7:0]);
  wire        overflow = step_2 ? overflow_2 : (step_1 ? overflow_1 : overflow_0);
  wire        underflow = step_2 ? underflow_2 : (step_1 ? underflow_1 : underflow_0);

  reg  [31:0] rounded;

  always @(*) begin
    if (nan_s1) begin
      rounded = 32'h7fc00000;
    end else if (inf_s1 | overflow) begin
      rounded = {sign_s1, 8'hff, 23'd0};
    end else if (zero_s1 | underflow) begin
      rounded = {sign_s1, 31'd0};
    end else begin
      rounded = {sign_s1, exponent_final, fraction};
    end
  end

  // EXACT PRODUCT
  wire [47:0] product = {high, low};
  wire [47:0] product_normal = top ? product : {product[46:0], 1'b0};
  wire [9:0]  exponent_normal = top ? exponent_plus_1 : exponent_s1;
  wire        product_overflow = overflow & ~nan_s1 & ~inf_s1 & ~zero_s1;
  wire [62:0] exact = {product_overflow, nan_s1, inf_s1, zero_s1, sign_s1, exponent_normal, product_normal};

  // STAGE 2 REGISTERS
  wire        clk_s2;
  reg  [62:0] result_s2;

  rtu_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_enable),
    .gated_clk   (clk_s2)
  );

  always @(posedge clk_s2) begin
    result_s2 <= exact_s1 ? exact : {31'd0, rounded};
  end

  assign out_rounded = result_s2[31:0];
  assign out_product = result_s2;

endmodule
