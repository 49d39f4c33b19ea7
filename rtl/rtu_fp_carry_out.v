// Carry out of a two-operand sum as a balanced tree of generate and propagate merges.
module rtu_fp_carry_out #(
  parameter WIDTH = 27,
  parameter LEVELS = 5         // ceil(log2(WIDTH))
) (
  input  [WIDTH-1:0] generate_in,
  input  [WIDTH-1:0] propagate_in,
  output             carry
);

  // Level l holds ceil(WIDTH / 2^l) groups. Inner merges are kept nets, so logic mapping cannot
  // fold the tree back into a chain.
  wire [WIDTH-1:0] level_generate [0:LEVELS-1];
  wire [WIDTH-1:0] level_propagate [0:LEVELS-1];

  assign level_generate[0] = generate_in;
  assign level_propagate[0] = propagate_in;

  genvar l;
  genvar j;
  generate
    for (l = 0; l < LEVELS - 1; l = l + 1) begin : g_level
      localparam COUNT = (WIDTH + (1 << l) - 1) >> l;
      for (j = 0; j < WIDTH; j = j + 1) begin : g_group
        if (2 * j + 1 < COUNT) begin : g_merge
          (* keep *) wire merged_generate = level_generate[l][2*j+1] | (level_propagate[l][2*j+1] & level_generate[l][2*j]);
          (* keep *) wire merged_propagate = level_propagate[l][2*j+1] & level_propagate[l][2*j];
          assign level_generate[l+1][j] = merged_generate;
          assign level_propagate[l+1][j] = merged_propagate;
        end else if (2 * j + 1 == COUNT) begin : g_odd
          assign level_generate[l+1][j] = level_generate[l][2*j];
          assign level_propagate[l+1][j] = level_propagate[l][2*j];
        end else begin : g_none
          assign level_generate[l+1][j] = 1'b0;
          assign level_propagate[l+1][j] = 1'b0;
        end
      end
    end
  endgenerate

  // The last merge drives the output directly, which avoids a buffer on a port alias.
  assign carry = level_generate[LEVELS-1][1] | (level_propagate[LEVELS-1][1] & level_generate[LEVELS-1][0]);

endmodule
