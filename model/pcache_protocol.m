const
  WAYS: 2;
  PRIMS: 3;
  WAVES: 2;
  MAX_COUNT: 2;
  QUEUE_SIZE: 3;
  OUT_LIMIT: QUEUE_SIZE;
  LIST_SIZE: 3;
  BEATS: 2;
  INPUT_SIZE: 1;

  -- primitives per set named by: 0 no limit, 1 waves with lock requests outstanding,
  -- 2 those plus non-holding requesters, 3 every wave not launched
  WAYS_RULE: 3;
  COUNT_RULE: true;

type
  way_t: scalarset(WAYS);
  prim_t: scalarset(PRIMS);
  wave_t: scalarset(WAVES);
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  count_t: 0..MAX_COUNT;
  list_t: 0..LIST_SIZE;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  input_index_t: 0..INPUT_SIZE-1;
  input_count_t: 0..INPUT_SIZE;

  kind_t: enum { LOCK, PLAIN, LOCK_RELEASE, RELEASE };
  entry_state_t: enum { INVALID, PENDING, PENDING_SENT, VALID };
  waiter_t: enum { FILL_WAITER, COUNT_WAITER, VICTIM_WAITER };
  phase_t: enum { IDLE, BUILD, ALLOCATE, LAUNCHED };

  request_t: record
    wave: wave_t;
    prim: prim_t;
    kind: kind_t;
    stray: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    tag: prim_t;
    count: count_t;
    data: array [beat_t] of prim_t;
  end;

  waiter_rec_t: record
    request: request_t;
    kind: waiter_t;
    way: way_t;
    ready: boolean;
  end;

  wave_rec_t: record
    phase: phase_t;
    lock_todo: array [prim_t] of count_t;
    plain_todo: array [prim_t] of list_t;
    lock_out: array [prim_t] of count_t;
    plain_out: array [prim_t] of list_t;
    held: array [prim_t] of count_t;
    release_out: array [prim_t] of count_t;
  end;

  fill_rec_t: record
    prim: prim_t;
    beat: beat_count_t;
  end;

var
  ways: array [way_t] of entry_t;
  queue: array [queue_index_t] of waiter_rec_t;
  queue_count: queue_count_t;
  set_changed: boolean;
  input: array [input_index_t] of request_t;
  input_count: input_count_t;
  ring: array [way_t] of fill_rec_t;
  ring_active: way_t;
  waves: array [wave_t] of wave_rec_t;
  stray_out: boolean;
  stray_prim: prim_t;
  outstanding: 0..OUT_LIMIT;
  building: boolean;
  drain: boolean;

-- launcher bookkeeping

function names(w: wave_t; p: prim_t): boolean;
begin
  return waves[w].lock_todo[p] + waves[w].plain_todo[p] + waves[w].lock_out[p]
         + waves[w].plain_out[p] + waves[w].held[p] > 0;
end;

function has_locks(w: wave_t): boolean;
begin
  return exists p: prim_t do waves[w].lock_todo[p] + waves[w].lock_out[p] > 0 end;
end;

function list_length(w: wave_t): list_t;
var n: 0..PRIMS * (MAX_COUNT + LIST_SIZE);
begin
  n := 0;
  for p: prim_t do
    n := n + waves[w].lock_todo[p] + waves[w].plain_todo[p];
  end;
  return n;
end;

function unlaunched(w: wave_t): boolean;
begin
  return waves[w].phase = BUILD | waves[w].phase = ALLOCATE;
end;

function counts_prim(v: wave_t; q: prim_t; w: wave_t; p: prim_t; k: kind_t): boolean;
var
  named: boolean;
  requested: boolean;
begin
  if !unlaunched(v) then
    return false;
  end;
  named := names(v, q) | (v = w & q = p);
  if WAYS_RULE = 3 then
    return named;
  end;
  if named & (has_locks(v) | (v = w & k = LOCK)) then
    return true;
  end;
  requested := waves[v].lock_todo[q] + waves[v].lock_out[q] + waves[v].plain_todo[q]
               + waves[v].plain_out[q] > 0 | (v = w & q = p);
  return WAYS_RULE = 2 & requested & waves[v].held[q] = 0;
end;

function ways_rule(w: wave_t; p: prim_t; k: kind_t): boolean;
var n: 0..PRIMS;
begin
  if WAYS_RULE = 0 then
    return true;
  end;
  n := 0;
  for q: prim_t do
    if exists v: wave_t do counts_prim(v, q, w, p, k) end then
      n := n + 1;
    end;
  end;
  return n <= WAYS;
