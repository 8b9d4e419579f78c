--------------------------------------------------------------------------------
-- cfu_state_loop.m   Queue state pipeline and class ring, by cycle
--------------------------------------------------------------------------------

const
  QUEUES : 3;
  BANKS  : 2;
  DEPTH  : 2;
  EDITS  : 3;
  NONE   : QUEUES;

  -- Fairness is checked from the side of one queue, to keep the state small
  WATCHED : 0;

  -- Fault variants: 1 link reads not corrected by the edit table, 2 newcomer
  -- does not become cur, 3 delete walk never restarts, 4 a queue left with
  -- work is picked again at once, 5 walk restarts only on edits that land
  -- where it stands or has been, 6 an edit merges into an entry whose link
  -- write has started.
  FAULT  : 0;

type
  queue_t : 0..QUEUES-1;
  qref_t  : 0..QUEUES;
  bank_t  : 0..BANKS-1;
  edit_t  : 0..EDITS-1;
  fill_t  : 0..EDITS;
  kind_t  : enum { PICK, DOORBELL, LINK, WALK };
  start_t : enum { IDLE, START_LINK, START_PICK, START_DOORBELL, START_WALK };
  phase_t : enum { READ_TARGET, WAIT_TARGET, RESTART, READ_POS, WAIT_POS, DRAIN };

  word_t : record
    link   : queue_t;
    work   : 0..DEPTH;
    listed : boolean;
    valid  : boolean;
  end;

  op_t : record
    busy  : boolean;
    kind  : kind_t;
    queue : queue_t;
    data  : word_t;
    pred  : qref_t;
    link  : queue_t;
  end;

  bank_pipe_t : record
    s1 : op_t;
    s2 : op_t;
  end;

  edit_entry_t : record
    target : queue_t;
    link   : queue_t;
    issued : boolean;
  end;

  walk_t : record
    active   : boolean;
    queue    : queue_t;
    phase    : phase_t;
    resume   : phase_t;
    discard  : boolean;
    unlinked : boolean;
    qlink    : queue_t;
    pos      : queue_t;
    start    : queue_t;
    passed   : array[queue_t] of boolean;
  end;

var
  mem      : array[queue_t] of word_t;
  pipe     : array[bank_t] of bank_pipe_t;
  table    : array[edit_t] of edit_entry_t;
  edits    : fill_t;
  cur      : qref_t;
  next     : qref_t;
  walk     : walk_t;
  db_valid : boolean;
  db_queue : queue_t;

  -- reference state, not hardware
  inring   : array[queue_t] of boolean;
  served   : array[queue_t] of boolean;


--------------------------------------------------------------------------------
-- Common functions
--------------------------------------------------------------------------------

function bank_of(q : queue_t) : bank_t;
begin
  return q % BANKS;
end;

-- Link of q as the arbiter sees it, newest in-flight edit first
function view(q : queue_t; raw : queue_t) : queue_t;
var result : queue_t;
begin
  result := raw;
  for e : edit_t do
    if e < edits then
      if table[e].target = q then
        result := table[e].link;
      end;
    end;
  end;
  return result;
end;

function corrected(q : queue_t; raw : queue_t) : queue_t;
begin
  if FAULT = 1 then
    return raw;
  end;
  return view(q, raw);
end;

function true_link(q : queue_t) : queue_t;
begin
  return view(q, mem[q].link);
end;

function rmw_on(q : queue_t) : boolean;
begin
  for b : bank_t do
    if pipe[b].s1.busy then
      if pipe[b].s1.queue = q & pipe[b].s1.kind != WALK then return true; end;
    end;
    if pipe[b].s2.busy then
      if pipe[b].s2.queue = q & pipe[b].s2.kind != WALK then return true; end;
    end;
  end;
  return false;
end;

function pick_on(q : queue_t) : boolean;
begin
  for b : bank_t do
    if pipe[b].s1.busy then
      if pipe[b].s1.queue = q & pipe[b].s1.kind = PICK then return true; end;
    end;
    if pipe[b].s2.busy then
      if pipe[b].s2.queue = q & pipe[b].s2.kind = PICK then return true; end;
    end;
  end;
  return false;
end;

function op_on(q : queue_t) : boolean;
begin
  for b : bank_t do
    if pipe[b].s1.busy then
      if pipe[b].s1.queue = q then return true; end;
    end;
    if pipe[b].s2.busy then
      if pipe[b].s2.queue = q then return true; end;
    end;
  end;
  return false;
