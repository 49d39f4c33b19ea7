// Hit collector: tile results merged column by column toward the hit port at the west edge.
module rtu_hit_collector #(
  parameter N_TILES = 12
) (
  input  wire                    clk,
  input  wire [N_TILES/2-1:0]    column_rst_n,
  input  wire                    west_rst_n,
  input  wire                    scan_enable,

  // tiles
  input  wire [N_TILES-1:0]      hit_out_valid,
  input  wire [128*N_TILES-1:0]  hit_out_data,
  input  wire [16*N_TILES-1:0]   hit_out_tag,
  output wire [N_TILES-1:0]      hit_out_ack,

  // hit port
  output wire                    hit_valid,
  output wire [127:0]            hit_data,
  output wire [15:0]             hit_tag,
  input  wire                    hit_ready
);

  localparam COLUMNS = N_TILES / 2;

  wire [COLUMNS-1:0]     stage_valid;
  wire [144*COLUMNS-1:0] stage_hit;
  wire [COLUMNS-1:0]     stage_take;
  wire [COLUMNS-2:0]     upstream_take;

  genvar column;
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      wire [287:0] tile_hit = {hit_out_tag[16*(2*column+1) +: 16], hit_out_data[128*(2*column+1) +: 128],
                               hit_out_tag[16*(2*column) +: 16], hit_out_data[128*(2*column) +: 128]};

      if (column == COLUMNS - 1) begin : g_last
        rtu_hit_merge #(
          .HAS_UPSTREAM (0)
        ) u_merge (
          .clk            (clk),
          .rst_n          (column_rst_n[column]),
          .scan_enable    (scan_enable),
          .tile_valid     (hit_out_valid[2*column +: 2]),
          .tile_hit       (tile_hit),
          .tile_ack       (hit_out_ack[2*column +: 2]),
          .upstream_valid (1'b0),
          .upstream_hit   (144'd0),
          /* verilator lint_off PINCONNECTEMPTY */
          .upstream_take  (),
          /* verilator lint_on PINCONNECTEMPTY */
          .hit_valid      (stage_valid[column]),
          .hit            (stage_hit[144*column +: 144]),
          .hit_take       (stage_take[column])
        );
      end else begin : g_next
        rtu_hit_merge #(
          .HAS_UPSTREAM (1)
        ) u_merge (
          .clk            (clk),
          .rst_n          (column_rst_n[column]),
          .scan_enable    (scan_enable),
          .tile_valid     (hit_out_valid[2*column +: 2]),
          .tile_hit       (tile_hit),
          .tile_ack       (hit_out_ack[2*column +: 2]),
          .upstream_valid (stage_valid[column+1]),
          .upstream_hit   (stage_hit[144*(column+1) +: 144]),
          .upstream_take  (upstream_take[column]),
          .hit_valid      (stage_valid[column]),
          .hit            (stage_hit[144*column +: 144]),
          .hit_take       (stage_take[column])
        );

        assign stage_take[column+1] = upstream_take[column];
      end
    end
  endgenerate

  // WEST EDGE
  assign hit_valid = stage_valid[0] && west_rst_n;
  assign stage_take[0] = hit_valid && hit_ready;
  assign hit_data = stage_hit[127:0];
  assign hit_tag = stage_hit[143:128];

endmodule
