`timescale 1ns/1ps

module reset_sim_tb;

  localparam int CLK_LOW_PS = 555;        // clk at 1.111 ns
  localparam int CLK_HIGH_PS = 556;
  localparam int CSR_HALF_PS = 2500;      // csr_clk at 5 ns
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int CHECK_CYCLES = 200;      // clk cycles checked after both resets have ended

  int reset_cycles = 64;                  // clk edges that sample rst_n low
  int csr_reset_cycles = 8;               // csr_clk edges that sample csr_rst_n low
  bit data_unknown = 1'b0;                // data inputs held at X instead of 0

  // CLOCKS
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW_PS / 1000.0) clk = 1'b1;
      #(CLK_HIGH_PS / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(CSR_HALF_PS / 1000.0) csr_clk = 1'b1;
      #(CSR_HALF_PS / 1000.0) csr_clk = 1'b0;
    end
  end

  // IDLE INPUTS
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic data_level = 1'b0;

`ifdef RTU_TOP
  wire ray_ready;
  wire hit_valid;
  wire l1_req_valid;
  wire csr_ack;

  rtu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .csr_clk      (csr_clk),
    .csr_rst_n    (csr_rst_n),
    .ray_valid    (1'b0),
    .ray_data     ({256{data_level}}),
    .ray_tag      ({16{data_level}}),
    .ray_ready    (ray_ready),
    .hit_valid    (hit_valid),
    .hit_data     (),
    .hit_tag      (),
    .hit_ready    (1'b1),
    .tex_in       ({576{data_level}}),
    .tex_out      (),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (),
    .l1_req_ready (1'b1),
    .l1_ret_valid (1'b0),
    .l1_ret_data  ({256{data_level}}),
    .l1_ret_tag   ({16{data_level}}),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     ({8{data_level}}),
    .csr_wdata    ({32{data_level}}),
    .csr_ack      (csr_ack),
    .csr_rdata    (),
    .scan_enable  (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  localparam int CONTROLS = 4;
  wire [CONTROLS-1:0] control = {csr_ack, l1_req_valid, hit_valid, ray_ready};
  string control_name [CONTROLS] = '{"ray_ready", "hit_valid", "l1_req_valid", "csr_ack"};

  // ray_ready is sampled low through edge R + C + 8 and high at R + C + 9 (C = N_TILES / 2), so the edge
  // that raises it is R + C + 8. It is seen here after that edge.
  int columns = 6;
  int ready_misses = 0;
`else
  wire slot_free;
  wire req_valid;
  wire hit_out_valid;

  rtu_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .ray_in_valid  (1'b0),
    .ray_in_data   ({378{data_level}}),
    .slot_free     (slot_free),
    .req_valid     (req_valid),
    .req_data      (),
    .req_credit    (1'b0),
    .ret_valid     (1'b0),
    .ret_data      ({256{data_level}}),
    .ret_tag       ({12{data_level}}),
    .hit_out_valid (hit_out_valid),
    .hit_out_data  (),
    .hit_out_tag   (),
    .hit_out_ack   (1'b0)
  );

  localparam int CONTROLS = 3;
  wire [CONTROLS-1:0] control = {hit_out_valid, req_valid, slot_free};
  string control_name [CONTROLS] = '{"slot_free", "req_valid", "hit_out_valid"};
`endif

  // RESETS
  // Both resets start low together at time 0, as at power-on, and each rises
  // after its own count of sampling edges. A count of 0 never asserts it.
  int clk_edges = 0;
  int release_edge = 0;                   // edge R, the first that samples rst_n high
  bit core_done = 1'b0;
`ifdef RTU_TOP
  bit csr_done = 1'b0;
`else
  bit csr_done = 1'b1;
`endif

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("csr_reset_cycles=%d", csr_reset_cycles));
`ifdef RTU_TOP
    void'($value$plusargs("columns=%d", columns));
`endif
    data_unknown = $test$plusargs("data_unknown");
    data_level = data_unknown ? 1'bx : 1'b0;
    if (reset_cycles == 0) rst_n = 1'b1;
    if (csr_reset_cycles == 0) csr_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (!core_done && clk_edges + 1 >= reset_cycles) begin
      core_done <= 1'b1;
      release_edge <= clk_edges + 2;
      rst_n <= #(INPUT_DELAY_NS) 1'b1;
    end
  end

`ifdef RTU_TOP
  int csr_edges = 0;

  always @(posedge csr_clk) begin
    csr_edges <= csr_edges + 1;
    if (!csr_done && csr_edges + 1 >= csr_reset_cycles) begin
      csr_done <= 1'b1;
      csr_rst_n <= #(INPUT_DELAY_NS) 1'b1;
    end
  end
`endif

  // CONTROL OUTPUTS
  // Sampled at every falling edge of clk, halfway between the edges that
  // change them.
  int first_known [CONTROLS];
  int last_change [CONTROLS];
  logic [CONTROLS-1:0] previous;
  int checked = 0;
  int unknown = 0;

  initial begin
    foreach (first_known[index]) begin
      first_known[index] = -1;
      last_change[index] = -1;
    end
  end

  always @(negedge clk) begin
    logic value;
    for (int index = 0; index < CONTROLS; index++) begin
      value = control[index];
      if ($isunknown(value)) begin
        first_known[index] = -1;
        if (core_done && csr_done) begin
          unknown++;
          if (unknown <= 20) begin
            $display("FAIL %s is %b after edge %0d (R at edge %0d)", control_name[index], value, clk_edges,
                     release_edge);
          end
        end
      end else if (first_known[index] < 0) begin
        first_known[index] = clk_edges;
      end
      if (value !== previous[index]) last_change[index] = clk_edges;
    end
    previous = control;
`ifdef RTU_TOP
    if (core_done && release_edge > 0 && clk_edges >= release_edge && clk_edges <= release_edge + columns + 8) begin
      if (ray_ready !== (clk_edges == release_edge + columns + 8)) begin
        ready_misses++;
        $display("FAIL ray_ready is %b after edge R + %0d, low through R + C + 8 = R + %0d and high at R + %0d",
                 ray_ready, clk_edges - release_edge, columns + 8, columns + 9);
      end
    end
`endif
    if (core_done && csr_done) begin
      checked++;
      if (checked == CHECK_CYCLES) finish_check();
    end
  end

  task automatic finish_check;
    string resets;
    logic  value;
`ifdef RTU_TOP
    $sformat(resets, "rst_n %0d clk cycles, csr_rst_n %0d csr_clk cycles", reset_cycles, csr_reset_cycles);
`else
    $sformat(resets, "rst_n %0d clk cycles", reset_cycles);
`endif
    for (int index = 0; index < CONTROLS; index++) begin
      value = control[index];
      $display("%s %-13s %b at edge %0d, known since edge %0d, last changed at edge %0d",
               $isunknown(value) ? "FAIL" : "pass", control_name[index], value, clk_edges,
               first_known[index], last_change[index]);
    end
    if (unknown > 0) begin
      $fatal(1, "reset_sim: %0d unknown control output samples in %0d cycles after the resets (%s)",
             unknown, CHECK_CYCLES, resets);
    end
`ifdef RTU_TOP
    if (ready_misses > 0 || release_edge == 0) begin
      $fatal(1, "reset_sim: ray_ready differs from the specification at %0d edges after R (%s)", ready_misses,
             resets);
    end
`endif
    $display("reset_sim: passed, %0d control outputs known for %0d cycles after the resets (%s, data inputs %s, R at edge %0d)",
             CONTROLS, CHECK_CYCLES, resets, data_unknown ? "X" : "0", release_edge);
    $finish;
  endtask

endmodule
