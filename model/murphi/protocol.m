-- miss, walk, fill, respond and invalidation messages of one page in one bank set

const
  REQUESTERS: 2;
  ENGINES: 2;
  PLACES: 4;

  -- each design rule below can be switched off to show the case it prevents
  JOIN_CLOSES_AT_TAKE: true;
  UNTAKEN_RESULTS_MARKED: true;
  RESTART_AFTER_RESPONSE: true;
  PTC_CLEAR_AT_ACCEPT: true;
  COVERED_WALK_CACHE_MISS: true;
  DRAIN_BEFORE_DONE: true;
  HOLD_READY_FOR_RESTART: true;

type
  requester_id: scalarset(REQUESTERS);
  engine_id: scalarset(ENGINES);
  place: 0..PLACES-1;
  count: 0..PLACES;

  level_t: enum {ROOT, DIRECTORY, LEAF};
  access_t: enum {LOAD, STORE};

  -- fresh: every page-table entry used was read after the change, or the level used was not changed
  translation: record
    fresh: boolean;
    chg: boolean;
  end;

  requester_t: record
    busy: boolean;
    access: access_t;
    tag: boolean;
  end;

  response_t: record
    valid: boolean;
    tag: boolean;
    xlat: translation;
    drain: boolean;
  end;

  entry_state: enum {FREE, WAITING, WALKING, PENDING, JOINED};
  entry_t: record
    state: entry_state;
    leader: requester_id;
    led: boolean;
    result: translation;
  end;

  command_op: enum {FILL, RESPOND, INVALIDATE};
  command_t: record
    op: command_op;
    port: requester_id;
    tag: boolean;
    xlat: translation;
  end;

  walk_state: enum {IDLE, PROBE_ROOT, READ_ROOT, PROBE_DIRECTORY, READ_DIRECTORY, READ_LEAF, SWAP, DONE};
  engine_t: record
    state: walk_state;
    owner: requester_id;
    access: access_t;
    fresh: boolean;
    new_leaf: boolean;
    chg: boolean;
    outstanding: boolean;
    reading: walk_state;
    served: boolean;
    reply_fresh: boolean;
    reply_chg: boolean;
    reply_ok: boolean;
    marked: boolean;
    restarts: 0..2;
  end;

  way_t: record
    valid: boolean;
    xlat: translation;
  end;

  cached_t: record
    valid: boolean;
    fresh: boolean;
  end;

var
  changed_level: level_t;
  changed: boolean;
  old_chg: boolean;
  new_chg: boolean;

  requester: array [requester_id] of requester_t;
  hit_path: array [requester_id] of response_t;
  return_path: array [requester_id] of response_t;
  miss_path: array [requester_id] of boolean;

  entry: array [requester_id] of entry_t;
  order: array [place] of command_t;
  order_count: count;
  bank_queue: array [place] of command_t;
  bank_count: count;
  way: array [0..1] of way_t;
  lru: 0..1;

  engine: array [engine_id] of engine_t;
  ptc: cached_t;
  walk_cache: cached_t;
  walk_cache_busy: boolean;

  sequencer_busy: boolean;
  accepted_after_change: boolean;
  bank_finished: boolean;
  clean: boolean;

-- functions

function level_new(l: level_t): boolean;
begin
  return l != changed_level | changed;
end;

procedure append_order(op: command_op; r: requester_id; x: translation);
begin
  assert order_count < PLACES "back end order list overflow";
  order[order_count].op := op;
  order[order_count].port := r;
  order[order_count].tag := requester[r].tag;
  order[order_count].xlat := x;
  order_count := order_count + 1;
end;

procedure append_invalidate();
begin
  assert order_count < PLACES "back end order list overflow";
  order[order_count].op := INVALIDATE;
  undefine order[order_count].port;
  undefine order[order_count].tag;
  undefine order[order_count].xlat;
  order_count := order_count + 1;
end;

procedure clear_engine(e: engine_id);
begin
  engine[e].state := IDLE;
  undefine engine[e].owner;
  undefine engine[e].access;
  undefine engine[e].fresh;
  undefine engine[e].new_leaf;
  undefine engine[e].chg;
  engine[e].outstanding := false;
  undefine engine[e].reading;
  engine[e].served := false;
  undefine engine[e].reply_fresh;
  undefine engine[e].reply_chg;
  undefine engine[e].reply_ok;
  engine[e].marked := false;
  engine[e].restarts := 0;
end;

procedure clear_response(var p: response_t);
begin
  p.valid := false;
  undefine p.tag;
  undefine p.xlat;
  p.drain := false;
end;

procedure issue_read(e: engine_id; s: walk_state);
begin
  -- with RESTART_AFTER_RESPONSE off, a read left over from before a restart answers this one
  if !engine[e].outstanding then
    engine[e].outstanding := true;
    engine[e].reading := s;
    engine[e].served := false;
  end;
  engine[e].state := s;
