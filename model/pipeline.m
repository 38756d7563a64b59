-- one bank and the tracker, cycle by cycle, with the memory controller and
-- the home agent as the environment

const
  LINES: 2;
  WAYS: 1;
  QUEUE_DEPTH: 1;
  VICTIM_DEPTH: 2;
  TRK_FIFO_DEPTH: 2;
  RSP_CREDITS: 1;
  TRACKER_DEPTH: 1;
  WB_DEPTH: 2;
  MC_CREDITS: 1;
  CPL_CREDITS: 1;
  TXNS: 1;
  THREE_RECORDS: false;

  -- rules as they stood before the design review, which reproduce its cases
  FIRST_PLAN_C2: false;
  FIRST_PLAN_C3: false;

type
  line_t: scalarset(LINES);
  txn_t: scalarset(TXNS);
  entry_t: scalarset(TRACKER_DEPTH);
  wb_index_t: scalarset(WB_DEPTH);
  record_t: enum { INVALID, SHARED, OWNED };
  op_t: enum { NOTHING, LOOKUP, UPDATE };
  way_t: 0..WAYS-1;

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

  set_t: record
    way: array[way_t] of way_entry_t;
    plru: way_t;
  end;

  stage_t: record
    valid: boolean;
    req: request_t;
    data: set_t;
  end;

  outcome_t: enum { ANSWER, MISS, RETIRE };

  result_t: record
    valid: boolean;
    req: request_t;
    outcome: outcome_t;
    rec: record_t;
    victim: boolean;
    victim_line: line_t;
    victim_rec: record_t;
    write: boolean;
    new_set: set_t;
  end;

  set_write_t: record
    valid: boolean;
    data: set_t;
  end;

  victim_t: record
    line: line_t;
    rec: record_t;
  end;

  message_kind_t: enum { MISS_REPORT, VICTIM };

  message_t: record
    kind: message_kind_t;
    line: line_t;
    txn: txn_t;
    rec: record_t;
  end;

  message_register_t: record
    valid: boolean;
    message: message_t;
  end;

  inflight_state_t: enum { READ_PENDING, WAITING, FILL, READY };

  inflight_t: record
    valid: boolean;
    state: inflight_state_t;
    line: line_t;
    rec: record_t;
    blocking: boolean;
    block_index: wb_index_t;
    fill_index: wb_index_t;
  end;

  writeback_t: record
    valid: boolean;
    line: line_t;
  end;

  payload_t: record
    line: line_t;
    rec: record_t;
  end;

  command_kind_t: enum { READ, WRITE };

  command_t: record
    valid: boolean;
    kind: command_kind_t;
    line: line_t;
    entry: entry_t;
    rec: record_t;
  end;

  mem_response_t: record
    valid: boolean;
    entry: entry_t;
    rec: record_t;
  end;

  state_t: record
    -- home agent and its scoreboard
    draining: boolean;
    busy: array[txn_t] of boolean;
    expected: array[txn_t] of record_t;
    last_update: array[line_t] of record_t;
    bank_rsp_fifo: 0..RSP_CREDITS;
    cpl_fifo: 0..CPL_CREDITS;

    -- bank
    queue: array[0..QUEUE_DEPTH-1] of request_t;
    queue_count: 0..QUEUE_DEPTH;
    b1: stage_t;
    b2: stage_t;
    b3: stage_t;
    b4: result_t;
    set_write: set_write_t;
    trk_out: message_register_t;
    sram: set_t;
    victims: array[0..VICTIM_DEPTH-1] of victim_t;
    victim_count: 0..VICTIM_DEPTH;
    rsp_credits: 0..RSP_CREDITS;
    trk_credits: 0..TRK_FIFO_DEPTH;
    trk_credit_pulse: boolean;
    victim_ack_pulse: boolean;

    -- tracker
    fifo: array[0..TRK_FIFO_DEPTH-1] of message_t;
    fifo_count: 0..TRK_FIFO_DEPTH;
    inflight: array[entry_t] of inflight_t;
    txn_payload: array[entry_t] of txn_t;
    writeback: array[wb_index_t] of writeback_t;
    wb_payload: array[wb_index_t] of payload_t;
    cmd_select: command_t;
    cmd_out: command_t;
    mc_credits: 0..MC_CREDITS;
    mem_rsp: mem_response_t;
    cpl_credits: 0..CPL_CREDITS;

    -- memory controller
    mcq: array[0..MC_CREDITS-1] of command_t;
    mcq_count: 0..MC_CREDITS;
    memory: array[line_t] of record_t;
  end;

