module rdc_bank_rewrite
  import rdc_pkg::*;
(
  input  logic [WAYS*CODE_W-1:0]        words,
  input  logic [PLRU_W-1:1]             tree,
  input  logic [WAYS-1:0]               way_select,
  input  logic [CODE_W-1:0]             new_code,
  input  logic [WAYS*CODE_W-1:0]        inject_mask,
  output logic [PLRU_W+WAYS*CODE_W-1:0] row,
  output logic [ENTRY_W-1:0]            old_entry
);

  logic [WAYS*CODE_W-1:0] new_words;
  logic [PLRU_W-1:0]      new_tree;
  logic [WAY_W-1:0]       way;

  for (genvar index = 0; index < WAYS; index++) begin : g_way
    logic [CODE_W-1:0] word;
    assign word = way_select[index] ? new_code : words[index * CODE_W +: CODE_W];
    assign new_words[index * CODE_W +: CODE_W] = word ^ inject_mask[index * CODE_W +: CODE_W];
  end

  assign way[2] = |way_select[7:4];
  assign way[1] = |{way_select[7:6], way_select[3:2]};
  assign way[0] = |{way_select[7], way_select[5], way_select[3], way_select[1]};

  // the touch points every node on the path away from the written way
  assign new_tree[0] = !way[2];
  assign new_tree[1] = way[2] ? tree[1] : !way[1];
  assign new_tree[2] = way[2] ? !way[1] : tree[2];

  for (genvar pair = 0; pair < 4; pair++) begin : g_leaf
    assign new_tree[3 + pair] = (way[2:1] == 2'(pair)) ? !way[0] : tree[3 + pair];
  end

  assign row = {new_tree, new_words};

  always_comb begin
    old_entry = '0;
    for (int index = 0; index < WAYS; index++) begin
      old_entry = old_entry | (words[index * CODE_W +: ENTRY_W] & {ENTRY_W{way_select[index]}});
    end
  end

endmodule