end;

function count_rule(w: wave_t; p: prim_t; k: kind_t): boolean;
var n: 0..WAVES * 3 * MAX_COUNT + 1;
begin
  if !COUNT_RULE | k != LOCK then
    return true;
  end;
  n := 1;
  for v: wave_t do
    if unlaunched(v) then
      n := n + waves[v].lock_todo[p] + waves[v].lock_out[p] + waves[v].held[p];
    end;
  end;
  return n <= MAX_COUNT;
end;

function holders(p: prim_t): 0..WAVES * 2 * MAX_COUNT;
var n: 0..WAVES * 2 * MAX_COUNT;
begin
  n := 0;
  for w: wave_t do
    n := n + waves[w].held[p] + waves[w].release_out[p];
  end;
  return n;
end;

procedure advance(w: wave_t);
begin
  if waves[w].phase = ALLOCATE & list_length(w) = 0
     & forall p: prim_t do waves[w].lock_out[p] + waves[w].plain_out[p] = 0 end then
    waves[w].phase := LAUNCHED;
  end;
  if waves[w].phase = LAUNCHED
     & forall p: prim_t do waves[w].held[p] + waves[w].release_out[p] = 0 end then
    waves[w].phase := IDLE;
  end;
end;

-- return port

procedure receive(r: request_t; failed: boolean; w: way_t);
begin
  if r.stray then
    assert "stray release returned without error" failed;
    assert "unexpected stray return" stray_out;
    stray_out := false;
    undefine stray_prim;
    cover "stray release error" true;
    return;
  end;

  assert "release error under the launcher rules" !failed;
  for b: beat_t do
    assert "return data undefined" !isundefined(ways[w].data[b]);
    assert "return carries another primitive" ways[w].data[b] = r.prim;
  end;

  switch r.kind
  case LOCK:
    assert "unexpected lock return" waves[r.wave].lock_out[r.prim] > 0;
    waves[r.wave].lock_out[r.prim] := waves[r.wave].lock_out[r.prim] - 1;
    waves[r.wave].held[r.prim] := waves[r.wave].held[r.prim] + 1;
    outstanding := outstanding - 1;
  case PLAIN, LOCK_RELEASE:
    assert "unexpected plain return" waves[r.wave].plain_out[r.prim] > 0;
    waves[r.wave].plain_out[r.prim] := waves[r.wave].plain_out[r.prim] - 1;
    outstanding := outstanding - 1;
  case RELEASE:
    assert "unexpected release return" waves[r.wave].release_out[r.prim] > 0;
    waves[r.wave].release_out[r.prim] := waves[r.wave].release_out[r.prim] - 1;
  end;
  advance(r.wave);
end;

-- miss queue

function victim_waiters(): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].kind = VICTIM_WAITER then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function is_head(i: queue_index_t): boolean;
begin
  return queue[i].kind = VICTIM_WAITER
         & forall j: queue_index_t do j >= i | queue[j].kind != VICTIM_WAITER end;
end;

function referenced(x: way_t): boolean;
begin
  return exists i: queue_index_t do
    i < queue_count & queue[i].kind != VICTIM_WAITER & queue[i].way = x
  end;
end;

function eligible(i: queue_index_t): boolean;
begin
  if i >= queue_count then
    return false;
  end;
  if queue[i].kind = FILL_WAITER then
    return ways[queue[i].way].state = VALID;
  end;
  if queue[i].kind = COUNT_WAITER then
    return queue[i].ready;
  end;
  return set_changed & is_head(i);
end;

function replay_ready(): boolean;
begin
  return exists i: queue_index_t do eligible(i) end;
end;

procedure queue_remove(i: queue_index_t);
begin
  for j: queue_index_t do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure queue_insert(position: queue_count_t; r: request_t; k: waiter_t);
begin
  assert "miss queue overflow" queue_count < QUEUE_SIZE;
  for j := QUEUE_SIZE - 1 to 1 by -1 do
    if j > position & j <= queue_count then
      queue[j] := queue[j - 1];
    end;
  end;
  queue[position].request := r;
  queue[position].kind := k;
  undefine queue[position].way;
  queue[position].ready := false;
  queue_count := queue_count + 1;
end;

