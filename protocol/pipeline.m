-- Erigeron-VRC slice pipeline, one rule per core_clk edge

const
  QUEUE_DEPTH: 3;
  LANES: 3;
  SETS: 2;
  WAYS: 2;
  ENTRIES: 2;
  REMAINDERS: 3;
  FIFO_DEPTH: 3;
  SEQ_MOD: 16;
  OLD_MAX: 13;
  SCRUB_OFFSET: 4;
  SCRUB_LAG: 2;
  SCRUB_DEBT_MAX: 6;

  -- start from reset (0) or from set B left stale at the scrub bound (1)
  START: 0;

  -- index beats go to set A from reset and to set B from the second start
  BEAT_SET: START;

  -- beats taken after the second start, to keep its state space small
  START_BEATS: 2;

  -- bit 0 checks the entry's filled mark again at the output register,
  -- bit 1 lets scrub visits pass a stalled lookup
  FIX: 3;

  -- 1 drops the same-edge forward into the tag read, 2 drops the forward
  -- from the compare register, 3 reads the data store without the entry
  -- bypass, 4 drops the filled mark of an entry written on arrival on the
  -- edge that frees it, 5 leaves the stale-age invariant out so that a hang
  -- shows as one
  BROKEN: 0;

type
  Set: 0..SETS-1;
  Remainder: scalarset(REMAINDERS);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Position: 0..QUEUE_DEPTH-1;
  Lane: 0..LANES-1;
  Distance: 0..SEQ_MOD-1;
  FifoCount: 0..FIFO_DEPTH;

  LaneState: enum { ABSENT, LOOKING, WAITING, READY, READING, HELD };
  -- STORED is free but still marked filled, for one edge after its write
  EntryState: enum { FREE, REQUESTED, AT_SHADER, IN_ROUTER, IN_SLICE, FILLED, STORED };
  StageKind: enum { EMPTY, LOOKUP, SCRUB };
  Decision: enum { HIT, MISS, REWRITE };

  TagWord: record
    valid: boolean;
    remainder: Remainder;
    distance: Distance;
    fresh: boolean;
  end;

  SetWords: array [Way] of TagWord;

  Lookup: record
    kind: StageKind;
    position: Position;
    lane: Lane;
    set: Set;
    remainder: Remainder;
  end;

  ReadStage: record
    lookup: Lookup;
    words: SetWords;
  end;

  CompareStage: record
    lookup: Lookup;
    decision: Decision;
    way: Way;
    rewrite: array [Way] of boolean;
  end;

  ResultStage: record
    valid: boolean;
    position: Position;
    lane: Lane;
    way: Way;
    ready: boolean;
    entry: Entry;
  end;

  QueueLane: record
    state: LaneState;
    set: Set;
    remainder: Remainder;
    way: Way;
    entry: Entry;
  end;

  Triangle: record
    valid: boolean;
    lane: array [Lane] of QueueLane;
  end;

  MissEntry: record
    state: EntryState;
    set: Set;
    way: Way;
    remainder: Remainder;
  end;

  Stored: record
    valid: boolean;
    remainder: Remainder;
  end;

  Beat: record
    valid: boolean;
    set: Set;
    lanes: 1..LANES;
    remainder: array [Lane] of Remainder;
  end;

  RetireRead: record
    valid: boolean;
    lane: Lane;
  end;


var
  -- top: assembly queue and retire path
  queue: array [Position] of Triangle;
  count: 0..QUEUE_DEPTH;
  read_request: RetireRead;
  read_input: RetireRead;
  read_output: RetireRead;
  read_output_data: Stored;

  -- slice: request FIFO, tag pipeline, tags, miss table, data store
  fifo: array [0..FIFO_DEPTH-1] of Lookup;
  fifo_count: FifoCount;
  read_stage: ReadStage;
  compare_stage: CompareStage;
  match_stage: ResultStage;
  output_stage: ResultStage;
  tag: array [Set] of SetWords;
  entry: array [Entry] of MissEntry;
  broadcast_valid: boolean;
  broadcast: Entry;
  store: array [Set] of array [Way] of Stored;

  -- inputs of the current edge, undefined between edges
  beat: Beat;
  fill_valid: boolean;
  fill: Entry;

  beats_left: 0..START_BEATS;

  -- age scrub
  scrub_set: Set;
  scrub_debt: 0..SCRUB_DEBT_MAX;
  scrub_half: boolean;

