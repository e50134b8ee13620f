-- one bank with one set, and every client holds at most one fetch

const
  CLIENTS: 2;
  LINES: 2;
  WAYS: 2;
  ENTRIES: 2;
  FILL_LINES: 1;
  PATCH_CLIENT: 0;
  PATCH_LINE: 0;

  -- each of these set false brings back the fault that it guards against
  DRAIN_FIRST: true;
  RESERVE_FILL_LINE: true;
  L2_RESET_DROPS: true;
  CREDIT_AFTER_READY: true;
  DATA_ERRORS: true;

type
  client_t: 0..CLIENTS - 1;
  line_t: 0..LINES - 1;
  way_t: 0..WAYS - 1;
  entry_t: 0..ENTRIES - 1;
  version_t: 0..1;

  phase_t: enum { IN_RESET, TAG_WALK, RUNNING };
  fetch_state_t: enum { IDLE, INGRESS, QUEUED, WAITING, RETURNING };
  source_t: enum { FROM_BANK, FROM_PATCH };
  entry_state_t: enum { FREE, PENDING, REQUESTED, BEAT0, COMPLETE };
  command_t: enum { NO_COMMAND, INVALIDATE_ALL, INVALIDATE_LINE, PATCH_COMMIT };

  fetch_rec_t: record
    state: fetch_state_t;
    line: line_t;
    patched: boolean;
    oldest: version_t;
    source: source_t;
    data_line: line_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    version: version_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    victim: way_t;
    waiters: array [client_t] of boolean;
    has_fill_line: boolean;
    data_line: line_t;
    version: version_t;
  end;

  l2_rec_t: record
    pending: boolean;
    line: line_t;
  end;

var
  phase: phase_t;
  resets_left: 0..1;
  fetches: array [client_t] of fetch_rec_t;
  slot_free: array [client_t] of boolean;
  seen_ready: array [client_t] of boolean;
  credits: array [client_t] of 0..1;
  tags: array [way_t] of tag_t;
  tracker: array [entry_t] of entry_rec_t;
  l2: array [entry_t] of l2_rec_t;
  l2_busy: boolean;
  l2_entry: entry_t;
  memory: array [line_t] of version_t;
  current: array [line_t] of version_t;
  snapshot: array [line_t] of version_t;
  patch_active: boolean;
  patch_staged: boolean;
  command: command_t;
  command_line: line_t;
  fill_drops: 0..1;

function ready(): boolean;
begin
  return phase = RUNNING & command = NO_COMMAND;
end;

function fill_lines_used(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].state != FREE & tracker[e].has_fill_line then n := n + 1; endif;
  endfor;
  return n;
end;

function tracked(l: line_t): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: entry_t do
    if tracker[e].state != FREE & tracker[e].line = l then found := e; endif;
  endfor;
  return found;
end;

function hit_way(l: line_t): 0..WAYS;
var found: 0..WAYS;
begin
  found := WAYS;
  for w: way_t do
    if tags[w].valid & tags[w].line = l then found := w; endif;
  endfor;
  return found;
end;

function claimed(w: way_t): boolean;
begin
  return exists e: entry_t do tracker[e].state != FREE & tracker[e].victim = w endexists;
end;

function free_entry(): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: entry_t do
    if found = ENTRIES & tracker[e].state = FREE then found := e; endif;
  endfor;
  return found;
end;

function bank_idle(): boolean;
begin
  return forall e: entry_t do tracker[e].state = FREE endforall;
end;

function drained(): boolean;
begin
  return bank_idle() & forall c: client_t do fetches[c].state = IDLE endforall;
end;

procedure clear_fetch(c: client_t);
begin
  fetches[c].state := IDLE;
  undefine fetches[c].line;
  fetches[c].patched := false;
  undefine fetches[c].oldest;
  undefine fetches[c].source;
  undefine fetches[c].data_line;
  undefine fetches[c].version;
end;

procedure clear_entry(e: entry_t);
begin
  tracker[e].state := FREE;
  undefine tracker[e].line;
  undefine tracker[e].victim;
  for c: client_t do tracker[e].waiters[c] := false; endfor;
  tracker[e].has_fill_line := false;
  undefine tracker[e].data_line;
  undefine tracker[e].version;
end;

procedure clear_l2();
begin
  for e: entry_t do
    l2[e].pending := false;
    undefine l2[e].line;
  endfor;
  l2_busy := false;
  undefine l2_entry;
end;

procedure clear_cache_domain();
begin
  for c: client_t do
    clear_fetch(c);
    slot_free[c] := true;
    seen_ready[c] := false;
    credits[c] := 0;
  endfor;
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine tags[w].version;
  endfor;
  for e: entry_t do clear_entry(e); endfor;
  patch_active := false;
  patch_staged := false;
  command := NO_COMMAND;
  undefine command_line;
  undefine snapshot;
end;

