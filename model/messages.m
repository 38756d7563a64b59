-- messages between the home agent, one bank, the tracker and the memory
-- controller, each agent taking one message at a time

const
  LINES: 2;
  WAYS: 1;
  QUEUE_DEPTH: 1;
  VICTIM_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  TRACKER_DEPTH: 2;
  WB_DEPTH: 2;
  MC_CREDITS: 2;
  TXNS: 2;
  THREE_RECORDS: false;

  -- rules as they stood before the design review, which reproduce its cases
  FIRST_PLAN_R1: false;
  FIRST_PLAN_R2: false;

type
  line_t: scalarset(LINES);
  txn_t: scalarset(TXNS);
  record_t: enum { INVALID, SHARED, OWNED };
  op_t: enum { LOOKUP, UPDATE };
  way_t: 0..WAYS-1;
  entry_t: scalarset(TRACKER_DEPTH);
  wb_index_t: scalarset(WB_DEPTH);

  request_t: record
    op: op_t;
    line: line_t;
    txn: txn_t;
    rec: record_t;
  end;

  way_entry_t: record
    valid: boolean;
    tag: line_t;
    rec: record_t;
  end;

  victim_t: record
    line: line_t;
    rec: record_t;
  end;

  message_kind_t: enum { MISS, VICTIM };

  message_t: record
    kind: message_kind_t;
    line: line_t;
    txn: txn_t;
    rec: record_t;
  end;

  inflight_state_t: enum { READ_PENDING, WAITING, READY };

  inflight_t: record
    valid: boolean;
    state: inflight_state_t;
    line: line_t;
    txn: txn_t;
    rec: record_t;
    blocking: boolean;
    block_index: wb_index_t;
    joined: boolean;
    joined_txn: txn_t;
  end;

  writeback_t: record
    valid: boolean;
    line: line_t;
    rec: record_t;
  end;

  command_kind_t: enum { READ, WRITE };

  command_t: record
    kind: command_kind_t;
    line: line_t;
    entry: entry_t;
    rec: record_t;
  end;

  mem_response_t: record
    valid: boolean;
    rec: record_t;
  end;

