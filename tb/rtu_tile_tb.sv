`timescale 1ns/1ps

module rtu_tile_tb;

  localparam int MEMORY_BEATS = 1 << 16;
  localparam int MAX_RAYS = 16384;
  localparam int NODE_BOUND = 16;
  localparam int TRIANGLE_BOUND = 32;
  localparam int HIT_DELAY = 1;           // hit_out_valid rises this long after the closest-hit update
  localparam int ACK_DROP = 2;            // hit_out_valid is low from this many edges after the ack's edge
  localparam int RESET_CYCLES = 64;
  localparam int STALL_LIMIT = 20000;     // cycles without port activity while rays are inside
  localparam int RESULT_LIMIT = 100000;   // cycles without a result while rays are inside
  localparam int RUN_LIMIT = 4000000;
  localparam int NEVER = 32'h7fffffff;

  // CLOCK
  real period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         ray_in_valid = 1'b0;
  logic [377:0] ray_in_data = '0;
  wire          slot_free;
  wire          req_valid;
  wire  [63:0]  req_data;
  logic         req_credit = 1'b0;
  logic         ret_valid = 1'b0;
  logic [255:0] ret_data = '0;
  logic [11:0]  ret_tag = '0;
  wire          hit_out_valid;
  wire  [127:0] hit_out_data;
  wire  [15:0]  hit_out_tag;
  logic         hit_out_ack = 1'b0;

  // INPUT PINS
  // Every input reaches the DUT a little after the edge that drove it. A flop then never samples an input
  // in the time step in which the bench changes it, whatever order the simulator runs the two in.
  localparam real INPUT_DELAY_NS = 0.1;

  wire          rst_n_pin;
  wire          scan_enable_pin;
  wire  [7:0]   scan_in_pin;
  wire          ray_in_valid_pin;
  wire  [377:0] ray_in_data_pin;
  wire          req_credit_pin;
  wire          ret_valid_pin;
  wire  [255:0] ret_data_pin;
  wire  [11:0]  ret_tag_pin;
  wire          hit_out_ack_pin;

  assign #(INPUT_DELAY_NS) rst_n_pin = rst_n;
  assign #(INPUT_DELAY_NS) scan_enable_pin = scan_enable;
  assign #(INPUT_DELAY_NS) scan_in_pin = scan_in;
  assign #(INPUT_DELAY_NS) ray_in_valid_pin = ray_in_valid;
  assign #(INPUT_DELAY_NS) ray_in_data_pin = ray_in_data;
  assign #(INPUT_DELAY_NS) req_credit_pin = req_credit;
  assign #(INPUT_DELAY_NS) ret_valid_pin = ret_valid;
  assign #(INPUT_DELAY_NS) ret_data_pin = ret_data;
  assign #(INPUT_DELAY_NS) ret_tag_pin = ret_tag;
  assign #(INPUT_DELAY_NS) hit_out_ack_pin = hit_out_ack;

  rtu_tile dut (
    .clk           (clk),
    .rst_n         (rst_n_pin),
    .scan_enable   (scan_enable_pin),
    .scan_in       (scan_in_pin),
    .scan_out      (scan_out),
    .ray_in_valid  (ray_in_valid_pin),
    .ray_in_data   (ray_in_data_pin),
    .slot_free     (slot_free),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (req_credit_pin),
    .ret_valid     (ret_valid_pin),
    .ret_data      (ret_data_pin),
    .ret_tag       (ret_tag_pin),
    .hit_out_valid (hit_out_valid),
    .hit_out_data  (hit_out_data),
    .hit_out_tag   (hit_out_tag),
    .hit_out_ack   (hit_out_ack_pin)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_list = "";
  int    seed = 1;
  int    latency_min = 24;
  int    latency_max = 24;
  int    credit_delay_min = 1;
  int    credit_delay_max = 1;
  int    ack_delay_min = 1;
  int    ack_delay_max = 1;
  int    ray_gap_max = 0;
  int    ray_limit = 0;
  int    max_errors = 5;
  bit    single_ray = 1'b0;
  bit    shuffle_returns = 1'b0;
  bit    idle_noise = 1'b0;
  bit    measure_triangle_latency = 1'b0;
  bit    tight = 1'b0;
  bit    park_rotate = 1'b0;
  string leaf_end_cases = "";            // cases whose rays end on the leaf that was fetched last
  bit    ends_on_last_leaf = 1'b0;
  int    park_count = 0;

  // RANDOM NUMBERS
  // A private generator keeps the traffic independent of the simulator's own seeding.
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  // ERRORS
  int errors = 0;
  string current_case = "";

  task automatic fail(input string message);
    errors++;
    $display("ERROR case %s cycle %0d: %s", current_case, edge_count, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // CASE DATA
  logic [255:0] memory [MEMORY_BEATS];
  logic [31:0]  meta [16];
  logic [377:0] tile_rays [MAX_RAYS];
  logic [143:0] hits [MAX_RAYS];
  int           ray_count = 0;
  int           index_of_tag [int];
  logic [31:0]  window = '0;             // address bits 31 to 21 of the case in the L1

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int count_lines(input string path);
    int handle;
    int lines;
    string text;
    lines = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1 && text.getc(0) != "/" && text.getc(0) != "@")
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder;
    int hit_lines;
    loaded = 1'b0;
    folder = {case_root, "/", name, "/"};
    foreach (meta[i])
      meta[i] = '0;
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "mem.hex"}) ||
        !file_exists({folder, "tile_rays.hex"}) || !file_exists({folder, "hits.hex"})) begin
      fail($sformatf("case folder %s is missing or incomplete", folder));
      return;
    end
    for (int i = 0; i < MEMORY_BEATS; i++)
      memory[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "mem.hex"}, memory);
    $readmemh({folder, "tile_rays.hex"}, tile_rays);
    $readmemh({folder, "hits.hex"}, hits);
    ray_count = int'(meta[1]);
    hit_lines = count_lines({folder, "hits.hex"});
    if (ray_count <= 0 || ray_count > MAX_RAYS || hit_lines != ray_count) begin
      fail($sformatf("case %s: ray count %0d, hits.hex lines %0d", name, ray_count, hit_lines));
      return;
    end
    move_to_window();
    if (tight)
      tighten_extents();
    index_of_tag.delete();
    for (int i = 0; i < ray_count; i++) begin
      if (tile_rays[i][367:352] != hits[i][143:128])
        fail($sformatf("case %s ray %0d: tag %h in tile_rays.hex, %h in hits.hex", name, i,
                       tile_rays[i][367:352], hits[i][143:128]));
      if (index_of_tag.exists(int'(hits[i][143:128])))
        fail($sformatf("case %s ray %0d: tag %h is not unique", name, i, hits[i][143:128]));
      index_of_tag[int'(hits[i][143:128])] = i;
    end
    loaded = 1'b1;
  endtask

  // The case is moved to a random 2 MB window of the address space, so that every address bit of the
  // root, the child pointers and the requests carries both values over the runs.
  task automatic move_to_window();
    bit visited [int];
    int work [$];
    int node;
    logic [255:0] beat;
    logic [1:0] child_type;
    int child;
    window = random_word() & 32'hffe00000;
    work.push_back(int'(meta[0]) / 32);
    visited[int'(meta[0]) / 32] = 1'b1;
    while (work.size() > 0) begin
      node = work.pop_front();
      beat = memory[node];
      for (int c = 0; c < 4; c++) begin
        child_type = beat[128 + 32*c +: 2];
        if (child_type == 2'd1 || child_type == 2'd2) begin
          child = int'(beat[128 + 32*c + 5 +: 16]);
          if (beat[128 + 32*c + 21 +: 11] != 11'd0)
            fail($sformatf("child pointer %h of node %h is outside the case's 2 MB", beat[128 + 32*c + 5 +: 27],
                           node * 32));
          beat[128 + 32*c + 21 +: 11] = window[31:21];
          if (child_type == 2'd1 && !visited.exists(child)) begin
            visited[child] = 1'b1;
            work.push_back(child);
          end
        end
      end
      memory[node] = beat;
    end
    for (int i = 0; i < ray_count; i++)
      tile_rays[i][351:320] = tile_rays[i][351:320] | window;
  endtask

  // Each ray's tmin and tmax are moved toward its expected hit. Any tmin up to t and any tmax above t
  // keeps the same closest hit, and the nodes are then culled against an extent close to the hit.
  function automatic logic [31:0] random_between(input logic [31:0] low, input logic [31:0] high);
    if (high <= low)
      return low;
    return low + random_word() % (high - low + 1);
  endfunction

  task automatic tighten_extents();
    logic [31:0] t;
    logic [31:0] tmin;
    logic [31:0] tmax;
    logic [31:0] low;
    for (int i = 0; i < ray_count; i++) begin
      t = hits[i][31:0];
      tmin = tile_rays[i][287:256];
      tmax = tile_rays[i][319:288];
      if (tile_rays[i][377] || t[31] || t[30:23] == 8'hff || tmax[31])
        continue;
      low = (t < 32'h00800000) ? 32'h00800000 : t + 32'd1;
      if (low <= tmax)
        tile_rays[i][319:288] = (random_word() % 2 == 0) ? low : random_between(low, tmax);
      if (tmin[31])
        tmin = 32'h0;
      if (tmin <= t)
        tile_rays[i][287:256] = (random_word() % 2 == 0) ? t : random_between(tmin, t);
    end
  endtask

  // ENGINE STATE
  int unsigned edge_count = 0;
  bit          engine_on = 1'b0;
  int          last_activity = 0;
  int          last_result = 0;

  // ray port
  int ray_credits = 4;
  int rays_to_send = 0;
  int next_ray = 0;
  int rays_sent = 0;
  int hits_received = 0;
  int gap_left = 0;
  bit received [MAX_RAYS];
  int send_edge [MAX_RAYS];
  int send_order [MAX_RAYS];
  bit parked_ray [MAX_RAYS];
  int active_slot = -1;
  bit measuring = 1'b0;

  // core resets in mid-traffic
  int resets_per_case = 0;
  bit in_reset = 1'b0;
  bit reset_request = 1'b0;
  int reset_low_edges = 0;
  bit quiet_until_ray = 1'b0;
  bit input_noise = 1'b0;                // the inputs sampled at this edge are noise
  int resend [$];
  int resend_ray;
  int dropped_rays = 0;
  int noise_edges = 0;
  int resets_done = 0;
  int first_edge_rays = 0;               // rays sampled at TR + 1

  // The engine drives rst_n, so that the edges around the reset are exact. Edge T1 is the first that samples
  // rst_n low and TR the first that samples it high again. The tile may still take inputs at T1 and T1 + 1,
  // which then belong to the traffic that the reset drops. It ignores them from T1 + 2 through TR, where the
  // bench drives noise on every input, and takes them again from TR + 1, where the first ray is sent.
  task automatic core_reset();
    in_reset = 1'b1;
    reset_request = 1'b1;
    while (in_reset)
      @(posedge clk);
  endtask

  // at edge TR: every ray without a result is dropped and sent again, and the L1 returns nothing for a
  // request taken before the reset
  task automatic reset_ended();
    l1_pending.delete();
    credit_due.delete();
    foreach (fetch_open[i])
      fetch_open[i] = 1'b0;
    req_credits = 2;
    ray_credits = 4;
    hit_held = 1'b0;
    ack_due = NEVER;
    gap_left = 0;
    resend.delete();
    for (int i = 0; i < rays_to_send; i++) begin
      if (send_edge[i] >= 0 && !received[i]) begin
        resend.push_back(i);
        dropped_rays++;
      end
    end
    rays_sent = hits_received;
    quiet_until_ray = 1'b1;
    clear_measurement();
    clear_tile_model();
    in_reset = 1'b0;
    resets_done++;
    if (resend.size() > 0)
      first_edge_rays++;
  endtask

  // Rays with tags outside the case, beats on landing places that the next requests will use, credits and
  // acks. Any of them taken shows up as a hit with an unknown tag, a request beyond two credits, a wrong
  // hit or a hang.
  task automatic drive_noise();
    logic [377:0] ray;
    logic [15:0] tag;
    logic [31:0] coin;
    ray = 378'({random_beat(), random_beat()});
    do
      tag = 16'(random_word());
    while (index_of_tag.exists(int'(tag)));
    ray[367:352] = tag;
    coin = random_word();
    ray_in_valid <= coin[0];
    ray_in_data <= ray;
    ret_valid <= coin[1];
    ret_data <= random_beat();
    ret_tag <= {coin[15:10], 6'd0};
    req_credit <= coin[2];
    hit_out_ack <= coin[3];
    noise_edges++;
  endtask

  // Parked rays fill the lowest slots first and get no beats until the other rays of the case are done,
  // so that those run in the higher slots.
  int park_now = 0;
  bit parking = 1'b0;
  int parked_requests = 0;

  // request port and L1
  typedef struct packed {
    int          due;
    logic [31:0] address;
    logic [11:0] tag;
  } l1_entry_t;

  l1_entry_t l1_pending [$];
  int        credit_due [$];
  int        req_credits = 2;
  int        requests_total = 0;
  int        beats_total = 0;
  logic [31:0] fetch_address [64];     // first-beat address per landing place
  bit          fetch_open [64];

  // hit port
  bit           hit_held = 1'b0;
  logic [143:0] hit_held_value;
  int           ack_due = NEVER;
  int           hit_ignore_until = 0;
  int           ack_edge = 0;

  // LATENCY MEASUREMENT
  // The bench follows the tile's node tester, leaf buffers, leaf path and request credits from the pins.
  // Cycle n is the tile's clock cycle that ends at edge n. A beat sampled at edge n is written in cycle
  // n + 1, and a request issued in cycle n is seen at edge n + 1. A node that starts at edge s (the bench's
  // node_start) decides its leaf child in cycle s + 15, its fifteenth cycle.
  localparam int MAX_LEAVES = 16384;
  localparam int LONG_AGO = -100000;

  int node_worst = -1;
  int inner_worst = -1;
  int leaf_worst = -1;
  int triangle_worst = -1;
  int node_samples = 0;
  int node_skipped = 0;
  int skipped_credit = 0;
  int skipped_leaf_in_flight = 0;
  int skipped_no_buffer = 0;
  int skipped_tester_order = 0;
  int skipped_undecided = 0;
  int triangle_samples = 0;
  int triangle_skipped = 0;
  string node_worst_where = "";
  string triangle_worst_where = "";

  typedef enum int {TAKE, WAIT, SKIP_CREDIT, SKIP_LEAF_IN_FLIGHT, SKIP_NO_BUFFER, SKIP_TESTER_ORDER,
                    SKIP_UNDECIDED} verdict_t;
  typedef enum int {FREE, HELD, UNDECIDED, NOT_YET} holding_t;

  // node tester
  int node_tester_free = 0;
  int last_node_start = LONG_AGO;
  int last_node_slot = 0;

  // node test of each slot
  bit           node_pending [4];
  int           node_start [4];
  bit           node_order_free [4];       // another node waited for the tester with it
  bit           node_sibling_seen [4];     // an inner child came late and a leaf child may be nearer
  int           node_credits_inner [4];    // credits in the node's cycle 14
  int           node_credits_leaf [4];     // credits in the node's cycle 15
  logic [1:0]   node_child_type [4][4];
  logic [31:0]  node_child_address [4][4];
  logic [1:0]   node_beats [4];
  logic [255:0] node_first_beat [4];

  // request credits and the idle request port
  int tile_credits = 2;                  // credits that the tile holds in the cycle ending at this edge
  bit credit_before = 1'b0;              // credit sampled at the previous edge
  int last_idle = LONG_AGO;              // latest cycle with a credit in which nothing was issued

  // leaf blocks, a record for each first-beat request
  int         leaf_count = 0;
  int         leaf_slot [MAX_LEAVES];
  int         leaf_buffer [MAX_LEAVES];
  int         leaf_request [MAX_LEAVES];        // edge of the first beat's request
  int         leaf_idle_before [MAX_LEAVES];    // last idle cycle before that request
  int         leaf_slot_before [MAX_LEAVES];    // the slot's previous leaf
  int         leaf_buffer_before [MAX_LEAVES];  // the buffer's previous leaf
  logic [2:0] leaf_landed [MAX_LEAVES];
  int         leaf_full [MAX_LEAVES];           // edge of the last beat
  int         leaf_size [MAX_LEAVES];           // triangles
  bit         leaf_timed [MAX_LEAVES];
  int         leaf_start_low [MAX_LEAVES];
  int         leaf_start_high [MAX_LEAVES];
  int         buffer_leaf [2];
  int         slot_leaf [4];
  int         start_queue [$];
  int         launch_low = LONG_AGO;            // last launch of the leaf that started last
  int         launch_high = LONG_AGO;

  // leaf children that wait for a verdict
  typedef struct {
    int          slot;
    int          start;
    int          leaf;
    int          credits;
    bit          order_free;
    logic [31:0] address;
    logic [15:0] tag;
    int          seen;
  } leaf_sample_t;

  leaf_sample_t leaf_samples [$];

  // triangle latency, in the single-ray runs
  int          leaf_tester_free = 0;
  logic [2:0]  leaf_beats [2];
  logic [3:0]  leaf_triangles_in_buffer [2];
  bit          leaf_measured [4];
  bit          leaf_followed [4];
  int          leaf_start [4];
  int          leaf_triangles [4];

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // LEAF PATH TIMING
  // A leaf starts no earlier than 2 cycles after its last beat is sampled. After a leaf whose last
  // triangle launched in cycle L, the next start comes in cycle L + 15 or L + 23, or in any cycle from
  // L + 31 on, because the block is released in cycle L + 8 and the path takes a start only when its
  // launch counter reads 6 modulo 8 or has run out. Triangles launch 1, 9, 17 ... cycles after the start,
  // and the last result leaves 30 cycles after the last launch.
  function automatic int leaf_start_after(int launch, int full);
    int earliest;
    earliest = full + 2;
    if (launch + 15 >= earliest)
      return launch + 15;
    if (launch + 23 >= earliest)
      return launch + 23;
    return max_of(earliest, launch + 31);
  endfunction

  function automatic int last_launch(int leaf, int start);
    return start + 8 * leaf_size[leaf] - 7;
  endfunction

  function automatic int release_low(int leaf);
    return last_launch(leaf, leaf_start_low[leaf]) + 8;
  endfunction

  function automatic int release_high(int leaf);
    return last_launch(leaf, leaf_start_high[leaf]) + 8;
  endfunction

  function automatic int done_low(int leaf);
    return last_launch(leaf, leaf_start_low[leaf]) + 30;
  endfunction

  function automatic int done_high(int leaf);
    return last_launch(leaf, leaf_start_high[leaf]) + 30;
  endfunction

  task automatic start_window(input int low, input int high, input int full, output int first, output int last);
    int start;
    if (high - low > 64) begin
      first = max_of(full + 2, low + 15);
      last = max_of(full + 2, high + 31);
      return;
    end
    first = NEVER;
    last = LONG_AGO;
    for (int launch = low; launch <= high; launch++) begin
      start = leaf_start_after(launch, full);
      first = min_of(first, start);
      last = max_of(last, start);
    end
  endtask

  // A start is fixed once no later block can still compete for it. When both blocks wait for the path
  // at once the order is free, and each gets the span of both orders.
  task automatic time_leaf_starts();
    int x;
    int y;
    int x_first [2];
    int y_first [2];
    int x_second [2];
    int y_second [2];
    while (start_queue.size() > 0) begin
      x = start_queue[0];
      start_window(launch_low, launch_high, leaf_full[x], x_first[0], x_first[1]);
      if (start_queue.size() > 1 && leaf_full[start_queue[1]] + 2 <= x_first[1]) begin
        y = start_queue[1];
        start_window(last_launch(x, x_first[0]), last_launch(x, x_first[1]), leaf_full[y], y_second[0],
                     y_second[1]);
        start_window(launch_low, launch_high, leaf_full[y], y_first[0], y_first[1]);
        start_window(last_launch(y, y_first[0]), last_launch(y, y_first[1]), leaf_full[x], x_second[0],
                     x_second[1]);
        leaf_start_low[x] = min_of(x_first[0], x_second[0]);
        leaf_start_high[x] = max_of(x_first[1], x_second[1]);
        leaf_start_low[y] = min_of(y_first[0], y_second[0]);
        leaf_start_high[y] = max_of(y_first[1], y_second[1]);
        leaf_timed[x] = 1'b1;
        leaf_timed[y] = 1'b1;
        launch_low = min_of(last_launch(y, y_second[0]), last_launch(x, x_second[0]));
        launch_high = max_of(last_launch(y, y_second[1]), last_launch(x, x_second[1]));
        start_queue.delete();
      end else if (start_queue.size() > 1 || int'(edge_count) >= x_first[1] - 2) begin
        leaf_start_low[x] = x_first[0];
        leaf_start_high[x] = x_first[1];
        leaf_timed[x] = 1'b1;
        launch_low = last_launch(x, x_first[0]);
        launch_high = last_launch(x, x_first[1]);
        void'(start_queue.pop_front());
      end else begin
        break;
      end
    end
  endtask

  // TILE MODEL
  task automatic clear_tile_model();
    node_tester_free = 0;
    last_node_start = LONG_AGO;
    tile_credits = 2;
    credit_before = 1'b0;
    last_idle = LONG_AGO;
    leaf_count = 0;
    buffer_leaf[0] = -1;
    buffer_leaf[1] = -1;
    for (int s = 0; s < 4; s++) begin
      slot_leaf[s] = -1;
      node_beats[s] = 2'b00;
      node_pending[s] = 1'b0;
    end
    start_queue.delete();
    launch_low = LONG_AGO;
    launch_high = LONG_AGO;
  endtask

  // first-beat request of a leaf block, sampled at this edge
  task automatic note_leaf_request(input logic [15:0] tag);
    int leaf;
    int slot;
    int buffer;
    if (tag[9] != 1'b1 || tag[8:7] != 2'd0)
      return;
    if (leaf_count >= MAX_LEAVES) begin
      fail("more leaf requests in the case than the latency records hold");
      return;
    end
    slot = int'(tag[11:10]);
    buffer = int'(tag[6]);
    leaf = leaf_count;
    leaf_count++;
    leaf_slot[leaf] = slot;
    leaf_buffer[leaf] = buffer;
    leaf_request[leaf] = int'(edge_count);
    leaf_idle_before[leaf] = last_idle;
    leaf_slot_before[leaf] = slot_leaf[slot];
    leaf_buffer_before[leaf] = buffer_leaf[buffer];
    leaf_landed[leaf] = 3'b000;
    leaf_full[leaf] = -1;
    leaf_size[leaf] = 8;
    leaf_timed[leaf] = 1'b0;
    slot_leaf[slot] = leaf;
    buffer_leaf[buffer] = leaf;
  endtask

  // beat sampled by the tile at this edge
  task automatic note_return(input logic [11:0] tag, input logic [255:0] data);
    int slot;
    int buffer;
    int beat;
    int start;
    int leaf;
    slot = int'(tag[11:10]);
    beat = int'(tag[8:7]);
    buffer = int'(tag[6]);
    if (tag[9] == 1'b0) begin
      node_beats[slot][beat] = 1'b1;
      if (beat == 0)
        node_first_beat[slot] = data;
      if (node_beats[slot] == 2'b11) begin
        node_beats[slot] = 2'b00;
        start = max_of(int'(edge_count), node_tester_free);
        node_tester_free = start + 4;

        // two nodes ready for the tester at one start, so either may go first
        if (int'(edge_count) <= last_node_start && node_pending[last_node_slot] &&
            node_start[last_node_slot] == last_node_start)
          node_order_free[last_node_slot] = 1'b1;

        if (measuring) begin
          node_pending[slot] = 1'b1;
          node_start[slot] = start;
          node_order_free[slot] = (int'(edge_count) <= last_node_start);
          node_sibling_seen[slot] = 1'b0;
          node_credits_inner[slot] = -1;
          node_credits_leaf[slot] = -1;
          for (int c = 0; c < 4; c++) begin
            node_child_type[slot][c] = node_first_beat[slot][128 + 32*c +: 2];
            node_child_address[slot][c] = {node_first_beat[slot][128 + 32*c + 5 +: 27], 5'b0};
          end
        end
        last_node_start = start;
        last_node_slot = slot;
      end
    end else begin
      leaf = buffer_leaf[buffer];
      if (leaf >= 0) begin
        leaf_landed[leaf][beat] = 1'b1;
        if (beat == 0)
          leaf_size[leaf] = (data[110:108] == 3'd0) ? 8 : int'(data[110:108]);
        if (leaf_landed[leaf] == 3'b111) begin
          leaf_full[leaf] = int'(edge_count);
          start_queue.push_back(leaf);
        end
      end

      if (measuring) begin
        leaf_beats[buffer][beat] = 1'b1;
        if (beat == 0)
          leaf_triangles_in_buffer[buffer] = data[111:108];
        if (leaf_beats[buffer] == 3'b111) begin
          leaf_beats[buffer] = 3'b000;
          leaf_start[slot] = max_of(int'(edge_count), leaf_tester_free);
          leaf_triangles[slot] = int'(leaf_triangles_in_buffer[buffer]);
          leaf_tester_free = leaf_start[slot] + 8 * leaf_triangles[slot];
          leaf_measured[slot] = 1'b1;
        end
      end
    end
  endtask

  // after the returns, requests and credits of this edge
  task automatic note_cycle(input bit credit_now);
    if (!req_valid && tile_credits > 0)
      last_idle = int'(edge_count) - 1;

    // The tile counts a returned credit two edges after the bench samples it.
    tile_credits = req_credits - int'(credit_now) - int'(credit_before);
    credit_before = credit_now;
    for (int s = 0; s < 4; s++) begin
      if (node_pending[s] && int'(edge_count) == node_start[s] + 14)
        node_credits_inner[s] = tile_credits;
      if (node_pending[s] && int'(edge_count) == node_start[s] + 15)
        node_credits_leaf[s] = tile_credits;
    end

    time_leaf_starts();
    judge_leaf_samples(1'b0);
  endtask

  // LEAF CONDITIONS
  // A buffer is held from the cycle after it is taken until its release. A block is taken at the latest
  // in the cycle before its first request, and no earlier than the release of the buffer's previous block,
  // the last result of the slot's previous leaf, or the last idle cycle before that request. A leaf child
  // is taken no earlier than its node's cycle 15. With last_call set, every request has been seen.
  function automatic holding_t buffer_holding(input int buffer, input int cycle, input int child,
                                              input bit last_call);
    int leaf;
    int later;
    int previous;
    int low;
    leaf = buffer_leaf[buffer];
    later = -1;
    while (leaf >= 0 && leaf_request[leaf] > cycle) begin
      later = leaf;
      leaf = leaf_buffer_before[leaf];
    end

    // block taken before the cycle
    if (leaf >= 0) begin
      if (!leaf_timed[leaf])
        return last_call ? UNDECIDED : NOT_YET;
      if (release_low(leaf) >= cycle)
        return HELD;
      if (release_high(leaf) >= cycle)
        return UNDECIDED;
    end

    // next block
    if (later < 0)
      return (last_call || last_idle >= cycle) ? FREE : NOT_YET;
    low = leaf_idle_before[later];
    if (later == child)
      low = max_of(low, cycle);
    if (leaf >= 0)
      low = max_of(low, release_low(leaf) + 1);
    previous = leaf_slot_before[later];
    if (previous >= 0) begin
      if (!leaf_timed[previous])
        return last_call ? UNDECIDED : NOT_YET;
      low = max_of(low, done_low(previous) + 1);
    end
    return (low >= cycle) ? FREE : UNDECIDED;
  endfunction

  // the slot's previous leaf in flight in the cycle
  function automatic holding_t slot_holding(input int child, input int cycle, input bit last_call);
    int previous;
    previous = leaf_slot_before[child];
    if (previous < 0)
      return FREE;
    if (!leaf_timed[previous])
      return last_call ? UNDECIDED : NOT_YET;
    if (done_low(previous) >= cycle)
      return HELD;
    if (done_high(previous) >= cycle)
      return UNDECIDED;
    return FREE;
  endfunction

  function automatic verdict_t judge_leaf(input leaf_sample_t sample, input bit last_call);
    int cycle;
    holding_t slot;
    holding_t buffer [2];
    bit buffer_free;
    cycle = sample.start + 15;
    if (sample.order_free)
      return SKIP_TESTER_ORDER;
    if (sample.credits < 0)
      return SKIP_UNDECIDED;
    if (sample.credits == 0)
      return SKIP_CREDIT;
    slot = slot_holding(sample.leaf, cycle, last_call);
    if (slot == HELD)
      return SKIP_LEAF_IN_FLIGHT;
    buffer[0] = buffer_holding(0, cycle, sample.leaf, last_call);
    buffer[1] = buffer_holding(1, cycle, sample.leaf, last_call);
    if (buffer[0] == HELD && buffer[1] == HELD)
      return SKIP_NO_BUFFER;
    buffer_free = (buffer[0] == FREE || buffer[1] == FREE);
    if (slot == FREE && buffer_free)
      return TAKE;
    if (slot == NOT_YET || (!buffer_free && (buffer[0] == NOT_YET || buffer[1] == NOT_YET)))
      return WAIT;
    return SKIP_UNDECIDED;
  endfunction

  function automatic string describe_buffer(input int buffer, input int cycle, input int child, input bit last_call);
    int leaf;
    string text;
    holding_t holding;
    leaf = buffer_leaf[buffer];
    while (leaf >= 0 && leaf_request[leaf] > cycle)
      leaf = leaf_buffer_before[leaf];
    holding = buffer_holding(buffer, cycle, child, last_call);
    text = $sformatf("buffer %0d %s", buffer, holding.name());
    if (leaf >= 0 && leaf_timed[leaf])
      text = {text, $sformatf(" (slot %0d's block requested at edge %0d, released in cycle %0d to %0d)",
                              leaf_slot[leaf], leaf_request[leaf], release_low(leaf), release_high(leaf))};
    else if (leaf >= 0)
      text = {text, $sformatf(" (slot %0d's block requested at edge %0d, not started)", leaf_slot[leaf],
                              leaf_request[leaf])};
    return text;
  endfunction

  // SAMPLES
  task automatic count_sample(input verdict_t verdict, input int slot, input int start, input logic [31:0] address,
                              input logic [15:0] tag, input int seen, input string detail);
    int latency;
    latency = seen - start;
    case (verdict)
      TAKE: begin
        node_samples++;
        if (tag[9])
          leaf_worst = max_of(leaf_worst, latency);
        else
          inner_worst = max_of(inner_worst, latency);
        if (latency > node_worst) begin
          node_worst = latency;
          node_worst_where = $sformatf("case %s, child %h requested at edge %0d", current_case, address, seen);
        end
        if (latency > NODE_BOUND)
          $display("NOTE node latency %0d cycles: slot %0d, child at %h tag %h, node start %0d, requested at edge %0d%s",
                   latency, slot, address, tag, start, seen, detail);
      end
      SKIP_CREDIT: skipped_credit++;
      SKIP_LEAF_IN_FLIGHT: skipped_leaf_in_flight++;
      SKIP_NO_BUFFER: skipped_no_buffer++;
      SKIP_TESTER_ORDER: skipped_tester_order++;
      default: skipped_undecided++;
    endcase
    if (verdict != TAKE)
      node_skipped++;
  endtask

  task automatic judge_leaf_samples(input bit last_call);
    verdict_t verdict;
    leaf_sample_t sample;
    string detail;
    int cycle;
    int i;
    i = 0;
    while (i < leaf_samples.size()) begin
      sample = leaf_samples[i];
      verdict = judge_leaf(sample, last_call);
      if (verdict == WAIT) begin
        i++;
        continue;
      end
      cycle = sample.start + 15;
      detail = $sformatf("; in cycle %0d %s, %s, %0d credits", cycle, describe_buffer(0, cycle, sample.leaf, last_call),
                         describe_buffer(1, cycle, sample.leaf, last_call), sample.credits);
      if (leaf_slot_before[sample.leaf] >= 0 && leaf_timed[leaf_slot_before[sample.leaf]])
        detail = {detail, $sformatf(", the slot's previous leaf done in cycle %0d to %0d",
                                    done_low(leaf_slot_before[sample.leaf]), done_high(leaf_slot_before[sample.leaf]))};
      count_sample(verdict, sample.slot, sample.start, sample.address, sample.tag, sample.seen, detail);
      leaf_samples.delete(i);
    end
  endtask

  // request sampled at this edge
  task automatic note_request(input logic [31:0] address, input logic [15:0] tag);
    int slot;
    int child;
    bit has_leaf_child;
    verdict_t verdict;
    slot = int'(tag[11:10]);
    active_slot = slot;

    if (node_pending[slot]) begin
      child = -1;
      has_leaf_child = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if ((node_child_type[slot][c] == 2'd1 || node_child_type[slot][c] == 2'd2) &&
            node_child_address[slot][c] == address && tag[8:7] == 2'd0 &&
            (tag[9] == 1'b1) == (node_child_type[slot][c] == 2'd2))
          child = c;
        if (node_child_type[slot][c] == 2'd2)
          has_leaf_child = 1'b1;
      end

      // Only the bypass sends an inner child, 15 cycles after the start with a credit, so a later one
      // follows a leaf child that waited and was handed over or culled. The next request of the slot
      // then tells which.
      if (node_sibling_seen[slot]) begin
        node_pending[slot] = 1'b0;
        if (child >= 0 && tag[9] == 1'b1)
          leaf_samples.push_back('{slot: slot, start: node_start[slot], leaf: slot_leaf[slot],
                                   credits: node_credits_leaf[slot], order_free: node_order_free[slot],
                                   address: address, tag: tag, seen: int'(edge_count)});
        else
          count_sample(SKIP_UNDECIDED, slot, node_start[slot], address, tag, int'(edge_count), "");
      end else if (child >= 0 && tag[9] == 1'b0) begin
        if (int'(edge_count) - node_start[slot] > 15 && has_leaf_child && node_credits_inner[slot] > 0 &&
            !node_order_free[slot]) begin
          node_sibling_seen[slot] = 1'b1;
        end else begin
          node_pending[slot] = 1'b0;
          if (node_order_free[slot])
            verdict = SKIP_TESTER_ORDER;
          else if (node_credits_inner[slot] < 0)
            verdict = SKIP_UNDECIDED;
          else if (node_credits_inner[slot] == 0)
            verdict = SKIP_CREDIT;
          else
            verdict = TAKE;
          count_sample(verdict, slot, node_start[slot], address, tag, int'(edge_count),
                       $sformatf("; %0d credits in cycle %0d", node_credits_inner[slot], node_start[slot] + 14));
        end
      end else if (child >= 0) begin
        node_pending[slot] = 1'b0;
        leaf_samples.push_back('{slot: slot, start: node_start[slot], leaf: slot_leaf[slot],
                                 credits: node_credits_leaf[slot], order_free: node_order_free[slot],
                                 address: address, tag: tag, seen: int'(edge_count)});
      end else if (tag[9] == 1'b0 && tag[8:7] == 2'd0) begin
        // no hit child, or the nearest leaf child was culled while it waited
        node_pending[slot] = 1'b0;
      end
    end

    // A ray ends on its leaf only if nothing but that leaf's own beats follows it.
    if (tag[9] == 1'b1 && tag[8:7] == 2'd0) begin
      leaf_measured[slot] = 1'b0;
      leaf_followed[slot] = 1'b0;
    end else if (tag[9] == 1'b0) begin
      leaf_followed[slot] = 1'b1;
    end
  endtask

  // hit first seen at this edge
  task automatic note_hit_rise();
    int latency;
    if (active_slot < 0)
      return;
    if (leaf_measured[active_slot] && (!leaf_followed[active_slot] || ends_on_last_leaf)) begin
      latency = int'(edge_count) - HIT_DELAY - leaf_start[active_slot] - 8 * (leaf_triangles[active_slot] - 1);
      triangle_samples++;
      if (latency > triangle_worst) begin
        triangle_worst = latency;
        triangle_worst_where = $sformatf("case %s, hit_out_valid at cycle %0d", current_case, edge_count);
      end
      if (latency > TRIANGLE_BOUND)
        $display("NOTE triangle latency %0d cycles: slot %0d, last leaf beat at cycle %0d, %0d triangles, hit_out_valid at cycle %0d",
                 latency, active_slot, leaf_start[active_slot], leaf_triangles[active_slot], edge_count);
    end else begin
      triangle_skipped++;
    end
  endtask

  // Samples still waiting when the traffic is cut by a reset can no longer be judged.
  task automatic clear_measurement();
    for (int s = 0; s < 4; s++) begin
      node_pending[s] = 1'b0;
      leaf_measured[s] = 1'b0;
      leaf_followed[s] = 1'b0;
    end
    foreach (leaf_samples[i])
      count_sample(SKIP_UNDECIDED, leaf_samples[i].slot, leaf_samples[i].start, leaf_samples[i].address,
                   leaf_samples[i].tag, leaf_samples[i].seen, "");
    leaf_samples.delete();
    leaf_beats[0] = 3'b000;
    leaf_beats[1] = 3'b000;
  endtask

  // PORT CHECKS
  function automatic int landing_key(input logic [15:0] tag);
    if (tag[9])
      return int'({1'b1, 2'b00, tag[6], tag[8:7]});
    return int'({1'b0, tag[11:10], 1'b0, tag[8:7]});
  endfunction

  task automatic check_request();
    logic [31:0] address;
    logic [15:0] tag;
    int slot;
    int beat;
    int key;
    address = req_data[31:0];
    tag = req_data[47:32];
    slot = int'(tag[11:10]);
    beat = int'(tag[8:7]);
    requests_total++;
    if (req_credits <= 0)
      fail($sformatf("request %h tag %h issued with no request credit", address, tag));
    req_credits--;
    credit_due.push_back(int'(edge_count) + random_range(credit_delay_min, credit_delay_max));
    if (req_data[63:48] != 16'h0 || tag[15:12] != 4'h0 || tag[5:0] != 6'h0 || address[4:0] != 5'h0)
      fail($sformatf("request %h has a malformed address or tag", req_data));
    if (tag[9] == 1'b0 && beat > 1)
      fail($sformatf("node request with beat %0d, tag %h", beat, tag));
    if (tag[9] == 1'b0 && tag[6] != 1'b0)
      fail($sformatf("node request with a leaf buffer bit, tag %h", tag));
    if (tag[9] == 1'b1 && beat > 2)
      fail($sformatf("leaf request with beat %0d, tag %h", beat, tag));
    if (tag[9] == 1'b0 && beat == 0 && address[5:0] != 6'h0)
      fail($sformatf("node address %h is not 64-byte aligned", address));
    if (rays_sent == hits_received && hit_held == 1'b0)
      fail($sformatf("request %h tag %h with no ray inside", address, tag));

    // one landing place per slot node buffer or pooled leaf buffer, until its beat is back
    key = landing_key(tag);
    if (fetch_open[key])
      fail($sformatf("request tag %h issued again before its beat returned", tag));
    fetch_open[key] = 1'b1;

    // later beats follow the first beat's address
    key = landing_key({tag[15:9], 2'b00, tag[6:0]});
    if (beat == 0)
      fetch_address[key] = address;
    else if (fetch_address[key] + 32'(32 * beat) != address)
      fail($sformatf("beat %0d of tag %h at %h, first beat at %h", beat, tag, address, fetch_address[key]));

    if (address[31:21] != window[31:21])
      fail($sformatf("request %h is outside the case's window at %h", address, window));
    l1_pending.push_back('{due: int'(edge_count) + random_range(latency_min, latency_max), address: address,
                           tag: tag[11:0]});
    if (parking && slot < park_now)
      parked_requests++;
    if (!in_reset && reset_low_edges == 0) begin
      note_leaf_request(tag);
      if (measuring && !(parking && slot < park_now))
        note_request(address, tag);
    end
  endtask

  task automatic check_hit(input logic [143:0] value);
    int index;
    logic [127:0] expected;
    if (!index_of_tag.exists(int'(value[143:128]))) begin
      fail($sformatf("hit with unknown tag %h", value[143:128]));
      return;
    end
    index = index_of_tag[int'(value[143:128])];
    if (received[index]) begin
      fail($sformatf("hit for ray %0d tag %h returned twice", index, value[143:128]));
      return;
    end
    if (send_edge[index] < 0) begin
      fail($sformatf("hit for ray %0d tag %h that was never sent", index, value[143:128]));
      return;
    end
    received[index] = 1'b1;
    hits_received++;
    expected = hits[index][127:0];
    if (value[127:0] !== expected)
      fail($sformatf("ray %0d tag %h: hit t %h id %h u %h v %h, expected t %h id %h u %h v %h", index,
                     value[143:128], value[31:0], value[63:32], value[95:64], value[127:96], expected[31:0],
                     expected[63:32], expected[95:64], expected[127:96]));
  endtask

  // ENGINE
  // Everything is sampled at the rising edge and the next inputs are driven with nonblocking assignments.
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (engine_on) begin

      // core reset as the tile samples it
      if (!rst_n_pin) begin
        reset_low_edges++;
      end else if (reset_low_edges > 0) begin
        reset_low_edges = 0;
        reset_ended();
      end
      if (reset_low_edges == 1) begin
        hit_held = 1'b0;
        ack_due = NEVER;
        ack_edge = 0;
      end

      // the outputs are low from T1 + 2 through TR, and until a ray is sent after the reset
      if ((reset_low_edges >= 3 || quiet_until_ray) && (req_valid || hit_out_valid || slot_free))
        fail($sformatf("req_valid %b hit_out_valid %b slot_free %b %s", req_valid, hit_out_valid, slot_free,
                       quiet_until_ray ? "after the reset and before a ray" :
                       $sformatf("at edge T1 + %0d of the reset", reset_low_edges - 1)));

      // beat that the tile samples now
      if (ret_valid && !input_noise) begin
        beats_total++;
        fetch_open[landing_key({4'h0, ret_tag})] = 1'b0;
        if (!in_reset && reset_low_edges == 0)
          note_return(ret_tag, ret_data);
        last_activity = int'(edge_count);
      end

      // requests
      if (req_valid) begin
        check_request();
        last_activity = int'(edge_count);
      end
      if (req_credit && !input_noise)
        req_credits++;
      if (req_credits > 2)
        fail("request credits above two");
      if (!in_reset && reset_low_edges == 0)
        note_cycle(req_credit && !input_noise);

      // slot credits
      if (slot_free) begin
        ray_credits++;
        if (ray_credits > 4)
          fail("slot_free with all four slots already free");
      end

      // hits
      if (hit_out_ack && !input_noise)
        ack_edge = int'(edge_count);
      if (hit_held && int'(edge_count) <= ack_edge) begin
        if (!hit_out_valid || {hit_out_tag, hit_out_data} !== hit_held_value)
          fail($sformatf("hit_out changed before its ack: held %h, now valid %b %h", hit_held_value,
                         hit_out_valid, {hit_out_tag, hit_out_data}));
      end
      if (hit_held && int'(edge_count) > ack_edge && ack_edge >= 0 && ack_due == NEVER)
        hit_held = 1'b0;
      if (hit_out_valid && !hit_held && int'(edge_count) > hit_ignore_until && reset_low_edges == 0) begin
        hit_held = 1'b1;
        hit_held_value = {hit_out_tag, hit_out_data};
        if (measuring && measure_triangle_latency)
          note_hit_rise();
        check_hit(hit_held_value);
        ack_due = int'(edge_count) + random_range(ack_delay_min, ack_delay_max);
        ack_edge = NEVER;
        last_activity = int'(edge_count);
        last_result = int'(edge_count);
      end

      // rst_n for the next edge
      if (reset_request) begin
        reset_request = 1'b0;
        rst_n <= 1'b0;
        $display("case %s cycle %0d: rst_n low with %0d rays inside, %0d beats pending", current_case, edge_count,
                 rays_sent - hits_received, l1_pending.size());
      end else if (reset_low_edges == RESET_CYCLES) begin
        rst_n <= 1'b1;
      end

      // inputs sampled from T1 + 2 through TR are noise
      input_noise <= (reset_low_edges >= 2);
      if (reset_low_edges >= 2) begin
        drive_noise();
      end else begin

        // next ray
        ray_in_valid <= 1'b0;
        ray_in_data <= idle_noise ? 378'({random_beat(), random_beat()}) : '0;
        if (gap_left > 0) begin
          gap_left--;
        end else if (resend.size() > 0 && ray_credits > 0) begin
          resend_ray = resend.pop_front();
          ray_in_valid <= 1'b1;
          ray_in_data <= tile_rays[resend_ray];
          send_edge[resend_ray] = int'(edge_count) + 1;
          ray_credits--;
          rays_sent++;
          quiet_until_ray = 1'b0;
          gap_left = random_range(0, ray_gap_max);
        end else if (next_ray < rays_to_send && ray_credits > 0 &&
                     (next_ray < park_now ||
                      (parked_requests == 2 * park_now &&
                       (!single_ray || (rays_sent - hits_received == park_now && !hit_held))))) begin
          ray_in_valid <= 1'b1;
          ray_in_data <= tile_rays[send_order[next_ray]];
          send_edge[send_order[next_ray]] = int'(edge_count) + 1;
          ray_credits--;
          rays_sent++;
          next_ray++;
          quiet_until_ray = 1'b0;
          gap_left = (next_ray < park_now) ? 0 : random_range(0, ray_gap_max);
          if (single_ray && next_ray > park_now) begin
            active_slot = -1;
            judge_leaf_samples(1'b1);
            clear_measurement();
          end
        end

        // next beat
        ret_valid <= 1'b0;
        ret_data <= idle_noise ? random_beat() : '0;
        ret_tag <= idle_noise ? 12'(random_word()) : '0;
        begin
          int pick;
          logic [31:0] coin;
          pick = -1;
          if (parking && hits_received == rays_to_send - park_now) begin
            parking = 1'b0;
            measuring = 1'b0;
          end
          foreach (l1_pending[i]) begin
            if (l1_pending[i].due <= int'(edge_count) + 1 &&
                !(parking && int'(l1_pending[i].tag[11:10]) < park_now)) begin
              coin = random_word();
              if (pick < 0 || (shuffle_returns ? coin[0] : l1_pending[i].due < l1_pending[pick].due))
                pick = i;
            end
          end
          if (pick >= 0) begin
            ret_valid <= 1'b1;
            ret_data <= memory[l1_pending[pick].address[20:5]];
            ret_tag <= l1_pending[pick].tag;
            l1_pending.delete(pick);
          end
        end

        // next request credit
        req_credit <= 1'b0;
        if (credit_due.size() > 0 && credit_due[0] <= int'(edge_count) + 1) begin
          req_credit <= 1'b1;
          void'(credit_due.pop_front());
        end

        // next ack
        hit_out_ack <= 1'b0;
        if (ack_due != NEVER && ack_due <= int'(edge_count) + 1) begin
          hit_out_ack <= 1'b1;
          ack_due = NEVER;
          hit_ignore_until = int'(edge_count) + 1 + ACK_DROP;
        end
      end

      // watchdog, also for a slot that keeps fetching without ending its ray
      if (rays_sent == hits_received)
        last_result = int'(edge_count);
      if (rays_sent != hits_received &&
          (int'(edge_count) - last_activity > STALL_LIMIT || int'(edge_count) - last_result > RESULT_LIMIT)) begin
        $display("ERROR case %s cycle %0d: no progress for %0d cycles or no result for %0d, %0d rays inside, %0d beats pending",
                 current_case, edge_count, STALL_LIMIT, RESULT_LIMIT, rays_sent - hits_received, l1_pending.size());
        for (int i = 0; i < rays_to_send; i++) begin
          if (send_edge[i] >= 0 && !received[i])
            $display("  ray %0d tag %h sent at cycle %0d has no hit", i, hits[i][143:128], send_edge[i]);
        end
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
    if (int'(edge_count) > RUN_LIMIT) begin
      $display("BENCH FAIL: run limit of %0d cycles reached in case %s", RUN_LIMIT, current_case);
      $finish;
    end
  end

  // TEST SETTINGS
  task automatic configure();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    case (test_name)
      "latency": begin
        case_list = "lat_node_tri,late_hit_restart,r4_late_vertices,odd_level_pop,restart_leaf_end,r2_far_deep,";
        case_list = {case_list, "deep_restart,r1_shared_edge,r1_coplanar,r5_axis_rays,workload"};
        leaf_end_cases = ",restart_leaf_end,";
        latency_min = 2;
        latency_max = 2;
        single_ray = 1'b1;
        measure_triangle_latency = 1'b1;
        ray_limit = 64;
      end
      "r1": begin
        case_list = "r1_shared_edge,r1_coplanar";
        latency_min = 1;
        latency_max = 40;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
      end
      "r2": begin
        case_list = "r2_far_deep,short_entry_keep,short_entry_far";
        latency_min = 1;
        latency_max = 40;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
      end
      "r4": begin
        case_list = "r4_late_vertices,shear_switch";
        latency_min = 1;
        latency_max = 40;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
      end
      "r5": begin
        case_list = "r5_axis_rays";
        latency_min = 1;
        latency_max = 40;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
      end
      "backpressure": begin
        case_list = "r1_shared_edge,r2_far_deep,deep_restart,r5_axis_rays,workload";
        case_list = {case_list, ",deep_middle,box_graze,edge_cancel,rcp_round,tmin_edges,shear_switch"};
        latency_min = 1;
        latency_max = 60;
        credit_delay_min = 1;
        credit_delay_max = 30;
        ack_delay_min = 1;
        ack_delay_max = 40;
        ray_gap_max = 20;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
        ray_limit = 256;
      end
      "random": begin
        case_list = "inf_tmax,invalid_rays,floor_large,tie_vertex,deep_restart,lat_node_tri,workload";
        case_list = {case_list, ",deep_middle,box_graze,edge_cancel,rcp_round,leaf_range,tmin_edges"};
        case_list = {case_list, ",short_entry_keep,short_entry_far,far_t"};
        latency_min = 1;
        latency_max = 100;
        credit_delay_min = 1;
        credit_delay_max = 6;
        ack_delay_min = 1;
        ack_delay_max = 8;
        ray_gap_max = 3;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
        ray_limit = 256;
      end
      "workload": begin
        case_list = "workload";
      end
      "reset": begin
        case_list = "r2_far_deep,deep_restart,r1_shared_edge,workload";
        latency_min = 1;
        latency_max = 60;
        credit_delay_min = 1;
        credit_delay_max = 10;
        ack_delay_min = 1;
        ack_delay_max = 10;
        ray_gap_max = 3;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
        ray_limit = 96;
        resets_per_case = 3;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("rays=%d", ray_limit));
    void'($value$plusargs("park=%d", park_count));
    if ($test$plusargs("park_rotate"))
      park_rotate = 1'b1;
    if ($test$plusargs("tight"))
      tight = 1'b1;
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("max_errors=%d", max_errors));
    $display("test %s seed %0d period %0.3f ns cases %s%s%s", test_name, seed, period_ns, case_list,
             tight ? ", tight extents" : "", park_rotate ? ", parked slots rotate" : "");
  endtask

  // CASE RUN
  task automatic run_case(input string name, input int park);
    bit loaded;
    int start_edge;
    int next;
    current_case = name;
    ends_on_last_leaf = 1'b0;
    for (int i = 0; i + name.len() + 2 <= leaf_end_cases.len(); i++) begin
      if (leaf_end_cases.substr(i, i + name.len() + 1) == {",", name, ","})
        ends_on_last_leaf = 1'b1;
    end
    load_case(name, loaded);
    if (!loaded)
      return;

    rays_to_send = (ray_limit > 0 && ray_limit < ray_count) ? ray_limit : ray_count;
    for (int i = 0; i < MAX_RAYS; i++) begin
      received[i] = 1'b0;
      send_edge[i] = -1;
    end

    // the first valid rays are parked, and the others follow in their order
    park_now = 0;
    for (int i = 0; i < rays_to_send; i++) begin
      parked_ray[i] = 1'b0;
      if (!tile_rays[i][377] && park_now < park && park_now < rays_to_send - 1) begin
        parked_ray[i] = 1'b1;
        send_order[park_now] = i;
        park_now++;
      end
    end
    next = park_now;
    for (int i = 0; i < rays_to_send; i++) begin
      if (!parked_ray[i]) begin
        send_order[next] = i;
        next++;
      end
    end
    parking = (park_now > 0);
    parked_requests = 0;
    measuring = 1'b1;
    resend.delete();
    foreach (fetch_open[i])
      fetch_open[i] = 1'b0;
    rays_sent = 0;
    hits_received = 0;
    next_ray = 0;
    clear_measurement();
    clear_tile_model();
    start_edge = int'(edge_count);
    last_activity = int'(edge_count);
    last_result = int'(edge_count);
    engine_on = 1'b1;

    fork
      begin
        for (int r = 0; r < resets_per_case; r++) begin
          repeat (random_range(100, 1200)) @(posedge clk);
          if (hits_received >= rays_to_send || current_case != name)
            break;
          core_reset();
        end
      end
    join_none

    while (hits_received < rays_to_send || in_reset)
      @(posedge clk);

    // every slot and credit comes back
    while (hit_held || ack_due != NEVER)
      @(posedge clk);
    repeat (40) @(posedge clk);
    if (ray_credits != 4)
      fail($sformatf("%0d slot credits after the case, expected 4", ray_credits));
    while (credit_due.size() > 0 || l1_pending.size() > 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (req_credits != 2)
      fail($sformatf("%0d request credits after the case, expected 2", req_credits));
    if (hit_held || hit_out_valid)
      fail("hit_out_valid still high after the last ray");
    judge_leaf_samples(1'b1);
    $display("case %s: %0d rays, %0d parked, %0d requests, %0d beats, %0d cycles", name, rays_to_send, park_now,
             requests_total, beats_total, int'(edge_count) - start_edge);
    requests_total = 0;
    beats_total = 0;
  endtask

  // SEQUENCE
  initial begin
    string remaining;
    string name;
    int comma;
    int case_number;

    configure();

    // reset at minimum length with idle inputs
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    if (req_valid || hit_out_valid || slot_free)
      fail("tile output active after reset with no ray");

    remaining = case_list;
    case_number = 0;
    while (remaining.len() > 0) begin
      comma = -1;
      for (int i = 0; i < remaining.len(); i++) begin
        if (comma < 0 && remaining.getc(i) == ",")
          comma = i;
      end
      if (comma < 0) begin
        name = remaining;
        remaining = "";
      end else begin
        name = remaining.substr(0, comma - 1);
        remaining = remaining.substr(comma + 1, remaining.len() - 1);
      end
      if (name.len() > 0) begin
        run_case(name, park_rotate ? (case_number + seed) % 4 : park_count);
        case_number++;
      end
    end
    engine_on = 1'b0;
    current_case = "all";

    if (test_name == "workload")
      $display("FIGURE cycles %0d", edge_count);

    $display("node latency: %0d samples, %0d skipped (%0d without a request credit, %0d with the slot's leaf in flight, %0d with no free leaf buffer, %0d in the tester's free order, %0d undecided); worst %0d to an inner child, %0d to a leaf child",
             node_samples, node_skipped, skipped_credit, skipped_leaf_in_flight, skipped_no_buffer,
             skipped_tester_order, skipped_undecided, inner_worst, leaf_worst);
    $display("FIGURE node_latency_cycles %0d", node_worst);
    if (node_samples == 0)
      fail("no node latency sample");
    if (node_worst > NODE_BOUND)
      fail($sformatf("node latency %0d cycles, bound %0d, first at %s", node_worst, NODE_BOUND,
                     node_worst_where));

    if (measure_triangle_latency) begin
      $display("triangle latency: %0d samples, %0d skipped", triangle_samples, triangle_skipped);
      $display("FIGURE triangle_latency_cycles %0d", triangle_worst);
      if (triangle_samples == 0)
        fail("latency run measured no triangle");
      if (triangle_worst > TRIANGLE_BOUND)
        fail($sformatf("triangle latency %0d cycles, bound %0d, first at %s", triangle_worst, TRIANGLE_BOUND,
                       triangle_worst_where));
    end

    if (resets_per_case > 0) begin
      $display("%0d rays dropped by core resets and sent again, %0d of %0d resets with a ray at TR + 1, %0d edges of noise",
               dropped_rays, first_edge_rays, resets_done, noise_edges);
      if (dropped_rays == 0)
        fail("no ray was inside at a core reset");
      if (first_edge_rays == 0)
        fail("no ray was sent at the first edge after a reset");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