-- age test against the head

function tests_old(d: Distance): boolean;
begin
  return d >= 1 & d <= OLD_MAX;
end;

function own_distance(p: Position): Distance;
begin
  return (SEQ_MOD - p) % SEQ_MOD;
end;

function entry_busy(e: Entry): boolean;
begin
  return entry[e].state != FREE & entry[e].state != STORED;
end;

function busy(s: Set; w: Way): boolean;
begin
  for e: Entry do
    if entry_busy(e) then
      if entry[e].set = s & entry[e].way = w then return true; endif;
    endif;
  endfor;
  return false;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if !entry_busy(e) then n := n + 1; endif;
  endfor;
  return n;
end;

-- data-store pair of a way, w[0] ^ s[0]
function pair_of(s: Set; w: Way): 0..1;
begin
  return (s + w) % 2;
end;

procedure clear_result(var r: ResultStage);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_lookup(var l: Lookup);
begin
  undefine l;
  l.kind := EMPTY;
end;

-- the word a decision writes, for forwarding and for the tag write

procedure apply_decision(c: CompareStage; var words: SetWords);
begin
  if c.lookup.kind = SCRUB then
    for w: Way do
      if c.rewrite[w] then
        words[w].distance := SCRUB_OFFSET;
        words[w].fresh := false;
      endif;
    endfor;
  elsif c.lookup.kind = LOOKUP then
    words[c.way].valid := true;
    words[c.way].remainder := c.lookup.remainder;
    words[c.way].distance := own_distance(c.lookup.position);
    words[c.way].fresh := true;
  endif;
end;

-- one core_clk edge with its inputs

procedure clock();
var
  old_read: ReadStage;
  old_compare: CompareStage;
  old_match: ResultStage;
  old_output: ResultStage;
  old_broadcast_valid: boolean;
  old_broadcast: Entry;
  old_tag: array [Set] of SetWords;
  old_state: array [Entry] of EntryState;
  pending: 0..ENTRIES;
  view: SetWords;
  c: CompareStage;
  r: ResultStage;
  hit: boolean;
  found: boolean;
  victim: Way;
  allocated: boolean;
  stalled: boolean;
  replayed: boolean;
  retire: boolean;
  need: 0..LANES+1;
  p: Position;
  data: Stored;
  arriving: boolean;
  arrival: Entry;
  read_pair_busy: boolean;
  read_pair: 0..1;
  write_pair_busy: boolean;
  write_pair: 0..1;
