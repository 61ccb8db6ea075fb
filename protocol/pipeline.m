-- Hazard table pipeline of one slice, one rule a clock cycle

const
  LINES: 2;
  ENTRIES: 2;
  FORWARD_SLOTS: 1;

  -- cycles that held lookups may keep a written or failed entry from being freed
  HOLD_LIMIT: 4;
  NO_LINE: LINES;

  -- lookup sources that are sampled
  READ_LOOKUPS: true;
  WRITE_LOOKUPS: true;

  -- Clearing CHECK_HOLD_CAUSE lets a broken S6 run on until held lookups pile up.
  CHECK_HOLD_CAUSE: true;

  -- Setting LOWEST_FIRST gives ready entries to the line processors lowest entry
  -- number first, as in release 1.0, instead of in rotating order.
  LOWEST_FIRST: false;

  -- broken rules, set one at a time to see the checks fail
  BUG_S1: false;
  BUG_S4: false;
  BUG_S6: false;
  BUG_DR2: false;
  BUG_C11: false;

type
  Line: 0..LINES-1;
  LineChoice: 0..LINES;
  -- entry numbers set the line-processor order, so entries are not a scalarset
  Entry: 0..ENTRIES-1;
  SlotIndex: 0..FORWARD_SLOTS-1;
  SlotCount: 0..FORWARD_SLOTS;
  HoldCount: 0..HOLD_LIMIT;
  Depth: 1..4;

  -- other assignments while an entry is ready, saturating one above the bound
  OvertakeCount: 0..ENTRIES;

  Source: enum { READ, WRITE };
  Reply: enum { REPLY_CLEAR, REPLY_HOLD, REPLY_FORWARD };
  Hits: array[Entry] of boolean;

  EntryState: record
    live: boolean;
    line: Line;
    youngest: boolean;
    chained: boolean;
    predecessor: Entry;
    ready: boolean;
    merged: boolean;
    failed: boolean;
    written: boolean;
    has_successor: boolean;
    successor_took: boolean;
    forwards: SlotCount;
  end;

  -- one lookup in a stage register
  Stage: record
    valid: boolean;
    line: Line;
    hits: Hits;
    holds: Hits;
    forward: boolean;
    forward_entry: Entry;
    blocked: boolean;
    reply: Reply;
  end;

  Lookup: record
    input: Stage;
    compare: Stage;
    reduce: Stage;
    output: Stage;
    history: array[Depth] of boolean;
  end;

  Slot: record
    entry: Entry;
    line: Line;
    replied: boolean;
  end;

  Event: enum {
    NO_EVENT,
    PASS,          -- old line passed its check, entry ready for a line processor
    FAIL,          -- old line failed its check
    TAKE,          -- chained entry takes its predecessor's status or becomes ready
    ASSIGN,        -- ready entry given to a line processor, which merges it
    WRITE_BACK,    -- write-back accepted
    COMPLETE,      -- completion sent and the entry freed
    FORWARD        -- oldest forward sent
  };

var
  entries: array[Entry] of EntryState;
  older: array[Entry] of array[Entry] of boolean;
  lookups: array[Source] of Lookup;
  forward_queue: array[SlotIndex] of Slot;
  forward_count: SlotCount;
  kept_alive: array[Entry] of HoldCount;
  assign_last: Entry;
  overtaken: array[Entry] of OvertakeCount;

-- table state

function resolved(e: Entry): boolean;
begin
  return entries[e].written | entries[e].failed;
end;

function pending(e: Entry): boolean;
begin
  return entries[e].live & !resolved(e);
end;

function line_pending(l: Line): boolean;
begin
  return exists e: Entry do pending(e) & entries[e].line = l endexists;
end;

function older_resolved(e: Entry): boolean;
begin
  return forall j: Entry do
    (entries[j].live & entries[j].line = entries[e].line & older[j][e]) -> resolved(j)
  endforall;
end;

-- An entry answers a lookup while it is live, not written back and not failed.
function answers(e: Entry; l: Line): boolean;
begin
  if !entries[e].live | entries[e].line != l | entries[e].written then
    return false;
  endif;
  return !entries[e].failed | BUG_S6;
end;

function in_flight_hit(e: Entry): boolean;
begin
  return exists s: Source do
    (lookups[s].compare.valid & lookups[s].compare.holds[e])
    | (lookups[s].reduce.valid & lookups[s].reduce.holds[e])
    | (lookups[s].output.valid & lookups[s].output.holds[e])
  endexists;
