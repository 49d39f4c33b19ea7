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
  wire [23:0] mantissa_a = zero_a ? 24'd0 : {1'b1, in_a[22:0]};
  wire [23:0] mantissa_b = zero_b ? 24'd0 : {1'b1, in_b[22:0]};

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
      wire        low = (j == 0) ? 1'b0 : multiplier[2*j-1];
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

  // FINAL ADDITION
  // The low 22 bits only give a carry and a sticky bit. The high part is added three times,
  // with 0, 2 and 4 injected through a half-adder row, so that the rounding increment needs no
  // second carry chain. Carries enter through an extra low bit to keep two-operand adders.
  wire [22:0] low_sum = {1'b0, sum_s1[21:0]} + {1'b0, carry_s1[21:0]};
  wire        low_carry = low_sum[22];
  wire        low_sticky = (low_sum[21:0] != 22'd0);
  wire [25:0] high_sum = sum_s1[47:22];
  wire [25:0] high_carry = carry_s1[47:22];
  wire [25:0] two_sum = high_sum ^ high_carry ^ 26'd2;
  wire [25:0] two_carry = {(high_sum[24:0] & high_carry[24:0]) | ({25'd2} & (high_sum[24:0] | high_carry[24:0])), 1'b0};
  wire [25:0] four_sum = high_sum ^ high_carry ^ 26'd4;
  wire [25:0] four_carry = {(high_sum[24:0] & high_carry[24:0]) | ({25'd4} & (high_sum[24:0] | high_carry[24:0])), 1'b0};
  wire [26:0] plain_wide = {high_sum, 1'b1} + {high_carry, low_carry};
  wire [26:0] two_wide = {two_sum, 1'b1} + {two_carry, low_carry};
  wire [26:0] four_wide = {four_sum, 1'b1} + {four_carry, low_carry};
  wire [25:0] high_plain = plain_wide[26:1];
  wire [25:0] high_two = two_wide[26:1];
  wire [25:0] high_four = four_wide[26:1];

  // ROUNDING
  // The carry-save rows wrap modulo 2^48, so a carry out of the rounding increment is found from
  // the plain sum rather than from the injected sums.
  wire        top = high_plain[25];
  wire        round_bit = top ? high_plain[1] : high_plain[0];
  wire        sticky = top ? (high_plain[0] | low_sticky) : low_sticky;
  wire        lsb = top ? high_plain[2] : high_plain[1];
  wire        increment = round_bit & (sticky | lsb);
  wire [25:0] high_up = top ? high_four : high_two;
  wire [25:0] high_rounded = increment ? high_up : high_plain;
  wire        carry_out = increment & (top ? (high_plain[25:2] == 24'hffffff) : (high_plain[24:1] == 24'hffffff));
  wire [22:0] fraction = carry_out ? 23'd0 : (top ? high_rounded[24:2] : high_rounded[23:1]);

  wire [9:0]  exponent_final = exponent_s1 + {9'd0, top} + {9'd0, carry_out};
  wire        overflow = ~exponent_final[9] & (exponent_final[8:0] >= 9'd255);
  wire        underflow = exponent_final[9] | (exponent_final == 10'd0);

  reg  [31:0] rounded;

  always @(*) begin
    if (nan_s1) begin
      rounded = 32'h7fc00000;
    end else if (inf_s1 | overflow) begin
      rounded = {sign_s1, 8'hff, 23'd0};
    end else if (zero_s1 | underflow) begin
      rounded = {sign_s1, 31'd0};
    end else begin
      rounded = {sign_s1, exponent_final[7:0], fraction};
    end
  end

  // EXACT PRODUCT
  wire [47:0] product = {high_plain[25:0], low_sum[21:0]};
  wire [47:0] product_normal = top ? product : {product[46:0], 1'b0};
  wire [9:0]  exponent_normal = exponent_s1 + {9'd0, top};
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
