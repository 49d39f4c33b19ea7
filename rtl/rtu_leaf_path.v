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
  // Results leave at t = 29, thirty cycles after start_valid.
  localparam RESULT_TIME = 29;

  // LAUNCH CONTROL
  reg  [RESULT_TIME:0] age;            // age[t]: a triangle launched t + 1 cycles ago
  reg  [4:0]           since_launch;   // saturates at 31
  reg                  busy;           // triangles of the current leaf remain to launch
  reg  [2:0]           triangle_index;
  reg  [2:0]           last_index;
  reg  [1:0]           slot;
  reg  [5:0]           axes;

  wire start_allowed = (since_launch[2:0] == 3'd7) | (since_launch == 5'd31);
  assign start_ready = ~busy & start_allowed;

  wire start_fire = start_valid & start_ready;
  wire next_launch = busy & (since_launch[2:0] == 3'd7);
  wire launch = start_fire | next_launch;
  wire [2:0] launch_index = start_fire ? 3'd0 : (triangle_index + 3'd1);
  wire [2:0] block_last = start_block[110:108] - 3'd1;   // a count of 8 (or 0) gives eight triangles
  wire [2:0] launch_last = start_fire ? block_last : last_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      age <= {(RESULT_TIME + 1){1'b0}};
      since_launch <= 5'd31;
      busy <= 1'b0;
    end else begin
      age <= {age[RESULT_TIME-1:0], launch};
      if (launch) begin
        since_launch <= 5'd0;
      end else if (since_launch != 5'd31) begin
        since_launch <= since_launch + 5'd1;
      end
      if (launch) begin
        busy <= (launch_index != launch_last);
      end
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      triangle_index <= launch_index;
    end
    if (start_fire) begin
      last_index <= block_last;
      slot <= start_slot;
      axes <= start_axes;
    end
  end

  // TRIANGLE RECORD
  // Slot, id and last flag move down a chain every eight cycles until the result leaves.
  wire [31:0] launch_id = start_block[143:112] + {29'd0, launch_index};
  wire [1:0]  launch_slot = start_fire ? start_slot : slot;
  wire [34:0] info_0;
  wire [34:0] info_1;
  wire [34:0] info_2;
  wire [34:0] info_3;
  wire        info_last_0 = info_0[34];

  // The block, origin, shear and axes are read up to t = 6 of a leaf's last triangle.
  assign block_release = age[7] & info_last_0;

  rtu_leaf_hold #(.WIDTH(35)) u_info_0 (
    .clk (clk), .scan_enable (scan_enable), .load (launch),
    .d ({launch_index == launch_last, launch_slot, launch_id}), .q (info_0)
  );
  rtu_leaf_hold #(.WIDTH(35)) u_info_1 (
    .clk (clk), .scan_enable (scan_enable), .load (age[7]), .d (info_0), .q (info_1)
  );
  rtu_leaf_hold #(.WIDTH(35)) u_info_2 (
    .clk (clk), .scan_enable (scan_enable), .load (age[15]), .d (info_1), .q (info_2)
  );
  rtu_leaf_hold #(.WIDTH(35)) u_info_3 (
    .clk (clk), .scan_enable (scan_enable), .load (age[23]), .d (info_2), .q (info_3)
  );

  // VERTEX SELECTION
  // The index triple of the next triangle is fetched ahead, so launch only chooses between it
  // and triangle 0 of a new block.
  reg  [8:0]  triple_next;
  reg  [8:0]  triple_current;
  wire [8:0]  launch_triple = start_fire ? start_block[152:144] : triple_next;
  wire [8:0]  triple = launch ? launch_triple : triple_current;
  wire [2:0]  following_index = triangle_index + 3'd1;

  always @(posedge clk) begin
    triple_next <= start_block[144 + 9 * following_index +: 9];
    if (launch) begin
      triple_current <= launch_triple;
    end
  end

  wire [5:0]  axes_now = start_fire ? start_axes : axes;
  wire [47:0] vertex_a = start_block[256 + 48 * triple[2:0] +: 48];
  wire [47:0] vertex_b = start_block[256 + 48 * triple[5:3] +: 48];
  wire [47:0] vertex_c = start_block[256 + 48 * triple[8:6] +: 48];
  wire [1:0]  now_x = axes_now[1:0];
  wire [1:0]  now_y = axes_now[3:2];
  wire [1:0]  now_z = axes_now[5:4];

  // OFFSET CONVERSION
  // Four converters load the offsets one cycle ahead of the decompression adds that use them.
  wire [15:0] convert_in_0 = launch ? vertex_a[16 * now_z +: 16] : vertex_a[16 * now_x +: 16];
  wire [15:0] convert_in_1 = launch ? vertex_b[16 * now_z +: 16] : vertex_a[16 * now_y +: 16];
  wire [15:0] convert_in_2 = launch ? vertex_c[16 * now_z +: 16] : vertex_b[16 * now_x +: 16];
  wire [15:0] convert_in_3 = launch ? vertex_b[16 * now_y +: 16]
                           : (age[1] ? vertex_c[16 * now_x +: 16] : vertex_c[16 * now_y +: 16]);
  wire [7:0]  block_exponent = start_block[103:96];
  wire [31:0] converted_0;
  wire [31:0] converted_1;
  wire [31:0] converted_2;
  wire [31:0] converted_3;
  wire [31:0] offset_0;
  wire [31:0] offset_1;
  wire [31:0] offset_2;
  wire [31:0] offset_3;

  rtu_leaf_offset u_offset_0 (.offset (convert_in_0), .exponent (block_exponent), .value (converted_0));
  rtu_leaf_offset u_offset_1 (.offset (convert_in_1), .exponent (block_exponent), .value (converted_1));
  rtu_leaf_offset u_offset_2 (.offset (convert_in_2), .exponent (block_exponent), .value (converted_2));
  rtu_leaf_offset u_offset_3 (.offset (convert_in_3), .exponent (block_exponent), .value (converted_3));

  rtu_leaf_hold u_convert_0 (
    .clk (clk), .scan_enable (scan_enable), .load (launch | age[0]), .d (converted_0), .q (offset_0)
  );
  rtu_leaf_hold u_convert_1 (
    .clk (clk), .scan_enable (scan_enable), .load (launch | age[0]), .d (converted_1), .q (offset_1)
  );
  rtu_leaf_hold u_convert_2 (
    .clk (clk), .scan_enable (scan_enable), .load (launch | age[0]), .d (converted_2), .q (offset_2)
  );
  rtu_leaf_hold u_convert_3 (
    .clk (clk), .scan_enable (scan_enable), .load (launch | age[1] | age[2]), .d (converted_3), .q (offset_3)
  );

  // RAY AND BLOCK CONSTANTS
  wire [31:0] anchor_x = start_block[32 * axes[1:0] +: 32];
  wire [31:0] anchor_y = start_block[32 * axes[3:2] +: 32];
  wire [31:0] anchor_z = start_block[32 * axes[5:4] +: 32];
  wire [31:0] origin_x = start_origin[32 * axes[1:0] +: 32];
  wire [31:0] origin_y = start_origin[32 * axes[3:2] +: 32];
  wire [31:0] origin_z = start_origin[32 * axes[5:4] +: 32];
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
  // A result is held where its unit produces another result before the last use.
  wire [31:0] hold_dyb;
  wire [31:0] hold_sza;
  wire [31:0] hold_szb;
  wire [31:0] hold_szc;
  wire [31:0] hold_sxa;
  wire [31:0] hold_sya;
  wire [31:0] hold_sxb;
  wire [31:0] hold_syb;
  wire [31:0] hold_xa;
  wire [31:0] hold_ya;
  wire [31:0] hold_xb;
  wire [31:0] hold_yb;
  wire [31:0] hold_xc;
  wire [31:0] hold_za;
  wire [31:0] hold_zb;
  wire [31:0] hold_zc;
  wire [62:0] hold_pw1;
  wire [62:0] hold_pw2;
  wire [31:0] hold_u;
  wire [31:0] hold_v1;
  wire [31:0] hold_v2;
  wire [31:0] hold_w1;
  wire [31:0] hold_w2;
  wire [31:0] hold_tu;
  wire [31:0] hold_tv;
  wire [31:0] hold_tw;
  wire [31:0] hold_big_t;

  rtu_leaf_hold u_hold_dyb (.clk (clk), .scan_enable (scan_enable), .load (age[2]), .d (fa3_out), .q (hold_dyb));
  rtu_leaf_hold u_hold_sza (.clk (clk), .scan_enable (scan_enable), .load (age[4]), .d (fa0_out), .q (hold_sza));
  rtu_leaf_hold u_hold_szb (.clk (clk), .scan_enable (scan_enable), .load (age[4]), .d (fa1_out), .q (hold_szb));
  rtu_leaf_hold u_hold_szc (.clk (clk), .scan_enable (scan_enable), .load (age[4]), .d (fa2_out), .q (hold_szc));
  rtu_leaf_hold u_hold_sxa (.clk (clk), .scan_enable (scan_enable), .load (age[5]), .d (fa0_out), .q (hold_sxa));
  rtu_leaf_hold u_hold_sya (.clk (clk), .scan_enable (scan_enable), .load (age[5]), .d (fa1_out), .q (hold_sya));
  rtu_leaf_hold u_hold_sxb (.clk (clk), .scan_enable (scan_enable), .load (age[5]), .d (fa2_out), .q (hold_sxb));
  rtu_leaf_hold u_hold_syb (.clk (clk), .scan_enable (scan_enable), .load (age[6]), .d (fa0_out), .q (hold_syb));
  rtu_leaf_hold u_hold_xa (.clk (clk), .scan_enable (scan_enable), .load (age[8]), .d (fa0_out), .q (hold_xa));
  rtu_leaf_hold u_hold_ya (.clk (clk), .scan_enable (scan_enable), .load (age[8]), .d (fa1_out), .q (hold_ya));
  rtu_leaf_hold u_hold_xb (.clk (clk), .scan_enable (scan_enable), .load (age[8]), .d (fa2_out), .q (hold_xb));
  rtu_leaf_hold u_hold_yb (.clk (clk), .scan_enable (scan_enable), .load (age[9]), .d (fa0_out), .q (hold_yb));
  rtu_leaf_hold u_hold_xc (.clk (clk), .scan_enable (scan_enable), .load (age[9]), .d (fa1_out), .q (hold_xc));
  rtu_leaf_hold u_hold_za (.clk (clk), .scan_enable (scan_enable), .load (age[8]), .d (fm0_out), .q (hold_za));
  rtu_leaf_hold u_hold_zb (.clk (clk), .scan_enable (scan_enable), .load (age[8]), .d (fm1_out), .q (hold_zb));
  rtu_leaf_hold u_hold_zc (.clk (clk), .scan_enable (scan_enable), .load (age[8]), .d (fm2_out), .q (hold_zc));
  rtu_leaf_hold #(.WIDTH(63)) u_hold_pw1 (.clk (clk), .scan_enable (scan_enable), .load (age[10]), .d (fm0_product), .q (hold_pw1));
  rtu_leaf_hold #(.WIDTH(63)) u_hold_pw2 (.clk (clk), .scan_enable (scan_enable), .load (age[12]), .d (fm1_product), .q (hold_pw2));
  rtu_leaf_hold u_hold_u (.clk (clk), .scan_enable (scan_enable), .load (age[14]), .d (cross_out), .q (hold_u));
  rtu_leaf_hold u_hold_v1 (.clk (clk), .scan_enable (scan_enable), .load (age[15]), .d (cross_out), .q (hold_v1));
  rtu_leaf_hold u_hold_v2 (.clk (clk), .scan_enable (scan_enable), .load (age[22]), .d (hold_v1), .q (hold_v2));
  rtu_leaf_hold u_hold_w1 (.clk (clk), .scan_enable (scan_enable), .load (age[16]), .d (cross_out), .q (hold_w1));
  rtu_leaf_hold u_hold_w2 (.clk (clk), .scan_enable (scan_enable), .load (age[23]), .d (hold_w1), .q (hold_w2));
  rtu_leaf_hold u_hold_tu (.clk (clk), .scan_enable (scan_enable), .load (age[17]), .d (fm0_out), .q (hold_tu));
  rtu_leaf_hold u_hold_tv (.clk (clk), .scan_enable (scan_enable), .load (age[17]), .d (fm1_out), .q (hold_tv));
  rtu_leaf_hold u_hold_tw (.clk (clk), .scan_enable (scan_enable), .load (age[18]), .d (fm1_out), .q (hold_tw));
  rtu_leaf_hold u_hold_big_t (.clk (clk), .scan_enable (scan_enable), .load (age[24]), .d (fa3_out), .q (hold_big_t));

  // ADDER 0
  wire        fa0_valid = age[0] | age[1] | age[2] | age[3] | age[4] | age[5] | age[6] | age[7];
  wire        fa0_subtract = ~age[0] & ~age[1];
  wire [31:0] fa0_a = ({32{age[0]}} & anchor_z)
                    | ({32{age[1]}} & anchor_x)
                    | ({32{age[2] | age[3]}} & fa0_out)
                    | ({32{age[4]}} & hold_dyb)
                    | ({32{age[5]}} & fa3_out)
                    | ({32{age[6]}} & hold_sxa)
                    | ({32{age[7]}} & hold_syb);
  wire [31:0] fa0_b = ({32{age[0] | age[1]}} & offset_0)
                    | ({32{age[2]}} & origin_z)
                    | ({32{age[3]}} & origin_x)
                    | ({32{age[4] | age[5]}} & origin_y)
                    | ({32{age[6] | age[7]}} & fm0_out);

  rtu_fp_add u_fa0 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa0_valid), .in_subtract (fa0_subtract),
    .in_a (fa0_a), .in_b (fa0_b), .out_sum (fa0_out)
  );

  // ADDER 1
  wire        fa1_valid = age[0] | age[1] | age[2] | age[3] | age[4] | age[6] | age[7];
  wire        fa1_subtract = ~age[0] & ~age[1];
  wire [31:0] fa1_a = ({32{age[0]}} & anchor_z)
                    | ({32{age[1]}} & anchor_y)
                    | ({32{age[2] | age[3] | age[7]}} & fa1_out)
                    | ({32{age[4]}} & fa3_out)
                    | ({32{age[6]}} & hold_sya);
  wire [31:0] fa1_b = ({32{age[0] | age[1]}} & offset_1)
                    | ({32{age[2]}} & origin_z)
                    | ({32{age[3]}} & origin_y)
                    | ({32{age[4]}} & origin_x)
                    | ({32{age[6] | age[7]}} & fm1_out);

  rtu_fp_add u_fa1 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa1_valid), .in_subtract (fa1_subtract),
    .in_a (fa1_a), .in_b (fa1_b), .out_sum (fa1_out)
  );

  // ADDER 2
  wire        fa2_valid = age[0] | age[1] | age[2] | age[3] | age[6] | age[7] | age[20];
  wire        fa2_subtract = age[2] | age[3] | age[6] | age[7];
  wire [31:0] fa2_a = ({32{age[0]}} & anchor_z)
                    | ({32{age[1]}} & anchor_x)
                    | ({32{age[2] | age[3]}} & fa2_out)
                    | ({32{age[6]}} & hold_sxb)
                    | ({32{age[7]}} & fa0_out)
                    | ({32{age[20]}} & hold_tu);
  wire [31:0] fa2_b = ({32{age[0] | age[1]}} & offset_2)
                    | ({32{age[2]}} & origin_z)
                    | ({32{age[3]}} & origin_x)
                    | ({32{age[6] | age[7]}} & fm2_out)
                    | ({32{age[20]}} & hold_tv);

  rtu_fp_add u_fa2 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa2_valid), .in_subtract (fa2_subtract),
    .in_a (fa2_a), .in_b (fa2_b), .out_sum (fa2_out)
  );

  // ADDER 3
  wire        fa3_valid = age[0] | age[2] | age[3] | age[15] | age[17] | age[22];
  wire [31:0] fa3_a = ({32{age[0]}} & anchor_y)
                    | ({32{age[2]}} & anchor_x)
                    | ({32{age[3]}} & anchor_y)
                    | ({32{age[15]}} & hold_u)
                    | ({32{age[17]}} & fa3_out)
                    | ({32{age[22]}} & fa2_out);
  wire [31:0] fa3_b = ({32{age[0] | age[2] | age[3]}} & offset_3)
                    | ({32{age[15] | age[17]}} & cross_out)
                    | ({32{age[22]}} & hold_tw);

  rtu_fp_add u_fa3 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fa3_valid), .in_subtract (1'b0),
    .in_a (fa3_a), .in_b (fa3_b), .out_sum (fa3_out)
  );

  // MULTIPLIER 0
  wire        fm0_valid = age[4] | age[5] | age[6] | age[8] | age[9] | age[10] | age[15] | age[27];
  wire        fm0_exact = age[8] | age[9] | age[10];
  wire [31:0] fm0_a = ({32{age[4]}} & shear_x)
                    | ({32{age[5]}} & shear_y)
                    | ({32{age[6]}} & shear_z)
                    | ({32{age[8]}} & fa2_out)
                    | ({32{age[9]}} & fa1_out)
                    | ({32{age[10]}} & hold_ya)
                    | ({32{age[15]}} & hold_u)
                    | ({32{age[27]}} & hold_big_t);
  wire [31:0] fm0_b = ({32{age[4]}} & fa0_out)
                    | ({32{age[5]}} & hold_szb)
                    | ({32{age[6]}} & hold_sza)
                    | ({32{age[8]}} & fa1_out)
                    | ({32{age[9]}} & fa0_out)
                    | ({32{age[10]}} & hold_xc)
                    | ({32{age[15]}} & hold_za)
                    | ({32{age[27]}} & rcp_out);

  rtu_fp_mul u_fm0 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fm0_valid), .in_exact (fm0_exact),
    .in_a (fm0_a), .in_b (fm0_b), .out_rounded (fm0_out), .out_product (fm0_product)
  );

  // MULTIPLIER 1
  wire        fm1_valid = age[4] | age[5] | age[6] | age[9] | age[10] | age[15] | age[16] | age[27];
  wire        fm1_exact = age[9] | age[10];
  wire [31:0] fm1_a = ({32{age[4]}} & shear_y)
                    | ({32{age[5]}} & shear_x)
                    | ({32{age[6]}} & shear_z)
                    | ({32{age[9]}} & fa2_out)
                    | ({32{age[10]}} & hold_yb)
                    | ({32{age[15] | age[16]}} & cross_out)
                    | ({32{age[27]}} & hold_v2);
  wire [31:0] fm1_b = ({32{age[4]}} & fa0_out)
                    | ({32{age[5]}} & hold_szc)
                    | ({32{age[6]}} & hold_szb)
                    | ({32{age[9]}} & hold_xb)
                    | ({32{age[10]}} & hold_xa)
                    | ({32{age[15]}} & hold_zb)
                    | ({32{age[16]}} & hold_zc)
                    | ({32{age[27]}} & rcp_out);

  rtu_fp_mul u_fm1 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fm1_valid), .in_exact (fm1_exact),
    .in_a (fm1_a), .in_b (fm1_b), .out_rounded (fm1_out), .out_product (fm1_product)
  );

  // MULTIPLIER 2
  wire        fm2_valid = age[4] | age[5] | age[6] | age[9] | age[27];
  wire        fm2_exact = age[9];
  wire [31:0] fm2_a = ({32{age[4]}} & shear_x)
                    | ({32{age[5]}} & shear_y)
                    | ({32{age[6]}} & shear_z)
                    | ({32{age[9]}} & hold_xa)
                    | ({32{age[27]}} & hold_w2);
  wire [31:0] fm2_b = ({32{age[4]}} & fa1_out)
                    | ({32{age[5] | age[6]}} & hold_szc)
                    | ({32{age[9]}} & fa2_out)
                    | ({32{age[27]}} & rcp_out);

  rtu_fp_mul u_fm2 (
    .clk (clk), .scan_enable (scan_enable), .in_valid (fm2_valid), .in_exact (fm2_exact),
    .in_a (fm2_a), .in_b (fm2_b), .out_rounded (fm2_out), .out_product (fm2_product)
  );

  // EDGE FUNCTIONS
  // U = Cx By - Cy Bx at t = 11, V = Ax Cy - Ay Cx at 12, W = Bx Ay - By Ax at 13.
  wire        cross_valid = age[11] | age[12] | age[13];
  wire [62:0] cross_first = ({63{age[11]}} & fm0_product)
                          | ({63{age[12]}} & fm2_product)
                          | ({63{age[13]}} & hold_pw1);
  wire [62:0] cross_second = ({63{age[11]}} & fm1_product)
                           | ({63{age[12]}} & fm0_product)
                           | ({63{age[13]}} & hold_pw2);

  rtu_fp_cross u_cross (
    .clk (clk), .scan_enable (scan_enable), .in_valid (cross_valid),
    .in_first (cross_first), .in_second (cross_second), .out_difference (cross_out)
  );

  // RECIPROCAL OF THE DETERMINANT
  // The result is ready at t = 26 and taken at t = 27, when all three multipliers are free.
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
  wire [11:0] direction_now;   // per edge {x rises, x falls, y rises, y falls}, edges U, V, W from bit 0
  wire [11:0] direction_0;
  wire [11:0] direction_1;

  rtu_fp_compare u_compare_ux (.in_a (x_b), .in_b (x_c), .out_less (direction_now[3]), .out_greater (direction_now[2]));
  rtu_fp_compare u_compare_uy (.in_a (y_b), .in_b (y_c), .out_less (direction_now[1]), .out_greater (direction_now[0]));
  rtu_fp_compare u_compare_vx (.in_a (x_c), .in_b (x_a), .out_less (direction_now[7]), .out_greater (direction_now[6]));
  rtu_fp_compare u_compare_vy (.in_a (y_c), .in_b (y_a), .out_less (direction_now[5]), .out_greater (direction_now[4]));
  rtu_fp_compare u_compare_wx (.in_a (x_a), .in_b (x_b), .out_less (direction_now[11]), .out_greater (direction_now[10]));
  rtu_fp_compare u_compare_wy (.in_a (y_a), .in_b (y_b), .out_less (direction_now[9]), .out_greater (direction_now[8]));

  rtu_leaf_hold #(.WIDTH(12)) u_direction_0 (
    .clk (clk), .scan_enable (scan_enable), .load (age[9]), .d (direction_now), .q (direction_0)
  );
  rtu_leaf_hold #(.WIDTH(12)) u_direction_1 (
    .clk (clk), .scan_enable (scan_enable), .load (age[16]), .d (direction_0), .q (direction_1)
  );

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

  wire inside_now = inside_u & inside_v & inside_w & ~det_zero;
  wire inside_0;
  wire inside_1;

  rtu_leaf_hold #(.WIDTH(1)) u_inside_0 (
    .clk (clk), .scan_enable (scan_enable), .load (age[19]), .d (inside_now), .q (inside_0)
  );
  rtu_leaf_hold #(.WIDTH(1)) u_inside_1 (
    .clk (clk), .scan_enable (scan_enable), .load (age[26]), .d (inside_0), .q (inside_1)
  );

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
