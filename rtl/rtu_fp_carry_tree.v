// Sklansky parallel-prefix tree giving the group generate and propagate of every low-order prefix.
module rtu_fp_carry_tree #(
  parameter WIDTH = 24,
  parameter LEVELS = 5,        // ceil(log2(WIDTH))
  parameter PROPAGATE = 1      // 0: group_propagate is left unbuilt (driven 0)
) (
  input  [WIDTH-1:0] generate_in,
  input  [WIDTH-1:0] propagate_in,
  output [WIDTH-1:0] group_generate,    // bit i: carry out of bits i..0 with no carry in
  output [WIDTH-1:0] group_propagate    // bit i: bits i..0 all propagate
);

  function integer highest_bit;
    input integer value;
    integer k;
    begin
      highest_bit = 0;
      for (k = 0; k < 32; k = k + 1) begin
        if ((value >> k) != 0) begin
          highest_bit = k;
        end
      end
    end
  endfunction

  // INNER NODES
  // A node at level l joins the upper half of a block of 2^(l+1) bits to the top bit of its lower
  // half. Inner nodes are kept nets, so logic mapping cannot fold the tree back into a ripple
  // chain, which it otherwise does for any adder that looks fast enough in its own delay model.
  wire [WIDTH-1:0] level_generate [0:LEVELS];
  wire [WIDTH-1:0] level_propagate [0:LEVELS];

  assign level_generate[0] = generate_in;
  assign level_propagate[0] = propagate_in;

  genvar l;
  genvar i;
  generate
    for (l = 0; l < LEVELS; l = l + 1) begin : g_level
      for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
        if (((i >> l) % 2 == 1) && (i >= (2 << l))) begin : g_node
          localparam LOW = ((i >> l) << l) - 1;
          (* keep *) wire node_generate = level_generate[l][i] | (level_propagate[l][i] & level_generate[l][LOW]);
          (* keep *) wire node_propagate = level_propagate[l][i] & level_propagate[l][LOW];
          assign level_generate[l+1][i] = node_generate;
          assign level_propagate[l+1][i] = node_propagate;
        end else begin : g_pass
          assign level_generate[l+1][i] = level_generate[l][i];
          assign level_propagate[l+1][i] = level_propagate[l][i];
        end
      end
    end
  endgenerate

  // FINAL NODES
  // Bit i is finished at the level of its highest set bit, against the finished prefix just below
  // that power of two. The outputs are driven here directly, which avoids buffers on port aliases.
  assign group_generate[0] = generate_in[0];
  assign group_propagate[0] = (PROPAGATE == 1) & propagate_in[0];

  generate
    for (i = 1; i < WIDTH; i = i + 1) begin : g_final
      localparam LEVEL = highest_bit(i);
      localparam LOW = (1 << LEVEL) - 1;
      assign group_generate[i] = level_generate[LEVEL][i] | (level_propagate[LEVEL][i] & group_generate[LOW]);
      if (PROPAGATE == 1) begin : g_propagate
        assign group_propagate[i] = level_propagate[LEVEL][i] & group_propagate[LOW];
      end else begin : g_unused
        assign group_propagate[i] = 1'b0;
      end
    end
  endgenerate

endmodule
