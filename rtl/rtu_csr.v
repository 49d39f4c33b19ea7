// Register port with its four-phase handshake and the core-side registers.
module rtu_csr #(
  parameter N_TILES = 12
) (
  // csr_clk side
  input  wire        csr_clk,
  input  wire        csr_rst_n,
  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [7:0]  csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] csr_wdata,    // bits 5:1 are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        csr_ack,
  output wire [31:0] csr_rdata,

  // clk side
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_ready,
  input  wire        ray_accepted,
  input  wire        hit_returned,
  input  wire        beat_received,
  output wire        ray_enable,
  output wire [25:0] root_address
);

  localparam [7:0] ADDR_ID     = 8'h00;
  localparam [7:0] ADDR_CTRL   = 8'h04;
  localparam [7:0] ADDR_ROOT   = 8'h08;
  localparam [7:0] ADDR_STATUS = 8'h0C;
  localparam [7:0] ADDR_RAYS   = 8'h10;
  localparam [7:0] ADDR_HITS   = 8'h14;
  localparam [7:0] ADDR_BEATS  = 8'h18;

  localparam [31:0] ID_VALUE = 32'h52545501;

  // CSR_CLK SIDE
  reg        request;
  reg        ack;
  reg        write_hold;
  reg [7:0]  address_hold;
  reg [26:0] wdata_hold;     // bits 31:6 and 0, the only ones stored
  reg [31:0] rdata_hold;
  wire       done_sync;
  reg [31:0] read_data;

  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      request <= 1'b0;
      ack <= 1'b0;
    end else begin
      request <= csr_req;
      if (request && done_sync) begin
        ack <= 1'b1;
      end else if (!request && !done_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // The requester holds these stable while csr_req is high, and the core
  // side reads them only after the synchronized request, so they need no
  // synchronizer of their own.
  always @(posedge csr_clk) begin
    if (csr_req) begin
      write_hold <= csr_write;
      address_hold <= csr_addr;
      wdata_hold <= {csr_wdata[31:6], csr_wdata[0]};
    end
  end

  // read_data is stable from the core-side done until the request drops
  always @(posedge csr_clk) begin
    if (request && done_sync && !ack) begin
      rdata_hold <= read_data;
    end
  end

  assign csr_ack = ack;
  assign csr_rdata = rdata_hold;

  // CROSSINGS
  wire request_sync;
  reg  done;

  rtu_sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  rtu_sync_bit u_done_sync (
    .clk (csr_clk),
    .d   (done),
    .q   (done_sync)
  );

  // CLK SIDE HANDSHAKE
  // done follows the handshake alone and is not cleared by the core reset,
  // so an access finished before the reset took hold is acknowledged once
  // and a pending one waits for core_ready.
  wire issue = request_sync && !done && core_ready && rst_n;

  always @(posedge clk) begin
    if (!request_sync) begin
      done <= 1'b0;
    end else if (issue) begin
      done <= 1'b1;
    end
  end

  // REGISTERS
  reg        enable;
  reg [25:0] root;
  reg [7:0]  rays_inside;
  reg [31:0] ray_count;
  reg [31:0] hit_count;
  reg [31:0] beat_count;

  wire write_ctrl = issue && write_hold && (address_hold == ADDR_CTRL);
  wire write_root = issue && write_hold && (address_hold == ADDR_ROOT);

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      root <= 26'd0;
    end else begin
      if (write_ctrl) begin
        enable <= wdata_hold[0];
      end
      if (write_root) begin
        root <= wdata_hold[26:1];
      end
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      rays_inside <= 8'd0;
      ray_count <= 32'd0;
      hit_count <= 32'd0;
      beat_count <= 32'd0;
    end else begin
      if (ray_accepted && !hit_returned) begin
        rays_inside <= rays_inside + 8'd1;
      end else if (hit_returned && !ray_accepted) begin
        rays_inside <= rays_inside - 8'd1;
      end
      if (ray_accepted) begin
        ray_count <= ray_count + 32'd1;
      end
      if (hit_returned) begin
        hit_count <= hit_count + 32'd1;
      end
      if (beat_received) begin
        beat_count <= beat_count + 32'd1;
      end
    end
  end

  // READ
  localparam [7:0] TILE_COUNT = N_TILES[7:0];
  reg [31:0] read_value;

  always @(*) begin
    case (address_hold)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_CTRL:   read_value = {31'd0, enable};
      ADDR_ROOT:   read_value = {root, 6'd0};
      ADDR_STATUS: read_value = {16'd0, TILE_COUNT, 7'd0, rays_inside != 8'd0};
      ADDR_RAYS:   read_value = ray_count;
      ADDR_HITS:   read_value = hit_count;
      ADDR_BEATS:  read_value = beat_count;
      default:     read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (issue) begin
      read_data <= read_value;
    end
  end

  assign ray_enable = enable;
  assign root_address = root;

endmodule
