// Presents finished rays at the hit port, one at a time, and returns their slots.
module rtu_hit_output (
  input          clk,
  input          rst_n,

  input  [3:0]   done,
  input  [127:0] slot_best_t,
  input  [127:0] slot_best_id,
  input  [127:0] slot_best_u,
  input  [127:0] slot_best_v,
  input  [3:0]   slot_best_found,
  input  [63:0]  slot_tag,

  input          ack,
  output [3:0]   picked,
  output [3:0]   freed,

  output         hit_valid,
  output [127:0] hit_data,
  output [15:0]  hit_tag,
  output         slot_free
);

  reg [1:0] pick;
  reg       pick_valid;
  integer   s;

  always @(*) begin
    pick       = 2'd0;
    pick_valid = 1'b0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (done[s]) begin
        pick       = s[1:0];
        pick_valid = 1'b1;
      end
    end
  end

  reg        valid_q;
  reg [1:0]  slot_q;
  reg        free_q;

  wire present = pick_valid & ~valid_q;
  wire taken   = valid_q & ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      free_q  <= 1'b0;
    end else begin
      free_q <= taken;
      if (taken)
        valid_q <= 1'b0;
      else if (present)
        valid_q <= 1'b1;
    end
  end

  // RESULT REGISTERS
  // A ray without an accepted hit returns the miss encoding.
  wire [579:0] fields_all;
  wire [144:0] fields;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : slot_fields
      assign fields_all[145*g +: 145] = {slot_best_found[g], slot_tag[16*g +: 16],
                                         slot_best_v[32*g +: 32], slot_best_u[32*g +: 32],
                                         slot_best_id[32*g +: 32], slot_best_t[32*g +: 32]};
    end
  endgenerate

  rtu_select #(.WIDTH(145), .COUNT(4)) fields_select (
    .data   (fields_all),
    .select (4'd1 << pick),
    .result (fields)
  );

  wire        found = fields[144];
  reg [127:0] data_q;
  reg [15:0]  tag_q;

  always @(posedge clk) begin
    if (present) begin
      slot_q         <= pick;
      data_q[31:0]   <= found ? fields[31:0] : 32'h7F800000;
      data_q[63:32]  <= found ? fields[63:32] : 32'hFFFFFFFF;
      data_q[95:64]  <= found ? fields[95:64] : 32'd0;
      data_q[127:96] <= found ? fields[127:96] : 32'd0;
      tag_q          <= fields[143:128];
    end
  end

  assign picked    = present ? (4'd1 << pick) : 4'd0;
  assign freed     = taken ? (4'd1 << slot_q) : 4'd0;
  assign hit_valid = valid_q;
  assign hit_data  = data_q;
  assign hit_tag   = tag_q;
  assign slot_free = free_q;

endmodule
