// Holding register on its own gated clock, loaded for one cycle and then kept.
module rtu_leaf_hold #(
  parameter WIDTH = 32
) (
  input              clk,
  input              scan_enable,
  input              load,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  wire             clk_hold;
  reg  [WIDTH-1:0] value;

  rtu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (clk_hold)
  );

  always @(posedge clk_hold) begin
    value <= d;
  end

  assign q = value;

endmodule