end;

function edit_on(q : queue_t) : boolean;
begin
  for e : edit_t do
    if e < edits then
      if table[e].target = q | table[e].link = q then return true; end;
    end;
  end;
  return false;
end;

function edit_target(q : queue_t) : boolean;
begin
  for e : edit_t do
    if e < edits then
      if table[e].target = q then return true; end;
    end;
  end;
  return false;
end;

function deleting(q : queue_t) : boolean;
begin
  return walk.active & walk.queue = q;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.busy := false;
end;


--------------------------------------------------------------------------------
-- Start eligibility, from the registers at the start of the cycle
--------------------------------------------------------------------------------

function port_free(b : bank_t) : boolean;
begin
  return !pipe[b].s2.busy;
end;

function link_head() : fill_t;
begin
  for e : edit_t do
    if e < edits then
      if !table[e].issued then return e; end;
    end;
  end;
  return EDITS;
end;

function pick_in_cycle1(b : bank_t) : boolean;
begin
  if pipe[b].s1.busy then
    return pipe[b].s1.kind = PICK;
  end;
  return false;
end;

function pick_in_stage1() : boolean;
begin
  for b : bank_t do
    if pick_in_cycle1(b) then return true; end;
  end;
  return false;
end;

-- A link write keeps off a bank whose pick is in cycle 1, because its own
-- write would fall on the edge where that bank could start the next pick.
function link_ready(b : bank_t) : boolean;
var e : fill_t;
begin
  e := link_head();
  if e = EDITS then return false; end;
  return port_free(b) & bank_of(table[e].target) = b & !rmw_on(table[e].target) &
         !pick_in_cycle1(b);
end;

function pick_ready(b : bank_t) : boolean;
begin
  if next = NONE then return false; end;
  return port_free(b) & bank_of(next) = b & !pick_in_stage1() & !rmw_on(next);
end;

-- A doorbell may write its own link directly, so it also waits for every
-- edit still in flight on its queue.
function doorbell_ready(b : bank_t) : boolean;
begin
  if !db_valid then return false; end;
  return port_free(b) & bank_of(db_queue) = b & !rmw_on(db_queue) & !edit_target(db_queue);
end;

function walk_target() : queue_t;
begin
  if walk.phase = READ_TARGET then return walk.queue; end;
  return walk.pos;
end;

function walk_ready(b : bank_t) : boolean;
begin
  if !walk.active then return false; end;
  if walk.phase != READ_TARGET & walk.phase != READ_POS then return false; end;
  return port_free(b) & bank_of(walk_target()) = b;
end;

-- Picks rank above link writes, and a link write waits for a cycle in
-- which no bank starts a pick.
function allowed(b : bank_t; choice : start_t; picking : boolean) : boolean;
var link : boolean;
begin
  link := link_ready(b) & !picking;
  switch choice
    case IDLE:           return !link;
    case START_LINK:     return link;
    case START_PICK:     return pick_ready(b);
    case START_DOORBELL: return !link & doorbell_ready(b);
    case START_WALK:     return !link & walk_ready(b);
  end;
  return false;
end;


--------------------------------------------------------------------------------
-- Ring edits
--------------------------------------------------------------------------------

procedure restart_walk(phase : phase_t);
begin
  if walk.phase = WAIT_POS then
    walk.discard := true;
    walk.resume  := phase;
  else
    walk.phase := phase;
  end;
  undefine walk.pos;
  undefine walk.start;
  for q : queue_t do walk.passed[q] := false; end;
end;

-- An edit that lands on, or unlinks, a queue the walk stands on or has passed
-- makes its view stale. The unlink case covers a walk that began at a cur whose
-- own pick then removes it, because that edit lands behind the walk.
procedure note_edit(target : queue_t; removed : qref_t);
var stale : boolean;
begin
  if FAULT != 3 & walk.active & !walk.unlinked then
    if walk.discard then
      if target = walk.queue then walk.resume := READ_TARGET; end;
    elsif walk.phase = RESTART | walk.phase = READ_POS | walk.phase = WAIT_POS then
      if target = walk.queue then
        restart_walk(READ_TARGET);
      elsif walk.phase != RESTART then
        stale := target = walk.pos | walk.passed[target];
        if FAULT != 5 & removed != NONE then
          if removed = walk.pos | walk.passed[removed] then stale := true; end;
        end;
        if stale then
          restart_walk(RESTART);
        end;
      end;
    end;
  end;
end;

