-- every firing of a cycle rule is one clock edge of one bank, and every line maps to one set

const
  FETCHES: 4;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  RQ_DEPTH: 2;
  REQ_DEPTH: 2;
  FILL_LINES: 2;
  NO_ENTRY: ENTRIES;
  NO_WAY: WAYS;

  -- each of these set false brings back the fault that it guards against
  AHEAD_COMPARE: true;
  FRESH_MATCH: false;
  ADMIT_IN_FLIGHT: true;
  RETIRE_GUARD: true;
  LEVEL_REPLAY: true;
  ANSWER_RESERVES: true;
  DATA_ERRORS: true;

type
  fetch_t: scalarset(FETCHES);
  line_t: scalarset(LINES);
  way_t: 0..WAYS - 1;
  entry_t: 0..ENTRIES - 1;
  entry_option_t: 0..ENTRIES;
  way_option_t: 0..WAYS;
  count_t: 0..WAITERS;
  fill_t: 0..ENTRIES + 1;

  stage_kind_t: enum { EMPTY, LOOKUP, ANSWER };
  stage_t: record
    kind: stage_kind_t;
    fetch: fetch_t;
    match: entry_option_t;
    way: way_option_t;
    parity: boolean;
  end;

  entry_state_t: enum { FREE, PENDING, REQUESTED, OUTSTANDING, BEAT0, COMPLETE, WRITTEN };
  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    victim: way_t;
    count: count_t;
    waiters: array [0..WAITERS - 1] of fetch_t;
    step: 0..2;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  fetch_rec_t: record
    outstanding: boolean;
    line: line_t;
  end;

var
  fetches: array [fetch_t] of fetch_rec_t;
  req_queue: array [0..REQ_DEPTH - 1] of fetch_t;
  req_count: 0..REQ_DEPTH;
  e3: stage_t;
  e4: stage_t;
  ret_queue: array [0..RQ_DEPTH - 1] of fetch_t;
  ret_count: 0..RQ_DEPTH;
  tags: array [way_t] of tag_t;
  data_line: array [way_t] of line_t;
  data_torn: array [way_t] of boolean;
  plru: way_t;
  tracker: array [entry_t] of entry_rec_t;
  data_write_valid: boolean;
  data_write_way: way_t;
  data_write_torn: boolean;
  data_write_line: line_t;
  miss_valid: boolean;
  miss_entry: entry_t;
  l2_requested: array [entry_t] of boolean;
  l2_busy: boolean;
  l2_entry: entry_t;
  head_blocked: boolean;

procedure clear_stage(var s: stage_t);
begin
  s.kind := EMPTY;
  undefine s.fetch;
  s.match := NO_ENTRY;
  s.way := NO_WAY;
  s.parity := false;
end;

function tracked(l: line_t): entry_option_t;
var found: entry_option_t;
begin
  found := NO_ENTRY;
  for e: entry_t do
    if tracker[e].state != FREE & tracker[e].line = l then
      found := e;
    endif;
  endfor;
  return found;
end;

function hit_way(l: line_t): way_option_t;
var found: way_option_t;
begin
  found := NO_WAY;
  for w: way_t do
    if tags[w].valid & tags[w].line = l then
      found := w;
    endif;
  endfor;
  return found;
end;

function claimed(w: way_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].state != FREE & tracker[e].state != WRITTEN & tracker[e].victim = w
  endexists;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function open_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !claimed(w) then n := n + 1; endif;
  endfor;
  return n;
end;

function reserved_lines(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].state = OUTSTANDING | tracker[e].state = BEAT0
       | tracker[e].state = COMPLETE | tracker[e].state = WRITTEN then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a lookup in flight that can still end as a miss
function may_miss(s: stage_t; at_e4: boolean): boolean;
begin
  if s.kind != LOOKUP then return false; endif;
  if s.way = NO_WAY then return true; endif;
  if at_e4 then return s.parity; endif;
  return DATA_ERRORS;
end;

