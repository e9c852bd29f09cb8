-- Erigeron-VRC message model: one slice, one set, asynchronous units

const
  QUEUE_DEPTH: 2;
  LANES: 3;
  WAYS: 2;
  ENTRIES: 2;
  INDICES: 3;
  LOOKUP_DEPTH: 3;
  RESULT_DEPTH: 3;
  READ_DEPTH: 3;

  -- 1 drops the busy-entry check on a claimed way, 2 frees an entry
  -- before its broadcast has reached the queue, 3 reads the data store
  -- without the entry bypass, 4 claims a way that a live triangle still
  -- references, 5 applies the broadcast at once instead of behind the
  -- results already sent, 6 lets any complete triangle read and leave
  BROKEN: 0;

type
  Index: scalarset(INDICES);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  Slot: 0..QUEUE_DEPTH-1;
  Lane: 0..LANES-1;

  LaneState: enum { LOOKING, WAITING, READY, READING, HELD };
  EntryState: enum { FREE, REQUESTED, FILL_SENT, FILLED, WRITING, WRITTEN };
  DrawState: enum { DRAW_NONE, DRAW_DRAIN, DRAW_INVAL, DRAW_DONE };

  LaneRecord: record
    index: Index;
    state: LaneState;
    way: Way;
    entry: Entry;
  end;

  Triangle: record
    valid: boolean;
    older: 0..QUEUE_DEPTH-1;
    lane: array [Lane] of LaneRecord;
  end;

  Tag: record
    valid: boolean;
    index: Index;
    owner: Slot;
  end;

  MissEntry: record
    state: EntryState;
    index: Index;
    way: Way;
    data: Index;
    broadcast_out: boolean;
  end;

  LookupMessage: record
    slot: Slot;
    lane: Lane;
    index: Index;
  end;

  ResultKind: enum { RESULT, BROADCAST };
  ResultMessage: record
    kind: ResultKind;
    slot: Slot;
    lane: Lane;
    way: Way;
    ready: boolean;
    entry: Entry;
  end;

  ReadMessage: record
    slot: Slot;
    lane: Lane;
    way: Way;
  end;

  LookupCount: 0..LOOKUP_DEPTH;
  ResultCount: 0..RESULT_DEPTH;
  ReadCount: 0..READ_DEPTH;

var
  -- index input and assembly queue
  draw: DrawState;
  queue: array [Slot] of Triangle;
  head: Slot;
  count: 0..QUEUE_DEPTH;

  -- slice tags and miss table
  tag: array [Way] of Tag;
  entry: array [Entry] of MissEntry;
  fills_dropped: boolean;

  -- data store
  store: array [Way] of Index;

  -- channels
  lookup_channel: array [0..LOOKUP_DEPTH-1] of LookupMessage;
  lookup_count: LookupCount;
  result_channel: array [0..RESULT_DEPTH-1] of ResultMessage;
  result_count: ResultCount;
  read_channel: array [0..READ_DEPTH-1] of ReadMessage;
  read_count: ReadCount;
  write_channel: array [Entry] of boolean;
  inval_channel: boolean;
  inval_done_channel: boolean;

-- helpers

function queue_empty(): boolean;
begin
  return count = 0;
end;

function entries_free(): boolean;
begin
  for e: Entry do
    if entry[e].state != FREE then return false; endif;
  endfor;
  return true;
end;

function busy_on(w: Way): boolean;
begin
  for e: Entry do
    if entry[e].state != FREE & entry[e].way = w then return true; endif;
  endfor;
  return false;
end;

function channels_empty(): boolean;
begin
  return lookup_count = 0 & result_count = 0 & read_count = 0;
end;

-- a way is old when no live triangle references it
function way_old(w: Way): boolean;
begin
  return !tag[w].valid | isundefined(tag[w].owner);
end;

procedure undefine_slot(s: Slot);
begin
  undefine queue[s];
  queue[s].valid := false;
end;

procedure clear_owner(s: Slot);
begin
  for w: Way do
    if tag[w].valid & !isundefined(tag[w].owner) then
      if tag[w].owner = s then undefine tag[w].owner; endif;
    endif;
  endfor;
