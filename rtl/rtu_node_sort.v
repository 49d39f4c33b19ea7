// Child hit tests, ranks by entry distance and entry conversion to the upper half of FP32.
module rtu_node_sort (
  input          clk,
  input          rst_n,
  input          scan_enable,

  input          tmin_valid,
  input  [31:0]  tmin,
  input  [9:0]   scale,

  input          in_valid,
  input  [111:0] in_entry,
  input  [111:0] in_exit,
  input  [3:0]   in_cull,
  input  [7:0]   types,

  output         out_valid,
  output [3:0]   out_hit,
  output [7:0]   out_rank,
  output [63:0]  out_entry
);

  localparam [27:0] FIXED_MIN = 28'h8000000;
  localparam [27:0] FIXED_MAX = 28'h7FFFFFF;

  // TMIN IN THE NODE SCALE
  // Rounded toward minus infinity, so that the exit test never culls a child it should keep.
  wire [7:0]  tmin_biased  = tmin[30:23];
  wire [23:0] tmin_man     = (tmin_biased == 8'd0) ? 24'd0 : {1'b1, tmin[22:0]};
  wire [10:0] tmin_shift   = {3'd0, tmin_biased} - {scale[9], scale} - 11'd124;
  wire        tmin_large   = ~tmin_shift[10] & (tmin_shift > 11'd3);
  wire [26:0] tmin_left    = {3'd0, tmin_man} << tmin_shift[1:0];
  wire [10:0] tmin_right   = 11'd0 - tmin_shift;
  wire [26:0] tmin_small   = (tmin_right > 11'd23) ? 27'd0 : ({3'd0, tmin_man} >> tmin_right[4:0]);
  wire [26:0] tmin_mag     = tmin_shift[10] ? tmin_small : tmin_left;
  reg  [27:0] tmin_fixed;

  always @(*) begin
    if (tmin_man == 24'd0)
      tmin_fixed = 28'd0;
    else if (tmin_large)
      tmin_fixed = tmin[31] ? FIXED_MIN : FIXED_MAX;
    else if (tmin[31])
      tmin_fixed = ~{1'b0, tmin_mag};
    else
      tmin_fixed = {1'b0, tmin_mag};
  end

  wire tmin_clk;

  rtu_clock_gate tmin_gate (
    .clk         (clk),
    .enable      (tmin_valid),
    .test_enable (scan_enable),
    .gated_clk   (tmin_clk)
  );

  reg [27:0] tmin_q;

  always @(posedge tmin_clk) begin
    tmin_q <= tmin_fixed;
  end

  // HIT TESTS
  reg [3:0] hit;
  integer   c;
  integer   k;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      hit[c] = ((types[2*c +: 2] == 2'd1) | (types[2*c +: 2] == 2'd2))
             & ~in_cull[c]
             & ($signed(in_entry[28*c +: 28]) <= $signed(in_exit[28*c +: 28]))
             & ($signed(in_exit[28*c +: 28]) >= $signed(tmin_q));
    end
  end

  // RANKS
  // Equal entries keep the child order, so a restart sees the same order again.
  reg [1:0] rank [0:3];
  reg       precedes;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      rank[c] = 2'd0;
      for (k = 0; k < 4; k = k + 1) begin
        if (k < c)
          precedes = ($signed(in_entry[28*k +: 28]) <= $signed(in_entry[28*c +: 28]));
        else
          precedes = ($signed(in_entry[28*k +: 28]) < $signed(in_entry[28*c +: 28]));
        if ((k != c) & hit[k] & precedes)
          rank[c] = rank[c] + 2'd1;
      end
    end
  end

  // ENTRY TO BF16
  // Entries are kept as the upper half of an FP32 value, rounded down. A negative entry
  // becomes minus infinity, which only keeps a child that could have been culled.
  function [4:0] leading_zeros;
    input [26:0] value;
    integer j;
    begin
      leading_zeros = 5'd27;
      for (j = 0; j < 27; j = j + 1) begin
        if (value[j])
          leading_zeros = 5'd26 - j[4:0];
      end
    end
  endfunction

  reg [63:0]  entry_short;
  reg [26:0]  magnitude;
  reg [4:0]   zeros;
  reg [26:0]  normal;
  reg [10:0]  biased;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      magnitude = in_entry[28*c +: 27];
      zeros     = leading_zeros(magnitude);
      normal    = magnitude << zeros;
      biased    = {scale[9], scale} - {6'd0, zeros} + 11'd127;
      if (in_entry[28*c+27])
        entry_short[16*c +: 16] = 16'hFF80;
      else if ((magnitude == 27'd0) | biased[10] | (biased == 11'd0))
        entry_short[16*c +: 16] = 16'd0;
      else if (biased >= 11'd255)
        entry_short[16*c +: 16] = 16'h7F7F;
      else
        entry_short[16*c +: 16] = {1'b0, biased[7:0], normal[25:19]};
    end
  end

  wire out_clk;

  rtu_clock_gate out_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  reg [3:0]   hit_q;
  reg [7:0]   rank_q;
  reg [63:0]  entry_q;

  always @(posedge out_clk) begin
    hit_q   <= hit;
    rank_q  <= {rank[3], rank[2], rank[1], rank[0]};
    entry_q <= entry_short;
  end

  reg valid_q;

  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  assign out_valid = valid_q;
  assign out_hit   = hit_q;
  assign out_rank  = rank_q;
  assign out_entry = entry_q;

endmodule
