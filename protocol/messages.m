-- Hazard message model of one slice

const
  LINES: 2;
  ENTRIES: 3;
  GROUPS: 2;
  FORWARD_SLOTS: 1;

  -- Key 0 is valid from the start. Key 1 becomes valid only through a key write.
  KEYS: 2;
  KEY_WRITES: false;

  -- A lag counts the writes ordered after the value that a copy holds, up to LAG_STALE.
  -- LAG_ALIEN marks data of a write that never enters the history of its line.
  LAG_STALE: 2;
  LAG_ALIEN: 3;

  -- broken rules, set one at a time to see the checks fail
  BUG_S1: false;
  BUG_S3: false;
  BUG_S4: false;
  BUG_S6: false;
  BUG_DR1: false;
  BUG_DR3: false;
  BUG_DR7: false;

type
  Line: scalarset(LINES);
  Entry: scalarset(ENTRIES);
  KeyId: 0..KEYS-1;

  -- the key under which a stored line authenticates, or KEYS for a corrupted line
  LineKey: 0..KEYS;

  Group: 0..GROUPS-1;
  Lag: 0..LAG_ALIEN;
  LineData: array[Group] of Lag;
  GroupSet: array[Group] of boolean;
  SlotIndex: 0..FORWARD_SLOTS-1;
  SlotCount: 0..FORWARD_SLOTS;

  Agent: enum { READ, WRITE };
  LookupIndex: 0..1;
  LookupCount: 0..2;
  Reply: enum { REPLY_CLEAR, REPLY_HOLD, REPLY_FORWARD };
  Status: enum { STATUS_OK, STATUS_MAC_FAIL, STATUS_KEY_INVALID };

  Phase: enum { WAIT_READ, CHAINED, MERGED, WRITTEN, FAILED };

  EntryState: record
    live: boolean;
    line: Line;
    key: KeyId;
    writes: GroupSet;
    phase: Phase;
    status: Status;
    data: LineData;
    predecessor: Entry;
    has_successor: boolean;
    successor_took: boolean;
    forwards: SlotCount;
    keywrite_after: boolean;
    lookups_before: LookupCount;
  end;

  AgentPhase: enum { IDLE, SAMPLED, RETRY, WAIT_FORWARD };

  AgentState: record
    phase: AgentPhase;
    line: Line;
    key: KeyId;
    reply: Reply;
    forwarded: boolean;
    data: LineData;
  end;

  MemoryLine: record
    data: LineData;
    key: LineKey;
  end;

  Slot: record
    entry: Entry;
    agent: Agent;
  end;

var
  entries: array[Entry] of EntryState;
  older: array[Entry] of array[Entry] of boolean;
  agents: array[Agent] of AgentState;
  lookups: array[LookupIndex] of Agent;
  lookup_count: LookupCount;

  -- The channel keeps same-address order, so a read issued now returns the newest write it took.
  memory: array[Line] of MemoryLine;
  golden_key: array[Line] of LineKey;

  key_valid: array[KeyId] of boolean;
  keywrite_waiting: boolean;
  forward_queue: array[SlotIndex] of Slot;
  forward_count: SlotCount;

-- entry state

function resolved(e: Entry): boolean;
begin
  return entries[e].phase = WRITTEN | entries[e].phase = FAILED;
end;

function blocks_lookups(e: Entry): boolean;
begin
  if BUG_S6 then
    return entries[e].live & entries[e].phase != WRITTEN;
  endif;
  return entries[e].live & !resolved(e);
end;

function older_resolved(e: Entry): boolean;
begin
  return forall j: Entry do
    (entries[j].live & entries[j].line = entries[e].line & older[j][e]) -> resolved(j)
  endforall;
end;

