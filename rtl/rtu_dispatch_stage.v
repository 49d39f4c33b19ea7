// Dispatch bus stage for one pair of tile columns.
module rtu_dispatch_stage #(
  parameter VALID_WIDTH = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_enable,

  // eastward dispatch bus
  input  wire [VALID_WIDTH-1:0] valid_in,
  input  wire [371:0]           data_in,
  output wire [VALID_WIDTH-1:0] valid_out,
  output wire [371:0]           data_out
);

  reg [VALID_WIDTH-1:0] valid_hold;
  reg [371:0]           data_hold;
  wire                  data_clk;

  rtu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|valid_in),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_hold <= data_in;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_hold <= {VALID_WIDTH{1'b0}};
    end else begin
      valid_hold <= valid_in;
    end
  end

  assign valid_out = valid_hold;
  assign data_out = data_hold;

endmodule
