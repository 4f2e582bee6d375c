const
  WAYS: 2;
  PRIMS: 3;
  WAVES: 2;
  MAX_COUNT: 2;
  QUEUE_SIZE: 2;
  OUT_LIMIT: QUEUE_SIZE;
  LIST_SIZE: 2;
  SLOTS: 2;
  SLOT_BEATS: 2;
  INPUT_SIZE: 2;
  RETURN_SIZE: 2;

  -- primitives per set named by: 0 no limit, 1 waves with lock requests outstanding,
  -- 2 those plus non-holding requesters, 3 every wave not launched
  WAYS_RULE: 3;
  COUNT_RULE: true;

  -- count waiters of an entry readied by a release: 0 every one, newest replayed first,
  -- 1 the first, 2 the first, and the next whenever the first leaves below the limit
  READY_RULE: 2;

  -- a new lock or victim head retry of an entry with count waiters joins them below the limit
  JOIN_RULE: true;

  -- stray releases, invalidates, stale beats, gaps between beats, fill request stalls
  FULL_ENVIRONMENT: true;
  PROGRESS: true;

type
  way_t: scalarset(WAYS);
  prim_t: scalarset(PRIMS);
  wave_t: scalarset(WAVES);
  slot_t: 0..SLOTS-1;
  slot_beat_t: 0..SLOT_BEATS-1;
  fill_beat_t: 0..SLOTS * SLOT_BEATS;
  count_t: 0..MAX_COUNT;
  list_t: 0..LIST_SIZE;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  input_index_t: 0..INPUT_SIZE-1;
  input_count_t: 0..INPUT_SIZE;
  return_index_t: 0..RETURN_SIZE-1;
  return_count_t: 0..RETURN_SIZE;

  kind_t: enum { LOCK, PLAIN, LOCK_RELEASE, RELEASE };
  entry_state_t: enum { INVALID, PENDING, PENDING_SENT, VALID };
  waiter_t: enum { FILL_WAITER, COUNT_WAITER, VICTIM_WAITER };
  phase_t: enum { IDLE, BUILD, ALLOCATE, LAUNCHED };
  op_t: enum { OP_IDLE, OP_FILL_WRITE, OP_INVALIDATE, OP_REPLAY, OP_REQUEST };
  access_t: enum { ACCESS_READ, ACCESS_WRITE, ACCESS_ERROR };
  response_t: enum { RESPONSE_NONE, RESPONSE_BEAT, RESPONSE_STALE };
  outcome_t: enum { RETURNED, PARKED_FILL, PARKED_COUNT, PARKED_VICTIM_HOME, PARKED_VICTIM_TAIL };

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
  end;

  waiter_rec_t: record
    request: request_t;
    kind: waiter_t;
    way: way_t;
    ready: boolean;
    rank: queue_index_t;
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

  return_rec_t: record
    request: request_t;
    failed: boolean;
    filled: boolean;
    data_ok: boolean;
  end;

  address_rec_t: record
    valid: boolean;
    access: access_t;
    way: way_t;
    slot: slot_t;
    data: prim_t;
  end;

  macro_rec_t: record
    valid: boolean;
    data_ok: boolean;
  end;

  fill_write_rec_t: record
    valid: boolean;
    way: way_t;
    slot: slot_t;
    data: prim_t;
  end;

  ring_rec_t: record
    prim: prim_t;
    beat: fill_beat_t;
  end;

var
  -- top and launcher
  waves: array [wave_t] of wave_rec_t;
  stray_out: boolean;
  stray_prim: prim_t;
  outstanding: 0..OUT_LIMIT;
  building: boolean;
  drain: boolean;
  port_valid: boolean;
  port: request_t;
  credits: 0..INPUT_SIZE;

  -- bank
  input: array [input_index_t] of request_t;
  input_count: input_count_t;
  credit_pulse: boolean;
  ways: array [way_t] of entry_t;
  sram: array [way_t] of array [slot_t] of prim_t;
  queue: array [queue_index_t] of waiter_rec_t;
  queue_count: queue_count_t;
  set_changed: boolean;
  replay_valid: boolean;
  replay_position: queue_index_t;
  invalidate_pending: boolean;
  address: address_rec_t;
  macro: macro_rec_t;
  returns: array [return_index_t] of return_rec_t;
  return_count: return_count_t;
  fill_request_valid: boolean;
  fill_request_way: way_t;
  gather_way: way_t;
  gather_beat: fill_beat_t;
  gather_data: prim_t;
  fill_write: fill_write_rec_t;

  -- primitive ring
  ring: array [way_t] of ring_rec_t;
  ring_active: way_t;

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

