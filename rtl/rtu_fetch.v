// Fetch requests with credits, landing buffer bookkeeping and return decode.
module rtu_fetch (
  input          clk,
  input          rst_n,

  input          credit_return,

  input          bypass_valid,
  input  [1:0]   bypass_slot,
  input  [26:0]  bypass_addr,

  input  [3:0]   node_load,
  input  [107:0] node_load_addr,

  input  [3:0]   leaf_want,
  input  [107:0] leaf_want_addr,
  input  [3:0]   leaf_fresh,
  input  [26:0]  leaf_fresh_addr,
  output [3:0]   leaf_grant,

  output         req_valid,
  output [63:0]  req_data,

  input          ret_valid,
  input  [11:0]  ret_tag,
  output [7:0]   node_beat_write,
  output [5:0]   leaf_beat_write,

  output [3:0]   node_ready,
  input  [3:0]   node_taken,

  input          leaf_start_ready,
  output         leaf_start_valid,
  output [1:0]   leaf_start_slot,
  output [1:0]   leaf_select,
  input          leaf_block_release
);

  localparam [1:0] BUFFER_FREE   = 2'd0;
  localparam [1:0] BUFFER_FILL   = 2'd1;
  localparam [1:0] BUFFER_ACTIVE = 2'd2;

  // CREDITS
  reg  [1:0] credits_q;
  wire       credit_available = (credits_q != 2'd0);

  // NODE REQUEST STATE
  reg [3:0]  node_pending_q;
  reg [3:0]  node_beat_q;
  reg [26:0] node_addr_q [0:3];

  // LEAF BUFFER STATE
  reg [1:0]  buffer_state_q [0:1];
  reg [1:0]  buffer_slot_q  [0:1];
  reg [26:0] buffer_addr_q  [0:1];
  reg [1:0]  buffer_sent_q  [0:1];
  reg [2:0]  buffer_have_q  [0:1];

  wire [1:0] leaf_pending;
  assign leaf_pending[0] = (buffer_state_q[0] == BUFFER_FILL) & (buffer_sent_q[0] != 2'd3);
  assign leaf_pending[1] = (buffer_state_q[1] == BUFFER_FILL) & (buffer_sent_q[1] != 2'd3);

  // REQUEST ARBITRATION
  // The node tester's fresh request has first claim on the port, so that a node result
  // leaves in the cycle it is decided. A fresh leaf child's first beat comes next, in the
  // cycle its buffer is allocated. Other requests share the port round robin.
  wire [5:0] pending = {leaf_pending, node_pending_q};
  reg  [2:0] pointer_q;
  reg  [2:0] chosen;
  reg        chosen_valid;
  reg  [3:0] candidate;
  integer    i;

  always @(*) begin
    chosen       = 3'd0;
    chosen_valid = 1'b0;
    for (i = 5; i >= 0; i = i - 1) begin
      candidate = {1'b0, pointer_q} + i[3:0];
      if (candidate > 4'd5)
        candidate = candidate - 4'd6;
      if (pending[candidate[2:0]]) begin
        chosen       = candidate[2:0];
        chosen_valid = 1'b1;
      end
    end
  end

  wire        allocate_fresh;
  wire        allocate_buffer;
  wire [1:0]  fresh_slot;

  wire issue_bypass  = bypass_valid & credit_available;
  wire issue_fresh   = allocate_fresh & credit_available & ~bypass_valid;
  wire issue_pending = chosen_valid & credit_available & ~bypass_valid & ~allocate_fresh;
  wire issue         = issue_bypass | issue_fresh | issue_pending;

  reg  [26:0] issue_addr;
  reg  [5:0]  issue_tag;                 // tag bits [11:6], the low six are 0

  always @(*) begin
    if (bypass_valid) begin
      issue_addr = bypass_addr;
      issue_tag  = {bypass_slot, 1'b0, 2'd0, 1'b0};
    end else if (allocate_fresh) begin
      issue_addr = leaf_fresh_addr;
      issue_tag  = {fresh_slot, 1'b1, 2'd0, allocate_buffer};
    end else if (chosen < 3'd4) begin
      issue_addr = {node_addr_q[chosen[1:0]][26:1], node_beat_q[chosen[1:0]]};
      issue_tag  = {chosen[1:0], 1'b0, 1'b0, node_beat_q[chosen[1:0]], 1'b0};
    end else begin
      issue_addr = buffer_addr_q[chosen[0]] + {25'd0, buffer_sent_q[chosen[0]]};
      issue_tag  = {buffer_slot_q[chosen[0]], 1'b1, buffer_sent_q[chosen[0]], chosen[0]};
    end
  end

  // Only the address and the upper tag bits are registered. The other request bits are 0
  // by the request layout and leave the tile as constants.
  reg        req_valid_q;
  reg [26:0] req_addr_n_q;                // held inverted, see the tile's pin registers
  reg [5:0]  req_tag_n_q;

  always @(posedge clk) begin
    if (!rst_n)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      req_addr_n_q <= ~issue_addr;
      req_tag_n_q  <= ~issue_tag;
    end
  end

  assign req_valid = req_valid_q;
  assign req_data  = {20'd0, ~req_tag_n_q, 6'd0, ~req_addr_n_q, 5'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 2'd2;
      pointer_q <= 3'd0;
    end else begin
      credits_q <= credits_q - {1'b0, issue} + {1'b0, credit_return};
      if (issue_pending)
        pointer_q <= (chosen == 3'd5) ? 3'd0 : chosen + 3'd1;
    end
  end

  // NODE REQUESTS
  integer s;

  always @(posedge clk) begin
    if (!rst_n) begin
      node_pending_q <= 4'd0;
      node_beat_q    <= 4'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (issue_pending & (chosen == s[2:0])) begin
          if (node_beat_q[s])
            node_pending_q[s] <= 1'b0;
          node_beat_q[s] <= 1'b1;
        end
        if (bypass_valid & (bypass_slot == s[1:0])) begin
          node_pending_q[s] <= 1'b1;
          node_beat_q[s]    <= issue_bypass;
        end
        if (node_load[s]) begin
          node_pending_q[s] <= 1'b1;
          node_beat_q[s]    <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      if (bypass_valid & (bypass_slot == s[1:0]))
        node_addr_q[s] <= bypass_addr;
      if (node_load[s])
        node_addr_q[s] <= node_load_addr[27*s +: 27];
    end
  end

  // RETURN DECODE
  wire       ret_leaf   = ret_tag[9];
  wire [1:0] ret_slot   = ret_tag[11:10];
  wire [1:0] ret_beat   = ret_tag[8:7];
  wire       ret_buffer = ret_tag[6];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : node_write
      assign node_beat_write[2*g]   = ret_valid & ~ret_leaf & (ret_slot == g) & ~ret_beat[0];
      assign node_beat_write[2*g+1] = ret_valid & ~ret_leaf & (ret_slot == g) & ret_beat[0];
    end
    for (g = 0; g < 2; g = g + 1) begin : leaf_write
      assign leaf_beat_write[3*g]   = ret_valid & ret_leaf & (ret_buffer == g) & (ret_beat == 2'd0);
      assign leaf_beat_write[3*g+1] = ret_valid & ret_leaf & (ret_buffer == g) & (ret_beat == 2'd1);
      assign leaf_beat_write[3*g+2] = ret_valid & ret_leaf & (ret_buffer == g) & (ret_beat == 2'd2);
    end
  endgenerate

  // A node counts as ready in the cycle its last beat is written, so the tester can
  // start reading the landing buffer in the next cycle.
  reg  [7:0] node_have_q;
  wire [7:0] node_have_next = node_have_q | node_beat_write;

  generate
    for (g = 0; g < 4; g = g + 1) begin : ready
      assign node_ready[g] = node_have_next[2*g] & node_have_next[2*g+1];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      node_have_q <= 8'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (node_taken[s])
          node_have_q[2*s +: 2] <= 2'd0;
        else
          node_have_q[2*s +: 2] <= node_have_next[2*s +: 2];
      end
    end
  end

  // LEAF BUFFER ALLOCATION
  wire [1:0] buffer_free;
  assign buffer_free[0] = (buffer_state_q[0] == BUFFER_FREE);
  assign buffer_free[1] = (buffer_state_q[1] == BUFFER_FREE);

  reg [1:0] grant_slot;
  reg       grant_any;

  always @(*) begin
    grant_slot = 2'd0;
    grant_any  = 1'b0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (leaf_want[s]) begin
        grant_slot = s[1:0];
        grant_any  = 1'b1;
      end
    end
  end

  wire [26:0] grant_addr;

  rtu_select #(.WIDTH(27), .COUNT(4)) grant_addr_select (
    .data   (leaf_want_addr),
    .select (4'd1 << grant_slot),
    .result (grant_addr)
  );

  // A fresh leaf child takes the first free buffer, and a slot waiting in its LEAF state
  // takes the other one in the same cycle when both are free. At most one slot decides
  // in a cycle.
  wire       fresh_any       = (leaf_fresh != 4'd0);
  assign     allocate_fresh  = fresh_any & (buffer_free != 2'd0);
  assign     fresh_slot      = {leaf_fresh[3] | leaf_fresh[2], leaf_fresh[3] | leaf_fresh[1]};
  assign     allocate_buffer = ~buffer_free[0];
  wire       allocate        = grant_any & (fresh_any ? (buffer_free == 2'b11) : (buffer_free != 2'd0));
  wire       grant_buffer    = fresh_any | ~buffer_free[0];

  generate
    for (g = 0; g < 4; g = g + 1) begin : grant
      assign leaf_grant[g] = (allocate & (grant_slot == g)) | (allocate_fresh & leaf_fresh[g]);
    end
  endgenerate

  // LEAF PATH START
  // The buffer to start is chosen a cycle ahead, from the beat being written, so that the
  // block select leaves a register and start_valid is only qualified by start_ready.
  wire [1:0] buffer_full_next;
  assign buffer_full_next[0] = (buffer_state_q[0] == BUFFER_FILL) & ((buffer_have_q[0] | leaf_beat_write[2:0]) == 3'b111);
  assign buffer_full_next[1] = (buffer_state_q[1] == BUFFER_FILL) & ((buffer_have_q[1] | leaf_beat_write[5:3]) == 3'b111);

  // The block select takes buffer 1 from select_q and buffer 0 from select_n_q, so that
  // each register drives one half of the select's loads.
  reg  prefer_q;
  reg  pending_q;
  reg  select_q;
  reg  select_n_q;
  reg  [1:0] select_slot_q;
  wire held  = (buffer_state_q[0] == BUFFER_ACTIVE) | (buffer_state_q[1] == BUFFER_ACTIVE);
  wire start = pending_q & leaf_start_ready;

  wire [1:0] candidates = buffer_full_next & ~((start ? 2'b01 : 2'b00) << select_q);
  wire       next_buffer = candidates[prefer_q] ? prefer_q : ~prefer_q;
  wire       held_next  = (held & ~leaf_block_release) | start;

  assign leaf_start_valid = start;
  assign leaf_start_slot  = select_slot_q;
  assign leaf_select      = {select_q, select_n_q};

  integer b;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_state_q[0] <= BUFFER_FREE;
      buffer_state_q[1] <= BUFFER_FREE;
      buffer_sent_q[0]  <= 2'd0;
      buffer_sent_q[1]  <= 2'd0;
      buffer_have_q[0]  <= 3'd0;
      buffer_have_q[1]  <= 3'd0;
      prefer_q          <= 1'b0;
      pending_q         <= 1'b0;
      select_q          <= 1'b0;
      select_n_q        <= 1'b1;
      select_slot_q     <= 2'd0;
    end else begin
      for (b = 0; b < 2; b = b + 1) begin
        buffer_have_q[b] <= buffer_have_q[b] | leaf_beat_write[3*b +: 3];
        if (issue_pending & (chosen == {2'b10, b[0]}))
          buffer_sent_q[b] <= buffer_sent_q[b] + 2'd1;
        if (allocate & (grant_buffer == b[0])) begin
          buffer_state_q[b] <= BUFFER_FILL;
          buffer_sent_q[b]  <= 2'd0;
          buffer_have_q[b]  <= 3'd0;
        end
        if (allocate_fresh & (allocate_buffer == b[0])) begin
          buffer_state_q[b] <= BUFFER_FILL;
          buffer_sent_q[b]  <= {1'b0, issue_fresh};
          buffer_have_q[b]  <= 3'd0;
        end
        if (start & (select_q == b[0]))
          buffer_state_q[b] <= BUFFER_ACTIVE;
        if (leaf_block_release & (buffer_state_q[b] == BUFFER_ACTIVE))
          buffer_state_q[b] <= BUFFER_FREE;
      end
      if (start) begin
        prefer_q   <= ~select_q;
      end
      if (held_next) begin
        pending_q <= 1'b0;
      end else begin
        pending_q <= (candidates != 2'd0);
        if (candidates != 2'd0) begin
          select_q      <= next_buffer;
          select_n_q    <= ~next_buffer;
          select_slot_q <= buffer_slot_q[next_buffer];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (allocate) begin
      buffer_slot_q[grant_buffer] <= grant_slot;
      buffer_addr_q[grant_buffer] <= grant_addr;
    end
    if (allocate_fresh) begin
      buffer_slot_q[allocate_buffer] <= fresh_slot;
      buffer_addr_q[allocate_buffer] <= leaf_fresh_addr;
    end
  end

endmodule
