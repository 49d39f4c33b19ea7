`timescale 1ns/1ps

module rtu_tile (
  input          clk,
  input          rst_n,
  input          scan_enable,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,

  input          ray_in_valid,
  input  [377:0] ray_in_data,
  output         slot_free,

  output         req_valid,
  output [63:0]  req_data,
  input          req_credit,

  input          ret_valid,
  input  [255:0] ret_data,
  input  [11:0]  ret_tag,

  output         hit_out_valid,
  output [127:0] hit_out_data,
  output [15:0]  hit_out_tag,
  input          hit_out_ack
);

  // SCAN CHAIN LENGTHS
  // The lengths come from the tile's scan_chains.txt, named by
  // +tile_chains=FILE. A run without it has no chain model, and scan_out
  // stays unknown.
  localparam integer CHAINS = 8;
  localparam integer MAX_LENGTH = 4096;

  integer length [0:CHAINS-1];
  reg     modelled = 1'b0;

  initial begin : read_lengths
    string  path;
    string  line;
    string  name;
    integer channel;
    integer index;
    integer flops;
    integer listed;
    reg     seen [0:CHAINS-1];
    if ($value$plusargs("tile_chains=%s", path)) begin
      channel = $fopen(path, "r");
      if (channel == 0) begin
        $fatal(1, "rtu_tile stub: cannot read %s", path);
      end
      for (index = 0; index < CHAINS; index = index + 1) begin
        seen[index] = 1'b0;
      end
      listed = 0;
      while ($fgets(line, channel) > 0) begin
        if (line == "\n" || line == "") continue;
        if ($sscanf(line, "chain %d %s %d flops", index, name, flops) != 3) begin
          $fatal(1, "rtu_tile stub: unparsed line in %s: %s", path, line);
        end
        if (index < 0 || index >= CHAINS || seen[index]) begin
          $fatal(1, "rtu_tile stub: chain index %0d out of range or listed twice in %s", index, path);
        end
        if (flops < 1 || flops > MAX_LENGTH) begin
          $fatal(1, "rtu_tile stub: chain %0d length %0d outside 1 to %0d", index, flops, MAX_LENGTH);
        end
        seen[index] = 1'b1;
        length[index] = flops;
        listed = listed + 1;
      end
      $fclose(channel);
      if (listed != CHAINS) begin
        $fatal(1, "rtu_tile stub: %s lists %0d chains, %0d expected", path, listed, CHAINS);
      end
      modelled = 1'b1;
    end
  end

  // SCAN CHAINS
  // Every stage is an SDFHx1, whose only output is QN, so each stage takes
  // the inverse of the one before. A capture with scan_enable low loads
  // functional data, which the stub does not model, so the chain goes unknown.
  // scan_out has the same 20 ps delay as the flop models.
  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
      reg [MAX_LENGTH-1:0] stage;

      always @(posedge clk) begin
        if (scan_enable === 1'b1) begin
          stage <= ~{stage[MAX_LENGTH-2:0], scan_in[chain]};
        end else begin
          stage <= {MAX_LENGTH{1'bx}};
        end
      end

      assign #0.02 scan_out[chain] = modelled ? stage[length[chain]-1] : 1'bx;
    end
  endgenerate

  // RESET
  // Like the tile, the stub holds its control outputs low from the second edge
  // after it first samples rst_n low, and they are unknown before that. No ray
  // is sent in these runs, so they stay low after the reset.
  reg reset_seen = 1'b0;
  reg quiet = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      quiet <= 1'b1;
    end
  end

  assign slot_free     = quiet ? 1'b0 : 1'bx;
  assign req_valid     = quiet ? 1'b0 : 1'bx;
  assign hit_out_valid = quiet ? 1'b0 : 1'bx;

  assign req_data     = 64'bx;
  assign hit_out_data = 128'bx;
  assign hit_out_tag  = 16'bx;

endmodule
