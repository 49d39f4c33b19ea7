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

  output [3:0]   update,
  output [3:0]   leaf_done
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

  assign update    = (result_valid & result_hit & finite) ? (slot_hot & closer) : 4'd0;
  assign leaf_done = (result_valid & result_last) ? slot_hot : 4'd0;

endmodule
