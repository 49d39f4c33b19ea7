// Return bus stage for one pair of tile columns.
module rtu_return_stage #(
  parameter TILE_LIMIT = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_enable,
  input  wire         beat_in,
  input  wire         valid_in,
  input  wire [3:0]   tile_in,
  input  wire [5:0]   tag_in,
  input  wire [255:0] data_in,
  output wire         beat_out,
  output wire         valid_out,
  output wire [3:0]   tile_out,
  output wire [5:0]   tag_out,
  output wire [255:0] data_out
);

  // beat marks every returned beat on its way to the counter at the west
  // end. valid marks data that this stage holds, which it loads only for a
  // tile at or west of it.
  reg         beat_hold;
  reg         valid_hold;
  reg [3:0]   tile_hold;
  reg [5:0]   tag_hold;
  reg [255:0] data_hold;
  wire        data_clk;

  localparam [4:0] LIMIT = TILE_LIMIT[4:0];

  wire for_west = valid_in && ({1'b0, tile_in} < LIMIT);

  rtu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (for_west),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    tile_hold <= tile_in;
    tag_hold <= tag_in;
    data_hold <= data_in;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_hold <= 1'b0;
      valid_hold <= 1'b0;
    end else begin
      beat_hold <= beat_in;
      valid_hold <= for_west;
    end
  end

  assign beat_out = beat_hold;
  assign valid_out = valid_hold;
  assign tile_out = tile_hold;
  assign tag_out = tag_hold;
  assign data_out = data_hold;

endmodule
