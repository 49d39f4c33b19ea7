// Ray port, per-ray setup and the queue of rays waiting for dispatch.
module rtu_setup #(
  parameter DEPTH       = 2,
  parameter MUL_LATENCY = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_enable,
  input  wire         enable,
  input  wire [25:0]  root_address,

  // ray port
  input  wire         ray_valid,
  input  wire [255:0] ray_data,
  input  wire [15:0]  ray_tag,
  output wire         ray_ready,
  output wire         ray_accepted,

  // queue head
  output wire         head_valid,
  output wire [371:0] head_data,
  input  wire         head_take
);

  // DEPTH must be 2 or 4, because the queue pointers wrap by overflow
  localparam POINTER_WIDTH = (DEPTH > 2) ? 2 : 1;

  function [31:0] flush;
    input [31:0] value;
    begin
      flush = (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
    end
  endfunction

  // PORT REGISTER
  reg          ready_hold;
  reg  [1:0]   cooldown;
  reg [2:0]    reserved;
  reg          port_valid;
  reg [255:0]  port_ray;
  reg [15:0]   port_tag;
  reg [25:0]   port_root;
  wire         port_clk;

  wire accept = ray_valid && ray_ready;

  rtu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_ray <= ray_data;
    port_tag <= ray_tag;
    port_root <= root_address;
  end

  // Rays are taken at most every fourth cycle, because the port register
  // is read for three cycles and the three axes share one reciprocal.
  wire [2:0] reserved_next = reserved + {2'd0, accept} - {2'd0, head_take};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_hold <= 1'b0;
      cooldown <= 2'd0;
      reserved <= 3'd0;
      port_valid <= 1'b0;
    end else begin
      ready_hold <= enable && !accept && (cooldown == 2'd0) && (reserved_next < DEPTH);
      if (accept) begin
        cooldown <= 2'd2;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
      reserved <= reserved_next;
      port_valid <= accept;
    end
  end

  assign ray_ready = ready_hold && rst_n;
  assign ray_accepted = accept;

  // FLUSH
  wire [31:0] origin_x = flush(port_ray[31:0]);
  wire [31:0] origin_y = flush(port_ray[63:32]);
  wire [31:0] origin_z = flush(port_ray[95:64]);
  wire [31:0] dir_x    = flush(port_ray[127:96]);
  wire [31:0] dir_y    = flush(port_ray[159:128]);
  wire [31:0] dir_z    = flush(port_ray[191:160]);
  wire [31:0] tmin     = flush(port_ray[223:192]);
  wire [31:0] tmax     = flush(port_ray[255:224]);

  // CLASSIFY
  // tmax may be +inf, so only the first seven fields are checked for infinity
  reg  [7:0] field_nan;
  reg  [6:0] field_inf;
  integer    field;

  always @(*) begin
    for (field = 0; field < 8; field = field + 1) begin
      field_nan[field] = (&port_ray[32*field+23 +: 8]) && (|port_ray[32*field +: 23]);
    end
    for (field = 0; field < 7; field = field + 1) begin
      field_inf[field] = (&port_ray[32*field+23 +: 8]) && !(|port_ray[32*field +: 23]);
    end
  end

  wire zero_x = (dir_x[30:0] == 31'd0);
  wire zero_y = (dir_y[30:0] == 31'd0);
  wire zero_z = (dir_z[30:0] == 31'd0);
  wire invalid = (|field_nan) || (|field_inf) || (zero_x && zero_y && zero_z);

  // Largest magnitude, ties to the higher axis
  reg       compare_valid;
  reg       z_over_x;
  reg       z_over_y;
  reg       y_over_x;
  reg [2:0] compare_sign;
  reg [2:0] compare_zero;
  reg       compare_invalid;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= port_valid;
    end
  end

  always @(posedge clk) begin
    if (port_valid) begin
      z_over_x <= (dir_z[30:0] >= dir_x[30:0]);
      z_over_y <= (dir_z[30:0] >= dir_y[30:0]);
      y_over_x <= (dir_y[30:0] >= dir_x[30:0]);
      compare_sign <= {dir_z[31], dir_y[31], dir_x[31]};
      compare_zero <= {zero_z, zero_y, zero_x};
      compare_invalid <= invalid;
    end
  end

  // AXIS ORDER
  reg [1:0] axis_z;
  reg       negative_z;

  always @(*) begin
    if (z_over_x && z_over_y) begin
      axis_z = 2'd2;
      negative_z = compare_sign[2];
    end else if (y_over_x) begin
      axis_z = 2'd1;
      negative_z = compare_sign[1];
    end else begin
      axis_z = 2'd0;
      negative_z = compare_sign[0];
    end
  end

  wire [1:0] next_axis = (axis_z == 2'd2) ? 2'd0 : axis_z + 2'd1;
  wire [1:0] last_axis = (axis_z == 2'd0) ? 2'd2 : axis_z - 2'd1;

  reg       class_valid;
  reg [1:0] class_kx;
  reg [1:0] class_ky;
  reg [1:0] class_kz;
  reg [2:0] class_zero;
  reg       class_invalid;

  always @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= compare_valid;
    end
  end

  always @(posedge clk) begin
    if (compare_valid) begin
      class_kx <= negative_z ? last_axis : next_axis;
      class_ky <= negative_z ? next_axis : last_axis;
      class_kz <= axis_z;
      class_zero <= compare_zero;
      class_invalid <= compare_invalid;
    end
  end

  // AXIS SELECT
  function [31:0] pick;
    input [1:0]  axis;
    input [31:0] value_x;
    input [31:0] value_y;
    input [31:0] value_z;
    begin
      case (axis)
        2'd0:    pick = value_x;
        2'd1:    pick = value_y;
        default: pick = value_z;
      endcase
    end
  endfunction

  wire [31:0] dir_kx = pick(class_kx, dir_x, dir_y, dir_z);
  wire [31:0] dir_ky = pick(class_ky, dir_x, dir_y, dir_z);
  wire [31:0] dir_kz = pick(class_kz, dir_x, dir_y, dir_z);

  // ALLOCATE
  wire                     allocate = class_valid;
  reg  [POINTER_WIDTH-1:0] alloc_pointer;
  reg  [POINTER_WIDTH-1:0] result_pointer;
  reg  [POINTER_WIDTH-1:0] product_pointer;
  reg  [POINTER_WIDTH-1:0] head_pointer;

  // RECIPROCAL ISSUE
  reg  [95:0] issue_hold;
  reg  [2:0]  issue_phase;
  wire        hold_clk;

  rtu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    issue_hold <= {dir_ky, dir_kx, dir_kz};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_phase <= 3'd0;
    end else begin
      issue_phase <= {issue_phase[1:0], allocate};
    end
  end

  reg [31:0] rcp_operand;

  always @(*) begin
    case (1'b1)
      issue_phase[0]: rcp_operand = issue_hold[31:0];
      issue_phase[1]: rcp_operand = issue_hold[63:32];
      default:        rcp_operand = issue_hold[95:64];
    endcase
  end

  wire        rcp_valid;
  wire [31:0] rcp_result;

  rtu_rcp u_rcp (
    .clk         (clk),
    .scan_enable (scan_enable),
    .in_valid    (|issue_phase),
    .in_operand  (rcp_operand),
    .out_valid   (rcp_valid),
    .out_result  (rcp_result)
  );

  // RECIPROCAL RESULTS
  // Results return in issue order: kz, then kx, then ky of the oldest ray
  // that still waits for them.
  wire       result_valid = rcp_valid;
  reg  [1:0] result_step;
  reg [31:0] scale_z;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_step <= 2'd0;
      result_pointer <= {POINTER_WIDTH{1'b0}};
    end else if (result_valid) begin
      if (result_step == 2'd2) begin
        result_step <= 2'd0;
        result_pointer <= result_pointer + 1'b1;
      end else begin
        result_step <= result_step + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (result_valid && (result_step == 2'd0)) begin
      scale_z <= rcp_result;
    end
  end

  // ENTRY STORAGE
  // fixed fields: {invalid, zero, kz, ky, kx, tag, root, tmax, tmin, origin}
  wire [211:0]       fixed_value = {class_invalid, class_zero, class_kz, class_ky, class_kx, port_tag,
                                    port_root, tmax, tmin, origin_z, origin_y, origin_x};
  wire [212*DEPTH-1:0] entry_fixed;
  wire [96*DEPTH-1:0]  entry_inv;
  wire [32*DEPTH-1:0]  entry_sx;
  wire [32*DEPTH-1:0]  entry_sy;
  reg  [DEPTH-1:0]     entry_ready;

  wire [5:0] result_axes = entry_fixed[212*result_pointer + 202 +: 6];
  reg  [1:0] result_axis;

  always @(*) begin
    case (result_step)
      2'd0:    result_axis = result_axes[5:4];
      2'd1:    result_axis = result_axes[1:0];
      default: result_axis = result_axes[3:2];
    endcase
  end

  // SHEAR PRODUCTS
  // Sx and Sy hold d[kx] and d[ky] until their products replace them. The
  // operand is registered first because the multiplier's first stage is a
  // full cycle deep. scale_z is only rewritten by the next ray's kz result,
  // which comes at the earliest with the ky product's issue edge.
  wire        multiply_valid = result_valid && (result_step != 2'd0);
  wire [31:0] multiply_operand = (result_step == 2'd1) ? entry_sx[32*result_pointer +: 32] : entry_sy[32*result_pointer +: 32];
  reg         operand_valid;
  reg  [31:0] operand_hold;
  wire        operand_clk;
  wire [31:0] product;

  rtu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand_hold <= multiply_operand;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= multiply_valid;
    end
  end

  rtu_fp_mul u_mul (
    .clk         (clk),
    .scan_enable (scan_enable),
    .in_valid    (operand_valid),
    .in_exact    (1'b0),
    .in_a        (operand_hold),
    .in_b        (scale_z),
    .out_rounded (product),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_product ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  reg [MUL_LATENCY-1:0] product_valid_pipe;
  reg                   product_step;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid_pipe <= {MUL_LATENCY{1'b0}};
    end else begin
      product_valid_pipe <= {product_valid_pipe[MUL_LATENCY-2:0], operand_valid};
    end
  end

  wire product_valid = product_valid_pipe[MUL_LATENCY-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      product_step <= 1'b0;
      product_pointer <= {POINTER_WIDTH{1'b0}};
    end else if (product_valid) begin
      product_step <= !product_step;
      if (product_step) begin
        product_pointer <= product_pointer + 1'b1;
      end
    end
  end

  // ENTRY WRITES
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire write_fixed = allocate && (alloc_pointer == entry);
      wire write_inv_x = result_valid && (result_pointer == entry) && (result_axis == 2'd0);
      wire write_inv_y = result_valid && (result_pointer == entry) && (result_axis == 2'd1);
      wire write_inv_z = result_valid && (result_pointer == entry) && (result_axis == 2'd2);
      wire write_sx_product = product_valid && (product_pointer == entry) && !product_step;
      wire write_sy_product = product_valid && (product_pointer == entry) && product_step;
      reg  [211:0] fixed;
      reg  [31:0]  inv_x;
      reg  [31:0]  inv_y;
      reg  [31:0]  inv_z;
      reg  [31:0]  sx;
      reg  [31:0]  sy;
      wire fixed_clk;
      wire inv_x_clk;
      wire inv_y_clk;
      wire inv_z_clk;
      wire sx_clk;
      wire sy_clk;

      rtu_clock_gate u_fixed_gate (
        .clk         (clk),
        .enable      (write_fixed),
        .test_enable (scan_enable),
        .gated_clk   (fixed_clk)
      );

      rtu_clock_gate u_inv_x_gate (
        .clk         (clk),
        .enable      (write_inv_x),
        .test_enable (scan_enable),
        .gated_clk   (inv_x_clk)
      );

      rtu_clock_gate u_inv_y_gate (
        .clk         (clk),
        .enable      (write_inv_y),
        .test_enable (scan_enable),
        .gated_clk   (inv_y_clk)
      );

      rtu_clock_gate u_inv_z_gate (
        .clk         (clk),
        .enable      (write_inv_z),
        .test_enable (scan_enable),
        .gated_clk   (inv_z_clk)
      );

      rtu_clock_gate u_sx_gate (
        .clk         (clk),
        .enable      (write_fixed || write_sx_product),
        .test_enable (scan_enable),
        .gated_clk   (sx_clk)
      );

      rtu_clock_gate u_sy_gate (
        .clk         (clk),
        .enable      (write_fixed || write_sy_product),
        .test_enable (scan_enable),
        .gated_clk   (sy_clk)
      );

      always @(posedge fixed_clk) begin
        fixed <= fixed_value;
      end

      always @(posedge inv_x_clk) begin
        inv_x <= rcp_result;
      end

      always @(posedge inv_y_clk) begin
        inv_y <= rcp_result;
      end

      always @(posedge inv_z_clk) begin
        inv_z <= rcp_result;
      end

      always @(posedge sx_clk) begin
        sx <= write_sx_product ? product : dir_kx;
      end

      always @(posedge sy_clk) begin
        sy <= write_sy_product ? product : dir_ky;
      end

      assign entry_fixed[212*entry +: 212] = fixed;
      assign entry_inv[96*entry +: 96] = {inv_z, inv_y, inv_x};
      assign entry_sx[32*entry +: 32] = sx;
      assign entry_sy[32*entry +: 32] = sy;

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_ready[entry] <= 1'b0;
        end else if (write_sy_product) begin
          entry_ready[entry] <= 1'b1;
        end else if (head_take && (head_pointer == entry)) begin
          entry_ready[entry] <= 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= {POINTER_WIDTH{1'b0}};
      head_pointer <= {POINTER_WIDTH{1'b0}};
    end else begin
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (head_take) begin
        head_pointer <= head_pointer + 1'b1;
      end
    end
  end

  // QUEUE HEAD
  // The head leaves out the six zero bits below the root address, which the
  // top adds at the tile ports.
  wire [211:0] head_fixed = entry_fixed[212*head_pointer +: 212];

  assign head_valid = entry_ready[head_pointer];
  assign head_data = {head_fixed[211:96],
                      entry_sy[32*head_pointer +: 32],
                      entry_sx[32*head_pointer +: 32],
                      entry_inv[96*head_pointer +: 96],
                      head_fixed[95:0]};

endmodule