var
  -- home agent and its scoreboard
  draining: boolean;
  busy: array[txn_t] of boolean;
  expected: array[txn_t] of record_t;
  last_update: array[line_t] of record_t;

  -- bank
  queue: array[0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  ways: array[way_t] of way_entry_t;
  plru: way_t;
  victims: array[0..VICTIM_DEPTH-1] of victim_t;
  victim_count: 0..VICTIM_DEPTH;
  channel_credits: 0..CHANNEL_DEPTH;

  -- bank to tracker channel and its returns
  channel: array[0..CHANNEL_DEPTH-1] of message_t;
  channel_count: 0..CHANNEL_DEPTH;
  victim_acks: 0..VICTIM_DEPTH;

  -- tracker
  inflight: array[entry_t] of inflight_t;
  writeback: array[wb_index_t] of writeback_t;
  mc_credits: 0..MC_CREDITS;

  -- memory controller
  commands: array[0..MC_CREDITS-1] of command_t;
  command_count: 0..MC_CREDITS;
  memory: array[line_t] of record_t;
  responses: array[entry_t] of mem_response_t;

procedure answer(txn: txn_t; rec: record_t);
begin
  assert busy[txn] "ownership: answer to a LOOKUP that is not outstanding";
  assert rec = expected[txn] "ownership: LOOKUP answered with a record other than the last UPDATE's";
  busy[txn] := false;
  undefine expected[txn];
end;

procedure send_to_tracker(kind: message_kind_t; line: line_t; txn: txn_t; rec: record_t);
begin
  assert channel_credits > 0 "message to the tracker without a credit";
  channel[channel_count].kind := kind;
  channel[channel_count].line := line;
  if kind = MISS then
    channel[channel_count].txn := txn;
  else
    channel[channel_count].rec := rec;
  end;
  channel_count := channel_count + 1;
  channel_credits := channel_credits - 1;
end;

procedure push_victim(line: line_t; rec: record_t);
var unused: txn_t;
begin
  assert victim_count < VICTIM_DEPTH "victim without a free victim buffer slot";
  victims[victim_count].line := line;
  victims[victim_count].rec := rec;
  victim_count := victim_count + 1;
  undefine unused;
  send_to_tracker(VICTIM, line, unused, rec);
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure pop_channel();
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[i] := channel[i+1];
    end;
  end;
  undefine channel[CHANNEL_DEPTH-1];
  channel_count := channel_count - 1;
  channel_credits := channel_credits + 1;
end;

procedure send_command(kind: command_kind_t; line: line_t; entry: entry_t; rec: record_t);
begin
  assert mc_credits > 0 "memory command without a credit";
  commands[command_count].kind := kind;
  commands[command_count].line := line;
  if kind = READ then
    commands[command_count].entry := entry;
  else
    commands[command_count].rec := rec;
  end;
  command_count := command_count + 1;
  mc_credits := mc_credits - 1;
end;

function other_way(w: way_t): way_t;
begin
  return (w + 1) % WAYS;
end;

function hit_way(line: line_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = line then
      return w;
    end;
  end;
  return WAYS;
end;

function youngest_victim(line: line_t): 0..VICTIM_DEPTH;
begin
  for i := VICTIM_DEPTH-1 to 0 by -1 do
    if i < victim_count & victims[i].line = line then
      return i;
    end;
  end;
  return VICTIM_DEPTH;
end;

function in_writeback(line: line_t): boolean;
begin
  return exists k: wb_index_t do writeback[k].valid & writeback[k].line = line endexists;
end;

function blocked(k: wb_index_t): boolean;
begin
  return exists e: entry_t do
    inflight[e].valid & inflight[e].blocking & inflight[e].block_index = k
  endexists;
end;

-- authority order: cache, youngest victim, writeback entry, command to
-- memory, memory
function authority(line: line_t): record_t;
var w: 0..WAYS;
var v: 0..VICTIM_DEPTH;
begin
  w := hit_way(line);
  if w < WAYS then
    return ways[w].rec;
  end;
  v := youngest_victim(line);
  if v < VICTIM_DEPTH then
    return victims[v].rec;
  end;
  for k: wb_index_t do
    if writeback[k].valid & writeback[k].line = line then
      return writeback[k].rec;
    end;
  end;
  for i := MC_CREDITS-1 to 0 by -1 do
    if i < command_count & commands[i].kind = WRITE & commands[i].line = line then
      return commands[i].rec;
    end;
  end;
  return memory[line];
end;

function update_queued(line: line_t): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do
    i < queue_count & queue[i].op = UPDATE & queue[i].line = line
  endexists;
end;

startstate
begin
  draining := false;
  for t: txn_t do
    busy[t] := false;
    undefine expected[t];
  end;
  for l: line_t do
    last_update[l] := INVALID;
    memory[l] := INVALID;
  end;

  undefine queue;
  queue_count := 0;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].rec;
  end;
  plru := 0;
  undefine victims;
  victim_count := 0;
  channel_credits := CHANNEL_DEPTH;

  undefine channel;
  channel_count := 0;
  victim_acks := 0;

  for e: entry_t do
    undefine inflight[e];
    inflight[e].valid := false;
  end;
  for k: wb_index_t do
    undefine writeback[k];
    writeback[k].valid := false;
  end;
  mc_credits := MC_CREDITS;

  undefine commands;
  command_count := 0;
  for e: entry_t do
    responses[e].valid := false;
    undefine responses[e].rec;
  end;
end;

-- home agent

ruleset l: line_t; t: txn_t do
  rule "home agent sends LOOKUP"
    !draining & !busy[t] & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].op := LOOKUP;
    queue[queue_count].line := l;
    queue[queue_count].txn := t;
    queue_count := queue_count + 1;
    busy[t] := true;
    expected[t] := last_update[l];
  end;
end;

ruleset l: line_t; r: record_t do
  rule "home agent sends UPDATE"
    !draining & queue_count < QUEUE_DEPTH & (r != SHARED | THREE_RECORDS)
  ==>
  begin
    queue[queue_count].op := UPDATE;
    queue[queue_count].line := l;
    queue[queue_count].rec := r;
    queue_count := queue_count + 1;
    last_update[l] := r;
  end;
