-- ============================================================================
-- lock_messages.m    stripe lock messages between writers and the lock
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Stripes 0 to 2 share set 0. Stripe 3 is alone in set 1, so that an acquire
-- and a release can meet on port 0 of one way at two different sets.
const
  WRITERS         : 3;
  STRIPES         : 4;
  STRIPES_PER_SET : 3;
  SETS            : 2;
  WAIT_ENTRIES    : 2;
  INBOX_DEPTH     : 2;
  RELEASE_DEPTH   : 2;
  OVERTAKE_BOUND  : 0;
  DEFER_BOUND     : 1;

  -- FAULT 0 checks the design. FAULT 1 to 3 each take one rule out, so that
  -- a run shows the property that catches its loss:
  --   1  release not deferred when the acquire writes its way at another set
  --   2  hand-over ignores the key held in the other way
  --   3  acquire taken without a free wait-list entry
  FAULT           : 0;

type
  writer_t : scalarset(WRITERS);
  stripe_t : 0..STRIPES-1;
  set_t    : 0..SETS-1;
  way_t    : 0..1;
  order_t  : 0..WRITERS;

  -- IDLE     nothing outstanding
  -- SENT     acquire sent, no answer yet
  -- WAITING  told to wait, expects a hand-over
  -- HOLDING  lock held
  wstate_t : enum { IDLE, SENT, WAITING, HOLDING };

  msg_kind_t : enum { GRANT, WAIT, SET_FULL, HAND_OVER };

  msg_t : record
    kind : msg_kind_t;
    way  : way_t;
  end;

  tag_t : record
    valid  : boolean;
    stripe : stripe_t;
  end;

  writer_rec : record
    st       : wstate_t;
    stripe   : stripe_t;
    way      : way_t;
    overtake : 0..OVERTAKE_BOUND+1;
    inbox    : array [0..INBOX_DEPTH-1] of msg_t;
    count    : 0..INBOX_DEPTH;
  end;

  release_t : record
    set    : set_t;
    way    : way_t;
    stripe : stripe_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  writer      : array [writer_t] of writer_rec;
  acq_valid   : boolean;
  acq_writer  : writer_t;
  relq        : array [0..RELEASE_DEPTH-1] of release_t;
  rcount      : 0..RELEASE_DEPTH;
  table       : array [set_t] of array [way_t] of tag_t;
  waiters     : array [0..WAIT_ENTRIES-1] of writer_t;
  wcount      : 0..WAIT_ENTRIES;
  order       : array [0..WRITERS-1] of writer_t;
  ocount      : order_t;
  defer_count : 0..DEFER_BOUND+1;

-- ============================================================================
-- Functions
-- ============================================================================

function setof(s : stripe_t) : set_t;
begin
  return s / STRIPES_PER_SET;
end;

function key_held(s : stripe_t; v : way_t) : boolean;
begin
  return table[setof(s)][v].valid & table[setof(s)][v].stripe = s;
end;

procedure send(w : writer_t; k : msg_kind_t; v : way_t);
begin
  assert writer[w].count < INBOX_DEPTH "inbox overflow";
  writer[w].inbox[writer[w].count].kind := k;
  writer[w].inbox[writer[w].count].way := v;
  writer[w].count := writer[w].count + 1;
end;

function order_pos(w : writer_t) : order_t;
begin
  for i : 0..WRITERS-1 do
    if i < ocount then
      if order[i] = w then return i; end;
    end;
  end;
  return WRITERS;
end;

-- Same-stripe acquires are granted in arrival order. An older acquire of the
-- same set that could have taken way v counts one overtake.
procedure grant_checks(y : writer_t; v : way_t);
var p : order_t;
begin
  p := order_pos(y);
  assert p < WRITERS "granted writer not in the acquire order";
  for i : 0..WRITERS-1 do
    if i < p then
      alias x : writer[order[i]] do
        assert x.stripe != writer[y].stripe "same stripe granted out of order";
        if setof(x.stripe) = setof(writer[y].stripe) & !key_held(x.stripe, 1-v) then
          assert x.overtake < OVERTAKE_BOUND + 1 "overtake counter";
          x.overtake := x.overtake + 1;
        end;
      end;
    end;
  end;
  for i : 0..WRITERS-2 do
    if i >= p & i + 1 < ocount then order[i] := order[i+1]; end;
  end;
  ocount := ocount - 1;
  undefine order[ocount];
  writer[y].overtake := 0;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for w : writer_t do
    writer[w].st := IDLE;
    writer[w].stripe := 0;
    writer[w].way := 0;
    writer[w].overtake := 0;
    for i : 0..INBOX_DEPTH-1 do
      writer[w].inbox[i].kind := GRANT;
      writer[w].inbox[i].way := 0;
    end;
    writer[w].count := 0;
  end;
  acq_valid := false;
  undefine acq_writer;
  for i : 0..RELEASE_DEPTH-1 do
    relq[i].set := 0;
    relq[i].way := 0;
    relq[i].stripe := 0;
  end;
  rcount := 0;
  for s : set_t do
    for v : way_t do
      table[s][v].valid := false;
      table[s][v].stripe := 0;
    end;
  end;
  for i : 0..WAIT_ENTRIES-1 do undefine waiters[i]; end;
  wcount := 0;
  for i : 0..WRITERS-1 do undefine order[i]; end;
  ocount := 0;
  defer_count := 0;