begin
  old_read := read_stage;
  old_compare := compare_stage;
  old_match := match_stage;
  old_output := output_stage;
  old_broadcast_valid := broadcast_valid;
  if broadcast_valid then old_broadcast := broadcast; endif;
  old_tag := tag;
  for e: Entry do old_state[e] := entry[e].state; endfor;
  retire := count > 0 & forall l: Lane do queue[0].lane[l].state = HELD | queue[0].lane[l].state = ABSENT endforall;

  -- queue slot write, then the broadcast against it
  if old_output.valid then
    assert queue[old_output.position].valid "result for an empty slot";
    assert queue[old_output.position].lane[old_output.lane].state = LOOKING "result for a lane that is not looking";
    queue[old_output.position].lane[old_output.lane].way := old_output.way;
    if old_output.ready then
      queue[old_output.position].lane[old_output.lane].state := READY;
    else
      queue[old_output.position].lane[old_output.lane].state := WAITING;
      queue[old_output.position].lane[old_output.lane].entry := old_output.entry;
    endif;
  endif;
  if old_broadcast_valid then
    for q: Position do
      for l: Lane do
        if queue[q].valid & queue[q].lane[l].state = WAITING then
          if queue[q].lane[l].entry = old_broadcast then
            queue[q].lane[l].state := READY;
            undefine queue[q].lane[l].entry;
          endif;
        endif;
      endfor;
    endfor;
  endif;
  undefine broadcast;
  broadcast_valid := false;

  -- slice output register, with the entry checked once more
  output_stage := old_match;
  if old_match.valid & !old_match.ready & (FIX & 1) = 1 then
    if old_state[old_match.entry] = FILLED | old_state[old_match.entry] = STORED then
      output_stage.ready := true;
      undefine output_stage.entry;
    endif;
  endif;
  if old_broadcast_valid & output_stage.valid & !output_stage.ready then
    assert output_stage.entry != old_broadcast "result leaves after the broadcast it waits for";
  endif;

  -- miss table match or allocation, and the tag write
  clear_result(match_stage);
  if old_compare.lookup.kind = SCRUB then
    for w: Way do
      if old_compare.rewrite[w] then
        assert !tag[old_compare.lookup.set][w].fresh "scrub rewrites a live age";
      endif;
    endfor;
  endif;
  if old_compare.lookup.kind != EMPTY then
    view := tag[old_compare.lookup.set];
    apply_decision(old_compare, view);
    tag[old_compare.lookup.set] := view;
  endif;
  if old_compare.lookup.kind = LOOKUP then
    r.valid := true;
    r.position := old_compare.lookup.position;
    r.lane := old_compare.lookup.lane;
    r.way := old_compare.way;
    r.ready := true;
    if old_compare.decision = MISS then
      allocated := false;
      for e: Entry do
        if !allocated & !entry_busy(e) then
          allocated := true;
          entry[e].state := REQUESTED;
          entry[e].set := old_compare.lookup.set;
          entry[e].way := old_compare.way;
          entry[e].remainder := old_compare.lookup.remainder;
          r.ready := false;
          r.entry := e;
        endif;
      endfor;
      assert allocated "miss with no free entry";
    else
      for e: Entry do
        if entry_busy(e) & entry[e].state != FILLED then
          if entry[e].set = old_compare.lookup.set & entry[e].way = old_compare.way then
            r.ready := false;
            r.entry := e;
          endif;
        endif;
      endfor;
    endif;
    match_stage := r;
  endif;

  -- compare, way select and victim choice; a stalled lookup holds the read stage
  stalled := false;
  replayed := false;
  undefine compare_stage;
  compare_stage.lookup.kind := EMPTY;
  if old_read.lookup.kind != EMPTY then
    view := old_read.words;
    if old_compare.lookup.kind != EMPTY & BROKEN != 2 then
      if old_compare.lookup.set = old_read.lookup.set then
        apply_decision(old_compare, view);
      endif;
    endif;
    c.lookup := old_read.lookup;
    if old_read.lookup.kind = SCRUB then
      c.decision := REWRITE;
      for w: Way do
        c.rewrite[w] := view[w].valid & tests_old(view[w].distance);
      endfor;
      compare_stage := c;
    else
      hit := false;
      for w: Way do
        if view[w].valid then
          if view[w].remainder = old_read.lookup.remainder then
            hit := true;
            c.way := w;
          endif;
        endif;
      endfor;
      if hit then
        c.decision := HIT;
        compare_stage := c;
      else
        found := false;
        for w: Way do
          if !found & !view[w].valid & !busy(old_read.lookup.set, w) then
            found := true;
            victim := w;
          endif;
        endfor;
        for w: Way do
          if !found & view[w].valid & tests_old(view[w].distance) & !busy(old_read.lookup.set, w) then
            found := true;
            victim := w;
          endif;
        endfor;
        -- the miss in the compare register allocates its entry on this edge
        pending := 0;
        if old_compare.lookup.kind = LOOKUP & old_compare.decision = MISS then
          pending := 1;
          if found & old_compare.lookup.set = old_read.lookup.set & old_compare.way = victim then
            found := false;
            for w: Way do
              if !found & w != victim & (!view[w].valid | tests_old(view[w].distance))
                 & !busy(old_read.lookup.set, w) then
                found := true;
                victim := w;
              endif;
            endfor;
          endif;
        endif;
        if found & free_entries() > pending then
          c.decision := MISS;
          c.way := victim;
          compare_stage := c;
        else
          stalled := true;
        endif;
      endif;
    endif;
  endif;

  -- tag read: a new lookup or scrub visit, or the held one with the write forwarded
  if stalled then
    if old_compare.lookup.kind != EMPTY & BROKEN != 1 then
      if old_compare.lookup.set = read_stage.lookup.set then
        apply_decision(old_compare, read_stage.words);
      endif;
    endif;
    if scrub_debt > 0 & (FIX & 2) = 2 then
      -- the stalled lookup goes back to the front of the FIFO and reads again
      assert fifo_count < FIFO_DEPTH "no room to replay a stalled lookup";
      for i: 0..FIFO_DEPTH-2 do
        fifo[FIFO_DEPTH-1-i] := fifo[FIFO_DEPTH-2-i];
      endfor;
      fifo[0] := read_stage.lookup;
      fifo_count := fifo_count + 1;
      stalled := false;
      replayed := true;
    endif;
  endif;
  if !stalled then
    clear_lookup(read_stage.lookup);
    undefine read_stage.words;
    if scrub_debt > 0 & (fifo_count = 0 | scrub_debt > SCRUB_LAG | replayed) then
      read_stage.lookup.kind := SCRUB;
      read_stage.lookup.set := scrub_set;
      scrub_set := (scrub_set + 1) % SETS;
      scrub_debt := scrub_debt - 1;
    elsif fifo_count > 0 then
      read_stage.lookup := fifo[0];
      for i: 0..FIFO_DEPTH-2 do
        fifo[i] := fifo[i+1];
      endfor;
      clear_lookup(fifo[FIFO_DEPTH-1]);
      fifo_count := fifo_count - 1;
    endif;
    if read_stage.lookup.kind != EMPTY then
      read_stage.words := tag[read_stage.lookup.set];
      if BROKEN = 1 then
        read_stage.words := old_tag[read_stage.lookup.set];
      endif;
    endif;
  endif;

  -- fills: router register, slice input register, then the entry records it
  -- and the broadcast is registered
  arriving := false;
  undefine arrival;
  for e: Entry do
    switch entry[e].state
    case STORED:
      undefine entry[e];
      entry[e].state := FREE;
    case IN_SLICE:
      arriving := true;
      arrival := e;
      broadcast_valid := true;
      broadcast := e;
    case IN_ROUTER:
      entry[e].state := IN_SLICE;
    case REQUESTED:
      entry[e].state := AT_SHADER;
    endswitch;
  endfor;
  if fill_valid then
    assert entry[fill].state = AT_SHADER "fill for an entry the shader does not hold";
    entry[fill].state := IN_ROUTER;
  endif;

  -- retire read: data macro or a filled entry, then collection. Macro reads
  -- take their pair first, then one write from a filled entry, then the fill
  -- on arrival.
  read_pair_busy := false;
  undefine read_pair;
  write_pair_busy := false;
  undefine write_pair;
  if read_output.valid then
    assert read_output_data.valid "retire read returned no position";
    assert read_output_data.remainder = queue[0].lane[read_output.lane].remainder "primitive with a foreign position";
    queue[0].lane[read_output.lane].state := HELD;
  endif;
  read_output := read_input;
  undefine read_output_data;
  read_output_data.valid := false;
  if read_input.valid then
    data := store[queue[0].lane[read_input.lane].set][queue[0].lane[read_input.lane].way];
    read_pair_busy := true;
    read_pair := pair_of(queue[0].lane[read_input.lane].set, queue[0].lane[read_input.lane].way);
    for e: Entry do
      if entry[e].state = FILLED & BROKEN != 3 then
        if entry[e].set = queue[0].lane[read_input.lane].set & entry[e].way = queue[0].lane[read_input.lane].way then
          data.valid := true;
          data.remainder := entry[e].remainder;
          read_pair_busy := false;
          undefine read_pair;
        endif;
      endif;
      if entry_busy(e) & entry[e].state != FILLED then
        if entry[e].set = queue[0].lane[read_input.lane].set & entry[e].way = queue[0].lane[read_input.lane].way then
          assert false "retire read of a way whose fill is not held";
        endif;
      endif;
    endfor;
    read_output_data := data;
  endif;
  for e: Entry do
    if !write_pair_busy & entry[e].state = FILLED then
      if !(read_pair_busy & read_pair = pair_of(entry[e].set, entry[e].way)) then
        write_pair_busy := true;
        write_pair := pair_of(entry[e].set, entry[e].way);
        store[entry[e].set][entry[e].way].valid := true;
        store[entry[e].set][entry[e].way].remainder := entry[e].remainder;
        undefine entry[e];
        entry[e].state := FREE;
      endif;
    endif;
  endfor;
  if arriving then
    if (read_pair_busy & read_pair = pair_of(entry[arrival].set, entry[arrival].way))
       | (write_pair_busy & write_pair = pair_of(entry[arrival].set, entry[arrival].way)) then
      entry[arrival].state := FILLED;
    else
      store[entry[arrival].set][entry[arrival].way].valid := true;
      store[entry[arrival].set][entry[arrival].way].remainder := entry[arrival].remainder;
      if BROKEN = 4 then
        undefine entry[arrival];
        entry[arrival].state := FREE;
      else
        entry[arrival].state := STORED;
      endif;
    endif;
  endif;
  read_input := read_request;
  undefine read_request;
  read_request.valid := false;
  if count > 0 & !retire then
    if forall l: Lane do queue[0].lane[l].state != LOOKING & queue[0].lane[l].state != WAITING endforall then
      found := false;
      for l: Lane do
        if !found & queue[0].lane[l].state = READY then
          found := true;
          queue[0].lane[l].state := READING;
          read_request.valid := true;
          read_request.lane := l;
        endif;
      endfor;
    endif;
  endif;

  -- index beat: queue allocation and request FIFO write
  -- the request FIFO keeps room for the lookup in the read stage
  if beat.valid then
    need := beat.lanes;
    if read_stage.lookup.kind = LOOKUP then need := need + 1; endif;
  endif;
  if beat.valid & count < QUEUE_DEPTH & fifo_count + need <= FIFO_DEPTH then
    if START = 1 then beats_left := beats_left - 1; endif;
    p := count;
    queue[p].valid := true;
    for l: Lane do
      undefine queue[p].lane[l];
      if l >= beat.lanes then
        queue[p].lane[l].state := ABSENT;
      else
        queue[p].lane[l].state := LOOKING;
        queue[p].lane[l].set := beat.set;
        queue[p].lane[l].remainder := beat.remainder[l];
        fifo[fifo_count].kind := LOOKUP;
        fifo[fifo_count].position := p;
        fifo[fifo_count].lane := l;
        fifo[fifo_count].set := beat.set;
        fifo[fifo_count].remainder := beat.remainder[l];
        fifo_count := fifo_count + 1;
      endif;
    endfor;
    count := count + 1;
  endif;

  -- primitive leaves: the queue moves up and every age ages by one
  if retire then
    for s: Set do
      for w: Way do
        if tag[s][w].valid then
          if tag[s][w].distance = 0 then tag[s][w].fresh := false; endif;
          tag[s][w].distance := (tag[s][w].distance + 1) % SEQ_MOD;
        endif;
      endfor;
    endfor;
    for q: Position do
      if q < QUEUE_DEPTH - 1 then queue[q] := queue[q+1]; endif;
    endfor;
    undefine queue[QUEUE_DEPTH-1];
    queue[QUEUE_DEPTH-1].valid := false;
    count := count - 1;
    if read_stage.lookup.kind != EMPTY then
      for w: Way do
        if read_stage.words[w].valid then
          if read_stage.words[w].distance = 0 then read_stage.words[w].fresh := false; endif;
          read_stage.words[w].distance := (read_stage.words[w].distance + 1) % SEQ_MOD;
        endif;
      endfor;
    endif;
    if read_stage.lookup.kind = LOOKUP then read_stage.lookup.position := read_stage.lookup.position - 1; endif;
    if compare_stage.lookup.kind = LOOKUP then compare_stage.lookup.position := compare_stage.lookup.position - 1; endif;
    if match_stage.valid then match_stage.position := match_stage.position - 1; endif;
    if output_stage.valid then output_stage.position := output_stage.position - 1; endif;
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count then fifo[i].position := fifo[i].position - 1; endif;
    endfor;
    if scrub_half then
      if scrub_debt < SCRUB_DEBT_MAX then scrub_debt := scrub_debt + 1; endif;
    endif;
    scrub_half := !scrub_half;
  endif;

  undefine beat;
  beat.valid := false;
  fill_valid := false;
  undefine fill;