end;

procedure pop_lookup();
begin
  for i: 0..LOOKUP_DEPTH-2 do
    lookup_channel[i] := lookup_channel[i+1];
  endfor;
  undefine lookup_channel[LOOKUP_DEPTH-1];
  lookup_count := lookup_count - 1;
end;

procedure pop_result();
begin
  for i: 0..RESULT_DEPTH-2 do
    result_channel[i] := result_channel[i+1];
  endfor;
  undefine result_channel[RESULT_DEPTH-1];
  result_count := result_count - 1;
end;

procedure pop_read();
begin
  for i: 0..READ_DEPTH-2 do
    read_channel[i] := read_channel[i+1];
  endfor;
  undefine read_channel[READ_DEPTH-1];
  read_count := read_count - 1;
end;

procedure send_result(s: Slot; l: Lane; w: Way);
begin
  assert result_count < RESULT_DEPTH "result channel overflow";
  undefine result_channel[result_count];
  result_channel[result_count].kind := RESULT;
  result_channel[result_count].slot := s;
  result_channel[result_count].lane := l;
  result_channel[result_count].way := w;
  result_channel[result_count].ready := true;
  result_count := result_count + 1;
end;

procedure send_wait(s: Slot; l: Lane; w: Way; e: Entry);
begin
  send_result(s, l, w);
  result_channel[result_count - 1].ready := false;
  result_channel[result_count - 1].entry := e;
end;

-- every slot waiting on the entry becomes ready
procedure apply_broadcast(e: Entry);
begin
  assert entry[e].state = FILLED | entry[e].state = WRITING | entry[e].state = WRITTEN
    "broadcast for an entry without its fill";
  for s: Slot do
    if queue[s].valid then
      for l: Lane do
        if queue[s].lane[l].state = WAITING then
          if queue[s].lane[l].entry = e then
            queue[s].lane[l].state := READY;
            undefine queue[s].lane[l].entry;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  entry[e].broadcast_out := true;
end;

-- reset

startstate "reset"
begin
  draw := DRAW_NONE;
  for s: Slot do undefine_slot(s); endfor;
  head := 0;
  count := 0;
  for w: Way do
    undefine tag[w];
    tag[w].valid := false;
    undefine store[w];
  endfor;
  for e: Entry do
    undefine entry[e];
    entry[e].state := FREE;
    write_channel[e] := false;
  endfor;
  fills_dropped := false;
  undefine lookup_channel;
  lookup_count := 0;
  undefine result_channel;
  result_count := 0;
  undefine read_channel;
  read_count := 0;
  inval_channel := false;
  inval_done_channel := false;
end;

-- draw start: stop input, drain, invalidate every tag, then accept

rule "draw start"
  draw = DRAW_NONE
==>
begin
  draw := DRAW_DRAIN;
end;

rule "draw start invalidates"
  draw = DRAW_DRAIN & queue_empty() & entries_free() & channels_empty()
==>
begin
  draw := DRAW_INVAL;
  inval_channel := true;
end;

rule "slice takes invalidate"
  inval_channel
==>
begin
  assert entries_free() "invalidate with a busy miss entry";
  assert lookup_count = 0 "invalidate with a lookup in flight";
  for w: Way do
    undefine tag[w];
    tag[w].valid := false;
  endfor;
  inval_channel := false;
  inval_done_channel := true;
end;

rule "index input takes invalidate done"
  inval_done_channel
==>
begin
  assert draw = DRAW_INVAL "unexpected invalidate done";
  inval_done_channel := false;
  draw := DRAW_DONE;
end;

-- a triangle is accepted into the queue and sends its three lookups