end;

-- ============================================================================
-- Writers
-- ============================================================================

ruleset w : writer_t; k : stripe_t do
  rule "acquire"
    writer[w].st = IDLE & !acq_valid
  ==>
  begin
    writer[w].st := SENT;
    writer[w].stripe := k;
    acq_valid := true;
    acq_writer := w;
  end;
end;

-- The host I/O completes and the parent table sends the release. The writer
-- may then acquire again, also the same stripe, before the lock has taken
-- the release.
ruleset w : writer_t do
  rule "release"
    writer[w].st = HOLDING & rcount < RELEASE_DEPTH
  ==>
  begin
    relq[rcount].set := setof(writer[w].stripe);
    relq[rcount].way := writer[w].way;
    relq[rcount].stripe := writer[w].stripe;
    rcount := rcount + 1;
    writer[w].st := IDLE;
    writer[w].stripe := 0;
    writer[w].way := 0;
  end;
end;

ruleset w : writer_t do
  rule "receive"
    writer[w].count > 0
  ==>
  var m : msg_t;
  begin
    m := writer[w].inbox[0];
    for i : 0..INBOX_DEPTH-2 do
      if i + 1 < writer[w].count then writer[w].inbox[i] := writer[w].inbox[i+1]; end;
    end;
    writer[w].count := writer[w].count - 1;
    writer[w].inbox[writer[w].count].kind := GRANT;
    writer[w].inbox[writer[w].count].way := 0;
    switch writer[w].st
    case SENT:
      switch m.kind
      case GRANT:
        writer[w].st := HOLDING;
        assert writer[w].way = m.way "grant names another way";
      case WAIT, SET_FULL:
        writer[w].st := WAITING;
      else
        error "unexpected message for a writer that sent an acquire";
      end;
    case WAITING:
      switch m.kind
      case HAND_OVER:
        writer[w].st := HOLDING;
        assert writer[w].way = m.way "hand-over names another way";
      else
        error "unexpected message for a waiting writer";
      end;
    else
      error "unexpected message for an idle or holding writer";
    end;
  end;
end;

-- ============================================================================
-- Lock slot: one release and one acquire, the release first
-- ============================================================================

rule "lock slot"
  rcount > 0 | acq_valid
==>
var
  rel_valid  : boolean;
  r          : release_t;
  rel_go     : boolean;
  gi         : 0..WAIT_ENTRIES;
  handover   : boolean;
  take_acq   : boolean;
  x          : writer_t;
  key        : stripe_t;
  s          : set_t;
  older_wait : boolean;
  held       : boolean;
  full       : boolean;
  way        : way_t;
  granted    : boolean;
  post       : array [way_t] of tag_t;
  hv         : way_t;
