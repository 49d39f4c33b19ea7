// Core reset pipeline along the spine and the release counter.
module rtu_reset_pipe #(
  parameter COLUMNS = 6,
  parameter SETTLE  = 12
) (
  input  wire               clk,
  input  wire               rst_n,
  output wire [COLUMNS-1:0] column_rst_n,
  output wire               core_ready
);

  // COLUMN STAGES
  reg [COLUMNS-1:0] column_reset_n;

  always @(posedge clk) begin
    column_reset_n <= {column_reset_n[COLUMNS-2:0], rst_n};
  end

  assign column_rst_n = column_reset_n;

  // RELEASE COUNTER
  // SETTLE covers the column stages, the tile's pin register and its own
  // reset distribution, so rays are only taken once every tile is running.
  localparam integer LAST_COUNT = SETTLE - 1;
  localparam [4:0]   SETTLE_LAST = LAST_COUNT[4:0];

  reg [4:0] settle_count;
  reg       ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      settle_count <= settle_count + 5'd1;
      ready <= (settle_count == SETTLE_LAST);
    end
  end

  assign core_ready = ready;

endmodule
