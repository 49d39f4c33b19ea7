// Landing buffer for the two beats of one slot's node.
module rtu_node_buffer (
  input          clk,
  input          scan_enable,
  input  [1:0]   beat_write,
  input  [255:0] beat_data_n,
  output [427:0] node
);

  // BEAT 0: ORIGIN, EXPONENTS, CHILD TYPES AND ADDRESSES
  wire beat0_clk;

  rtu_clock_gate beat0_gate (
    .clk         (clk),
    .enable      (beat_write[0]),
    .test_enable (scan_enable),
    .gated_clk   (beat0_clk)
  );

  // Beats are held inverted, see the tile's pin registers.
  reg [119:0] frame_n_q;
  reg [115:0] children_n_q;
  integer c;

  always @(posedge beat0_clk) begin
    frame_n_q <= beat_data_n[119:0];
    for (c = 0; c < 4; c = c + 1) begin
      children_n_q[29*c +: 2]    <= beat_data_n[128+32*c +: 2];
      children_n_q[29*c+2 +: 27] <= beat_data_n[128+32*c+5 +: 27];
    end
  end

  // BEAT 1: CHILD PLANES
  wire beat1_clk;

  rtu_clock_gate beat1_gate (
    .clk         (clk),
    .enable      (beat_write[1]),
    .test_enable (scan_enable),
    .gated_clk   (beat1_clk)
  );

  reg [191:0] planes_n_q;

  always @(posedge beat1_clk) begin
    planes_n_q <= beat_data_n[191:0];
  end

  assign node = ~{planes_n_q, children_n_q, frame_n_q};

endmodule