procedure allocate(c: client_t; l: line_t; victim: way_t);
var e: 0..ENTRIES;
begin
  e := free_entry();
  tracker[e].state := PENDING;
  tracker[e].line := l;
  tracker[e].victim := victim;
  tracker[e].waiters[c] := true;
  fetches[c].state := WAITING;
end;

startstate "after tag walk"
begin
  phase := RUNNING;
  resets_left := 1;
  clear_cache_domain();
  clear_l2();
  for l: line_t do
    memory[l] := 0;
    current[l] := 0;
  endfor;
  fill_drops := 0;
end;

-- clients

ruleset c: client_t do
  rule "client sees ready"
    phase != IN_RESET & !seen_ready[c] & ready()
  ==>
  begin
    seen_ready[c] := true;
  end;

  rule "client grants a credit"
    phase != IN_RESET & slot_free[c] & (seen_ready[c] | !CREDIT_AFTER_READY)
  ==>
  begin
    slot_free[c] := false;
    if phase = RUNNING then
      credits[c] := 1;
    endif;
  end;

  ruleset l: line_t do
    rule "client fetch accepted"
      ready() & fetches[c].state = IDLE & !slot_free[c]
    ==>
    begin
      fetches[c].state := INGRESS;
      fetches[c].line := l;
      fetches[c].patched := patch_active & c = PATCH_CLIENT & l = PATCH_LINE;
      fetches[c].oldest := current[l];
    end;
  end;

  rule "classify takes the credit"
    phase = RUNNING & fetches[c].state = INGRESS & credits[c] = 1
  ==>
  begin
    credits[c] := 0;
    if patch_active & c = PATCH_CLIENT & fetches[c].line = PATCH_LINE then
      fetches[c].state := RETURNING;
      fetches[c].source := FROM_PATCH;
    else
      fetches[c].state := QUEUED;
    endif;
  end;

  rule "client takes the return"
    phase = RUNNING & fetches[c].state = RETURNING
  ==>
  begin
    cover "patched fetch returned" fetches[c].patched;
    if fetches[c].patched then
      assert fetches[c].source = FROM_PATCH "patched fetch served from the bank";
    else
      assert fetches[c].source = FROM_BANK "fetch served from a patch it did not match";
      assert fetches[c].data_line = fetches[c].line "fetch returned another line";
      assert fetches[c].version >= fetches[c].oldest "stale line returned after a command";
    endif;
    clear_fetch(c);
    slot_free[c] := true;
  end;
end;

-- bank lookup, a fetch that cannot be taken stays queued

ruleset c: client_t; parity_error: boolean do
  rule "bank lookup"
    phase = RUNNING & fetches[c].state = QUEUED
    & (!parity_error | (DATA_ERRORS & hit_way(fetches[c].line) != WAYS))
  ==>
  var hit: 0..WAYS; l: line_t; e: 0..ENTRIES; victim: 0..WAYS;
  begin
    l := fetches[c].line;
    hit := hit_way(l);
    e := tracked(l);

    if hit != WAYS & !parity_error then
      fetches[c].state := RETURNING;
      fetches[c].source := FROM_BANK;
      fetches[c].data_line := tags[hit].line;
      fetches[c].version := tags[hit].version;
    elsif e != ENTRIES then
      cover "fetch joins a pending miss" true;
      tracker[e].waiters[c] := true;
      fetches[c].state := WAITING;
    elsif free_entry() != ENTRIES then
      if hit != WAYS then
        cover "data error refetches a valid line" true;
        victim := hit;
      else
        victim := WAYS;
        for w: way_t do
          if victim = WAYS & !claimed(w) then victim := w; endif;
        endfor;
      endif;
      if victim != WAYS then
        allocate(c, l, victim);
      endif;
    endif;
  end;
end;

-- miss requests, fills and completion

ruleset e: entry_t do
  rule "miss request leaves"
    phase = RUNNING & tracker[e].state = PENDING
    & (fill_lines_used() < FILL_LINES | !RESERVE_FILL_LINE)
  ==>
  begin
    tracker[e].state := REQUESTED;
    tracker[e].has_fill_line := RESERVE_FILL_LINE;
    if !l2[e].pending then
      l2[e].pending := true;
      l2[e].line := tracker[e].line;
    endif;
  end;

  rule "l2 sends beat 0"
    l2[e].pending & !l2_busy & phase != IN_RESET
  ==>
  begin
    cover "miss request held for a fill line"
      exists d: entry_t do tracker[d].state = PENDING endexists & fill_lines_used() = FILL_LINES;
    l2[e].pending := false;
    l2_busy := true;
    l2_entry := e;
    if tracker[e].state = FREE then
      fill_drops := 1;
    else
      assert tracker[e].state = REQUESTED "beat 0 for an entry not waiting for one";
      if !tracker[e].has_fill_line then
        assert fill_lines_used() < FILL_LINES "fill beat with no free fill-buffer line";
        tracker[e].has_fill_line := true;
      endif;
      tracker[e].state := BEAT0;
      tracker[e].data_line := l2[e].line;
      tracker[e].version := memory[l2[e].line];
    endif;
    undefine l2[e].line;
  end;

  rule "bank completes a line"
    phase = RUNNING & tracker[e].state = COMPLETE
  ==>
  var v: way_t;
  begin
    v := tracker[e].victim;
    tags[v].valid := false;
    undefine tags[v].line;
    undefine tags[v].version;
    assert forall w: way_t do !tags[w].valid | tags[w].line != tracker[e].line endforall
      "line filled into a second way";
    tags[v].valid := true;
    tags[v].line := tracker[e].data_line;
    tags[v].version := tracker[e].version;
    for c: client_t do
      if tracker[e].waiters[c] then
        assert fetches[c].state = WAITING "answer for a fetch that is not waiting";
        fetches[c].state := RETURNING;
        fetches[c].source := FROM_BANK;
        fetches[c].data_line := tracker[e].data_line;
        fetches[c].version := tracker[e].version;
      endif;
    endfor;
    clear_entry(e);
  end;
