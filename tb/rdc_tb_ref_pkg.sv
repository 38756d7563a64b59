package rdc_tb_ref_pkg;

  import rdc_tb_pkg::*;

  localparam int HISTORY = 16;

  // memory directory, and the record that every line must answer with
  logic [12:0] memory [LINES];
  logic [12:0] current [LINES];
  bit updated [LINES];
  bit lost [LINES];
  bit poisoned_group [GROUPS];
  logic [12:0] history [LINES * HISTORY];
  logic [3:0] history_next [LINES];

  // outstanding LOOKUPs by transaction id
  bit pending [TXNS];
  logic [12:0] expected [TXNS];
  int lookup_index [TXNS];
  int source_rule [TXNS];
  bit poison_allowed [TXNS];
  bit poison_expected [TXNS];
  longint accepted_cycle [TXNS];
  bit watched [TXNS];
  int oldest_txn = 0;
  int next_txn = 0;
  int outstanding = 0;

  // the last watched LOOKUP
  int watched_txn = -1;
  int watched_latency = -1;
  int watched_source = -1;
  bit watched_poisoned = 1'b0;

  // counts since the last core reset
  int lookups_accepted = 0;
  int updates_accepted = 0;
  int answered = 0;
  int answered_from [4];
  int answered_poisoned = 0;
  int longest_latency = 0;

  function automatic void start_model();
    for (int index = 0; index < LINES; index++) begin
      memory[index] = first_memory_record(index);
      history_next[index] = 4'd0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        history[index * HISTORY + slot] = memory[index];
      end
    end
    core_reset();
  endfunction

  // a core reset empties the cache, the victim buffers and the tracker
  function automatic void core_reset();
    for (int index = 0; index < LINES; index++) begin
      current[index] = memory[index];
      updated[index] = 1'b0;
      lost[index] = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      poisoned_group[group] = 1'b0;
    end
    while (oldest_txn != next_txn) begin
      pending[oldest_txn] = 1'b0;
      oldest_txn = (oldest_txn + 1) % TXNS;
    end
    outstanding = 0;
    lookups_accepted = 0;
    updates_accepted = 0;
    answered = 0;
    for (int source = 0; source < 4; source++) begin
      answered_from[source] = 0;
    end
    answered_poisoned = 0;
  endfunction

  function automatic int new_txn();
    int txn;
    txn = next_txn;
    next_txn = (next_txn + 1) % TXNS;
    if (pending[txn]) begin
      fail($sformatf("transaction id %05h is reused while its LOOKUP is outstanding", txn));
    end
    return txn;
  endfunction

  function automatic void accept_update(input int index, input logic [12:0] record);
    current[index] = record;
    updated[index] = 1'b1;
    lost[index] = 1'b0;
    history[index * HISTORY + history_next[index]] = record;
    history_next[index] = history_next[index] + 4'd1;
    updates_accepted = updates_accepted + 1;
  endfunction

  function automatic void accept_lookup(input int txn, input int index, input int rule, input bit watch);
    pending[txn] = 1'b1;
    expected[txn] = current[index];
    lookup_index[txn] = index;
    source_rule[txn] = (rule == SOURCE_ANY && !updated[index]) ? SOURCE_MEMORY : rule;
    poison_allowed[txn] = poisoned_group[group_of(index)];
    poison_expected[txn] = lost[index];
    accepted_cycle[txn] = cycle + 1;
    watched[txn] = watch;
    outstanding = outstanding + 1;
    lookups_accepted = lookups_accepted + 1;
  endfunction

  // one response from ha_rsp_data, taken at the coming clock edge
  function automatic void response(input logic [47:0] data);
    int txn;
    int index;
    int latency;
    logic [12:0] record;
    logic poisoned;
    int source;
    txn = data[17:0];
    record = data[30:18];
    poisoned = data[33];
    source = data[32:31];
    if (data[47:34] != 14'h0) begin
      fail($sformatf("response bits [47:34] are %04h, not zero", data[47:34]));
    end
    if (!pending[txn]) begin
      fail($sformatf("response for transaction %05h, which has no LOOKUP outstanding", txn));
      return;
    end
    pending[txn] = 1'b0;
    outstanding = outstanding - 1;
    index = lookup_index[txn];
    latency = int'(cycle + 1 - accepted_cycle[txn]);
    if (latency > longest_latency) begin
      longest_latency = latency;
    end
    answered = answered + 1;
    if (poisoned) begin
      answered_poisoned = answered_poisoned + 1;
    end else begin
      answered_from[source] = answered_from[source] + 1;
    end
    if (watched[txn]) begin
      watched_txn = txn;
      watched_latency = latency;
      watched_source = source;
      watched_poisoned = poisoned;
    end
    if (poisoned) begin
      if (!poison_allowed[txn]) begin
        fail($sformatf("transaction %05h line %0d answered poisoned, but no error was injected in its set", txn, index));
      end
      if (record != 13'h0 || source != SOURCE_CACHE) begin
        fail($sformatf("poisoned answer to %05h has record %04h and source %0d, not zero", txn, record, source));
      end
      return;
    end
    if (poison_allowed[txn] && source != SOURCE_CACHE) begin
      fail($sformatf("transaction %05h line %0d in a set with a poisoned way answered from source %0d", txn, index,
                     source));
    end
    if (poison_expected[txn]) begin
      fail($sformatf("transaction %05h line %0d lost its entry to a double error, but the answer is not poisoned", txn, index));
      return;
    end
    if (record !== expected[txn]) begin
      fail($sformatf("transaction %05h line %0d answered %s (source %0d), expected %s", txn, index,
                     record_text(record), source, record_text(expected[txn])));
    end
    if (source_rule[txn] != SOURCE_ANY && source != source_rule[txn]) begin
      fail($sformatf("transaction %05h line %0d answered from source %0d, expected source %0d", txn, index,
                     source, source_rule[txn]));
    end
  endfunction

  // a write that reaches memory must carry a record that the line was given
  function automatic void memory_write(input int index, input logic [12:0] record);
    bit known;
    known = 1'b0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      if (history[index * HISTORY + slot] === record) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      fail($sformatf("write of line %0d carries %s, which no recent UPDATE of the line gave", index,
                     record_text(record)));
    end
    memory[index] = record;
  endfunction

  function automatic void list_outstanding();
    int shown;
    shown = 0;
    for (int txn = oldest_txn; txn != next_txn && shown < 8; txn = (txn + 1) % TXNS) begin
      if (pending[txn]) begin
        fail($sformatf("transaction %05h line %0d accepted in cycle %0d has no response", txn, lookup_index[txn],
                       accepted_cycle[txn]));
        shown = shown + 1;
      end
    end
  endfunction

endpackage
