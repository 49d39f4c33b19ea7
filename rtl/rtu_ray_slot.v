// One resident ray with its closest hit, short stack, restart trail and traversal control.
module rtu_ray_slot (
  input          clk,
  input          rst_n,
  input          scan_enable,

  input          load,
  input  [377:0] ray_data_n,

  input          hit_update,
  input  [31:0]  hit_t_n,
  input  [31:0]  hit_id_n,
  input  [31:0]  hit_u_n,
  input  [31:0]  hit_v_n,
  input          leaf_done,
  input          leaf_culled,

  input          decide_valid,
  input          decide_go,
  input          decide_leaf,
  input  [26:0]  decide_addr,
  input  [15:0]  decide_key,
  input          decide_last,

  input          push_valid,
  input  [3:0]   push_write,
  input  [207:0] push_data_n,
  input  [1:0]   push_top,
  input  [2:0]   push_count,

  output         node_load,
  output [26:0]  node_addr,
  output         leaf_want,
  output         leaf_fresh,
  output [26:0]  leaf_addr,
  input          leaf_grant,

  output         free,
  output         done,
  output         ending,
  input          freed,

  output [95:0]  origin,
  output [95:0]  inv_dir,
  output [31:0]  shear_x,
  output [31:0]  shear_y,
  output [31:0]  tmin,
  output [15:0]  tag,
  output [5:0]   axes,
  output [2:0]   zero_flags,
  output [31:0]  best_t,
  output [31:0]  best_id,
  output [31:0]  best_u,
  output [31:0]  best_v,
  output         best_found,
  output [15:0]  extent,
  output [79:0]  waiting_key,
  output [4:0]   waiting_live,

  output [1:0]   next_index,
  output [4:0]   level,
  output [1:0]   stack_top,
  output [2:0]   stack_count
);

  localparam [2:0] FREE    = 3'd0;
  localparam [2:0] ROOT    = 3'd1;
  localparam [2:0] NODE    = 3'd2;
  localparam [2:0] LEAF    = 3'd3;
  localparam [2:0] POP     = 3'd4;
  localparam [2:0] RESTART = 3'd5;
  localparam [2:0] FINISH  = 3'd6;
  localparam [2:0] DONE    = 3'd7;

  // RAY REGISTERS
  wire ray_clk;

  rtu_clock_gate ray_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (ray_clk)
  );

  // Wide registers of the slot are held inverted, see the tile's pin registers.
  reg [95:0] origin_n_q;
  reg [95:0] inv_n_q;
  reg [31:0] shear_x_n_q;
  reg [31:0] shear_y_n_q;
  reg [31:0] tmin_n_q;
  reg [25:0] root_n_q;
  reg [15:0] tag_n_q;
  reg [5:0]  axes_n_q;
  reg [2:0]  zero_n_q;

  always @(posedge ray_clk) begin
    origin_n_q  <= ray_data_n[95:0];
    inv_n_q     <= ray_data_n[191:96];
    shear_x_n_q <= ray_data_n[223:192];
    shear_y_n_q <= ray_data_n[255:224];
    tmin_n_q    <= ray_data_n[287:256];
    root_n_q    <= ray_data_n[351:326];
    tag_n_q     <= ray_data_n[367:352];
    axes_n_q    <= ray_data_n[373:368];
    zero_n_q    <= ray_data_n[376:374];
  end

  // CLOSEST HIT REGISTERS
  wire best_clk;

  rtu_clock_gate best_gate (
    .clk         (clk),
    .enable      (load | hit_update),
    .test_enable (scan_enable),
    .gated_clk   (best_clk)
  );

  reg [31:0] best_t_n_q;
  reg [31:0] best_id_n_q;
  reg [31:0] best_u_n_q;
  reg [31:0] best_v_n_q;
  reg        best_found_q;

  always @(posedge best_clk) begin
    best_t_n_q   <= load ? ray_data_n[319:288] : hit_t_n;
    best_id_n_q  <= load ? 32'd0 : hit_id_n;
    best_u_n_q   <= load ? 32'hFFFFFFFF : hit_u_n;
    best_v_n_q   <= load ? 32'hFFFFFFFF : hit_v_n;
    best_found_q <= ~load;
  end

  wire [31:0] best_t_q = ~best_t_n_q;

  // STACK
  // Entries form a ring. A push past four entries overwrites the oldest one.
  wire [207:0] stack_entries;
  reg  [1:0]   top_q;
  reg [2:0]  count_q;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : stack_ring
      wire entry_clk;

      rtu_clock_gate entry_gate (
        .clk         (clk),
        .enable      (push_valid & push_write[e]),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      reg [51:0] entry_n_q;

      always @(posedge entry_clk) begin
        entry_n_q <= push_data_n[52*e +: 52];
      end

      assign stack_entries[52*e +: 52] = ~entry_n_q;
    end
  endgenerate

  wire [51:0] top_entry;

  rtu_select #(.WIDTH(52), .COUNT(4)) top_select (
    .data   (stack_entries),
    .select (4'd1 << top_q),
    .result (top_entry)
  );

  wire [26:0] top_addr      = top_entry[26:0];
  wire        top_leaf      = top_entry[27];
  wire [4:0]  top_level     = top_entry[32:28];
  wire [1:0]  top_index     = top_entry[34:33];
  wire        top_last      = top_entry[35];
  wire [15:0] top_key       = top_entry[51:36];

  // ORDERED COMPARE
  // Entries hold the order key of the upper half of an FP32 distance, so the extent is
  // compared on its upper half too. Equal halves keep the entry.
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

  // The compare of the top entry is registered every cycle. A pop uses it only when the
  // stack did not change in the cycle before. A compare against an older extent is still
  // safe, because a ray's extent only shrinks, so an outdated result can only keep an entry.
  wire [15:0] extent_key = order_key(best_t_q[31:16]);
  reg         top_beyond;
  reg         stack_moved_q;

  always @(posedge clk) begin
    top_beyond <= top_key > extent_key;
  end

  // A leaf waits while the slot's previous leaf is tested, and that leaf can shorten the
  // extent. The waiting leaf is compared again before it is fetched.
  reg  [15:0] leaf_key_n_q;
  wire [15:0] leaf_key    = ~leaf_key_n_q;
  wire        leaf_beyond = leaf_key > extent_key;

  // TRAIL
  reg  [1:0] trail_index_n_q [1:24];
  reg        trail_last_n_q  [1:24];
  wire [1:0] trail_index [1:24];
  wire       trail_last  [1:24];

  genvar t;
  generate
    for (t = 1; t <= 24; t = t + 1) begin : trail_read
      assign trail_index[t] = ~trail_index_n_q[t];
      assign trail_last[t]  = ~trail_last_n_q[t];
    end
  endgenerate
  reg  [4:0] depth_q;
  reg  [4:0] restart_q;
  reg  [4:0] level_q;
  reg  [1:0] next_index_q;

  reg  [23:0] open_level;
  reg  [4:0]  deepest_open;
  reg  [1:0]  deepest_index;
  reg         any_open;
  integer l;

  always @(*) begin
    open_level = 24'd0;
    for (l = 1; l <= 24; l = l + 1) begin
      open_level[l-1] = ~trail_last[l] & (l[4:0] <= depth_q);
    end
  end

  // Records are read by level compare, so that no read falls outside levels 1 to 24.
  always @(*) begin
    deepest_open  = 5'd0;
    deepest_index = 2'd0;
    any_open      = 1'b0;
    for (l = 1; l <= 24; l = l + 1) begin
      if (open_level[l-1]) begin
        deepest_open  = l[4:0];
        deepest_index = trail_index[l];
        any_open      = 1'b1;
      end
    end
  end

  wire [4:0] child_level = level_q + 5'd1;
  reg  [1:0] child_index;

  always @(*) begin
    child_index = 2'd0;
    for (l = 1; l <= 24; l = l + 1) begin
      if (child_level == l[4:0])
        child_index = trail_index[l];
    end
  end

  // TRAVERSAL END AFTER THE STACK
  // Stack levels never decrease from bottom to top, so popping every entry leaves the
  // bottom entry's record as the deepest level and the shallower levels as they are.
  wire [1:0]  bottom_position = top_q - count_q[1:0] + 2'd1;
  wire [23:0] records = {stack_entries[191], stack_entries[188:184], stack_entries[139], stack_entries[136:132],
                         stack_entries[87], stack_entries[84:80], stack_entries[35], stack_entries[32:28]};
  wire [5:0]  bottom_record;

  rtu_select #(.WIDTH(6), .COUNT(4)) bottom_select (
    .data   (records),
    .select (4'd1 << bottom_position),
    .result (bottom_record)
  );

  wire [4:0] bottom_level = bottom_record[4:0];
  wire       bottom_last  = bottom_record[5];
  reg        open_shallower;

  always @(*) begin
    open_shallower = 1'b0;
    for (l = 1; l <= 24; l = l + 1) begin
      if (l[4:0] < bottom_level)
        open_shallower = open_shallower | open_level[l-1];
    end
  end

  wire trail_ends = (count_q == 3'd0) ? ~any_open : (bottom_last & ~open_shallower);

  // STATE
  reg [2:0] state_q;
  reg       leaf_busy_q;
  reg [26:0] leaf_addr_n_q;

  // The ray ends with its leaf's last result when nothing else remains, and the hit port
  // can take the result in that same cycle. A slot stays done while its result is
  // presented, until the result is taken.
  wire ending_now = leaf_done & ((state_q == FINISH) | ((state_q == LEAF) & leaf_culled & trail_ends));

  wire deciding   = (state_q == NODE) & decide_valid;
  wire popping    = (state_q == POP) & (count_q != 3'd0) & ~stack_moved_q;
  wire restarting = (state_q == RESTART) & any_open;

  // Trail write port: one level a cycle.
  reg       trail_write;
  reg [4:0] trail_write_level;
  reg [1:0] trail_write_index;
  reg       trail_write_last;

  always @(*) begin
    trail_write       = 1'b0;
    trail_write_level = child_level;
    trail_write_index = next_index_q;
    trail_write_last  = decide_last;
    if (deciding & decide_go) begin
      trail_write = 1'b1;
    end
    if (popping) begin
      trail_write       = 1'b1;
      trail_write_level = top_level;
      trail_write_index = top_index;
      trail_write_last  = top_last;
    end
    if (restarting) begin
      trail_write       = 1'b1;
      trail_write_level = deepest_open;
      trail_write_index = deepest_index + 2'd1;
      trail_write_last  = 1'b0;
    end
  end

  wire trail_clk;

  rtu_clock_gate trail_gate (
    .clk         (clk),
    .enable      (trail_write),
    .test_enable (scan_enable),
    .gated_clk   (trail_clk)
  );

  always @(posedge trail_clk) begin
    for (l = 1; l <= 24; l = l + 1) begin
      if (trail_write_level == l[4:0]) begin
        trail_index_n_q[l] <= ~trail_write_index;
        trail_last_n_q[l]  <= ~trail_write_last;
      end
    end
  end

  // TRAVERSAL CONTROL
  always @(posedge clk) begin
    if (!rst_n)
      stack_moved_q <= 1'b0;
    else
      stack_moved_q <= push_valid | popping;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= FREE;
      leaf_busy_q  <= 1'b0;
      depth_q      <= 5'd0;
      restart_q    <= 5'd0;
      level_q      <= 5'd0;
      top_q        <= 2'd0;
      count_q      <= 3'd0;
      next_index_q <= 2'd0;
    end else begin
      if (level_q < restart_q)
        next_index_q <= child_index;
      else
        next_index_q <= 2'd0;

      if (leaf_done)
        leaf_busy_q <= 1'b0;

      if (push_valid) begin
        top_q   <= push_top;
        count_q <= push_count;
      end

      case (state_q)
        FREE: begin
          if (load) begin
            depth_q   <= 5'd0;
            restart_q <= 5'd0;
            level_q   <= 5'd0;
            top_q     <= 2'd0;
            count_q   <= 3'd0;
            if (!ray_data_n[377])
              state_q <= DONE;
            else
              state_q <= ROOT;
          end
        end

        ROOT: begin
          level_q <= 5'd0;
          state_q <= NODE;
        end

        NODE: begin
          if (decide_valid) begin
            if (decide_go) begin
              depth_q <= child_level;
              if (decide_leaf & leaf_grant) begin
                leaf_busy_q <= 1'b1;
                state_q     <= POP;
              end else if (decide_leaf) begin
                state_q <= LEAF;
              end else begin
                level_q <= child_level;
              end
            end else begin
              depth_q <= level_q;
              state_q <= POP;
            end
          end
        end

        LEAF: begin
          if (ending_now) begin
            state_q <= DONE;
          end else if (!leaf_busy_q & leaf_beyond) begin
            state_q <= POP;
          end else if (leaf_grant) begin
            leaf_busy_q <= 1'b1;
            state_q     <= POP;
          end
        end

        POP: begin
          if (count_q == 3'd0) begin
            state_q <= RESTART;
          end else if (!stack_moved_q) begin
            top_q     <= top_q - 2'd1;
            count_q   <= count_q - 3'd1;
            depth_q   <= top_level;
            restart_q <= 5'd0;
            if (!top_beyond) begin
              if (top_leaf) begin
                state_q <= LEAF;
              end else begin
                level_q <= top_level;
                state_q <= NODE;
              end
            end
          end
        end

        RESTART: begin
          if (any_open) begin
            restart_q <= deepest_open;
            depth_q   <= deepest_open;
            state_q   <= ROOT;
          end else begin
            state_q <= FINISH;
          end
        end

        FINISH: begin
          if (ending_now | !leaf_busy_q)
            state_q <= DONE;
        end

        DONE: begin
          if (freed)
            state_q <= FREE;
        end

        default: begin
          state_q <= FREE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (deciding & decide_go & decide_leaf) begin
      leaf_addr_n_q <= ~decide_addr;
      leaf_key_n_q  <= ~decide_key;
    end else if (popping & top_leaf) begin
      leaf_addr_n_q <= ~top_addr;
      leaf_key_n_q  <= ~top_key;
    end
  end

  // OUTPUTS
  assign node_load   = (state_q == ROOT) | (popping & ~top_beyond & ~top_leaf);
  assign node_addr   = (state_q == ROOT) ? {~root_n_q, 1'b0} : top_addr;
  assign leaf_want   = (state_q == LEAF) & ~leaf_busy_q & ~leaf_beyond;
  // A leaf child decided while no leaf of the slot is in flight may take a buffer in the
  // decide cycle itself, with the decide's registered address, and skip the LEAF state.
  assign leaf_fresh  = deciding & decide_go & decide_leaf & ~leaf_busy_q;
  assign leaf_addr   = ~leaf_addr_n_q;

  assign free        = (state_q == FREE);
  assign done        = (state_q == DONE);
  assign ending      = ending_now;

  assign origin      = ~origin_n_q;
  assign inv_dir     = ~inv_n_q;
  assign shear_x     = ~shear_x_n_q;
  assign shear_y     = ~shear_y_n_q;
  assign tmin        = ~tmin_n_q;
  assign tag         = ~tag_n_q;
  assign axes        = ~axes_n_q;
  assign zero_flags  = ~zero_n_q;
  assign best_t      = best_t_q;
  assign best_id     = ~best_id_n_q;
  assign best_u      = ~best_u_n_q;
  assign best_v      = ~best_v_n_q;
  assign best_found  = best_found_q;

  // Entries that the slot would still visit, for the end test at its last triangle result
  wire [3:0] stack_live;

  generate
    for (e = 0; e < 4; e = e + 1) begin : live
      assign stack_live[e] = ({1'b0, top_q - e[1:0]} < count_q);
    end
  endgenerate

  assign extent      = extent_key;
  assign waiting_key = {leaf_key, stack_entries[207:192], stack_entries[155:140], stack_entries[103:88],
                        stack_entries[51:36]};
  assign waiting_live = {state_q == LEAF, stack_live};

  assign next_index  = next_index_q;
  assign level       = level_q;
  assign stack_top   = top_q;
  assign stack_count = count_q;

endmodule
