module rdc_trk_writeback
  import rdc_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int INDEX_W = 5
) (
  input  logic               clk,
  input  logic               reset_n,

  // allocation
  output logic               alloc_ready,
  output logic [INDEX_W-1:0] alloc_index,
  input  logic               alloc_write,
  input  logic [LINE_W-1:0]  alloc_line,
  input  logic               alloc_valid,

  // entry sent to memory
  input  logic               free_valid,
  input  logic [DEPTH-1:0]   free_select,

  // miss report and victim matches
  input  logic [LINE_W-1:0]  miss_probe_line,
  output logic [DEPTH-1:0]   miss_match,
  input  logic [LINE_W-1:0]  victim_probe_line,
  output logic [DEPTH-1:0]   victim_match,

  output logic [DEPTH-1:0]   entry_valid,
  input  logic [DEPTH-1:0]   bank_select,
  output logic [BANK_W-1:0]  bank,

  output logic               busy
);

  logic [LINE_W-1:0] line [DEPTH];
  logic [LINE_W-1:0] line_next [DEPTH];
  logic [DEPTH-1:0]  alloc_onehot;
  logic [DEPTH-1:0]  write_here;
  logic [DEPTH-1:0]  miss_equal;
  logic [DEPTH-1:0]  victim_equal;
  logic [DEPTH-1:0]  miss_equal_q;
  logic [DEPTH-1:0]  victim_equal_q;

  // the staged victim's line is always written into the chosen free entry,
  // which becomes valid only when the victim matched no entry
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_here[j] = alloc_write & alloc_onehot[j];
      line_next[j] = write_here[j] ? alloc_line : line[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      line[j] <= line_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (alloc_valid && alloc_onehot[j]) begin
          entry_valid[j] <= 1'b1;
        end else if (free_valid && free_select[j]) begin
          entry_valid[j] <= 1'b0;
        end
      end
    end
  end

  // matches are taken against the next line state, so that an entry written
  // in this cycle is seen with its new line by the stages in the next cycle
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      miss_equal[j] = line_next[j] == miss_probe_line;
      victim_equal[j] = line_next[j] == victim_probe_line;
    end
  end

  always_ff @(posedge clk) begin
    miss_equal_q <= miss_equal;
    victim_equal_q <= victim_equal;
  end

  assign miss_match = miss_equal_q & entry_valid;
  assign victim_match = victim_equal_q & entry_valid;

  // bank bits of the entry being sent
  always_comb begin
    bank = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (bank_select[j]) begin
        bank = bank | line[j][BANK_W-1:0];
      end
    end
  end

  // next free entry, chosen a cycle ahead
  logic [DEPTH-1:0] free_now;
  logic [DEPTH-1:0] free_after;
  logic [DEPTH-1:0] free_now_below;
  logic [DEPTH-1:0] free_after_below;
  logic [DEPTH-1:0] first_now;
  logic [DEPTH-1:0] first_after;
  logic [INDEX_W-1:0] first_now_index;
  logic [INDEX_W-1:0] first_after_index;
  logic [DEPTH-1:0] alloc_onehot_next;
  logic [INDEX_W-1:0] alloc_index_next;

  assign free_now = ~entry_valid;
  assign free_after = ~entry_valid & ~alloc_onehot;

  rdc_trk_prefix_or #(.WIDTH(DEPTH)) u_free_now_below (
    .value (free_now),
    .below (free_now_below)
  );

  rdc_trk_prefix_or #(.WIDTH(DEPTH)) u_free_after_below (
    .value (free_after),
    .below (free_after_below)
  );

  assign first_now = free_now & ~free_now_below;
  assign first_after = free_after & ~free_after_below;

  rdc_trk_encode #(.WIDTH(DEPTH), .INDEX_W(INDEX_W)) u_first_now_index (
    .onehot (first_now),
    .index  (first_now_index)
  );

  rdc_trk_encode #(.WIDTH(DEPTH), .INDEX_W(INDEX_W)) u_first_after_index (
    .onehot (first_after),
    .index  (first_after_index)
  );

  // the chosen entry is skipped once it is taken
  assign alloc_onehot_next = alloc_valid ? first_after : first_now;
  assign alloc_index_next = alloc_valid ? first_after_index : first_now_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_onehot <= '0;
      alloc_index <= '0;
      alloc_ready <= 1'b0;
    end else begin
      alloc_onehot <= alloc_onehot_next;
      alloc_index <= alloc_index_next;
      alloc_ready <= alloc_valid ? (|free_after) : (|free_now);
    end
  end

  assign busy = |entry_valid;

endmodule