procedure find_youngest(l: Line; blocking_only: boolean; var found: boolean; var youngest: Entry);
begin
  found := false;
  for j: Entry do
    if entries[j].live & entries[j].line = l & (!blocking_only | blocks_lookups(j)) then
      if !found then
        youngest := j;
        found := true;
      elsif older[youngest][j] then
        youngest := j;
      endif;
    endif;
  endfor;
end;

function expected_status(e: Entry): Status;
begin
  if !key_valid[entries[e].key] then
    return STATUS_KEY_INVALID;
  endif;
  if golden_key[entries[e].line] != entries[e].key then
    return STATUS_MAC_FAIL;
  endif;
  return STATUS_OK;
end;

-- Younger entries that entered the history set how far behind a merged byte may be.
function expected_lag(e: Entry; g: Group): Lag;
var count: Lag;
begin
  count := 0;
  for j: Entry do
    if entries[j].live & entries[j].line = entries[e].line & older[e][j]
       & entries[j].phase != FAILED & entries[j].writes[g]
       & entries[j].data[g] != LAG_ALIEN & count < LAG_STALE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- reply that a lookup would get now

function lookup_reply(a: Agent; l: Line; k: KeyId): Reply;
var found: boolean;
var youngest: Entry;
begin
  find_youngest(l, true, found, youngest);
  if !found then
    return REPLY_CLEAR;
  endif;
  if a = READ & entries[youngest].phase = MERGED
     & (entries[youngest].key = k | BUG_DR7)
     & forward_count < FORWARD_SLOTS then
    return REPLY_FORWARD;
  endif;
  return REPLY_HOLD;
end;

-- guards of the steps that finish work

function can_read_old_line(e: Entry): boolean;
begin
  return entries[e].live & entries[e].phase = WAIT_READ
         & (BUG_DR1 | entries[e].lookups_before = 0)
         & older_resolved(e);
end;

function can_take(e: Entry): boolean;
var p: Entry;
begin
  if !entries[e].live | entries[e].phase != CHAINED then
    return false;
  endif;
  p := entries[e].predecessor;
  return !entries[p].live | entries[p].phase = MERGED
         | entries[p].phase = WRITTEN | entries[p].phase = FAILED;
end;

function can_write_back(e: Entry): boolean;
begin
  return entries[e].live & entries[e].phase = MERGED & older_resolved(e);
end;

function can_complete(e: Entry): boolean;
begin
  return entries[e].live & resolved(e) & entries[e].forwards = 0
         & (!entries[e].has_successor | entries[e].successor_took | BUG_S4);
end;

function can_forward(): boolean;
begin
  return forward_count > 0;
end;

function can_apply_keywrite(): boolean;
begin
  return keywrite_waiting & forall e: Entry do !entries[e].live endforall;
end;

function can_retry(a: Agent): boolean;
begin
  return agents[a].phase = RETRY
         & lookup_reply(a, agents[a].line, agents[a].key) != REPLY_HOLD;
end;

-- data ages

procedure age_line(var data: LineData; writes: GroupSet);
begin
  for g: Group do
    if !isundefined(data[g]) then
      if writes[g] & data[g] < LAG_STALE then
        data[g] := data[g] + 1;
      endif;
    endif;
  endfor;
end;

-- A new write moves every copy of its line one write further from the newest value.
procedure order_write(l: Line; writes: GroupSet);
begin
  age_line(memory[l].data, writes);
  for e: Entry do
    if entries[e].live & entries[e].line = l then
      age_line(entries[e].data, writes);
    endif;
  endfor;
  for a: Agent do
    if !isundefined(agents[a].data[0]) & agents[a].line = l then
      age_line(agents[a].data, writes);
    endif;
  endfor;
end;

procedure resolve(e: Entry; status: Status);
begin
  assert status = expected_status(e) "completion status differs from the line it merges onto";
  if status != STATUS_OK then
    entries[e].status := status;
    entries[e].phase := FAILED;
    undefine entries[e].data;
  else
    for g: Group do
      assert entries[e].data[g] = expected_lag(e, g) "merge misses the newest write of a byte";
    endfor;
    entries[e].phase := MERGED;
  endif;
