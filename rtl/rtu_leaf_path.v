// Leaf path: decompression, shear and watertight triangle test on shared units, one triangle every eight cycles.
module rtu_leaf_path (
  input          clk,
  input          rst_n,
  input          scan_enable,

  input          start_valid,
  output         start_ready,
  input  [1:0]   start_slot,
  input  [767:0] start_block,
  input  [95:0]  start_origin,
  input  [95:0]  start_shear,
  input  [5:0]   start_axes,
  output         block_release,

  output         result_valid,
  output [1:0]   result_slot,
  output         result_hit,
  output [31:0]  result_t,
  output [31:0]  result_u,
  output [31:0]  result_v,
  output [31:0]  result_id,
  output         result_last
);

  // Every triangle runs the same timetable on four adders (fa0..fa3), three multipliers (fm0..fm2),
  // one exact-difference unit and the reciprocal. Times count from the cycle after launch, and the
  // offsets of each unit's operations differ modulo 8, so triangles launched a multiple of eight
  // cycles apart never meet on a unit. A triangle shears its own three vertices (A, B, C in the
  // order of its index triple). In the names below x, y and z are the ray axes kx, ky and kz.
  // Results leave at t = 29, thirty cycles after the launch and thirty-one after start_fire.
  localparam RESULT_TIME = 29;

  // LAUNCH CONTROL
  // The ready and next-launch flags are registered from the next state of the launch counter, so
  // the selects that depend on them are early in the launch cycle. A block's first triangle
  // launches in the cycle after start_fire, like the others, so every launch reads its picks and
  // axes from registers and the vertex muxes never wait for the ready flag.
  reg  [RESULT_TIME:0] age;            // age[t]: a triangle launched t + 1 cycles ago
  reg  [4:0]           since_launch;   // saturates at 31
  reg                  busy;           // triangles of the current leaf remain to launch
  reg                  ready;
  reg                  next_launch;
  reg  [2:0]           triangle_index;
  reg  [2:0]           last_index;
  reg  [1:0]           slot;
  reg  [8:0]           axes_pick;     // one-hot kz, ky, kx

  assign start_ready = ready;

  wire [2:0]  start_pick_x = {start_axes[1:0] == 2'd2, start_axes[1:0] == 2'd1, start_axes[1:0] == 2'd0};
  wire [2:0]  start_pick_y = {start_axes[3:2] == 2'd2, start_axes[3:2] == 2'd1, start_axes[3:2] == 2'd0};
  wire [2:0]  start_pick_z = {start_axes[5:4] == 2'd2, start_axes[5:4] == 2'd1, start_axes[5:4] == 2'd0};

  wire start_fire = start_valid & ready;
  wire launch = next_launch;
  wire launch_window = next_launch;
  wire [2:0] launch_index = triangle_index + 3'd1;
  wire [2:0] block_last = start_block[110:108] - 3'd1;   // a count of 8 (or 0) gives eight triangles
  wire [2:0] launch_last = last_index;

  // A start fires when the counter reads 6 modulo 8, or 31 once the pipeline is empty, so that
  // its launch keeps the eight-cycle timetable.
  wire [4:0] since_next = launch ? 5'd0 : ((since_launch == 5'd31) ? 5'd31 : (since_launch + 5'd1));
  wire       busy_next = start_fire | (launch ? (launch_index != launch_last) : busy);
  wire       launch_following = busy_next & (since_next[2:0] == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      age <= {(RESULT_TIME + 1){1'b0}};
      since_launch <= 5'd31;
      busy <= 1'b0;
      ready <= 1'b0;
      next_launch <= 1'b0;
    end else begin
      age <= {age[RESULT_TIME-1:0], launch};
      since_launch <= since_next;
      busy <= busy_next;
      ready <= ~busy_next & ((since_next[2:0] == 3'd6) | (since_next == 5'd31));
      next_launch <= launch_following;
    end
  end

  always @(posedge clk) begin
    if (start_fire) begin
      triangle_index <= 3'd7;
    end else if (launch) begin
      triangle_index <= launch_index;
    end
    if (start_fire) begin
      last_index <= block_last;
      slot <= start_slot;
      axes_pick <= {start_pick_z, start_pick_y, start_pick_x};
    end
  end

  // TRIANGLE RECORD
  // Slot, id and last flag move down a chain every eight cycles until the result leaves.
  wire [31:0] launch_id = start_block[143:112] + {29'd0, launch_index};
  wire [1:0]  launch_slot = slot;
  wire        clk_info_0;
  wire        clk_info_1;
  reg  [34:0] info_0;
  reg  [34:0] info_1;
  reg  [34:0] info_2;
  reg  [34:0] info_3;

  rtu_clock_gate u_gate_info_0 (.clk (clk), .enable (launch), .test_enable (scan_enable), .gated_clk (clk_info_0));
  rtu_clock_gate u_gate_info_1 (.clk (clk), .enable (age[7]), .test_enable (scan_enable), .gated_clk (clk_info_1));

  always @(posedge clk_info_0) begin
    info_0 <= {launch_index == launch_last, launch_slot, launch_id};
  end

  always @(posedge clk_info_1) begin
    info_1 <= info_0;
  end

  // The block, origin, shear and axes are read up to t = 6 of a leaf's last triangle.
  assign block_release = age[7] & info_0[34];

  // VERTEX SELECTION
  // The index triple of the next triangle is fetched ahead and kept as one-hot vertex picks, so
  // the vertex muxes start from registers.
  function [23:0] triple_picks;
    input [8:0] value;
    begin
      triple_picks = {8'd1 << value[8:6], 8'd1 << value[5:3], 8'd1 << value[2:0]};
    end
  endfunction

  // held_picks is loaded one cycle ahead with the picks of the next cycle: triangle 0 at
  // start_fire, the following triangle before its launch, else those of the triangle in flight.
  reg  [23:0] held_picks;
  reg  [23:0] current_picks;
  wire [2:0]  following_index = triangle_index + 3'd1;
  wire [23:0] block_picks = triple_picks(start_block[152:144]);
  wire [23:0] picks = held_picks;

  always @(posedge clk) begin
    if (launch) begin
      current_picks <= picks;
    end
    if (start_fire) begin
      held_picks <= block_picks;
    end else if (launch_following) begin
      held_picks <= triple_picks(start_block[144 + 9 * following_index +: 9]);
    end else if (launch) begin
      held_picks <= picks;
    end else begin
      held_picks <= current_picks;
    end
  end

  function [47:0] pick_vertex;
    input [7:0]   pick;
    input [383:0] vertices;
    integer j;
    begin
      pick_vertex = 48'd0;
      for (j = 0; j < 8; j = j + 1) begin
        pick_vertex = pick_vertex | ({48{pick[j]}} & vertices[48 * j +: 48]);
      end
    end
  endfunction

  wire [47:0] vertex_a = pick_vertex(picks[7:0], start_block[639:256]);
  wire [47:0] vertex_b = pick_vertex(picks[15:8], start_block[639:256]);
  wire [47:0] vertex_c = pick_vertex(picks[23:16], start_block[639:256]);
  wire [2:0]  pick_x = axes_pick[2:0];
  wire [2:0]  pick_y = axes_pick[5:3];
  wire [2:0]  pick_z = axes_pick[8:6];

  function [15:0] pick_field;
    input [2:0]  pick;
    input [47:0] vertex;
    begin
      pick_field = ({16{pick[0]}} & vertex[15:0]) | ({16{pick[1]}} & vertex[31:16]) | ({16{pick[2]}} & vertex[47:32]);
    end
  endfunction

  // OFFSET CONVERSION
  // Four converters load the offsets one cycle ahead of the decompression adds that use them:
  // the z offsets and B's y at launch, A's x and y and B's x at t = 0, C's x and y at t = 1 and 2.
  wire [15:0] convert_in_0 = ({16{launch_window}} & pick_field(pick_z, vertex_a))
                           | ({16{age[0]}} & pick_field(pick_x, vertex_a));
  wire [15:0] convert_in_1 = ({16{launch_window}} & pick_field(pick_z, vertex_b))
                           | ({16{age[0]}} & pick_field(pick_y, vertex_a));
  wire [15:0] convert_in_2 = ({16{launch_window}} & pick_field(pick_z, vertex_c))
                           | ({16{age[0]}} & pick_field(pick_x, vertex_b));
  wire [15:0] convert_in_3 = ({16{launch_window}} & pick_field(pick_y, vertex_b))
                           | ({16{age[1]}} & pick_field(pick_x, vertex_c))
                           | ({16{age[2]}} & pick_field(pick_y, vertex_c));
  wire [7:0]  block_exponent = start_block[103:96];
  wire [31:0] converted_0;
  wire [31:0] converted_1;
  wire [31:0] converted_2;
  wire [31:0] converted_3;
  wire        clk_offset_012;
  wire        clk_offset_3;
  reg  [31:0] offset_0;
  reg  [31:0] offset_1;
  reg  [31:0] offset_2;
  reg  [31:0] offset_3;

  rtu_leaf_offset u_offset_0 (.offset (convert_in_0), .exponent (block_exponent), .value (converted_0));
  rtu_leaf_offset u_offset_1 (.offset (convert_in_1), .exponent (block_exponent), .value (converted_1));
  rtu_leaf_offset u_offset_2 (.offset (convert_in_2), .exponent (block_exponent), .value (converted_2));
  rtu_leaf_offset u_offset_3 (.offset (convert_in_3), .exponent (block_exponent), .value (converted_3));

  rtu_clock_gate u_gate_offset_012 (
    .clk (clk), .enable (launch | age[0]), .test_enable (scan_enable), .gated_clk (clk_offset_012)
  );
  rtu_clock_gate u_gate_offset_3 (
    .clk (clk), .enable (launch | age[1] | age[2]), .test_enable (scan_enable), .gated_clk (clk_offset_3)
  );

  always @(posedge clk_offset_012) begin
    offset_0 <= converted_0;
    offset_1 <= converted_1;
    offset_2 <= converted_2;
  end

  always @(posedge clk_offset_3) begin
    offset_3 <= converted_3;
  end

  // RAY AND BLOCK CONSTANTS
  // Anchors and origins are picked by one-hot copies of the axes, one set each, to keep the
  // select fanout low.
  reg  [2:0]  anchor_pick_x;
  reg  [2:0]  anchor_pick_y;
  reg  [2:0]  anchor_pick_z;
  reg  [2:0]  origin_pick_x;
  reg  [2:0]  origin_pick_y;
  reg  [2:0]  origin_pick_z;

  (* keep *)
  always @(posedge clk) begin
    if (start_fire) begin
      anchor_pick_x <= start_pick_x;
      anchor_pick_y <= start_pick_y;
      anchor_pick_z <= start_pick_z;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (start_fire) begin
      origin_pick_x <= start_pick_x;
      origin_pick_y <= start_pick_y;
      origin_pick_z <= start_pick_z;
    end
  end

  wire [31:0] anchor_x = ({32{anchor_pick_x[0]}} & start_block[31:0])
                       | ({32{anchor_pick_x[1]}} & start_block[63:32])
                       | ({32{anchor_pick_x[2]}} & start_block[95:64]);
  wire [31:0] anchor_y = ({32{anchor_pick_y[0]}} & start_block[31:0])
                       | ({32{anchor_pick_y[1]}} & start_block[63:32])
                       | ({32{anchor_pick_y[2]}} & start_block[95:64]);
  wire [31:0] anchor_z = ({32{anchor_pick_z[0]}} & start_block[31:0])
                       | ({32{anchor_pick_z[1]}} & start_block[63:32])
                       | ({32{anchor_pick_z[2]}} & start_block[95:64]);
  wire [31:0] origin_x = ({32{origin_pick_x[0]}} & start_origin[31:0])
                       | ({32{origin_pick_x[1]}} & start_origin[63:32])
                       | ({32{origin_pick_x[2]}} & start_origin[95:64]);
  wire [31:0] origin_y = ({32{origin_pick_y[0]}} & start_origin[31:0])
                       | ({32{origin_pick_y[1]}} & start_origin[63:32])
                       | ({32{origin_pick_y[2]}} & start_origin[95:64]);
  wire [31:0] origin_z = ({32{origin_pick_z[0]}} & start_origin[31:0])
                       | ({32{origin_pick_z[1]}} & start_origin[63:32])
                       | ({32{origin_pick_z[2]}} & start_origin[95:64]);
  wire [31:0] shear_x = start_shear[31:0];
  wire [31:0] shear_y = start_shear[63:32];
  wire [31:0] shear_z = start_shear[95:64];

  // UNIT OUTPUTS
  wire [31:0] fa0_out;
  wire [31:0] fa1_out;
  wire [31:0] fa2_out;
  wire [31:0] fa3_out;
  wire [31:0] fm0_out;
  wire [31:0] fm1_out;
  wire [31:0] fm2_out;
  wire [62:0] fm0_product;
  wire [62:0] fm1_product;
  wire [62:0] fm2_product;
  wire [31:0] cross_out;
  wire [31:0] rcp_out;

  // HOLDING REGISTERS
  // A result is held where its unit produces another result before the last use. Each group loads
  // at one time of the timetable through its own clock gate.
  wire        clk_hold_2;
  wire        clk_hold_4;
  wire        clk_hold_5;
  wire        clk_hold_6;
  wire        clk_hold_8;
  wire        clk_hold_9;
  wire        clk_hold_10;
  wire        clk_hold_12;
  wire        clk_hold_14;
  wire        clk_hold_15;
  wire        clk_hold_16;
  wire        clk_hold_17;
  wire        clk_hold_18;
  wire        clk_hold_19;
  wire        clk_hold_22;
  wire        clk_hold_23;
  wire        clk_hold_24;
  wire        clk_hold_26;
  reg  [31:0] hold_dyb;
  reg  [31:0] hold_sza;
  reg  [31:0] hold_szb;
  reg  [31:0] hold_szc;
  reg  [31:0] hold_sxa;
  reg  [31:0] hold_sya;
  reg  [31:0] hold_sxb;
  reg  [31:0] hold_syb;
  reg  [31:0] hold_xa;
  reg  [31:0] hold_ya;
  reg  [31:0] hold_xb;
  reg  [31:0] hold_yb;
  reg  [31:0] hold_xc;
  reg  [31:0] hold_za;
  reg  [31:0] hold_zb;
  reg  [31:0] hold_zc;
  reg  [62:0] hold_pw1;
  reg  [62:0] hold_pw2;
  reg  [31:0] hold_u;
  reg  [31:0] hold_v1;
  reg  [31:0] hold_v2;
  reg  [31:0] hold_w1;
  reg  [31:0] hold_w2;
  reg  [31:0] hold_tu;
  reg  [31:0] hold_tv;
  reg  [31:0] hold_tw;
  reg  [31:0] hold_big_t;
  reg  [11:0] direction_0;
  reg  [11:0] direction_1;
  reg         inside_0;
  reg         inside_1;
  wire [11:0] direction_now;   // per edge {x rises, x falls, y rises, y falls}, edges U, V, W from bit 0
  wire        inside_now;

  rtu_clock_gate u_gate_hold_2 (.clk (clk), .enable (age[2]), .test_enable (scan_enable), .gated_clk (clk_hold_2));
  rtu_clock_gate u_gate_hold_4 (.clk (clk), .enable (age[4]), .test_enable (scan_enable), .gated_clk (clk_hold_4));
  rtu_clock_gate u_gate_hold_5 (.clk (clk), .enable (age[5]), .test_enable (scan_enable), .gated_clk (clk_hold_5));
  rtu_clock_gate u_gate_hold_6 (.clk (clk), .enable (age[6]), .test_enable (scan_enable), .gated_clk (clk_hold_6));
  rtu_clock_gate u_gate_hold_8 (.clk (clk), .enable (age[8]), .test_enable (scan_enable), .gated_clk (clk_hold_8));
  rtu_clock_gate u_gate_hold_9 (.clk (clk), .enable (age[9]), .test_enable (scan_enable), .gated_clk (clk_hold_9));
  rtu_clock_gate u_gate_hold_10 (.clk (clk), .enable (age[10]), .test_enable (scan_enable), .gated_clk (clk_hold_10));
  rtu_clock_gate u_gate_hold_12 (.clk (clk), .enable (age[12]), .test_enable (scan_enable), .gated_clk (clk_hold_12));
  rtu_clock_gate u_gate_hold_14 (.clk (clk), .enable (age[14]), .test_enable (scan_enable), .gated_clk (clk_hold_14));
  rtu_clock_gate u_gate_hold_15 (.clk (clk), .enable (age[15]), .test_enable (scan_enable), .gated_clk (clk_hold_15));
  rtu_clock_gate u_gate_hold_16 (.clk (clk), .enable (age[16]), .test_enable (scan_enable), .gated_clk (clk_hold_16));
  rtu_clock_gate u_gate_hold_17 (.clk (clk), .enable (age[17]), .test_enable (scan_enable), .gated_clk (clk_hold_17));
  rtu_clock_gate u_gate_hold_18 (.clk (clk), .enable (age[18]), .test_enable (scan_enable), .gated_clk (clk_hold_18));
  rtu_clock_gate u_gate_hold_19 (.clk (clk), .enable (age[19]), .test_enable (scan_enable), .gated_clk (clk_hold_19));
  rtu_clock_gate u_gate_hold_22 (.clk (clk), .enable (age[22]), .test_enable (scan_enable), .gated_clk (clk_hold_22));
  rtu_clock_gate u_gate_hold_23 (.clk (clk), .enable (age[23]), .test_enable (scan_enable), .gated_clk (clk_hold_23));
  rtu_clock_gate u_gate_hold_24 (.clk (clk), .enable (age[24]), .test_enable (scan_enable), .gated_clk (clk_hold_24));
  rtu_clock_gate u_gate_hold_26 (.clk (clk), .enable (age[26]), .test_enable (scan_enable), .gated_clk (clk_hold_26));

  always @(posedge clk_hold_2) begin
    hold_dyb <= fa3_out;
  end

  always @(posedge clk_hold_4) begin
    hold_sza <= fa0_out;
    hold_szb <= fa1_out;
    hold_szc <= fa2_out;
  end

  always @(posedge clk_hold_5) begin
    hold_sxa <= fa0_out;
    hold_sya <= fa1_out;
    hold_sxb <= fa2_out;
  end

  always @(posedge clk_hold_6) begin
    hold_syb <= fa0_out;
  end

  always @(posedge clk_hold_8) begin
    hold_xa <= fa0_out;
    hold_ya <= fa1_out;
    hold_xb <= fa2_out;
    hold_za <= fm0_out;
    hold_zb <= fm1_out;
    hold_zc <= fm2_out;
  end

  always @(posedge clk_hold_9) begin
    hold_yb <= fa0_out;
    hold_xc <= fa1_out;
    direction_0 <= direction_now;
  end

  always @(posedge clk_hold_10) begin
    hold_pw1 <= fm0_product;
  end

  always @(posedge clk_hold_12) begin
    hold_pw2 <= fm1_product;
  end

  always @(posedge clk_hold_14) begin
    hold_u <= cross_out;
  end

  always @(posedge clk_hold_15) begin
    hold_v1 <= cross_out;
    info_2 <= info_1;
  end

  always @(posedge clk_hold_16) begin
    hold_w1 <= cross_out;
    direction_1 <= direction_0;
  end

  always @(posedge clk_hold_17) begin
    hold_tu <= fm0_out;
    hold_tv <= fm1_out;
  end

  always @(posedge clk_hold_18) begin
    hold_tw <= fm1_out;
  end

  always @(posedge clk_hold_19) begin
    inside_0 <= inside_now;
  end

  always @(posedge clk_hold_22) begin
    hold_v2 <= hold_v1;
  end

  always @(posedge clk_hold_23) begin
    hold_w2 <= hold_w1;
    info_3 <= info_2;
  end

  always @(posedge clk_hold_24) begin
    hold_big_t <= fa3_out;
  end

  always @(posedge clk_hold_26) begin
    inside_1 <= inside_0;
  end

  // OPERAND SELECTS
  // Each operand mux has its own one-hot select register, loaded one cycle ahead from the age
  // vector. The copies are kept apart so that no age bit drives every mux in the path.
  reg  [6:0]  fa0_a_select;
  reg  [4:0]  fa0_b_select;
  reg  [4:0]  fa1_a_select;
  reg  [4:0]  fa1_b_select;
  reg  [5:0]  fa2_a_select;
  reg  [4:0]  fa2_b_select;
  reg  [4:0]  fa3_a_select;
  reg  [2:0]  fa3_b_select;
  reg  [7:0]  fm0_a_select;
  reg  [6:0]  fm0_b_select;
  reg  [6:0]  fm1_a_select;
  reg  [7:0]  fm1_b_select;
  reg  [4:0]  fm2_a_select;
  reg  [3:0]  fm2_b_select;
  reg  [2:0]  cross_first_select;
  reg  [2:0]  cross_second_select;

  (* keep *)
  always @(posedge clk) begin
    fa0_a_select <= {age[6], age[5], age[4], age[3], age[1] | age[2], age[0], launch};
  end

  (* keep *)
  always @(posedge clk) begin
    fa0_b_select <= {age[5] | age[6], age[3] | age[4], age[2], age[1], launch | age[0]};
  end

  (* keep *)
  always @(posedge clk) begin
    fa1_a_select <= {age[5], age[3], age[1] | age[2] | age[6], age[0], launch};
  end

  (* keep *)
  always @(posedge clk) begin
    fa1_b_select <= {age[5] | age[6], age[3], age[2], age[1], launch | age[0]};
  end

  (* keep *)
  always @(posedge clk) begin
    fa2_a_select <= {age[19], age[6], age[5], age[1] | age[2], age[0], launch};
  end

  (* keep *)
  always @(posedge clk) begin
    fa2_b_select <= {age[19], age[5] | age[6], age[2], age[1], launch | age[0]};
  end

  (* keep *)
  always @(posedge clk) begin
    fa3_a_select <= {age[21], age[16], age[14], age[1], launch | age[2]};
  end

  (* keep *)
  always @(posedge clk) begin
    fa3_b_select <= {age[21], age[14] | age[16], launch | age[1] | age[2]};
  end

  (* keep *)
  always @(posedge clk) begin
    fm0_a_select <= {age[26], age[14], age[9], age[8], age[7], age[5], age[4], age[3]};
  end

  (* keep *)
  always @(posedge clk) begin
    fm0_b_select <= {age[26], age[14], age[9], age[7], age[5], age[4], age[3] | age[8]};
  end

  (* keep *)
  always @(posedge clk) begin
    fm1_a_select <= {age[26], age[14] | age[15], age[9], age[8], age[5], age[4], age[3]};
  end

  (* keep *)
  always @(posedge clk) begin
    fm1_b_select <= {age[26], age[15], age[14], age[9], age[8], age[5], age[4], age[3]};
  end

  (* keep *)
  always @(posedge clk) begin
    fm2_a_select <= {age[26], age[8], age[5], age[4], age[3]};
  end

  (* keep *)
  always @(posedge clk) begin
    fm2_b_select <= {age[26], age[8], age[4] | age[5], age[3]};
  end

  (* keep *)
  always @(posedge clk) begin
    cross_first_select <= {age[12], age[11], age[10]};
  end

  (* keep *)
  always @(posedge clk) begin
    cross_second_select <= {age[12], age[11], age[10]};
  end

  // ADDER 0
  wire        fa0_valid = |age[7:0];
  wire        fa0_subtract = ~age[0] & ~age[1];
  wire [31:0] fa0_a = ({32{fa0_a_select[0]}} & anchor_z)
                    | ({32{fa0_a_select[1]}} & anchor_x)
                    | ({32{fa0_a_select[2]}} & fa0_out)
                    | ({32{fa0_a_select[3]}} & hold_dyb)
                    | ({32{fa0_a_select[4]}} & fa3_out)
                    | ({32{fa0_a_select[5]}} & hold_sxa)
                    | ({32{fa0_a_select[6]}} & hold_syb);
  wire [31:0] fa0_b = ({32{fa0_b_select[0]}} & offset_0)
                    | ({32{fa0_b_select[1]}} & origin_z)
                    | ({32{fa0_b_select[2]}} & origin_x)
                    | ({32{fa0_b_select[3]}} & origin_y)
                    | ({32{fa0_b_select[4]}} & fm0_out);

  rtu_fp_add u_fa0 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa0_valid), .in_subtract (fa0_subtract),
    .in_a (fa0_a), .in_b (fa0_b), .out_sum (fa0_out)
  );

  // ADDER 1
  wire        fa1_valid = age[0] | age[1] | age[2] | age[3] | age[4] | age[6] | age[7];
  wire        fa1_subtract = ~age[0] & ~age[1];
  wire [31:0] fa1_a = ({32{fa1_a_select[0]}} & anchor_z)
                    | ({32{fa1_a_select[1]}} & anchor_y)
                    | ({32{fa1_a_select[2]}} & fa1_out)
                    | ({32{fa1_a_select[3]}} & fa3_out)
                    | ({32{fa1_a_select[4]}} & hold_sya);
  wire [31:0] fa1_b = ({32{fa1_b_select[0]}} & offset_1)
                    | ({32{fa1_b_select[1]}} & origin_z)
                    | ({32{fa1_b_select[2]}} & origin_y)
                    | ({32{fa1_b_select[3]}} & origin_x)
                    | ({32{fa1_b_select[4]}} & fm1_out);

  rtu_fp_add u_fa1 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa1_valid), .in_subtract (fa1_subtract),
    .in_a (fa1_a), .in_b (fa1_b), .out_sum (fa1_out)
  );

  // ADDER 2
  wire        fa2_valid = age[0] | age[1] | age[2] | age[3] | age[6] | age[7] | age[20];
  wire        fa2_subtract = age[2] | age[3] | age[6] | age[7];
  wire [31:0] fa2_a = ({32{fa2_a_select[0]}} & anchor_z)
                    | ({32{fa2_a_select[1]}} & anchor_x)
                    | ({32{fa2_a_select[2]}} & fa2_out)
                    | ({32{fa2_a_select[3]}} & hold_sxb)
                    | ({32{fa2_a_select[4]}} & fa0_out)
                    | ({32{fa2_a_select[5]}} & hold_tu);
  wire [31:0] fa2_b = ({32{fa2_b_select[0]}} & offset_2)
                    | ({32{fa2_b_select[1]}} & origin_z)
                    | ({32{fa2_b_select[2]}} & origin_x)
                    | ({32{fa2_b_select[3]}} & fm2_out)
                    | ({32{fa2_b_select[4]}} & hold_tv);

  rtu_fp_add u_fa2 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa2_valid), .in_subtract (fa2_subtract),
    .in_a (fa2_a), .in_b (fa2_b), .out_sum (fa2_out)
  );

  // ADDER 3
  wire        fa3_valid = age[0] | age[2] | age[3] | age[15] | age[17] | age[22];
  wire [31:0] fa3_a = ({32{fa3_a_select[0]}} & anchor_y)
                    | ({32{fa3_a_select[1]}} & anchor_x)
                    | ({32{fa3_a_select[2]}} & hold_u)
                    | ({32{fa3_a_select[3]}} & fa3_out)
                    | ({32{fa3_a_select[4]}} & fa2_out);
  wire [31:0] fa3_b = ({32{fa3_b_select[0]}} & offset_3)
                    | ({32{fa3_b_select[1]}} & cross_out)
                    | ({32{fa3_b_select[2]}} & hold_tw);

  rtu_fp_add u_fa3 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa3_valid), .in_subtract (1'b0),
    .in_a (fa3_a), .in_b (fa3_b), .out_sum (fa3_out)
  );

  // MULTIPLIER 0
  wire        fm0_valid = age[4] | age[5] | age[6] | age[8] | age[9] | age[10] | age[15] | age[27];
  wire        fm0_exact = age[8] | age[9] | age[10];
  wire [31:0] fm0_a = ({32{fm0_a_select[0]}} & shear_x)
                    | ({32{fm0_a_select[1]}} & shear_y)
                    | ({32{fm0_a_select[2]}} & shear_z)
                    | ({32{fm0_a_select[3]}} & fa2_out)
                    | ({32{fm0_a_select[4]}} & fa1_out)
                    | ({32{fm0_a_select[5]}} & hold_ya)
                    | ({32{fm0_a_select[6]}} & hold_u)
                    | ({32{fm0_a_select[7]}} & hold_big_t);
  wire [31:0] fm0_b = ({32{fm0_b_select[0]}} & fa0_out)
                    | ({32{fm0_b_select[1]}} & hold_szb)
                    | ({32{fm0_b_select[2]}} & hold_sza)
                    | ({32{fm0_b_select[3]}} & fa1_out)
                    | ({32{fm0_b_select[4]}} & hold_xc)
                    | ({32{fm0_b_select[5]}} & hold_za)
                    | ({32{fm0_b_select[6]}} & rcp_out);

  rtu_fp_mul u_fm0 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fm0_valid), .in_exact (fm0_exact),
    .in_a (fm0_a), .in_b (fm0_b), .out_rounded (fm0_out), .out_product (fm0_product)
  );

  // MULTIPLIER 1
  wire        fm1_valid = age[4] | age[5] | age[6] | age[9] | age[10] | age[15] | age[16] | age[27];
  wire        fm1_exact = age[9] | age[10];
  wire [31:0] fm1_a = ({32{fm1_a_select[0]}} & shear_y)
                    | ({32{fm1_a_select[1]}} & shear_x)
                    | ({32{fm1_a_select[2]}} & shear_z)
                    | ({32{fm1_a_select[3]}} & fa2_out)
                    | ({32{fm1_a_select[4]}} & hold_yb)
                    | ({32{fm1_a_select[5]}} & cross_out)
                    | ({32{fm1_a_select[6]}} & hold_v2);
  wire [31:0] fm1_b = ({32{fm1_b_select[0]}} & fa0_out)
                    | ({32{fm1_b_select[1]}} & hold_szc)
                    | ({32{fm1_b_select[2]}} & hold_szb)
                    | ({32{fm1_b_select[3]}} & hold_xb)
                    | ({32{fm1_b_select[4]}} & hold_xa)
                    | ({32{fm1_b_select[5]}} & hold_zb)
                    | ({32{fm1_b_select[6]}} & hold_zc)
                    | ({32{fm1_b_select[7]}} & rcp_out);

  rtu_fp_mul u_fm1 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fm1_valid), .in_exact (fm1_exact),
    .in_a (fm1_a), .in_b (fm1_b), .out_rounded (fm1_out), .out_product (fm1_product)
  );

  // MULTIPLIER 2
  wire        fm2_valid = age[4] | age[5] | age[6] | age[9] | age[27];
  wire        fm2_exact = age[9];
  wire [31:0] fm2_a = ({32{fm2_a_select[0]}} & shear_x)
                    | ({32{fm2_a_select[1]}} & shear_y)
                    | ({32{fm2_a_select[2]}} & shear_z)
                    | ({32{fm2_a_select[3]}} & hold_xa)
                    | ({32{fm2_a_select[4]}} & hold_w2);
  wire [31:0] fm2_b = ({32{fm2_b_select[0]}} & fa1_out)
                    | ({32{fm2_b_select[1]}} & hold_szc)
                    | ({32{fm2_b_select[2]}} & fa2_out)
                    | ({32{fm2_b_select[3]}} & rcp_out);

  rtu_fp_mul u_fm2 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fm2_valid), .in_exact (fm2_exact),
    .in_a (fm2_a), .in_b (fm2_b), .out_rounded (fm2_out), .out_product (fm2_product)
  );

  // EDGE FUNCTIONS
  // U = Cx By - Cy Bx at t = 11, V = Ax Cy - Ay Cx at 12, W = Bx Ay - By Ax at 13.
  wire        cross_valid = age[11] | age[12] | age[13];
  wire [62:0] cross_first = ({63{cross_first_select[0]}} & fm0_product)
                          | ({63{cross_first_select[1]}} & fm2_product)
                          | ({63{cross_first_select[2]}} & hold_pw1);
  wire [62:0] cross_second = ({63{cross_second_select[0]}} & fm1_product)
                           | ({63{cross_second_select[1]}} & fm0_product)
                           | ({63{cross_second_select[2]}} & hold_pw2);

  rtu_fp_cross u_cross (
    .clk (clk), .scan_enable (scan_enable), .in_valid (cross_valid),
    .in_first (cross_first), .in_second (cross_second), .out_difference (cross_out)
  );

  // RECIPROCAL OF THE DETERMINANT
  // The result is ready at t = 27, when all three multipliers are free.
  rtu_rcp #(.STEPS_PER_STAGE(2), .SHARED(1)) u_rcp (
    .clk (clk), .scan_enable (scan_enable), .in_valid (age[19]), .in_operand (fa3_out),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_result (rcp_out)
  );

  // EDGE DIRECTIONS
  // Vertex coordinates are compared at t = 9 for the top-left rule of edges B->C, C->A and A->B.
  wire [31:0] x_a = hold_xa;
  wire [31:0] y_a = hold_ya;
  wire [31:0] x_b = hold_xb;
  wire [31:0] y_b = fa0_out;
  wire [31:0] x_c = fa1_out;
  wire [31:0] y_c = fa2_out;

  rtu_fp_compare u_compare_ux (.in_a (x_b), .in_b (x_c), .out_less (direction_now[3]), .out_greater (direction_now[2]));
  rtu_fp_compare u_compare_uy (.in_a (y_b), .in_b (y_c), .out_less (direction_now[1]), .out_greater (direction_now[0]));
  rtu_fp_compare u_compare_vx (.in_a (x_c), .in_b (x_a), .out_less (direction_now[7]), .out_greater (direction_now[6]));
  rtu_fp_compare u_compare_vy (.in_a (y_c), .in_b (y_a), .out_less (direction_now[5]), .out_greater (direction_now[4]));
  rtu_fp_compare u_compare_wx (.in_a (x_a), .in_b (x_b), .out_less (direction_now[11]), .out_greater (direction_now[10]));
  rtu_fp_compare u_compare_wy (.in_a (y_a), .in_b (y_b), .out_less (direction_now[9]), .out_greater (direction_now[8]));

  // INSIDE TEST
  // The determinant leaves adder 3 at t = 19 and is judged with the three edge functions.
  wire        det_negative = fa3_out[31];
  wire        det_zero = (fa3_out[30:23] == 8'd0);
  wire        zero_u = (hold_u[30:23] == 8'd0);
  wire        zero_v = (hold_v1[30:23] == 8'd0);
  wire        zero_w = (hold_w1[30:23] == 8'd0);
  wire        inside_u;
  wire        inside_v;
  wire        inside_w;

  rtu_leaf_tie u_tie_u (
    .edge_negative (hold_u[31]), .edge_zero (zero_u), .det_negative (det_negative),
    .x_rises (direction_1[3]), .x_falls (direction_1[2]), .y_rises (direction_1[1]), .y_falls (direction_1[0]),
    .out_inside (inside_u)
  );
  rtu_leaf_tie u_tie_v (
    .edge_negative (hold_v1[31]), .edge_zero (zero_v), .det_negative (det_negative),
    .x_rises (direction_1[7]), .x_falls (direction_1[6]), .y_rises (direction_1[5]), .y_falls (direction_1[4]),
    .out_inside (inside_v)
  );
  rtu_leaf_tie u_tie_w (
    .edge_negative (hold_w1[31]), .edge_zero (zero_w), .det_negative (det_negative),
    .x_rises (direction_1[11]), .x_falls (direction_1[10]), .y_rises (direction_1[9]), .y_falls (direction_1[8]),
    .out_inside (inside_w)
  );

  assign inside_now = inside_u & inside_v & inside_w & ~det_zero;

  // RESULT
  assign result_valid = age[RESULT_TIME];
  assign result_t = fm0_out;
  assign result_u = fm1_out;
  assign result_v = fm2_out;
  assign result_hit = inside_1 & (fm0_out[30:23] != 8'hff);
  assign result_id = info_3[31:0];
  assign result_slot = info_3[33:32];
  assign result_last = info_3[34];

endmodule