procedure receive(r: return_rec_t);
begin
  cover "stray release error" r.request.stray | !FULL_ENVIRONMENT;
  if r.request.stray then
    assert "stray release returned without error" r.failed;
    assert "unexpected stray return" stray_out;
    stray_out := false;
    undefine stray_prim;
    return;
  end;

  assert "release error under the launcher rules" !r.failed;
  assert "return carries another primitive" r.data_ok;

  switch r.request.kind
  case LOCK:
    assert "unexpected lock return" waves[r.request.wave].lock_out[r.request.prim] > 0;
    waves[r.request.wave].lock_out[r.request.prim] := waves[r.request.wave].lock_out[r.request.prim] - 1;
    waves[r.request.wave].held[r.request.prim] := waves[r.request.wave].held[r.request.prim] + 1;
    outstanding := outstanding - 1;
  case PLAIN, LOCK_RELEASE:
    assert "unexpected plain return" waves[r.request.wave].plain_out[r.request.prim] > 0;
    waves[r.request.wave].plain_out[r.request.prim] := waves[r.request.wave].plain_out[r.request.prim] - 1;
    outstanding := outstanding - 1;
  case RELEASE:
    assert "unexpected release return" waves[r.request.wave].release_out[r.request.prim] > 0;
    waves[r.request.wave].release_out[r.request.prim] := waves[r.request.wave].release_out[r.request.prim] - 1;
  end;
  advance(r.request.wave);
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
  undefine queue[position].rank;
  queue_count := queue_count + 1;
end;

-- replay selection, one cycle ahead of the tag stage
function select_replay(busy: boolean; busy_position: queue_index_t): queue_count_t;
begin
  for i: queue_index_t do
    if i < queue_count & !(busy & i = busy_position) then
      if queue[i].kind = FILL_WAITER then
        if ways[queue[i].way].state = VALID then
          return i;
        end;
      elsif queue[i].kind = COUNT_WAITER then
        if queue[i].ready
           & !(READY_RULE = 0
               & exists j: queue_index_t do
                   j > i & j < queue_count & !(busy & j = busy_position)
                   & queue[j].kind = COUNT_WAITER & queue[j].way = queue[i].way & queue[j].ready
                 end) then
          return i;
        end;
      elsif set_changed & is_head(i) then
        return i;
      end;
    end;
  end;
  return QUEUE_SIZE;
end;

-- tag stage

function victim_ok(x: way_t): boolean;
begin
  return ways[x].state = INVALID
         | (ways[x].state = VALID & ways[x].count = 0 & !referenced(x));
end;

procedure reserve(r: request_t; failed: boolean; x: way_t);
begin
  assert "return queue overrun" return_count < RETURN_SIZE;
  returns[return_count].request := r;
  returns[return_count].failed := failed;
  returns[return_count].filled := false;
  undefine returns[return_count].data_ok;
  return_count := return_count + 1;
  address.valid := true;
  if failed then
    address.access := ACCESS_ERROR;
  else
    address.access := ACCESS_READ;
    address.way := x;
    address.data := r.prim;
  end;
end;

procedure park_fill(r: request_t; position: queue_count_t; x: way_t; var outcome: outcome_t);
begin
  queue_insert(position, r, FILL_WAITER);
  queue[position].way := x;
  outcome := PARKED_FILL;
end;

-- count waiters of way x ahead of queue position limit
function count_waiters(x: way_t; limit: queue_count_t): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < limit then
      if queue[i].kind = COUNT_WAITER & queue[i].way = x then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a lock at the count limit, or one that joins, waits for a release of its entry and holds
-- the entry meanwhile, behind the count waiters already queued
procedure park_count(r: request_t; position: queue_count_t; x: way_t; var outcome: outcome_t);
var rank: queue_count_t;
begin
  rank := count_waiters(x, queue_count);
  queue_insert(position, r, COUNT_WAITER);
  queue[position].way := x;
  queue[position].rank := rank;
  outcome := PARKED_COUNT;
end;

procedure park_victim(r: request_t; position: queue_count_t; head_retry: boolean;
                      var outcome: outcome_t);
begin
  if victim_waiters() = 0 | head_retry then
    set_changed := false;
  end;
  queue_insert(position, r, VICTIM_WAITER);
  outcome := head_retry ? PARKED_VICTIM_HOME : PARKED_VICTIM_TAIL;
end;

