-- bank pipeline cycle by cycle: pages p, q and r in one set of two ways, and a second set that only a sweep visits

const
  PLACES: 2;
  RUN_LIMIT: 4;
  DONE_DELAY: 3;
  WAIT_LIMIT: 7;

  -- each design rule below can be switched off to show the case it prevents
  FILL1_WAITS_FOR_WAY: true;
  SWEEP_LOOKUPS_MISS: true;

type
  set_id: 0..1;
  way_id: 0..1;
  page_t: enum {P, Q, R};
  kind_t: enum {ADDRESS, PROCESS};
  op_t: enum {NONE, LOOKUP, FILL0, FILL1, RESPOND, INV_SET, SWEEP};
  phase_t: enum {BEFORE, SENDING, AFTER};
  out_t: enum {IDLE, HIT, MISS, RESULT};

  stored_t: record
    page: page_t;
    old: boolean;
  end;

  -- old: the translation was read before the invalidation was accepted
  command_t: record
    op: op_t;
    page: page_t;
    old: boolean;
    set: set_id;
    last: boolean;
  end;

  stage_t: record
    op: op_t;
    page: page_t;
    old: boolean;
    set: set_id;
    last: boolean;
    seen: array [way_id] of boolean;
    hit: boolean;
  end;

  port_t: record
    kind: out_t;
    page: page_t;
    old: boolean;
  end;

var
  kind: kind_t;

  f2: stage_t;
  b1: stage_t;
  b2: stage_t;
  b3: stage_t;
  b4: port_t;
  f3: port_t;

  sram: array [set_id] of array [way_id] of stored_t;
  valid: array [set_id] of array [way_id] of boolean;
  lru: array [set_id] of way_id;

  cmd_in: command_t;
  queue: array [0..PLACES-1] of command_t;
  queue_count: 0..PLACES;
  head_wait: 0..WAIT_LIMIT;
  fill_way: way_id;
  fill_ready: boolean;
  sweeping: boolean;

  slot_req: boolean;
  slot_seen: boolean;
  run_count: 0..RUN_LIMIT;

  credits: 0..PLACES;
  credit_out: boolean;
  credit_seen: boolean;

  phase: phase_t;
  fill_pending: boolean;
  pending_fill: command_t;
  sweep_next: set_id;
  done_timer: 0..DONE_DELAY+1;
  done: boolean;

function covered(p: page_t): boolean;
begin
  return kind = PROCESS | p = P;
end;

procedure clear_stage(var s: stage_t);
begin
  s.op := NONE;
  undefine s.page;
  undefine s.old;
  undefine s.set;
  undefine s.last;
  undefine s.seen;
  undefine s.hit;
end;

procedure clear_port(var o: port_t);
begin
  o.kind := IDLE;
  undefine o.page;
  undefine o.old;
end;

procedure clear_command(var c: command_t);
begin
  c.op := NONE;
  undefine c.page;
  undefine c.old;
  undefine c.set;
  undefine c.last;
end;

ruleset k: kind_t do
startstate "start"
begin
  kind := k;
  clear_stage(f2);
  clear_stage(b1);
  clear_stage(b2);
  clear_stage(b3);
  clear_port(b4);
  clear_port(f3);
  for s: set_id do
    for w: way_id do
      undefine sram[s][w];
      valid[s][w] := false;
    end;
    lru[s] := 0;
  end;
  clear_command(cmd_in);
  for i: 0..PLACES-1 do
    clear_command(queue[i]);
  end;
  queue_count := 0;
  head_wait := 0;
  undefine fill_way;
  fill_ready := false;
  sweeping := false;
  slot_req := false;
  slot_seen := false;
  run_count := 0;
  credits := PLACES;
  credit_out := false;
  credit_seen := false;
  phase := BEFORE;
  fill_pending := false;
  clear_command(pending_fill);
  sweep_next := 0;
  done_timer := 0;
  done := false;
end;
end;

function page_of(c: 0..3): page_t;
begin
  switch c
  case 1: return P;
  case 2: return Q;
  else return R;
  end;
end;

