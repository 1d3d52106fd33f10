// ============================================================================
// uwd_tile_tree.sv  --  Signed adder-tree levels with deferred leaf signs
// ============================================================================

// Each value carries the sign of its leftmost leaf in a separate bit: the
// true partial sum is value when negative is 0, and -value when it is 1. A
// node adds or subtracts its right child by the XOR of the two signs, so no
// leaf is ever negated and a tree needs no +1 corrections.
module uwd_tile_tree #(
  parameter int LEAVES = 32,
  parameter int LEAF_W = 10,
  parameter int LEVELS = 2,
  parameter int NODES  = (LEAVES + (1 << LEVELS) - 1) >> LEVELS
) (
  input  logic [LEAVES-1:0][LEAF_W-1:0]        in_value,
  input  logic [LEAVES-1:0]                    in_negative,
  output logic [NODES-1:0][LEAF_W+LEVELS-1:0]  out_value,
  output logic [NODES-1:0]                     out_negative
);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = (LEAVES + (1 << level) - 1) >> level;
    localparam int WIDTH = LEAF_W + level;

    logic [COUNT-1:0][WIDTH-1:0] value;
    logic [COUNT-1:0]            negative;

    if (level == 0) begin : g_leaf
      assign value    = in_value;
      assign negative = in_negative;
    end else begin : g_node
      localparam int CHILDREN = (LEAVES + (1 << (level - 1)) - 1) >> (level - 1);

      for (genvar node = 0; node < COUNT; node++) begin : g_pair
        logic [WIDTH-1:0] left;

        assign left = WIDTH'($signed(g_level[level-1].value[2*node]));
        assign negative[node] = g_level[level-1].negative[2*node];

        if (2 * node + 1 < CHILDREN) begin : g_add
          logic             subtract;
          logic [WIDTH-1:0] right;

          // Add or subtract by the sign difference
          assign subtract = g_level[level-1].negative[2*node] ^ g_level[level-1].negative[2*node+1];
          assign right = WIDTH'($signed(g_level[level-1].value[2*node+1])) ^ {WIDTH{subtract}};
          assign value[node] = left + right + WIDTH'(subtract);
        end else begin : g_pass
          assign value[node] = left;
        end
      end
    end
  end

  assign out_value    = g_level[LEVELS].value;
  assign out_negative = g_level[LEVELS].negative;

endmodule
