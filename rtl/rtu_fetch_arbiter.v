// Fetch arbiter: tile requests merged column by column toward the L1 port at the east edge.
module rtu_fetch_arbiter #(
  parameter N_TILES = 12
) (
  input  wire                    clk,
  input  wire [N_TILES/2-1:0]    column_rst_n,
  input  wire                    east_rst_n,
  input  wire                    scan_enable,

  // tiles
  input  wire [N_TILES-1:0]      req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [64*N_TILES-1:0]   req_data,    // only tag[11:6] and address[31:5] are kept
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [N_TILES-1:0]      req_credit,

  // L1 request port
  output wire                    l1_req_valid,
  output wire [63:0]             l1_req_data,
  input  wire                    l1_req_ready
);

  localparam COLUMNS = N_TILES / 2;

  wire [COLUMNS-1:0]    merged_valid;
  wire [37*COLUMNS-1:0] merged_request;
  wire [COLUMNS-1:0]    merged_take;
  wire [COLUMNS-1:1]    upstream_take;
  wire [33*N_TILES-1:0] payload;

  // REQUEST FIELDS
  // Address bits 4:0, tag bits 5:0 and bits 63:48 are zero by format.
  genvar tile;
  generate
    for (tile = 0; tile < N_TILES; tile = tile + 1) begin : g_tile
      assign payload[33*tile +: 33] = {req_data[64*tile+38 +: 6], req_data[64*tile+5 +: 27]};
    end
  endgenerate

  genvar column;
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      if (column == 0) begin : g_first
        rtu_fetch_merge #(
          .NORTH_TILE      (0),
          .UPSTREAM_WEIGHT (0)
        ) u_merge (
          .clk              (clk),
          .rst_n            (column_rst_n[column]),
          .scan_enable      (scan_enable),
          .request_valid    (req_valid[2*column +: 2]),
          .request_data     (payload[66*column +: 66]),
          .request_credit   (req_credit[2*column +: 2]),
          .upstream_valid   (1'b0),
          .upstream_request (37'd0),
          /* verilator lint_off PINCONNECTEMPTY */
          .upstream_take    (),
          /* verilator lint_on PINCONNECTEMPTY */
          .merged_valid     (merged_valid[column]),
          .merged_request   (merged_request[37*column +: 37]),
          .merged_take      (merged_take[column])
        );
      end else begin : g_next
        rtu_fetch_merge #(
          .NORTH_TILE      (2 * column),
          .UPSTREAM_WEIGHT (2 * column)
        ) u_merge (
          .clk              (clk),
          .rst_n            (column_rst_n[column]),
          .scan_enable      (scan_enable),
          .request_valid    (req_valid[2*column +: 2]),
          .request_data     (payload[66*column +: 66]),
          .request_credit   (req_credit[2*column +: 2]),
          .upstream_valid   (merged_valid[column-1]),
          .upstream_request (merged_request[37*(column-1) +: 37]),
          .upstream_take    (upstream_take[column]),
          .merged_valid     (merged_valid[column]),
          .merged_request   (merged_request[37*column +: 37]),
          .merged_take      (merged_take[column])
        );
      end

      if (column < COLUMNS - 1) begin : g_pass
        assign merged_take[column] = upstream_take[column+1];
      end
    end
  endgenerate

  // EAST EDGE
  wire [36:0] last_request = merged_request[37*(COLUMNS-1) +: 37];

  assign l1_req_valid = merged_valid[COLUMNS-1] && east_rst_n;
  assign merged_take[COLUMNS-1] = l1_req_valid && l1_req_ready;
  assign l1_req_data = {16'd0, last_request[36:27], 6'd0, last_request[26:0], 5'd0};

endmodule
