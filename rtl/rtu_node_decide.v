// Chooses the next child of a tested node and pushes the remaining hit children.
module rtu_node_decide (
  input           clk,
  input           rst_n,

  input           early_valid,
  input  [1:0]    early_slot,
  input           result_valid,
  input  [1:0]    result_slot,
  input  [3:0]    result_hit,
  input  [7:0]    result_rank,
  input  [63:0]   result_entry,
  input  [1711:0] nodes,

  input  [7:0]    slot_next_index,
  input  [19:0]   slot_level,
  input  [7:0]    slot_stack_top,
  input  [11:0]   slot_stack_count,
  input  [127:0]  slot_best_t,

  input  [127:0]  slot_tmin,

  input           leaf_valid,
  input  [1:0]    leaf_slot,
  input           leaf_hit,
  input  [31:0]   leaf_t,

  output [3:0]    decide_valid,
  output          decide_go,
  output          decide_leaf,
  output [26:0]   decide_addr,
  output [15:0]   decide_key,
  output          decide_last,

  output          bypass_valid,
  output [1:0]    bypass_slot,
  output [26:0]   bypass_addr,

  output [3:0]    push_valid,
  output [3:0]    push_write,
  output [207:0]  push_data_n,
  output [1:0]    push_top,
  output [2:0]    push_count
);

  // Compares use the upper half of each FP32 value. Equal halves count as not beyond,
  // which keeps a child rather than culling it.
  function [15:0] order_key;
    input [15:0] value;
    begin
      if (value[14:0] == 15'd0)
        order_key = 16'h8000;
      else if (value[15])
        order_key = ~value;
      else
        order_key = {1'b1, value[14:0]};
    end
  endfunction

  integer c;
  integer p;

  // CHILD FIELDS OF THE TESTED NODE
  reg  [1:0] push_slot_q;
  wire [1:0] field_slot = result_valid ? result_slot : push_slot_q;
  wire [463:0] children_all;
  wire [115:0] children;
  reg  [1:0]   child_type [0:3];
  reg  [26:0]  child_addr [0:3];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : child_fields
      assign children_all[116*g +: 116] = nodes[428*g + 120 +: 116];
    end
  endgenerate

  rtu_select #(.WIDTH(116), .COUNT(4)) children_select (
    .data   (children_all),
    .select (4'd1 << field_slot),
    .result (children)
  );

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      child_type[c] = children[29*c +: 2];
      child_addr[c] = children[29*c + 2 +: 27];
    end
  end

  // SORTED POSITIONS
  reg [3:0] position [0:3];

  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        position[p][c] = result_hit[c] & (result_rank[2*c +: 2] == p[1:0]);
      end
    end
  end

  // SAME-CYCLE FILTER
  // The slot's extent is selected a cycle early, while the node is still in the sort
  // stage, and a triangle hit for the slot in that cycle is kept beside it. A hit in the
  // decision cycle itself shortens the extent too. Neither waits for the closest-hit
  // decision: a hit at or after tmin that is not closer than the extent is no shorter
  // than the extent itself, so a child beyond it is culled by the extent compare anyway.
  wire [3:0]  result_hot = 4'd1 << result_slot;
  wire [15:0] best_t;
  wire [15:0] tmin;

  rtu_select #(.WIDTH(32), .COUNT(4)) extent_select (
    .data   ({slot_best_t[127:112], slot_tmin[127:112], slot_best_t[95:80], slot_tmin[95:80],
              slot_best_t[63:48], slot_tmin[63:48], slot_best_t[31:16], slot_tmin[31:16]}),
    .select (4'd1 << early_slot),
    .result ({best_t, tmin})
  );

  wire early_hit = leaf_valid & leaf_hit & (leaf_slot == early_slot)
                 & (order_key(leaf_t[31:16]) > order_key(tmin));

  reg [15:0] best_t_q;
  reg [15:0] tmin_q;
  reg [15:0] early_t_q;
  reg        early_hit_q;

  always @(posedge clk) begin
    if (early_valid) begin
      best_t_q    <= best_t;
      tmin_q      <= tmin;
      early_t_q   <= leaf_t[31:16];
      early_hit_q <= early_hit;
    end
  end

  wire same_cycle = leaf_valid & leaf_hit & (leaf_slot == result_slot)
                  & (order_key(leaf_t[31:16]) > order_key(tmin_q));

  reg  [15:0] entry_key [0:3];
  reg  [3:0]  in_extent;
  reg  [3:0]  pass;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      entry_key[c] = order_key(result_entry[16*c +: 16]);
      in_extent[c] = (entry_key[c] <= order_key(best_t_q))
                   & ~(early_hit_q & (entry_key[c] > order_key(early_t_q)))
                   & ~(same_cycle & (entry_key[c] > order_key(leaf_t[31:16])));
    end
    for (p = 0; p < 4; p = p + 1) begin
      pass[p] = |(position[p] & in_extent);
    end
  end

  // DECISION
  wire [1:0] next_index;
  wire [4:0] level;

  rtu_select #(.WIDTH(2), .COUNT(4)) next_index_select (
    .data   (slot_next_index),
    .select (result_hot),
    .result (next_index)
  );

  rtu_select #(.WIDTH(5), .COUNT(4)) level_select (
    .data   (slot_level),
    .select (result_hot),
    .result (level)
  );

  wire [3:0] go_child   = position[next_index];
  reg  [1:0]  go_type;
  reg  [26:0] go_addr;
  reg  [15:0] go_key;

  always @(*) begin
    go_type  = 2'd0;
    go_addr  = 27'd0;
    go_key = 16'd0;
    for (c = 0; c < 4; c = c + 1) begin
      if (go_child[c]) begin
        go_type  = child_type[c];
        go_addr  = child_addr[c];
        go_key = entry_key[c];
      end
    end
  end

  // The nearest remaining child is known from registers, so only its own extent compare
  // lies on the path to the request port.
  wire go   = |(go_child & in_extent);
  wire last = (next_index == 2'd3) | ~pass[next_index + 2'd1];

  assign bypass_valid = result_valid & go & (go_type == 2'd1);
  assign bypass_slot  = result_slot;
  assign bypass_addr  = go_addr;

  // PUSH AND SLOT UPDATE, ONE CYCLE LATER
  reg        push_q;
  reg        decided_q;
  reg [3:0]  pass_q;
  reg [1:0]  index_q;
  reg [4:0]  level_q;
  reg        go_q;
  reg        leaf_q;
  reg [26:0] addr_q;
  reg [15:0] key_q;
  reg        last_q;

  always @(posedge clk) begin
    if (!rst_n)
      decided_q <= 1'b0;
    else
      decided_q <= result_valid;
  end

  always @(posedge clk) begin
    if (result_valid) begin
      go_q    <= go;
      leaf_q  <= (go_type == 2'd2);
      addr_q  <= go_addr;
      key_q <= go_key;
      last_q  <= last;
    end
  end

  assign decide_valid = decided_q ? (4'd1 << push_slot_q) : 4'd0;
  assign decide_go    = go_q;
  assign decide_leaf  = leaf_q;
  assign decide_addr  = addr_q;
  assign decide_key   = key_q;
  assign decide_last  = last_q;

  always @(posedge clk) begin
    if (!rst_n)
      push_q <= 1'b0;
    else
      push_q <= result_valid & go;
  end

  always @(posedge clk) begin
    if (result_valid) begin
      pass_q      <= pass;
      index_q     <= next_index;
      level_q     <= level + 5'd1;
      push_slot_q <= result_slot;
    end
  end

  reg [3:0] pushed;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      pushed[p] = pass_q[p] & (p[1:0] > index_q);
    end
  end

  wire [2:0] push_number = {2'd0, pushed[1]} + {2'd0, pushed[2]} + {2'd0, pushed[3]};
  wire [1:0] top;
  wire [2:0] count;

  rtu_select #(.WIDTH(5), .COUNT(4)) stack_select (
    .data   ({slot_stack_count[11:9], slot_stack_top[7:6], slot_stack_count[8:6], slot_stack_top[5:4],
              slot_stack_count[5:3], slot_stack_top[3:2], slot_stack_count[2:0], slot_stack_top[1:0]}),
    .select (4'd1 << push_slot_q),
    .result ({count, top})
  );
  wire [3:0] count_sum   = {1'b0, count} + {1'b0, push_number};

  reg [3:0]   write;
  reg [207:0] data;
  reg [1:0]   offset;
  reg [1:0]   slot_position;
  reg [3:0]   chosen;
  reg [15:0]  chosen_key;
  reg         chosen_leaf;
  reg [26:0]  chosen_addr;
  integer     e;

  // Entry e of the ring receives the child that lands (top + number - e) places below the new top.
  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      offset        = top + push_number[1:0] - e[1:0];
      slot_position = index_q + 2'd1 + offset;
      write[e]      = push_q & ({1'b0, offset} < push_number);
      chosen        = position[slot_position];
      chosen_key  = 16'd0;
      chosen_leaf   = 1'b0;
      chosen_addr   = 27'd0;
      for (c = 0; c < 4; c = c + 1) begin
        if (chosen[c]) begin
          chosen_key = entry_key[c];
          chosen_leaf  = (child_type[c] == 2'd2);
          chosen_addr  = child_addr[c];
        end
      end
      data[52*e +: 52] = {chosen_key,
                          (slot_position == 2'd3) | ~pass_q[slot_position + 2'd1],
                          slot_position,
                          level_q,
                          chosen_leaf,
                          chosen_addr};
    end
  end

  assign push_valid = push_q ? (4'd1 << push_slot_q) : 4'd0;
  assign push_write = write;
  assign push_data_n = ~data;
  assign push_top   = top + push_number[1:0];
  assign push_count = (count_sum > 4'd4) ? 3'd4 : count_sum[2:0];

endmodule
