// Difference of two exact products, rounded once to FP32, in three stages.
module rtu_fp_cross (
  input         clk,
  input         scan_enable,
  input         in_valid,
  input  [62:0] in_first,     // exact products as given by rtu_fp_mul
  input  [62:0] in_second,
  output [31:0] out_difference
);

  // UNPACK
  wire [47:0] mantissa_1 = in_first[47:0];
  wire [9:0]  exponent_1 = in_first[57:48];
  wire        sign_1 = in_first[58];
  wire        zero_1 = in_first[59];
  wire        inf_1 = in_first[60];
  wire        nan_1 = in_first[61];
  wire        overflow_1 = in_first[62];
  wire [47:0] mantissa_2 = in_second[47:0];
  wire [9:0]  exponent_2 = in_second[57:48];
  wire        sign_2 = ~in_second[58];
  wire        zero_2 = in_second[59];
  wire        inf_2 = in_second[60];
  wire        nan_2 = in_second[61];
  wire        overflow_2 = in_second[62];

  // ORDER BY MAGNITUDE
  // Exponents lie in -125..382. Flipping the sign bit orders them as unsigned numbers, and a zero
  // product orders below every other, so the keys are compared unmasked. The compare is the carry
  // out of key_2 + ~key_1.
  wire [56:0] key_1 = {~exponent_1[9], exponent_1[8:0], mantissa_1[46:0]};
  wire [56:0] key_2 = {~exponent_2[9], exponent_2[8:0], mantissa_2[46:0]};
  wire        key_greater;

  rtu_fp_carry_out #(.WIDTH(57), .LEVELS(6)) u_key_compare (
    .generate_in  (key_2 & ~key_1),
    .propagate_in (key_2 ^ ~key_1),
    .carry        (key_greater)
  );

  wire        swap = ~zero_2 & (zero_1 | key_greater);

  // One compound adder gives exponent_1 + ~exponent_2 and one more, the two distances.
  wire [8:0]  distance_generate = exponent_1[8:0] & ~exponent_2[8:0];
  wire [9:0]  distance_propagate = exponent_1 ^ ~exponent_2;
  wire [8:0]  distance_generate_group;
  wire [8:0]  distance_propagate_group;

  rtu_fp_carry_tree #(.WIDTH(9), .LEVELS(4), .PROPAGATE(1)) u_distance_tree (
    .generate_in     (distance_generate[8:0]),
    .propagate_in    (distance_propagate[8:0]),
    .group_generate  (distance_generate_group),
    .group_propagate (distance_propagate_group)
  );

  wire [9:0]  distance_21 = ~(distance_propagate ^ {distance_generate_group, 1'b0});
  wire [9:0]  distance_12 = distance_propagate ^ {distance_generate_group | distance_propagate_group, 1'b1};
  wire [9:0]  biased_1 = exponent_1 + 10'd128;
  wire [9:0]  biased_2 = exponent_2 + 10'd128;
  wire [47:0] big_s0 = swap ? mantissa_2 : mantissa_1;
  wire [47:0] lesser = swap ? (zero_1 ? 48'd0 : mantissa_1) : (zero_2 ? 48'd0 : mantissa_2);
  wire [9:0]  distance = (swap ? distance_21 : distance_12);
  wire [9:0]  exponent_s0 = swap ? biased_2 : biased_1;
  wire        sign_s0 = swap ? sign_2 : sign_1;
  wire        subtract_s0 = sign_1 ^ sign_2;
  wire        both_zero_s0 = zero_1 & zero_2;

  // ALIGNMENT
  // The sticky bit is the OR of the bits shifted out, masked by the distance, which is ready
  // before the smaller product is chosen.
  wire [48:0] shifted = {lesser, 1'b0} >> distance;
  wire [47:0] lost_mask;

  genvar i;
  generate
    for (i = 0; i < 48; i = i + 1) begin : g_lost
      assign lost_mask[i] = (distance > (i + 1));
    end
  endgenerate

  wire        sticky = |(lesser & lost_mask);
  wire [48:0] small_s0 = {shifted[48:1], shifted[0] | sticky};

  // SPECIAL PRODUCTS
  // With an infinite or NaN operand the products are taken as rounded, so a finite product
  // that rounds to infinity meets the other infinity.
  wire        special_s0 = nan_1 | nan_2 | inf_1 | inf_2;
  wire        huge_1 = inf_1 | overflow_1;
  wire        huge_2 = inf_2 | overflow_2;
  wire        nan_s0 = nan_1 | nan_2 | (special_s0 & huge_1 & huge_2 & (sign_1 != sign_2));
  wire        special_sign_s0 = huge_1 ? sign_1 : sign_2;

  // STAGE 1 REGISTERS
  wire        clk_s1;
  reg         valid_s1;
  reg  [47:0] big_s1;
  reg  [48:0] small_s1;
  reg  [9:0]  exponent_s1;
  reg         sign_s1;
  reg         subtract_s1;
  reg         both_zero_s1;
  reg         special_s1;
  reg         nan_s1;
  reg         special_sign_s1;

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
    big_s1 <= big_s0;
    small_s1 <= small_s0;
    exponent_s1 <= exponent_s0;
    sign_s1 <= sign_s0;
    subtract_s1 <= subtract_s0;
    both_zero_s1 <= both_zero_s0;
    special_s1 <= special_s0;
    nan_s1 <= nan_s0;
    special_sign_s1 <= special_sign_s0;
  end

  // EXACT SUM
  // Prefix adder, with the carry-in for the two's complement folded into bit 0.
  wire [49:0] augend = {1'b0, big_s1, 1'b0};
  wire [49:0] addend = subtract_s1 ? ~{1'b0, small_s1} : {1'b0, small_s1};
  wire [49:0] sum_propagate = augend ^ addend;
  wire [48:0] sum_generate = (augend[48:0] & addend[48:0]) | {48'd0, sum_propagate[0] & subtract_s1};
  wire [48:0] sum_carries;
  /* verilator lint_off PINCONNECTEMPTY */
  rtu_fp_carry_tree #(.WIDTH(49), .LEVELS(6), .PROPAGATE(0)) u_sum_tree (
    .generate_in     (sum_generate),
    .propagate_in    (sum_propagate[48:0]),
    .group_generate  (sum_carries),
    .group_propagate ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wire [49:0] total_s1 = sum_propagate ^ {sum_carries, subtract_s1};
  wire [5:0]  zeros_s1;
  wire        total_zero;

  rtu_fp_leading_zeros #(.WIDTH(64), .COUNT_BITS(6)) u_zeros (
    .value    ({total_s1, 14'd0}),
    .count    (zeros_s1),
    .all_zero (total_zero)
  );

  // STAGE 2 REGISTERS
  wire        clk_s2;
  reg         valid_s2;
  reg  [49:0] total_s2;
  reg  [5:0]  zeros_s2;
  reg         total_zero_s2;
  reg  [9:0]  exponent_s2;
  reg         sign_s2;
  reg         both_zero_s2;
  reg         special_s2;
  reg         nan_s2;
  reg         special_sign_s2;

  rtu_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_enable),
    .gated_clk   (clk_s2)
  );

  always @(posedge clk) begin
    valid_s2 <= valid_s1;
  end

  always @(posedge clk_s2) begin
    total_s2 <= total_s1;
    zeros_s2 <= zeros_s1;
    total_zero_s2 <= total_zero;
    exponent_s2 <= exponent_s1;
    sign_s2 <= sign_s1;
    both_zero_s2 <= both_zero_s1;
    special_s2 <= special_s1;
    nan_s2 <= nan_s1;
    special_sign_s2 <= special_sign_s1;
  end

  // NORMALIZE AND ROUND
  // The sticky mask and both exponents come from the registered count, beside the shifter.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [49:0] normal = total_s2 << zeros_s2;        // bits 24..0 enter through the sticky mask
  /* verilator lint_on UNUSEDSIGNAL */
  wire [24:0] sticky_mask;

  generate
    for (i = 0; i < 25; i = i + 1) begin : g_sticky
      assign sticky_mask[i] = ({4'd0, zeros_s2} <= (24 - i));
    end
  endgenerate

  wire        sticky_bit = |(total_s2[24:0] & sticky_mask);
  wire [23:0] mantissa = normal[49:26];
  wire        round_bit = normal[25];
  wire        increment = round_bit & (sticky_bit | normal[26]);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] mantissa_ones;                        // bit 22 is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off PINCONNECTEMPTY */
  rtu_fp_carry_tree #(.WIDTH(24), .LEVELS(5), .PROPAGATE(0)) u_increment_tree (
    .generate_in     ({23'd0, mantissa[0]}),
    .propagate_in    (mantissa),
    .group_generate  (mantissa_ones),
    .group_propagate ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wire [22:0] mantissa_up = mantissa[22:0] ^ {mantissa_ones[21:0], 1'b1};
  wire        carry_out = increment & mantissa_ones[23];
  wire [22:0] fraction = carry_out ? 23'd0 : (increment ? mantissa_up : mantissa[22:0]);

  // The key exponent is biased by 128 more than FP32, and the window starts one bit above
  // the product's leading bit.
  wire [10:0] exponent_base = {1'b0, exponent_s2} - {5'd0, zeros_s2} - 11'd127;
  wire [10:0] exponent_next = {1'b0, exponent_s2} - {5'd0, zeros_s2} - 11'd126;
  wire        overflow_base = ~exponent_base[10] & (exponent_base[9:0] >= 10'd255);
  wire        overflow_next = ~exponent_next[10] & (exponent_next[9:0] >= 10'd255);
  wire        underflow_base = exponent_base[10] | (exponent_base == 11'd0);
  wire        underflow_next = exponent_next[10] | (exponent_next == 11'd0);
  wire [7:0]  exponent_final = carry_out ? exponent_next[7:0] : exponent_base[7:0];
  wire        overflow = carry_out ? overflow_next : overflow_base;
  wire        underflow = carry_out ? underflow_next : underflow_base;
  wire        exact_zero = both_zero_s2 | total_zero_s2;

  reg  [31:0] difference_s2;

  always @(*) begin
    if (nan_s2) begin
      difference_s2 = 32'h7fc00000;
    end else if (special_s2) begin
      difference_s2 = {special_sign_s2, 8'hff, 23'd0};
    end else if (exact_zero) begin
      difference_s2 = 32'd0;
    end else if (overflow) begin
      difference_s2 = {sign_s2, 8'hff, 23'd0};
    end else if (underflow) begin
      difference_s2 = {sign_s2, 31'd0};
    end else begin
      difference_s2 = {sign_s2, exponent_final, fraction};
    end
  end

  // STAGE 3 REGISTERS
  wire        clk_s3;
  reg  [31:0] difference_s3;

  rtu_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_enable),
    .gated_clk   (clk_s3)
  );

  always @(posedge clk_s3) begin
    difference_s3 <= difference_s2;
  end

  assign out_difference = difference_s3;

endmodule