end;

function can_free(e: Entry): boolean;
begin
  return entries[e].live & resolved(e) & entries[e].forwards = 0
         & (!entries[e].has_successor | entries[e].successor_took | BUG_S4)
         & (!in_flight_hit(e) | BUG_DR2);
end;

function ready(e: Entry): boolean;
begin
  return entries[e].live & entries[e].ready;
end;

-- The lowest ready entry above the last one assigned wins, else the lowest of all.
function assign_pick(e: Entry): boolean;
begin
  if !ready(e) then
    return false;
  endif;
  if LOWEST_FIRST then
    return forall j: Entry do j < e -> !ready(j) endforall;
  endif;
  if e > assign_last then
    return forall j: Entry do (j > assign_last & j < e) -> !ready(j) endforall;
  endif;
  return forall j: Entry do (j > assign_last | j < e) -> !ready(j) endforall;
end;

-- slice events that the channel, the line processors and the return path allow

function event_allowed(event: Event; e: Entry): boolean;
var p: Entry;
begin
  switch event
  case NO_EVENT:
    return true;
  case PASS, FAIL:
    return entries[e].live & !entries[e].chained & !entries[e].ready & !entries[e].merged
           & !entries[e].failed & older_resolved(e);
  case TAKE:
    if !entries[e].live | !entries[e].chained | entries[e].ready | entries[e].merged
       | entries[e].failed then
      return false;
    endif;
    p := entries[e].predecessor;
    return !entries[p].live | entries[p].merged | entries[p].failed;
  case ASSIGN:
    return assign_pick(e);
  case WRITE_BACK:
    return entries[e].live & entries[e].merged & !entries[e].written & older_resolved(e);
  case COMPLETE:
    return can_free(e);
  case FORWARD:
    return forward_count > 0 & forward_queue[0].replied;
  endswitch;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure free_entry(e: Entry);
begin
  for j: Entry do
    if entries[j].live & entries[j].chained & !entries[j].merged & !entries[j].failed then
      assert entries[j].predecessor != e "chained entry loses its predecessor before it merges";
    endif;
  endfor;
  for i: SlotIndex do
    if i < forward_count then
      if !isundefined(forward_queue[i].entry) then
        assert forward_queue[i].entry != e "entry freed with a forward pending";
      endif;
    endif;
  endfor;
  undefine entries[e];
  entries[e].live := false;
  overtaken[e] := 0;
  for j: Entry do
    older[e][j] := false;
    older[j][e] := false;
  endfor;
end;

startstate
begin
  undefine entries;
  for e: Entry do
    entries[e].live := false;
    for j: Entry do
      older[e][j] := false;
    endfor;
  endfor;
  for s: Source do
    clear_stage(lookups[s].input);
    clear_stage(lookups[s].compare);
    clear_stage(lookups[s].reduce);
    clear_stage(lookups[s].output);
    for d: Depth do
      lookups[s].history[d] := false;
    endfor;
  endfor;
  for e: Entry do
    kept_alive[e] := 0;
    overtaken[e] := 0;
  endfor;
  assign_last := ENTRIES - 1;
  undefine forward_queue;
  forward_count := 0;
end;

-- one clock cycle: at most one lookup sampled, one allocation and one slice event

