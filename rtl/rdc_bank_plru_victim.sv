module rdc_bank_plru_victim
  import rdc_pkg::*;
(
  input  logic [PLRU_W-1:0] tree,
  input  logic [WAYS-1:0]   poisoned,
  output logic [WAY_W-1:0]  victim
);

  logic [3:0] pair_poisoned;
  logic [1:0] half_poisoned;
  logic       upper;
  logic       pair_node;
  logic       middle;
  logic [3:0] leaf_nodes;
  logic       leaf_node;
  logic       lower;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_poisoned[pair] = &poisoned[2 * pair +: 2];
  end

  assign half_poisoned[0] = &pair_poisoned[1:0];
  assign half_poisoned[1] = &pair_poisoned[3:2];

  // follow the tree, and turn aside at any node whose chosen side is all poisoned
  assign upper = tree[0] ^ half_poisoned[tree[0]];
  assign pair_node = upper ? tree[2] : tree[1];
  assign middle = pair_node ^ pair_poisoned[{upper, pair_node}];
  assign leaf_nodes = tree[6:3];
  assign leaf_node = leaf_nodes[{upper, middle}];
  assign lower = leaf_node ^ poisoned[{upper, middle, leaf_node}];

  assign victim = {upper, middle, lower};

endmodule
