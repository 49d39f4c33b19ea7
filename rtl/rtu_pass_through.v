// One register stage of the texture pass-through bus.
module rtu_pass_through #(
  parameter WIDTH = 576
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] data;

  always @(posedge clk) begin
    data <= data_in;
  end

  assign data_out = data;

endmodule
