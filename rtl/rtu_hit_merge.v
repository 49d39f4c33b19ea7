// Hit collector stage for one tile column: round robin over its two tiles and the stage to the east.
module rtu_hit_merge #(
  parameter HAS_UPSTREAM = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_enable,

  // tiles of this column, north then south
  input  wire [1:0]   tile_valid,
  input  wire [287:0] tile_hit,
  output wire [1:0]   tile_ack,

  // stage to the east
  input  wire         upstream_valid,
  input  wire [143:0] upstream_hit,
  output wire         upstream_take,

  // stage to the west
  output wire         hit_valid,
  output wire [143:0] hit,
  input  wire         hit_take
);

  localparam [1:0] PICK_NORTH = 2'd0;
  localparam [1:0] PICK_SOUTH = 2'd1;
  localparam [1:0] PICK_EAST  = 2'd2;

  // A tile keeps hit_out_valid up for two more edges after the ack, so the
  // stage ignores it for three edges before it can take the next hit.
  reg [1:0] holdoff_north;
  reg [1:0] holdoff_south;

  wire north = tile_valid[0] && (holdoff_north == 2'd0);
  wire south = tile_valid[1] && (holdoff_south == 2'd0);
  wire east = upstream_valid && (HAS_UPSTREAM != 0);

  // ROUND ROBIN
  reg  [1:0] turn;
  reg  [1:0] pick;
  reg        valid_hold;

  always @(*) begin
    case (turn)
      PICK_NORTH: pick = north ? PICK_NORTH : (south ? PICK_SOUTH : PICK_EAST);
      PICK_SOUTH: pick = south ? PICK_SOUTH : (east ? PICK_EAST : PICK_NORTH);
      default:    pick = east ? PICK_EAST : (north ? PICK_NORTH : PICK_SOUTH);
    endcase
  end

  wire load = !valid_hold && (north || south || east);
  wire take_north = load && (pick == PICK_NORTH);
  wire take_south = load && (pick == PICK_SOUTH);
  wire take_east = load && (pick == PICK_EAST);

  // HIT REGISTER
  reg [143:0] hit_hold;
  reg [1:0]   ack_hold;
  wire        hit_clk;

  rtu_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (hit_clk)
  );

  always @(posedge hit_clk) begin
    case (pick)
      PICK_NORTH: hit_hold <= tile_hit[143:0];
      PICK_SOUTH: hit_hold <= tile_hit[287:144];
      default:    hit_hold <= upstream_hit;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_hold <= 1'b0;
      turn <= PICK_NORTH;
      ack_hold <= 2'd0;
      holdoff_north <= 2'd0;
      holdoff_south <= 2'd0;
    end else begin
      if (load) begin
        valid_hold <= 1'b1;
      end else if (hit_take) begin
        valid_hold <= 1'b0;
      end
      if (load) begin
        case (pick)
          PICK_NORTH: turn <= PICK_SOUTH;
          PICK_SOUTH: turn <= (HAS_UPSTREAM != 0) ? PICK_EAST : PICK_NORTH;
          default:    turn <= PICK_NORTH;
        endcase
      end
      ack_hold <= {take_south, take_north};
      if (take_north) begin
        holdoff_north <= 2'd3;
      end else if (holdoff_north != 2'd0) begin
        holdoff_north <= holdoff_north - 2'd1;
      end
      if (take_south) begin
        holdoff_south <= 2'd3;
      end else if (holdoff_south != 2'd0) begin
        holdoff_south <= holdoff_south - 2'd1;
      end
    end
  end

  assign tile_ack = ack_hold;
  assign upstream_take = take_east;
  assign hit_valid = valid_hold;
  assign hit = hit_hold;

endmodule
