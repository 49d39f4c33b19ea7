`timescale 1ns/1ps

module scan_shift_tb;

`ifdef RTU_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif
  localparam int TILE_CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int COMPARED = 128;          // pattern bits checked at each scan_out after its flush
  localparam int MARGIN = 32;             // extra shifts, so a chain somewhat longer than listed still shows its length
  localparam real PERIOD_NS = 10.0;       // shift clock, 100 MHz

  // DUT
  logic              clk = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef RTU_TOP
  logic csr_clk = 1'b0;

  rtu_top dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .csr_clk      (csr_clk),
    .csr_rst_n    (1'b0),
    .ray_valid    (1'b0),
    .ray_data     (256'd0),
    .ray_tag      (16'd0),
    .ray_ready    (),
    .hit_valid    (),
    .hit_data     (),
    .hit_tag      (),
    .hit_ready    (1'b0),
    .tex_in       (576'd0),
    .tex_out      (),
    .l1_req_valid (),
    .l1_req_data  (),
    .l1_req_ready (1'b0),
    .l1_ret_valid (1'b0),
    .l1_ret_data  (256'd0),
    .l1_ret_tag   (16'd0),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (8'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (),
    .csr_rdata    (),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  rtu_tile dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ray_in_valid  (1'b0),
    .ray_in_data   (378'd0),
    .slot_free     (),
    .req_valid     (),
    .req_data      (),
    .req_credit    (1'b0),
    .ret_valid     (1'b0),
    .ret_data      (256'd0),
    .ret_tag       (12'd0),
    .hit_out_valid (),
    .hit_out_data  (),
    .hit_out_tag   (),
    .hit_out_ack   (1'b0)
  );
`endif

  // CHAIN LIST
  // On the top, chain t below +tiles=N runs through tile t's chains in series,
  // whose lengths come from +tile_chains=FILE. The top's own scan_chains.txt
  // lists the others.
  int    expected [CHAINS];
  string clock_name [CHAINS];
  int    longest = 0;
  int    list_length [CHAINS];
  string list_clock [CHAINS];

  task automatic read_list(input string path, input int low, input int high);
    string line;
    string name;
    int    channel;
    int    index;
    int    length;
    int    listed = 0;
    bit    seen_index [CHAINS];
    channel = $fopen(path, "r");
    if (channel == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    foreach (seen_index[chain]) begin
      seen_index[chain] = 1'b0;
    end
    while ($fgets(line, channel) > 0) begin
      if (line == "\n" || line == "") continue;
      if ($sscanf(line, "chain %d %s %d flops", index, name, length) != 3) begin
        $fatal(1, "scan_shift: unparsed line in %s: %s", path, line);
      end
      if (index < low || index > high || seen_index[index]) begin
        $fatal(1, "scan_shift: chain index %0d outside %0d to %0d or listed twice in %s", index, low, high, path);
      end
      if (length < 1 || length + MARGIN + COMPARED > MAX_CYCLES) begin
        $fatal(1, "scan_shift: chain %0d length %0d outside 1 to %0d", index, length, MAX_CYCLES - MARGIN - COMPARED);
      end
      seen_index[index] = 1'b1;
      list_length[index] = length;
      list_clock[index] = name;
      listed++;
    end
    $fclose(channel);
    if (listed != high - low + 1) begin
      $fatal(1, "scan_shift: %s lists %0d chains, %0d expected", path, listed, high - low + 1);
    end
  endtask

  task automatic read_chains;
    string path;
    int    tiles = 0;
    int    tile_length = 0;
`ifdef RTU_TOP
    string tile_path;
    if (!$value$plusargs("tiles=%d", tiles) || tiles < 1 || tiles >= CHAINS) begin
      $fatal(1, "scan_shift: no +tiles=N from 1 to %0d given", CHAINS - 1);
    end
    if (!$value$plusargs("tile_chains=%s", tile_path)) begin
      $fatal(1, "scan_shift: no +tile_chains=FILE given");
    end
    read_list(tile_path, 0, TILE_CHAINS - 1);
    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
      if (list_clock[chain] != "clk") begin
        $fatal(1, "scan_shift: tile chain %0d is on %s, clk expected", chain, list_clock[chain]);
      end
      tile_length += list_length[chain];
    end
    if (tile_length + MARGIN + COMPARED > MAX_CYCLES) begin
      $fatal(1, "scan_shift: tile chains add up to %0d flops, %0d at most", tile_length, MAX_CYCLES - MARGIN - COMPARED);
    end
    $display("scan_shift: %0d tile chains of %0d flops in all from %s", TILE_CHAINS, tile_length, tile_path);
    for (int chain = 0; chain < tiles; chain++) begin
      expected[chain] = tile_length;
      clock_name[chain] = "tile";
    end
`endif
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    read_list(path, tiles, CHAINS - 1);
    for (int chain = tiles; chain < CHAINS; chain++) begin
      expected[chain] = list_length[chain];
      clock_name[chain] = list_clock[chain];
    end
    foreach (expected[chain]) begin
      if (expected[chain] > longest) longest = expected[chain];
    end
  endtask

  // SHIFT
  // scan_in changes at the falling edge and scan_out is sampled at the next
  // falling edge, so each sample follows exactly one more rising edge. Each
  // chain gets random bits only for the last COMPARED + MARGIN shifts that
  // still reach its scan_out, and 0 before and after them. A steady scan_in
  // holds every flop that it has reached at a fixed value, which keeps a
  // short chain quiet for most of a run that is as long as the longest chain.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int cycles;
  int seed = 32'h5ca9;

  task automatic shift;
    logic [31:0] word;
    int          last_random;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      word = $random(seed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        last_random = cycles - expected[chain];
        scan_in[chain] = cycle <= last_random && cycle >= last_random - COMPARED - MARGIN ? word[chain] : 1'b0;
      end
      sent[cycle] = scan_in;
      #(PERIOD_NS / 2);
      clk = 1'b1;
`ifdef RTU_TOP
      csr_clk = 1'b1;
`endif
      #(PERIOD_NS / 2);
      clk = 1'b0;
`ifdef RTU_TOP
      csr_clk = 1'b0;
`endif
      observed[cycle] = scan_out;
    end
  endtask

  // CHECK
  // After k rising edges the last flop of a chain of n flops holds what
  // scan_in carried before edge k - n + 1, inverted once per flop.
  int failed = 0;

  task automatic check_chain(input int chain);
    int    length;
    int    first_known;
    int    wrong;
    int    unknown;
    int    compared;
    int    true_agree;
    int    inverted_agree;
    logic  invert;
    logic  want;
    logic  got;
    string listed;
    string polarity;
    string verdict;

    // Icarus misreads $isunknown on a bit of an array word, so each bit is
    // copied to a variable first.
    length = expected[chain];
    invert = length[0];
    listed = invert ? "inverted" : "true";
    first_known = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      got = observed[cycle][chain];
      if (!$isunknown(got)) begin
        first_known = cycle;
        break;
      end
    end

    wrong = 0;
    unknown = 0;
    compared = 0;
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      want = sent[cycle + 1 - length][chain] ^ invert;
      got = observed[cycle][chain];
      compared++;
      if ($isunknown(got)) begin
        unknown++;
      end else if (got !== want) begin
        wrong++;
      end
    end

    true_agree = 0;
    inverted_agree = 0;
    if (first_known >= 0) begin
      for (int cycle = first_known; cycle < cycles; cycle++) begin
        want = sent[cycle - first_known][chain];
        got = observed[cycle][chain];
        if (got === want) true_agree++;
        if (got === ~want) inverted_agree++;
      end
    end
    if (first_known < 0) begin
      polarity = "none";
    end else if (true_agree == cycles - first_known) begin
      polarity = "true";
    end else if (inverted_agree == cycles - first_known) begin
      polarity = "inverted";
    end else begin
      polarity = "neither";
    end

    verdict = "pass";
    if (first_known < 0 || first_known + 1 != length || wrong > 0 || unknown > 0) begin
      verdict = "FAIL";
      failed++;
    end
    if (first_known < 0) begin
      $display("%s chain %2d %-8s expected %5d flops (%s), scan_out never leaves X in %0d shifts",
               verdict, chain, clock_name[chain], length, listed, cycles);
    end else begin
      $display("%s chain %2d %-8s expected %5d flops (%s), observed %5d (%s), %0d bits compared, %0d wrong, %0d unknown",
               verdict, chain, clock_name[chain], length, listed, first_known + 1, polarity, compared, wrong, unknown);
    end
  endtask

  initial begin
    read_chains();
    cycles = longest + MARGIN + COMPARED;
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failed > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan_shift: %0d chains passed, %0d shifts at %.1f ns", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
