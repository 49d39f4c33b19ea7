// Pipelined FP32 reciprocal, correctly rounded, by radix-4 SRT division of one by the significand.
module rtu_rcp #(
  parameter STEPS_PER_STAGE = 2,                                    // radix-4 steps per clock cycle
  parameter SHARED = 0,                                             // 1: one set of steps reused
  parameter LATENCY = (12 + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE + 1  // out_valid follows in_valid by this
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
  // divide 12.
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

  // One step: returns {digit one-hot {+2,+1,0,-1,-2}, sum[26:0], carry[26:0]}.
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

  // Quotient digits are converted on the fly into Q and Q minus one unit.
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

  // ROUNDING
  // Step 13 has run. Both the quotient and the quotient minus one unit are rounded while the
  // residual sign is found.
  function [31:0] round_result;
    input [26:0] sum;
    input [26:0] carry;
    input [25:0] quotient;
    input [25:0] quotient_minus;
    input [7:0]  exponent;
    input [2:0]  operand_class;    // {nan, infinite, zero}
    input        sign;
    reg   [26:0] residual;
    reg   [25:0] floor_quotient;
    reg   [24:0] rounded;
    reg          carry_out;
    reg   [8:0]  exponent_out;
    begin
      residual = sum + carry;
      floor_quotient = residual[26] ? quotient_minus : quotient;
      rounded = {1'b0, floor_quotient[24:1]} + {24'd0, floor_quotient[0]};
      carry_out = rounded[24] | floor_quotient[25];
      exponent_out = 9'd253 - {1'b0, exponent} + {8'd0, carry_out};
      if (operand_class[2]) begin
        round_result = 32'h7fc00000;
      end else if (operand_class[1]) begin
        round_result = {sign, 31'd0};
      end else if (operand_class[0]) begin
        round_result = {sign, 8'hff, 23'd0};
      end else if (exponent_out[8] | (exponent_out == 9'd0)) begin
        round_result = {sign, 31'd0};
      end else begin
        round_result = {sign, exponent_out[7:0], carry_out ? 23'd0 : rounded[22:0]};
      end
    end
  endfunction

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

  generate
    if (SHARED == 0) begin : g_pipelined
      // PIPELINE
      // Steps 1..12 fill the stages, STEPS_PER_STAGE at a time, and each stage register holds the state
      // after its last step. Step 13 runs with the rounding in front of the output register.
      reg  [26:0] sum_r [1:STAGES];
      reg  [26:0] carry_r [1:STAGES];
      reg  [25:0] quotient_r [1:STAGES];
      reg  [25:0] quotient_minus_r [1:STAGES];
      reg  [23:0] divisor_r [1:STAGES];
      reg  [7:0]  exponent_r [1:STAGES];
      reg  [2:0]  class_r [1:STAGES];     // {nan, infinite, zero}
      reg         sign_r [1:STAGES];
      reg  [STAGES:1] valid_r;

      wire [26:0] sum_w [0:STEPS];
      wire [26:0] carry_w [0:STEPS];
      wire [25:0] quotient_w [0:STEPS];
      wire [25:0] quotient_minus_w [0:STEPS];
      wire [23:0] divisor_w [0:STEPS];

      assign sum_w[0] = {3'b000, 24'h400000};
      assign carry_w[0] = 27'd0;
      assign quotient_w[0] = 26'd0;
      assign quotient_minus_w[0] = 26'd0;
      assign divisor_w[0] = {1'b1, in_operand[22:0]};

      genvar k;
        for (k = 1; k <= STEPS; k = k + 1) begin : g_step
          // Inputs come from the previous step, or from the stage register at a stage boundary.
          wire [26:0] sum_in;
          wire [26:0] carry_in;
          wire [25:0] quotient_in;
          wire [25:0] quotient_minus_in;
          wire [23:0] divisor_in;
          if (k == STEPS) begin : g_last
            assign sum_in = sum_r[STAGES];
            assign carry_in = carry_r[STAGES];
            assign quotient_in = quotient_r[STAGES];
            assign quotient_minus_in = quotient_minus_r[STAGES];
            assign divisor_in = divisor_r[STAGES];
          end else if (((k - 1) % STEPS_PER_STAGE == 0) && (k > 1)) begin : g_registered
            assign sum_in = sum_r[(k - 1) / STEPS_PER_STAGE];
            assign carry_in = carry_r[(k - 1) / STEPS_PER_STAGE];
            assign quotient_in = quotient_r[(k - 1) / STEPS_PER_STAGE];
            assign quotient_minus_in = quotient_minus_r[(k - 1) / STEPS_PER_STAGE];
            assign divisor_in = divisor_r[(k - 1) / STEPS_PER_STAGE];
          end else begin : g_chained
            assign sum_in = sum_w[k - 1];
            assign carry_in = carry_w[k - 1];
            assign quotient_in = quotient_w[k - 1];
            assign quotient_minus_in = quotient_minus_w[k - 1];
            assign divisor_in = divisor_w[k - 1];
          end
          wire [58:0] step = srt_step(sum_in, carry_in, divisor_in);
          wire [51:0] converted = convert(quotient_in, quotient_minus_in, step[58:54]);
          assign sum_w[k] = step[53:27];
          assign carry_w[k] = step[26:0];
          assign quotient_w[k] = converted[51:26];
          assign quotient_minus_w[k] = converted[25:0];
          assign divisor_w[k] = divisor_in;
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
            sum_r[s] <= sum_w[(s * STEPS_PER_STAGE > STEPS - 1) ? STEPS - 1 : s * STEPS_PER_STAGE];
            carry_r[s] <= carry_w[(s * STEPS_PER_STAGE > STEPS - 1) ? STEPS - 1 : s * STEPS_PER_STAGE];
            quotient_r[s] <= quotient_w[(s * STEPS_PER_STAGE > STEPS - 1) ? STEPS - 1 : s * STEPS_PER_STAGE];
            quotient_minus_r[s] <= quotient_minus_w[(s * STEPS_PER_STAGE > STEPS - 1) ? STEPS - 1 : s * STEPS_PER_STAGE];
            divisor_r[s] <= divisor_w[(s * STEPS_PER_STAGE > STEPS - 1) ? STEPS - 1 : s * STEPS_PER_STAGE];
            if (s == 1) begin
              exponent_r[s] <= exponent_in;
              class_r[s] <= {nan_in, inf_in, zero_in};
              sign_r[s] <= in_operand[31];
            end else begin
              exponent_r[s] <= exponent_r[s - 1];
              class_r[s] <= class_r[s - 1];
              sign_r[s] <= sign_r[s - 1];
            end
          end
        end

      wire [31:0] result = round_result(sum_w[STEPS], carry_w[STEPS], quotient_w[STEPS],
                                        quotient_minus_w[STEPS], exponent_r[STAGES], class_r[STAGES],
                                        sign_r[STAGES]);

      // OUTPUT REGISTER
      wire        clk_out;
      reg         valid_out;
      reg  [31:0] result_r;

      rtu_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (valid_r[STAGES]),
        .test_enable (scan_enable),
        .gated_clk   (clk_out)
      );

      always @(posedge clk) begin
        valid_out <= valid_r[STAGES];
      end

      always @(posedge clk_out) begin
        result_r <= result;
      end

      assign out_valid = valid_out;
      assign out_result = result_r;
    end else begin : g_shared
      // STATE
      // phase[j] is set while the state holds the result of (j + 1) * STEPS_PER_STAGE steps.
      localparam CYCLES = 12 / STEPS_PER_STAGE;
      reg  [CYCLES-1:0] phase;
      reg  [STATE-1:0]  state;
      reg  [11:0]       fields;
      reg  [31:0]       result_r;
      reg               valid_out;
      wire              clk_state;
      wire              clk_fields;
      wire              clk_out;
      wire [STATE-1:0]  chain_in = in_valid ? initial_state : state;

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
        .enable      (iterate),
        .test_enable (scan_enable),
        .gated_clk   (clk_state)
      );

      rtu_clock_gate u_gate_fields (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_enable),
        .gated_clk   (clk_fields)
      );

      rtu_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (phase[CYCLES-1]),
        .test_enable (scan_enable),
        .gated_clk   (clk_out)
      );

      always @(posedge clk) begin
        phase <= {phase[CYCLES-2:0], in_valid};
        valid_out <= phase[CYCLES-1];
      end

      always @(posedge clk_state) begin
        state <= g_step[STEPS_PER_STAGE].after;
      end

      always @(posedge clk_fields) begin
        fields <= operand_fields;
      end

      // In the last phase the first step of the chain is step 13.
      always @(posedge clk_out) begin
        result_r <= round_result(g_step[1].after[129:103], g_step[1].after[102:76], g_step[1].after[75:50],
                                 g_step[1].after[49:24], fields[7:0], fields[10:8], fields[11]);
      end

      assign out_valid = valid_out;
      assign out_result = result_r;
    end
  endgenerate

endmodule