procedure park_fill(r: request_t; position: queue_count_t; x: way_t);
begin
  queue_insert(position, r, FILL_WAITER);
  queue[position].way := x;
end;

-- tag stage

function victim_ok(x: way_t): boolean;
begin
  return ways[x].state = INVALID
         | (ways[x].state = VALID & ways[x].count = 0 & !referenced(x));
end;

-- a lock at the count limit waits for a release of its entry and holds the entry meanwhile
procedure park_count(r: request_t; position: queue_count_t; x: way_t);
begin
  queue_insert(position, r, COUNT_WAITER);
  queue[position].way := x;
end;

procedure park_victim(r: request_t; position: queue_count_t; head_retry: boolean;
                      var stayed: boolean);
begin
  if victim_waiters() = 0 | head_retry then
    set_changed := false;
  end;
  stayed := head_retry;
  queue_insert(position, r, VICTIM_WAITER);
end;

procedure tag_stage(r: request_t; head_retry: boolean; fill_replay: boolean;
                    position: queue_count_t; choice: way_t; var stayed: boolean);
var
  hit: boolean;
  w: way_t;
begin
  stayed := false;
  hit := false;
  for x: way_t do
    if ways[x].state != INVALID & ways[x].tag = r.prim then
      hit := true;
      w := x;
    end;
  end;

  if r.kind = RELEASE then
    if hit & ways[w].state = VALID & ways[w].count > 0 then
      ways[w].count := ways[w].count - 1;
      set_changed := true;
      for i: queue_index_t do
        if i < queue_count then
          if queue[i].kind = COUNT_WAITER & queue[i].way = w then
            queue[i].ready := true;
          end;
        end;
      end;
      receive(r, false, w);
    else
      receive(r, true, choice);
    end;
    return;
  end;

  if hit & ways[w].state = VALID then
    if r.kind != LOCK then
      receive(r, false, w);
    elsif victim_waiters() > 0 & !head_retry & !fill_replay then
      cover "lock hit queued behind victim waiters" true;
      park_victim(r, queue_count, false, stayed);
    elsif ways[w].count = MAX_COUNT then
      cover "lock count saturated" true;
      cover "victim head waits for its count" head_retry;
      cover "replay waits for its count" fill_replay;
      park_count(r, position, w);
    else
      assert "older victim waiter overtaken" head_retry | fill_replay | victim_waiters() = 0;
      ways[w].count := ways[w].count + 1;
      receive(r, false, w);
    end;
  elsif hit then
    park_fill(r, position, w);
  elsif victim_waiters() > 0 & !head_retry & !fill_replay then
    park_victim(r, queue_count, false, stayed);
  elsif victim_ok(choice) then
    assert "older victim waiter overtaken" head_retry | fill_replay | victim_waiters() = 0;
    ways[choice].state := PENDING;
    ways[choice].tag := r.prim;
    ways[choice].count := 0;
    undefine ways[choice].data;
    park_fill(r, position, choice);
  elsif exists x: way_t do victim_ok(x) end then
    assume "another victim chosen" false;
  else
    cover "miss without victim" true;
    park_victim(r, position, head_retry, stayed);
  end;
end;

procedure tidy();
begin
  if victim_waiters() = 0 then
    set_changed := false;
  end;
end;

-- fills

procedure bank_beat(x: way_t; b: beat_t; p: prim_t);
begin
  if ways[x].state != PENDING_SENT then
    cover "stale beat dropped" true;
    return;
  end;
  ways[x].data[b] := p;
  if b = BEATS - 1 then
    ways[x].state := VALID;
    set_changed := true;
  end;
end;

startstate "reset"
begin
  for x: way_t do
    ways[x].state := INVALID;
    undefine ways[x].tag;
    ways[x].count := 0;
    undefine ways[x].data;
    undefine ring[x].prim;
    ring[x].beat := 0;
  end;
  undefine queue;
  queue_count := 0;
  set_changed := false;
  undefine input;
  input_count := 0;
  undefine ring_active;
  for w: wave_t do
    waves[w].phase := IDLE;
    for p: prim_t do
      waves[w].lock_todo[p] := 0;
      waves[w].plain_todo[p] := 0;
      waves[w].lock_out[p] := 0;
      waves[w].plain_out[p] := 0;
      waves[w].held[p] := 0;
      waves[w].release_out[p] := 0;
    end;
  end;
  stray_out := false;
  undefine stray_prim;
  outstanding := 0;
  building := false;
  drain := false;