-- An edit on a queue whose entry is not yet issued replaces that entry's
-- link in place. Starts run ahead of stage 2 in the clock, so the issued flag
-- already covers a write that starts in this cycle.
procedure push_edit(target : queue_t; link : queue_t; removed : qref_t);
var slot : fill_t;
begin
  slot := EDITS;
  for e : edit_t do
    if e < edits then
      if table[e].target = target & (!table[e].issued | FAULT = 6) then slot := e; end;
    end;
  end;

  if slot = EDITS then
    assert edits < EDITS "edit table overflow";
    table[edits].target := target;
    table[edits].link   := link;
    table[edits].issued := false;
    edits := edits + 1;
  else
    table[slot].link := link;
  end;
  note_edit(target, removed);
end;

procedure pop_edit(target : queue_t; link : queue_t);
begin
  assert edits > 0 & table[0].issued "link write without an edit";
  assert table[0].target = target "link writes out of order";
  assert table[0].link = link "link write lost an edit";
  for e : edit_t do
    if e + 1 < edits then
      table[e] := table[e + 1];
    end;
  end;
  edits := edits - 1;
  undefine table[edits];
end;

procedure listed_now(q : queue_t);
begin
  inring[q] := true;
  if q = WATCHED then
    for p : queue_t do served[p] := false; end;
  end;
end;

procedure unlisted_now(q : queue_t);
begin
  inring[q] := false;
  if q = WATCHED then
    for p : queue_t do served[p] := false; end;
  end;
end;

-- Walk found w, the predecessor of the deleted queue
procedure unlink(w : queue_t);
var q : queue_t;
begin
  q := walk.queue;
  walk.unlinked := true;
  walk.phase := DRAIN;
  undefine walk.pos;
  undefine walk.start;
  for p : queue_t do walk.passed[p] := false; end;

  if w = q then
    cur  := NONE;
    next := NONE;
  else
    push_edit(w, walk.qlink, q);
    if cur = q then cur := w; end;
    if next = q then next := walk.qlink; end;
  end;
  undefine walk.qlink;
  unlisted_now(q);
end;


--------------------------------------------------------------------------------
-- Stage work
--------------------------------------------------------------------------------

procedure pick_stage2(var op : op_t);
var q : queue_t;
    word : word_t;
    remove : boolean;
    succ : queue_t;
begin
  q := op.queue;
  word := op.data;
  remove := word.work <= 1 | deleting(q);
  if word.work > 0 then word.work := word.work - 1; end;
  if remove then word.listed := false; end;
  mem[q] := word;

  if remove & !(deleting(q) & walk.unlinked) then
    assert op.pred != NONE "pick removal without a predecessor";
    if op.pred = q then
      cur  := NONE;
      next := NONE;
      note_edit(q, q);
    else
      succ := corrected(q, word.link);
      push_edit(op.pred, succ, q);
      if cur = q then cur := op.pred; end;
      if next = q then next := succ; end;
    end;
    unlisted_now(q);
  end;
end;

procedure doorbell_stage2(var op : op_t);
var q : queue_t;
    word : word_t;
begin
  q := op.queue;
  word := op.data;
  if word.valid & !deleting(q) then
    if word.work < DEPTH then word.work := word.work + 1; end;
    if !word.listed then
      word.listed := true;
      if cur = NONE then
        word.link := q;
        cur  := q;
        next := q;
        note_edit(q, NONE);
      else
        word.link := next;
        push_edit(cur, q, NONE);
        if FAULT != 2 then
          cur := q;
        end;
      end;
      listed_now(q);
    end;
  end;
  mem[q] := word;
end;

procedure link_stage2(var op : op_t);
var word : word_t;
begin
  word := op.data;
  word.link := op.link;
  mem[op.queue] := word;
end;

procedure walk_stage1(var op : op_t);
var l : queue_t;
begin
  if walk.discard then
    walk.discard := false;
    walk.phase := walk.resume;
    undefine walk.resume;
    return;
  end;

  if walk.phase = WAIT_TARGET then
    walk.qlink := corrected(walk.queue, op.data.link);
    walk.phase := RESTART;
    return;
  end;

  assert walk.phase = WAIT_POS "walk read in wrong phase";
  l := corrected(walk.pos, op.data.link);
  if l = walk.queue then
    unlink(walk.pos);
  elsif l = walk.start | walk.passed[l] then
    assert !inring[walk.queue] "delete walk missed a listed queue";
    walk.unlinked := true;
    walk.phase := DRAIN;
    undefine walk.qlink;
    undefine walk.pos;
    undefine walk.start;
    for p : queue_t do walk.passed[p] := false; end;
  else
    walk.passed[walk.pos] := true;
    walk.pos := l;
    walk.phase := READ_POS;
  end;
