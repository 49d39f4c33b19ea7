// Return distributor: L1 beats registered at the east edge and broadcast west to the tiles.
module rtu_return_dist #(
  parameter N_TILES = 12
) (
  input  wire                    clk,
  input  wire [(N_TILES+2)/4-2:0] pair_rst_n,
  input  wire                    east_rst_n,
  input  wire                    scan_enable,

  // L1 return port
  input  wire                    l1_ret_valid,
  input  wire [255:0]            l1_ret_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]             l1_ret_tag,    // bits 5:0 are zero by format
  /* verilator lint_on UNUSEDSIGNAL */

  // tiles; data and tag are shared by the tiles of one column pair
  output wire [N_TILES-1:0]      ret_valid,
  output wire [256*((N_TILES+2)/4)-1:0] pair_data,
  output wire [12*((N_TILES+2)/4)-1:0]  pair_tag,

  // every beat, as it reaches the west end
  output wire                    beat_received
);

  localparam COLUMNS = N_TILES / 2;
  localparam PAIRS = (COLUMNS + 1) / 2;

  wire [PAIRS-1:0]     stage_beat;
  wire [PAIRS-1:0]     stage_valid;
  wire [4*PAIRS-1:0]   stage_tile;
  wire [6*PAIRS-1:0]   stage_tag;
  wire [256*PAIRS-1:0] stage_data;

  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
      if (pair == PAIRS - 1) begin : g_input
        // input register at the east edge
        rtu_return_stage #(
          .TILE_LIMIT (N_TILES)
        ) u_stage (
          .clk         (clk),
          .rst_n       (east_rst_n),
          .scan_enable (scan_enable),
          .beat_in     (l1_ret_valid),
          .valid_in    (l1_ret_valid),
          .tile_in     (l1_ret_tag[15:12]),
          .tag_in      (l1_ret_tag[11:6]),
          .data_in     (l1_ret_data),
          .beat_out    (stage_beat[pair]),
          .valid_out   (stage_valid[pair]),
          .tile_out    (stage_tile[4*pair +: 4]),
          .tag_out     (stage_tag[6*pair +: 6]),
          .data_out    (stage_data[256*pair +: 256])
        );
      end else begin : g_next
        rtu_return_stage #(
          .TILE_LIMIT (4 * (pair + 1))
        ) u_stage (
          .clk         (clk),
          .rst_n       (pair_rst_n[pair]),
          .scan_enable (scan_enable),
          .beat_in     (stage_beat[pair+1]),
          .valid_in    (stage_valid[pair+1]),
          .tile_in     (stage_tile[4*(pair+1) +: 4]),
          .tag_in      (stage_tag[6*(pair+1) +: 6]),
          .data_in     (stage_data[256*(pair+1) +: 256]),
          .beat_out    (stage_beat[pair]),
          .valid_out   (stage_valid[pair]),
          .tile_out    (stage_tile[4*pair +: 4]),
          .tag_out     (stage_tag[6*pair +: 6]),
          .data_out    (stage_data[256*pair +: 256])
        );
      end

      assign pair_data[256*pair +: 256] = stage_data[256*pair +: 256];
      assign pair_tag[12*pair +: 12] = {stage_tag[6*pair +: 6], 6'd0};
    end
  endgenerate

  // PER-TILE VALID
  genvar tile;
  generate
    for (tile = 0; tile < N_TILES; tile = tile + 1) begin : g_tile
      assign ret_valid[tile] = stage_valid[tile/4] && (stage_tile[4*(tile/4) +: 4] == tile);
    end
  endgenerate

  assign beat_received = stage_beat[0];

endmodule