end;

rule "l2 sends beat 1"
  l2_busy & phase != IN_RESET
==>
var e: entry_t;
begin
  e := l2_entry;
  l2_busy := false;
  undefine l2_entry;
  if tracker[e].state = FREE then
    fill_drops := 1;
  else
    assert tracker[e].state = BEAT0 "beat 1 for an entry not waiting for one";
    cover "memory written between the beats" memory[tracker[e].data_line] > tracker[e].version;
    tracker[e].state := COMPLETE;
    if memory[tracker[e].data_line] < tracker[e].version then
      tracker[e].version := memory[tracker[e].data_line];
    endif;
  endif;
end;

-- software and the invalidation sequencer

ruleset l: line_t do
  rule "memory written"
    memory[l] = 0
  ==>
  begin
    memory[l] := 1;
  end;

  rule "invalidate line taken"
    ready()
  ==>
  begin
    command := INVALIDATE_LINE;
    command_line := l;
    snapshot := memory;
  end;
end;

rule "invalidate all taken"
  ready()
==>
begin
  cover "command taken with a miss outstanding" !bank_idle();
  command := INVALIDATE_ALL;
  snapshot := memory;
end;

rule "patch entry staged"
  phase = RUNNING & command = NO_COMMAND & patch_staged = patch_active
==>
begin
  patch_staged := !patch_active;
end;

rule "patch commit taken"
  ready()
==>
begin
  command := PATCH_COMMIT;
end;

rule "command executes"
  phase = RUNNING & command != NO_COMMAND & (drained() | !DRAIN_FIRST)
==>
begin
  cover "stale line removed by a command"
    command != PATCH_COMMIT
    & exists w: way_t do tags[w].valid & tags[w].version < snapshot[tags[w].line] endexists;
  switch command
  case INVALIDATE_ALL:
    for w: way_t do
      tags[w].valid := false;
      undefine tags[w].line;
      undefine tags[w].version;
    endfor;
    current := snapshot;
  case INVALIDATE_LINE:
    for w: way_t do
      if tags[w].valid & tags[w].line = command_line then
        tags[w].valid := false;
        undefine tags[w].line;
        undefine tags[w].version;
      endif;
    endfor;
    current[command_line] := snapshot[command_line];
  case PATCH_COMMIT:
    patch_active := patch_staged;
  endswitch;
  command := NO_COMMAND;
  undefine command_line;
  undefine snapshot;
end;

-- cache-domain reset, once per run

rule "cache reset asserted"
  resets_left > 0
==>
begin
  cover "reset with a miss at the l2" exists e: entry_t do l2[e].pending endexists;
  cover "reset while a command drains" command != NO_COMMAND;
  resets_left := resets_left - 1;
  phase := IN_RESET;
  clear_cache_domain();
  if L2_RESET_DROPS then
    clear_l2();
  endif;
end;

rule "cache reset released"
  phase = IN_RESET
==>
begin
  phase := TAG_WALK;
end;

rule "tag walk ends"
  phase = TAG_WALK
==>
begin
  phase := RUNNING;
  current := memory;
end;

invariant "no line in two ways"
  forall v: way_t do forall w: way_t do
    (v < w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  endforall endforall;

invariant "one tracker entry per line"
  forall d: entry_t do forall e: entry_t do
    (d < e & tracker[d].state != FREE & tracker[e].state != FREE) -> tracker[d].line != tracker[e].line
  endforall endforall;

invariant "every waiting fetch owned by one entry"
  forall c: client_t do
    ((fetches[c].state = WAITING)
     = (exists e: entry_t do tracker[e].state != FREE & tracker[e].waiters[c] endexists))
    & forall d: entry_t do forall e: entry_t do
        d < e -> !(tracker[d].waiters[c] & tracker[e].waiters[c])
      endforall endforall
  endforall;

invariant "fill lines within the buffer"
  fill_lines_used() <= FILL_LINES;

liveness "every fetch returns and every command ends"
  command = NO_COMMAND & forall c: client_t do fetches[c].state = IDLE endforall;