procedure tag_stage(r: request_t; head_retry: boolean; fill_replay: boolean;
                    position: queue_count_t; choice: way_t; var outcome: outcome_t);
var
  hit: boolean;
  w: way_t;
begin
  outcome := RETURNED;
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
          if queue[i].kind = COUNT_WAITER & queue[i].way = w
             & (READY_RULE = 0 | queue[i].rank = 0) then
            queue[i].ready := true;
          end;
        end;
      end;
      reserve(r, false, w);
    else
      reserve(r, true, choice);
    end;
    return;
  end;

  if hit & ways[w].state = VALID then
    if r.kind != LOCK then
      reserve(r, false, w);
    elsif victim_waiters() > 0 & !head_retry & !fill_replay then
      cover "lock hit queued behind victim waiters" true;
      park_victim(r, queue_count, false, outcome);
    elsif ways[w].count = MAX_COUNT then
      cover "lock count saturated" true;
      cover "victim head waits for its count" head_retry | QUEUE_SIZE < 3 | LIST_SIZE < 3;
      cover "replay waits for its count" fill_replay | (JOIN_RULE & READY_RULE = 2);
      park_count(r, position, w, outcome);
    elsif JOIN_RULE & !fill_replay & count_waiters(w, queue_count) > 0 then
      cover "lock joins count waiters below the limit" true;
      cover "victim head joins count waiters below the limit"
        head_retry | QUEUE_SIZE < 3 | LIST_SIZE < 3;
      park_count(r, position, w, outcome);
    else
      assert "older victim waiter overtaken" head_retry | fill_replay | victim_waiters() = 0;
      ways[w].count := ways[w].count + 1;
      reserve(r, false, w);
    end;
  elsif hit then
    park_fill(r, position, w, outcome);
  elsif victim_waiters() > 0 & !head_retry & !fill_replay then
    park_victim(r, queue_count, false, outcome);
  elsif victim_ok(choice) then
    assert "older victim waiter overtaken" head_retry | fill_replay | victim_waiters() = 0;
    ways[choice].state := PENDING;
    ways[choice].tag := r.prim;
    ways[choice].count := 0;
    undefine sram[choice];
    park_fill(r, position, choice, outcome);
  elsif exists x: way_t do victim_ok(x) end then
    assume "another victim chosen" false;
  else
    cover "miss without victim" true;
    park_victim(r, head_retry ? position : queue_count, head_retry, outcome);
  end;
end;

-- a count waiter took the count. the next one is readied at once if the count is still
-- below the limit, because a second release may have come while the first waited.
procedure count_leave(x: way_t);
begin
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].kind = COUNT_WAITER & queue[i].way = x then
        queue[i].rank := queue[i].rank - 1;
        if READY_RULE = 2 & queue[i].rank = 0 & ways[x].count < MAX_COUNT then
          cover "next count waiter readied at once" true;
          queue[i].ready := true;
        end;
      end;
    end;
  end;
end;

procedure tidy();
begin
  if victim_waiters() = 0 then
    set_changed := false;
  end;
end;

-- one core clock cycle
procedure clock(pop: boolean; ready: boolean; response: response_t; response_way: way_t;
                choice: way_t; pick: way_t);
var
  op: op_t;
  replay_at: queue_index_t;
  next_replay: queue_count_t;
  r: request_t;
  waiter: waiter_rec_t;
  arrival: queue_count_t;
  head: boolean;
  outcome: outcome_t;
  left: boolean;
  free: boolean;
  accepted: boolean;
  pulse: boolean;
