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
  logic [VICTIM_DEPTH-1:0] youngest;
  logic [VICTIM_DEPTH-1:0][VICTIM_DEPTH-1:0] younger;
  logic [VICTIM_DEPTH-1:0][VICTIM_DEPTH-1:0] younger_next;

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

  // younger[a][b] is set while slot a holds a later victim than slot b, which keeps
  // the youngest-match choice two gates deep instead of a chain from the pointer
  for (genvar row = 0; row < VICTIM_DEPTH; row++) begin : g_row
    for (genvar column = 0; column < VICTIM_DEPTH; column++) begin : g_column
      if (row == column) begin : g_self
        assign younger_next[row][column] = 1'b0;
      end else begin : g_pair
        assign younger_next[row][column] = (newest == INDEX_W'(row)) | ((newest != INDEX_W'(column)) & younger[row][column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      younger <= '0;
    end else if (push) begin
      younger <= younger_next;
    end
  end

  for (genvar index = 0; index < VICTIM_DEPTH; index++) begin : g_youngest
    logic [VICTIM_DEPTH-1:0] younger_match;
    for (genvar other = 0; other < VICTIM_DEPTH; other++) begin : g_other
      assign younger_match[other] = match[other] & younger[other][index];
    end
    assign youngest[index] = match[index] & !(|younger_match);
  end

  assign lookup_hit = |match;

  always_comb begin
    lookup_record = '0;
    for (int index = 0; index < VICTIM_DEPTH; index++) begin
      lookup_record = lookup_record | (entry_record[index] & {REC_W{youngest[index]}});
    end
  end

  assign slot_free = used != COUNT_W'(VICTIM_DEPTH);
  assign occupied = used != '0;

endmodule
