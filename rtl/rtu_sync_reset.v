// Two-flop synchronizer for an active-low reset.
module rtu_sync_reset (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  // Both flops are plain synchronous flops, so assertion and release each
  // take two edges and the clock must run during reset.
  reg sync_meta;
  reg sync_out;

  always @(posedge clk) begin
    sync_meta <= rst_n_in;
    sync_out <= sync_meta;
  end

  assign rst_n_out = sync_out;

endmodule