begin
  -- return queue head taken by the top
  free := return_count < RETURN_SIZE;
  if pop & return_count > 0 then
    if returns[0].filled then
      receive(returns[0]);
      for i: return_index_t do
        if i + 1 < return_count then
          returns[i] := returns[i + 1];
        end;
      end;
      return_count := return_count - 1;
      undefine returns[return_count];
    end;
  end;

  -- bank return register
  if macro.valid then
    for i: return_index_t do
      if i < return_count then
        if !returns[i].filled & (i = 0 | returns[i - 1].filled) then
          returns[i].filled := true;
          returns[i].data_ok := macro.data_ok;
        end;
      end;
    end;
  end;

  -- sram access
  if address.valid & address.access = ACCESS_WRITE then
    sram[address.way][address.slot] := address.data;
  end;
  macro.valid := address.valid & address.access != ACCESS_WRITE;
  if macro.valid then
    macro.data_ok := address.access = ACCESS_ERROR
      | forall s: slot_t do
          !isundefined(sram[address.way][s]) & sram[address.way][s] = address.data
        end;
  else
    undefine macro.data_ok;
  end;
  undefine address;
  address.valid := false;

  -- fill request port, from the tag store as it stood at the clock edge
  accepted := false;
  if fill_request_valid & ready then
    assert "fill request for a busy ring tag" isundefined(ring[fill_request_way].prim);
    ways[fill_request_way].state := PENDING_SENT;
    ring[fill_request_way].prim := ways[fill_request_way].tag;
    ring[fill_request_way].beat := 0;
    fill_request_valid := false;
    undefine fill_request_way;
    accepted := true;
  end;
  if !fill_request_valid & !accepted then
    if ways[pick].state = PENDING then
      fill_request_valid := true;
      fill_request_way := pick;
    end;
  end;

  -- tag stage op, fill write first
  if fill_write.valid then
    op := OP_FILL_WRITE;
  elsif invalidate_pending then
    op := OP_INVALIDATE;
  elsif replay_valid & free then
    op := OP_REPLAY;
  elsif input_count > 0 & free then
    op := OP_REQUEST;
  else
    op := OP_IDLE;
  end;

  if op = OP_REPLAY then
    replay_at := replay_position;
  end;
  next_replay := select_replay(op = OP_REPLAY, replay_at);

  left := false;
  pulse := credit_pulse;
  credit_pulse := false;
  switch op
  case OP_FILL_WRITE:
    assert "fill write to an entry not pending" ways[fill_write.way].state = PENDING_SENT;
    address.valid := true;
    address.access := ACCESS_WRITE;
    address.way := fill_write.way;
    address.slot := fill_write.slot;
    address.data := fill_write.data;
    if fill_write.slot = SLOTS - 1 then
      ways[fill_write.way].state := VALID;
      set_changed := true;
    end;
    undefine fill_write;
    fill_write.valid := false;

  case OP_INVALIDATE:
    for x: way_t do
      if ways[x].state = VALID & victim_ok(x) then
        ways[x].state := INVALID;
        undefine ways[x].tag;
        set_changed := true;
      end;
    end;
    invalidate_pending := false;

  case OP_REPLAY:
    assert "replay selection out of date"
      replay_at < queue_count
      & (queue[replay_at].kind = FILL_WAITER
         -> ways[queue[replay_at].way].state = VALID)
      & (queue[replay_at].kind = COUNT_WAITER
         -> queue[replay_at].ready & ways[queue[replay_at].way].state = VALID)
      & (queue[replay_at].kind = VICTIM_WAITER -> is_head(replay_at) & set_changed);
    waiter := queue[replay_at];
    r := waiter.request;
    head := waiter.kind = VICTIM_WAITER;
    if !head then
      cover "fill waiter replays ahead of an older victim waiter"
        QUEUE_SIZE < 3 | LIST_SIZE < 3
        | exists j: queue_index_t do j < replay_at & queue[j].kind = VICTIM_WAITER end;
    end;
    queue_remove(replay_at);
    arrival := replay_at;
    if head then
      tag_stage(r, true, false, replay_at, choice, outcome);
      left := outcome = RETURNED;
      if outcome != PARKED_VICTIM_HOME then
        set_changed := true;
      end;
    else
      set_changed := true;
      tag_stage(r, false, true, replay_at, choice, outcome);
      left := outcome = RETURNED;

      -- unreachable while the launcher keeps the lock count rule
      assert "fill waiter finds its count at the limit"
        waiter.kind != FILL_WAITER | outcome != PARKED_COUNT;

      -- unreachable while only the first count waiter is ready and later locks join behind it
      assert "ready count waiter finds its count at the limit"
        !(JOIN_RULE & READY_RULE = 2) | waiter.kind != COUNT_WAITER | outcome != PARKED_COUNT;

      if waiter.kind = COUNT_WAITER then
        if left then
          assert "count waiter passed an older one of its entry"
            forall j: queue_index_t do
              j >= replay_at | queue[j].kind != COUNT_WAITER | queue[j].way != waiter.way
            end;
          count_leave(waiter.way);
        else
          queue[replay_at].rank := waiter.rank;
        end;
      end;
    end;

  case OP_REQUEST:
    r := input[0];
    for i: input_index_t do
      if i + 1 < input_count then
        input[i] := input[i + 1];
      end;
    end;
    input_count := input_count - 1;
    undefine input[input_count];
    credit_pulse := true;
    arrival := queue_count;
    tag_stage(r, false, false, queue_count, choice, outcome);

  case OP_IDLE:
  end;

  -- no lock takes the count ahead of an older count waiter of its primitive
  if op = OP_REPLAY | op = OP_REQUEST then
    if r.kind = LOCK & outcome = RETURNED then
      assert "lock passed a waiting lock of its primitive"
        forall j: queue_index_t do
          j >= arrival | queue[j].kind != COUNT_WAITER | queue[j].request.prim != r.prim
        end;
    end;
  end;
  tidy();

  -- selection register, corrected for the entry that left
  if left & next_replay < QUEUE_SIZE & next_replay > replay_at then
    next_replay := next_replay - 1;
  end;
  if next_replay < QUEUE_SIZE then
    replay_valid := true;
    replay_position := next_replay;
  else
    replay_valid := false;
    undefine replay_position;
  end;

  -- fill beats from the primitive ring, gathered by the bank's own beat count
  if response = RESPONSE_BEAT then
    assert "fill beat for an entry not pending" ways[response_way].state = PENDING_SENT;
    if gather_beat = 0 then
      gather_way := response_way;
    else
      assert "fill beats interleaved" gather_way = response_way;
    end;
    if gather_beat % SLOT_BEATS = 0 then
      gather_data := ring[response_way].prim;
    end;
    if (gather_beat + 1) % SLOT_BEATS = 0 then
      assert "fill write overrun" !fill_write.valid;
      fill_write.valid := true;
      fill_write.way := response_way;
      fill_write.slot := gather_beat / SLOT_BEATS;
      fill_write.data := gather_data;
      undefine gather_data;
    end;
    if gather_beat + 1 = SLOTS * SLOT_BEATS then
      gather_beat := 0;
      undefine gather_way;
    else
      gather_beat := gather_beat + 1;
    end;

    ring[response_way].beat := ring[response_way].beat + 1;
    if ring[response_way].beat = SLOTS * SLOT_BEATS then
      undefine ring[response_way];
      ring[response_way].beat := 0;
      undefine ring_active;
    else
      ring_active := response_way;
    end;
  end;
  cover "stale beat dropped" response = RESPONSE_STALE | !FULL_ENVIRONMENT;

  -- input buffer and credits
  if pulse then
    credits := credits + 1;
  end;
  if port_valid then
    assert "input buffer overrun" input_count < INPUT_SIZE;
    input[input_count] := port;
    input_count := input_count + 1;
    port_valid := false;
    undefine port;
  end;
