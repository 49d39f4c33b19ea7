// Landing buffer for the three beats of one leaf block.
module rtu_leaf_buffer (
  input          clk,
  input          scan_enable,
  input  [2:0]   beat_write,
  input  [255:0] beat_data_n,
  output [767:0] block
);

  wire [2:0] beat_clk;
  reg  [215:0] header_n_q;
  reg  [255:0] vertex_low_n_q;
  reg  [255:0] vertex_high_n_q;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : beat
      rtu_clock_gate gate (
        .clk         (clk),
        .enable      (beat_write[k]),
        .test_enable (scan_enable),
        .gated_clk   (beat_clk[k])
      );
    end
  endgenerate

  // Beats are held inverted, see the tile's pin registers. Bits [255:216] of the first
  // beat are zero by format and are not stored.
  always @(posedge beat_clk[0]) begin
    header_n_q <= beat_data_n[215:0];
  end

  always @(posedge beat_clk[1]) begin
    vertex_low_n_q <= beat_data_n;
  end

  always @(posedge beat_clk[2]) begin
    vertex_high_n_q <= beat_data_n;
  end

  assign block = {~vertex_high_n_q, ~vertex_low_n_q, 40'd0, ~header_n_q};

endmodule