end;

-- start states

procedure reset();
begin
  undefine queue;
  for q: Position do queue[q].valid := false; endfor;
  count := 0;
  undefine read_request;
  read_request.valid := false;
  undefine read_input;
  read_input.valid := false;
  undefine read_output;
  read_output.valid := false;
  undefine read_output_data;
  read_output_data.valid := false;
  undefine fifo;
  for i: 0..FIFO_DEPTH-1 do fifo[i].kind := EMPTY; endfor;
  fifo_count := 0;
  undefine read_stage;
  read_stage.lookup.kind := EMPTY;
  undefine compare_stage;
  compare_stage.lookup.kind := EMPTY;
  clear_result(match_stage);
  clear_result(output_stage);
  undefine tag;
  for s: Set do for w: Way do tag[s][w].valid := false; endfor; endfor;
  undefine entry;
  for e: Entry do entry[e].state := FREE; endfor;
  undefine broadcast;
  broadcast_valid := false;
  undefine store;
  for s: Set do for w: Way do store[s][w].valid := false; endfor; endfor;
  scrub_set := 0;
  scrub_debt := 0;
  scrub_half := false;
  undefine beat;
  beat.valid := false;
  fill_valid := false;
  undefine fill;
  beats_left := START_BEATS;
end;

procedure set_word(s: Set; w: Way; r: Remainder; d: Distance; fresh: boolean);
begin
  tag[s][w].valid := true;
  tag[s][w].remainder := r;
  tag[s][w].distance := d;
  tag[s][w].fresh := fresh;
  store[s][w].valid := true;
  store[s][w].remainder := r;