end;

-- A written-back line is dropped once no forward or successor needs it. Chaining to a
-- written-back entry, which the rules forbid, would still need it.
procedure drop_dead_data(e: Entry);
begin
  if !BUG_S1 & entries[e].phase = WRITTEN & entries[e].forwards = 0
     & (!entries[e].has_successor | entries[e].successor_took) then
    undefine entries[e].data;
  endif;
end;

procedure idle_agent(a: Agent);
begin
  undefine agents[a];
  agents[a].phase := IDLE;
end;

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].live := false;
  for j: Entry do
    older[e][j] := false;
    older[j][e] := false;
  endfor;
end;

startstate
begin
  for e: Entry do
    free_entry(e);
  endfor;
  for a: Agent do
    idle_agent(a);
  endfor;
  undefine lookups;
  lookup_count := 0;
  for l: Line do
    for g: Group do
      memory[l].data[g] := 0;
    endfor;
    memory[l].key := 0;
    golden_key[l] := 0;
  endfor;
  for k: KeyId do
    key_valid[k] := k = 0;
  endfor;
  keywrite_waiting := false;
  undefine forward_queue;
  forward_count := 0;
end;

-- fabric partial write allocates an entry

ruleset e: Entry; l: Line; k: KeyId; first: boolean do
  rule "partial write"
    !entries[e].live & !keywrite_waiting
  ==>
  var youngest: Entry;
  var found: boolean;
  var chain: boolean;
  begin
    find_youngest(l, false, found, youngest);

    -- chaining rule
    chain := false;
    if found then
      chain := entries[youngest].phase != FAILED | BUG_S6;
      chain := chain & (entries[youngest].phase != WRITTEN | BUG_S1);
      chain := chain & ((entries[youngest].key = k & !entries[youngest].keywrite_after) | BUG_S3);
    endif;

    entries[e].live := true;
    entries[e].line := l;
    entries[e].key := k;
    entries[e].writes[0] := first;
    entries[e].writes[1] := !first;
    entries[e].has_successor := false;
    entries[e].successor_took := false;
    entries[e].forwards := 0;
    entries[e].keywrite_after := false;
    entries[e].lookups_before := lookup_count;

    -- A write bound to fail never enters the history of the line.
    if expected_status(e) = STATUS_OK then
      order_write(l, entries[e].writes);
      for g: Group do
        if entries[e].writes[g] then
          entries[e].data[g] := 0;
        endif;
      endfor;
    else
      for g: Group do
        if entries[e].writes[g] then
          entries[e].data[g] := LAG_ALIEN;
        endif;
      endfor;
    endif;

    for j: Entry do
      older[j][e] := entries[j].live & j != e;
    endfor;
    if chain then
      entries[e].phase := CHAINED;
      entries[e].predecessor := youngest;
      entries[youngest].has_successor := true;
    else
      entries[e].phase := WAIT_READ;
    endif;
  end;
end;

-- fabric key write of key 1 waits until every earlier entry is freed

rule "key write"
  KEY_WRITES & !keywrite_waiting
==>
begin
  keywrite_waiting := true;
  for e: Entry do
    if entries[e].live then
      entries[e].keywrite_after := true;
    endif;
  endfor;
end;

rule "apply key write"
  can_apply_keywrite()
==>
begin
  key_valid[1] := true;
  keywrite_waiting := false;
end;

-- channel returns a line whose MAC no longer matches

ruleset l: Line do
  rule "corrupt line"
    memory[l].key != KEYS
    & golden_key[l] = memory[l].key
    & forall g: Group do memory[l].data[g] = 0 endforall
    & forall e: Entry do !(entries[e].live & entries[e].line = l) endforall
  ==>
  begin
    memory[l].key := KEYS;
    golden_key[l] := KEYS;
  end;
end;

