// Two-entry queue for one tile's fetch requests, one entry per request credit.
module rtu_request_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_enable,
  input  wire        push,
  input  wire [32:0] push_data,
  input  wire        pop,
  output wire        head_valid,
  output wire [32:0] head_data,
  output wire        credit
);

  // The tile holds at most two requests, so a push never finds both
  // entries full.
  reg [1:0]  count;
  reg        write_pointer;
  reg        read_pointer;
  reg        credit_hold;
  reg [32:0] entry_0;
  reg [32:0] entry_1;
  wire       entry_0_clk;
  wire       entry_1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      credit_hold <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      credit_hold <= pop;
    end
  end

  rtu_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (push && !write_pointer),
    .test_enable (scan_enable),
    .gated_clk   (entry_0_clk)
  );

  rtu_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (push && write_pointer),
    .test_enable (scan_enable),
    .gated_clk   (entry_1_clk)
  );

  always @(posedge entry_0_clk) begin
    entry_0 <= push_data;
  end

  always @(posedge entry_1_clk) begin
    entry_1 <= push_data;
  end

  assign head_valid = (count != 2'd0);
  assign head_data = read_pointer ? entry_1 : entry_0;
  assign credit = credit_hold;

endmodule