end;

-- launcher

ruleset w: wave_t do
  rule "wave begin"
    !building & !drain & waves[w].phase = IDLE
  ==>
  begin
    waves[w].phase := BUILD;
    building := true;
  end;

  rule "wave abandon"
    waves[w].phase = BUILD & list_length(w) = 0
  ==>
  begin
    waves[w].phase := IDLE;
    building := false;
  end;


  rule "wave admit"
    waves[w].phase = BUILD & list_length(w) > 0
  ==>
  begin
    waves[w].phase := ALLOCATE;
    building := false;
  end;
end;

ruleset w: wave_t; p: prim_t do
  rule "wave add lock"
    waves[w].phase = BUILD & list_length(w) < LIST_SIZE
    & waves[w].lock_todo[p] < MAX_COUNT
    & ways_rule(w, p, LOCK) & count_rule(w, p, LOCK)
    & !(stray_out & stray_prim = p)
  ==>
  begin
    waves[w].lock_todo[p] := waves[w].lock_todo[p] + 1;
  end;

  rule "wave add plain"
    waves[w].phase = BUILD & list_length(w) < LIST_SIZE
    & ways_rule(w, p, PLAIN)
  ==>
  begin
    waves[w].plain_todo[p] := waves[w].plain_todo[p] + 1;
  end;
end;

procedure send(w: wave_t; p: prim_t; k: kind_t);
begin
  input[input_count].wave := w;
  input[input_count].prim := p;
  input[input_count].kind := k;
  input[input_count].stray := false;
  input_count := input_count + 1;
end;

ruleset w: wave_t; p: prim_t do
  rule "launcher lock"
    !building & waves[w].phase = ALLOCATE & waves[w].lock_todo[p] > 0
    & outstanding < OUT_LIMIT & input_count < INPUT_SIZE
  ==>
  begin
    waves[w].lock_todo[p] := waves[w].lock_todo[p] - 1;
    waves[w].lock_out[p] := waves[w].lock_out[p] + 1;
    outstanding := outstanding + 1;
    send(w, p, LOCK);
  end;
end;

ruleset w: wave_t; p: prim_t; both: boolean do
  rule "launcher plain"
    !building & waves[w].phase = ALLOCATE & waves[w].plain_todo[p] > 0
    & outstanding < OUT_LIMIT & input_count < INPUT_SIZE
  ==>
  begin
    waves[w].plain_todo[p] := waves[w].plain_todo[p] - 1;
    waves[w].plain_out[p] := waves[w].plain_out[p] + 1;
    outstanding := outstanding + 1;
    send(w, p, both ? LOCK_RELEASE : PLAIN);
  end;
end;

ruleset w: wave_t; p: prim_t do
  rule "launcher release"
    !building & waves[w].phase = LAUNCHED & waves[w].held[p] > 0
    & input_count < INPUT_SIZE
  ==>
  begin
    waves[w].held[p] := waves[w].held[p] - 1;
    waves[w].release_out[p] := waves[w].release_out[p] + 1;
    send(w, p, RELEASE);
  end;
end;

-- a release that no wave owes, which must come back with error set
ruleset p: prim_t do
  rule "launcher stray release"
    !building & !drain & !stray_out & input_count < INPUT_SIZE
    & forall w: wave_t do
        waves[w].lock_todo[p] + waves[w].lock_out[p] + waves[w].held[p]
        + waves[w].release_out[p] = 0
      end
  ==>
  begin
    stray_out := true;
    stray_prim := p;
    undefine input[input_count].wave;
    input[input_count].prim := p;
    input[input_count].kind := RELEASE;
    input[input_count].stray := true;
    input_count := input_count + 1;
  end;
end;

-- bank

ruleset choice: way_t do
  rule "bank new request"
    !building & input_count > 0 & !replay_ready()
  ==>
  var
    r: request_t;
    stayed: boolean;
  begin
    r := input[0];
    for i: input_index_t do
      if i + 1 < input_count then
        input[i] := input[i + 1];
      end;
    end;
    input_count := input_count - 1;
    undefine input[input_count];
    tag_stage(r, false, false, queue_count, choice, stayed);
    tidy();
  end;
end;

