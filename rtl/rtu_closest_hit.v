// Closest-hit acceptance of one triangle result against its slot's extent, in one cycle.
module rtu_closest_hit (
  input          result_valid,
  input  [1:0]   result_slot,
  input          result_hit,
  input  [31:0]  result_t,
  input  [31:0]  result_id,
  input          result_last,

  input  [127:0] slot_tmin,
  input  [127:0] slot_best_t,
  input  [127:0] slot_best_id,
  input  [63:0]  slot_extent,
  input  [319:0] slot_waiting_key,
  input  [19:0]  slot_waiting_live,

  output [3:0]   update,
  output [3:0]   leaf_done,
  output [3:0]   leaf_culled
);

  // Both zeros map to one key, so that -0 and +0 compare equal.
  function [31:0] order_key;
    input [31:0] value;
    begin
      if (value[30:0] == 31'd0)
        order_key = 32'h80000000;
      else if (value[31])
        order_key = ~value;
      else
        order_key = {1'b1, value[30:0]};
    end
  endfunction

  // Each slot compares the result with its own extent, so that the result's slot only
  // selects one decision bit.
  wire [31:0] t_key  = order_key(result_t);
  wire        finite = (result_t[30:23] != 8'hFF);
  reg  [3:0]  closer;

  integer s;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      closer[s] = (t_key >= order_key(slot_tmin[32*s +: 32]))
                & ((t_key < order_key(slot_best_t[32*s +: 32]))
                   | ((t_key == order_key(slot_best_t[32*s +: 32])) & (result_id < slot_best_id[32*s +: 32])));
    end
  end

  wire [3:0] slot_hot = 4'd1 << result_slot;
  wire       accept   = result_valid & result_hit & finite;

  assign update    = accept ? (slot_hot & closer) : 4'd0;
  assign leaf_done = (result_valid & result_last) ? slot_hot : 4'd0;

  // REMAINING ENTRIES
  // At a leaf's last result, the order keys of the slot's waiting leaf and stack entries
  // are compared with the extent as this result leaves it, the same compare that the slot
  // makes when it pops them. When all are beyond, the slot can end at once.
  function [15:0] half_key;
    input [15:0] value;
    begin
      if (value[14:0] == 15'd0)
        half_key = 16'h8000;
      else if (value[15])
        half_key = ~value;
      else
        half_key = {1'b1, value[14:0]};
    end
  endfunction

  wire [403:0] waiting_all;
  wire [100:0] waiting;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : waiting_fields
      assign waiting_all[101*g +: 101] = {slot_extent[16*g +: 16], slot_waiting_live[5*g +: 5],
                                          slot_waiting_key[80*g +: 80]};
    end
  endgenerate

  rtu_select #(.WIDTH(101), .COUNT(4)) waiting_select (
    .data   (waiting_all),
    .select (slot_hot),
    .result (waiting)
  );

  // Both extents are compared ahead, so that the closest-hit decision only picks one.
  wire [15:0] result_key = half_key(result_t[31:16]);
  wire        shortened  = accept & |(slot_hot & closer);
  reg  [4:0]  beyond_extent;
  reg  [4:0]  beyond_result;

  always @(*) begin
    for (s = 0; s < 5; s = s + 1) begin
      beyond_extent[s] = ~waiting[80 + s] | (waiting[16*s +: 16] > waiting[100:85]);
      beyond_result[s] = ~waiting[80 + s] | (waiting[16*s +: 16] > result_key);
    end
  end

  wire culled = shortened ? (&beyond_result) : (&beyond_extent);

  assign leaf_culled = culled ? slot_hot : 4'd0;

endmodule