end;

procedure pick_stage1(var op : op_t);
begin
  if deleting(op.queue) & walk.unlinked then
    op.pred := NONE;
  else
    assert cur != NONE "pick with an empty ring";
    op.pred := cur;
    if !(FAULT = 4 & op.data.work > 1) then
      cur  := op.queue;
      next := corrected(op.queue, op.data.link);
    end;
  end;
end;

procedure start_op(b : bank_t; choice : start_t; var op : op_t);
var e : fill_t;
    q : queue_t;
begin
  clear_op(op);
  switch choice
    case START_LINK:
      e := link_head();
      op.busy  := true;
      op.kind  := LINK;
      op.queue := table[e].target;
      op.link  := table[e].link;
      op.data  := mem[op.queue];
      table[e].issued := true;

    case START_PICK:
      q := next;
      assert inring[q] "pick of a queue that is not listed";
      assert mem[q].valid "pick of a deleted queue";
      assert mem[q].work > 0 | deleting(q) "pick of a listed queue without work";
      if q != WATCHED & inring[WATCHED] then
        assert !served[q] "queue served twice while the watched queue waits";
        served[q] := true;
      end;
      if q = WATCHED then
        for p : queue_t do served[p] := false; end;
      end;
      op.busy  := true;
      op.kind  := PICK;
      op.queue := q;
      op.data  := mem[q];
      op.pred  := NONE;

    case START_DOORBELL:
      op.busy  := true;
      op.kind  := DOORBELL;
      op.queue := db_queue;
      op.data  := mem[db_queue];
      db_valid := false;
      undefine db_queue;

    case START_WALK:
      op.busy  := true;
      op.kind  := WALK;
      op.queue := walk_target();
      op.data.link := mem[op.queue].link;
      if walk.phase = READ_TARGET then
        walk.phase := WAIT_TARGET;
      else
        walk.phase := WAIT_POS;
      end;

  else
  end;
end;


--------------------------------------------------------------------------------
-- Clock
--------------------------------------------------------------------------------

procedure clock(c0 : start_t; c1 : start_t);
var fresh : array[bank_t] of op_t;
begin
  -- starts use the registers of this cycle
  start_op(0, c0, fresh[0]);
  start_op(1, c1, fresh[1]);

  -- stage 2, class register updates in a fixed order
  for b : bank_t do
    if pipe[b].s2.busy then
      if pipe[b].s2.kind = PICK then pick_stage2(pipe[b].s2); end;
    end;
  end;
  for b : bank_t do
    if pipe[b].s2.busy then
      if pipe[b].s2.kind = DOORBELL then doorbell_stage2(pipe[b].s2); end;
    end;
  end;
  for b : bank_t do
    if pipe[b].s2.busy then
      if pipe[b].s2.kind = LINK then link_stage2(pipe[b].s2); end;
    end;
  end;

  -- stage 1
  for b : bank_t do
    if pipe[b].s1.busy then
      if pipe[b].s1.kind = WALK then walk_stage1(pipe[b].s1); end;
    end;
  end;
  for b : bank_t do
    if pipe[b].s1.busy then
      if pipe[b].s1.kind = PICK then pick_stage1(pipe[b].s1); end;
    end;
  end;

  -- walk (re)start point
  if walk.active & walk.phase = RESTART then
    if cur = NONE then
      assert !inring[walk.queue] "empty ring holds the deleted queue";
      walk.unlinked := true;
      walk.phase := DRAIN;
      undefine walk.qlink;
    else
      walk.pos   := cur;
      walk.start := cur;
      walk.phase := READ_POS;
    end;
  end;

  -- A link write retires its edit only at the end of the write cycle, so a
  -- read that sampled the old word and returns in that cycle is still fixed.
  for b : bank_t do
    if pipe[b].s2.busy then
      if pipe[b].s2.kind = LINK then pop_edit(pipe[b].s2.queue, pipe[b].s2.link); end;
    end;
  end;

  -- advance
  for b : bank_t do
    pipe[b].s2 := pipe[b].s1;
    pipe[b].s1 := fresh[b];
  end;

  -- delete completes once unlinked and no pick of the queue is left
  if walk.active & walk.phase = DRAIN then
    if !pick_on(walk.queue) & !rmw_on(walk.queue) then
      mem[walk.queue].valid  := false;
      mem[walk.queue].listed := false;
      undefine walk;
      walk.active := false;
    end;
  end;
