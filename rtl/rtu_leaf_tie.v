// Edge inside test with the top-left rule for a zero edge function.
module rtu_leaf_tie (
  input         edge_negative,
  input         edge_zero,
  input         det_negative,
  input         x_rises,       // Qx > Px
  input         x_falls,       // Qx < Px
  input         y_rises,       // Qy > Py
  input         y_falls,       // Qy < Py
  output        out_inside
);

  // A negative determinant mirrors the edge direction before the top-left test.
  wire up = det_negative ? y_falls : y_rises;
  wire flat = ~y_rises & ~y_falls;
  wire left = det_negative ? x_rises : x_falls;
  wire top_left = up | (flat & left);

  assign out_inside = edge_zero ? top_left : (edge_negative == det_negative);

endmodule
