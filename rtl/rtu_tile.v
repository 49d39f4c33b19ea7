// Traversal and intersection tile with four resident rays.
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

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // PIN REGISTERS
  reg         reset_n_q;
  reg         ray_valid_q;
  reg [377:0] ray_data_q;
  reg         credit_q;
  reg         ret_valid_q;
  reg [255:0] ret_data_q;
  reg [11:0]  ret_tag_q;
  reg         ack_q;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  wire reset_n = reset_n_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      ray_valid_q <= 1'b0;
      credit_q    <= 1'b0;
      ret_valid_q <= 1'b0;
      ack_q       <= 1'b0;
    end else begin
      ray_valid_q <= ray_in_valid;
      credit_q    <= req_credit;
      ret_valid_q <= ret_valid;
      ack_q       <= hit_out_ack;
    end
  end

  always @(posedge clk) begin
    ray_data_q <= ray_in_data;
    ret_data_q <= ret_data;
    ret_tag_q  <= ret_tag;
  end

  // The kit's scan flop has only an inverted output. Wide registers that are loaded from
  // another register take its complement and are read out inverted again, so that
  // neither register needs an inverter on every bit.
  wire [255:0] ret_data_n = ~ret_data_q;
  wire [377:0] ray_data_n = ~ray_data_q;

  // RAY TABLE
  wire [3:0]   slot_is_free;
  wire [3:0]   slot_load;
  wire [3:0]   slot_update;
  wire [3:0]   slot_leaf_done;
  wire [3:0]   slot_leaf_culled;
  wire [63:0]  slot_extent;
  wire [319:0] slot_waiting_key;
  wire [19:0]  slot_waiting_live;
  wire [3:0]   slot_decide;
  wire [3:0]   slot_push;
  wire [3:0]   slot_node_load;
  wire [107:0] slot_node_addr;
  wire [3:0]   slot_leaf_want;
  wire [3:0]   slot_leaf_fresh;
  wire [107:0] slot_leaf_addr;
  wire [3:0]   slot_leaf_grant;
  wire [3:0]   slot_done;
  wire [3:0]   slot_ending;
  wire [3:0]   slot_freed;
  wire [383:0] slot_origin;
  wire [383:0] slot_inv_dir;
  wire [127:0] slot_shear_x;
  wire [127:0] slot_shear_y;
  wire [127:0] slot_tmin;
  wire [63:0]  slot_tag;
  wire [23:0]  slot_axes;
  wire [11:0]  slot_zero;
  wire [127:0] slot_best_t;
  wire [127:0] slot_best_id;
  wire [127:0] slot_best_u;
  wire [127:0] slot_best_v;
  wire [3:0]   slot_best_found;
  wire [7:0]   slot_next_index;
  wire [19:0]  slot_level;
  wire [7:0]   slot_stack_top;
  wire [11:0]  slot_stack_count;

  // Dispatch always finds a free slot, because the top holds a credit per free slot.
  wire [3:0] first_free = slot_is_free & ~(slot_is_free - 4'd1);

  assign slot_load = ray_valid_q ? first_free : 4'd0;

  wire        leaf_result_valid;
  wire [1:0]  leaf_result_slot;
  wire        leaf_result_hit;
  wire [31:0] leaf_result_t;
  wire [31:0] leaf_result_u;
  wire [31:0] leaf_result_v;
  wire [31:0] leaf_result_id;
  wire        leaf_result_last;
  wire [31:0] leaf_result_t_n  = ~leaf_result_t;
  wire [31:0] leaf_result_id_n = ~leaf_result_id;
  wire [31:0] leaf_result_u_n  = ~leaf_result_u;
  wire [31:0] leaf_result_v_n  = ~leaf_result_v;

  wire        decide_go;
  wire        decide_leaf;
  wire [26:0] decide_addr;
  wire [15:0] decide_key;
  wire        decide_last;
  wire [207:0] push_data_n;
  wire [3:0]  push_write;
  wire [1:0]  push_top;
  wire [2:0]  push_count;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : slot
      rtu_ray_slot ray_slot (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_enable  (scan_enable),
        .load         (slot_load[s]),
        .ray_data_n   (ray_data_n),
        .hit_update   (slot_update[s]),
        .hit_t_n      (leaf_result_t_n),
        .hit_id_n     (leaf_result_id_n),
        .hit_u_n      (leaf_result_u_n),
        .hit_v_n      (leaf_result_v_n),
        .leaf_done    (slot_leaf_done[s]),
        .leaf_culled  (slot_leaf_culled[s]),
        .decide_valid (slot_decide[s]),
        .decide_go    (decide_go),
        .decide_leaf  (decide_leaf),
        .decide_addr  (decide_addr),
        .decide_key   (decide_key),
        .decide_last  (decide_last),
        .push_valid   (slot_push[s]),
        .push_write   (push_write),
        .push_data_n  (push_data_n),
        .push_top     (push_top),
        .push_count   (push_count),
        .node_load    (slot_node_load[s]),
        .node_addr    (slot_node_addr[27*s +: 27]),
        .leaf_want    (slot_leaf_want[s]),
        .leaf_fresh   (slot_leaf_fresh[s]),
        .leaf_addr    (slot_leaf_addr[27*s +: 27]),
        .leaf_grant   (slot_leaf_grant[s]),
        .free         (slot_is_free[s]),
        .done         (slot_done[s]),
        .ending       (slot_ending[s]),
        .freed        (slot_freed[s]),
        .origin       (slot_origin[96*s +: 96]),
        .inv_dir      (slot_inv_dir[96*s +: 96]),
        .shear_x      (slot_shear_x[32*s +: 32]),
        .shear_y      (slot_shear_y[32*s +: 32]),
        .tmin         (slot_tmin[32*s +: 32]),
        .tag          (slot_tag[16*s +: 16]),
        .axes         (slot_axes[6*s +: 6]),
        .zero_flags   (slot_zero[3*s +: 3]),
        .best_t       (slot_best_t[32*s +: 32]),
        .best_id      (slot_best_id[32*s +: 32]),
        .best_u       (slot_best_u[32*s +: 32]),
        .best_v       (slot_best_v[32*s +: 32]),
        .best_found   (slot_best_found[s]),
        .extent       (slot_extent[16*s +: 16]),
        .waiting_key  (slot_waiting_key[80*s +: 80]),
        .waiting_live (slot_waiting_live[5*s +: 5]),
        .next_index   (slot_next_index[2*s +: 2]),
        .level        (slot_level[5*s +: 5]),
        .stack_top    (slot_stack_top[2*s +: 2]),
        .stack_count  (slot_stack_count[3*s +: 3])
      );
    end
  endgenerate

  // FETCH AND LANDING BUFFERS
  wire        bypass_valid;
  wire [1:0]  bypass_slot;
  wire [26:0] bypass_addr;
  wire [7:0]  node_beat_write;
  wire [5:0]  leaf_beat_write;
  wire [3:0]  node_ready;
  wire [3:0]  node_taken;
  wire        leaf_start_ready;
  wire        leaf_start_valid;
  wire [1:0]  leaf_start_slot;
  wire [1:0]  leaf_select;
  wire        leaf_block_release;

  rtu_fetch fetch (
    .clk                (clk),
    .rst_n              (reset_n),
    .credit_return      (credit_q),
    .bypass_valid       (bypass_valid),
    .bypass_slot        (bypass_slot),
    .bypass_addr        (bypass_addr),
    .node_load          (slot_node_load),
    .node_load_addr     (slot_node_addr),
    .leaf_want          (slot_leaf_want),
    .leaf_fresh         (slot_leaf_fresh),
    .leaf_fresh_addr    (decide_addr),
    .leaf_want_addr     (slot_leaf_addr),
    .leaf_grant         (slot_leaf_grant),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .ret_valid          (ret_valid_q),
    .ret_tag            (ret_tag_q),
    .node_beat_write    (node_beat_write),
    .leaf_beat_write    (leaf_beat_write),
    .node_ready         (node_ready),
    .node_taken         (node_taken),
    .leaf_start_ready   (leaf_start_ready),
    .leaf_start_valid   (leaf_start_valid),
    .leaf_start_slot    (leaf_start_slot),
    .leaf_select        (leaf_select),
    .leaf_block_release (leaf_block_release)
  );

  wire [1711:0] nodes;

  generate
    for (s = 0; s < 4; s = s + 1) begin : node_landing
      rtu_node_buffer node_buffer (
        .clk         (clk),
        .scan_enable (scan_enable),
        .beat_write  (node_beat_write[2*s +: 2]),
        .beat_data_n (ret_data_n),
        .node        (nodes[428*s +: 428])
      );
    end
  endgenerate

  wire [1535:0] blocks;

  generate
    for (s = 0; s < 2; s = s + 1) begin : leaf_landing
      rtu_leaf_buffer leaf_buffer (
        .clk         (clk),
        .scan_enable (scan_enable),
        .beat_write  (leaf_beat_write[3*s +: 3]),
        .beat_data_n (ret_data_n),
        .block       (blocks[768*s +: 768])
      );
    end
  endgenerate

  // NODE TESTER
  wire         node_early_valid;
  wire [1:0]   node_early_slot;
  wire         node_result_valid;
  wire [1:0]   node_result_slot;
  wire [3:0]   node_result_hit;
  wire [7:0]   node_result_rank;
  wire [63:0]  node_result_entry;

  rtu_node_tester node_tester (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_enable  (scan_enable),
    .node_ready   (node_ready),
    .node_taken   (node_taken),
    .nodes        (nodes),
    .ray_origin   (slot_origin),
    .ray_inv_dir  (slot_inv_dir),
    .ray_zero     (slot_zero),
    .ray_tmin     (slot_tmin),
    .early_valid  (node_early_valid),
    .early_slot   (node_early_slot),
    .result_valid (node_result_valid),
    .result_slot  (node_result_slot),
    .result_hit   (node_result_hit),
    .result_rank  (node_result_rank),
    .result_entry (node_result_entry)
  );

  // CLOSEST HIT
  rtu_closest_hit closest_hit (
    .result_valid (leaf_result_valid),
    .result_slot  (leaf_result_slot),
    .result_hit   (leaf_result_hit),
    .result_t     (leaf_result_t),
    .result_id    (leaf_result_id),
    .result_last  (leaf_result_last),
    .slot_tmin    (slot_tmin),
    .slot_best_t  (slot_best_t),
    .slot_best_id (slot_best_id),
    .slot_extent       (slot_extent),
    .slot_waiting_key  (slot_waiting_key),
    .slot_waiting_live (slot_waiting_live),
    .update       (slot_update),
    .leaf_done    (slot_leaf_done),
    .leaf_culled  (slot_leaf_culled)
  );

  // NODE DECISION
  rtu_node_decide node_decide (
    .clk              (clk),
    .rst_n            (reset_n),
    .early_valid      (node_early_valid),
    .early_slot       (node_early_slot),
    .result_valid     (node_result_valid),
    .result_slot      (node_result_slot),
    .result_hit       (node_result_hit),
    .result_rank      (node_result_rank),
    .result_entry     (node_result_entry),
    .nodes            (nodes),
    .slot_next_index  (slot_next_index),
    .slot_level       (slot_level),
    .slot_stack_top   (slot_stack_top),
    .slot_stack_count (slot_stack_count),
    .slot_best_t      (slot_best_t),
    .slot_tmin        (slot_tmin),
    .leaf_valid       (leaf_result_valid),
    .leaf_slot        (leaf_result_slot),
    .leaf_hit         (leaf_result_hit),
    .leaf_t           (leaf_result_t),
    .decide_valid     (slot_decide),
    .decide_go        (decide_go),
    .decide_leaf      (decide_leaf),
    .decide_addr      (decide_addr),
    .decide_key       (decide_key),
    .decide_last      (decide_last),
    .bypass_valid     (bypass_valid),
    .bypass_slot      (bypass_slot),
    .bypass_addr      (bypass_addr),
    .push_valid       (slot_push),
    .push_write       (push_write),
    .push_data_n      (push_data_n),
    .push_top         (push_top),
    .push_count       (push_count)
  );

  // LEAF PATH
  // The block stays selected from the start of a leaf until the next start. The ray operands
  // are loaded from the started leaf's slot in the start cycle and held until the next start,
  // so that the leaf path reads them from registers. No triangle reads them in a start cycle.
  wire [3:0]    leaf_slot_hot = 4'd1 << leaf_start_slot;
  wire [1047:0] leaf_ray_all;
  wire [261:0]  leaf_ray;

  generate
    for (s = 0; s < 4; s = s + 1) begin : leaf_ray_fields
      assign leaf_ray_all[262*s +: 262] = {slot_axes[6*s +: 6], slot_shear_y[32*s +: 32], slot_shear_x[32*s +: 32],
                                           slot_inv_dir[96*s +: 96], slot_origin[96*s +: 96]};
    end
  endgenerate

  rtu_select #(.WIDTH(262), .COUNT(4)) leaf_ray_select (
    .data   (leaf_ray_all),
    .select (leaf_slot_hot),
    .result (leaf_ray)
  );

  wire [95:0] start_inv_dir   = leaf_ray[191:96];
  wire [5:0]  leaf_start_axes = leaf_ray[261:256];
  wire [31:0] start_shear_z   = (leaf_start_axes[5:4] == 2'd0) ? start_inv_dir[31:0] :
                                ((leaf_start_axes[5:4] == 2'd1) ? start_inv_dir[63:32] : start_inv_dir[95:64]);
  wire        clk_leaf_ray;
  reg  [95:0] leaf_origin;
  reg  [31:0] leaf_shear_x;
  reg  [31:0] leaf_shear_y;
  reg  [31:0] leaf_shear_z;

  rtu_clock_gate u_gate_leaf_ray (
    .clk (clk), .enable (leaf_start_valid), .test_enable (scan_enable), .gated_clk (clk_leaf_ray)
  );

  always @(posedge clk_leaf_ray) begin
    leaf_origin  <= leaf_ray[95:0];
    leaf_shear_x <= leaf_ray[223:192];
    leaf_shear_y <= leaf_ray[255:224];
    leaf_shear_z <= start_shear_z;
  end

  wire [767:0] leaf_block;

  rtu_select #(.WIDTH(768), .COUNT(2)) leaf_block_select (
    .data   (blocks),
    .select (leaf_select),
    .result (leaf_block)
  );

  rtu_leaf_path leaf_path (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_enable   (scan_enable),
    .start_valid   (leaf_start_valid),
    .start_ready   (leaf_start_ready),
    .start_slot    (leaf_start_slot),
    .start_block   (leaf_block),
    .start_origin  (leaf_origin),
    .start_shear   ({leaf_shear_z, leaf_shear_y, leaf_shear_x}),
    .start_axes    (leaf_start_axes),
    .block_release (leaf_block_release),
    .result_valid  (leaf_result_valid),
    .result_slot   (leaf_result_slot),
    .result_hit    (leaf_result_hit),
    .result_t      (leaf_result_t),
    .result_u      (leaf_result_u),
    .result_v      (leaf_result_v),
    .result_id     (leaf_result_id),
    .result_last   (leaf_result_last)
  );

  // HIT OUTPUT
  rtu_hit_output hit_output (
    .clk             (clk),
    .rst_n           (reset_n),
    .done            (slot_done),
    .ending          (slot_ending),
    .ending_slot     (leaf_result_slot),
    .update          (slot_update),
    .result_t        (leaf_result_t),
    .result_id       (leaf_result_id),
    .result_u        (leaf_result_u),
    .result_v        (leaf_result_v),
    .slot_best_t     (slot_best_t),
    .slot_best_id    (slot_best_id),
    .slot_best_u     (slot_best_u),
    .slot_best_v     (slot_best_v),
    .slot_best_found (slot_best_found),
    .slot_tag        (slot_tag),
    .ack             (ack_q),
    .freed           (slot_freed),
    .hit_valid       (hit_out_valid),
    .hit_data        (hit_out_data),
    .hit_tag         (hit_out_tag),
    .slot_free       (slot_free)
  );

endmodule
