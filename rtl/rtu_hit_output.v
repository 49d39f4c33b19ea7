// Presents finished rays at the hit port, one at a time, and returns their slots.
module rtu_hit_output (
  input          clk,
  input          rst_n,

  input  [3:0]   done,
  input  [3:0]   ending,
  input  [1:0]   ending_slot,
  input  [3:0]   update,
  input  [31:0]  result_t,
  input  [31:0]  result_id,
  input  [31:0]  result_u,
  input  [31:0]  result_v,
  input  [127:0] slot_best_t,
  input  [127:0] slot_best_id,
  input  [127:0] slot_best_u,
  input  [127:0] slot_best_v,
  input  [3:0]   slot_best_found,
  input  [63:0]  slot_tag,

  input          ack,
  output [3:0]   freed,

  output         hit_valid,
  output [127:0] hit_data,
  output [15:0]  hit_tag,
  output         slot_free
);

  // A slot that ends in this cycle can only be the leaf result's slot, so the choice
  // between slots comes from registers and only the valid bit waits for the end test.
  reg [1:0] first_done;
  integer   s;

  always @(*) begin
    first_done = 2'd0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (done[s])
        first_done = s[1:0];
    end
  end

  wire [1:0] pick       = (done != 4'd0) ? first_done : ending_slot;
  wire       pick_valid = (done != 4'd0) | (ending != 4'd0);
  wire [3:0] pick_hot   = 4'd1 << pick;

  // The port register drives only the pin and the handshake. The result registers load
  // on a copy of opposite polarity, which synthesis keeps apart, so that their 146 enables
  // stay off the port path.
  reg        valid_n_q;                  // held inverted, so the flop's output drives the pin
  reg        busy_q;
  reg [1:0]  slot_q;
  reg        free_q;

  wire valid   = ~valid_n_q;
  wire present = pick_valid & ~valid;
  wire taken   = valid & ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_n_q <= 1'b1;
      busy_q    <= 1'b0;
      free_q    <= 1'b0;
    end else begin
      free_q <= taken;
      if (taken) begin
        valid_n_q <= 1'b1;
        busy_q    <= 1'b0;
      end else if (present) begin
        valid_n_q <= 1'b0;
        busy_q    <= 1'b1;
      end
    end
  end

  // RESULT REGISTERS
  // A ray that ends in this cycle takes its last result when that result updates the
  // closest hit, and a ray without an accepted hit returns the miss encoding. The choice
  // is one select, so that the late update only drives its select lines. The registers
  // load in every cycle in which no result is presented.
  wire [511:0] fields_all;
  wire [127:0] fields;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : slot_fields
      assign fields_all[128*g +: 128] = {slot_best_v[32*g +: 32], slot_best_u[32*g +: 32],
                                         slot_best_id[32*g +: 32], slot_best_t[32*g +: 32]};
    end
  endgenerate

  wire [3:0] kept        = pick_hot & ~update;
  wire       take_result = |(pick_hot & update);
  wire [3:0] take_slot   = kept & slot_best_found;
  wire       take_miss   = |(kept & ~slot_best_found);

  rtu_select #(.WIDTH(128), .COUNT(6)) fields_select (
    .data   ({32'd0, 32'd0, 32'hFFFFFFFF, 32'h7F800000, result_v, result_u, result_id, result_t, fields_all}),
    .select ({take_miss, take_result, take_slot}),
    .result (fields)
  );

  wire [15:0] tag_value;

  rtu_select #(.WIDTH(16), .COUNT(4)) tag_select (
    .data   ({slot_tag[63:48], slot_tag[47:32], slot_tag[31:16], slot_tag[15:0]}),
    .select (pick_hot),
    .result (tag_value)
  );

  // The result is held inverted, because the kit's scan flop has only an inverted output.
  reg [127:0] data_n_q;
  reg [15:0]  tag_n_q;

  always @(posedge clk) begin
    if (!busy_q) begin
      slot_q   <= pick;
      data_n_q <= ~fields;
      tag_n_q  <= ~tag_value;
    end
  end

  assign freed     = taken ? (4'd1 << slot_q) : 4'd0;
  assign hit_valid = valid;
  assign hit_data  = ~data_n_q;
  assign hit_tag   = ~tag_n_q;
  assign slot_free = free_q;

endmodule
