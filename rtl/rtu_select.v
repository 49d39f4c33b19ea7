// One-hot select of one of several equal-width inputs.
module rtu_select #(
  parameter WIDTH = 32,
  parameter COUNT = 4
) (
  input  [COUNT*WIDTH-1:0] data,
  input  [COUNT-1:0]       select,
  output [WIDTH-1:0]       result
);

  reg [WIDTH-1:0] merged;
  integer k;

  always @(*) begin
    merged = {WIDTH{1'b0}};
    for (k = 0; k < COUNT; k = k + 1) begin
      merged = merged | (data[k*WIDTH +: WIDTH] & {WIDTH{select[k]}});
    end
  end

  assign result = merged;

endmodule