var
  s: state_t;

-- scoreboard

procedure answer(txn: txn_t; rec: record_t);
begin
  assert s.busy[txn] "ownership: answer to a LOOKUP that is not outstanding";
  assert rec = s.expected[txn] "ownership: LOOKUP answered with a record other than the last UPDATE's";
  s.busy[txn] := false;
  undefine s.expected[txn];
end;

-- bank helpers

function update_in_pipeline(var o: state_t): boolean;
begin
  return (o.b1.valid & o.b1.req.op = UPDATE)
       | (o.b2.valid & o.b2.req.op = UPDATE)
       | (o.b3.valid & o.b3.req.op = UPDATE)
       | (o.b4.valid & o.b4.req.op = UPDATE);
end;

function updates_in_pipeline(var o: state_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if o.b1.valid & o.b1.req.op = UPDATE then n := n + 1; end;
  if o.b2.valid & o.b2.req.op = UPDATE then n := n + 1; end;
  if o.b3.valid & o.b3.req.op = UPDATE then n := n + 1; end;
  if o.b4.valid & o.b4.req.op = UPDATE then n := n + 1; end;
  return n;
end;

function lookups_in_pipeline(var o: state_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if o.b1.valid & o.b1.req.op = LOOKUP then n := n + 1; end;
  if o.b2.valid & o.b2.req.op = LOOKUP then n := n + 1; end;
  if o.b3.valid & o.b3.req.op = LOOKUP then n := n + 1; end;
  if o.b4.valid & o.b4.req.op = LOOKUP then n := n + 1; end;
  return n;
end;

-- b0 head check: write priority, same-set update interlock, reserved space
function head_may_issue(var o: state_t): boolean;
begin
  if o.queue_count = 0 | o.set_write.valid | update_in_pipeline(o) | o.trk_credits = 0 then
    return false;
  end;
  if o.queue[0].op = LOOKUP then
    return o.rsp_credits > 0;
  end;
  return o.victim_count + updates_in_pipeline(o) < VICTIM_DEPTH;
end;

function other_way(w: way_t): way_t;
begin
  return (w + 1) % WAYS;
end;

-- b3: tag compare, victim buffer compare, way select
procedure compare(var o: state_t);
var r: result_t;
var hit: 0..WAYS;
var target: way_t;
begin
  undefine r;
  r.valid := o.b3.valid;
  if o.b3.valid then
    r.req := o.b3.req;
    r.victim := false;
    r.write := false;
    hit := WAYS;
    for w: way_t do
      if o.b3.data.way[w].valid & o.b3.data.way[w].tag = o.b3.req.line then
        hit := w;
      end;
    end;

    if o.b3.req.op = LOOKUP then
      r.outcome := MISS;
      if hit < WAYS then
        r.outcome := ANSWER;
        r.rec := o.b3.data.way[hit].rec;
      else
        for i := 0 to VICTIM_DEPTH-1 do
          if i < o.victim_count & o.victims[i].line = o.b3.req.line then
            r.outcome := ANSWER;
            r.rec := o.victims[i].rec;
          end;
        end;
      end;

    elsif o.b3.req.rec != INVALID then
      r.outcome := RETIRE;
      r.new_set := o.b3.data;
      if hit < WAYS then
        target := hit;
      else
        target := o.b3.data.plru;
        for i := WAYS-1 to 0 by -1 do
          if !o.b3.data.way[i].valid then
            target := i;
          end;
        end;
        if o.b3.data.way[target].valid then
          r.victim := true;
          r.victim_line := o.b3.data.way[target].tag;
          r.victim_rec := o.b3.data.way[target].rec;
        end;
      end;
      r.new_set.way[target].valid := true;
      r.new_set.way[target].tag := o.b3.req.line;
      r.new_set.way[target].rec := o.b3.req.rec;
      r.new_set.plru := other_way(target);
      r.write := true;

    else
      r.outcome := RETIRE;
      r.victim := true;
      r.victim_line := o.b3.req.line;
      r.victim_rec := INVALID;
      if hit < WAYS then
        r.new_set := o.b3.data;
        r.new_set.way[hit].valid := false;
        undefine r.new_set.way[hit].tag;
        undefine r.new_set.way[hit].rec;
        r.new_set.plru := other_way(hit);
        r.write := true;
      end;
    end;
  end;
  s.b4 := r;
end;

-- tracker helpers

function blocked(var o: state_t; k: wb_index_t): boolean;
begin
  return exists e: entry_t do
    o.inflight[e].valid & o.inflight[e].blocking & o.inflight[e].block_index = k
  endexists;
end;

function free_entry_exists(var o: state_t): boolean;
begin
  return exists e: entry_t do !o.inflight[e].valid endexists;
end;

function miss_matches_writeback(var o: state_t): boolean;
begin
  return o.fifo_count > 0 & o.fifo[0].kind = MISS_REPORT & free_entry_exists(o)
       & exists k: wb_index_t do o.writeback[k].valid & o.writeback[k].line = o.fifo[0].line endexists;
end;

function read_eligible(var o: state_t; e: entry_t): boolean;
begin
  return o.inflight[e].valid & o.inflight[e].state = READ_PENDING;
end;

function write_eligible(var o: state_t; k: wb_index_t): boolean;
begin
  return o.writeback[k].valid & !blocked(o, k) & (FIRST_PLAN_C3 | !miss_matches_writeback(o));
end;

function command_candidates(var o: state_t): 0..TRACKER_DEPTH+WB_DEPTH;
var n: 0..TRACKER_DEPTH+WB_DEPTH;
begin
  n := 0;
  if o.mc_credits > 0 then
    for e: entry_t do
      if read_eligible(o, e) then n := n + 1; end;
    end;
    for k: wb_index_t do
      if write_eligible(o, k) then n := n + 1; end;
    end;
  end;
  return n;
end;

function completion_candidates(var o: state_t): 0..TRACKER_DEPTH;
var n: 0..TRACKER_DEPTH;
begin
  n := 0;
  if o.cpl_credits > 0 then
    for e: entry_t do
      if o.inflight[e].valid & o.inflight[e].state = READY then n := n + 1; end;
    end;
  end;
  return n;
end;

function memory_may_execute(var o: state_t; i: 0..MC_CREDITS-1): boolean;
begin
  return i < o.mcq_count
       & !exists j: 0..MC_CREDITS-1 do j < i & o.mcq[j].line = o.mcq[i].line endexists;
end;

-- one clock cycle: every register is written from the values of the cycle
-- before, held in o

procedure cycle(request: request_t; exec: 0..MC_CREDITS; pick: 0..TRACKER_DEPTH+WB_DEPTH;
                complete: 0..TRACKER_DEPTH; pop: 0..2);
var o: state_t;
var n: 0..TRACKER_DEPTH+WB_DEPTH;
var selected_read: boolean;
var read_entry: entry_t;
var selected_write: boolean;
var write_index: wb_index_t;
var command: command_t;
var message: message_t;
var target: wb_index_t;
var found: boolean;
var placed: boolean;
var count: 0..MC_CREDITS;
begin
  o := s;

  -- home agent takes a response
  if pop = 1 then
    s.bank_rsp_fifo := s.bank_rsp_fifo - 1;
    s.rsp_credits := s.rsp_credits + 1;
  elsif pop = 2 then
    s.cpl_fifo := s.cpl_fifo - 1;
    s.cpl_credits := s.cpl_credits + 1;
  end;

  -- memory controller
  undefine s.mem_rsp;
  s.mem_rsp.valid := false;
  count := 0;
  undefine s.mcq;
  for i := 0 to MC_CREDITS-1 do
    if i < o.mcq_count & i + 1 != exec then
      s.mcq[count] := o.mcq[i];
      count := count + 1;
    end;
  end;
  if exec > 0 then
    command := o.mcq[exec-1];
    s.mc_credits := s.mc_credits + 1;
    if command.kind = WRITE then
      s.memory[command.line] := command.rec;
    else
      assert o.inflight[command.entry].valid & o.inflight[command.entry].state = WAITING "memory read for an entry that is not waiting";
      assert o.memory[command.line] = o.expected[o.txn_payload[command.entry]] "order: memory read executes out of order with the writes of its line";
      s.mem_rsp.valid := true;
      s.mem_rsp.entry := command.entry;
      s.mem_rsp.rec := o.memory[command.line];
    end;
  end;
  if o.cmd_out.valid then
    assert count < MC_CREDITS "memory command without a credit";
    s.mcq[count] := o.cmd_out;
    count := count + 1;
  end;
  s.mcq_count := count;

  -- tracker: memory response
  if o.mem_rsp.valid then
    assert o.inflight[o.mem_rsp.entry].valid & o.inflight[o.mem_rsp.entry].state = WAITING "memory response for an entry that is not waiting";
    s.inflight[o.mem_rsp.entry].state := READY;
    s.inflight[o.mem_rsp.entry].rec := o.mem_rsp.rec;
  end;

  -- tracker: command arbiter
  selected_read := false;
  selected_write := false;
  n := 0;
  if o.mc_credits > 0 then
    for e: entry_t do
      if read_eligible(o, e) then
        n := n + 1;
        if n = pick then
          selected_read := true;
          read_entry := e;
        end;
      end;
    end;
    for k: wb_index_t do
      if write_eligible(o, k) then
        n := n + 1;
        if n = pick then
          selected_write := true;
          write_index := k;
        end;
      end;
    end;
  end;

  undefine s.cmd_select;
  s.cmd_select.valid := false;
  if selected_read then
    s.inflight[read_entry].state := WAITING;
    s.inflight[read_entry].blocking := false;
    undefine s.inflight[read_entry].block_index;
    s.cmd_select.valid := true;
    s.cmd_select.kind := READ;
    s.cmd_select.line := o.inflight[read_entry].line;
    s.cmd_select.entry := read_entry;
    s.mc_credits := s.mc_credits - 1;
  end;
  if selected_write then
    s.cmd_select.valid := true;
    s.cmd_select.kind := WRITE;
    s.cmd_select.line := o.wb_payload[write_index].line;
    s.cmd_select.rec := o.wb_payload[write_index].rec;
    s.mc_credits := s.mc_credits - 1;
    if FIRST_PLAN_C3 then
      for e: entry_t do
        if o.inflight[e].valid & o.inflight[e].state = FILL & o.inflight[e].fill_index = write_index then
          s.inflight[e].state := READY;
          s.inflight[e].rec := o.wb_payload[write_index].rec;
          undefine s.inflight[e].fill_index;
        end;
      end;
    end;
  end;
  s.cmd_out := o.cmd_select;

  -- tracker: head of the bank's channel
  s.trk_credit_pulse := false;
  s.victim_ack_pulse := false;
  if o.fifo_count > 0 then
    message := o.fifo[0];
    placed := false;

    if message.kind = MISS_REPORT then
      found := false;
      for e: entry_t do
        if !found & !o.inflight[e].valid then
          found := true;
          placed := true;
          s.inflight[e].valid := true;
          s.inflight[e].line := message.line;
          s.inflight[e].blocking := false;
          s.inflight[e].state := READ_PENDING;
          s.txn_payload[e] := message.txn;
          for k: wb_index_t do
            if o.writeback[k].valid & o.writeback[k].line = message.line then
              if FIRST_PLAN_C3 & !(selected_write & write_index = k) then
                s.inflight[e].state := FILL;
                s.inflight[e].fill_index := k;
              else
                s.inflight[e].state := READY;
                s.inflight[e].rec := o.wb_payload[k].rec;
              end;
            end;
          end;
        end;
      end;

    else
      found := false;
      for i: wb_index_t do
        if o.writeback[i].valid & o.writeback[i].line = message.line
           & (FIRST_PLAN_C2 | !(selected_write & write_index = i)) then
          target := i;
          found := true;
        end;
      end;
      for i: wb_index_t do
        if !found & !o.writeback[i].valid then
          target := i;
          found := true;
          s.writeback[i].valid := true;
          s.writeback[i].line := message.line;
          s.wb_payload[i].line := message.line;
        end;
      end;
      if found then
        assert FIRST_PLAN_C2 | !(selected_write & write_index = target) "payload row read and written in one cycle";
        placed := true;
        s.wb_payload[target].rec := message.rec;
        s.victim_ack_pulse := true;
        for e: entry_t do
          if o.inflight[e].valid & o.inflight[e].state = READ_PENDING & o.inflight[e].line = message.line
             & !(selected_read & read_entry = e) then
            assert !o.inflight[e].blocking | o.inflight[e].block_index = target "in-flight entry blocks two writeback entries";
            s.inflight[e].blocking := true;
            s.inflight[e].block_index := target;
          end;
        end;
      end;
    end;

    if placed then
      s.trk_credit_pulse := true;
      for i := 0 to TRK_FIFO_DEPTH-1 do
        if i + 1 < TRK_FIFO_DEPTH then
          s.fifo[i] := o.fifo[i+1];
        end;
      end;
      undefine s.fifo[TRK_FIFO_DEPTH-1];
      s.fifo_count := o.fifo_count - 1;
    end;
  end;

  -- a sent writeback entry is freed at the end of its select cycle
  if selected_write then
    undefine s.writeback[write_index];
    s.writeback[write_index].valid := false;
    if !FIRST_PLAN_C3 then
      undefine s.wb_payload[write_index];
    end;
  end;

  -- tracker: completion picker
  if complete > 0 then
    n := 0;
    for e: entry_t do
      if o.inflight[e].valid & o.inflight[e].state = READY then
        n := n + 1;
        if n = complete then
          answer(o.txn_payload[e], o.inflight[e].rec);
          undefine s.inflight[e];
          s.inflight[e].valid := false;
          undefine s.txn_payload[e];
          s.cpl_credits := s.cpl_credits - 1;
          s.cpl_fifo := s.cpl_fifo + 1;
        end;
      end;
    end;
  end;

  -- bank: credit and acknowledge pulses from the tracker
  if o.trk_credit_pulse then
    s.trk_credits := s.trk_credits + 1;
  end;
  if o.victim_ack_pulse then
    assert o.victim_count > 0 "victim acknowledge with no victim sent";
    for i := 0 to VICTIM_DEPTH-1 do
      if i + 1 < VICTIM_DEPTH then
        s.victims[i] := o.victims[i+1];
      end;
    end;
    undefine s.victims[VICTIM_DEPTH-1];
    s.victim_count := o.victim_count - 1;
  end;

  -- bank: b4 result register, victim buffer and set write
  undefine s.trk_out;
  s.trk_out.valid := false;
  undefine s.set_write;
  s.set_write.valid := false;
  if o.b4.valid then
    if o.b4.outcome = ANSWER then
      answer(o.b4.req.txn, o.b4.rec);
      s.bank_rsp_fifo := s.bank_rsp_fifo + 1;
      s.trk_credits := s.trk_credits + 1;
    elsif o.b4.outcome = MISS then
      s.trk_out.valid := true;
      s.trk_out.message.kind := MISS_REPORT;
      s.trk_out.message.line := o.b4.req.line;
      s.trk_out.message.txn := o.b4.req.txn;
      s.rsp_credits := s.rsp_credits + 1;
    elsif o.b4.victim then
      assert s.victim_count < VICTIM_DEPTH "victim without a reserved victim buffer slot";
      s.victims[s.victim_count].line := o.b4.victim_line;
      s.victims[s.victim_count].rec := o.b4.victim_rec;
      s.victim_count := s.victim_count + 1;
      s.trk_out.valid := true;
      s.trk_out.message.kind := VICTIM;
      s.trk_out.message.line := o.b4.victim_line;
      s.trk_out.message.rec := o.b4.victim_rec;
    else
      s.trk_credits := s.trk_credits + 1;
    end;
    if o.b4.write then
      s.set_write.valid := true;
      s.set_write.data := o.b4.new_set;
    end;
  end;
  if o.set_write.valid then
    s.sram := o.set_write.data;
  end;

  -- tracker: channel input register
  if o.trk_out.valid then
    count := s.fifo_count;
    assert count < TRK_FIFO_DEPTH "message to the tracker without a credit";
    s.fifo[count] := o.trk_out.message;
    s.fifo_count := count + 1;
  end;

  -- bank: b1 to b3, then b0
  compare(o);
  s.b3 := o.b2;
  s.b2 := o.b1;
  undefine s.b1;
  s.b1.valid := false;
  if head_may_issue(o) then
    s.b1.valid := true;
    s.b1.req := o.queue[0];
    s.b1.data := o.sram;
    s.trk_credits := s.trk_credits - 1;
    if o.queue[0].op = LOOKUP then
      s.rsp_credits := s.rsp_credits - 1;
    end;
    for i := 0 to QUEUE_DEPTH-1 do
      if i + 1 < QUEUE_DEPTH then
        s.queue[i] := o.queue[i+1];
      end;
    end;
    undefine s.queue[QUEUE_DEPTH-1];
    s.queue_count := o.queue_count - 1;
  end;

  -- home agent: request accepted into the bank's queue
  if request.op != NOTHING then
    count := s.queue_count;
    s.queue[count] := request;
    s.queue_count := count + 1;
    if request.op = LOOKUP then
      s.busy[request.txn] := true;
      s.expected[request.txn] := s.last_update[request.line];
    else
      s.last_update[request.line] := request.rec;
    end;
  end;
end;

-- environment choices

function choices_valid(exec: 0..MC_CREDITS; pick: 0..TRACKER_DEPTH+WB_DEPTH;
                       complete: 0..TRACKER_DEPTH; pop: 0..2): boolean;
begin
  return (pop = 0 | pop = 1 & s.bank_rsp_fifo > 0 | pop = 2 & s.cpl_fifo > 0)
       & (exec = 0 | memory_may_execute(s, exec-1))
       & (complete = 0 ? completion_candidates(s) = 0 : complete <= completion_candidates(s))
       & (pick = 0 ? command_candidates(s) = 0 : pick <= command_candidates(s));
end;

ruleset exec: 0..MC_CREDITS; pick: 0..TRACKER_DEPTH+WB_DEPTH; complete: 0..TRACKER_DEPTH; pop: 0..2 do

  rule "cycle"
    choices_valid(exec, pick, complete, pop)
  ==>
  var request: request_t;
  begin
    undefine request;
    request.op := NOTHING;
    cycle(request, exec, pick, complete, pop);
  end;

  ruleset l: line_t; t: txn_t do
    rule "cycle with LOOKUP"
      !s.draining & s.queue_count < QUEUE_DEPTH & !s.busy[t] & choices_valid(exec, pick, complete, pop)
    ==>
    var request: request_t;
    begin
      undefine request;
      request.op := LOOKUP;
      request.line := l;
      request.txn := t;
      cycle(request, exec, pick, complete, pop);
    end;
  end;

  ruleset l: line_t; r: record_t do
    rule "cycle with UPDATE"
      !s.draining & s.queue_count < QUEUE_DEPTH & (r != SHARED | THREE_RECORDS)
      & choices_valid(exec, pick, complete, pop)
    ==>
    var request: request_t;
    begin
      undefine request;
      request.op := UPDATE;
      request.line := l;
      request.rec := r;
      cycle(request, exec, pick, complete, pop);
    end;
  end;
end;

-- once the home agent stops, the block must empty completely; a state that
-- every cycle leaves unchanged shows as a deadlock

rule "home agent stops sending"
  !s.draining
==>
begin
  s.draining := true;
end;

rule "home agent resumes"
  s.draining & forall t: txn_t do !s.busy[t] endforall
  & s.queue_count = 0 & !s.b1.valid & !s.b2.valid & !s.b3.valid & !s.b4.valid
  & !s.set_write.valid & !s.trk_out.valid & s.victim_count = 0 & !s.victim_ack_pulse
  & s.fifo_count = 0 & !s.cmd_select.valid & !s.cmd_out.valid & s.mcq_count = 0 & !s.mem_rsp.valid
  & s.bank_rsp_fifo = 0 & s.cpl_fifo = 0
  & forall k: wb_index_t do !s.writeback[k].valid endforall
  & forall e: entry_t do !s.inflight[e].valid endforall
==>
begin
  s.draining := false;
end;

startstate
begin
  undefine s;
  s.draining := false;
  for t: txn_t do
    s.busy[t] := false;
  end;
  for l: line_t do
    s.last_update[l] := INVALID;
    s.memory[l] := INVALID;
  end;
  s.bank_rsp_fifo := 0;
  s.cpl_fifo := 0;

  s.queue_count := 0;
  s.b1.valid := false;
  s.b2.valid := false;
  s.b3.valid := false;
  s.b4.valid := false;
  s.set_write.valid := false;
  s.trk_out.valid := false;
  for w: way_t do
    s.sram.way[w].valid := false;
  end;
  s.sram.plru := 0;
  s.victim_count := 0;
  s.rsp_credits := RSP_CREDITS;
  s.trk_credits := TRK_FIFO_DEPTH;
  s.trk_credit_pulse := false;
  s.victim_ack_pulse := false;

  s.fifo_count := 0;
  for e: entry_t do
    s.inflight[e].valid := false;
  end;
  for k: wb_index_t do
    s.writeback[k].valid := false;
  end;
  s.cmd_select.valid := false;
  s.cmd_out.valid := false;
  s.mc_credits := MC_CREDITS;
  s.mem_rsp.valid := false;
  s.cpl_credits := CPL_CREDITS;

  s.mcq_count := 0;
end;

-- checks

function update_pending(line: line_t): boolean;
begin
  return (exists i: 0..QUEUE_DEPTH-1 do
            i < s.queue_count & s.queue[i].op = UPDATE & s.queue[i].line = line endexists)
       | (s.b1.valid & s.b1.req.op = UPDATE & s.b1.req.line = line)
       | (s.b2.valid & s.b2.req.op = UPDATE & s.b2.req.line = line)
       | (s.b3.valid & s.b3.req.op = UPDATE & s.b3.req.line = line)
       | (s.b4.valid & s.b4.req.op = UPDATE & s.b4.req.line = line);
end;

-- authority order: cache (with the set write in flight), youngest victim,
-- writeback entry, command pipeline, memory controller queue, memory
function authority(line: line_t): record_t;
var cache: set_t;
begin
  if s.set_write.valid then
    cache := s.set_write.data;
  else
    cache := s.sram;
  end;
  for w: way_t do
    if cache.way[w].valid & cache.way[w].tag = line then
      return cache.way[w].rec;
    end;
  end;
  for i := VICTIM_DEPTH-1 to 0 by -1 do
    if i < s.victim_count & s.victims[i].line = line then
      return s.victims[i].rec;
    end;
  end;
  for k: wb_index_t do
    if s.writeback[k].valid & s.writeback[k].line = line then
      return s.wb_payload[k].rec;
    end;
  end;
  if s.cmd_select.valid & s.cmd_select.kind = WRITE & s.cmd_select.line = line then
    return s.cmd_select.rec;
  end;
  if s.cmd_out.valid & s.cmd_out.kind = WRITE & s.cmd_out.line = line then
    return s.cmd_out.rec;
  end;
  for i := MC_CREDITS-1 to 0 by -1 do
    if i < s.mcq_count & s.mcq[i].kind = WRITE & s.mcq[i].line = line then
      return s.mcq[i].rec;
    end;
  end;
  return s.memory[line];
end;

invariant "data: authoritative record differs from the last UPDATE"
  forall l: line_t do
    update_pending(l) | authority(l) = s.last_update[l]
  endforall;

invariant "one writeback entry a line"
  forall i: wb_index_t do forall j: wb_index_t do
    (i != j & s.writeback[i].valid & s.writeback[j].valid) -> s.writeback[i].line != s.writeback[j].line
  endforall endforall;

invariant "tracker channel credits conserved"
  s.trk_credits + s.fifo_count
  + (s.b1.valid ? 1 : 0) + (s.b2.valid ? 1 : 0) + (s.b3.valid ? 1 : 0) + (s.b4.valid ? 1 : 0)
  + (s.trk_out.valid ? 1 : 0) + (s.trk_credit_pulse ? 1 : 0) = TRK_FIFO_DEPTH;

invariant "response credits conserved"
  s.rsp_credits + s.bank_rsp_fifo + lookups_in_pipeline(s) = RSP_CREDITS;

invariant "memory credits conserved"
  s.mc_credits + s.mcq_count + (s.cmd_select.valid ? 1 : 0) + (s.cmd_out.valid ? 1 : 0) = MC_CREDITS;

invariant "completion credits conserved"
  s.cpl_credits + s.cpl_fifo = CPL_CREDITS;
