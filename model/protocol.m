-- three reads are the fewest at which one queues behind both erd egress registers
const
  ENTRY_COUNT: 3;
  TXN_COUNT: 3;
  LINE_COUNT: 3;

  -- a dropped read keeps its entry until its issue slot is skipped
  DROP_HOLDS_ENTRY: true;

  -- an allocation goes straight to the egress only when no payload read is in flight
  DIRECT_WAITS_FOR_PAYLOAD: true;

type
  entry_t: scalarset(ENTRY_COUNT);
  txn_t: scalarset(TXN_COUNT);
  line_t: scalarset(LINE_COUNT);
  generation_t: 0..1;
  position_t: 0..ENTRY_COUNT - 1;
  depth_t: 0..ENTRY_COUNT;

  read_t: enum { FREE, QUEUED, PRESENTED, ACCEPTED, DROPPED };
  op_t: enum { MERGE, CANCEL };
  cancel_t: enum { DUE, STAGED, SENT };

  entry_rec: record
    read: read_t;
    outcome: op_t;
    cancel: cancel_t;
    line: line_t;
    txn: txn_t;
    generation: generation_t;
  end;

  item_rec: record
    entry: entry_t;
    txn: txn_t;
    generation: generation_t;
  end;

  egress_rec: record
    output: item_rec;
    staging: item_rec;
  end;

  queue_rec: record
    slot: array [position_t] of entry_t;
    count: depth_t;
  end;

  agent_t: enum { IDLE, OUTCOME_OWED, DATA_OWED };

  agent_rec: record
    state: agent_t;
    entry: entry_t;
    generation: generation_t;
  end;

  snoop_rec: record
    entry: entry_t;
    op: op_t;
  end;

var
  entries: array [entry_t] of entry_rec;
  issue: queue_rec;
  cancels: queue_rec;
  payload: entry_t;
  erd: egress_rec;
  erc: egress_rec;
  erd_sent: entry_t;
  erc_sent: entry_t;
  snoop: snoop_rec;
  agents: array [txn_t] of agent_rec;
  memory: array [txn_t] of generation_t;

  -- reference order of queued reads, for the allocation-order check
  queued_order: queue_rec;

-- queues

procedure push(var queue: queue_rec; e: entry_t);
begin
  assert queue.count < ENTRY_COUNT "queue overflow";
  queue.slot[queue.count] := e;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_rec);
begin
  for i: position_t do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure remove(var queue: queue_rec; e: entry_t);
var found: boolean;
begin
  found := false;
  for i: position_t do
    if i < queue.count then
      if queue.slot[i] = e then
        found := true;
      end;
      if found & i + 1 < queue.count then
        queue.slot[i] := queue.slot[i + 1];
      end;
    end;
  end;
  assert found "entry missing from queue";
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

function head(queue: queue_rec): entry_t;
begin
  return queue.slot[0];
end;

-- egress registers

function has_room(port: egress_rec): boolean;
begin
  return isundefined(port.staging.entry);
end;

function is_empty(port: egress_rec): boolean;
begin
  return isundefined(port.output.entry);
end;

procedure load(var port: egress_rec; e: entry_t);
var item: item_rec;
begin
  item.entry := e;
  item.txn := entries[e].txn;
  item.generation := entries[e].generation;
  if is_empty(port) then
    port.output := item;
  else
    assert has_room(port) "staging register overwritten";
    port.staging := item;
  end;
end;

procedure advance(var port: egress_rec);
begin
  port.output := port.staging;
  undefine port.staging;
end;

-- tracker

function is_live(e: entry_t): boolean;
begin
  return entries[e].read != FREE & entries[e].read != DROPPED;
end;

function cancel_owed(e: entry_t): boolean;
begin
  if !is_live(e) then
    return false;
  end;
  if isundefined(entries[e].outcome) then
    return false;
  end;
  return entries[e].outcome = CANCEL;
end;

