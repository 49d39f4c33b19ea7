// Top of the ray traversal array: ray setup, dispatch, fetch and hit paths around the tiles.
module rtu_top #(
  parameter N_TILES = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         csr_clk,
  input  wire         csr_rst_n,

  // ray port
  input  wire         ray_valid,
  input  wire [255:0] ray_data,
  input  wire [15:0]  ray_tag,
  output wire         ray_ready,

  // hit port
  output wire         hit_valid,
  output wire [127:0] hit_data,
  output wire [15:0]  hit_tag,
  input  wire         hit_ready,

  // texture pass-through
  input  wire [575:0] tex_in,
  output wire [575:0] tex_out,

  // L1 request and return ports
  output wire         l1_req_valid,
  output wire [63:0]  l1_req_data,
  input  wire         l1_req_ready,
  input  wire         l1_ret_valid,
  input  wire [255:0] l1_ret_data,
  input  wire [15:0]  l1_ret_tag,

  // register port
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [7:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,

  // scan
  input  wire         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  localparam COLUMNS = N_TILES / 2;
  localparam PAIRS = (COLUMNS + 1) / 2;

  // RESETS
  // rst_n is synchronized at both ends of the spine, so the east-edge ports
  // stop on the same edge as the west-edge ports. Tiles and spine stages
  // take their reset from the column pipeline.
  wire               west_rst_n;
  wire               east_rst_n;
  wire               csr_sync_rst_n;
  wire [COLUMNS-1:0] column_rst_n;
  wire               core_ready;

  rtu_sync_reset u_reset_sync_west (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (west_rst_n)
  );

  rtu_sync_reset u_reset_sync_east (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (east_rst_n)
  );

  rtu_sync_reset u_reset_sync_csr (
    .clk       (csr_clk),
    .rst_n_in  (csr_rst_n),
    .rst_n_out (csr_sync_rst_n)
  );

  rtu_reset_pipe #(
    .COLUMNS (COLUMNS),
    .SETTLE  (COLUMNS + 6)
  ) u_reset_pipe (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .column_rst_n (column_rst_n),
    .core_ready   (core_ready)
  );

  // PASS-THROUGH
  wire [575:0] tex_middle;

  rtu_pass_through #(
    .WIDTH (576)
  ) u_pass_west (
    .clk      (clk),
    .data_in  (tex_in),
    .data_out (tex_middle)
  );

  rtu_pass_through #(
    .WIDTH (576)
  ) u_pass_east (
    .clk      (clk),
    .data_in  (tex_middle),
    .data_out (tex_out)
  );

  // REGISTER PORT
  wire        ray_enable;
  wire [25:0] root_address;
  wire        ray_accepted;
  wire        beat_received;

  rtu_csr #(
    .N_TILES (N_TILES)
  ) u_csr (
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_sync_rst_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .clk           (clk),
    .rst_n         (west_rst_n),
    .core_ready    (core_ready),
    .ray_accepted  (ray_accepted),
    .hit_returned  (hit_valid && hit_ready),
    .beat_received (beat_received),
    .ray_enable    (ray_enable),
    .root_address  (root_address)
  );

  // RAY SETUP
  wire         head_valid;
  wire [371:0] head_data;
  wire         head_take;

  rtu_setup u_setup (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .scan_enable  (scan_enable),
    .enable       (ray_enable && core_ready),
    .root_address (root_address),
    .ray_valid    (ray_valid),
    .ray_data     (ray_data),
    .ray_tag      (ray_tag),
    .ray_ready    (ray_ready),
    .ray_accepted (ray_accepted),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take)
  );

  // DISPATCH
  // Pair p of columns (tiles 4p to 4p+3) reads bus stage p. Stage 0 is the
  // dispatch register at the west end. The bus carries the ray without the
  // six zero bits below the root address, so that no data register without
  // reset holds a constant. They are added at each tile's ray_in_data.
  wire [N_TILES*PAIRS-1:0] dispatch_valid;
  wire [372*PAIRS-1:0]     dispatch_data;
  wire [N_TILES-1:0]       tile_slot_free;

  genvar pair;
  genvar tile;

  rtu_dispatch #(
    .N_TILES (N_TILES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .scan_enable    (scan_enable),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .slot_free      (tile_slot_free),
    .dispatch_valid (dispatch_valid[N_TILES-1:0]),
    .dispatch_data  (dispatch_data[371:0])
  );

  generate
    for (pair = 1; pair < PAIRS; pair = pair + 1) begin : g_dispatch
      rtu_dispatch_stage #(
        .VALID_WIDTH (N_TILES - 4 * pair)
      ) u_stage (
        .clk         (clk),
        .rst_n       (column_rst_n[2*pair]),
        .scan_enable (scan_enable),
        .valid_in    (dispatch_valid[N_TILES*(pair-1) + 4*pair +: N_TILES - 4*pair]),
        .data_in     (dispatch_data[372*(pair-1) +: 372]),
        .valid_out   (dispatch_valid[N_TILES*pair + 4*pair +: N_TILES - 4*pair]),
        .data_out    (dispatch_data[372*pair +: 372])
      );

      assign dispatch_valid[N_TILES*pair +: 4*pair] = {(4*pair){1'b0}};
    end
  endgenerate

  // FETCH ARBITER
  wire [N_TILES-1:0]    tile_req_valid;
  wire [64*N_TILES-1:0] tile_req_data;
  wire [N_TILES-1:0]    tile_req_credit;

  rtu_fetch_arbiter #(
    .N_TILES (N_TILES)
  ) u_fetch_arbiter (
    .clk          (clk),
    .column_rst_n (column_rst_n),
    .east_rst_n   (east_rst_n),
    .scan_enable  (scan_enable),
    .req_valid    (tile_req_valid),
    .req_data     (tile_req_data),
    .req_credit   (tile_req_credit),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (l1_req_data),
    .l1_req_ready (l1_req_ready)
  );

  // RETURN DISTRIBUTOR
  wire [N_TILES-1:0]    tile_ret_valid;
  wire [256*PAIRS-1:0]  pair_ret_data;
  wire [12*PAIRS-1:0]   pair_ret_tag;

  wire [PAIRS-2:0] pair_rst_n;

  generate
    for (pair = 0; pair < PAIRS - 1; pair = pair + 1) begin : g_pair_reset
      assign pair_rst_n[pair] = column_rst_n[2*pair];
    end
  endgenerate

  rtu_return_dist #(
    .N_TILES (N_TILES)
  ) u_return_dist (
    .clk           (clk),
    .pair_rst_n    (pair_rst_n),
    .east_rst_n    (east_rst_n),
    .scan_enable   (scan_enable),
    .l1_ret_valid  (l1_ret_valid),
    .l1_ret_data   (l1_ret_data),
    .l1_ret_tag    (l1_ret_tag),
    .ret_valid     (tile_ret_valid),
    .pair_data     (pair_ret_data),
    .pair_tag      (pair_ret_tag),
    .beat_received (beat_received)
  );

  // HIT COLLECTOR
  wire [N_TILES-1:0]     tile_hit_valid;
  wire [128*N_TILES-1:0] tile_hit_data;
  wire [16*N_TILES-1:0]  tile_hit_tag;
  wire [N_TILES-1:0]     tile_hit_ack;

  rtu_hit_collector #(
    .N_TILES (N_TILES)
  ) u_hit_collector (
    .clk           (clk),
    .column_rst_n  (column_rst_n),
    .west_rst_n    (west_rst_n),
    .scan_enable   (scan_enable),
    .hit_out_valid (tile_hit_valid),
    .hit_out_data  (tile_hit_data),
    .hit_out_tag   (tile_hit_tag),
    .hit_out_ack   (tile_hit_ack),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_tag       (hit_tag),
    .hit_ready     (hit_ready)
  );

  // TILES
  // Tile t sits in column t/2, north row for even t and south row for odd t.
  // Top chain t runs through the tile's eight chains in series.
  wire [8*N_TILES-1:0] tile_scan_out;

  generate
    for (tile = 0; tile < N_TILES; tile = tile + 1) begin : g_tile
      wire [371:0] ray_bus = dispatch_data[372*(tile/4) +: 372];

      rtu_tile u_tile (
        .clk           (clk),
        .rst_n         (column_rst_n[tile/2]),
        .scan_enable   (scan_enable),
        .scan_in       ({tile_scan_out[8*tile +: 7], scan_in[tile]}),
        .scan_out      (tile_scan_out[8*tile +: 8]),
        .ray_in_valid  (dispatch_valid[N_TILES*(tile/4) + tile]),
        .ray_in_data   ({ray_bus[371:320], 6'd0, ray_bus[319:0]}),
        .slot_free     (tile_slot_free[tile]),
        .req_valid     (tile_req_valid[tile]),
        .req_data      (tile_req_data[64*tile +: 64]),
        .req_credit    (tile_req_credit[tile]),
        .ret_valid     (tile_ret_valid[tile]),
        .ret_data      (pair_ret_data[256*(tile/4) +: 256]),
        .ret_tag       (pair_ret_tag[12*(tile/4) +: 12]),
        .hit_out_valid (tile_hit_valid[tile]),
        .hit_out_data  (tile_hit_data[128*tile +: 128]),
        .hit_out_tag   (tile_hit_tag[16*tile +: 16]),
        .hit_out_ack   (tile_hit_ack[tile])
      );
    end
  endgenerate

  // SCAN
  // The chains above the tiles' hold the top's own flops, which the flow
  // stitches, so the RTL leaves those ports open. Up to 14 tiles leave one clk
  // chain and one csr_clk chain. At 15 and 16 tiles the RTL elaborates, but
  // no top chain is left for the top's own flops: the flow's scan stitching
  // is built and run for 12 tiles only.
  generate
    for (tile = 0; tile < N_TILES; tile = tile + 1) begin : g_tile_scan
      assign scan_out[tile] = tile_scan_out[8*tile + 7];
    end
  endgenerate

  generate
    if (N_TILES < 16) begin : g_scan_spare
      assign scan_out[15:N_TILES] = {(16 - N_TILES){1'b0}};
    end
  endgenerate

endmodule