-- slice reads the old line and checks it

ruleset e: Entry do
  rule "old-line read"
    can_read_old_line(e)
  ==>
  var l: Line;
  begin
    l := entries[e].line;
    if !key_valid[entries[e].key] then
      resolve(e, STATUS_KEY_INVALID);
    elsif memory[l].key != entries[e].key then
      resolve(e, STATUS_MAC_FAIL);
    else
      for g: Group do
        if !entries[e].writes[g] then
          entries[e].data[g] := memory[l].data[g];
        endif;
      endfor;
      resolve(e, STATUS_OK);
    endif;
  end;
end;

-- chained entry takes its predecessor's plaintext or status

ruleset e: Entry do
  rule "take from predecessor"
    can_take(e)
  ==>
  var p: Entry;
  begin
    p := entries[e].predecessor;
    if !entries[p].live | entries[p].line != entries[e].line then
      error "successor takes the plaintext of a freed or reused entry";
    endif;
    if entries[p].phase = FAILED then
      resolve(e, entries[p].status);
    else
      for g: Group do
        if !entries[e].writes[g] then
          entries[e].data[g] := entries[p].data[g];
        endif;
      endfor;
      resolve(e, STATUS_OK);
    endif;
    entries[p].successor_took := true;
    drop_dead_data(p);
  end;
end;

-- slice writes a merged line back

ruleset e: Entry do
  rule "write back"
    can_write_back(e)
  ==>
  begin
    memory[entries[e].line].data := entries[e].data;
    memory[entries[e].line].key := entries[e].key;
    entries[e].phase := WRITTEN;
    drop_dead_data(e);
  end;
end;

-- The return path takes a forward before, with or after its reply.
rule "forward"
  can_forward()
==>
var e: Entry;
var a: Agent;
begin
  e := forward_queue[0].entry;
  a := forward_queue[0].agent;
  if !entries[e].live then
    error "forward from a freed entry";
  endif;
  if !(agents[a].phase = WAIT_FORWARD
         | (agents[a].phase = SAMPLED & agents[a].reply = REPLY_FORWARD & !agents[a].forwarded)) then
    error "forward to a read that waits for none";
  endif;
  assert entries[e].line = agents[a].line "forward carries another line";
  assert entries[e].key = agents[a].key "forward under another key";
  assert entries[e].data = agents[a].data "forward misses the newest write of a byte";
  if agents[a].phase = WAIT_FORWARD then
    idle_agent(a);
  else
    agents[a].forwarded := true;
    undefine agents[a].data;
  endif;

  entries[e].forwards := entries[e].forwards - 1;
  drop_dead_data(e);
  for i: SlotIndex do
    if i + 1 < forward_count then
      forward_queue[i] := forward_queue[i + 1];
    endif;
  endfor;
  forward_count := forward_count - 1;
  undefine forward_queue[forward_count];
end;

-- The return path takes the completion as the entry is freed, the order being free.
ruleset e: Entry do
  rule "completion"
    can_complete(e)
  ==>
  begin
    free_entry(e);
  end;
end;

-- main controller samples one lookup at a time