function line_busy(l: line_t): boolean;
begin
  return exists e: entry_t do is_live(e) & entries[e].line = l end;
end;

function txn_busy(t: txn_t): boolean;
begin
  if !isundefined(snoop.entry) then
    if snoop.op = CANCEL & entries[snoop.entry].txn = t then
      return true;
    end;
  end;
  return exists e: entry_t do cancel_owed(e) & entries[e].txn = t end;
end;

function any_queued(): boolean;
begin
  return exists e: entry_t do entries[e].read = QUEUED end;
end;

procedure release(e: entry_t);
begin
  undefine entries[e];
  entries[e].read := FREE;
end;

procedure present(e: entry_t);
begin
  assert queued_order.count > 0 & head(queued_order) = e "early read leaves out of allocation order";
  pop(queued_order);
  entries[e].read := PRESENTED;
end;

procedure cancel_due(e: entry_t);
begin
  entries[e].cancel := DUE;
  push(cancels, e);
end;

function quiescent(): boolean;
begin
  return (forall t: txn_t do agents[t].state = IDLE end)
       & (forall e: entry_t do entries[e].read = FREE end)
       & isundefined(snoop.entry);
end;

startstate
begin
  for e: entry_t do
    release(e);
  end;
  undefine issue;
  issue.count := 0;
  undefine cancels;
  cancels.count := 0;
  undefine queued_order;
  queued_order.count := 0;
  undefine payload;
  undefine erd;
  undefine erc;
  undefine erd_sent;
  undefine erc_sent;
  undefine snoop;
  for t: txn_t do
    undefine agents[t];
    agents[t].state := IDLE;
    agents[t].generation := 0;
    undefine memory[t];
  end;
end;

-- lookup that allocates; the others leave no state behind
ruleset t: txn_t; l: line_t; e: entry_t do
  rule "allocate"
    agents[t].state = IDLE & entries[e].read = FREE & !line_busy(l) & !txn_busy(t)
  ==>
  var direct: boolean;
  begin
    agents[t].state := OUTCOME_OWED;
    agents[t].entry := e;
    agents[t].generation := 1 - agents[t].generation;

    entries[e].line := l;
    entries[e].txn := t;
    entries[e].generation := agents[t].generation;

    direct := !any_queued() & has_room(erd);
    if DIRECT_WAITS_FOR_PAYLOAD then
      direct := direct & isundefined(payload);
    end;
    if direct then
      entries[e].read := PRESENTED;
      load(erd, e);
    else
      entries[e].read := QUEUED;
      push(issue, e);
      push(queued_order, e);
    end;
  end;
end;

-- snoop outcome from the home agent
ruleset t: txn_t; op: op_t do
  rule "send outcome"
    agents[t].state = OUTCOME_OWED & isundefined(snoop.entry)
  ==>
  begin
    snoop.entry := agents[t].entry;
    snoop.op := op;
    if op = CANCEL then
      agents[t].state := IDLE;
      undefine agents[t].entry;
    else
      agents[t].state := DATA_OWED;
    end;
  end;
end;

rule "apply outcome"
  !isundefined(snoop.entry)
==>
var e: entry_t;
begin
  e := snoop.entry;
  assert is_live(e) "outcome for a free entry";
  assert isundefined(entries[e].outcome) "second outcome for an entry";

  switch entries[e].read
  case QUEUED:
    if snoop.op = MERGE then
      entries[e].outcome := MERGE;
    else
      remove(queued_order, e);
      if DROP_HOLDS_ENTRY then
        undefine entries[e];
        entries[e].read := DROPPED;
      else
        release(e);
      end;
    end;
  case PRESENTED:
    entries[e].outcome := snoop.op;
  case ACCEPTED:
    if snoop.op = MERGE then
      release(e);
    else
      entries[e].outcome := CANCEL;
      cancel_due(e);
    end;
  end;

  undefine snoop;
end;

-- issue queue and payload read
rule "skip issue slot"
  issue.count > 0 & entries[head(issue)].read != QUEUED