end;

procedure set_single(q: Position; r: Remainder);
begin
  queue[q].valid := true;
  queue[q].lane[0].set := 0;
  queue[q].lane[0].remainder := r;
  queue[q].lane[1].state := ABSENT;
  queue[q].lane[2].state := ABSENT;
end;

-- The second start has set B stale at the scrub bound (distance 12, its
-- visit due next), the triangles x and x, y, x holding both ways of set A,
-- and a third triangle whose lookup of z in set A is next in the FIFO.
ruleset x: Remainder; y: Remainder; z: Remainder do
  startstate "start"
  begin
    reset();
    if START = 1 & x != y & y != z & x != z then
      set_word(0, 0, x, SEQ_MOD - 1, true);
      set_word(0, 1, y, SEQ_MOD - 1, true);
      set_word(1, 0, x, 12, false);
      set_word(1, 1, y, 12, false);
      set_single(0, x);
      queue[0].lane[0].state := READY;
      queue[0].lane[0].way := 0;
      set_single(1, x);
      queue[1].lane[0].state := READY;
      queue[1].lane[0].way := 0;
      queue[1].lane[1] := queue[1].lane[0];
      queue[1].lane[1].remainder := y;
      queue[1].lane[1].way := 1;
      queue[1].lane[2] := queue[1].lane[0];
      set_single(2, z);
      queue[2].lane[0].state := LOOKING;
      count := 3;
      fifo[0].kind := LOOKUP;
      fifo[0].position := 2;
      fifo[0].lane := 0;
      fifo[0].set := 0;
      fifo[0].remainder := z;
      fifo_count := 1;
      scrub_set := 1;
      scrub_debt := 1;
    endif;
  end;