end;

startstate "reset"
begin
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
  port_valid := false;
  undefine port;
  credits := INPUT_SIZE;

  undefine input;
  input_count := 0;
  credit_pulse := false;
  for x: way_t do
    ways[x].state := INVALID;
    undefine ways[x].tag;
    ways[x].count := 0;
    undefine ring[x].prim;
    ring[x].beat := 0;
  end;
  undefine sram;
  undefine queue;
  queue_count := 0;
  set_changed := false;
  replay_valid := false;
  undefine replay_position;
  invalidate_pending := false;
  undefine address;
  address.valid := false;
  undefine macro;
  macro.valid := false;
  undefine returns;
  return_count := 0;
  fill_request_valid := false;
  undefine fill_request_way;
  undefine gather_way;
  gather_beat := 0;
  undefine gather_data;
  undefine fill_write;
  fill_write.valid := false;
  undefine ring_active;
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
  port_valid := true;
  port.wave := w;
  port.prim := p;
  port.kind := k;
  port.stray := false;
  credits := credits - 1;
end;

ruleset w: wave_t; p: prim_t do
  rule "launcher lock"
    !building & !port_valid & credits > 0 & waves[w].phase = ALLOCATE
    & waves[w].lock_todo[p] > 0 & outstanding < OUT_LIMIT
  ==>
  begin
    waves[w].lock_todo[p] := waves[w].lock_todo[p] - 1;
    waves[w].lock_out[p] := waves[w].lock_out[p] + 1;
    outstanding := outstanding + 1;
    send(w, p, LOCK);
  end;

  rule "launcher plain"
    !building & !port_valid & credits > 0 & waves[w].phase = ALLOCATE
    & waves[w].plain_todo[p] > 0 & outstanding < OUT_LIMIT
  ==>
  begin
    waves[w].plain_todo[p] := waves[w].plain_todo[p] - 1;
    waves[w].plain_out[p] := waves[w].plain_out[p] + 1;
    outstanding := outstanding + 1;
    send(w, p, PLAIN);
  end;

  rule "launcher release"
    !building & !port_valid & credits > 0 & waves[w].phase = LAUNCHED
    & waves[w].held[p] > 0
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
    FULL_ENVIRONMENT & !building & !drain & !port_valid & credits > 0 & !stray_out
    & victim_waiters() > 0
    & forall w: wave_t do
        waves[w].lock_todo[p] + waves[w].lock_out[p] + waves[w].held[p]
        + waves[w].release_out[p] = 0
      end
  ==>
  begin
    stray_out := true;
    stray_prim := p;
    port_valid := true;
    undefine port.wave;
    port.prim := p;
    port.kind := RELEASE;
    port.stray := true;
    credits := credits - 1;
  end;