ruleset i0: Index; i1: Index; i2: Index do
  rule "index beat"
    (draw = DRAW_NONE | draw = DRAW_DONE) & count < QUEUE_DEPTH & lookup_count = 0
    & (i0 = i1 | i1 = i2 | i0 = i2)
  ==>
  var s: Slot;
      index: array [Lane] of Index;
  begin
    index[0] := i0;
    index[1] := i1;
    index[2] := i2;
    s := (head + count) % QUEUE_DEPTH;
    assert !queue[s].valid "queue slot overwritten";
    queue[s].valid := true;
    queue[s].older := count;
    count := count + 1;
    for l: Lane do
      undefine queue[s].lane[l];
      queue[s].lane[l].index := index[l];
      queue[s].lane[l].state := LOOKING;
      lookup_channel[l].slot := s;
      lookup_channel[l].lane := l;
      lookup_channel[l].index := index[l];
    endfor;
    lookup_count := LANES;
    draw := DRAW_NONE;
  end;
endruleset;

-- slice lookup: hit, or miss with a victim and a free entry

rule "slice lookup hit"
  lookup_count > 0 & result_count < RESULT_DEPTH
  & exists w: Way do tag[w].valid & tag[w].index = lookup_channel[0].index endexists
==>
var m: LookupMessage;
    hit: Way;
begin
  m := lookup_channel[0];
  for w: Way do
    if tag[w].valid & tag[w].index = m.index then hit := w; endif;
  endfor;
  tag[hit].owner := m.slot;
  send_result(m.slot, m.lane, hit);
  for e: Entry do
    if entry[e].state != FREE & entry[e].way = hit then
      if entry[e].state = REQUESTED | entry[e].state = FILL_SENT then
        result_channel[result_count - 1].ready := false;
        result_channel[result_count - 1].entry := e;
      endif;
    endif;
  endfor;
  pop_lookup();
end;

ruleset victim: Way; e: Entry do
  rule "slice lookup miss"
    lookup_count > 0 & result_count < RESULT_DEPTH
    & !(exists w: Way do tag[w].valid & tag[w].index = lookup_channel[0].index endexists)
    & entry[e].state = FREE
    & (way_old(victim) | BROKEN = 4)
    & (!busy_on(victim) | BROKEN = 1)
    & (!tag[victim].valid | forall w: Way do tag[w].valid endforall)
  ==>
  var m: LookupMessage;
  begin
    m := lookup_channel[0];
    tag[victim].valid := true;
    tag[victim].index := m.index;
    tag[victim].owner := m.slot;
    undefine entry[e];
    entry[e].state := REQUESTED;
    entry[e].index := m.index;
    entry[e].way := victim;
    entry[e].broadcast_out := false;
    send_wait(m.slot, m.lane, victim, e);
    pop_lookup();
  end;
endruleset;

-- position shader answers each request once, in any order

ruleset e: Entry do
  rule "shader answers request"
    entry[e].state = REQUESTED
  ==>
  begin
    entry[e].state := FILL_SENT;
  end;

  rule "miss table takes fill"
    entry[e].state = FILL_SENT & result_count < RESULT_DEPTH
  ==>
  begin
    entry[e].state := FILLED;
    entry[e].data := entry[e].index;
    if BROKEN = 5 then
      apply_broadcast(e);
    else
      undefine result_channel[result_count];
      result_channel[result_count].kind := BROADCAST;
      result_channel[result_count].entry := e;
      result_count := result_count + 1;
    endif;
  end;

  -- a fill naming a free entry is dropped and counted
  rule "stray fill"
    entry[e].state = FREE & !fills_dropped
  ==>
  begin
    fills_dropped := true;
  end;

  rule "miss table sends write"
    entry[e].state = FILLED & read_count = 0
  ==>
  begin
    entry[e].state := WRITING;
    write_channel[e] := true;
  end;

  rule "data store takes write"
    write_channel[e]
  ==>
  begin
    assert entry[e].state = WRITING "write from an entry that is not writing";
    store[entry[e].way] := entry[e].data;
    write_channel[e] := false;
    entry[e].state := WRITTEN;
  end;

  rule "miss table frees entry"
    entry[e].state = WRITTEN & (entry[e].broadcast_out | BROKEN = 2)
  ==>
  begin
    undefine entry[e];
    entry[e].state := FREE;
  end;
endruleset;

-- queue takes results and broadcasts in slice order

rule "queue takes result"
  result_count > 0 & result_channel[0].kind = RESULT
