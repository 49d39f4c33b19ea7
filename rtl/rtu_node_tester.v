// Node tester: starts one node every four cycles and returns its ranked child hits.
module rtu_node_tester (
  input           clk,
  input           rst_n,
  input           scan_enable,

  input  [3:0]    node_ready,
  output [3:0]    node_taken,
  input  [1711:0] nodes,

  input  [383:0]  ray_origin,
  input  [383:0]  ray_inv_dir,
  input  [11:0]   ray_zero,
  input  [127:0]  ray_tmin,

  output          early_valid,
  output [1:0]    early_slot,
  output          result_valid,
  output [1:0]    result_slot,
  output [3:0]    result_hit,
  output [7:0]    result_rank,
  output [63:0]   result_entry
);

  // ISSUE
  // A node is picked in the cycle its last beat is written and starts in the next one, so
  // that start and the operand selects come from registers. start_q[k] marks the node
  // started k cycles ago. Axis a of that node is in the base unit's first stage at k = a
  // and in the slab unit's shift stage at k = a + 5.
  reg        picked_q;
  reg [1:0]  picked_slot_q;
  reg [9:0]  start_q;
  reg [1:0]  slot_q [0:11];
  reg [1:0]  pointer_q;

  wire can_pick = ~(picked_q | start_q[0] | start_q[1]);

  reg [1:0] pick;
  reg       pick_valid;
  reg [1:0] candidate;
  integer   i;

  always @(*) begin
    pick       = 2'd0;
    pick_valid = 1'b0;
    for (i = 3; i >= 0; i = i - 1) begin
      candidate = pointer_q + i[1:0];
      if (node_ready[candidate]) begin
        pick       = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  wire take = can_pick & pick_valid;

  assign node_taken = take ? (4'd1 << pick) : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      picked_q  <= 1'b0;
      start_q   <= 10'd0;
      pointer_q <= 2'd0;
    end else begin
      picked_q <= take;
      start_q  <= {start_q[8:0], picked_q};
      if (take)
        pointer_q <= pick + 2'd1;
    end
  end

  wire       start      = picked_q;
  wire [1:0] start_slot = picked_slot_q;

  always @(posedge clk) begin
    picked_slot_q <= pick;
    slot_q[0]     <= start_slot;
    for (i = 1; i < 12; i = i + 1) begin
      slot_q[i] <= slot_q[i-1];
    end
  end

  // BASE OPERANDS
  // Operands are selected and registered a cycle ahead of the base unit. The node's beats
  // are in its landing buffer by the cycle it starts.
  wire [3:0] start_hot = 4'd1 << start_slot;
  wire [3:0] slot0_hot = 4'd1 << slot_q[0];
  wire [3:0] slot1_hot = 4'd1 << slot_q[1];
  wire       operand_valid = start | start_q[0] | start_q[1];
  wire [3:0] operand_slot  = start ? start_hot : (start_q[0] ? slot0_hot : slot1_hot);
  wire [2:0] operand_axis  = start ? 3'b001 : (start_q[0] ? 3'b010 : 3'b100);

  wire [11:0]  operand_select;
  wire [383:0] node_origin_all;
  wire [95:0]  node_exponent_all;
  wire [383:0] ray_origin_all;
  wire [383:0] inv_dir_all;

  genvar gs;
  genvar ga;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : operand_slots
      for (ga = 0; ga < 3; ga = ga + 1) begin : operand_axes
        assign operand_select[3*gs+ga]              = operand_slot[gs] & operand_axis[ga];
        assign node_origin_all[32*(3*gs+ga) +: 32]  = nodes[428*gs + 32*ga +: 32];
        assign node_exponent_all[8*(3*gs+ga) +: 8]  = nodes[428*gs + 96 + 8*ga +: 8];
        assign ray_origin_all[32*(3*gs+ga) +: 32]   = ray_origin[96*gs + 32*ga +: 32];
        assign inv_dir_all[32*(3*gs+ga) +: 32]      = ray_inv_dir[96*gs + 32*ga +: 32];
      end
    end
  endgenerate

  wire [39:0] frame_stored;
  wire [31:0] origin_selected;
  wire [31:0] inv_dir_selected;

  rtu_select #(.WIDTH(40), .COUNT(12)) frame_select (
    .data   ({node_exponent_all[95:88], node_origin_all[383:352], node_exponent_all[87:80], node_origin_all[351:320],
              node_exponent_all[79:72], node_origin_all[319:288], node_exponent_all[71:64], node_origin_all[287:256],
              node_exponent_all[63:56], node_origin_all[255:224], node_exponent_all[55:48], node_origin_all[223:192],
              node_exponent_all[47:40], node_origin_all[191:160], node_exponent_all[39:32], node_origin_all[159:128],
              node_exponent_all[31:24], node_origin_all[127:96], node_exponent_all[23:16], node_origin_all[95:64],
              node_exponent_all[15:8], node_origin_all[63:32], node_exponent_all[7:0], node_origin_all[31:0]}),
    .select (operand_select),
    .result (frame_stored)
  );

  rtu_select #(.WIDTH(32), .COUNT(12)) ray_origin_select (
    .data   (ray_origin_all),
    .select (operand_select),
    .result (origin_selected)
  );

  rtu_select #(.WIDTH(32), .COUNT(12)) inv_dir_select (
    .data   (inv_dir_all),
    .select (operand_select),
    .result (inv_dir_selected)
  );

  wire flag_selected = |(operand_select & {ray_zero[11:9], ray_zero[8:6], ray_zero[5:3], ray_zero[2:0]});

  wire operand_clk;

  rtu_clock_gate operand_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  reg [39:0] frame_q;
  reg [31:0] origin_q;
  reg [31:0] inv_dir_q;
  reg        flagged_q;

  always @(posedge operand_clk) begin
    frame_q   <= frame_stored;
    origin_q  <= origin_selected;
    inv_dir_q <= inv_dir_selected;
    flagged_q <= flag_selected;
  end

  wire       base_valid = start_q[0] | start_q[1] | start_q[2];
  wire [1:0] base_axis  = start_q[0] ? 2'd0 : (start_q[1] ? 2'd1 : 2'd2);

  wire [31:0] node_origin   = frame_q[31:0];
  wire [7:0]  node_exponent = frame_q[39:32];
  wire [31:0] origin        = origin_q;
  wire [31:0] inv_dir       = inv_dir_q;
  wire        flagged       = flagged_q;

  wire        base_out_valid;
  wire [1:0]  base_out_axis;
  wire [21:0] base_mantissa;
  wire [9:0]  base_exponent;
  wire        base_sign;
  wire        base_zero;
  wire [23:0] step_mantissa;
  wire [25:0] step3_mantissa;
  wire [9:0]  step_exponent;
  wire        step_sign;
  wire        base_flagged;
  wire [9:0]  flagged_scale;
  wire [9:0]  node_scale;

  rtu_node_base base (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .in_valid          (base_valid),
    .in_axis           (base_axis),
    .node_origin       (node_origin),
    .node_exponent     (node_exponent),
    .ray_origin        (origin),
    .inv_dir           (inv_dir),
    .flagged           (flagged),
    .out_valid         (base_out_valid),
    .out_axis          (base_out_axis),
    .out_mantissa      (base_mantissa),
    .out_exponent      (base_exponent),
    .out_sign          (base_sign),
    .out_zero          (base_zero),
    .out_step_mantissa (step_mantissa),
    .out_step3_mantissa (step3_mantissa),
    .out_step_exponent (step_exponent),
    .out_step_sign     (step_sign),
    .out_flagged       (base_flagged),
    .out_flagged_scale (flagged_scale),
    .node_scale        (node_scale)
  );

  // SLAB OPERANDS
  wire [1:0]  slab_slot = (base_out_axis == 2'd0) ? slot_q[5] : ((base_out_axis == 2'd1) ? slot_q[6] : slot_q[7]);
  wire [3:0]  slab_slot_hot = 4'd1 << slab_slot;
  wire [2:0]  slab_axis_hot = 3'd1 << base_out_axis;
  wire [11:0] slab_select;
  wire [767:0] planes_all;

  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : slab_slots
      for (ga = 0; ga < 3; ga = ga + 1) begin : slab_axes
        assign slab_select[3*gs+ga] = slab_slot_hot[gs] & slab_axis_hot[ga];
        assign planes_all[64*(3*gs+ga) +: 16]      = nodes[428*gs + 236 + 16*ga +: 16];
        assign planes_all[64*(3*gs+ga) + 16 +: 16] = nodes[428*gs + 236 + 48 + 16*ga +: 16];
        assign planes_all[64*(3*gs+ga) + 32 +: 16] = nodes[428*gs + 236 + 96 + 16*ga +: 16];
        assign planes_all[64*(3*gs+ga) + 48 +: 16] = nodes[428*gs + 236 + 144 + 16*ga +: 16];
      end
    end
  endgenerate

  wire [63:0] planes;

  rtu_select #(.WIDTH(64), .COUNT(12)) planes_select (
    .data   (planes_all),
    .select (slab_select),
    .result (planes)
  );

  wire         slab_valid;
  wire [111:0] slab_entry;
  wire [111:0] slab_exit;
  wire [3:0]   slab_cull;

  rtu_node_slab slab (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .in_valid         (base_out_valid),
    .in_axis          (base_out_axis),
    .in_mantissa      (base_mantissa),
    .in_exponent      (base_exponent),
    .in_sign          (base_sign),
    .in_zero          (base_zero),
    .in_step_mantissa (step_mantissa),
    .in_step3_mantissa (step3_mantissa),
    .in_step_exponent (step_exponent),
    .in_step_sign     (step_sign),
    .in_flagged       (base_flagged),
    .in_flagged_scale (flagged_scale),
    .node_scale       (node_scale),
    .planes           (planes),
    .out_valid        (slab_valid),
    .out_entry        (slab_entry),
    .out_exit         (slab_exit),
    .out_cull         (slab_cull)
  );

  // SORT OPERANDS
  // The scale is copied before the next node's base unit overwrites it.
  reg [9:0] sort_scale_q;

  always @(posedge clk) begin
    if (start_q[8])
      sort_scale_q <= node_scale;
  end

  wire [31:0] types_all;
  wire [7:0]  types;
  wire [31:0] tmin;

  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : sort_slots
      assign types_all[8*gs +: 8] = {nodes[428*gs + 207 +: 2], nodes[428*gs + 178 +: 2],
                                     nodes[428*gs + 149 +: 2], nodes[428*gs + 120 +: 2]};
    end
  endgenerate

  rtu_select #(.WIDTH(8), .COUNT(4)) types_select (
    .data   (types_all),
    .select (4'd1 << slot_q[10]),
    .result (types)
  );

  rtu_select #(.WIDTH(32), .COUNT(4)) tmin_select (
    .data   (ray_tmin),
    .select (4'd1 << slot_q[9]),
    .result (tmin)
  );

  rtu_node_sort sort (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .tmin_valid  (start_q[9]),
    .tmin        (tmin),
    .scale       (sort_scale_q),
    .in_valid    (slab_valid),
    .in_entry    (slab_entry),
    .in_exit     (slab_exit),
    .in_cull     (slab_cull),
    .types       (types),
    .out_valid   (result_valid),
    .out_hit     (result_hit),
    .out_rank    (result_rank),
    .out_entry   (result_entry)
  );

  assign early_valid = slab_valid;
  assign early_slot  = slot_q[10];
  assign result_slot = slot_q[11];

endmodule