ruleset source: Source; sample_line: LineChoice; allocate_line: LineChoice;
        event: Event; event_entry: Entry do
  -- A cycle without a lookup or without an entry event fires once, not once a
  -- parameter value, to save exploration time.
  rule "clock"
    (sample_line = NO_LINE -> source = READ)
    & (sample_line != NO_LINE -> (source = READ & READ_LOOKUPS) | (source = WRITE & WRITE_LOOKUPS))
    & (event_entry = 0 | (event != NO_EVENT & event != FORWARD))
    & (allocate_line = NO_LINE | exists e: Entry do !entries[e].live endexists)
    & event_allowed(event, event_entry)
  ==>
  var hits: Hits;
  var any_hit: boolean;
  var grant: boolean;
  var grant_entry: Entry;
  var freeing: Hits;
  var youngest: Entry;
  var found: boolean;
  var chain: boolean;
  var new_entry: Entry;
  var p: Entry;
  var marked: boolean;
  var slot: Slot;
  var compared: array[Source] of Stage;
  begin
    -- deliver the replies in the output registers
    for s: Source do
      assert lookups[s].output.valid = lookups[s].history[4] "reply not exactly 4 cycles after its lookup";
      if lookups[s].output.valid then
        assert !CHECK_HOLD_CAUSE | lookups[s].output.reply != REPLY_HOLD | lookups[s].output.blocked
          "HOLD on a line that nothing blocked at the compare";
        if lookups[s].output.reply = REPLY_FORWARD then
          marked := false;
          for i: SlotIndex do
            if !marked & i < forward_count then
              if !forward_queue[i].replied then
                marked := true;
                forward_queue[i].replied := true;
                if BUG_DR2 then
                  -- promise recorded only as the reply leaves
                  p := lookups[s].output.forward_entry;
                  entries[p].forwards := entries[p].forwards + 1;
                  forward_queue[i].entry := p;
                endif;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- compare the input registers against the table
    grant := false;
    for s: Source do
      clear_stage(compared[s]);
      if lookups[s].input.valid then
        for e: Entry do
          if s = READ then
            hits[e] := answers(e, lookups[s].input.line) & entries[e].youngest;
          else
            hits[e] := answers(e, lookups[s].input.line);
          endif;
        endfor;
        compared[s].valid := true;
        compared[s].line := lookups[s].input.line;
        compared[s].blocked := line_pending(lookups[s].input.line);
        compared[s].hits := hits;
        -- A lookup holds the open entries of its line, whichever its reply names.
        for e: Entry do
          if BUG_C11 then
            compared[s].holds[e] := entries[e].live & entries[e].line = lookups[s].input.line;
          else
            compared[s].holds[e] := answers(e, lookups[s].input.line);
          endif;
        endfor;
        compared[s].forward := false;
        if s = READ & forward_count < FORWARD_SLOTS then
          for e: Entry do
            if hits[e] & entries[e].merged & !entries[e].failed then
              grant := true;
              grant_entry := e;
              compared[s].forward := true;
              compared[s].forward_entry := e;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- The entry is freed at the end of this cycle unless a lookup compared now hits it.
    for e: Entry do
      freeing[e] := event = COMPLETE & event_entry = e
                    & (BUG_DR2 | !exists s: Source do compared[s].valid & compared[s].holds[e] endexists);
    endfor;

    -- chaining decision on this cycle's table, an acceptance in this cycle counting as accepted
    found := false;
    chain := false;
    if allocate_line != NO_LINE then
      for j: Entry do
        if entries[j].live & entries[j].line = allocate_line & entries[j].youngest then
          found := true;
          youngest := j;
        endif;
      endfor;
      if found then
        chain := !entries[youngest].failed
                 & !entries[youngest].written
                 & (!(event = WRITE_BACK & event_entry = youngest) | BUG_S1);
      endif;
    endif;

    -- written and failed entries that held lookups keep alive
    for e: Entry do
      if entries[e].live & (entries[e].failed | entries[e].written) & entries[e].forwards = 0
         & (!entries[e].has_successor | entries[e].successor_took) & in_flight_hit(e) then
        assert kept_alive[e] < HOLD_LIMIT "held lookups keep a written or failed entry alive";
        kept_alive[e] := kept_alive[e] + 1;
      else
        kept_alive[e] := 0;
      endif;
    endfor;

    -- slice event
    switch event
    case NO_EVENT:
    case PASS:
      entries[event_entry].ready := true;
    case FAIL:
      entries[event_entry].failed := true;
    case TAKE:
      p := entries[event_entry].predecessor;
      if !entries[p].live | entries[p].line != entries[event_entry].line then
        error "chained entry merges onto a freed or reused entry";
      endif;
      if entries[p].failed then
        entries[event_entry].failed := true;
        entries[p].successor_took := true;
      else
        entries[event_entry].ready := true;
      endif;
    case ASSIGN:
      -- count the assignment against every other ready entry
      for j: Entry do
        if j != event_entry & ready(j) & overtaken[j] < ENTRIES then
          overtaken[j] := overtaken[j] + 1;
        endif;
      endfor;
      overtaken[event_entry] := 0;
      assign_last := event_entry;
      entries[event_entry].ready := false;
      entries[event_entry].merged := true;
      -- A chained entry's line processor reads the predecessor's plaintext now.
      if entries[event_entry].chained then
        p := entries[event_entry].predecessor;
        if !entries[p].live | entries[p].line != entries[event_entry].line then
          error "chained entry merges onto a freed or reused entry";
        endif;
        entries[p].successor_took := true;
      endif;
    case WRITE_BACK:
      entries[event_entry].written := true;
    case COMPLETE:
    case FORWARD:
      p := forward_queue[0].entry;
      if !entries[p].live | entries[p].line != forward_queue[0].line then
        error "FORWARD delivered with another line's data";
      endif;
      entries[p].forwards := entries[p].forwards - 1;
      for i: SlotIndex do
        if i + 1 < forward_count then
          forward_queue[i] := forward_queue[i + 1];
        endif;
      endfor;
      forward_count := forward_count - 1;
      undefine forward_queue[forward_count];
    endswitch;

    -- allocation
    if allocate_line != NO_LINE then
      found := false;
      for e: Entry do
        if !found & !entries[e].live then
          found := true;
          new_entry := e;
        endif;
      endfor;
      if chain then
        assert !entries[youngest].written "chained onto an entry whose write-back was accepted";
        entries[youngest].youngest := false;
        entries[youngest].has_successor := true;
      endif;
      for j: Entry do
        if entries[j].live & entries[j].line = allocate_line then
          entries[j].youngest := false;
        endif;
      endfor;
      entries[new_entry].live := true;
      entries[new_entry].line := allocate_line;
      entries[new_entry].youngest := true;
      entries[new_entry].chained := chain;
      entries[new_entry].ready := false;
      entries[new_entry].merged := false;
      entries[new_entry].failed := false;
      entries[new_entry].written := false;
      entries[new_entry].has_successor := false;
      entries[new_entry].successor_took := false;
      entries[new_entry].forwards := 0;
      if chain then
        entries[new_entry].predecessor := youngest;
      endif;
      for j: Entry do
        older[j][new_entry] := entries[j].live & j != new_entry;
      endfor;
    endif;

    -- an entry allocated to a lookup's line in its compare cycle is held too
    if allocate_line != NO_LINE then
      for s: Source do
        if compared[s].valid & compared[s].line = allocate_line then
          compared[s].holds[new_entry] := true;
        endif;
      endfor;
    endif;

    -- forward promise at the compare stage
    if grant then
      undefine slot;
      slot.line := compared[READ].line;
      slot.replied := false;
      if !BUG_DR2 then
        slot.entry := grant_entry;
        entries[grant_entry].forwards := entries[grant_entry].forwards + 1;
      endif;
      forward_queue[forward_count] := slot;
      forward_count := forward_count + 1;
    endif;

    -- free entries
    for e: Entry do
      if freeing[e] then
        free_entry(e);
      endif;
    endfor;

    -- shift the lookup pipelines
    for s: Source do
      lookups[s].output := lookups[s].reduce;
      lookups[s].reduce := lookups[s].compare;
      if lookups[s].reduce.valid then
        any_hit := exists e: Entry do lookups[s].reduce.hits[e] endexists;
        if lookups[s].reduce.forward then
          lookups[s].reduce.reply := REPLY_FORWARD;
        elsif any_hit then
          lookups[s].reduce.reply := REPLY_HOLD;
        else
          lookups[s].reduce.reply := REPLY_CLEAR;
        endif;
      endif;
      lookups[s].compare := compared[s];
      clear_stage(lookups[s].input);
      if sample_line != NO_LINE & s = source then
        lookups[s].input.valid := true;
        lookups[s].input.line := sample_line;
      endif;
      lookups[s].history[4] := lookups[s].history[3];
      lookups[s].history[3] := lookups[s].history[2];
      lookups[s].history[2] := lookups[s].history[1];
      lookups[s].history[1] := sample_line != NO_LINE & s = source;
    endfor;
  end;
end;

invariant "a line with a blocking entry has a blocking youngest entry"
  forall e: Entry do
    pending(e) -> exists y: Entry do
      entries[y].live & entries[y].line = entries[e].line & entries[y].youngest & pending(y)
    endexists
  endforall;

invariant "one youngest entry a line"
  forall i: Entry do forall j: Entry do
    (i != j & entries[i].live & entries[j].live & entries[i].youngest & entries[j].youngest)
    -> entries[i].line != entries[j].line
  endforall endforall;

invariant "a ready entry is assigned after at most ENTRIES - 1 other assignments"
  forall e: Entry do
    overtaken[e] <= ENTRIES - 1
  endforall;
