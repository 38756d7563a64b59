module rdc_trk_inflight
  import rdc_pkg::*;
#(
  parameter int DEPTH = 48,
  parameter int WB_INDEX_W = 5
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // allocation
  output logic                   alloc_ready,
  output logic [ENTRY_IDX_W-1:0] alloc_index,
  input  logic                   alloc_valid,
  input  logic [LINE_W-1:0]      alloc_line,
  input  logic                   alloc_from_writeback,

  // record read from the writeback payload
  input  logic                   fill_valid,
  input  logic [ENTRY_IDX_W-1:0] fill_index,
  input  logic [REC_W-1:0]       fill_record,

  // victim match
  input  logic [LINE_W-1:0]      probe_line,
  input  logic                   probe_valid,
  input  logic                   block_valid,
  input  logic [WB_INDEX_W-1:0]  block_index,

  // memory reads
  output logic [DEPTH-1:0]       read_pending,
  input  logic                   read_valid,
  input  logic [DEPTH-1:0]       read_select,
  output logic [LINE_W-1:0]      read_line,

  // writeback blocking
  input  logic [WB_INDEX_W-1:0]  query_index,
  output logic                   query_blocked,

  // memory responses
  input  logic                   response_valid,
  input  logic [ENTRY_IDX_W-1:0] response_index,
  input  logic [REC_W-1:0]       response_record,
  output logic                   response_hit,

  // completions
  output logic [DEPTH-1:0]       ready,
  input  logic                   complete_valid,
  input  logic [DEPTH-1:0]       complete_select,
  output logic [REC_W-1:0]       complete_record,
  output logic                   complete_from_writeback,

  output logic                   busy
);

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      waiting;
  logic [DEPTH-1:0]      from_writeback;
  logic [DEPTH-1:0]      blocked;
  logic [WB_INDEX_W-1:0] blocked_by [DEPTH];
  logic [LINE_W-1:0]     line [DEPTH];
  logic [LINE_W-1:0]     line_next [DEPTH];
  logic [REC_W-1:0]      record [DEPTH];
  logic [DEPTH-1:0]      probe_equal;
  logic [DEPTH-1:0]      probe_match;

  logic [DEPTH-1:0]      alloc_onehot;
  logic [DEPTH-1:0]      alloc_here;
  logic [DEPTH-1:0]      fill_here;
  logic [DEPTH-1:0]      response_here;
  logic [DEPTH-1:0]      read_here;
  logic [DEPTH-1:0]      complete_here;
  logic [DEPTH-1:0]      block_here;
  logic [DEPTH-1:0]      probe_here;

  // per-entry events
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      alloc_here[i] = alloc_valid & alloc_onehot[i];
      fill_here[i] = fill_valid & (fill_index == ENTRY_IDX_W'(i));
      response_here[i] = response_valid & (response_index == ENTRY_IDX_W'(i)) & waiting[i];
      read_here[i] = read_valid & read_select[i];
      complete_here[i] = complete_valid & complete_select[i];
      block_here[i] = block_valid & probe_match[i];
      probe_here[i] = probe_valid & probe_match[i];
    end
  end

  assign response_hit = |response_here;

  // entry state, every flag clear while free
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      read_pending <= '0;
      waiting <= '0;
      ready <= '0;
      blocked <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc_here[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (complete_here[i]) begin
          entry_valid[i] <= 1'b0;
        end

        if (alloc_here[i]) begin
          read_pending[i] <= ~alloc_from_writeback;
        end else if (read_here[i]) begin
          read_pending[i] <= 1'b0;
        end

        if (read_here[i]) begin
          waiting[i] <= 1'b1;
        end else if (response_here[i]) begin
          waiting[i] <= 1'b0;
        end

        if (fill_here[i] || response_here[i]) begin
          ready[i] <= 1'b1;
        end else if (complete_here[i]) begin
          ready[i] <= 1'b0;
        end

        // a read sent this cycle goes ahead of the writeback
        if (read_here[i]) begin
          blocked[i] <= 1'b0;
        end else if (block_here[i]) begin
          blocked[i] <= 1'b1;
        end
      end
    end
  end

  // entry fields
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      line_next[i] = alloc_here[i] ? alloc_line : line[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      line[i] <= line_next[i];
      if (alloc_here[i]) begin
        from_writeback[i] <= alloc_from_writeback;
      end
      // the index is taken whenever the staged victim meets the entry, applied or not, to keep
      // the writeback match out of these clock-gate enables. The two differ only while the victim
      // waits for a free writeback entry, and the entry is then unblocked: a blocked entry's
      // writeback is valid with its line until the read is sent, so that victim would match it.
      if (probe_here[i]) begin
        blocked_by[i] <= block_index;
      end
      if (fill_here[i]) begin
        record[i] <= fill_record;
      end else if (response_here[i]) begin
        record[i] <= response_record;
      end
    end
  end

  // the victim match is taken against the next line state, so that an
  // entry reallocated in this cycle is seen with its new line
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      probe_equal[i] = line_next[i] == probe_line;
    end
  end

  logic [DEPTH-1:0] probe_equal_q;

  always_ff @(posedge clk) begin
    probe_equal_q <= probe_equal;
  end

  assign probe_match = probe_equal_q & read_pending;

  // read address
  always_comb begin
    read_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        read_line = read_line | line[i];
      end
    end
  end

  // completion record
  always_comb begin
    complete_record = '0;
    complete_from_writeback = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (complete_select[i]) begin
        complete_record = complete_record | record[i];
        complete_from_writeback = complete_from_writeback | from_writeback[i];
      end
    end
  end

  // writeback entry still waiting behind an unsent read
  always_comb begin
    query_blocked = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (blocked[i] && blocked_by[i] == query_index) begin
        query_blocked = 1'b1;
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
  logic [ENTRY_IDX_W-1:0] first_now_index;
  logic [ENTRY_IDX_W-1:0] first_after_index;
  logic [DEPTH-1:0] alloc_onehot_next;
  logic [ENTRY_IDX_W-1:0] alloc_index_next;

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

  rdc_trk_encode #(.WIDTH(DEPTH), .INDEX_W(ENTRY_IDX_W)) u_first_now_index (
    .onehot (first_now),
    .index  (first_now_index)
  );

  rdc_trk_encode #(.WIDTH(DEPTH), .INDEX_W(ENTRY_IDX_W)) u_first_after_index (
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