begin
  rel_valid := rcount > 0;
  r := relq[0];

  -- A full release queue, a full wait list and a release deferred in the
  -- last slot each hold the acquire at the input.
  take_acq := acq_valid & rcount < RELEASE_DEPTH & (FAULT = 3 | wcount < WAIT_ENTRIES) & defer_count = 0;

  -- hand-over choice: oldest waiter of the set whose key is not held in the
  -- other way
  handover := false;
  gi := WAIT_ENTRIES;
  if rel_valid then
    assert table[r.set][r.way].valid & table[r.set][r.way].stripe = r.stripe "release of a way that the holder does not hold";
    for i : 0..WAIT_ENTRIES-1 do
      if !handover & i < wcount then
        if setof(writer[waiters[i]].stripe) = r.set & (FAULT = 2 | !key_held(writer[waiters[i]].stripe, 1-r.way)) then
          handover := true;
          gi := i;
        end;
      end;
    end;
  end;

  -- acquire decision on the table after the release
  granted := false;
  way := 0;
  if take_acq then
    x := acq_writer;
    key := writer[x].stripe;
    s := setof(key);
    for v : way_t do post[v] := table[s][v]; end;
    if rel_valid & r.set = s then
      if handover then
        post[r.way].stripe := writer[waiters[gi]].stripe;
      else
        post[r.way].valid := false;
        post[r.way].stripe := 0;
      end;
    end;
    -- Older waiters are those before the release, so a waiter handed the
    -- way in this slot still counts.
    older_wait := false;
    for i : 0..WAIT_ENTRIES-1 do
      if i < wcount then
        if setof(writer[waiters[i]].stripe) = s then older_wait := true; end;
      end;
    end;
    held := (post[0].valid & post[0].stripe = key) | (post[1].valid & post[1].stripe = key);
    full := post[0].valid & post[1].valid;
    granted := !held & !older_wait & !full;
    if granted then
      if !post[0].valid & !post[1].valid then
        if rel_valid & r.set != s & r.way = 0 then way := 1; else way := 0; end;
      elsif !post[0].valid then
        way := 0;
      else
        way := 1;
      end;
    end;
  end;

  -- one port 0 a way: the release waits while the acquire writes its way at
  -- another set
  rel_go := rel_valid & (FAULT = 1 | !(granted & way = r.way & r.set != s));
  assert !(rel_go & granted & way = r.way & r.set != s) "acquire and release write port 0 of one way at two sets";
  cover "release deferred by the acquire's port 0 write" rel_valid & !rel_go;
  cover "hand-over" rel_go & handover;
  cover "hand-over while the acquire of the slot is on the same set" rel_go & handover & take_acq & r.set = s;
  cover "acquire told the set is full" take_acq & full & !held & !older_wait;
  cover "acquire waits behind an older waiter" take_acq & older_wait & !held & !full;
  cover "acquire waits for a hand-over of its set in the slot" take_acq & rel_valid & r.set = s & handover & !held & !full;
  cover "acquire held by a full release queue" acq_valid & rcount = RELEASE_DEPTH;

  if rel_valid & !rel_go then
    assert defer_count < DEFER_BOUND "release deferred too often";
    defer_count := defer_count + 1;
  else
    defer_count := 0;
  end;

  -- release
  if rel_go then
    for i : 0..RELEASE_DEPTH-2 do
      if i + 1 < rcount then relq[i] := relq[i+1]; end;
    end;
    rcount := rcount - 1;
    relq[rcount].set := 0;
    relq[rcount].way := 0;
    relq[rcount].stripe := 0;
    if handover then
      hv := r.way;
      table[r.set][hv].stripe := writer[waiters[gi]].stripe;
      writer[waiters[gi]].way := hv;
      send(waiters[gi], HAND_OVER, hv);
      grant_checks(waiters[gi], hv);
      for i : 0..WAIT_ENTRIES-2 do
        if i >= gi & i + 1 < wcount then waiters[i] := waiters[i+1]; end;
      end;
      wcount := wcount - 1;
      undefine waiters[wcount];
    else
      table[r.set][r.way].valid := false;
      table[r.set][r.way].stripe := 0;
    end;
  end;

  -- acquire
  if take_acq then
    acq_valid := false;
    undefine acq_writer;
    order[ocount] := x;
    ocount := ocount + 1;
    if granted then
      table[s][way].valid := true;
      table[s][way].stripe := key;
      writer[x].way := way;
      send(x, GRANT, way);
      grant_checks(x, way);
    else
      assert wcount < WAIT_ENTRIES "wait-list overflow";
      waiters[wcount] := x;
      wcount := wcount + 1;
      if full & !held & !older_wait then
        send(x, SET_FULL, 0);
      else
        send(x, WAIT, 0);
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A lock is held from its grant until the lock takes its release: by the
-- writer, by a grant or hand-over in the writer's inbox, or by a release in
-- the queue.
function grants_in_flight(w : writer_t) : boolean;
begin
  return exists i : 0..INBOX_DEPTH-1 do
    i < writer[w].count & (writer[w].inbox[i].kind = GRANT | writer[w].inbox[i].kind = HAND_OVER)
  endexists;
end;

function holds(w : writer_t) : boolean;
begin
  return writer[w].st = HOLDING | grants_in_flight(w);
end;

function holders(s : set_t; v : way_t) : 0..WRITERS+RELEASE_DEPTH;
var n : 0..WRITERS+RELEASE_DEPTH;
begin
  n := 0;
  for w : writer_t do
    if holds(w) & setof(writer[w].stripe) = s & writer[w].way = v then n := n + 1; end;
  end;
  for i : 0..RELEASE_DEPTH-1 do
    if i < rcount then
      if relq[i].set = s & relq[i].way = v then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "ownership: one way a key"
  forall s : set_t do
    !(table[s][0].valid & table[s][1].valid & table[s][0].stripe = table[s][1].stripe)
  endforall;

invariant "ownership and data: a valid way has exactly one holder, a free way none"
  forall s : set_t do forall v : way_t do
    holders(s, v) = (table[s][v].valid ? 1 : 0)
  endforall endforall;

invariant "data: every holder matches the table"
  forall w : writer_t do
    !holds(w) | (table[setof(writer[w].stripe)][writer[w].way].valid
               & table[setof(writer[w].stripe)][writer[w].way].stripe = writer[w].stripe)
  endforall;

invariant "data: every queued release matches the table"
  forall i : 0..RELEASE_DEPTH-1 do
    i >= rcount | (table[relq[i].set][relq[i].way].valid & table[relq[i].set][relq[i].way].stripe = relq[i].stripe)
  endforall;

liveness "every writer can finish"
  forall w : writer_t do writer[w].st = IDLE endforall;