endruleset;

-- inputs of one edge: no beat, a single index (x = y) or the triangle
-- x, y, x, all in one set, each with or without a fill

procedure set_beat(s: Set; x: Remainder; y: Remainder);
begin
  beat.valid := true;
  beat.set := s;
  beat.remainder[0] := x;
  if x = y then
    beat.lanes := 1;
  else
    beat.lanes := 3;
    beat.remainder[1] := y;
    beat.remainder[2] := x;
  endif;
end;

rule "idle edge"
  true
==>
begin
  clock();
end;

ruleset f: Entry do
  rule "edge with a fill"
    entry[f].state = AT_SHADER
  ==>
  begin
    fill_valid := true;
    fill := f;
    clock();
  end;
endruleset;

ruleset s: Set; x: Remainder; y: Remainder do
  rule "edge with a beat"
    s = BEAT_SET & beats_left > 0
  ==>
  begin
    set_beat(s, x, y);
    clock();
  end;

  ruleset f: Entry do
    rule "edge with a beat and a fill"
      s = BEAT_SET & beats_left > 0 & entry[f].state = AT_SHADER
    ==>
    begin
      set_beat(s, x, y);
      fill_valid := true;
      fill := f;
      clock();
    end;
  endruleset;
endruleset;

-- ownership

invariant "an index is in at most one way"
  forall s: Set do forall a: Way do forall b: Way do
    (a != b & tag[s][a].valid & tag[s][b].valid) -> tag[s][a].remainder != tag[s][b].remainder
  endforall endforall endforall;

