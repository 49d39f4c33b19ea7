// Per-axis plane base (node origin minus ray origin, times 1/d) and the node's common scale.
module rtu_node_base (
  input             clk,
  input             rst_n,
  input             scan_enable,

  input             in_valid,
  input  [1:0]      in_axis,
  input  [31:0]     node_origin,
  input  [7:0]      node_exponent,
  input  [31:0]     ray_origin,
  input  [31:0]     inv_dir,
  input             flagged,

  output            out_valid,
  output [1:0]      out_axis,
  output [21:0]     out_mantissa,
  output [9:0]      out_exponent,
  output            out_sign,
  output            out_zero,
  output [23:0]     out_step_mantissa,
  output [25:0]     out_step3_mantissa,
  output [9:0]      out_step_exponent,
  output            out_step_sign,
  output            out_flagged,
  output [9:0]      out_flagged_scale,
  output [9:0]      node_scale
);

  // Exponents are two's complement, 10 bits, unbiased.
  localparam [9:0] SCALE_MIN = 10'h200;

  function [4:0] leading_zeros;
    input [27:0] value;
    integer k;
    begin
      leading_zeros = 5'd28;
      for (k = 0; k < 28; k = k + 1) begin
        if (value[k])
          leading_zeros = 5'd27 - k[4:0];
      end
    end
  endfunction

  function [9:0] signed_max;
    input [9:0] first;
    input [9:0] second;
    begin
      if ($signed(first) > $signed(second))
        signed_max = first;
      else
        signed_max = second;
    end
  endfunction

  // STAGE A: ALIGN
  wire [7:0]  node_biased  = node_origin[30:23];
  wire [7:0]  ray_biased   = ray_origin[30:23];
  wire [23:0] node_man     = (node_biased == 8'd0) ? 24'd0 : {1'b1, node_origin[22:0]};
  wire [23:0] ray_man      = (ray_biased == 8'd0) ? 24'd0 : {1'b1, ray_origin[22:0]};
  wire        node_ge      = (node_biased >= ray_biased);
  wire [7:0]  node_ahead   = node_biased - ray_biased;
  wire [7:0]  ray_ahead    = ray_biased - node_biased;
  wire [7:0]  align_shift  = node_ge ? node_ahead : ray_ahead;
  wire [23:0] big_man      = node_ge ? node_man : ray_man;
  wire [23:0] small_man    = node_ge ? ray_man : node_man;
  wire [7:0]  big_biased   = node_ge ? node_biased : ray_biased;
  wire [26:0] small_wide   = {small_man, 3'd0};
  wire [26:0] small_shifted = (align_shift > 8'd26) ? 27'd0 : (small_wide >> align_shift[4:0]);
  wire        subtract     = (node_origin[31] == ray_origin[31]);

  // A zero-flagged axis uses 1.0 as its inverse, which turns the plane distances into
  // plane positions relative to the ray origin.
  wire [7:0]  inv_biased   = inv_dir[30:23];
  wire [23:0] inv_man      = flagged ? 24'h800000 : ((inv_biased == 8'd0) ? 24'd0 : {1'b1, inv_dir[22:0]});
  wire [9:0]  inv_exp      = flagged ? 10'd0 : ({2'd0, inv_biased} - 10'd127);
  wire        inv_sign     = flagged ? 1'b0 : inv_dir[31];
  wire [9:0]  plane_exp    = {{2{node_exponent[7]}}, node_exponent};
  wire [9:0]  step_exp     = plane_exp + inv_exp;
  wire [9:0]  position_bound = {2'd0, big_biased} - 10'd126;
  wire [9:0]  flagged_scale  = signed_max(position_bound, plane_exp + 10'd8) + 10'd2;

  wire a_clk;

  rtu_clock_gate a_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (a_clk)
  );

  reg [26:0] a_big;
  reg [26:0] a_small;
  reg        a_subtract;
  reg        a_node_sign;
  reg        a_node_ge;
  reg [7:0]  a_big_biased;
  reg [23:0] a_inv_man;
  reg [9:0]  a_inv_exp;
  reg        a_inv_sign;
  reg [9:0]  a_step_exp;
  reg [9:0]  a_flagged_scale;
  reg        a_flagged;
  reg [1:0]  a_axis;

  always @(posedge a_clk) begin
    a_big           <= {big_man, 3'd0};
    a_small         <= small_shifted;
    a_subtract      <= subtract;
    a_node_sign     <= node_origin[31];
    a_node_ge       <= node_ge;
    a_big_biased    <= big_biased;
    a_inv_man       <= inv_man;
    a_inv_exp       <= inv_exp;
    a_inv_sign      <= inv_sign;
    a_step_exp      <= step_exp;
    a_flagged_scale <= flagged_scale;
    a_flagged       <= flagged;
    a_axis          <= in_axis;
  end

  // STAGE B: ADD AND COUNT
  wire [27:0] b_sum        = {1'b0, a_big} + {1'b0, a_small};
  wire [27:0] b_forward    = {1'b0, a_big} - {1'b0, a_small};
  wire [26:0] b_backward   = a_small - a_big;
  wire        b_negative   = b_forward[27];
  wire [27:0] b_result     = a_subtract ? (b_negative ? {1'b0, b_backward} : b_forward) : b_sum;
  wire        b_sign       = a_subtract ? (a_node_sign ^ (a_node_ge ? b_negative : 1'b1)) : a_node_sign;
  wire [9:0]  b_diff_bound = {2'd0, a_big_biased} - 10'd124 + a_inv_exp;
  wire [9:0]  b_step_bound = a_step_exp + 10'd9;

  reg         a_valid;
  wire        b_clk;

  rtu_clock_gate b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_enable),
    .gated_clk   (b_clk)
  );

  reg [27:0] b_value;
  reg [4:0]  b_zeros;
  reg        b_diff_sign;
  reg [9:0]  b_diff_exp;
  reg [9:0]  b_step_limit;
  reg [23:0] b_inv_man;
  reg        b_inv_sign;
  reg [9:0]  b_step_exp;
  reg [9:0]  b_flagged_scale;
  reg        b_flagged;
  reg [1:0]  b_axis;

  always @(posedge b_clk) begin
    b_value         <= b_result;
    b_zeros         <= leading_zeros(b_result);
    b_diff_sign     <= b_sign;
    b_diff_exp      <= b_diff_bound;
    b_step_limit    <= b_step_bound;
    b_inv_man       <= a_inv_man;
    b_inv_sign      <= a_inv_sign;
    b_step_exp      <= a_step_exp;
    b_flagged_scale <= a_flagged_scale;
    b_flagged       <= a_flagged;
    b_axis          <= a_axis;
  end

  // STAGE C: NORMALIZE AND SCALE
  // The scale bound uses the product's larger exponent, so it holds before the product is known.
  wire [27:0] c_normal     = b_value << b_zeros;
  wire        c_zero       = (b_zeros == 5'd28);
  wire [9:0]  c_diff_bound = b_diff_exp - {5'd0, b_zeros};
  wire [9:0]  c_axis_bound = c_zero ? b_step_limit : signed_max(c_diff_bound, b_step_limit);
  reg  [9:0]  scale_q;
  wire [9:0]  c_scale_prev = (b_axis == 2'd0) ? SCALE_MIN : scale_q;
  wire [9:0]  c_scale_next = b_flagged ? c_scale_prev : signed_max(c_scale_prev, c_axis_bound);

  reg         b_valid;
  wire        c_clk;

  rtu_clock_gate c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_enable),
    .gated_clk   (c_clk)
  );

  reg [19:0] c_man;
  reg        c_zero_q;
  reg [9:0]  c_exp;
  reg        c_sign;
  reg [23:0] c_inv_man;
  reg [9:0]  c_step_exp;
  reg        c_inv_sign;
  reg [9:0]  c_flagged_scale;
  reg        c_flagged;
  reg [1:0]  c_axis;
  reg [9:0]  node_scale_q;

  always @(posedge c_clk) begin
    c_man           <= c_normal[27:8];
    c_zero_q        <= c_zero;
    c_exp           <= c_diff_bound - 10'd2;
    c_sign          <= b_diff_sign ^ b_inv_sign;
    c_inv_man       <= b_inv_man;
    c_step_exp      <= b_step_exp;
    c_inv_sign      <= b_inv_sign;
    c_flagged_scale <= b_flagged_scale;
    c_flagged       <= b_flagged;
    c_axis          <= b_axis;
    scale_q         <= c_scale_next;
    if (b_axis == 2'd2)
      node_scale_q <= c_scale_next + 10'd1;
  end

  // STAGE D: PARTIAL PRODUCTS
  wire [9:0] inv_high = c_inv_man[23:14];
  wire [9:0] inv_low  = c_inv_man[13:4];

  reg        c_valid;
  wire       d_clk;

  rtu_clock_gate d_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_enable),
    .gated_clk   (d_clk)
  );

  reg [29:0] d_high;
  reg [29:0] d_low;
  reg        d_zero;
  reg [9:0]  d_exp;
  reg        d_sign;
  reg [23:0] d_inv_man;
  reg [9:0]  d_step_exp;
  reg        d_inv_sign;
  reg [9:0]  d_flagged_scale;
  reg        d_flagged;
  reg [1:0]  d_axis;

  always @(posedge d_clk) begin
    d_high          <= c_man * inv_high;
    d_low           <= c_man * inv_low;
    d_zero          <= c_zero_q;
    d_exp           <= c_exp;
    d_sign          <= c_sign;
    d_inv_man       <= c_inv_man;
    d_step_exp      <= c_step_exp;
    d_inv_sign      <= c_inv_sign;
    d_flagged_scale <= c_flagged_scale;
    d_flagged       <= c_flagged;
    d_axis          <= c_axis;
  end

  // STAGE E: PRODUCT
  wire [39:0] e_product = {d_high, 10'd0} + {10'd0, d_low};
  wire        e_carry   = e_product[39];

  reg         d_valid;
  wire        e_clk;

  rtu_clock_gate e_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_enable),
    .gated_clk   (e_clk)
  );

  reg [21:0] e_man;
  reg [9:0]  e_exp;
  reg        e_sign;
  reg        e_zero;
  reg [23:0] e_inv_man;
  reg [25:0] e_inv_man3;
  reg [9:0]  e_step_exp;
  reg        e_inv_sign;
  reg [9:0]  e_flagged_scale;
  reg        e_flagged;
  reg [1:0]  e_axis;

  always @(posedge e_clk) begin
    e_man           <= e_carry ? e_product[39:18] : e_product[38:17];
    e_exp           <= d_exp + {9'd0, e_carry};
    e_sign          <= d_sign;
    e_zero          <= d_zero | ~(e_product[39] | e_product[38]);
    e_inv_man       <= d_inv_man;
    e_inv_man3      <= {2'd0, d_inv_man} + {1'b0, d_inv_man, 1'b0};
    e_step_exp      <= d_step_exp;
    e_inv_sign      <= d_inv_sign;
    e_flagged_scale <= d_flagged_scale;
    e_flagged       <= d_flagged;
    e_axis          <= d_axis;
  end

  // STAGE VALIDS
  reg e_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
    end
  end

  assign out_valid         = e_valid;
  assign out_axis          = e_axis;
  assign out_mantissa      = e_man;
  assign out_exponent      = e_exp;
  assign out_sign          = e_sign;
  assign out_zero          = e_zero;
  assign out_step_mantissa = e_inv_man;
  assign out_step3_mantissa = e_inv_man3;
  assign out_step_exponent = e_step_exp;
  assign out_step_sign     = e_inv_sign;
  assign out_flagged       = e_flagged;
  assign out_flagged_scale = e_flagged_scale;
  assign node_scale        = node_scale_q;

endmodule
