// Slab distances of one axis of all four children a cycle, folded into the child intervals.
module rtu_node_slab (
  input          clk,
  input          rst_n,
  input          scan_enable,

  input          in_valid,
  input  [1:0]   in_axis,
  input  [21:0]  in_mantissa,
  input  [9:0]   in_exponent,
  input          in_sign,
  input          in_zero,
  input  [23:0]  in_step_mantissa,
  input  [25:0]  in_step3_mantissa,
  input  [9:0]   in_step_exponent,
  input          in_step_sign,
  input          in_flagged,
  input  [9:0]   in_flagged_scale,
  input  [9:0]   node_scale,
  input  [63:0]  planes,

  output         out_valid,
  output [111:0] out_entry,
  output [111:0] out_exit,
  output [3:0]   out_cull
);

  // Distances are 28-bit two's complement with the LSB at 2^(scale-26). The widening
  // 2^(scale-15) covers the specified margin and this unit's own truncation.
  localparam [27:0] WIDEN     = 28'd2048;
  localparam [27:0] FIXED_MIN = 28'h8000000;
  localparam [27:0] FIXED_MAX = 28'h7FFFFFF;

  // STAGE SHIFT: ALIGN BASE AND STEP TO THE SCALE
  wire [9:0]  scale        = in_flagged ? in_flagged_scale : node_scale;
  wire [10:0] base_shift   = {scale[9], scale} - {in_exponent[9], in_exponent} - 11'd2;
  wire [10:0] step_shift   = {scale[9], scale} - {in_step_exponent[9], in_step_exponent} - 11'd10;
  wire [24:0] base_wide    = {in_mantissa, 3'd0};
  wire [24:0] base_aligned = base_shift[10] ? base_wide :
                             ((base_shift > 11'd24) ? 25'd0 : (base_wide >> base_shift[4:0]));
  // A negative step is handled as base - P = ~(~base + P), so the digit rows stay positive.
  wire [27:0] base_fixed   = in_zero ? {28{in_step_sign}} : ({3'd0, base_aligned} ^ {28{in_sign ^ in_step_sign}});
  wire        step_large   = ~step_shift[10] & (step_shift > 11'd18);
  wire [4:0]  step_amount  = step_shift[10] ? 5'd0 : step_shift[4:0];
  wire [16:0] step_aligned = step_large ? 17'd0 : (in_step_mantissa[23:7] >> step_amount);
  wire [18:0] step3_aligned = step_large ? 19'd0 : (in_step3_mantissa[25:7] >> step_amount);

  wire shift_clk;

  rtu_clock_gate shift_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (shift_clk)
  );

  reg [27:0] s_base;
  reg [16:0] s_step;
  reg [18:0] s_step3;
  reg        s_negative;
  reg [31:0] s_near_q;
  reg [31:0] s_far_q;
  reg        s_flagged;
  reg [1:0]  s_axis;
  integer    c;

  // A negative step makes the high plane the near one.
  always @(posedge shift_clk) begin
    s_base     <= base_fixed;
    s_step     <= step_aligned;
    s_step3    <= step3_aligned;
    s_negative <= in_step_sign;
    s_flagged  <= in_flagged;
    s_axis     <= in_axis;
    for (c = 0; c < 4; c = c + 1) begin
      s_near_q[8*c +: 8] <= in_step_sign ? planes[16*c+8 +: 8] : planes[16*c +: 8];
      s_far_q[8*c +: 8]  <= in_step_sign ? planes[16*c +: 8] : planes[16*c+8 +: 8];
    end
  end

  // STAGE MULTIPLY AND ADD
  // Each plane adds the base and four radix-4 digit rows taken from the shared multiples
  // of the step, in three carry-save levels and one carry-propagate adder.
  function [27:0] digit_row;
    input [1:0]  digit;
    input [16:0] step;
    input [18:0] step3;
    input [1:0]  position;
    reg   [27:0] multiple;
    begin
      case (digit)
        2'd1:    multiple = {11'd0, step};
        2'd2:    multiple = {10'd0, step, 1'b0};
        2'd3:    multiple = {9'd0, step3};
        default: multiple = 28'd0;
      endcase
      digit_row = multiple << {position, 1'b0};
    end
  endfunction

  function [27:0] plane_distance;
    input [27:0] base;
    input [7:0]  plane;
    input [16:0] step;
    input [18:0] step3;
    reg   [27:0] row0;
    reg   [27:0] row1;
    reg   [27:0] row2;
    reg   [27:0] row3;
    reg   [27:0] sum1;
    reg   [27:0] carry1;
    reg   [27:0] sum2;
    reg   [27:0] carry2;
    reg   [27:0] sum3;
    reg   [27:0] carry3;
    begin
      row0   = digit_row(plane[1:0], step, step3, 2'd0);
      row1   = digit_row(plane[3:2], step, step3, 2'd1);
      row2   = digit_row(plane[5:4], step, step3, 2'd2);
      row3   = digit_row(plane[7:6], step, step3, 2'd3);
      sum1   = base ^ row0 ^ row1;
      carry1 = ((base & row0) | (base & row1) | (row0 & row1)) << 1;
      sum2   = sum1 ^ carry1 ^ row2;
      carry2 = ((sum1 & carry1) | (sum1 & row2) | (carry1 & row2)) << 1;
      sum3   = sum2 ^ carry2 ^ row3;
      carry3 = ((sum2 & carry2) | (sum2 & row3) | (carry2 & row3)) << 1;
      plane_distance = sum3 + carry3;
    end
  endfunction

  reg  s_valid;
  wire multiply_clk;

  rtu_clock_gate multiply_gate (
    .clk         (clk),
    .enable      (s_valid),
    .test_enable (scan_enable),
    .gated_clk   (multiply_clk)
  );

  reg [111:0] m_near;
  reg [111:0] m_far;
  reg         m_negative;
  reg         m_flagged;
  reg [1:0]   m_axis;

  always @(posedge multiply_clk) begin
    m_negative <= s_negative;
    m_flagged  <= s_flagged;
    m_axis     <= s_axis;
    for (c = 0; c < 4; c = c + 1) begin
      m_near[28*c +: 28] <= plane_distance(s_base, s_near_q[8*c +: 8], s_step, s_step3);
      m_far[28*c +: 28]  <= plane_distance(s_base, s_far_q[8*c +: 8], s_step, s_step3);
    end
  end

  // STAGE FOLD
  reg  m_valid;
  wire fold_clk;

  rtu_clock_gate fold_gate (
    .clk         (clk),
    .enable      (m_valid),
    .test_enable (scan_enable),
    .gated_clk   (fold_clk)
  );

  // The widening is applied once, when the last axis is folded, to both candidates
  // beside the compare.
  reg  [111:0] entry_q;
  reg  [111:0] exit_q;
  reg  [3:0]   cull_q;
  reg  [27:0]  near_distance;
  reg  [27:0]  far_distance;
  reg  [27:0]  entry_prev;
  reg  [27:0]  exit_prev;
  reg  [27:0]  near_widened;
  reg  [27:0]  entry_widened;
  reg  [27:0]  far_widened;
  reg  [27:0]  exit_widened;
  reg          near_later;
  reg          far_sooner;
  reg  [111:0] entry_next;
  reg  [111:0] exit_next;
  reg  [3:0]   cull_next;
  wire         last_axis = (m_axis == 2'd2);

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      near_distance = m_near[28*c +: 28] ^ {28{m_negative}};
      far_distance  = m_far[28*c +: 28] ^ {28{m_negative}};
      entry_prev    = (m_axis == 2'd0) ? FIXED_MIN : entry_q[28*c +: 28];
      exit_prev     = (m_axis == 2'd0) ? FIXED_MAX : exit_q[28*c +: 28];
      near_later    = ~m_flagged & ($signed(near_distance) > $signed(entry_prev));
      far_sooner    = ~m_flagged & ($signed(far_distance) < $signed(exit_prev));
      near_widened  = near_distance - (last_axis ? WIDEN : 28'd0);
      entry_widened = entry_prev - (last_axis ? WIDEN : 28'd0);
      far_widened   = far_distance + (last_axis ? WIDEN : 28'd0);
      exit_widened  = exit_prev + (last_axis ? WIDEN : 28'd0);
      entry_next[28*c +: 28] = near_later ? near_widened : entry_widened;
      exit_next[28*c +: 28]  = far_sooner ? far_widened : exit_widened;
      cull_next[c] = ((m_axis != 2'd0) & cull_q[c])
                   | (m_flagged & ($signed(near_distance) > $signed(WIDEN)))
                   | (m_flagged & ($signed(far_distance) < $signed(-WIDEN)));
    end
  end

  always @(posedge fold_clk) begin
    entry_q <= entry_next;
    exit_q  <= exit_next;
    cull_q  <= cull_next;
  end

  reg fold_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_valid   <= 1'b0;
      m_valid   <= 1'b0;
      fold_done <= 1'b0;
    end else begin
      s_valid   <= in_valid;
      m_valid   <= s_valid;
      fold_done <= m_valid & (m_axis == 2'd2);
    end
  end

  assign out_valid = fold_done;
  assign out_entry = entry_q;
  assign out_exit  = exit_q;
  assign out_cull  = cull_q;

endmodule