end;

procedure restart(e: engine_id);
begin
  cover "marked walk restarts" true;
  engine[e].marked := false;
  engine[e].restarts := engine[e].restarts + 1;
  engine[e].state := PROBE_ROOT;
  undefine engine[e].fresh;
  undefine engine[e].chg;
  if !engine[e].outstanding then
    undefine engine[e].new_leaf;
  end;
end;

function holding(): boolean;
begin
  return exists e: engine_id do engine[e].state != IDLE & engine[e].restarts > 0 endexists;
end;

ruleset l: level_t do
startstate "start"
begin
  changed_level := l;
  changed := false;
  old_chg := false;
  undefine new_chg;
  for r: requester_id do
    requester[r].busy := false;
    undefine requester[r].access;
    requester[r].tag := false;
    clear_response(hit_path[r]);
    clear_response(return_path[r]);
    miss_path[r] := false;
    entry[r].state := FREE;
    undefine entry[r].leader;
    undefine entry[r].led;
    undefine entry[r].result;
  end;
  for p: place do
    undefine order[p];
    undefine bank_queue[p];
  end;
  order_count := 0;
  bank_count := 0;
  for w: 0..1 do
    way[w].valid := false;
    undefine way[w].xlat;
  end;
  lru := 0;
  for e: engine_id do
    clear_engine(e);
  end;
  ptc.valid := false;
  undefine ptc.fresh;
  walk_cache.valid := false;
  undefine walk_cache.fresh;
  walk_cache_busy := false;
  sequencer_busy := false;
  accepted_after_change := false;
  bank_finished := false;
  clean := false;
end;
end;

-- the software changes the chosen level of the page tables once, at any time
rule "software changes a page-table entry"
  !changed
==>
begin
  changed := true;
  new_chg := false;
end;

-- lookups: the bank reads the set when the request arrives
ruleset r: requester_id; a: access_t do
  rule "lookup"
    !requester[r].busy
  ==>
  var hit: boolean;
  begin
    requester[r].busy := true;
    requester[r].access := a;
    requester[r].tag := !requester[r].tag;
    hit := false;
    for w: 0..1 do
      if way[w].valid & (a = LOAD | way[w].xlat.chg) then
        hit := true;
        hit_path[r].valid := true;
        hit_path[r].tag := requester[r].tag;
        hit_path[r].xlat := way[w].xlat;
        hit_path[r].drain := false;
        lru := 1 - w;
      end;
    end;
    if !hit then
      miss_path[r] := true;
    end;
  end;
end;

ruleset r: requester_id do
  rule "response reaches the requester"
    hit_path[r].valid | return_path[r].valid
  ==>
  var x: translation;
  var t: boolean;
  begin
    if hit_path[r].valid then
      x := hit_path[r].xlat;
      t := hit_path[r].tag;
      clear_response(hit_path[r]);
    else
      x := return_path[r].xlat;
      t := return_path[r].tag;
      clear_response(return_path[r]);
    end;
    if !requester[r].busy | t != requester[r].tag then
      error "response that no request expects";
    end;
    assert !(clean & !x.fresh) "stale translation after inv_done";
    cover "stale translation before inv_done" changed & !x.fresh;
    cover "fresh translation after inv_done" clean & x.fresh;
    requester[r].busy := false;
    undefine requester[r].access;
  end;
end;

-- miss queue
ruleset r: requester_id do
  rule "miss enters the queue"
    miss_path[r] & order_count < PLACES
  ==>
  var joined: boolean;
  begin
    miss_path[r] := false;
    if entry[r].state != FREE | !requester[r].busy then
      error "miss for an entry in use";
    end;
    joined := false;
    for l: requester_id do
      if !joined & l != r & entry[l].state != FREE & entry[l].led
         & requester[l].access = requester[r].access then
        if entry[l].state = WAITING | entry[l].state = WALKING then
          cover "miss joins a walk" true;
          joined := true;
          entry[r].state := JOINED;
          entry[r].leader := l;
          entry[r].led := false;
        elsif !JOIN_CLOSES_AT_TAKE & entry[l].state = PENDING then
          joined := true;
          append_order(RESPOND, r, entry[l].result);
          entry[r].state := PENDING;
          entry[r].leader := l;
          entry[r].led := false;
          entry[r].result := entry[l].result;
        end;
      end;
    end;
    if !joined then
      entry[r].state := WAITING;
      undefine entry[r].leader;
      entry[r].led := true;
    end;
  end;
end;

ruleset r: requester_id; e: engine_id do
  rule "walk starts"
    entry[r].state = WAITING & engine[e].state = IDLE
  ==>
  begin
    entry[r].state := WALKING;
    engine[e].state := PROBE_ROOT;
    engine[e].owner := r;
    engine[e].access := requester[r].access;
    engine[e].marked := false;
    engine[e].restarts := 0;
  end;