-- one rising edge of clk
-- lookup choice: 0 none, 1 to 3 pages p, q and r
-- command choice: 0 none, 1 to 3 fills of pages p, q and r, 4 respond, 5 invalidation
ruleset lookup_choice: 0..3; command_choice: 0..5 do
  rule "clock edge"
    !(lookup_choice != 0 & slot_seen & run_count = RUN_LIMIT)
    & !(fill_pending & command_choice != 0)
    & !(command_choice >= 1 & command_choice <= 3 & credits < 2)
    & !(command_choice = 4 & credits < 1)
    & !(command_choice = 5 & (credits < 1 | phase = AFTER))
  ==>
  var run: boolean;
  var head: command_t;
  var next_b2: stage_t;
  var next_b3: stage_t;
  var next_b4: port_t;
  var fill_writes: boolean;
  var target: way_id;
  var found: boolean;
  var s: set_id;
  var hit_way: way_id;
  var clear_ways: array [way_id] of boolean;
  var sent: command_t;
  begin
    -- command slot: a command runs only in a cycle without a lookup in b1
    run := false;
    clear_command(head);
    if b1.op = NONE & queue_count > 0 then
      head := queue[0];
      if head.op != FILL1 | fill_ready | !FILL1_WAITS_FOR_WAY then
        run := true;
      else
        cover "fill1 waits for its way" true;
      end;
    end;
    if run & head.op = FILL1 & !fill_ready then
      error "fill writes before its read has chosen the way";
    end;
    fill_writes := run & head.op = FILL1;

    -- ports first, with inv_done as it was before this edge
    if done & b4.kind != IDLE & b4.kind != MISS & b4.old & covered(b4.page) then
      error "stale translation after inv_done";
    end;

    cover "stale hit leaves after the last invalidation command ran"
      done_timer > 0 & b4.kind = HIT & b4.old & covered(b4.page);

    -- b3 to b4
    clear_port(next_b4);
    switch b3.op
    case LOOKUP:
      if b3.hit then
        next_b4.kind := HIT;
        next_b4.page := b3.page;
        next_b4.old := b3.old;
      else
        next_b4.kind := MISS;
      end;
    case FILL1, RESPOND:
      next_b4.kind := RESULT;
      next_b4.page := b3.page;
      next_b4.old := b3.old;
    else
    end;

    -- b2 to b3: compare on the data latched at the b2 edge and the valid bits read in b1
    clear_stage(next_b3);
    for w: way_id do
      clear_ways[w] := false;
    end;
    found := false;
    undefine hit_way;
    undefine target;
    if b2.op != NONE then
      if b2.op = LOOKUP | b2.op = FILL0 | b2.op = INV_SET | b2.op = SWEEP then
        s := b2.set;
      end;
      switch b2.op
      case LOOKUP:
        next_b3.op := LOOKUP;
        next_b3.page := b2.page;
        next_b3.hit := false;
        for w: way_id do
          cover "lookup misses because of the sweep"
            b2.seen[w] & sram[s][w].page = b2.page & sweeping & covered(b2.page);
          if b2.seen[w] & sram[s][w].page = b2.page
             & !(SWEEP_LOOKUPS_MISS & sweeping & covered(b2.page)) then
            next_b3.hit := true;
            next_b3.old := sram[s][w].old;
            hit_way := w;
          end;
        end;
      case FILL0:
        for w: way_id do
          if !found & b2.seen[w] & sram[s][w].page = b2.page then
            found := true;
            target := w;
          end;
        end;
        for w: way_id do
          if !found & !b2.seen[w] then
            found := true;
            target := w;
          end;
        end;
        cover "fill overwrites the way that holds its page" found & b2.seen[target];
        if !found then
          cover "fill replaces the pseudo-lru victim" true;
          target := lru[s];
        end;
      case FILL1, RESPOND:
        next_b3.op := b2.op;
        next_b3.page := b2.page;
        next_b3.old := b2.old;
      case INV_SET, SWEEP:
        for w: way_id do
          if valid[s][w] & covered(sram[s][w].page) & (b2.op = SWEEP | sram[s][w].page = P) then
            clear_ways[w] := true;
          end;
        end;
      else
      end;
    end;

    -- b1, or the command that runs, to b2 with the valid bits of this cycle
    clear_stage(next_b2);
    if b1.op = LOOKUP then
      next_b2 := b1;
      for w: way_id do
        next_b2.seen[w] := valid[b1.set][w];
      end;
    elsif run then
      next_b2.op := head.op;
      switch head.op
      case FILL0:
        next_b2.page := head.page;
        next_b2.set := head.set;
        for w: way_id do
          next_b2.seen[w] := valid[head.set][w];
        end;
      case FILL1, RESPOND:
        next_b2.page := head.page;
        next_b2.old := head.old;
      case INV_SET, SWEEP:
        next_b2.set := head.set;
        next_b2.last := head.last;
      else
      end;
    end;

    -- state written at this edge
    if b2.op = LOOKUP & next_b3.hit & !(fill_writes & head.set = b2.set) then
      lru[b2.set] := 1 - hit_way;
    end;
    if b2.op = FILL0 then
      fill_way := target;
      fill_ready := true;
    end;
    if b2.op = INV_SET | b2.op = SWEEP then
      for w: way_id do
        if clear_ways[w] then
          valid[b2.set][w] := false;
        end;
      end;
      if b2.op = SWEEP & b2.last then
        sweeping := false;
      end;
    end;
    if fill_writes then
      sram[head.set][fill_way].page := head.page;
      sram[head.set][fill_way].old := head.old;
      valid[head.set][fill_way] := true;
      lru[head.set] := 1 - fill_way;
      fill_ready := false;
      undefine fill_way;
    end;
    if run & head.op = SWEEP & head.set = 0 then
      sweeping := true;
    end;

    -- command queue and its credits
    if run then
      for i: 0..PLACES-1 do
        if i < PLACES - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      clear_command(queue[PLACES - 1]);
      queue_count := queue_count - 1;
      head_wait := 0;
    elsif queue_count > 0 then
      if head_wait = WAIT_LIMIT then
        error "command waits too long for a slot";
      end;
      head_wait := head_wait + 1;
    end;
    if cmd_in.op != NONE then
      if queue_count = PLACES then
        error "command queue overflow";
      end;
      queue[queue_count] := cmd_in;
      queue_count := queue_count + 1;
    end;
    if credit_seen then
      credits := credits + 1;
    end;
    credit_seen := credit_out;
    credit_out := run;

    -- sequencer: inv_done DONE_DELAY cycles after the last invalidation credit reaches the top
    if done_timer = DONE_DELAY + 1 then
      done := true;
      done_timer := 0;
    elsif done_timer > 0 then
      done_timer := done_timer + 1;
    end;
    if run & (head.op = INV_SET | head.op = SWEEP) & head.last then
      done_timer := 1;
    end;

    -- back end sends the next command
    clear_command(sent);
    if fill_pending then
      sent := pending_fill;
      fill_pending := false;
      clear_command(pending_fill);
    elsif command_choice >= 1 & command_choice <= 3 then
      sent.op := FILL0;
      sent.page := page_of(command_choice);
      sent.set := 0;
      pending_fill.op := FILL1;
      pending_fill.page := sent.page;
      pending_fill.set := 0;
      pending_fill.old := phase = BEFORE;
      fill_pending := true;
    elsif command_choice = 4 then
      sent.op := RESPOND;
      sent.page := P;
      sent.old := phase = BEFORE;
    elsif command_choice = 5 then
      if kind = ADDRESS then
        sent.op := INV_SET;
        sent.set := 0;
        sent.last := true;
        phase := AFTER;
      else
        sent.op := SWEEP;
        sent.set := sweep_next;
        sent.last := sweep_next = 1;
        if sweep_next = 1 then
          phase := AFTER;
        else
          phase := SENDING;
          sweep_next := 1;
        end;
      end;
    end;
    if sent.op != NONE then
      credits := credits - 1;
    end;
    cmd_in := sent;

    -- pipeline registers
    f3 := b4;
    b4 := next_b4;
    b3 := next_b3;
    b2 := next_b2;

    -- front end: at most RUN_LIMIT lookups in a row while the bank asks for a slot
    cover "front end leaves a slot for a command" slot_seen & run_count = RUN_LIMIT;
    b1 := f2;
    clear_stage(f2);
    if lookup_choice != 0 then
      f2.op := LOOKUP;
      f2.page := page_of(lookup_choice);
      f2.set := 0;
      if slot_seen then
        run_count := run_count + 1;
      else
        run_count := 0;
      end;
    else
      run_count := 0;
    end;
    slot_seen := slot_req;
    slot_req := queue_count > 0;
  end;
end;

invariant "no page twice in a set"
  forall s: set_id do
    !(valid[s][0] & valid[s][1] & sram[s][0].page = sram[s][1].page)
  endforall;