invariant "a way has at most one busy entry"
  forall a: Entry do forall b: Entry do
    (a != b & entry_busy(a) & entry_busy(b))
    -> !(entry[a].set = entry[b].set & entry[a].way = entry[b].way)
  endforall endforall;

invariant "a referenced way keeps its index"
  forall q: Position do forall l: Lane do
    (queue[q].valid & (queue[q].lane[l].state = WAITING | queue[q].lane[l].state = READY
                       | queue[q].lane[l].state = READING))
    -> (tag[queue[q].lane[l].set][queue[q].lane[l].way].valid
        & tag[queue[q].lane[l].set][queue[q].lane[l].way].remainder = queue[q].lane[l].remainder)
  endforall endforall;

-- An entry written on arrival is free on the edge that registers its
-- broadcast, so its lanes wait on the broadcast alone until the next edge.
invariant "a waiting lane waits on its way's busy entry or on its broadcast"
  forall q: Position do forall l: Lane do
    (queue[q].valid & queue[q].lane[l].state = WAITING)
    -> ((broadcast_valid & broadcast = queue[q].lane[l].entry)
        | (entry_busy(queue[q].lane[l].entry)
           & entry[queue[q].lane[l].entry].set = queue[q].lane[l].set
           & entry[queue[q].lane[l].entry].way = queue[q].lane[l].way))
  endforall endforall;

-- ages

invariant "a live reference tests live"
  forall s: Set do forall w: Way do
    (tag[s][w].valid & tag[s][w].fresh) -> !tests_old(tag[s][w].distance)
  endforall endforall;

invariant "a stale age tests old"
  BROKEN = 5 | forall s: Set do forall w: Way do
    (tag[s][w].valid & !tag[s][w].fresh) -> tests_old(tag[s][w].distance)
  endforall endforall;

-- deadlock after the second start, where the environment runs dry
liveness "every accepted triangle leaves"
  START = 0 | count = 0;
