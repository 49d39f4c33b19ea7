// Pipelined FP32 reciprocal, correctly rounded, by radix-4 SRT division of one by the significand.
module rtu_rcp #(
  parameter STEPS_PER_STAGE = 2,                                    // radix-4 steps per clock cycle
  parameter SHARED = 0,                                             // 1: one set of steps reused
  parameter LATENCY = (12 + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE + 1 + SHARED  // out_valid after in_valid
) (
  input         clk,
  input         scan_enable,
  input         in_valid,
  input  [31:0] in_operand,
  output        out_valid,
  output [31:0] out_result
);

  // The significand d = 1.f is taken as D = d / 2 in [1/2, 1), and the recurrence divides 1/4 by D,
  // so the quotient Q = 1 / (2d) lies in (1/4, 1/2]. Thirteen digits give Q to 2^-26, one bit below
  // the last kept bit of 1/d. The residual is kept in carry-save form, 27 bits with 24 fraction bits.
  // A correctly rounded reciprocal has no ties, so rounding needs no sticky bit.
  // The valid bits carry no reset: they only enable the stage clocks, and they clear themselves
  // LATENCY cycles after in_valid falls, which the caller holds low during its reset.
  // With SHARED = 1 the steps of one cycle are built once and iterate on one state register, so a
  // new operand may only follow the previous one after LATENCY cycles; STEPS_PER_STAGE must then
  // divide 12. Step 13 and the residual sign then take a cycle of their own before the rounding.
  localparam STEPS = 13;
  localparam STAGES = LATENCY - 1;      // stage registers; the last step and rounding feed the output
  localparam STATE = 27 + 27 + 26 + 26 + 24;

  // UNPACK
  wire [7:0]  exponent_in = in_operand[30:23];
  wire        zero_in = (exponent_in == 8'd0);
  wire        special_in = (exponent_in == 8'hff);
  wire        nan_in = special_in & (in_operand[22:0] != 23'd0);
  wire        inf_in = special_in & (in_operand[22:0] == 23'd0);

  // DIGIT SELECTION
  // Thresholds on the 4w estimate in sixteenths, by the three divisor bits below the leading one.
  function [27:0] thresholds;
    input [2:0] index;
    begin
      case (index)
        3'd0: thresholds = {7'sd12, 7'sd3, -7'sd5, -7'sd13};
        3'd1: thresholds = {7'sd14, 7'sd4, -7'sd6, -7'sd15};
        3'd2: thresholds = {7'sd15, 7'sd4, -7'sd6, -7'sd16};
        3'd3: thresholds = {7'sd16, 7'sd4, -7'sd7, -7'sd18};
        3'd4: thresholds = {7'sd18, 7'sd5, -7'sd8, -7'sd20};
        3'd5: thresholds = {7'sd19, 7'sd5, -7'sd8, -7'sd21};
        3'd6: thresholds = {7'sd20, 7'sd5, -7'sd9, -7'sd23};
        default: thresholds = {7'sd22, 7'sd6, -7'sd10, -7'sd25};
      endcase
    end
  endfunction

  // One step: returns {digit one-hot {+2,+1,0,-1,-2}, sum[26:0], carry[26:0]}. The top two bits of
  // the residual are shifted out by the step.
  /* verilator lint_off UNUSEDSIGNAL */
  function [58:0] srt_step;
    input [26:0] sum;
    input [26:0] carry;
    input [23:0] divisor;
    reg   [27:0] limits;
    reg   [6:0]  estimate;
    reg          at_least_2;
    reg          at_least_1;
    reg          at_least_0;
    reg          at_least_minus_1;
    reg   [4:0]  digit;
    reg   [26:0] multiple;
    reg   [26:0] sum_shifted;
    reg   [26:0] carry_shifted;
    reg   [26:0] sum_next;
    reg   [26:0] carry_next;
    begin
      limits = thresholds(divisor[22:20]);
      estimate = sum[24:18] + carry[24:18];
      at_least_2 = ($signed(estimate) >= $signed(limits[27:21]));
      at_least_1 = ($signed(estimate) >= $signed(limits[20:14]));
      at_least_0 = ($signed(estimate) >= $signed(limits[13:7]));
      at_least_minus_1 = ($signed(estimate) >= $signed(limits[6:0]));
      digit[4] = at_least_2;
      digit[3] = at_least_1 & ~at_least_2;
      digit[2] = at_least_0 & ~at_least_1;
      digit[1] = at_least_minus_1 & ~at_least_0;
      digit[0] = ~at_least_minus_1;
      multiple = ({27{digit[4]}} & ~{2'b00, divisor, 1'b0})
               | ({27{digit[3]}} & ~{3'b000, divisor})
               | ({27{digit[1]}} & {3'b000, divisor})
               | ({27{digit[0]}} & {2'b00, divisor, 1'b0});
      sum_shifted = {sum[24:0], 2'b00};
      carry_shifted = {carry[24:0], 2'b00};
      sum_next = sum_shifted ^ carry_shifted ^ multiple;
      carry_next = {(sum_shifted[25:0] & carry_shifted[25:0])
                  | (sum_shifted[25:0] & multiple[25:0])
                  | (carry_shifted[25:0] & multiple[25:0]), digit[4] | digit[3]};
      srt_step = {digit, sum_next, carry_next};
    end
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Quotient digits are converted on the fly into Q and Q minus one unit.
  /* verilator lint_off UNUSEDSIGNAL */
  function [51:0] convert;
    input [25:0] quotient;
    input [25:0] quotient_minus;
    input [4:0]  digit;
    begin
      case (digit)
        5'b10000: convert = {quotient[23:0], 2'd2, quotient[23:0], 2'd1};
        5'b01000: convert = {quotient[23:0], 2'd1, quotient[23:0], 2'd0};
        5'b00100: convert = {quotient[23:0], 2'd0, quotient_minus[23:0], 2'd3};
        5'b00010: convert = {quotient_minus[23:0], 2'd3, quotient_minus[23:0], 2'd2};
        default:  convert = {quotient_minus[23:0], 2'd2, quotient_minus[23:0], 2'd1};
      endcase
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // One step with its quotient conversion: {sum, carry, quotient, quotient minus one, divisor}.
  function [STATE-1:0] full_step;
    input [STATE-1:0] state;
    reg   [58:0]      step;
    reg   [51:0]      converted;
    begin
      step = srt_step(state[129:103], state[102:76], state[23:0]);
      converted = convert(state[75:50], state[49:24], step[58:54]);
      full_step = {step[53:0], converted, state[23:0]};
    end
  endfunction

  wire [STATE-1:0] initial_state = {3'b000, 24'h400000, 27'd0, 26'd0, 26'd0, 1'b1, in_operand[22:0]};
  wire [11:0]      operand_fields = {in_operand[31], nan_in, inf_in, zero_in, exponent_in};

  // State after step 12 and the operand fields, from either form below.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [STATE-1:0] last_state;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [11:0]      last_fields;
  wire             last_valid;

  generate
    if (SHARED == 0) begin : g_pipelined
      // PIPELINE
      // Steps 1..12 fill the stages, STEPS_PER_STAGE at a time, and each stage register holds the
      // state after its last step.
      reg  [STATE-1:0] state_r [1:STAGES];
      reg  [11:0]      fields_r [1:STAGES];
      reg  [STAGES:1]  valid_r;
      wire [STATE-1:0] state_w [0:STEPS-1] /* verilator split_var */;

      assign state_w[0] = initial_state;

      genvar k;
      for (k = 1; k < STEPS; k = k + 1) begin : g_step
        // Inputs come from the previous step, or from the stage register at a stage boundary.
        if (((k - 1) % STEPS_PER_STAGE == 0) && (k > 1)) begin : g_registered
          assign state_w[k] = full_step(state_r[(k - 1) / STEPS_PER_STAGE]);
        end else begin : g_chained
          assign state_w[k] = full_step(state_w[k - 1]);
        end
      end

      genvar s;
      for (s = 1; s <= STAGES; s = s + 1) begin : g_stage
        wire clk_stage;
        wire enable;
        if (s == 1) begin : g_first
          assign enable = in_valid;
        end else begin : g_later
          assign enable = valid_r[s - 1];
        end

        rtu_clock_gate u_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_enable),
          .gated_clk   (clk_stage)
        );

        always @(posedge clk) begin
          valid_r[s] <= enable;
        end

        always @(posedge clk_stage) begin
          state_r[s] <= state_w[(s * STEPS_PER_STAGE > STEPS - 1) ? STEPS - 1 : s * STEPS_PER_STAGE];
          if (s == 1) begin
            fields_r[s] <= operand_fields;
          end else begin
            fields_r[s] <= fields_r[s - 1];
          end
        end
      end

      assign last_state = state_r[STAGES];
      assign last_fields = fields_r[STAGES];
      assign last_valid = valid_r[STAGES];
    end else begin : g_shared
      // STATE
      // phase[j] is set while the state holds the result of (j + 1) * STEPS_PER_STAGE steps.
      localparam CYCLES = 12 / STEPS_PER_STAGE;
      reg  [CYCLES-1:0] phase;
      reg  [STATE-1:0]  state;
      reg  [11:0]       fields;
      wire              clk_state;
      wire              clk_fields;
      // The state goes back to the initial residual and quotient whenever it is not iterating or
      // held for the rounding, so a new operand only replaces the divisor.
      wire [STATE-1:0]  chain_in = {state[STATE-1:24], in_valid ? initial_state[23:0] : state[23:0]};

      genvar m;
      for (m = 1; m <= STEPS_PER_STAGE; m = m + 1) begin : g_step
        wire [STATE-1:0] after;
        if (m == 1) begin : g_first
          assign after = full_step(chain_in);
        end else begin : g_next
          assign after = full_step(g_step[m - 1].after);
        end
      end

      wire iterate = in_valid | (|phase[CYCLES-2:0]);

      rtu_clock_gate u_gate_state (
        .clk         (clk),
        .enable      (~phase[CYCLES-1]),
        .test_enable (scan_enable),
        .gated_clk   (clk_state)
      );

      rtu_clock_gate u_gate_fields (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_enable),
        .gated_clk   (clk_fields)
      );

      always @(posedge clk) begin
        phase <= {phase[CYCLES-2:0], in_valid};
      end

      always @(posedge clk_state) begin
        state <= iterate ? g_step[STEPS_PER_STAGE].after : initial_state;
      end

      always @(posedge clk_fields) begin
        fields <= operand_fields;
      end

      // In the last phase no new operand can arrive, so step 13 reads the state directly.
      assign last_state = state;
      assign last_fields = fields;
      assign last_valid = phase[CYCLES-1];
    end
  endgenerate

  // STEP 13
  wire [26:0] last_sum = last_state[129:103];
  wire [26:0] last_carry = last_state[102:76];
  wire [23:0] last_quotient = last_state[73:50];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] last_quotient_minus = last_state[47:24];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0] last_divisor = last_state[23:0];
  wire [58:0] final_step = srt_step(last_sum, last_carry, last_divisor);
  wire [4:0]  final_digit = final_step[58:54];
  wire [26:0] residual_sum = final_step[53:27];
  wire [26:0] residual_carry = final_step[26:0];

  // RESIDUAL SIGN
  wire [25:0] residual_generate = residual_sum[25:0] & residual_carry[25:0];
  wire [25:0] residual_propagate = residual_sum[25:0] ^ residual_carry[25:0];
  wire        residual_carry_26;

  rtu_fp_carry_out #(.WIDTH(26), .LEVELS(5)) u_residual_sign (
    .generate_in  (residual_generate),
    .propagate_in (residual_propagate),
    .carry        (residual_carry_26)
  );

  wire        residual_negative = residual_sum[26] ^ residual_carry[26] ^ residual_carry_26;

  wire [4:0]  round_digit;
  wire        round_negative;
  wire        round_valid;

  generate
    if (SHARED == 0) begin : g_round_direct
      assign round_digit = final_digit;
      assign round_negative = residual_negative;
      assign round_valid = last_valid;
    end else begin : g_round_registered
      wire        clk_sign;
      reg  [4:0]  digit_r;
      reg         negative_r;
      reg         valid_r;

      rtu_clock_gate u_gate_sign (
        .clk         (clk),
        .enable      (last_valid),
        .test_enable (scan_enable),
        .gated_clk   (clk_sign)
      );

      always @(posedge clk) begin
        valid_r <= last_valid;
      end

      always @(posedge clk_sign) begin
        digit_r <= final_digit;
        negative_r <= residual_negative;
      end

      assign round_digit = digit_r;
      assign round_negative = negative_r;
      assign round_valid = valid_r;
    end
  endgenerate

  // ROUNDING
  // The floor of the quotient is {X, b1, b0} with X the high part of Q or of Q minus one unit,
  // chosen by the last digit and the residual sign. Rounding adds b0 at b1, and it rounds up
  // only when both low bits are set, which the digit table gives only with X from Q minus one.
  // Q minus one plus one is Q, so no incrementer is needed.
  wire        quotient_minus_ones = (last_quotient[22:0] == 23'd0);
  reg         take_minus_plain;          // X from Q minus one when the residual is not negative
  reg         take_minus_negative;       // X from Q minus one when the residual is negative
  reg  [1:0]  low_plain;
  reg  [1:0]  low_negative;

  always @(*) begin
    case (round_digit)
      5'b10000: begin
        take_minus_plain = 1'b0;
        low_plain = 2'd2;
        take_minus_negative = 1'b0;
        low_negative = 2'd1;
      end
      5'b01000: begin
        take_minus_plain = 1'b0;
        low_plain = 2'd1;
        take_minus_negative = 1'b0;
        low_negative = 2'd0;
      end
      5'b00100: begin
        take_minus_plain = 1'b0;
        low_plain = 2'd0;
        take_minus_negative = 1'b1;
        low_negative = 2'd3;
      end
      5'b00010: begin
        take_minus_plain = 1'b1;
        low_plain = 2'd3;
        take_minus_negative = 1'b1;
        low_negative = 2'd2;
      end
      default: begin
        take_minus_plain = 1'b1;
        low_plain = 2'd2;
        take_minus_negative = 1'b1;
        low_negative = 2'd1;
      end
    endcase
  end

  // Result packing for one choice of X and the two low bits. Bit 22 of X is never kept.
  /* verilator lint_off UNUSEDSIGNAL */
  function [31:0] pack_result;
    input        take_minus;
    input [1:0]  low_bits;
    input [23:0] floor_high;
    input [23:0] floor_high_minus;
    input        floor_high_minus_ones;
    input [11:0] fields;                 // {sign, nan, infinite, zero, exponent}
    reg          high_top;
    reg   [21:0] high_part;
    reg          round_up;
    reg   [22:0] rounded;
    reg          carry_out;
    reg   [8:0]  exponent_out;
    begin
      high_top = take_minus ? floor_high_minus[23] : floor_high[23];
      high_part = take_minus ? floor_high_minus[21:0] : floor_high[21:0];
      round_up = low_bits[1] & low_bits[0];
      rounded = round_up ? {floor_high[21:0], 1'b0} : {high_part, low_bits[1] | low_bits[0]};
      carry_out = (round_up & floor_high_minus_ones) | high_top;
      exponent_out = (carry_out ? 9'd254 : 9'd253) - {1'b0, fields[7:0]};
      if (fields[10]) begin
        pack_result = 32'h7fc00000;
      end else if (fields[9]) begin
        pack_result = {fields[11], 31'd0};
      end else if (fields[8]) begin
        pack_result = {fields[11], 8'hff, 23'd0};
      end else if (exponent_out[8] | (exponent_out == 9'd0)) begin
        pack_result = {fields[11], 31'd0};
      end else begin
        pack_result = {fields[11], exponent_out[7:0], carry_out ? 23'd0 : rounded};
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  wire [31:0] result;

  generate
    if (SHARED == 0) begin : g_pack_both
      // Both packings are formed from the digit while the residual sign is found, which then picks
      // one of them.
      wire [31:0] result_plain = pack_result(take_minus_plain, low_plain, last_quotient, last_quotient_minus,
                                             quotient_minus_ones, last_fields);
      wire [31:0] result_negative = pack_result(take_minus_negative, low_negative, last_quotient,
                                                last_quotient_minus, quotient_minus_ones, last_fields);
      assign result = round_negative ? result_negative : result_plain;
    end else begin : g_pack_one
      assign result = pack_result(round_negative ? take_minus_negative : take_minus_plain,
                                  round_negative ? low_negative : low_plain, last_quotient, last_quotient_minus,
                                  quotient_minus_ones, last_fields);
    end
  endgenerate

  // OUTPUT REGISTER
  wire        clk_out;
  reg         valid_out;
  reg  [31:0] result_r;

  rtu_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_enable),
    .gated_clk   (clk_out)
  );

  always @(posedge clk) begin
    valid_out <= round_valid;
  end

  always @(posedge clk_out) begin
    result_r <= result;
  end

  assign out_valid = valid_out;
  assign out_result = result_r;

endmodule