end;

-- back end takes a finished walk and lines up its commands
ruleset e: engine_id do
  rule "back end takes the walk result"
    engine[e].state = DONE & !engine[e].marked & order_count + REQUESTERS <= PLACES
  ==>
  var x: translation;
  var o: requester_id;
  begin
    o := engine[e].owner;
    if entry[o].state != WALKING then
      error "walk result for an entry that is not walking";
    end;
    x.fresh := engine[e].fresh;
    x.chg := engine[e].chg;
    append_order(FILL, o, x);
    entry[o].state := PENDING;
    entry[o].result := x;
    for j: requester_id do
      if entry[j].state = JOINED & entry[j].leader = o then
        append_order(RESPOND, j, x);
        entry[j].state := PENDING;
        entry[j].result := x;
      end;
    end;
    clear_engine(e);
  end;
end;

rule "back end sends a command"
  order_count > 0 & bank_count < PLACES
==>
var c: command_t;
begin
  c := order[0];
  for p: place do
    if p < PLACES - 1 then
      order[p] := order[p + 1];
    end;
  end;
  undefine order[PLACES - 1];
  order_count := order_count - 1;
  if c.op != INVALIDATE then
    if entry[c.port].state != PENDING then
      error "command for an entry that has no result";
    end;
    entry[c.port].state := FREE;
    undefine entry[c.port].leader;
    undefine entry[c.port].led;
    undefine entry[c.port].result;
  end;
  bank_queue[bank_count] := c;
  bank_count := bank_count + 1;
end;

rule "bank runs a command"
  bank_count > 0
==>
var c: command_t;
var target: 0..1;
var found: boolean;
begin
  c := bank_queue[0];
  for p: place do
    if p < PLACES - 1 then
      bank_queue[p] := bank_queue[p + 1];
    end;
  end;
  undefine bank_queue[PLACES - 1];
  bank_count := bank_count - 1;

  if c.op = INVALIDATE then
    if !sequencer_busy | bank_finished then
      error "invalidation command with no invalidation in progress";
    end;
    for w: 0..1 do
      way[w].valid := false;
      undefine way[w].xlat;
    end;
    bank_finished := true;
    cover "stale response waits for inv_done" exists r: requester_id do
      (hit_path[r].valid & !hit_path[r].xlat.fresh) | (return_path[r].valid & !return_path[r].xlat.fresh) endexists;
    if DRAIN_BEFORE_DONE then
      for r: requester_id do
        if hit_path[r].valid then hit_path[r].drain := true; end;
        if return_path[r].valid then return_path[r].drain := true; end;
      end;
    end;
  else
    if c.op = FILL then
      found := false;
      for w: 0..1 do
        if !found & way[w].valid then
          found := true;
          target := w;
        end;
      end;
      for w: 0..1 do
        if !found & !way[w].valid then
          found := true;
          target := w;
        end;
      end;
      if !found then
        target := lru;
      end;
      way[target].valid := true;
      way[target].xlat := c.xlat;
      lru := 1 - target;
    end;
    if return_path[c.port].valid then
      error "second result for one port";
    end;
    return_path[c.port].valid := true;
    return_path[c.port].tag := c.tag;
    return_path[c.port].xlat := c.xlat;
    return_path[c.port].drain := false;
  end;
end;