end;

-- once the home agent stops, the block must empty completely; a state it
-- cannot leave shows as a deadlock

rule "home agent stops sending"
  !draining
==>
begin
  draining := true;
end;

rule "home agent resumes"
  draining & forall t: txn_t do !busy[t] endforall
  & queue_count = 0 & victim_count = 0 & channel_count = 0 & victim_acks = 0 & command_count = 0
  & forall k: wb_index_t do !writeback[k].valid endforall
  & forall e: entry_t do !inflight[e].valid & !responses[e].valid endforall
==>
begin
  draining := false;
end;

-- bank

rule "bank answers or reports a LOOKUP"
  queue_count > 0 & queue[0].op = LOOKUP & channel_credits > 0
==>
var request: request_t;
var w: 0..WAYS;
var v: 0..VICTIM_DEPTH;
var unused: record_t;
begin
  request := queue[0];
  pop_queue();
  w := hit_way(request.line);
  v := youngest_victim(request.line);
  if w < WAYS then
    answer(request.txn, ways[w].rec);
  elsif v < VICTIM_DEPTH then
    answer(request.txn, victims[v].rec);
  else
    undefine unused;
    send_to_tracker(MISS, request.line, request.txn, unused);
  end;
end;

rule "bank performs an UPDATE"
  queue_count > 0 & queue[0].op = UPDATE & victim_count < VICTIM_DEPTH & channel_credits > 0
==>
var request: request_t;
var w: 0..WAYS;
var target: way_t;
begin
  request := queue[0];
  pop_queue();
  w := hit_way(request.line);

  if request.rec != INVALID then
    if w < WAYS then
      target := w;
    else
      target := plru;
      for i := WAYS-1 to 0 by -1 do
        if !ways[i].valid then
          target := i;
        end;
      end;
      if ways[target].valid then
        push_victim(ways[target].tag, ways[target].rec);
      end;
    end;
    ways[target].valid := true;
    ways[target].tag := request.line;
    ways[target].rec := request.rec;
    plru := other_way(target);

  else
    if w < WAYS then
      ways[w].valid := false;
      undefine ways[w].tag;
      undefine ways[w].rec;
      plru := other_way(w);
    end;
    if !FIRST_PLAN_R1 then
      push_victim(request.line, INVALID);
    end;
  end;
end;

rule "bank takes a victim acknowledge"
  victim_acks > 0
==>
begin
  victim_acks := victim_acks - 1;
  assert victim_count > 0 "victim acknowledge with no victim sent";
  for i := 0 to VICTIM_DEPTH-1 do
    if i + 1 < VICTIM_DEPTH then
      victims[i] := victims[i+1];
    end;
  end;
  undefine victims[VICTIM_DEPTH-1];
  victim_count := victim_count - 1;
end;

-- tracker

ruleset e: entry_t do
  rule "tracker joins a miss report to an in-flight read"
    FIRST_PLAN_R2 & channel_count > 0 & channel[0].kind = MISS
    & inflight[e].valid & inflight[e].line = channel[0].line & !inflight[e].joined
    & (inflight[e].state = READ_PENDING | inflight[e].state = WAITING)
  ==>
  begin
    inflight[e].joined := true;
    inflight[e].joined_txn := channel[0].txn;
    pop_channel();
  end;

  rule "tracker takes a miss report"
    channel_count > 0 & channel[0].kind = MISS & !inflight[e].valid
    & !(FIRST_PLAN_R2 & exists f: entry_t do
          inflight[f].valid & inflight[f].line = channel[0].line & !inflight[f].joined
          & (inflight[f].state = READ_PENDING | inflight[f].state = WAITING) endexists)
  ==>
  var message: message_t;
  begin
    message := channel[0];
    pop_channel();
    inflight[e].valid := true;
    inflight[e].line := message.line;
    inflight[e].txn := message.txn;
    inflight[e].blocking := false;
    inflight[e].joined := false;
    inflight[e].state := READ_PENDING;
    for k: wb_index_t do
      if writeback[k].valid & writeback[k].line = message.line then
        inflight[e].state := READY;
        inflight[e].rec := writeback[k].rec;
      end;
    end;
  end;
