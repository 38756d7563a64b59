module rdc_bank_victim_buffer
  import rdc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reserve,
  input  logic             cancel,
  input  logic             push,
  input  logic [SET_W-1:0] push_set,
  input  logic [TAG_W-1:0] push_tag,
  input  logic [REC_W-1:0] push_record,
  input  logic             ack,
  input  logic [SET_W-1:0] lookup_set,
  input  logic [TAG_W-1:0] lookup_tag,
  output logic             lookup_hit,
  output logic [REC_W-1:0] lookup_record,
  output logic             slot_free,
  output logic             occupied
);

  localparam int INDEX_W = 2;
  localparam int COUNT_W = 3;

  logic [VICTIM_DEPTH-1:0] entry_valid;
  logic [SET_W-1:0]        entry_set [VICTIM_DEPTH];
  logic [TAG_W-1:0]        entry_tag [VICTIM_DEPTH];
  logic [REC_W-1:0]        entry_record [VICTIM_DEPTH];
  logic [INDEX_W-1:0]      oldest;
  logic [INDEX_W-1:0]      newest;
  logic [COUNT_W-1:0]      used;
  logic [VICTIM_DEPTH-1:0] match;

  // used counts entries and reservations together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      oldest <= '0;
      newest <= '0;
      used <= '0;
    end else begin
      if (push) begin
        entry_valid[newest] <= 1'b1;
        newest <= newest + 1'b1;
      end
      if (ack) begin
        entry_valid[oldest] <= 1'b0;
        oldest <= oldest + 1'b1;
      end
      used <= used + COUNT_W'(reserve) - COUNT_W'(cancel) - COUNT_W'(ack);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_set[newest] <= push_set;
      entry_tag[newest] <= push_tag;
      entry_record[newest] <= push_record;
    end
  end

  for (genvar index = 0; index < VICTIM_DEPTH; index++) begin : g_match
    assign match[index] = entry_valid[index] & (entry_set[index] == lookup_set) & (entry_tag[index] == lookup_tag);
  end

  // youngest match wins: walk from the oldest slot and let each younger match override
  always_comb begin
    logic [INDEX_W-1:0] index;
    lookup_hit = 1'b0;
    lookup_record = '0;
    for (int age = VICTIM_DEPTH; age > 0; age--) begin
      index = newest - INDEX_W'(age);
      if (match[index]) begin
        lookup_hit = 1'b1;
        lookup_record = entry_record[index];
      end
    end
  end

  assign slot_free = used != COUNT_W'(VICTIM_DEPTH);
  assign occupied = used != '0;

endmodule