end;

rule "register invalidate"
  FULL_ENVIRONMENT & !building & !drain & !invalidate_pending
  & exists x: way_t do ways[x].state = PENDING | ways[x].state = PENDING_SENT end
==>
begin
  invalidate_pending := true;
end;

-- clock with the ring and the return network as they choose
ruleset pop: boolean; ready: boolean; response: response_t; response_way: way_t;
        choice: way_t; pick: way_t do
  rule "clock"
    !building
    & (pop -> return_count > 0 & returns[0].filled)
    & (ready -> fill_request_valid)
    & (!FULL_ENVIRONMENT -> ready = fill_request_valid)
    & (response = RESPONSE_NONE -> response_way = choice)
    & (!fill_request_valid & exists x: way_t do ways[x].state = PENDING end
       ? ways[pick].state = PENDING
       : pick = choice)
    & (!FULL_ENVIRONMENT & response = RESPONSE_NONE -> isundefined(ring_active))
    & (response = RESPONSE_BEAT ->
         !isundefined(ring[response_way].prim)
         & (isundefined(ring_active) | ring_active = response_way))
    & (response = RESPONSE_STALE ->
         FULL_ENVIRONMENT & !drain & ways[response_way].state = PENDING)
    & (drain -> (return_count > 0 & returns[0].filled -> pop)
                & (fill_request_valid -> ready)
                & (response = RESPONSE_BEAT
                   | forall x: way_t do isundefined(ring[x].prim) end))
  ==>
  begin
    clock(pop, ready, response, response_way, choice, pick);
  end;
end;

-- progress

function drained(): boolean;
begin
  return !stray_out & forall w: wave_t do waves[w].phase = IDLE end;
end;

rule "drain begin"
  PROGRESS & !drain & !building
==>
begin
  drain := true;
end;

rule "drain end"
  drain & drained()
==>
begin
  drain := false;
end;

-- properties

function in_flight(p: prim_t): -RETURN_SIZE..RETURN_SIZE;
var n: -RETURN_SIZE..RETURN_SIZE;
begin
  n := 0;
  for i: return_index_t do
    if i < return_count then
      if !returns[i].failed & returns[i].request.prim = p then
        if returns[i].request.kind = LOCK then
          n := n + 1;
        elsif returns[i].request.kind = RELEASE then
          n := n - 1;
        end;
      end;
    end;
  end;
  return n;
end;

function holders(p: prim_t): -RETURN_SIZE..WAVES * 2 * MAX_COUNT + RETURN_SIZE;
var n: -RETURN_SIZE..WAVES * 2 * MAX_COUNT + RETURN_SIZE;
begin
  n := in_flight(p);
  for w: wave_t do
    n := n + waves[w].held[p] + waves[w].release_out[p];
  end;
  return n;
end;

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
  return counted_out = outstanding
         & requests + outstanding
           = (port_valid ? 1 : 0) + input_count + queue_count + return_count
         & credits + input_count + (port_valid ? 1 : 0) + (credit_pulse ? 1 : 0) = INPUT_SIZE;
end;

function ownership_ok(): boolean;
var
  n: -RETURN_SIZE..WAVES * 2 * MAX_COUNT + RETURN_SIZE;
  found: boolean;
begin
  for p: prim_t do
    n := holders(p);
    found := false;
    for x: way_t do
      if ways[x].state = VALID & ways[x].tag = p then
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

invariant "count waiters ranked in arrival order"
  forall i: queue_index_t do
    i >= queue_count | queue[i].kind != COUNT_WAITER | queue[i].rank = count_waiters(queue[i].way, i)
  end;

invariant "one entry per primitive"
  forall x: way_t do forall y: way_t do
    x = y | ways[x].state = INVALID | ways[y].state = INVALID | ways[x].tag != ways[y].tag
  end end;

invariant "every request held exactly once"
  bookkeeping_ok();