==>
var m: ResultMessage;
begin
  m := result_channel[0];
  assert queue[m.slot].valid "result for an empty slot";
  assert queue[m.slot].lane[m.lane].state = LOOKING "result for a lane that is not looking";
  queue[m.slot].lane[m.lane].way := m.way;
  if m.ready then
    queue[m.slot].lane[m.lane].state := READY;
  else
    queue[m.slot].lane[m.lane].state := WAITING;
    queue[m.slot].lane[m.lane].entry := m.entry;
  endif;
  pop_result();
end;

rule "queue takes broadcast"
  result_count > 0 & result_channel[0].kind = BROADCAST
==>
begin
  apply_broadcast(result_channel[0].entry);
  pop_result();
end;

-- retire reads for complete triangles, head first

ruleset s: Slot do
  rule "retire scheduler issues reads"
    queue[s].valid & read_count = 0
    & (forall l: Lane do queue[s].lane[l].state = READY endforall)
    & (s = head | BROKEN = 6)
  ==>
  begin
    for l: Lane do
      read_channel[l].slot := s;
      read_channel[l].lane := l;
      read_channel[l].way := queue[s].lane[l].way;
      queue[s].lane[l].state := READING;
    endfor;
    read_count := LANES;
  end;
endruleset;

-- the data store answers a read from a filled entry, else from its array
rule "data store serves read"
  read_count > 0
==>
var m: ReadMessage;
    data: Index;
    from_entry: boolean;
begin
  m := read_channel[0];
  from_entry := false;
  for e: Entry do
    if entry[e].state != FREE & entry[e].way = m.way & BROKEN != 3 then
      if entry[e].state = FILLED | entry[e].state = WRITING then
        data := entry[e].data;
        from_entry := true;
      elsif entry[e].state != WRITTEN then
        assert false "retire read of an entry without its fill";
      endif;
    endif;
  endfor;
  if !from_entry then
    data := store[m.way];
  endif;
  assert queue[m.slot].valid "read data for an empty slot";
  assert queue[m.slot].lane[m.lane].state = READING "read data for a lane that is not reading";
  assert !isundefined(data) "primitive with an undefined position";
  assert data = queue[m.slot].lane[m.lane].index "primitive with a foreign position";
  queue[m.slot].lane[m.lane].state := HELD;
  pop_read();
end;

ruleset s: Slot do
  rule "primitive leaves"
    queue[s].valid & (s = head | BROKEN = 6)
    & forall l: Lane do queue[s].lane[l].state = HELD endforall
  ==>
  begin
    assert queue[s].older = 0 "primitive out of order";
    for t: Slot do
      if queue[t].valid & t != s then queue[t].older := queue[t].older - 1; endif;
    endfor;
    clear_owner(s);
    undefine_slot(s);
    head := (head + 1) % QUEUE_DEPTH;
    count := count - 1;
  end;
endruleset;

-- ownership

invariant "an index is in at most one way"
  forall a: Way do forall b: Way do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].index != tag[b].index
  endforall endforall;

invariant "a way has at most one busy entry"
  forall a: Entry do forall b: Entry do
    (a != b & entry[a].state != FREE & entry[b].state != FREE) -> entry[a].way != entry[b].way
  endforall endforall;

invariant "a busy entry fills the index its way holds"
  forall e: Entry do
    entry[e].state != FREE -> (tag[entry[e].way].valid & tag[entry[e].way].index = entry[e].index)
  endforall;

invariant "a referenced way keeps its index"
  forall s: Slot do forall l: Lane do
    (queue[s].valid & (queue[s].lane[l].state = WAITING | queue[s].lane[l].state = READY
                       | queue[s].lane[l].state = READING))
    -> (tag[queue[s].lane[l].way].valid & tag[queue[s].lane[l].way].index = queue[s].lane[l].index)
  endforall endforall;

-- variant 5 leaves this to the deadlock check
invariant "a waiting lane waits on a busy entry"
  BROKEN = 5 | forall s: Slot do forall l: Lane do
    (queue[s].valid & queue[s].lane[l].state = WAITING) -> entry[queue[s].lane[l].entry].state != FREE
  endforall endforall;

-- deadlock

-- liveness "every accepted triangle leaves"
--   queue_empty();