-- walker
ruleset e: engine_id do
  rule "process-table cache probe"
    engine[e].state = PROBE_ROOT & !engine[e].marked
  ==>
  begin
    engine[e].fresh := true;
    if ptc.valid then
      engine[e].fresh := ptc.fresh;
      engine[e].state := PROBE_DIRECTORY;
    else
      issue_read(e, READ_ROOT);
    end;
  end;

  rule "walk cache probe"
    engine[e].state = PROBE_DIRECTORY & !engine[e].marked
  ==>
  begin
    if walk_cache.valid & !(COVERED_WALK_CACHE_MISS & walk_cache_busy) then
      engine[e].fresh := engine[e].fresh & walk_cache.fresh;
      engine[e].new_leaf := engine[e].fresh;
      issue_read(e, READ_LEAF);
    else
      issue_read(e, READ_DIRECTORY);
    end;
  end;

  rule "l2 serves the request"
    engine[e].outstanding & !engine[e].served
  ==>
  var leaf_is_new: boolean;
  begin
    engine[e].served := true;
    switch engine[e].reading
    case READ_ROOT:
      engine[e].reply_fresh := level_new(ROOT);
    case READ_DIRECTORY:
      engine[e].reply_fresh := level_new(DIRECTORY);
    case READ_LEAF:
      if changed_level = LEAF then
        leaf_is_new := changed;
      else
        leaf_is_new := engine[e].new_leaf;
      end;
      engine[e].reply_fresh := level_new(LEAF);
      engine[e].new_leaf := leaf_is_new;
      if leaf_is_new then
        engine[e].reply_chg := new_chg;
      else
        engine[e].reply_chg := old_chg;
      end;
    case SWAP:
      -- the word compares equal only if the leaf read is still in place with C as read
      if engine[e].new_leaf then
        engine[e].reply_ok := !new_chg;
        if !new_chg then new_chg := true; end;
      else
        engine[e].reply_ok := !old_chg & !(changed_level = LEAF & changed);
        if engine[e].reply_ok then old_chg := true; end;
      end;
    else
      error "l2 request from an engine that reads nothing";
    end;
  end;

  rule "l2 response reaches the engine"
    engine[e].outstanding & engine[e].served
  ==>
  begin
    if engine[e].state != engine[e].reading & engine[e].state != PROBE_ROOT & engine[e].state != PROBE_DIRECTORY then
      error "l2 response taken by a later read of the same engine";
    end;
    engine[e].outstanding := false;
    undefine engine[e].reading;
    engine[e].served := false;
    if engine[e].marked & RESTART_AFTER_RESPONSE then
      restart(e);
    else
      switch engine[e].state
      case READ_ROOT:
        engine[e].fresh := engine[e].reply_fresh;
        ptc.valid := true;
        ptc.fresh := engine[e].reply_fresh;
        engine[e].state := PROBE_DIRECTORY;
      case READ_DIRECTORY:
        engine[e].fresh := engine[e].fresh & engine[e].reply_fresh;
        engine[e].new_leaf := engine[e].fresh;
        walk_cache.valid := true;
        walk_cache.fresh := engine[e].reply_fresh;
        issue_read(e, READ_LEAF);
      case READ_LEAF:
        engine[e].fresh := engine[e].fresh & engine[e].reply_fresh;
        engine[e].chg := engine[e].reply_chg;
        if engine[e].access = STORE & !engine[e].reply_chg then
          issue_read(e, SWAP);
        else
          engine[e].state := DONE;
        end;
      case SWAP:
        if engine[e].reply_ok then
          engine[e].chg := true;
          engine[e].state := DONE;
        else
          cover "compare-and-swap fails" true;
          issue_read(e, READ_LEAF);
        end;
      case PROBE_ROOT, PROBE_DIRECTORY, DONE:
        -- an identifier with no read outstanding: the response is dropped
        if RESTART_AFTER_RESPONSE then
          error "l2 response that the engine does not expect";
        end;
      else
        error "l2 response that the engine does not expect";
      end;
      undefine engine[e].reply_fresh;
      undefine engine[e].reply_chg;
      undefine engine[e].reply_ok;
    end;
  end;

  rule "marked walk restarts"
    engine[e].state != IDLE & engine[e].marked
    & (!engine[e].outstanding | !RESTART_AFTER_RESPONSE)
  ==>
  begin
    restart(e);
  end;
end;

-- invalidation sequencer
rule "invalidation accepted"
  !sequencer_busy & !(HOLD_READY_FOR_RESTART & holding()) & order_count < PLACES
==>
begin
  sequencer_busy := true;
  accepted_after_change := changed;
  bank_finished := false;
  for e: engine_id do
    if engine[e].state != IDLE & (UNTAKEN_RESULTS_MARKED | engine[e].state != DONE) then
      engine[e].marked := true;
    end;
  end;
  if changed_level = ROOT & PTC_CLEAR_AT_ACCEPT then
    ptc.valid := false;
    undefine ptc.fresh;
  end;
  walk_cache_busy := true;
  append_invalidate();
end;

rule "walk cache finishes the invalidation"
  walk_cache_busy
==>
begin
  walk_cache.valid := false;
  undefine walk_cache.fresh;
  if changed_level = ROOT & !PTC_CLEAR_AT_ACCEPT then
    ptc.valid := false;
    undefine ptc.fresh;
  end;
  walk_cache_busy := false;
end;

rule "inv_done"
  sequencer_busy & bank_finished & !walk_cache_busy
  & !(exists e: engine_id do engine[e].marked endexists)
  & !(exists r: requester_id do (hit_path[r].valid & hit_path[r].drain)
                              | (return_path[r].valid & return_path[r].drain) endexists)
==>
begin
  sequencer_busy := false;
  bank_finished := false;
  if accepted_after_change then
    clean := true;
  end;
  accepted_after_change := false;
end;

invariant "no page twice in a set"
  !(way[0].valid & way[1].valid);

invariant "walk restarted at most once"
  forall e: engine_id do engine[e].restarts <= 1 endforall;

liveness "every request answered and every invalidation done"
  !sequencer_busy & forall r: requester_id do !requester[r].busy endforall;
