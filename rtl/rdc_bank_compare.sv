module rdc_bank_compare
  import rdc_pkg::*;
(
  input  logic [TAG_W-1:0]       tag,
  input  logic [WAYS*CODE_W-1:0] words,
  input  logic [WAYS-1:0]        poisoned,
  input  logic [PLRU_W-1:0]      tree,
  output logic                   hit,
  output logic [WAYS-1:0]        way_match,
  output logic [WAYS-1:0]        first_free,
  output logic [WAYS-1:0]        victim_select,
  output logic [REC_W-1:0]       hit_record,
  output logic                   free_found,
  output logic                   any_poisoned,
  output logic                   all_poisoned
);

  logic [WAYS-1:0]  way_free;
  logic [WAY_W-1:0] victim_way;

  // tag compare
  for (genvar index = 0; index < WAYS; index++) begin : g_way
    logic [1:0]       state;
    logic [TAG_W-1:0] way_tag;
    logic             occupied;
    assign state = words[index * CODE_W + REC_W - 1 -: 2];
    assign way_tag = words[index * CODE_W + REC_W +: TAG_W];
    assign occupied = state != STATE_INVALID;
    assign way_free[index] = !occupied & !poisoned[index];
    assign way_match[index] = occupied & !poisoned[index] & (way_tag == tag);
  end

  assign hit = |way_match;

  always_comb begin
    hit_record = '0;
    for (int index = 0; index < WAYS; index++) begin
      hit_record = hit_record | (words[index * CODE_W +: REC_W] & {REC_W{way_match[index]}});
    end
  end

  // lowest free way
  always_comb begin
    first_free = '0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (way_free[index]) begin
        first_free = WAYS'(1) << index;
      end
    end
  end

  assign free_found = |way_free;
  assign any_poisoned = |poisoned;
  assign all_poisoned = &poisoned;

  rdc_bank_plru_victim u_victim (
    .tree     (tree),
    .poisoned (poisoned),
    .victim   (victim_way)
  );

  for (genvar index = 0; index < WAYS; index++) begin : g_victim
    assign victim_select[index] = victim_way == WAY_W'(index);
  end

endmodule
