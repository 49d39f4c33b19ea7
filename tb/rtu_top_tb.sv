`timescale 1ns/1ps

module rtu_top_tb;

  localparam int N_TILES = 12;            // the design's default, read back from STATUS
  localparam int SLOTS = 4 * N_TILES;
  localparam int COLUMNS = N_TILES / 2;   // C of the reset timing
  localparam int READY_AFTER = COLUMNS + 9;   // ray_ready first high at edge R + C + 9
  localparam int ACCESS_AFTER = COLUMNS + 8;  // a waiting register access is performed at edge R + C + 8
  localparam int INVALID_HIT_AFTER = 22;      // first hit at edge A + 22 for an invalid first ray
  localparam int REQUEST_AFTER = COLUMNS + 23;  // first L1 request at edge A + C + 23 for a valid first ray
  localparam int HIT_EARLIEST = COLUMNS + 31;   // first hit at edge R + C + 31 at the earliest
  localparam int REQUEST_EARLIEST = 2 * COLUMNS + 32;  // first L1 request at edge R + 2C + 32 at the earliest
  localparam int MEMORY_BEATS = 1 << 16;
  localparam int MAX_RAYS = 16384;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CSR_RESET_CYCLES = 8;
  localparam real CSR_PERIOD_NS = 5.0;
  localparam int STALL_LIMIT = 30000;     // clk cycles without a hit while rays are inside
  localparam int CSR_TIMEOUT = 400;       // csr_clk cycles for one handshake phase
  localparam int RUN_LIMIT = 3000000;
  localparam int NEVER = 32'h7fffffff;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_ROOT = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_RAYS = 8'h10;
  localparam logic [7:0] ADDRESS_HITS = 8'h14;
  localparam logic [7:0] ADDRESS_BEATS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h52545501;

  // CLOCKS
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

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

  // The register clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #1.37;
    forever begin
      #(CSR_PERIOD_NS / 2.0) csr_clk = 1'b1;
      #(CSR_PERIOD_NS / 2.0) csr_clk = 1'b0;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic         ray_valid = 1'b0;
  logic [255:0] ray_data = '0;
  logic [15:0]  ray_tag = '0;
  wire          ray_ready;
  wire          hit_valid;
  wire  [127:0] hit_data;
  wire  [15:0]  hit_tag;
  logic         hit_ready = 1'b0;
  logic [575:0] tex_in = '0;
  wire  [575:0] tex_out;
  wire          l1_req_valid;
  wire  [63:0]  l1_req_data;
  logic         l1_req_ready = 1'b0;
  logic         l1_ret_valid = 1'b0;
  logic [255:0] l1_ret_data = '0;
  logic [15:0]  l1_ret_tag = '0;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // INPUT PINS
  // Every input reaches the DUT a little after the edge that drove it. A flop then never samples an input
  // in the time step in which the bench changes it, whatever order the simulator runs the two in.
  localparam real INPUT_DELAY_NS = 0.1;

  wire          rst_n_pin;
  wire          csr_rst_n_pin;
  wire          ray_valid_pin;
  wire  [255:0] ray_data_pin;
  wire  [15:0]  ray_tag_pin;
  wire          hit_ready_pin;
  wire  [575:0] tex_in_pin;
  wire          l1_req_ready_pin;
  wire          l1_ret_valid_pin;
  wire  [255:0] l1_ret_data_pin;
  wire  [15:0]  l1_ret_tag_pin;
  wire          csr_req_pin;
  wire          csr_write_pin;
  wire  [7:0]   csr_addr_pin;
  wire  [31:0]  csr_wdata_pin;
  wire          scan_enable_pin;
  wire  [15:0]  scan_in_pin;

  assign #(INPUT_DELAY_NS) rst_n_pin = rst_n;
  assign #(INPUT_DELAY_NS) csr_rst_n_pin = csr_rst_n;
  assign #(INPUT_DELAY_NS) ray_valid_pin = ray_valid;
  assign #(INPUT_DELAY_NS) ray_data_pin = ray_data;
  assign #(INPUT_DELAY_NS) ray_tag_pin = ray_tag;
  assign #(INPUT_DELAY_NS) hit_ready_pin = hit_ready;
  assign #(INPUT_DELAY_NS) tex_in_pin = tex_in;
  assign #(INPUT_DELAY_NS) l1_req_ready_pin = l1_req_ready;
  assign #(INPUT_DELAY_NS) l1_ret_valid_pin = l1_ret_valid;
  assign #(INPUT_DELAY_NS) l1_ret_data_pin = l1_ret_data;
  assign #(INPUT_DELAY_NS) l1_ret_tag_pin = l1_ret_tag;
  assign #(INPUT_DELAY_NS) csr_req_pin = csr_req;
  assign #(INPUT_DELAY_NS) csr_write_pin = csr_write;
  assign #(INPUT_DELAY_NS) csr_addr_pin = csr_addr;
  assign #(INPUT_DELAY_NS) csr_wdata_pin = csr_wdata;
  assign #(INPUT_DELAY_NS) scan_enable_pin = scan_enable;
  assign #(INPUT_DELAY_NS) scan_in_pin = scan_in;

  rtu_top dut (
    .clk          (clk),
    .rst_n        (rst_n_pin),
    .csr_clk      (csr_clk),
    .csr_rst_n    (csr_rst_n_pin),
    .ray_valid    (ray_valid_pin),
    .ray_data     (ray_data_pin),
    .ray_tag      (ray_tag_pin),
    .ray_ready    (ray_ready),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_tag      (hit_tag),
    .hit_ready    (hit_ready_pin),
    .tex_in       (tex_in_pin),
    .tex_out      (tex_out),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (l1_req_data),
    .l1_req_ready (l1_req_ready_pin),
    .l1_ret_valid (l1_ret_valid_pin),
    .l1_ret_data  (l1_ret_data_pin),
    .l1_ret_tag   (l1_ret_tag_pin),
    .csr_req      (csr_req_pin),
    .csr_write    (csr_write_pin),
    .csr_addr     (csr_addr_pin),
    .csr_wdata    (csr_wdata_pin),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_enable  (scan_enable_pin),
    .scan_in      (scan_in_pin),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  int    latency_min = 24;
  int    latency_max = 24;
  int    l1_ready_percent = 100;
  int    hit_ready_percent = 100;
  int    ray_gap_max = 0;
  int    ray_limit = 0;
  int    max_errors = 5;
  bit    shuffle_returns = 1'b0;
  bit    idle_noise = 1'b0;
  bit    hit_hold_low = 1'b0;
  bit    l1_hold_low = 1'b0;
  bit    sender_pause = 1'b0;
  bit    trace = 1'b0;
  bit    tight = 1'b0;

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

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  // ERRORS
  int errors = 0;
  string phase = "start";
  int unsigned edge_count = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s, cycle %0d (%0t): %s", phase, edge_count, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // A port that moves at the wrong edge after a reset fails the run at its end, so that one early or late
  // edge at every reset does not stop the other checks.
  int edge_misses = 0;

  task automatic miss(input string message);
    edge_misses++;
    $display("ERROR %s, cycle %0d (%0t): %s", phase, edge_count, $realtime, message);
  endtask

  // SCENES
  // A scene is one case folder placed somewhere in the L1 image. Every scene is laid out again from its
  // root, so two cases can share one image and a case can be put at the ROOT reset value.
  logic [255:0] image [MEMORY_BEATS];
  logic [255:0] scratch [MEMORY_BEATS];
  logic [31:0]  scratch_meta [16];
  logic [271:0] load_rays [MAX_RAYS];
  logic [143:0] load_hits [MAX_RAYS];
  logic [271:0] scene_rays [2][MAX_RAYS];
  logic [143:0] scene_hits [2][MAX_RAYS];
  int           scene_count [2];
  logic [31:0]  scene_root [2];
  logic [31:0]  scene_tests [2];
  logic [31:0]  scene_beats [2];
  string        scene_name [2];
  int           image_free = 0;          // first free byte address in the image
  logic [31:0]  window = '0;             // address bits 31 to 21 of the image in the L1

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

  task automatic clear_image();
    for (int i = 0; i < MEMORY_BEATS; i++)
      image[i] = '0;
    image_free = 0;
  endtask

  function automatic int align_up(int value, int alignment);
    return (value + alignment - 1) / alignment * alignment;
  endfunction

  // copy a tree from scratch into the image at base, patching child addresses
  task automatic place_tree(input logic [31:0] old_root, input int base, output logic [31:0] new_root,
                            output bit placed);
    int new_of_old [int];
    int work_address [$];
    bit work_leaf [$];
    int next;
    int old_address;
    int new_address;
    bit is_leaf;
    logic [255:0] beat;
    logic [1:0] child_type;
    int child_old;
    int child_new;

    placed = 1'b0;
    next = align_up(base, 64);
    new_of_old[int'(old_root)] = next;
    new_root = 32'(next) | window;
    next += 64;
    work_address.push_back(int'(old_root));
    work_leaf.push_back(1'b0);

    while (work_address.size() > 0) begin
      old_address = work_address.pop_front();
      is_leaf = work_leaf.pop_front();
      new_address = new_of_old[old_address];
      if (old_address / 32 + 3 > MEMORY_BEATS || new_address / 32 + 3 > MEMORY_BEATS) begin
        fail($sformatf("scene does not fit: %h placed at %h", old_address, new_address));
        return;
      end
      if (is_leaf) begin
        for (int k = 0; k < 3; k++)
          image[new_address / 32 + k] = scratch[old_address / 32 + k];
      end else begin
        beat = scratch[old_address / 32];
        for (int c = 0; c < 4; c++) begin
          child_type = beat[128 + 32*c +: 2];
          if (child_type == 2'd1 || child_type == 2'd2) begin
            child_old = int'({beat[128 + 32*c + 5 +: 27], 5'b0});
            if (!new_of_old.exists(child_old)) begin
              next = align_up(next, (child_type == 2'd1) ? 64 : 32);
              new_of_old[child_old] = next;
              next += (child_type == 2'd1) ? 64 : 96;
              work_address.push_back(child_old);
              work_leaf.push_back(child_type == 2'd2);
            end
            child_new = new_of_old[child_old];
            beat[128 + 32*c + 5 +: 27] = 27'(child_new / 32) | window[31:5];
          end
        end
        image[new_address / 32] = beat;
        image[new_address / 32 + 1] = scratch[old_address / 32 + 1];
      end
    end
    image_free = next;
    placed = 1'b1;
  endtask

  // Each ray's tmin and tmax are moved toward its expected hit. Any tmin up to t and any tmax above t
  // keeps the same closest hit, and the nodes are then culled against an extent close to the hit.
  function automatic logic [31:0] random_between(input logic [31:0] low, input logic [31:0] high);
    if (high <= low)
      return low;
    return low + random_word() % (high - low + 1);
  endfunction

  task automatic tighten_extents(input int slot);
    logic [31:0] t;
    logic [31:0] tmin;
    logic [31:0] tmax;
    logic [31:0] low;
    for (int i = 0; i < scene_count[slot]; i++) begin
      t = scene_hits[slot][i][31:0];
      tmin = scene_rays[slot][i][223:192];
      tmax = scene_rays[slot][i][255:224];
      if (t[31] || t[30:23] == 8'hff || tmax[31])
        continue;
      low = (t < 32'h00800000) ? 32'h00800000 : t + 32'd1;
      if (low <= tmax)
        scene_rays[slot][i][255:224] = random_percent(50) ? low : random_between(low, tmax);
      if (tmin[31])
        tmin = 32'h0;
      if (tmin <= t)
        scene_rays[slot][i][223:192] = random_percent(50) ? t : random_between(tmin, t);
    end
  endtask

  task automatic load_scene(input int slot, input string name, input int base, output bit loaded);
    string folder;
    int hit_lines;
    bit placed;
    loaded = 1'b0;
    folder = {case_root, "/", name, "/"};
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "mem.hex"}) ||
        !file_exists({folder, "rays.hex"}) || !file_exists({folder, "hits.hex"})) begin
      fail($sformatf("case folder %s is missing or incomplete", folder));
      return;
    end
    foreach (scratch_meta[i])
      scratch_meta[i] = '0;
    for (int i = 0; i < MEMORY_BEATS; i++)
      scratch[i] = '0;
    $readmemh({folder, "meta.hex"}, scratch_meta);
    $readmemh({folder, "mem.hex"}, scratch);
    for (int i = 0; i < MAX_RAYS; i++) begin
      load_rays[i] = '0;
      load_hits[i] = '0;
    end
    $readmemh({folder, "rays.hex"}, load_rays);
    $readmemh({folder, "hits.hex"}, load_hits);
    for (int i = 0; i < MAX_RAYS; i++) begin
      scene_rays[slot][i] = load_rays[i];
      scene_hits[slot][i] = load_hits[i];
    end
    scene_count[slot] = int'(scratch_meta[1]);
    if (tight)
      tighten_extents(slot);
    scene_tests[slot] = scratch_meta[2];
    scene_beats[slot] = scratch_meta[3];
    scene_name[slot] = name;
    hit_lines = count_lines({folder, "hits.hex"});
    if (scene_count[slot] <= 0 || scene_count[slot] > MAX_RAYS || hit_lines != scene_count[slot]) begin
      fail($sformatf("case %s: ray count %0d, hits.hex lines %0d", name, scene_count[slot], hit_lines));
      return;
    end
    for (int i = 0; i < scene_count[slot]; i++) begin
      if (scene_rays[slot][i][271:256] != scene_hits[slot][i][143:128])
        fail($sformatf("case %s ray %0d: tag %h in rays.hex, %h in hits.hex", name, i,
                       scene_rays[slot][i][271:256], scene_hits[slot][i][143:128]));
    end
    place_tree(scratch_meta[0], base, scene_root[slot], placed);
    if (!placed)
      return;
    $display("scene %0d: case %s, %0d rays, root %h placed at %h, image ends at %h", slot, name,
             scene_count[slot], scratch_meta[0], scene_root[slot], image_free);
    loaded = 1'b1;
  endtask

  // ENGINE STATE
  bit          engine_on = 1'b0;

  // core reset as seen at the pins
  int  core_low_edges = 0;
  int  core_release_edge = -1;
  int  core_resets = 0;
  real core_edge3_time = -1.0;
  int  l1_generation = 0;
  int  ready_after_reset = -1;
  bit  core_releasing = 1'b0;
  bit  waiting_ready = 1'b0;

  // first transfers after the last core reset, edges counted from R
  int  first_ray_edge = -1;
  bit  first_ray_invalid = 1'b0;
  bit  first_hit_seen = 1'b0;
  bit  first_request_seen = 1'b0;
  bit  core_accepts = 1'b0;
  int  first_hits_checked = 0;
  int  first_requests_checked = 0;

  // From edge 2 of a core reset until edge R + C + 8, a register access raised at the pins is not yet
  // performed and must wait for the core.
  bit  core_wait = 1'b0;
  int  core_wait_generation = 0;
  real core_access_time = -1.0;

  // every request after a core reset must lie in the copy of the scene that ROOT names (-1: not checked)
  int  root_copy = -1;
  int  copy_low [2];
  int  copy_high [2];
  int  core_transfers = 0;

  // ray port
  int          send_queue [$];
  bit          presenting = 1'b0;
  int          presented_ray = 0;
  int          gap_left = 0;
  int          tag_sequence = 1;
  int          owner_of_tag [int];
  int          accepted_total = 0;
  int          accepted_since_reset = 0;
  int          hits_total = 0;
  int          hits_since_reset = 0;
  int          first_accept_edge = -1;
  int          last_hit_edge = -1;
  int          last_hit_activity = 0;
  int          ready_low_run = 0;
  int          dropped_rays = 0;
  bit          returned [2][MAX_RAYS];

  // L1
  typedef struct packed {
    int          due;
    int          issued;
    int          generation;
    logic [31:0] address;
    logic [15:0] tag;
  } l1_entry_t;

  l1_entry_t l1_pending [$];
  bit        landing_open [int];
  int        requests_total = 0;
  int        beats_since_reset = 0;
  int        stale_beats = 0;
  longint    triangle_tests = 0;
  longint    leaf_fetches = 0;
  longint    beats_served = 0;

  function automatic int ray_id(int scene, int index);
    return scene * MAX_RAYS + index;
  endfunction

  // Invalid rays by the rule of the plan (section Numerics): a NaN anywhere, an infinity in the origin,
  // the direction or tmin, or a direction that is zero after the flush of subnormals.
  function automatic bit ray_is_invalid(input logic [255:0] data);
    bit direction_zero;
    direction_zero = 1'b1;
    for (int f = 0; f < 8; f++) begin
      if (data[32*f+23 +: 8] == 8'hFF && data[32*f +: 23] != 23'h0)
        return 1'b1;
      if (f < 7 && data[32*f+23 +: 8] == 8'hFF)
        return 1'b1;
      if (f >= 3 && f < 6 && data[32*f+23 +: 8] != 8'h00)
        direction_zero = 1'b0;
    end
    return direction_zero;
  endfunction

  // An invalid ray that the reset tests present first after some resets. It takes the last ray place of
  // scene 1, which no test enqueues.
  localparam int INVALID_INDEX = MAX_RAYS - 1;
  localparam logic [255:0] INVALID_RAY = {32'h7F800000, 32'h0, 32'h3F800000, 64'h0, 64'h0, 32'h7FC00000};
  localparam logic [127:0] MISS_HIT = {32'h0, 32'h0, 32'hFFFFFFFF, 32'h7F800000};
  bit inject_invalid = 1'b0;
  int invalid_first_resets = 0;

  // invalid rays of the arbiter phases fill scene 1 from index 0, by turns a NaN origin, a zero direction and
  // an infinite tmin
  localparam logic [255:0] ZERO_DIRECTION_RAY = {32'h7F800000, 32'h0, 96'h0, 96'h0};
  localparam logic [255:0] INFINITE_TMIN_RAY = {32'h7F800000, 32'h7F800000, 32'h3F800000, 64'h0, 96'h0};

  task automatic set_invalid_rays(input int count);
    for (int i = 0; i < count; i++) begin
      scene_rays[1][i] = {16'h0, (i % 3 == 0) ? INVALID_RAY : (i % 3 == 1) ? ZERO_DIRECTION_RAY : INFINITE_TMIN_RAY};
      scene_hits[1][i] = {16'h0, MISS_HIT};
      returned[1][i] = 1'b0;
    end
    scene_count[1] = count;
    scene_name[1] = "invalid rays";
  endtask

  task automatic set_invalid_ray();
    scene_rays[1][INVALID_INDEX] = {16'h0, INVALID_RAY};
    scene_hits[1][INVALID_INDEX] = {16'h0, MISS_HIT};
  endtask

  function automatic int landing_key(input logic [15:0] tag);
    if (tag[9])
      return int'({tag[15:12], 1'b1, 2'b00, tag[6], tag[8:7]});
    return int'({tag[15:12], 1'b0, tag[11:10], 1'b0, tag[8:7]});
  endfunction

  task automatic enqueue_scene(input int scene, input int first, input int count);
    for (int i = first; i < first + count && i < scene_count[scene]; i++)
      send_queue.push_back(ray_id(scene, i));
  endtask

  function automatic logic [15:0] next_tag();
    logic [15:0] tag;
    do begin
      tag = 16'(tag_sequence * 40503);
      tag_sequence++;
    end while (owner_of_tag.exists(int'(tag)));
    return tag;
  endfunction

  // rays that a core reset dropped go back to the front of the queue
  task automatic drop_rays();
    int dropped [$];
    foreach (owner_of_tag[tag])
      dropped.push_back(owner_of_tag[tag]);
    dropped.sort();
    for (int i = dropped.size() - 1; i >= 0; i--)
      send_queue.push_front(dropped[i]);
    dropped_rays += dropped.size();
    owner_of_tag.delete();
  endtask

  task automatic check_hit();
    int id;
    int scene;
    int index;
    logic [127:0] expected;
    if (!owner_of_tag.exists(int'(hit_tag))) begin
      fail($sformatf("hit with tag %h that is not inside (data %h)", hit_tag, hit_data));
      return;
    end
    id = owner_of_tag[int'(hit_tag)];
    owner_of_tag.delete(int'(hit_tag));
    scene = id / MAX_RAYS;
    index = id % MAX_RAYS;
    if (returned[scene][index])
      fail($sformatf("ray %0d of %s returned twice", index, scene_name[scene]));
    returned[scene][index] = 1'b1;
    expected = scene_hits[scene][index][127:0];
    if (hit_data !== expected)
      fail($sformatf("%s ray %0d tag %h: hit t %h id %h u %h v %h, expected t %h id %h u %h v %h",
                     scene_name[scene], index, hit_tag, hit_data[31:0], hit_data[63:32], hit_data[95:64],
                     hit_data[127:96], expected[31:0], expected[63:32], expected[95:64], expected[127:96]));
  endtask

  // SHARE OF THE REQUEST PORT
  bit share_counting = 1'b0;
  int share_count [16];
  bit order_counting = 1'b0;
  int order_tiles [$];          // tile of each request taken while order_counting is set

  task automatic check_request();
    logic [31:0] address;
    logic [15:0] tag;
    int key;
    address = l1_req_data[31:0];
    tag = l1_req_data[47:32];
    requests_total++;
    if (share_counting)
      share_count[int'(tag[15:12])]++;
    if (order_counting)
      order_tiles.push_back(int'(tag[15:12]));
    if (l1_req_data[63:48] != 16'h0 || tag[5:0] != 6'h0 || address[4:0] != 5'h0)
      fail($sformatf("malformed request %h", l1_req_data));
    if (int'(tag[15:12]) >= N_TILES)
      fail($sformatf("request %h names tile %0d", l1_req_data, tag[15:12]));
    if ((tag[9] == 1'b0 && (tag[8:7] > 2'd1 || tag[6])) || (tag[9] == 1'b1 && tag[8:7] > 2'd2))
      fail($sformatf("request %h has an impossible kind and beat", l1_req_data));
    if (tag[9] == 1'b0 && tag[8:7] == 2'd0 && address[5:0] != 6'h0)
      fail($sformatf("node request %h is not 64-byte aligned", l1_req_data));
    if (address[31:21] != window[31:21] || int'(address[20:0]) >= image_free)
      fail($sformatf("request %h is outside the scenes, window %h", l1_req_data, window));
    if (owner_of_tag.size() == 0)
      fail($sformatf("request %h with no ray inside", l1_req_data));
    if (root_copy >= 0 &&
        (int'(address[20:0]) < copy_low[root_copy] || int'(address[20:0]) >= copy_high[root_copy]))
      fail($sformatf("request %h outside the copy of the scene at %h that ROOT held when its ray was taken",
                     l1_req_data, copy_low[root_copy]));
    key = landing_key(tag);
    if (landing_open.exists(key))
      fail($sformatf("request %h reuses a landing place whose beat has not returned", l1_req_data));
    landing_open[key] = 1'b1;
    if (trace)
      $display("cycle %0d: request %h tag %h", edge_count, address, tag);
    l1_pending.push_back('{due: int'(edge_count) + random_range(latency_min, latency_max),
                           issued: int'(edge_count), generation: l1_generation, address: address, tag: tag});
  endtask

  // ENGINE
  // Everything is sampled at the rising edge and the next inputs are driven with nonblocking assignments.
  always @(posedge clk) begin
    edge_count = edge_count + 1;

    // core reset at the pin
    if (!rst_n_pin) begin
      core_low_edges++;
      if (core_low_edges == 2) begin
        core_wait = 1'b1;
        core_wait_generation++;
      end
      if (core_low_edges == 3) begin
        core_edge3_time = $realtime;
        l1_generation++;
        landing_open.delete();
        if (engine_on)
          drop_rays();
        accepted_since_reset = 0;
        hits_since_reset = 0;
        beats_since_reset = 0;
        if (engine_on && inject_invalid && presenting) begin
          send_queue.push_front(presented_ray);
          presenting = 1'b0;
          gap_left = 1;
        end
      end
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_releasing = 1'b0;
      core_release_edge = int'(edge_count);
      core_resets++;
      waiting_ready = 1'b1;
      first_ray_edge = -1;
      first_hit_seen = 1'b0;
      first_request_seen = 1'b0;

      // the L1 returns nothing, after the rise, for a request issued before it
      if (l1_ret_valid)
        fail("the L1 model returned a beat with rst_n high for a request issued before the rise");
      for (int i = l1_pending.size() - 1; i >= 0; i--) begin
        if (l1_pending[i].issued < int'(edge_count))
          l1_pending.delete(i);
      end
    end
    if (waiting_ready && ray_ready) begin
      waiting_ready = 1'b0;
      ready_after_reset = int'(edge_count) - core_release_edge;
    end

    // PORTS AFTER A CORE RESET
    // ray_ready is low through edge R + C + 8 and high at R + C + 9, since CTRL[0] is 1 after every
    // reset of this bench. Edges up to R are checked by core_ports_quiet.
    if (core_release_edge >= 0 && core_low_edges == 0) begin
      int after;
      after = int'(edge_count) - core_release_edge;
      if (after >= 1 && after < READY_AFTER && ray_ready)
        miss($sformatf("ray_ready high at edge R + %0d, low through R + C + 8 = R + %0d", after,
                       READY_AFTER - 1));
      if (after == READY_AFTER && !ray_ready)
        miss($sformatf("ray_ready low at edge R + C + 9 = R + %0d", READY_AFTER));
      if (after == ACCESS_AFTER) begin
        core_access_time = $realtime;
        core_wait = 1'b0;
      end

      // The first hit is presented at A + 22 if the first ray taken at edge A is invalid, and the first
      // L1 request at A + C + 23 if it is valid. Neither comes before its earliest edge from R.
      if (hit_valid && !first_hit_seen) begin
        first_hit_seen = 1'b1;
        if (after < HIT_EARLIEST)
          miss($sformatf("first hit presented at edge R + %0d, R + C + 31 = R + %0d at the earliest", after,
                         HIT_EARLIEST));
        if (first_ray_edge >= 0 && first_ray_invalid)
          first_hits_checked++;
        if (first_ray_edge >= 0 && first_ray_invalid &&
            int'(edge_count) != first_ray_edge + INVALID_HIT_AFTER)
          miss($sformatf("first hit presented at edge A + %0d for an invalid first ray taken at A, A + 22",
                         int'(edge_count) - first_ray_edge));
      end
      if (!first_hit_seen && first_ray_edge >= 0 && first_ray_invalid &&
          int'(edge_count) == first_ray_edge + INVALID_HIT_AFTER)
        miss("hit_valid low at edge A + 22 for an invalid first ray taken at A");
      if (l1_req_valid && !first_request_seen) begin
        first_request_seen = 1'b1;
        if (after < REQUEST_EARLIEST)
          miss($sformatf("first L1 request presented at edge R + %0d, R + 2C + 32 = R + %0d at the earliest",
                         after, REQUEST_EARLIEST));
        if (first_ray_edge >= 0 && !first_ray_invalid)
          first_requests_checked++;
        if (first_ray_edge >= 0 && !first_ray_invalid && int'(edge_count) != first_ray_edge + REQUEST_AFTER)
          miss($sformatf("first L1 request presented at edge A + %0d for a valid first ray taken at A, A + C + 23 = A + %0d",
                         int'(edge_count) - first_ray_edge, REQUEST_AFTER));
      end
      if (!first_request_seen && first_ray_edge >= 0 && !first_ray_invalid &&
          int'(edge_count) == first_ray_edge + REQUEST_AFTER)
        miss($sformatf("l1_req_valid low at edge A + C + 23 = A + %0d for a valid first ray taken at A",
                       REQUEST_AFTER));
    end

    // the clk side performs register accesses except from edge 3 of a core reset until edge R + C + 8
    core_accepts = (core_low_edges == 1 || core_low_edges == 2) ||
                   (core_low_edges == 0 && core_release_edge >= 0 &&
                    int'(edge_count) - core_release_edge >= ACCESS_AFTER);
    access_clk_edge();

    // hit_valid and l1_req_valid stay low until a ray taken after the reset, up to the edge that takes it
    if (core_resets > 0 && core_low_edges == 0 && accepted_since_reset == 0 && (l1_req_valid || hit_valid))
      fail($sformatf("l1_req_valid %b hit_valid %b after the core reset and before a ray was taken",
                     l1_req_valid, hit_valid));

    if (engine_on) begin

      // ray handshake
      if (ray_valid && ray_ready) begin
        if (trace)
          $display("cycle %0d: ray %h tag %h accepted", edge_count, ray_data, ray_tag);
        owner_of_tag[int'(ray_tag)] = presented_ray;
        presenting = 1'b0;
        accepted_total++;
        accepted_since_reset++;
        if (first_ray_edge < 0 && core_low_edges == 0) begin
          first_ray_edge = int'(edge_count);
          first_ray_invalid = ray_is_invalid(ray_data);
        end
        if (first_accept_edge < 0)
          first_accept_edge = int'(edge_count);
        gap_left = random_range(0, ray_gap_max);
      end
      ready_low_run = (ray_valid && !ray_ready) ? ready_low_run + 1 : 0;

      // hit handshake
      if (hit_valid && hit_ready) begin
        if (trace)
          $display("cycle %0d: hit %h tag %h", edge_count, hit_data, hit_tag);
        check_hit();
        core_transfers++;
        hits_total++;
        hits_since_reset++;
        last_hit_edge = int'(edge_count);
        last_hit_activity = int'(edge_count);
      end

      // request handshake
      if (l1_req_valid && l1_req_ready) begin
        check_request();
        core_transfers++;
      end

      // beat sampled now
      if (l1_ret_valid) begin
        if (core_low_edges >= 3)
          stale_beats++;
        if (core_low_edges == 0) begin
          beats_since_reset++;
          core_transfers++;
        end
      end

      // next ray
      if (!presenting) begin
        ray_valid <= 1'b0;
        ray_data <= idle_noise ? random_beat() : '0;
        ray_tag <= idle_noise ? 16'(random_word()) : '0;
        if (gap_left > 0) begin
          gap_left--;
        end else if (inject_invalid && core_low_edges >= 3) begin
          inject_invalid = 1'b0;
          invalid_first_resets++;
          returned[1][INVALID_INDEX] = 1'b0;
          presented_ray = ray_id(1, INVALID_INDEX);
          presenting = 1'b1;
          ray_valid <= 1'b1;
          ray_data <= INVALID_RAY;
          ray_tag <= next_tag();
        end else if (!sender_pause && send_queue.size() > 0) begin
          presented_ray = send_queue.pop_front();
          presenting = 1'b1;
          ray_valid <= 1'b1;
          ray_data <= scene_rays[presented_ray / MAX_RAYS][presented_ray % MAX_RAYS][255:0];
          ray_tag <= next_tag();
        end
      end

      // next hit ready
      hit_ready <= !hit_hold_low && random_percent(hit_ready_percent);

      // next request ready
      l1_req_ready <= !l1_hold_low && random_percent(l1_ready_percent);

      // next beat
      l1_ret_valid <= 1'b0;
      l1_ret_data <= idle_noise ? random_beat() : '0;
      l1_ret_tag <= idle_noise ? 16'(random_word()) : '0;
      begin
        int pick;
        logic [31:0] coin;
        pick = -1;
        if (core_releasing) begin
          for (int i = l1_pending.size() - 1; i >= 0; i--) begin
            if (l1_pending[i].generation != l1_generation)
              l1_pending.delete(i);
          end
        end
        foreach (l1_pending[i]) begin
          if (l1_pending[i].due <= int'(edge_count) + 1) begin
            coin = random_word();
            if (pick < 0 || (shuffle_returns ? coin[0] : l1_pending[i].due < l1_pending[pick].due))
              pick = i;
          end
        end
        if (pick >= 0) begin
          l1_ret_valid <= 1'b1;
          l1_ret_data <= image[l1_pending[pick].address[20:5]];
          l1_ret_tag <= l1_pending[pick].tag;
          beats_served++;
          if (l1_pending[pick].tag[9] && l1_pending[pick].tag[8:7] == 2'd0) begin
            leaf_fetches++;
            triangle_tests += longint'(image[l1_pending[pick].address[20:5]][111:108]);
          end
          if (l1_pending[pick].generation == l1_generation)
            landing_open.delete(landing_key(l1_pending[pick].tag));
          l1_pending.delete(pick);
        end
      end

      // watchdog
      if (owner_of_tag.size() > 0 && int'(edge_count) - last_hit_activity > STALL_LIMIT) begin
        $display("ERROR %s, cycle %0d: no hit for %0d cycles with %0d rays inside, %0d beats pending",
                 phase, edge_count, STALL_LIMIT, owner_of_tag.size(), l1_pending.size());
        foreach (owner_of_tag[tag])
          $display("  tag %h: %s ray %0d", tag, scene_name[owner_of_tag[tag] / MAX_RAYS],
                   owner_of_tag[tag] % MAX_RAYS);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      if (owner_of_tag.size() == 0)
        last_hit_activity = int'(edge_count);
    end else begin
      ray_valid <= 1'b0;
      hit_ready <= 1'b0;
      l1_req_ready <= 1'b0;
      l1_ret_valid <= 1'b0;
    end

    // pass-through data, every cycle from time zero
    for (int i = 0; i < 18; i++)
      tex_in[32*i +: 32] <= random_word();

    if (int'(edge_count) > RUN_LIMIT) begin
      $display("BENCH FAIL: run limit of %0d cycles reached in %s", RUN_LIMIT, phase);
      $finish;
    end
  end

  // PORT RULES
  // From the third edge that samples rst_n low until the last one, the core ports are quiet.
  property core_ports_quiet;
    @(posedge clk) (edge_count >= 3 && !$past(rst_n_pin, 1) && !$past(rst_n_pin, 2)) |->
      (!ray_ready && !hit_valid && !l1_req_valid);
  endproperty
  assert property (core_ports_quiet)
    else fail($sformatf("ray_ready %b hit_valid %b l1_req_valid %b during core reset", ray_ready, hit_valid,
                        l1_req_valid));

  property hit_held;
    @(posedge clk) (edge_count >= 3 && rst_n_pin && hit_valid && !hit_ready_pin) |=>
      (!rst_n_pin || (hit_valid && $stable(hit_data) && $stable(hit_tag)));
  endproperty
  assert property (hit_held)
    else fail("hit_valid dropped or hit_data changed before hit_ready");

  property request_held;
    @(posedge clk) (edge_count >= 3 && rst_n_pin && l1_req_valid && !l1_req_ready_pin) |=>
      (!rst_n_pin || (l1_req_valid && $stable(l1_req_data)));
  endproperty
  assert property (request_held)
    else fail("l1_req_valid dropped or l1_req_data changed before l1_req_ready");

  property pass_through_two_stages;
    @(posedge clk) (edge_count >= 4) |-> (tex_out == $past(tex_in_pin, 2));
  endproperty
  assert property (pass_through_two_stages)
    else fail("tex_out is not tex_in delayed by two edges");

  property csr_ack_needs_request;
    @(posedge csr_clk) disable iff (!csr_rst_n_pin) $rose(csr_ack) |-> csr_req_pin;
  endproperty
  assert property (csr_ack_needs_request)
    else fail("csr_ack rose with csr_req low");

  // A core reset may take an acknowledge back, since the access then completes after the core leaves reset.
  property csr_ack_held;
    @(posedge csr_clk) disable iff (!csr_rst_n_pin)
      (csr_ack && csr_req_pin) |=> (csr_ack || !csr_rst_n_pin || !rst_n_pin);
  endproperty
  assert property (csr_ack_held)
    else fail("csr_ack fell while csr_req was high");

  // REGISTER PORT RESET
  // Edge C1 is the first csr_clk edge that samples csr_rst_n low and CR the first that samples it high
  // again. csr_ack is low from C4 until the next access, which is taken at CR + 2 at the earliest, so it is
  // low from C4 through CR + 2.
  int unsigned csr_edge_count = 0;
  int csr_low_edges = 0;
  int csr_release_edge = -1;

  always @(posedge csr_clk) begin
    csr_edge_count = csr_edge_count + 1;
    if (!csr_rst_n_pin) begin
      csr_low_edges++;
    end else if (csr_low_edges > 0) begin
      csr_low_edges = 0;
      csr_release_edge = int'(csr_edge_count);
    end
    if (csr_ack !== 1'b0 && csr_low_edges >= 4)
      miss($sformatf("csr_ack %b at edge C%0d of csr_rst_n, low from C4", csr_ack, csr_low_edges));
    if (csr_ack !== 1'b0 && csr_low_edges == 0 && csr_release_edge >= 0 &&
        int'(csr_edge_count) - csr_release_edge <= 2)
      miss($sformatf("csr_ack %b at edge CR + %0d, low through CR + 2", csr_ack,
                     int'(csr_edge_count) - csr_release_edge));
    access_csr_edge();
  end

  // REGISTER ACCESS EDGES
  // An access is taken at csr_clk edge K, the first that samples csr_req high with csr_rst_n high, from
  // edge CR + 2 after a csr_rst_n. It is performed at the third clk edge after K, or at clk edge R + C + 8
  // if that edge falls from edge 3 of a core reset until then, and csr_ack is first sampled high at the
  // fourth csr_clk edge after the access. The two clocks drift, so the edges are found by their times.
  // An edge at the same time as the one it follows does not count, since a flop samples the old value.
  localparam real SAME_TIME_NS = 0.0005;
  typedef enum {ACCESS_IDLE, ACCESS_TAKEN, ACCESS_PERFORMED, ACCESS_ACKED} access_state_t;
  access_state_t access_state = ACCESS_IDLE;
  real access_taken_time = 0.0;
  real access_time = 0.0;
  int  access_taken_edge = 0;
  int  access_clk_edges = 0;
  int  access_csr_edges = 0;
  bit  access_deferred = 1'b0;
  int  accesses_checked = 0;
  int  accesses_deferred = 0;
  int  accesses_after_csr_reset = 0;

  task automatic access_clk_edge();
    if (access_state == ACCESS_TAKEN && $realtime > access_taken_time + SAME_TIME_NS) begin
      if (access_clk_edges < 3)
        access_clk_edges++;
      if (access_clk_edges == 3) begin
        if (core_accepts) begin
          access_time = $realtime;
          access_csr_edges = 0;
          access_state = ACCESS_PERFORMED;
        end else begin
          access_deferred = 1'b1;
        end
      end
    end
  endtask

  task automatic access_csr_edge();
    if (!csr_rst_n_pin) begin
      access_state = ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (csr_req_pin && (csr_release_edge < 0 || int'(csr_edge_count) - csr_release_edge >= 2)) begin
            access_state = ACCESS_TAKEN;
            access_taken_time = $realtime;
            access_taken_edge = int'(csr_edge_count);
            access_clk_edges = 0;
            access_deferred = 1'b0;
            if (csr_release_edge >= 0 && access_taken_edge == csr_release_edge + 2)
              accesses_after_csr_reset++;
          end
        end
        ACCESS_TAKEN: begin
          if (csr_ack === 1'b1) begin
            miss($sformatf("csr_ack sampled high at csr_clk edge K + %0d before the access, request taken at K",
                           int'(csr_edge_count) - access_taken_edge));
            access_state = ACCESS_ACKED;
          end
        end
        ACCESS_PERFORMED: begin
          string access_edge;
          access_edge = access_deferred ? "clk edge R + C + 8" : "the third clk edge after K";
          if ($realtime > access_time + SAME_TIME_NS)
            access_csr_edges++;
          if (csr_ack === 1'b1 && access_csr_edges < 4)
            miss($sformatf("csr_ack sampled high at csr_clk edge %0d after the access at %s (%0.3f ns), K + %0d",
                           access_csr_edges, access_edge, access_time, int'(csr_edge_count) - access_taken_edge));
          else if (csr_ack !== 1'b1 && access_csr_edges == 4)
            miss($sformatf("csr_ack %b at the fourth csr_clk edge after the access at %s (%0.3f ns), K + %0d",
                           csr_ack, access_edge, access_time, int'(csr_edge_count) - access_taken_edge));
          if (csr_ack === 1'b1 || access_csr_edges >= 4) begin
            accesses_checked++;
            if (access_deferred)
              accesses_deferred++;
            access_state = ACCESS_ACKED;
          end
        end
        ACCESS_ACKED: begin
          if (!csr_req_pin)
            access_state = ACCESS_IDLE;
        end
      endcase
    end
  endtask

  // No register access completes while the core is in reset. An access done before the reset took hold
  // (edge 3) may still raise csr_ack through the done synchronizer and the ack register, three csr_clk
  // edges later. The rise is seen here one edge after the edge that set it.
  function automatic bit after_reset_took_hold(real seen_time);
    return seen_time - CSR_PERIOD_NS > core_edge3_time + 3.0 * CSR_PERIOD_NS;
  endfunction

  bit csr_ack_before = 1'b0;
  always @(posedge csr_clk) begin
    if (csr_ack && !csr_ack_before && !rst_n_pin && core_low_edges >= 3 && after_reset_took_hold($realtime))
      fail($sformatf("csr_ack rose while the core was in reset, edge 3 at %0t", core_edge3_time));
    csr_ack_before = csr_ack;
  end

  // REGISTER ACCESS
  int  csr_handshake_cycles = 0;
  real csr_request_time = 0.0;
  real csr_ack_time = 0.0;

  // Four-phase access from the csr_clk side. A csr_rst_n abandons it, as a requester in that domain would.
  // An immediate access is called at a csr_clk edge and raises csr_req in the cycle that follows it.
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit immediate, output logic [31:0] read_data, output bit completed);
    int cycles;
    bit waits;
    int generation;
    completed = 1'b0;
    read_data = '0;
    if (!immediate) begin
      @(posedge csr_clk);
      if (!csr_rst_n_pin)
        return;
    end
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_request_time = $realtime;
    waits = core_wait;
    generation = core_wait_generation;
    cycles = 0;
    do begin
      @(posedge csr_clk);
      cycles++;
      if (!csr_rst_n_pin) begin
        csr_req <= 1'b0;
        return;
      end
      if (cycles > CSR_TIMEOUT) begin
        fail($sformatf("no csr_ack for access to %h", address));
        csr_req <= 1'b0;
        return;
      end
    end while (!csr_ack);
    csr_ack_time = $realtime;
    read_data = csr_rdata;

    // Raised after edge 2 of a core reset, the access is performed at edge R + C + 8 and acknowledged
    // after it. csr_ack is seen here one csr_clk edge after the edge that raised it.
    if (waits && generation == core_wait_generation) begin
      if (core_wait)
        miss($sformatf("access to %h raised in a core reset acknowledged before edge R + C + 8", address));
      else if (csr_ack_time - CSR_PERIOD_NS <= core_access_time)
        miss($sformatf("access to %h raised in a core reset acknowledged at %0t, edge R + C + 8 at %0t",
                       address, csr_ack_time - CSR_PERIOD_NS, core_access_time));
    end
    csr_req <= 1'b0;
    csr_write <= 1'b0;
    csr_wdata <= random_word();
    do begin
      @(posedge csr_clk);
      cycles++;
      if (!csr_rst_n_pin) begin
        completed = 1'b1;
        return;
      end
      if (cycles > 2 * CSR_TIMEOUT) begin
        fail($sformatf("csr_ack stays high after access to %h", address));
        return;
      end
    end while (csr_ack);
    csr_handshake_cycles = cycles;
    completed = 1'b1;
  endtask

  task automatic csr_write_checked(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    csr_access(1'b1, address, data, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("write of %h to %h did not complete", data, address));
  endtask

  task automatic csr_read_checked(input logic [7:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask);
    logic [31:0] value;
    bit completed;
    csr_access(1'b0, address, '0, 1'b0, value, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] value);
    bit completed;
    csr_access(1'b0, address, '0, 1'b0, value, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
  endtask

  // RESETS
  // The L1 model's stale beats go on up to the last edge that samples rst_n low, and none is sampled with
  // rst_n high.
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles - 1) @(posedge clk);
    core_releasing = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic csr_reset_pulse(input int cycles);
    @(posedge csr_clk);
    csr_rst_n <= 1'b0;
    repeat (cycles) @(posedge csr_clk);
    csr_rst_n <= 1'b1;
  endtask

  // SEQUENCE HELPERS
  task automatic wait_drained(input string what);
    int start;
    start = int'(edge_count);
    while (send_queue.size() > 0 || presenting || owner_of_tag.size() > 0) begin
      @(posedge clk);
      if (int'(edge_count) - start > RUN_LIMIT) begin
        fail($sformatf("%s did not drain", what));
        return;
      end
    end
  endtask

  task automatic wait_l1_idle();
    while (l1_pending.size() > 0)
      @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic check_all_returned(input int scene, input int count);
    int missing;
    missing = 0;
    for (int i = 0; i < count && i < scene_count[scene]; i++) begin
      if (!returned[scene][i])
        missing++;
    end
    if (missing > 0)
      fail($sformatf("%0d rays of %s have no hit", missing, scene_name[scene]));
  endtask

  task automatic clear_returned();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < MAX_RAYS; i++)
        returned[s][i] = 1'b0;
  endtask

  function automatic int rays_of(int scene);
    return (ray_limit > 0 && ray_limit < scene_count[scene]) ? ray_limit : scene_count[scene];
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
    join
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge csr_clk);
    csr_rst_n <= 1'b1;
    engine_on = 1'b1;
  endtask

  // check the counters against what the ports carried since the last core reset
  task automatic check_counters();
    logic [31:0] value;
    wait_l1_idle();
    csr_read(ADDRESS_RAYS, value);
    if (value != 32'(accepted_since_reset))
      fail($sformatf("RAYS reads %0d, %0d rays accepted", value, accepted_since_reset));
    csr_read(ADDRESS_HITS, value);
    if (value != 32'(hits_since_reset))
      fail($sformatf("HITS reads %0d, %0d hits returned", value, hits_since_reset));
    csr_read(ADDRESS_BEATS, value);
    if (value != 32'(beats_since_reset))
      fail($sformatf("BEATS reads %0d, %0d beats returned", value, beats_since_reset));
    csr_read_checked(ADDRESS_STATUS, {16'h0, 8'(N_TILES), 8'h00}, 32'h0000ff01);
  endtask

  // TESTS
  task automatic test_workload();
    bit loaded;
    real rate;
    int cycles;
    phase = "workload";
    clear_image();
    load_scene(0, "workload", 32'h4000, loaded);
    if (!loaded)
      return;
    csr_write_checked(ADDRESS_ROOT, scene_root[0]);
    csr_read_checked(ADDRESS_ROOT, scene_root[0], 32'hffffffff);
    triangle_tests = 0;
    leaf_fetches = 0;
    beats_served = 0;
    enqueue_scene(0, 0, rays_of(0));
    wait_drained("workload");
    check_all_returned(0, rays_of(0));
    cycles = last_hit_edge - first_accept_edge;
    rate = (cycles > 0) ? real'(triangle_tests) / real'(cycles) : 0.0;
    $display("workload: %0d rays, %0d leaf fetches, %0d triangle tests, %0d beats served, %0d cycles",
             rays_of(0), leaf_fetches, triangle_tests, beats_served, cycles);
    $display("workload: model counts %0d triangle tests and %0d beats for all %0d rays", scene_tests[0],
             scene_beats[0], scene_count[0]);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE triangle_tests_per_cycle %0.4f", rate);
    if (rate < 0.5)
      $display("NOTE triangle tests per cycle %0.4f is below 0.5", rate);
    check_counters();
  endtask

  task automatic test_cases(input string list);
    string remaining;
    string name;
    int comma;
    bit loaded;
    remaining = list;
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
      if (name.len() == 0)
        continue;
      phase = name;
      wait_l1_idle();
      clear_image();
      clear_returned();
      load_scene(0, name, 32'h1000 + int'(random_word() % 64) * 64, loaded);
      if (!loaded)
        continue;
      csr_write_checked(ADDRESS_ROOT, scene_root[0]);
      enqueue_scene(0, 0, rays_of(0));
      wait_drained(name);
      check_all_returned(0, rays_of(0));
      $display("case %s: %0d rays returned, %0d requests so far", name, rays_of(0), requests_total);
    end
  endtask

  // The L1 takes a request in one cycle of four, so every tile has requests waiting and the merges alone
  // decide who is served. Each tile must then get an equal share of the port.
  task automatic test_share(input int rounds);
    bit loaded;
    int low;
    int high;
    phase = "share";
    clear_image();
    clear_returned();
    load_scene(0, "workload", 32'h2000, loaded);
    if (!loaded)
      return;
    csr_write_checked(ADDRESS_ROOT, scene_root[0]);
    enqueue_scene(0, 0, rays_of(0));
    while (requests_total < 400)
      @(posedge clk);
    foreach (share_count[i])
      share_count[i] = 0;
    share_counting = 1'b1;
    while (requests_total < 400 + rounds * N_TILES)
      @(posedge clk);
    share_counting = 1'b0;
    l1_ready_percent = 100;
    low = rounds;
    high = rounds;
    for (int i = 0; i < N_TILES; i++) begin
      low = (share_count[i] < low) ? share_count[i] : low;
      high = (share_count[i] > high) ? share_count[i] : high;
    end
    $display("share: %0d requests per tile expected, %0d to %0d seen", rounds, low, high);
    for (int i = 0; i < N_TILES; i++) begin
      if (share_count[i] < rounds - 2 || share_count[i] > rounds + 2)
        fail($sformatf("tile %0d made %0d of %0d requests, an equal share is %0d", i, share_count[i],
                       rounds * N_TILES, rounds));
    end
    wait_drained("share");
    check_all_returned(0, rays_of(0));
  endtask

  // ARBITERS UNDER A STALL
  // The phases below steer rays to chosen tiles through the dispatch order: after a core reset the first ray
  // goes to tile 0, and each later one to the next tile that has a free slot. Invalid rays free their slot
  // at once and valid ones hold it while the L1 holds l1_req_ready low.
  int valid_next = 0;
  int invalid_next = 0;

  task automatic send_valid(input int count);
    repeat (count) begin
      send_queue.push_back(ray_id(0, valid_next));
      valid_next++;
    end
  endtask

  task automatic send_invalid(input int count);
    repeat (count) begin
      send_queue.push_back(ray_id(1, invalid_next));
      invalid_next++;
    end
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || presenting)
      @(posedge clk);
  endtask

  task automatic check_range_returned(input int scene, input int first, input int last);
    int missing;
    missing = 0;
    for (int i = first; i < last; i++) begin
      if (!returned[scene][i])
        missing++;
    end
    if (missing > 0)
      fail($sformatf("%0d rays of %s from %0d to %0d have no hit", missing, scene_name[scene], first, last - 1));
  endtask

  // Tiles 0 and 1 fill the spine with root requests while the L1 holds l1_req_ready low, and then a ray on
  // tile 2 queues its own at column 1. lead invalid rays first bring the dispatch round to tile 0. The
  // position of tile 2's first request after the L1 takes requests again is returned.
  task automatic fetch_stall(input int lead, output int position);
    int start;
    l1_hold_low = 1'b1;
    send_invalid(lead);
    for (int r = 0; r < 4; r++) begin
      send_valid(2);
      send_invalid(N_TILES - 2);
    end

    // tiles 0 and 1 have no free slot left
    send_valid(1);
    wait_sent();
    repeat (200) @(posedge clk);

    order_tiles.delete();
    order_counting = 1'b1;
    l1_hold_low = 1'b0;
    start = int'(edge_count);
    position = NEVER;
    while (position == NEVER && int'(edge_count) - start < 2000) begin
      @(posedge clk);
      foreach (order_tiles[i]) begin
        if (order_tiles[i] == 2 && position == NEVER)
          position = i + 1;
      end
    end
    order_counting = 1'b0;
    if (position == NEVER)
      fail($sformatf("no request of tile 2 among %0d requests after the stall", order_tiles.size()));
    wait_drained(phase);
  endtask

  // The same stall right after a core reset and once the round robin has served tile 2. The spine holds the
  // same requests both times, and the stage from the west of column 1 may win at most twice in a row over a
  // waiting tile there, so tile 2's request may come out at most two places later after the reset.
  task automatic test_fetch_order();
    int after_reset;
    int settled;
    int first;
    phase = "fetch order after a core reset";
    first = valid_next;
    core_reset_pulse(CORE_RESET_CYCLES);
    while (waiting_ready)
      @(posedge clk);
    csr_write_checked(ADDRESS_ROOT, scene_root[0]);
    fetch_stall(0, after_reset);

    phase = "fetch order, settled";
    fetch_stall(N_TILES - 3, settled);
    $display("fetch order: tile 2's first request is number %0d after the stall that follows a core reset, %0d when settled",
             after_reset, settled);
    if (after_reset > settled + 2)
      fail($sformatf("tile 2's first request is number %0d after the stall that follows a core reset and number %0d after the same stall later: the stage from the west of column 1 won more than twice in a row",
                     after_reset, settled));
    check_range_returned(0, first, valid_next);
    check_counters();
  endtask

  task automatic start_arbiters();
    clear_returned();
    set_invalid_rays(MAX_RAYS / 2);
    valid_next = 0;
    invalid_next = 0;
  endtask

  // Two scenes share the image. ROOT is switched while the array is full of rays of the other scene, with
  // hit_ready held low so that no slot frees and no ray is accepted during the write.
  int parked [$];

  // the rays of the new scene replace the waiting ones, which are parked
  task automatic switch_root(input int scene);
    logic [31:0] value;
    int waiting [$];
    sender_pause = 1'b1;
    while (presenting)
      @(posedge clk);
    hit_hold_low = 1'b1;
    waiting = send_queue;
    send_queue = parked;
    parked = waiting;
    repeat (2) @(posedge clk);
    $display("root switch to %s at cycle %0d with %0d rays inside", scene_name[scene], edge_count,
             owner_of_tag.size());
    if (presenting)
      fail("a ray is presented during the root write");
    csr_write_checked(ADDRESS_ROOT, scene_root[scene]);
    csr_read(ADDRESS_ROOT, value);
    if (value != scene_root[scene])
      fail($sformatf("ROOT reads %h after writing %h", value, scene_root[scene]));
    hit_hold_low = 1'b0;
    sender_pause = 1'b0;
  endtask

  task automatic test_root_switch(input string first, input string second);
    bit loaded;
    int wait_cycles;
    phase = "root switch";
    clear_image();
    clear_returned();
    load_scene(0, first, 0, loaded);
    if (!loaded)
      return;
    load_scene(1, second, image_free + 4096, loaded);
    if (!loaded)
      return;
    csr_write_checked(ADDRESS_ROOT, scene_root[0]);

    // fill the array with the first scene
    enqueue_scene(0, 0, rays_of(0));
    wait_cycles = 0;
    while ((ready_low_run < 8 || owner_of_tag.size() < SLOTS) && wait_cycles < 20000 && send_queue.size() > 0) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (ready_low_run < 8)
      fail("the array never filled before the root write");
    if (owner_of_tag.size() < SLOTS)
      fail($sformatf("only %0d rays inside at the root write, %0d slots", owner_of_tag.size(), SLOTS));
    parked.delete();
    for (int i = 0; i < rays_of(1); i++)
      parked.push_back(ray_id(1, i));
    switch_root(1);

    // back to the first scene while the second one's rays are inside
    while (send_queue.size() > 0 || presenting)
      @(posedge clk);
    switch_root(0);
    if (parked.size() != 0)
      fail("rays left behind at the second root write");
    wait_drained("root switch");
    check_all_returned(0, rays_of(0));
    check_all_returned(1, rays_of(1));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit loaded;
    int held;
    phase = "registers";

    // reset values and read-only fields
    csr_read_checked(ADDRESS_ID, ID_VALUE, 32'hffffffff);
    csr_read_checked(ADDRESS_CTRL, 32'h1, 32'h1);
    csr_read_checked(ADDRESS_ROOT, 32'h0, 32'hffffffff);
    csr_read_checked(ADDRESS_STATUS, {16'h0, 8'(N_TILES), 8'h00}, 32'h0000ff01);
    csr_read_checked(ADDRESS_RAYS, 32'h0, 32'hffffffff);
    csr_read_checked(ADDRESS_HITS, 32'h0, 32'hffffffff);
    csr_read_checked(ADDRESS_BEATS, 32'h0, 32'hffffffff);
    for (int a = 'h1C; a < 256; a += 4) begin
      if (a < 8'h40 || a > 8'hF0)
        csr_read_checked(8'(a), 32'h0, 32'hffffffff);
    end

    // writes to read-only and unmapped addresses are acknowledged and change nothing
    csr_write_checked(ADDRESS_ID, 32'h0);
    csr_write_checked(ADDRESS_STATUS, 32'hffffffff);
    csr_write_checked(ADDRESS_RAYS, 32'h12345678);
    csr_write_checked(ADDRESS_HITS, 32'h12345678);
    csr_write_checked(ADDRESS_BEATS, 32'h12345678);
    csr_write_checked(8'h20, 32'hffffffff);
    csr_write_checked(8'hFC, 32'hffffffff);
    csr_read_checked(ADDRESS_ID, ID_VALUE, 32'hffffffff);
    csr_read_checked(ADDRESS_RAYS, 32'h0, 32'hffffffff);
    csr_read_checked(8'h20, 32'h0, 32'hffffffff);
    csr_read_checked(8'hFC, 32'h0, 32'hffffffff);
    csr_read_checked(ADDRESS_CTRL, 32'h1, 32'h1);
    csr_read_checked(ADDRESS_ROOT, 32'h0, 32'hffffffff);

    // ROOT holds bits 31 to 6
    for (int i = 0; i < 8; i++) begin
      value = (i == 0) ? 32'hffffffff : (i == 1) ? 32'h0000003f : random_word();
      csr_write_checked(ADDRESS_ROOT, value);
      csr_read_checked(ADDRESS_ROOT, value & 32'hffffffc0, 32'hffffffff);
    end

    // traffic with the ray port switched off and on
    clear_image();
    clear_returned();
    load_scene(0, "r1_shared_edge", 32'h800, loaded);
    if (!loaded)
      return;
    csr_write_checked(ADDRESS_ROOT, scene_root[0]);
    csr_write_checked(ADDRESS_CTRL, 32'h0);
    csr_read_checked(ADDRESS_CTRL, 32'h0, 32'h1);
    enqueue_scene(0, 0, rays_of(0));
    held = 0;
    repeat (300) begin
      @(posedge clk);
      if (ray_ready)
        held++;
    end
    if (held > 0 || accepted_total > 0)
      fail($sformatf("ray_ready high %0d cycles with CTRL[0] = 0", held));
    hit_hold_low = 1'b1;
    csr_write_checked(ADDRESS_CTRL, 32'h1);
    while (accepted_total == 0)
      @(posedge clk);
    csr_read_checked(ADDRESS_STATUS, 32'h1, 32'h1);
    hit_hold_low = 1'b0;
    wait_drained("registers");
    check_all_returned(0, rays_of(0));
    check_counters();
  endtask

  // A second copy of the scene lies above the first, so that every request shows which ROOT its ray took.
  task automatic load_copies(output bit loaded);
    load_scene(0, "workload", 0, loaded);
    if (!loaded)
      return;
    if (scene_root[0] != 32'h0)
      fail("scene not placed at the ROOT reset value");
    copy_low[0] = 0;
    copy_high[0] = image_free;
    copy_low[1] = align_up(image_free, 32'h10000);
    load_scene(1, "workload", copy_low[1], loaded);
    copy_high[1] = image_free;
  endtask

  // rst_n alone in mid-traffic, with L1 returns slower than the reset. Each reset in four has a register
  // access of its own kind: a HITS read raised before the reset, a ROOT write raised in it, and a ROOT read or
  // write raised in the first csr_clk cycle after it. The ray port presents a ray throughout.
  task automatic test_reset_core(input int resets);
    bit loaded;
    logic [31:0] value;
    bit completed;
    int kind;
    phase = "core reset";
    clear_image();
    clear_returned();
    load_copies(loaded);
    if (!loaded)
      return;
    root_copy = 0;
    set_invalid_ray();
    enqueue_scene(0, 0, rays_of(0));

    for (int r = 0; r < resets; r++) begin
      phase = $sformatf("core reset %0d", r);
      kind = r % 4;
      completed = 1'b1;
      repeat (random_range(150, 700)) @(posedge clk);
      if (hits_since_reset == 0)
        repeat (400) @(posedge clk);

      fork
        begin
          if (kind == 0) begin
            // a read of HITS is waiting when the reset arrives and completes against the reset value
            repeat (random_range(0, 6)) @(posedge csr_clk);
            csr_access(1'b0, ADDRESS_HITS, '0, 1'b0, value, completed);
          end else if (kind == 1) begin
            // a write raised after edge 3 lands at edge R + C + 8, before the first ray is taken
            wait (core_low_edges >= 3);
            csr_access(1'b1, ADDRESS_ROOT, scene_root[1], 1'b0, value, completed);
          end
        end
        begin
          repeat (random_range(2, 12)) @(posedge clk);

          // every other reset finds the request queues and hit registers of the spine full
          if (r % 2 == 1) begin
            l1_hold_low = 1'b1;
            hit_hold_low = 1'b1;
            repeat (random_range(40, 80)) @(posedge clk);
          end
          $display("%s: rst_n low at cycle %0d with %0d rays inside, %0d beats pending", phase, edge_count,
                   owner_of_tag.size(), l1_pending.size());

          // every other reset is followed by an invalid ray, which gives the first hit its exact edge
          inject_invalid = (r % 2 == 0);
          core_reset_pulse(CORE_RESET_CYCLES);
          l1_hold_low = 1'b0;
          hit_hold_low = 1'b0;
          root_copy = (kind == 1 || kind == 3) ? 1 : 0;

          // an access raised in the first csr_clk cycle after edge R waits for edge R + C + 8
          if (kind >= 2) begin
            @(posedge clk);
            @(posedge csr_clk);
            csr_access(kind == 3, ADDRESS_ROOT, scene_root[1], 1'b1, value, completed);
            if (kind == 2 && completed && value != 32'h0)
              fail($sformatf("ROOT read in the first cycle after the core reset returned %h, reset value 0",
                             value));
          end
        end
      join
      if (!completed)
        fail("register access across the core reset did not complete");
      else if (kind == 0 && after_reset_took_hold(csr_ack_time) && value != 32'h0)
        fail($sformatf("HITS read across the core reset returned %0d, reset value 0", value));

      csr_read_checked(ADDRESS_CTRL, 32'h1, 32'h1);
      csr_read_checked(ADDRESS_ROOT, scene_root[root_copy], 32'hffffffff);
      while (waiting_ready)
        @(posedge clk);
      $display("%s: ray_ready %0d cycles after the first edge with rst_n high", phase, ready_after_reset);
    end
    phase = "core reset drain";
    wait_drained("core reset");
    check_all_returned(0, rays_of(0));
    check_counters();
    $display("core resets: %0d rays dropped and sent again, %0d stale beats arrived during reset",
             dropped_rays, stale_beats);
    if (stale_beats == 0)
      fail("no stale beat arrived during a core reset");
    if (dropped_rays == 0)
      fail("no ray was inside at a core reset");
    if (resets > 0 && invalid_first_resets == 0)
      fail("no invalid ray was the first after a core reset");
  endtask

  // First access after csr_rst_n. Steps 0 and 1 raise it in the first cycle after the reset ends, step 2
  // raises it from edge C5, while the reset is still held, and keeps it up. The block takes either at edge
  // CR + 2, and the csr_clk monitor holds csr_ack low until then.
  task automatic access_after_csr_reset(input int step, input bit write_root);
    logic [31:0] value;
    bit completed;
    if (step % 3 == 2) begin
      csr_access_in_reset(value, completed);
      if (!completed || value != ID_VALUE)
        fail($sformatf("read raised during csr_rst_n: completed %b, ID %h", completed, value));
    end else if (step % 3 == 0) begin
      csr_access(1'b0, ADDRESS_ID, '0, 1'b1, value, completed);
      if (!completed || value != ID_VALUE)
        fail($sformatf("first read after csr_rst_n: completed %b, ID %h", completed, value));
    end else if (write_root) begin
      csr_access(1'b1, ADDRESS_ROOT, scene_root[1], 1'b1, value, completed);
      if (!completed)
        fail("first write after csr_rst_n did not complete");
    end else begin
      csr_access(1'b1, ADDRESS_CTRL, 32'h1, 1'b1, value, completed);
      if (!completed)
        fail("first write after csr_rst_n did not complete");
      csr_read_checked(ADDRESS_CTRL, 32'h1, 32'h1);
    end
  endtask

  // An ID read raised from edge C5 of a csr_rst_n and held through it. Called beside csr_reset_pulse.
  task automatic csr_access_in_reset(output logic [31:0] read_data, output bit completed);
    int cycles;
    completed = 1'b0;
    read_data = '0;
    while (csr_low_edges < 5)
      @(posedge csr_clk);
    csr_req <= 1'b1;
    csr_write <= 1'b0;
    csr_addr <= ADDRESS_ID;
    cycles = 0;
    do begin
      @(posedge csr_clk);
      cycles++;
      if (cycles > CSR_TIMEOUT) begin
        fail("no csr_ack for a read raised during csr_rst_n");
        csr_req <= 1'b0;
        return;
      end
    end while (!csr_ack);
    read_data = csr_rdata;
    csr_req <= 1'b0;
    do begin
      @(posedge csr_clk);
      cycles++;
      if (cycles > 2 * CSR_TIMEOUT) begin
        fail("csr_ack stays high after a read raised during csr_rst_n");
        return;
      end
    end while (csr_ack);
    completed = 1'b1;
  endtask

  // csr_rst_n alone, started in each csr_clk cycle of a ROOT write, with the core carrying rays
  task automatic test_reset_csr();
    bit loaded;
    logic [31:0] value;
    logic [31:0] written;
    bit completed;
    int length;
    int rays_in;
    int moved;
    int start;
    phase = "csr reset";
    clear_image();
    clear_returned();
    load_scene(0, "workload", 0, loaded);
    if (!loaded)
      return;
    length = csr_handshake_cycles;
    enqueue_scene(0, 0, rays_of(0));

    for (int k = 0; k <= length + 2; k++) begin
      phase = $sformatf("csr reset at cycle %0d of a write", k);
      repeat (random_range(20, 60)) @(posedge clk);
      written = (random_word() | 32'h40) & 32'hffffffc0;

      // no ray is accepted while ROOT may hold the other value
      sender_pause = 1'b1;
      while (presenting)
        @(posedge clk);
      fork
        csr_access(1'b1, ADDRESS_ROOT, written, 1'b0, value, completed);
        begin
          @(posedge csr_clk);
          repeat (k) @(posedge csr_clk);
          rays_in = owner_of_tag.size();
          moved = core_transfers;
          start = int'(edge_count);
          fork
            csr_reset_pulse(CSR_RESET_CYCLES);
            if (k % 3 == 2)
              access_after_csr_reset(k, 1'b0);
          join
          if (k % 3 != 2)
            access_after_csr_reset(k, 1'b0);

          // the core goes on as before: every ray inside has a beat due within latency_max
          while (int'(edge_count) < start + latency_max + 50)
            @(posedge clk);
          if (rays_in > 0 && core_transfers == moved)
            fail($sformatf("no hit, request or beat moved in a csr_rst_n with %0d rays inside", rays_in));
        end
      join

      csr_read(ADDRESS_ROOT, value);
      if (value != 32'h0 && value != written)
        fail($sformatf("ROOT reads %h after an interrupted write of %h over 0", value, written));
      $display("%s: write %s", phase, (value == written) ? "landed" : "did not land");
      csr_write_checked(ADDRESS_ROOT, 32'h0);
      csr_read_checked(ADDRESS_ROOT, 32'h0, 32'hffffffff);
      sender_pause = 1'b0;
    end
    phase = "csr reset drain";
    wait_drained("csr reset");
    check_all_returned(0, rays_of(0));
    if (dropped_rays != 0 || core_resets != 1)
      fail("a csr_rst_n alone disturbed the core");
    check_counters();
  endtask

  // rst_n and csr_rst_n together, started in each csr_clk cycle of a ROOT write, in mid-traffic. csr_rst_n
  // ends first, so the first access after it waits for the core. Every other step writes ROOT to the second
  // copy there, which lands at edge R + C + 8, so every ray after the reset takes it.
  task automatic test_reset_both(input int steps);
    bit loaded;
    logic [31:0] value;
    logic [31:0] written;
    bit completed;
    int length;
    int step;
    bit write_root;
    phase = "both resets";
    clear_image();
    clear_returned();
    load_copies(loaded);
    if (!loaded)
      return;
    root_copy = 0;
    set_invalid_ray();
    length = csr_handshake_cycles;
    if (steps <= 0)
      steps = length + 3;
    enqueue_scene(0, 0, rays_of(0));

    for (int k = 0; k < steps; k++) begin
      step = k % (length + 3);
      write_root = (k % 3 == 1);
      phase = $sformatf("both resets at cycle %0d of a write", step);
      repeat (random_range(60, 200)) @(posedge clk);
      written = (random_word() | 32'h40) & 32'hffffffc0;
      sender_pause = 1'b1;
      while (presenting)
        @(posedge clk);
      fork
        csr_access(1'b1, ADDRESS_ROOT, written, 1'b0, value, completed);
        begin
          @(posedge csr_clk);
          repeat (step) @(posedge csr_clk);
          $display("%s: resets at cycle %0d with %0d rays inside", phase, edge_count, owner_of_tag.size());
          sender_pause = 1'b0;
          inject_invalid = (k % 2 == 1);
          fork
            begin
              core_reset_pulse(CORE_RESET_CYCLES);
              root_copy = write_root ? 1 : 0;
            end
            begin
              fork
                csr_reset_pulse(CSR_RESET_CYCLES);
                if (k % 3 == 2)
                  access_after_csr_reset(k, 1'b0);
              join
              if (k % 3 != 2)
                access_after_csr_reset(k, write_root);
            end
          join
        end
      join

      // the interrupted write was abandoned or cleared by the core reset
      csr_read(ADDRESS_ROOT, value);
      if (value != scene_root[root_copy]) begin
        fail($sformatf("ROOT reads %h after both resets during a write of %h, %h expected", value, written,
                       scene_root[root_copy]));
        sender_pause = 1'b1;
        while (presenting)
          @(posedge clk);
        csr_write_checked(ADDRESS_ROOT, scene_root[root_copy]);
        sender_pause = 1'b0;
      end
      while (waiting_ready)
        @(posedge clk);
    end
    phase = "both resets drain";
    wait_drained("both resets");
    check_all_returned(0, rays_of(0));
    check_counters();
  endtask

  // rst_n alone, started in each clk cycle of a ROOT write, with the port idle
  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] written;
    bit completed;
    int length;
    real request_time;
    phase = "core reset sweep";
    csr_write_checked(ADDRESS_ROOT, 32'h0);
    length = csr_handshake_cycles * 5 + 4;
    for (int k = 0; k <= length; k++) begin
      phase = $sformatf("core reset at clk cycle %0d of a write", k);
      written = (random_word() | 32'h40) & 32'hffffffc0;
      fork
        begin
          csr_access(1'b1, ADDRESS_ROOT, written, 1'b0, value, completed);
          request_time = csr_request_time;
        end
        begin
          @(posedge csr_clk);
          @(posedge clk);
          repeat (k) @(posedge clk);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      if (!completed)
        fail("ROOT write across the core reset did not complete");
      if (k % 4 == 0)
        csr_read_checked(ADDRESS_ID, ID_VALUE, 32'hffffffff);
      csr_read(ADDRESS_ROOT, value);
      if (csr_ack_time < core_edge3_time - 1.0 * period_ns) begin
        if (value != 32'h0)
          fail($sformatf("ROOT reads %h, the write finished before the reset cleared it", value));
      end else if (request_time > core_edge3_time) begin
        if (value != written)
          fail($sformatf("ROOT reads %h, the write of %h was requested during the reset", value, written));
      end else if (value != 32'h0 && value != written) begin
        fail($sformatf("ROOT reads %h after a core reset and a write of %h", value, written));
      end
      while (waiting_ready)
        @(posedge clk);
    end
  endtask

  // TEST SETTINGS
  task automatic configure();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    case (test_name)
      "workload": begin
      end
      "directed": begin
        latency_min = 1;
        latency_max = 40;
        l1_ready_percent = 70;
        hit_ready_percent = 60;
        ray_gap_max = 4;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
      end
      "stress": begin
        latency_min = 1;
        latency_max = 150;
        l1_ready_percent = 60;
        hit_ready_percent = 50;
        ray_gap_max = 2;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
        ray_limit = 96;
      end
      "root_switch": begin
        latency_min = 20;
        latency_max = 80;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
        ray_limit = 120;
      end
      "registers": begin
        latency_min = 5;
        latency_max = 40;
        hit_ready_percent = 80;
        idle_noise = 1'b1;
      end
      "reset_core": begin
        latency_min = 100;
        latency_max = 100;
        l1_ready_percent = 90;
        hit_ready_percent = 90;
        idle_noise = 1'b1;
        ray_limit = 96;
      end
      "reset_csr", "reset_both": begin
        latency_min = 10;
        latency_max = 100;
        l1_ready_percent = 90;
        hit_ready_percent = 90;
        shuffle_returns = 1'b1;
        idle_noise = 1'b1;
        ray_limit = 96;
      end
      "reset_sweep": begin
      end
      "share": begin
        l1_ready_percent = 25;
        ray_limit = 144;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    void'($value$plusargs("rays=%d", ray_limit));
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    tight = $test$plusargs("tight");

    // the reset tests keep their scene at the ROOT reset value
    if (test_name.substr(0, 5) != "reset_")
      window = random_word() & 32'hffe00000;
    $display("test %s seed %0d clk %0.3f ns csr_clk %0.1f ns, image at %h%s", test_name, seed, period_ns,
             CSR_PERIOD_NS, window, tight ? ", tight extents" : "");
  endtask

  // SEQUENCE
  initial begin
    string cases;
    string first;
    string second;
    int resets;

    configure();
    power_on();

    // first access right after the power-on reset, then one that measures the handshake
    begin
      logic [31:0] value;
      bit completed;
      csr_access(1'b0, ADDRESS_ID, '0, 1'b1, value, completed);
      if (!completed || value != ID_VALUE)
        fail($sformatf("first read after power-on: completed %b, ID %h", completed, value));
    end
    csr_read_checked(ADDRESS_ID, ID_VALUE, 32'hffffffff);
    $display("register handshake: %0d csr_clk cycles", csr_handshake_cycles);

    case (test_name)
      "workload":
        test_workload();
      "directed": begin
        cases = {"r1_shared_edge,r1_coplanar,r2_far_deep,r4_late_vertices,r5_axis_rays,inf_tmax,invalid_rays,",
                 "floor_large,tie_vertex,deep_restart,lat_node_tri,",
                 "deep_middle,box_graze,edge_cancel,rcp_round,leaf_range,tmin_edges,far_t"};
        void'($value$plusargs("cases=%s", cases));
        test_cases(cases);
      end
      "stress": begin
        cases = "workload";
        void'($value$plusargs("cases=%s", cases));
        test_cases(cases);
      end
      "root_switch": begin
        first = "workload";
        second = "deep_restart";
        void'($value$plusargs("first=%s", first));
        void'($value$plusargs("second=%s", second));
        test_root_switch(first, second);
      end
      "registers":
        test_registers();
      "reset_core": begin
        resets = 4;
        void'($value$plusargs("resets=%d", resets));
        test_reset_core(resets);
      end
      "reset_csr":
        test_reset_csr();
      "reset_both": begin
        resets = 0;
        void'($value$plusargs("resets=%d", resets));
        test_reset_both(resets);
      end
      "reset_sweep":
        test_reset_sweep();
      "share": begin
        test_share(40);
        start_arbiters();
        test_fetch_order();
      end
      default: ;
    endcase

    wait_l1_idle();
    phase = "end";
    $display("%0d clk cycles, %0d rays accepted, %0d hits", edge_count, accepted_total, hits_total);
    if (ready_after_reset >= 0)
      $display("ray_ready rose %0d cycles after the last core reset", ready_after_reset);
    $display("register accesses with their acknowledge edge checked: %0d, %0d of them performed at R + C + 8, %0d taken at CR + 2",
             accesses_checked, accesses_deferred, accesses_after_csr_reset);
    $display("first transfers after a core reset with an exact edge: %0d hits of an invalid first ray, %0d L1 requests of a valid one",
             first_hits_checked, first_requests_checked);
    if (invalid_first_resets > 0)
      $display("core resets with an invalid first ray: %0d", invalid_first_resets);
    if (accesses_checked == 0)
      fail("no register access had its acknowledge edge checked");
    if (edge_misses > 0)
      $display("%0d port edges after a reset differ from the specification", edge_misses);
    if (errors + edge_misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors + edge_misses);
    $finish;
  end

endmodule