end;

ruleset k: wb_index_t do
  rule "tracker takes a victim"
    channel_count > 0 & channel[0].kind = VICTIM
    & (writeback[k].valid & writeback[k].line = channel[0].line
       | !writeback[k].valid & !in_writeback(channel[0].line))
  ==>
  var message: message_t;
  begin
    message := channel[0];
    pop_channel();
    victim_acks := victim_acks + 1;
    writeback[k].valid := true;
    writeback[k].line := message.line;
    writeback[k].rec := message.rec;
    for e: entry_t do
      if inflight[e].valid & inflight[e].state = READ_PENDING & inflight[e].line = message.line then
        assert !inflight[e].blocking | inflight[e].block_index = k "in-flight entry blocks two writeback entries";
        inflight[e].blocking := true;
        inflight[e].block_index := k;
      end;
    end;
  end;
end;

ruleset e: entry_t do
  rule "tracker sends a memory read"
    inflight[e].valid & inflight[e].state = READ_PENDING & mc_credits > 0
  ==>
  var unused: record_t;
  begin
    undefine unused;
    send_command(READ, inflight[e].line, e, unused);
    inflight[e].state := WAITING;
    inflight[e].blocking := false;
    undefine inflight[e].block_index;
  end;
end;

ruleset k: wb_index_t do
  rule "tracker sends a writeback"
    writeback[k].valid & !blocked(k) & mc_credits > 0
  ==>
  var unused: entry_t;
  begin
    undefine unused;
    send_command(WRITE, writeback[k].line, unused, writeback[k].rec);
    undefine writeback[k];
    writeback[k].valid := false;
  end;
end;

ruleset e: entry_t do
  rule "tracker takes a memory response"
    responses[e].valid
  ==>
  begin
    assert inflight[e].valid & inflight[e].state = WAITING "memory response for an entry that is not waiting";
    inflight[e].state := READY;
    inflight[e].rec := responses[e].rec;
    responses[e].valid := false;
    undefine responses[e].rec;
  end;
end;

ruleset e: entry_t do
  rule "tracker completes a miss"
    inflight[e].valid & inflight[e].state = READY
  ==>
  begin
    answer(inflight[e].txn, inflight[e].rec);
    if inflight[e].joined then
      answer(inflight[e].joined_txn, inflight[e].rec);
    end;
    undefine inflight[e];
    inflight[e].valid := false;
  end;
end;

-- memory controller, in order for each line and free across lines

ruleset i: 0..MC_CREDITS-1 do
  rule "memory executes a command"
    i < command_count
    & !exists j: 0..MC_CREDITS-1 do j < i & commands[j].line = commands[i].line endexists
  ==>
  var command: command_t;
  begin
    command := commands[i];
    for j := 0 to MC_CREDITS-1 do
      if j >= i & j + 1 < MC_CREDITS then
        commands[j] := commands[j+1];
      end;
    end;
    undefine commands[MC_CREDITS-1];
    command_count := command_count - 1;
    assert mc_credits < MC_CREDITS "memory credit beyond the credits granted";
    mc_credits := mc_credits + 1;

    if command.kind = WRITE then
      memory[command.line] := command.rec;
    else
      assert inflight[command.entry].valid & inflight[command.entry].state = WAITING "memory read for an entry that is not waiting";
      assert memory[command.line] = expected[inflight[command.entry].txn] "order: memory read executes out of order with the writes of its line";
      assert !responses[command.entry].valid "second memory response for one entry";
      responses[command.entry].valid := true;
      responses[command.entry].rec := memory[command.line];
    end;
  end;
end;

-- checks

invariant "data: authoritative record differs from the last UPDATE"
  forall l: line_t do
    update_queued(l) | authority(l) = last_update[l]
  endforall;

invariant "one writeback entry a line"
  forall i: wb_index_t do forall j: wb_index_t do
    (i != j & writeback[i].valid & writeback[j].valid) -> writeback[i].line != writeback[j].line
  endforall endforall;

invariant "channel credits conserved"
  channel_credits + channel_count = CHANNEL_DEPTH;

invariant "memory credits conserved"
  mc_credits + command_count = MC_CREDITS;
