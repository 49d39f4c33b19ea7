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

  output          result_valid,
  output [1:0]    result_slot,
  output [3:0]    result_hit,
  output [7:0]    result_rank,
  output [63:0]   result_entry
);

  // ISSUE
  // start_q[k] marks the node started k cycles ago. Axis a of that node is in the base
  // unit's first stage at k = a and in the slab unit's shift stage at k = a + 5.
  reg [9:0]  start_q;
  reg [1:0]  slot_q [0:11];
  reg [1:0]  pointer_q;

  wire can_start = ~(start_q[0] | start_q[1] | start_q[2]);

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

  wire start = can_start & pick_valid;

  assign node_taken = start ? (4'd1 << pick) : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q   <= 10'd0;
      pointer_q <= 2'd0;
    end else begin
      start_q <= {start_q[8:0], start};
      if (start)
        pointer_q <= pick + 2'd1;
    end
  end

  always @(posedge clk) begin
    slot_q[0] <= pick;
    for (i = 1; i < 12; i = i + 1) begin
      slot_q[i] <= slot_q[i-1];
    end
  end

  // BASE OPERANDS
  // Exactly one of start_q[2:0] is set while the base unit takes an axis, and it names the axis.
  wire       base_valid = start_q[0] | start_q[1] | start_q[2];
  wire [1:0] base_axis  = start_q[0] ? 2'd0 : (start_q[1] ? 2'd1 : 2'd2);
  wire [1:0] base_slot  = start_q[0] ? slot_q[0] : (start_q[1] ? slot_q[1] : slot_q[2]);
  wire [3:0] base_slot_hot = 4'd1 << base_slot;

  wire [11:0]  base_select;
  wire [383:0] node_origin_all;
  wire [95:0]  node_exponent_all;
  wire [383:0] ray_origin_all;
  wire [383:0] inv_dir_all;

  genvar gs;
  genvar ga;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : base_slots
      for (ga = 0; ga < 3; ga = ga + 1) begin : base_axes
        assign base_select[3*gs+ga]                 = base_slot_hot[gs] & start_q[ga];
        assign node_origin_all[32*(3*gs+ga) +: 32]  = nodes[428*gs + 32*ga +: 32];
        assign node_exponent_all[8*(3*gs+ga) +: 8]  = nodes[428*gs + 96 + 8*ga +: 8];
        assign ray_origin_all[32*(3*gs+ga) +: 32]   = ray_origin[96*gs + 32*ga +: 32];
        assign inv_dir_all[32*(3*gs+ga) +: 32]      = ray_inv_dir[96*gs + 32*ga +: 32];
      end
    end
  endgenerate

  wire [31:0] node_origin;
  wire [7:0]  node_exponent;
  wire [31:0] origin;
  wire [31:0] inv_dir;

  rtu_select #(.WIDTH(32), .COUNT(12)) node_origin_select (
    .data   (node_origin_all),
    .select (base_select),
    .result (node_origin)
  );

  rtu_select #(.WIDTH(8), .COUNT(12)) node_exponent_select (
    .data   (node_exponent_all),
    .select (base_select),
    .result (node_exponent)
  );

  rtu_select #(.WIDTH(32), .COUNT(12)) ray_origin_select (
    .data   (ray_origin_all),
    .select (base_select),
    .result (origin)
  );

  rtu_select #(.WIDTH(32), .COUNT(12)) inv_dir_select (
    .data   (inv_dir_all),
    .select (base_select),
    .result (inv_dir)
  );

  wire flagged = |(base_select & {ray_zero[11:9], ray_zero[8:6], ray_zero[5:3], ray_zero[2:0]});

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

  assign result_slot = slot_q[11];

endmodule
