// Fetch arbiter stage for one tile column: weighted round robin over its two tiles and the stage to the west.
module rtu_fetch_merge #(
  parameter NORTH_TILE = 0,
  parameter UPSTREAM_WEIGHT = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_enable,

  // tiles of this column, north then south
  input  wire [1:0]   request_valid,
  input  wire [65:0]  request_data,    // {tag[11:6], address[31:5]} per tile
  output wire [1:0]   request_credit,

  // stage to the west
  input  wire         upstream_valid,
  input  wire [36:0]  upstream_request,
  output wire         upstream_take,

  // stage to the east
  output wire         merged_valid,
  output wire [36:0]  merged_request,
  input  wire         merged_take
);

  localparam [1:0] PICK_NORTH = 2'd0;
  localparam [1:0] PICK_SOUTH = 2'd1;
  localparam [1:0] PICK_WEST  = 2'd2;

  // TILE QUEUES
  wire [1:0]  queue_valid;
  wire [65:0] queue_data;
  wire [1:0]  queue_pop;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_queue
      rtu_request_queue u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .push        (request_valid[side]),
        .push_data   (request_data[33*side +: 33]),
        .pop         (queue_pop[side]),
        .head_valid  (queue_valid[side]),
        .head_data   (queue_data[33*side +: 33]),
        .credit      (request_credit[side])
      );
    end
  endgenerate

  // WEIGHTED ROUND ROBIN
  // The stage to the west carries UPSTREAM_WEIGHT tiles, so it may win that
  // many times in a row and every tile gets an equal share at the east end.
  reg        skid_valid;
  reg        main_valid;
  reg [1:0]  turn;
  reg [3:0]  west_run;
  reg [1:0]  pick;

  wire north = queue_valid[0];
  wire south = queue_valid[1];
  wire west = upstream_valid && (UPSTREAM_WEIGHT != 0);

  always @(*) begin
    case (turn)
      PICK_NORTH: pick = north ? PICK_NORTH : (south ? PICK_SOUTH : PICK_WEST);
      PICK_SOUTH: pick = south ? PICK_SOUTH : (west ? PICK_WEST : PICK_NORTH);
      default:    pick = west ? PICK_WEST : (north ? PICK_NORTH : PICK_SOUTH);
    endcase
  end

  wire load = !skid_valid && (north || south || west);

  assign queue_pop[0] = load && (pick == PICK_NORTH);
  assign queue_pop[1] = load && (pick == PICK_SOUTH);
  assign upstream_take = load && (pick == PICK_WEST);

  localparam integer SOUTH_TILE = NORTH_TILE + 1;
  localparam integer LAST_RUN = (UPSTREAM_WEIGHT > 0) ? UPSTREAM_WEIGHT - 1 : 0;
  localparam [3:0]   NORTH_INDEX = NORTH_TILE[3:0];
  localparam [3:0]   SOUTH_INDEX = SOUTH_TILE[3:0];
  localparam [3:0]   RUN_LIMIT = LAST_RUN[3:0];
  reg [36:0] picked;

  always @(*) begin
    case (pick)
      PICK_NORTH: picked = {NORTH_INDEX, queue_data[32:0]};
      PICK_SOUTH: picked = {SOUTH_INDEX, queue_data[65:33]};
      default:    picked = upstream_request;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= PICK_NORTH;
      west_run <= 4'd0;
    end else if (load) begin
      case (pick)
        PICK_NORTH: begin
          turn <= PICK_SOUTH;
          west_run <= 4'd0;
        end
        PICK_SOUTH: begin
          turn <= (UPSTREAM_WEIGHT != 0) ? PICK_WEST : PICK_NORTH;
          west_run <= 4'd0;
        end
        default: begin
          if (west_run == RUN_LIMIT) begin
            turn <= PICK_NORTH;
            west_run <= 4'd0;
          end else begin
            turn <= PICK_WEST;
            west_run <= west_run + 4'd1;
          end
        end
      endcase
    end
  end

  // OUTPUT AND SKID REGISTERS
  // The skid register keeps the stage's ready a register output, so no
  // ready path runs along more than one column.
  reg [36:0] main_request;
  reg [36:0] skid_request;

  wire main_free = !main_valid || merged_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || load;
      end
      skid_valid <= !main_free && (skid_valid || load);
    end
  end

  wire main_clk;
  wire skid_clk;

  rtu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free && (skid_valid || load)),
    .test_enable (scan_enable),
    .gated_clk   (main_clk)
  );

  rtu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load && !main_free),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge main_clk) begin
    main_request <= skid_valid ? skid_request : picked;
  end

  always @(posedge skid_clk) begin
    skid_request <= picked;
  end

  assign merged_valid = main_valid;
  assign merged_request = main_request;

endmodule
