// Two-stage FP32 adder with a near path for cancellation and a far path with injected rounding.
module rtu_fp_add (
  input         clk,
  input         scan_enable,
  input         in_valid,
  input         in_subtract,
  input  [31:0] in_a,
  input  [31:0] in_b,
  output [31:0] out_sum
);

  // UNPACK
  wire        sign_a = in_a[31];
  wire        sign_b = in_b[31] ^ in_subtract;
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
  wire [23:0] mantissa_a = {~zero_a, zero_a ? 23'd0 : in_a[22:0]};
  wire [23:0] mantissa_b = {~zero_b, zero_b ? 23'd0 : in_b[22:0]};
  wire        effective_subtract = sign_a ^ sign_b;

  // ORDER BY EXPONENT
  // With equal exponents the order is left to the near path, which forms both differences.
  wire [8:0]  distance_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  wire [7:0]  distance_ba = exponent_b - exponent_a;
  wire        swap = distance_ab[8];
  wire [7:0]  distance = swap ? distance_ba[7:0] : distance_ab[7:0];
  wire [23:0] big = swap ? mantissa_b : mantissa_a;
  wire [23:0] lesser = swap ? mantissa_a : mantissa_b;
  wire [7:0]  exponent_s0 = swap ? exponent_b : exponent_a;
  wire        sign_big = swap ? sign_b : sign_a;

  // FAR PATH ALIGNMENT
  // The sticky bit comes from the trailing zeros of the smaller operand, found before the swap.
  wire [4:0]  trailing_a;
  wire [4:0]  trailing_b;
  wire        empty_a;
  wire        empty_b;

  rtu_fp_leading_zeros #(.WIDTH(32), .COUNT_BITS(5)) u_trailing_a (
    .value    ({bit_reverse(mantissa_a), 8'h00}),
    .count    (trailing_a),
    .all_zero (empty_a)
  );

  rtu_fp_leading_zeros #(.WIDTH(32), .COUNT_BITS(5)) u_trailing_b (
    .value    ({bit_reverse(mantissa_b), 8'h00}),
    .count    (trailing_b),
    .all_zero (empty_b)
  );

  function [23:0] bit_reverse;
    input [23:0] value;
    integer i;
    begin
      for (i = 0; i < 24; i = i + 1) begin
        bit_reverse[i] = value[23 - i];
      end
    end
  endfunction

  wire [4:0]  trailing = swap ? trailing_a : trailing_b;
  wire        lesser_zero = swap ? empty_a : empty_b;
  wire [26:0] shifted = {lesser, 3'b000} >> distance;
  wire        sticky = ~lesser_zero & (distance > ({3'b000, trailing} + 8'd3));
  wire [26:0] small_s0 = {shifted[26:1], shifted[0] | sticky};
  wire [26:0] addend_s0 = effective_subtract ? ~small_s0 : small_s0;   // complemented ahead of the add

  // NEAR PATH
  // Exponents equal or one apart with a subtraction: the difference is exact and only needs
  // normalizing. The far path takes the one-apart case when no leading bit cancels. One compound
  // adder gives big + ~lesser and one more; the first inverted is lesser - big.
  wire [24:0] near_big = {big, 1'b0};
  wire [24:0] near_lesser = distance[0] ? {1'b0, lesser} : {lesser, 1'b0};
  wire [25:0] near_a = {1'b0, near_big};
  wire [25:0] near_b = ~{1'b0, near_lesser};
  wire [24:0] near_generate = near_a[24:0] & near_b[24:0];
  wire [25:0] near_propagate = near_a ^ near_b;
  wire [24:0] near_generate_group;
  wire [24:0] near_propagate_group;

  rtu_fp_carry_tree #(.WIDTH(25), .LEVELS(5), .PROPAGATE(1)) u_near_tree (
    .generate_in     (near_generate),
    .propagate_in    (near_propagate[24:0]),
    .group_generate  (near_generate_group),
    .group_propagate (near_propagate_group)
  );

  wire [24:0] near_minus_one = near_propagate[24:0] ^ {near_generate_group[23:0], 1'b0};
  wire [25:0] near_forward = near_propagate ^ {near_generate_group | near_propagate_group, 1'b1};
  wire        near_negative = near_forward[25];
  wire [24:0] near_s0 = near_negative ? ~near_minus_one : near_forward[24:0];
  wire        distance_small = (distance[7:1] == 7'd0);
  wire        use_near_s0 = effective_subtract & distance_small & (~distance[0] | ~near_s0[24]);
  wire        near_sign_s0 = near_negative ? ~sign_big : sign_big;

  // SPECIAL OPERANDS
  wire        nan_s0 = nan_a | nan_b | (inf_a & inf_b & effective_subtract);
  wire        inf_s0 = (inf_a | inf_b) & ~nan_s0;
  wire        inf_sign_s0 = inf_a ? sign_a : sign_b;
  wire        both_zero_s0 = zero_a & zero_b;

  // STAGE 1 REGISTERS
  wire        clk_s1;
  reg         valid_s1;
  reg  [26:0] addend_s1;
  reg  [23:0] big_s1;
  reg  [7:0]  exponent_s1;
  reg         sign_s1;
  reg         subtract_s1;
  reg  [23:0] near_s1;
  reg         near_sign_s1;
  reg         use_near_s1;
  reg         nan_s1;
  reg         inf_s1;
  reg         inf_sign_s1;
  reg         both_zero_s1;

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
    addend_s1 <= addend_s0;
    big_s1 <= big;
    exponent_s1 <= exponent_s0;
    sign_s1 <= sign_big;
    subtract_s1 <= effective_subtract;
    near_s1 <= near_s0[23:0];
    near_sign_s1 <= near_sign_s0;
    use_near_s1 <= use_near_s0;
    nan_s1 <= nan_s0;
    inf_s1 <= inf_s0;
    inf_sign_s1 <= inf_sign_s0;
    both_zero_s1 <= both_zero_s0;
  end

  // FAR PATH SUMS
  // Two sums run side by side, each with the half-unit injection of one rounding position: the
  // half sum injects 4, the other 2 (subtraction) or 8 (addition). They differ only in their low
  // three bits and in the carry those give, so one compound adder over bits 28..3 serves both.
  wire [28:0] addend = {subtract_s1, subtract_s1, addend_s1};
  wire [25:0] upper_big = {2'b00, big_s1};
  wire [24:0] upper_generate = upper_big[24:0] & addend[27:3];
  wire [25:0] upper_propagate = upper_big ^ addend[28:3];
  wire [24:0] upper_generate_group;
  wire [24:0] upper_propagate_group;

  rtu_fp_carry_tree #(.WIDTH(25), .LEVELS(5), .PROPAGATE(1)) u_far_tree (
    .generate_in     (upper_generate),
    .propagate_in    (upper_propagate[24:0]),
    .group_generate  (upper_generate_group),
    .group_propagate (upper_propagate_group)
  );

  wire [25:0] upper_plain = upper_propagate ^ {upper_generate_group, 1'b0};
  wire [25:0] upper_next = upper_propagate ^ {upper_generate_group | upper_propagate_group, 1'b1};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]  low_half = 4'd4 + {1'b0, addend[2:0]} + {3'd0, subtract_s1};
  wire [3:0]  low_other = 4'd3 + {1'b0, addend[2:0]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [24:0] upper_half = low_half[3] ? upper_next[24:0] : upper_plain[24:0];
  wire [27:3] sum_half = upper_half[24:0];
  wire [28:2] sum_other = subtract_s1 ? {low_other[3] ? upper_next : upper_plain, low_other[2]}
                                      : {upper_next, addend[2]};
  wire [3:0]  low_plain = addend[3:0] + {3'b000, subtract_s1} + {big_s1[0], 3'b000};

  // FAR PATH ROUNDING
  // The plain sum is only needed for its leading bits, which the injected sum gives except
  // near a power of two, and for its low bits, added separately.
  // Bits 25..3 of the half sum are zero when every propagate bit equals the OR of the operand
  // bits below it (the carry-in at bit 3), so the test needs no carry chain.
  wire [21:0] upper_any = upper_big[21:0] | addend[24:3];
  wire [22:0] upper_zero_bit = ~(upper_propagate[22:0] ^ {upper_any[21:0], low_half[3]});
  wire        half_low_zero = ~low_half[2] & (&upper_zero_bit);
  wire        carry_case = ~subtract_s1 & sum_half[27];
  wire        shift_case = subtract_s1 & ~sum_half[27] & (~sum_half[26] | half_low_zero);
  reg  [22:0] far_fraction_raw;
  reg  [1:0]  far_adjust;     // exponent offset plus one
  reg         far_tie;

  always @(*) begin
    if (carry_case) begin
      far_fraction_raw = sum_other[28] ? sum_other[27:5] : sum_other[26:4];
      far_adjust = sum_other[28] ? 2'd3 : 2'd2;
      far_tie = (low_plain == 4'b1000);
    end else if (shift_case) begin
      far_fraction_raw = sum_other[26] ? sum_other[25:3] : sum_other[24:2];
      far_adjust = sum_other[26] ? 2'd1 : 2'd0;
      far_tie = (low_plain[1:0] == 2'b10);
    end else begin
      far_fraction_raw = sum_half[27] ? sum_half[26:4] : sum_half[25:3];
      far_adjust = sum_half[27] ? 2'd2 : 2'd1;
      far_tie = (low_plain[2:0] == 3'b100);
    end
  end

  // The four exponents and their range checks are ready before the sums.
  wire [9:0]  exponent_minus_1 = {2'b00, exponent_s1} - 10'd1;
  wire [9:0]  exponent_plus_1 = {2'b00, exponent_s1} + 10'd1;
  wire [9:0]  exponent_plus_2 = {2'b00, exponent_s1} + 10'd2;
  reg  [7:0]  far_exponent;
  reg         far_overflow;
  reg         far_underflow;

  always @(*) begin
    case (far_adjust)
      2'd0: begin
        far_exponent = exponent_minus_1[7:0];
        far_overflow = (exponent_minus_1 >= 10'd255);
        far_underflow = (exponent_minus_1 == 10'd0);
      end
      2'd1: begin
        far_exponent = exponent_s1;
        far_overflow = (exponent_s1 == 8'd255);
        far_underflow = (exponent_s1 == 8'd0);
      end
      2'd2: begin
        far_exponent = exponent_plus_1[7:0];
        far_overflow = (exponent_plus_1 >= 10'd255);
        far_underflow = 1'b0;
      end
      default: begin
        far_exponent = exponent_plus_2[7:0];
        far_overflow = (exponent_plus_2 >= 10'd255);
        far_underflow = 1'b0;
      end
    endcase
  end

  wire [22:0] far_fraction = {far_fraction_raw[22:1], far_fraction_raw[0] & ~far_tie};

  // NEAR PATH NORMALIZATION
  wire [4:0]  near_zeros;
  wire        near_zero;

  rtu_fp_leading_zeros #(.WIDTH(32), .COUNT_BITS(5)) u_near_zeros (
    .value    ({near_s1, 8'd0}),
    .count    (near_zeros),
    .all_zero (near_zero)
  );

  wire [22:0] near_fraction = near_s1[22:0] << near_zeros;
  wire [9:0]  near_exponent = {2'b00, exponent_s1} - {5'd0, near_zeros} - 10'd1;
  wire        near_underflow = near_exponent[9] | (near_exponent == 10'd0);

  // RESULT
  reg  [31:0] sum_next;

  always @(*) begin
    if (nan_s1) begin
      sum_next = 32'h7fc00000;
    end else if (inf_s1) begin
      sum_next = {inf_sign_s1, 8'hff, 23'd0};
    end else if (use_near_s1) begin
      if (near_zero) begin
        sum_next = 32'd0;
      end else if (near_underflow) begin
        sum_next = {near_sign_s1, 31'd0};
      end else begin
        sum_next = {near_sign_s1, near_exponent[7:0], near_fraction};
      end
    end else if (both_zero_s1) begin
      sum_next = 32'd0;
    end else if (far_overflow) begin
      sum_next = {sign_s1, 8'hff, 23'd0};
    end else if (far_underflow) begin
      sum_next = {sign_s1, 31'd0};
    end else begin
      sum_next = {sign_s1, far_exponent, far_fraction};
    end
  end

  // STAGE 2 REGISTERS
  wire        clk_s2;
  reg  [31:0] sum_inverted_s2;   // complement, so the kit flop's inverted output drives the port

  rtu_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_enable),
    .gated_clk   (clk_s2)
  );

  always @(posedge clk_s2) begin
    sum_inverted_s2 <= ~sum_next;
  end

  assign out_sum = ~sum_inverted_s2;

endmodule