function same_line_in_flight(l: line_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if may_miss(e3, false) & fetches[e3.fetch].line = l then n := n + 1; endif;
  if may_miss(e4, true) & fetches[e4.fetch].line = l then n := n + 1; endif;
  return n;
end;

-- a match to an entry that has retired since counts as a new line
function unmatched(s: stage_t): boolean;
begin
  if s.match = NO_ENTRY then return true; endif;
  return tracker[s.match].state = FREE;
end;

function new_lines_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if may_miss(e4, true) & unmatched(e4) then n := n + 1; endif;
  if may_miss(e3, false) & unmatched(e3) then
    if !(may_miss(e4, true) & unmatched(e4)
         & fetches[e4.fetch].line = fetches[e3.fetch].line) then
      n := n + 1;
    endif;
  endif;
  return n;
end;

-- tracker part of the head's issue condition
function admit(l: line_t): boolean;
var e: entry_option_t; ahead: 0..2; fresh: 0..2;
begin
  e := tracked(l);
  if !ADMIT_IN_FLIGHT then
    if e != NO_ENTRY then return tracker[e].count < WAITERS; endif;
    return free_entries() > 0 & open_ways() > 0;
  endif;
  ahead := same_line_in_flight(l);
  fresh := new_lines_in_flight();
  if e != NO_ENTRY then
    return tracker[e].count + ahead < WAITERS;
  endif;
  if ahead > 0 then
    return ahead < WAITERS;
  endif;
  return free_entries() > fresh & open_ways() > fresh;
end;

function located(f: fetch_t): 0..FETCHES;
var n: 0..FETCHES;
begin
  n := 0;
  for i := 0 to REQ_DEPTH - 1 do
    if i < req_count then
      if req_queue[i] = f then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to RQ_DEPTH - 1 do
    if i < ret_count then
      if ret_queue[i] = f then n := n + 1; endif;
    endif;
  endfor;
  if e3.kind != EMPTY then
    if e3.fetch = f then n := n + 1; endif;
  endif;
  if e4.kind != EMPTY then
    if e4.fetch = f then n := n + 1; endif;
  endif;
  for e: entry_t do
    for i := 0 to WAITERS - 1 do
      if tracker[e].state != FREE & i < tracker[e].count then
        if tracker[e].waiters[i] = f then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure push_return(f: fetch_t);
begin
  assert ret_count < RQ_DEPTH "return queue overflow";
  ret_queue[ret_count] := f;
  ret_count := ret_count + 1;
end;

startstate "after tag walk"
begin
  for f: fetch_t do
    fetches[f].outstanding := false;
    undefine fetches[f].line;
  endfor;
  undefine req_queue;
  req_count := 0;
  clear_stage(e3);
  clear_stage(e4);
  undefine ret_queue;
  ret_count := 0;
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
  endfor;
  undefine data_line;
  for w: way_t do data_torn[w] := false; endfor;
  plru := 0;
  for e: entry_t do
    tracker[e].state := FREE;
    undefine tracker[e].line;
    undefine tracker[e].victim;
    tracker[e].count := 0;
    undefine tracker[e].waiters;
    undefine tracker[e].step;
  endfor;
  data_write_valid := false;
  undefine data_write_way;
  data_write_torn := false;
  undefine data_write_line;
  miss_valid := false;
  undefine miss_entry;
  for e: entry_t do l2_requested[e] := false; endfor;
  l2_busy := false;
  undefine l2_entry;
  head_blocked := false;
end;

-- fill is 0 for no beat, e + 1 for beat 0 of entry e, and ENTRIES + 1 for beat 1
function legal(pop: boolean; miss_ready: boolean; fill: fill_t; parity_error: boolean): boolean;
begin
  return (!pop | ret_count > 0)
    & (!miss_ready | miss_valid)
    & (fill = 0
       | (fill <= ENTRIES & !l2_busy & l2_requested[fill - 1])
       | (fill = ENTRIES + 1 & l2_busy))
    & (!parity_error | (DATA_ERRORS & e3.kind = LOOKUP & e3.way != NO_WAY));
end;

procedure clock(pop: boolean; miss_ready: boolean; fill: fill_t; parity_error: boolean);
var
  room: boolean;
  in_flight: 0..2;
  alloc: entry_option_t;
  alloc_line: line_t;
  join: entry_option_t;
  engine: entry_option_t;
  answer: boolean;
  write: boolean;
  issue: boolean;
  refused: boolean;
  head: fetch_t;
  next_e3: stage_t;
  next_e4: stage_t;
  freed: boolean;
  retire: array [entry_t] of boolean;
  victim: way_option_t;
  f: fetch_t;
  l: line_t;
  transfer: boolean;
begin
  -- return-queue reservation, counting the pop of this cycle
  in_flight := 0;
  if e3.kind != EMPTY then in_flight := in_flight + 1; endif;
  if e4.kind != EMPTY then in_flight := in_flight + 1; endif;
  room := ret_count + in_flight + 1 <= RQ_DEPTH + (pop ? 1 : 0);
  cover "issue room only through the pop of this cycle"
    room & pop & ret_count + in_flight = RQ_DEPTH;

  -- decision at e4: hit, join or allocate
  alloc := NO_ENTRY;
  join := NO_ENTRY;
  if e4.kind = LOOKUP & (e4.way = NO_WAY | e4.parity) then
    l := fetches[e4.fetch].line;
    if FRESH_MATCH then
      join := tracked(l);
    elsif e4.match != NO_ENTRY then
      join := e4.match;
    endif;
    if join != NO_ENTRY then
      cover "miss joins an entry after its tag write"
        !DATA_ERRORS | FRESH_MATCH | tracker[join].state = WRITTEN;
      assert tracker[join].state != FREE "miss joined a free tracker entry";
      assert tracker[join].line = l "miss joined an entry of another line";
      assert tracker[join].count < WAITERS "waiter list overflow";
    else
      assert forall e: entry_t do tracker[e].state = FREE | tracker[e].line != l endforall
        "second tracker entry for one line";
      assert free_entries() > 0 "miss found no free tracker entry after issue";
      for e: entry_t do
        if alloc = NO_ENTRY & tracker[e].state = FREE then alloc := e; endif;
      endfor;
      alloc_line := l;
    endif;
  endif;

  -- fill engine takes the issue slot ahead of the queue head
  engine := NO_ENTRY;
  answer := false;
  write := false;
  cover "answer waits for return-queue room"
    exists e: entry_t do tracker[e].state = COMPLETE & tracker[e].count > 0 endexists & !room;
  for e: entry_t do
    if engine = NO_ENTRY & (tracker[e].state = COMPLETE | tracker[e].state = WRITTEN)
       & tracker[e].count > 0 & (room | !ANSWER_RESERVES) then
      engine := e;
      answer := true;
    endif;
  endfor;

  -- one write sequence at a time, since two misses can share a victim
  for e: entry_t do
    if engine = NO_ENTRY & tracker[e].state = COMPLETE & tracker[e].step > 0 then
      engine := e;
      write := true;
    endif;
  endfor;
  for e: entry_t do
    if engine = NO_ENTRY & tracker[e].state = COMPLETE then
      engine := e;
      write := true;
    endif;
  endfor;

  -- head of the request queue
  clear_stage(next_e3);
  issue := false;
  refused := false;
  if answer then
    next_e3.kind := ANSWER;
    next_e3.fetch := tracker[engine].waiters[tracker[engine].count - 1];
  elsif !write & req_count > 0 then
    head := req_queue[0];
    l := fetches[head].line;
    if room & (LEVEL_REPLAY | !head_blocked) then
      if admit(l) then
        issue := true;
        next_e3.kind := LOOKUP;
        next_e3.fetch := head;
        next_e3.match := tracked(l);
        if AHEAD_COMPARE & next_e3.match = NO_ENTRY & alloc != NO_ENTRY then
          if alloc_line = l then next_e3.match := alloc; endif;
        endif;
        next_e3.way := hit_way(l);
      else
        refused := true;
        cover "head held for a full waiter list"
          tracked(l) != NO_ENTRY & tracker[tracked(l)].count = WAITERS;
        cover "head held for a tracker entry"
          ENTRIES >= LINES | (free_entries() = 0 & tracked(l) = NO_ENTRY);
        cover "head held for a free way"
          ENTRIES <= WAYS | (free_entries() > 0 & open_ways() = 0);
      endif;
    endif;
  endif;

  -- e3 to e4, data read
  next_e4 := e3;
  if e3.kind = LOOKUP then
    if e3.way != NO_WAY then
      assert !data_write_valid "data read and write at one edge";
      assert !data_torn[e3.way] "hit returned a half-written line";
      assert data_line[e3.way] = fetches[e3.fetch].line "hit returned another line's data";
      next_e4.parity := parity_error;
    endif;
    if AHEAD_COMPARE & e3.match = NO_ENTRY & alloc != NO_ENTRY then
      if alloc_line = fetches[e3.fetch].line then next_e4.match := alloc; endif;
    endif;
  endif;

  cover "stage compare two ahead joins an allocation"
    !AHEAD_COMPARE | (next_e3.kind = LOOKUP & alloc != NO_ENTRY & next_e3.match = alloc);
  cover "stage compare one ahead joins an allocation"
    !AHEAD_COMPARE | (next_e4.kind = LOOKUP & alloc != NO_ENTRY & next_e4.match = alloc);

  -- retirement, seen by the lookups still in flight
  freed := false;
  for e: entry_t do
    retire[e] := tracker[e].state = WRITTEN & tracker[e].count = 0
                 & join != e;
    if RETIRE_GUARD then
      if e3.kind = LOOKUP & e3.match = e then retire[e] := false; endif;
      if e4.kind = LOOKUP & e4.match = e then retire[e] := false; endif;
      if next_e3.kind = LOOKUP & next_e3.match = e then retire[e] := false; endif;
    endif;
    if retire[e] then freed := true; endif;
  endfor;

  -- edge: return queue pop
  if pop then
    f := ret_queue[0];
    fetches[f].outstanding := false;
    undefine fetches[f].line;
    for i := 0 to RQ_DEPTH - 2 do
      if i + 1 < ret_count then
        ret_queue[i] := ret_queue[i + 1];
      endif;
    endfor;
    ret_count := ret_count - 1;
    undefine ret_queue[ret_count];
  endif;

  -- edge: e4 result
  if e4.kind = ANSWER then
    push_return(e4.fetch);
  elsif e4.kind = LOOKUP & e4.way != NO_WAY & !e4.parity then
    push_return(e4.fetch);
    plru := (e4.way + 1) % WAYS;
  endif;

  -- edge: fill engine step
  if answer then
    tracker[engine].count := tracker[engine].count - 1;
    undefine tracker[engine].waiters[tracker[engine].count];
  endif;
  if data_write_valid then
    data_torn[data_write_way] := data_write_torn;
    if data_write_torn then
      undefine data_line[data_write_way];
    else
      data_line[data_write_way] := data_write_line;
    endif;
    data_write_valid := false;
    undefine data_write_way;
    data_write_torn := false;
    undefine data_write_line;
  endif;
  if write then
    victim := tracker[engine].victim;
    switch tracker[engine].step
    case 0:
      tags[victim].valid := false;
      undefine tags[victim].line;
      data_write_valid := true;
      data_write_way := victim;
      data_write_torn := true;
      tracker[engine].step := 1;
    case 1:
      data_write_valid := true;
      data_write_way := victim;
      data_write_torn := false;
      data_write_line := tracker[engine].line;
      tracker[engine].step := 2;
    case 2:
      assert forall w: way_t do !tags[w].valid | tags[w].line != tracker[engine].line endforall
        "line written valid into a second way";
      tags[victim].valid := true;
      tags[victim].line := tracker[engine].line;
      plru := (victim + 1) % WAYS;
      tracker[engine].state := WRITTEN;
      undefine tracker[engine].step;
    endswitch;
  endif;

  -- edge: join and allocation
  if join != NO_ENTRY then
    tracker[join].waiters[tracker[join].count] := e4.fetch;
    tracker[join].count := tracker[join].count + 1;
  endif;
  if alloc != NO_ENTRY then
    cover "data error on a claimed way" !DATA_ERRORS | (e4.parity & claimed(e4.way));
    if e4.parity then
      victim := e4.way;
    else
      victim := NO_WAY;
      for w: way_t do
        if victim = NO_WAY & !tags[w].valid & !claimed(w) then victim := w; endif;
      endfor;
      if victim = NO_WAY & !claimed(plru) then victim := plru; endif;
      for w: way_t do
        if victim = NO_WAY & !claimed(w) then victim := w; endif;
      endfor;
      assert victim != NO_WAY "miss found every way of its set claimed after issue";
    endif;
    tracker[alloc].state := PENDING;
    tracker[alloc].line := alloc_line;
    tracker[alloc].victim := victim;
    tracker[alloc].count := 1;
    tracker[alloc].waiters[0] := e4.fetch;
  endif;

  -- edge: retire
  for e: entry_t do
    if retire[e] then
      tracker[e].state := FREE;
      undefine tracker[e].line;
      undefine tracker[e].victim;
      undefine tracker[e].waiters;
    endif;
  endfor;
  cover "head held in the cycle an entry retires" freed & refused;
  if freed then head_blocked := false; endif;
  if refused & !LEVEL_REPLAY then head_blocked := true; endif;

  -- edge: miss request port, a fill line is reserved as the request leaves
  cover "miss request held for a fill line"
    ENTRIES <= FILL_LINES | (exists e: entry_t do tracker[e].state = PENDING endexists
                             & !miss_valid & reserved_lines() = FILL_LINES);
  transfer := miss_valid & miss_ready;
  if transfer then
    assert tracker[miss_entry].state = REQUESTED "miss request for an idle entry";
    tracker[miss_entry].state := OUTSTANDING;
    l2_requested[miss_entry] := true;
    miss_valid := false;
    undefine miss_entry;
  endif;
  if !miss_valid & reserved_lines() < FILL_LINES then
    for e: entry_t do
      if !miss_valid & tracker[e].state = PENDING & alloc != e then
        miss_valid := true;
        miss_entry := e;
        tracker[e].state := REQUESTED;
      endif;
    endfor;
  endif;

  -- edge: fill beats, no ready
  if fill > 0 & fill <= ENTRIES then
    assert tracker[fill - 1].state = OUTSTANDING "beat 0 for an entry not waiting";
    tracker[fill - 1].state := BEAT0;
    l2_requested[fill - 1] := false;
    l2_busy := true;
    l2_entry := fill - 1;
  elsif fill = ENTRIES + 1 then
    assert tracker[l2_entry].state = BEAT0 "beat 1 without beat 0";
    tracker[l2_entry].state := COMPLETE;
    tracker[l2_entry].step := 0;
    l2_busy := false;
    undefine l2_entry;
  endif;

  -- edge: request queue
  if issue then
    for i := 0 to REQ_DEPTH - 2 do
      if i + 1 < req_count then
        req_queue[i] := req_queue[i + 1];
      endif;
    endfor;
    req_count := req_count - 1;
    undefine req_queue[req_count];
  endif;

  e3 := next_e3;
  e4 := next_e4;
end;

ruleset pop: boolean; miss_ready: boolean; fill: fill_t; parity_error: boolean do
  rule "cycle"
    legal(pop, miss_ready, fill, parity_error)
  ==>
  begin
    clock(pop, miss_ready, fill, parity_error);
  end;

  ruleset f: fetch_t; l: line_t do
    rule "cycle with request"
      legal(pop, miss_ready, fill, parity_error) & !fetches[f].outstanding & req_count < REQ_DEPTH
    ==>
    begin
      clock(pop, miss_ready, fill, parity_error);
      fetches[f].outstanding := true;
      fetches[f].line := l;
      req_queue[req_count] := f;
      req_count := req_count + 1;
    end;
  end;
end;

invariant "no line in two ways"
  forall v: way_t do forall w: way_t do
    (v < w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  endforall endforall;

invariant "one tracker entry per line"
  forall d: entry_t do forall e: entry_t do
    (d < e & tracker[d].state != FREE & tracker[e].state != FREE) -> tracker[d].line != tracker[e].line
  endforall endforall;

invariant "every fetch held exactly once"
  forall f: fetch_t do
    located(f) = (fetches[f].outstanding ? 1 : 0)
  endforall;

invariant "fill lines within the buffer"
  reserved_lines() <= FILL_LINES;

liveness "every fetch returns"
  forall f: fetch_t do !fetches[f].outstanding endforall;