ruleset a: Agent; l: Line; k: KeyId do
  rule "sample lookup"
    ((agents[a].phase = IDLE & forall b: Agent do agents[b].phase = IDLE endforall)
     | (agents[a].phase = RETRY & agents[a].line = l & agents[a].key = k))
    & (a = READ | key_valid[k])
  ==>
  var youngest: Entry;
  var found: boolean;
  var all_groups: GroupSet;
  begin
    agents[a].line := l;
    agents[a].key := k;
    agents[a].phase := SAMPLED;
    agents[a].reply := lookup_reply(a, l, k);
    agents[a].forwarded := false;
    lookups[lookup_count] := a;
    lookup_count := lookup_count + 1;

    switch agents[a].reply
    case REPLY_FORWARD:
      find_youngest(l, true, found, youngest);
      forward_queue[forward_count].entry := youngest;
      forward_queue[forward_count].agent := a;
      forward_count := forward_count + 1;
      entries[youngest].forwards := entries[youngest].forwards + 1;
      for g: Group do
        agents[a].data[g] := 0;
      endfor;
    case REPLY_HOLD:
      if a = WRITE & BUG_DR3 then
        -- the channel takes the held write anyway
        for g: Group do
          memory[l].data[g] := LAG_ALIEN;
        endfor;
        memory[l].key := k;
      endif;
    case REPLY_CLEAR:
      if a = WRITE then
        for g: Group do
          all_groups[g] := true;
        endfor;
        order_write(l, all_groups);
        golden_key[l] := k;
      endif;
      for g: Group do
        agents[a].data[g] := 0;
      endfor;
    endswitch;
  end;
end;

-- main controller takes the replies in lookup order and issues cleared accesses

rule "reply"
  lookup_count > 0
==>
var a: Agent;
var l: Line;
begin
  a := lookups[0];
  for i: LookupIndex do
    if i + 1 < lookup_count then
      lookups[i] := lookups[i + 1];
    endif;
  endfor;
  lookup_count := lookup_count - 1;
  undefine lookups[lookup_count];
  for e: Entry do
    if entries[e].live then
      if entries[e].lookups_before > 0 then
        entries[e].lookups_before := entries[e].lookups_before - 1;
      endif;
    endif;
  endfor;

  l := agents[a].line;
  switch agents[a].reply
  case REPLY_HOLD:
    agents[a].phase := RETRY;
    undefine agents[a].reply;
    undefine agents[a].forwarded;
  case REPLY_FORWARD:
    if agents[a].forwarded then
      idle_agent(a);
    else
      agents[a].phase := WAIT_FORWARD;
      undefine agents[a].reply;
      undefine agents[a].forwarded;
    endif;
  case REPLY_CLEAR:
    if a = READ then
      assert memory[l].data = agents[a].data "read misses the newest write of a byte";
    else
      memory[l].data := agents[a].data;
      memory[l].key := agents[a].key;
    endif;
    idle_agent(a);
  endswitch;
end;

-- ownership and order of a line

invariant "write-backs of a line leave in allocation order"
  forall i: Entry do forall j: Entry do
    (entries[i].live & entries[j].live & older[i][j] & entries[i].line = entries[j].line
     & entries[j].phase = WRITTEN) -> resolved(i)
  endforall endforall;

invariant "one entry of a line owns its old data"
  forall i: Entry do forall j: Entry do
    (entries[i].live & entries[j].live & older[i][j] & entries[i].line = entries[j].line
     & entries[j].phase = MERGED & entries[i].phase != MERGED) -> resolved(i)
  endforall endforall;

-- Partial writes wait while a key write waits, so no chain can form across a key write.
invariant "an entry older than a key write lives only while the key write waits"
  forall e: Entry do (entries[e].live & entries[e].keywrite_after) -> keywrite_waiting endforall;

invariant "quiet memory holds the newest write of every byte"
  (forall e: Entry do !entries[e].live endforall
   & forall a: Agent do agents[a].phase = IDLE | agents[a].phase = RETRY endforall)
  -> forall l: Line do
       (forall g: Group do memory[l].data[g] = 0 endforall)
       & memory[l].key = golden_key[l]
     endforall;

-- Every finishing step moves the slice forward, so a state that allows one never deadlocks.
invariant "every request and lookup can progress"
  (forall e: Entry do !entries[e].live endforall
   & !keywrite_waiting
   & forall a: Agent do agents[a].phase = IDLE endforall)
  | lookup_count > 0
  | can_forward()
  | can_apply_keywrite()
  | exists e: Entry do
      can_read_old_line(e) | can_take(e) | can_write_back(e) | can_complete(e)
    endexists
  | exists a: Agent do can_retry(a) endexists;
