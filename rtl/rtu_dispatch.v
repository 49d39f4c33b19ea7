// Ray dispatch: slot credits per tile, round-robin choice and the first bus stage.
module rtu_dispatch #(
  parameter N_TILES = 12
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_enable,

  // queue head
  input  wire               head_valid,
  input  wire [371:0]       head_data,
  output wire               head_take,

  // slot credits from the tiles
  input  wire [N_TILES-1:0] slot_free,

  // first bus stage
  output wire [N_TILES-1:0] dispatch_valid,
  output wire [371:0]       dispatch_data
);

  // CREDITS
  reg [2:0]         credit [0:N_TILES-1];
  reg [N_TILES-1:0] has_credit;
  wire [N_TILES-1:0] free_hold;
  wire [N_TILES-1:0] grant;

  // A freed slot comes back through one register for every column pair
  // it crosses, like the dispatch bus on its way out.
  genvar tile;
  generate
    for (tile = 0; tile < N_TILES; tile = tile + 1) begin : g_credit
      reg [tile/4:0] free_pipe;

      if (tile < 4) begin : g_near
        always @(posedge clk) begin
          if (!rst_n) begin
            free_pipe <= 1'b0;
          end else begin
            free_pipe <= slot_free[tile];
          end
        end
      end else begin : g_far
        always @(posedge clk) begin
          if (!rst_n) begin
            free_pipe <= {(tile/4+1){1'b0}};
          end else begin
            free_pipe <= {free_pipe[tile/4-1:0], slot_free[tile]};
          end
        end
      end

      assign free_hold[tile] = free_pipe[tile/4];

      wire [2:0] credit_next = credit[tile] + {2'd0, free_hold[tile]} - {2'd0, grant[tile]};

      always @(posedge clk) begin
        if (!rst_n) begin
          credit[tile] <= 3'd4;
          has_credit[tile] <= 1'b1;
        end else begin
          credit[tile] <= credit_next;
          has_credit[tile] <= (credit_next != 3'd0);
        end
      end
    end
  endgenerate

  // ROUND ROBIN
  // priority holds the tiles above the last grant; the lowest set bit of
  // the masked request wins, else the lowest set bit of the whole request.
  reg  [N_TILES-1:0] priority_mask;
  wire               fire = head_valid && (|has_credit);
  wire [N_TILES-1:0] request = has_credit & {N_TILES{head_valid}};
  wire [N_TILES-1:0] masked = request & priority_mask;
  wire [N_TILES-1:0] masked_grant = masked & (~masked + 1'b1);
  wire [N_TILES-1:0] plain_grant = request & (~request + 1'b1);

  assign grant = (|masked) ? masked_grant : plain_grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= {N_TILES{1'b1}};
    end else if (fire) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  assign head_take = fire;

  // FIRST BUS STAGE
  reg [N_TILES-1:0] valid_hold;
  reg [371:0]       data_hold;
  wire              data_clk;

  rtu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_hold <= head_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_hold <= {N_TILES{1'b0}};
    end else begin
      valid_hold <= grant;
    end
  end

  assign dispatch_valid = valid_hold;
  assign dispatch_data = data_hold;

endmodule