ruleset i: queue_index_t; choice: way_t do
  rule "bank replay"
    !building & eligible(i)
  ==>
  var
    r: request_t;
    head: boolean;
    stayed: boolean;
  begin
    r := queue[i].request;
    head := queue[i].kind = VICTIM_WAITER;
    if !head then
      cover "fill waiter replays ahead of an older victim waiter"
        exists j: queue_index_t do j < i & queue[j].kind = VICTIM_WAITER end;
    end;
    queue_remove(i);
    if head then
      tag_stage(r, true, false, i, choice, stayed);
      if !stayed then
        set_changed := true;
      end;
    else
      set_changed := true;
      tag_stage(r, false, true, queue_count, choice, stayed);
    end;
    tidy();
  end;
end;

ruleset x: way_t do
  rule "bank fill request"
    !building & ways[x].state = PENDING
  ==>
  begin
    assert "fill request for a busy ring tag" isundefined(ring[x].prim);
    ways[x].state := PENDING_SENT;
    ring[x].prim := ways[x].tag;
    ring[x].beat := 0;
  end;

  rule "ring fill beat"
    !building & !isundefined(ring[x].prim)
    & (isundefined(ring_active) | ring_active = x)
  ==>
  begin
    assert "fill beat for an entry not pending" ways[x].state = PENDING_SENT;
    bank_beat(x, ring[x].beat, ring[x].prim);
    ring[x].beat := ring[x].beat + 1;
    if ring[x].beat = BEATS then
      undefine ring[x].prim;
      ring[x].beat := 0;
      undefine ring_active;
    else
      ring_active := x;
    end;
  end;
end;

-- a beat left over from before a reset, aimed at an entry whose fill is not yet requested
ruleset x: way_t do
  rule "ring stale beat"
    !building & !drain & ways[x].state = PENDING
  ==>
  begin
    bank_beat(x, 0, ways[x].tag);
  end;
end;

rule "register invalidate"
  !building & !drain & exists x: way_t do ways[x].state = VALID & victim_ok(x) end
==>
begin
  for x: way_t do
    if ways[x].state = VALID & victim_ok(x) then
      ways[x].state := INVALID;
      undefine ways[x].tag;
      undefine ways[x].data;
      set_changed := true;
    end;
  end;
  tidy();
end;

-- request bookkeeping

function bookkeeping_ok(): boolean;
var
  requests: 0..WAVES * PRIMS * (2 * MAX_COUNT + LIST_SIZE) + 1;
  counted_out: 0..WAVES * PRIMS * (MAX_COUNT + LIST_SIZE);
begin
  requests := stray_out ? 1 : 0;
  counted_out := 0;
  for w: wave_t do
    for p: prim_t do
      requests := requests + waves[w].release_out[p];
      counted_out := counted_out + waves[w].lock_out[p] + waves[w].plain_out[p];
    end;
  end;
  return counted_out = outstanding & requests + outstanding = input_count + queue_count;
end;

-- properties

function ownership_ok(): boolean;
var
  n: 0..WAVES * 2 * MAX_COUNT;
  found: boolean;
begin
  for q: prim_t do
    n := holders(q);
    found := false;
    for x: way_t do
      if ways[x].state = VALID & ways[x].tag = q then
        if ways[x].count != n then
          return false;
        end;
        found := true;
      end;
    end;
    if n != 0 & !found then
      return false;
    end;
  end;
  return forall x: way_t do ways[x].state = VALID | ways[x].count = 0 end;
end;

invariant "locked entry kept"
  ownership_ok();

invariant "referenced entry kept"
  forall i: queue_index_t do
    i >= queue_count | queue[i].kind = VICTIM_WAITER
    | (ways[queue[i].way].state != INVALID & ways[queue[i].way].tag = queue[i].request.prim)
  end;

invariant "pending entry has a fill waiter"
  forall x: way_t do
    (ways[x].state != PENDING & ways[x].state != PENDING_SENT) | referenced(x)
  end;

invariant "one entry per primitive"
  forall x: way_t do forall y: way_t do
    x = y | ways[x].state = INVALID | ways[y].state = INVALID | ways[x].tag != ways[y].tag
  end end;

invariant "every request held exactly once"
  bookkeeping_ok();

function drained(): boolean;
begin
  return !stray_out & forall w: wave_t do waves[w].phase = IDLE end;
end;

-- from any state, stop new work and require that everything completes
rule "drain begin"
  !drain & !building
==>
begin
  drain := true;
end;

rule "drain done"
  drain & drained()
==>
begin
end;