==>
begin
  if entries[head(issue)].read = DROPPED then
    release(head(issue));
  end;
  pop(issue);
end;

rule "payload read"
  issue.count > 0 & entries[head(issue)].read = QUEUED
  & isundefined(payload) & has_room(erd)
==>
begin
  payload := head(issue);
  present(payload);
  pop(issue);
end;

rule "payload data"
  !isundefined(payload)
==>
begin
  load(erd, payload);
  undefine payload;
end;

-- early-read port and memory controller
rule "erd transfer"
  !is_empty(erd) & isundefined(erd_sent)
==>
begin
  assert isundefined(memory[erd.output.txn]) "two reads with one txn_id at the memory controller";
  memory[erd.output.txn] := erd.output.generation;
  erd_sent := erd.output.entry;
  advance(erd);
end;

rule "erd handshake"
  !isundefined(erd_sent)
==>
var e: entry_t;
begin
  e := erd_sent;
  assert entries[e].read = PRESENTED "erd handshake for an entry not presented";
  undefine erd_sent;
  entries[e].read := ACCEPTED;
  if !isundefined(entries[e].outcome) then
    if entries[e].outcome = MERGE then
      release(e);
    else
      cancel_due(e);
    end;
  end;
end;

rule "cancel staged"
  cancels.count > 0 & has_room(erc)
==>
var e: entry_t;
begin
  e := head(cancels);
  assert entries[e].cancel = DUE "cancel queued twice";
  entries[e].cancel := STAGED;
  load(erc, e);
  pop(cancels);
end;

rule "erc transfer"
  !is_empty(erc) & isundefined(erc_sent)
==>
var t: txn_t;
begin
  t := erc.output.txn;
  assert !isundefined(memory[t]) "cancel matches no read";
  assert memory[t] = erc.output.generation "cancel kills another transaction's read";
  undefine memory[t];
  erc_sent := erc.output.entry;
  entries[erc_sent].cancel := SENT;
  advance(erc);
end;

rule "erc handshake"
  !isundefined(erc_sent)
==>
begin
  assert entries[erc_sent].cancel = SENT "erc handshake without a cancel";
  release(erc_sent);
  undefine erc_sent;
end;

ruleset t: txn_t do
  rule "read data"
    !isundefined(memory[t]) & agents[t].state = DATA_OWED
  ==>
  begin
    assert memory[t] = agents[t].generation "data of another transaction's read";
    undefine memory[t];
    agents[t].state := IDLE;
    undefine agents[t].entry;
  end;
end;

-- properties
invariant "free entry still referenced"
  forall e: entry_t do
    entries[e].read = FREE ->
      (isundefined(payload) | payload != e)
      & (isundefined(erd_sent) | erd_sent != e)
      & (isundefined(erc_sent) | erc_sent != e)
      & (isundefined(erd.output.entry) | erd.output.entry != e)
      & (isundefined(erd.staging.entry) | erd.staging.entry != e)
      & (isundefined(erc.output.entry) | erc.output.entry != e)
      & (isundefined(erc.staging.entry) | erc.staging.entry != e)
      & (forall i: position_t do i < cancels.count -> cancels.slot[i] != e end)
  end;

function merge_held(t: txn_t): boolean;
begin
  if !isundefined(memory[t]) then
    return true;
  end;
  if !isundefined(snoop.entry) then
    if snoop.op = MERGE & entries[snoop.entry].txn = t then
      return true;
    end;
  end;
  return exists e: entry_t do
    is_live(e) & entries[e].txn = t & !isundefined(entries[e].outcome) & entries[e].outcome = MERGE
  end;
end;

invariant "merged read lost"
  forall t: txn_t do
    agents[t].state = DATA_OWED -> merge_held(t)
  end;

invariant "read left at the memory controller"
  quiescent() -> forall t: txn_t do isundefined(memory[t]) end;

liveness "every transaction ends"
  quiescent();