end;


--------------------------------------------------------------------------------
-- Rules
--------------------------------------------------------------------------------

-- Picks, doorbells and walk reads can each make one edit, and a decision at
-- cycle 2 cannot wait, so they start only with a table entry spoken for.
function editors(c0 : start_t; c1 : start_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for b : bank_t do
    if pipe[b].s1.busy then
      if pipe[b].s1.kind != LINK then n := n + 1; end;
    end;
    if pipe[b].s2.busy then
      if pipe[b].s2.kind = PICK | pipe[b].s2.kind = DOORBELL then n := n + 1; end;
    end;
  end;
  if c0 = START_PICK | c0 = START_DOORBELL | c0 = START_WALK then n := n + 1; end;
  if c1 = START_PICK | c1 = START_DOORBELL | c1 = START_WALK then n := n + 1; end;
  return n;
end;

-- A pick and a doorbell never start in the same cycle
ruleset c0 : start_t; c1 : start_t do
  rule "clock"
    allowed(0, c0, c0 = START_PICK | c1 = START_PICK) &
    allowed(1, c1, c0 = START_PICK | c1 = START_PICK) &
    !(c0 = START_PICK & c1 = START_DOORBELL) &
    !(c0 = START_DOORBELL & c1 = START_PICK) &
    edits + editors(c0, c1) <= EDITS
  ==>
    clock(c0, c1);
  end;
end;

-- Doorbells arrive only for valid queues, to keep the state small. A doorbell
-- still meets a deleted queue when the delete completes while it waits.
ruleset q : queue_t do
  rule "doorbell arrives"
    !db_valid & mem[q].valid
  ==>
    db_valid := true;
    db_queue := q;
  end;

  rule "delete requested"
    !walk.active & mem[q].valid
  ==>
    walk.active   := true;
    walk.queue    := q;
    walk.phase    := READ_TARGET;
    walk.discard  := false;
    walk.unlinked := false;
    for p : queue_t do walk.passed[p] := false; end;
  end;

  rule "create"
    !mem[q].valid & !deleting(q) & !rmw_on(q)
  ==>
    mem[q].valid  := true;
    mem[q].work   := 0;
    mem[q].listed := false;
    mem[q].link   := q;
  end;
end;

startstate
begin
  for q : queue_t do
    mem[q].link   := q;
    mem[q].work   := 0;
    mem[q].listed := false;
    mem[q].valid  := true;
    inring[q] := false;
    served[q] := false;
  end;
  for b : bank_t do
    clear_op(pipe[b].s1);
    clear_op(pipe[b].s2);
  end;
  undefine table;
  edits := 0;
  cur  := NONE;
  next := NONE;
  undefine walk;
  walk.active := false;
  db_valid := false;
  undefine db_queue;
end;


--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

function ring_ok() : boolean;
var seen : array[queue_t] of boolean;
    q : queue_t;
begin
  if cur = NONE then
    for p : queue_t do
      if inring[p] then return false; end;
    end;
    return true;
  end;

  for p : queue_t do seen[p] := false; end;
  q := cur;
  for k : 1..QUEUES do
    if !seen[q] then
      seen[q] := true;
      q := true_link(q);
    end;
  end;
  if q != cur then return false; end;
  for p : queue_t do
    if seen[p] != inring[p] then return false; end;
  end;
  return true;
end;


invariant "ring is one cycle of the listed queues"
  ring_ok();

invariant "cur is the predecessor of next"
  (cur = NONE) = (next = NONE) &
  (cur != NONE -> next = true_link(cur));

invariant "one unissued edit per queue"
  forall e : edit_t do
    forall f : edit_t do
      e < f & f < edits & table[e].target = table[f].target -> table[e].issued
    end
  end;

invariant "listed bit follows the ring"
  forall q : queue_t do
    (inring[q] -> mem[q].valid & mem[q].listed) &
    (mem[q].listed & !inring[q] -> deleting(q))
  end;

invariant "deleted queue is out of reach"
  forall q : queue_t do
    !mem[q].valid -> !inring[q] & cur != q & next != q & !pick_on(q)
  end;

liveness "unit drains"
  cur = NONE & edits = 0 & !walk.active & !db_valid &
  forall b : bank_t do !pipe[b].s1.busy & !pipe[b].s2.busy end;
