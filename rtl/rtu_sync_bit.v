// Two-flop synchronizer for a level signal.
module rtu_sync_bit (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg sync_meta;
  reg sync_out;

  always @(posedge clk) begin
    sync_meta <= d;
    sync_out <= sync_meta;
  end

  assign q = sync_out;

endmodule
