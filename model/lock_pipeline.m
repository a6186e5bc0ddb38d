-- ============================================================================
-- lock_pipeline.m    stripe lock stages, cycle by cycle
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
  ISSUE_SETS      : 4;
  RELEASE_DEPTH   : 2;
  OVERTAKE_BOUND  : 0;
  DEFER_BOUND     : 3;
  PASS_BOUND      : 3;

  -- FAULT 0 checks the design. FAULT 1 to 6 each take one rule out, so that
  -- a run shows the property that catches its loss:
  --   1  release not deferred when the acquire writes its way at another set
  --   2  forwarding from the last write only
  --   3  wait-list match misses the entry written at the capture edge
  --   4  hand-over ignores the key held in the other way
  --   5  input admission counts wait-list entries but not acquires in flight
  --   6  no waiter slot: a granted waiter leaves only in an unused slot
  FAULT           : 0;

type
  writer_t  : scalarset(WRITERS);
  stripe_t  : 0..STRIPES-1;
  set_t     : 0..SETS-1;
  way_t     : 0..1;
  entry_t   : 0..WAIT_ENTRIES-1;
  credit_t  : 0..ISSUE_SETS;
  reserve_t : 0..WAIT_ENTRIES;
  rcount_t  : 0..RELEASE_DEPTH;
  order_t   : 0..WRITERS;

  -- IDLE     nothing outstanding
  -- INPUT    acquire held at the lock input
  -- PIPE     acquire in edges 9 to 11
  -- WAITING  in the wait list, not granted
  -- GRANTED  in the wait list, granted, waiting for an output slot
  -- OUT      granted, in the output register or the set buffer
  -- HOLD     children sent, lock held
  -- DONE     host I/O complete, release offered by the parent table
  -- RELQ     release in the release queue
  wstate_t : enum { IDLE, INPUT, PIPE, WAITING, GRANTED, OUT, HOLD, DONE, RELQ };

  -- READ is any request without a lock. WSLOT is the empty slot inserted
  -- for a granted waiter.
  kind_t : enum { EMPTY, READ, WSLOT, ACQ };

  item_t : record
    kind : kind_t;
    w    : writer_t;
  end;

  tag_t : record
    valid  : boolean;
    stripe : stripe_t;
  end;

  read_t : record
    poison : boolean;
    e      : tag_t;
  end;

  write_t : record
    valid : boolean;
    set   : set_t;
    e     : tag_t;
  end;

  writer_rec : record
    st       : wstate_t;
    stripe   : stripe_t;
    way      : way_t;
    overtake : 0..OVERTAKE_BOUND+1;
  end;

  entry_rec : record
    passed  : 0..PASS_BOUND+1;
    valid   : boolean;
    granted : boolean;
    way     : way_t;
    held    : array [way_t] of boolean;
    w       : writer_t;
    older   : array [entry_t] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  writer        : array [writer_t] of writer_rec;
  lock_in       : item_t;
  s1            : item_t;
  s2            : item_t;
  rd            : array [way_t] of read_t;
  cap           : array [way_t] of read_t;
  hist1         : array [way_t] of write_t;
  hist2         : array [way_t] of write_t;
  table         : array [set_t] of array [way_t] of tag_t;
  wl            : array [entry_t] of entry_rec;
  set_match     : array [entry_t] of boolean;
  key_match     : array [entry_t] of boolean;
  relq          : array [0..RELEASE_DEPTH-1] of writer_t;
  rcount        : rcount_t;
  iss           : item_t;
  ibuf          : array [0..ISSUE_SETS-1] of item_t;
  icount        : 0..ISSUE_SETS;
  credit_pulse  : boolean;
  credits       : credit_t;
  reserved      : reserve_t;
  pending       : reserve_t;
  ready_q       : boolean;
  waiter_slot_q : boolean;
  wait_ret_q    : boolean;
  grant_q       : boolean;
  leave_q       : boolean;
  handover_q    : boolean;
  defer_count   : 0..DEFER_BOUND+1;
  order         : array [0..WRITERS-1] of writer_t;
  ocount        : order_t;

-- ============================================================================
-- Functions
-- ============================================================================

function setof(s : stripe_t) : set_t;
begin
  return s / STRIPES_PER_SET;
end;

function entry_set(e : entry_t) : set_t;
begin
  return setof(writer[wl[e].w].stripe);
end;

procedure clear_item(var it : item_t);
begin
  it.kind := EMPTY;
  undefine it.w;
end;

procedure clear_entry(e : entry_t);
begin
  wl[e].valid := false;
  wl[e].granted := false;
  wl[e].passed := 0;
  wl[e].way := 0;
  for v : way_t do wl[e].held[v] := false; end;
  undefine wl[e].w;
  for f : entry_t do wl[e].older[f] := false; end;
end;

procedure clear_tag(var t : tag_t);
begin
  t.valid := false;
  t.stripe := 0;
end;

procedure clear_write(var x : write_t);
begin
  x.valid := false;
  x.set := 0;
  clear_tag(x.e);
end;

procedure clear_read(var x : read_t);
begin
  x.poison := false;
  clear_tag(x.e);
end;

-- position of a writer in the acquire order, WRITERS if absent
function order_pos(w : writer_t) : order_t;
begin
  for i : 0..WRITERS-1 do
    if i < ocount then
      if order[i] = w then return i; end;
    end;
  end;
  return WRITERS;
end;

-- A grant of way v at set s to writer y. Acquires of the same stripe must be
-- granted in arrival order. An older acquire of the same set that could have
-- taken way v (its key is not held in the other way) counts one overtake.
procedure grant_checks(y : writer_t; v : way_t);
var p : order_t;
begin
  p := order_pos(y);
  assert p < WRITERS "granted writer not in the acquire order";
  for i : 0..WRITERS-1 do
    if i < p then
      alias x : writer[order[i]] do
        assert x.stripe != writer[y].stripe "same stripe granted out of order";
        if setof(x.stripe) = setof(writer[y].stripe) then
          if !(table[setof(x.stripe)][1-v].valid & table[setof(x.stripe)][1-v].stripe = x.stripe) then
            assert x.overtake < OVERTAKE_BOUND + 1 "overtake counter";
            x.overtake := x.overtake + 1;
          end;
        end;
      end;
    end;
  end;
  for i : 0..WRITERS-2 do
    if i >= p & i + 1 < ocount then
      order[i] := order[i+1];
    end;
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
  end;
  clear_item(lock_in);
  clear_item(s1);
  clear_item(s2);
  clear_item(iss);
  for v : way_t do
    clear_read(rd[v]);
    clear_read(cap[v]);
    clear_write(hist1[v]);
    clear_write(hist2[v]);
  end;
  for s : set_t do
    for v : way_t do clear_tag(table[s][v]); end;
  end;
  for e : entry_t do
    clear_entry(e);
    set_match[e] := false;
    key_match[e] := false;
  end;
  for i : 0..RELEASE_DEPTH-1 do undefine relq[i]; end;
  rcount := 0;
  for i : 0..ISSUE_SETS-1 do clear_item(ibuf[i]); end;
  icount := 0;
  credit_pulse := false;
  credits := ISSUE_SETS;
  reserved := 0;
  pending := 0;
  ready_q := true;
  waiter_slot_q := false;
  wait_ret_q := false;
  grant_q := false;
  leave_q := false;
  handover_q := false;
  defer_count := 0;
  for i : 0..WRITERS-1 do undefine order[i]; end;
  ocount := 0;
end;

-- ============================================================================
-- Environment
-- ============================================================================

ruleset w : writer_t; k : stripe_t do
  rule "writer offers an acquire"
    writer[w].st = IDLE & lock_in.kind = EMPTY
  ==>
  begin
    writer[w].st := INPUT;
    writer[w].stripe := k;
    lock_in.kind := ACQ;
    lock_in.w := w;
  end;
end;

rule "request without lock offered"
  lock_in.kind = EMPTY
==>
begin
  lock_in.kind := READ;
end;

rule "set buffer sends its oldest set"
  icount > 0 & !credit_pulse
==>
begin
  if ibuf[0].kind = ACQ then
    assert writer[ibuf[0].w].st = OUT "state of the writer sent";
    writer[ibuf[0].w].st := HOLD;
  end;
  for i : 0..ISSUE_SETS-2 do
    if i + 1 < icount then ibuf[i] := ibuf[i+1]; end;
  end;
  icount := icount - 1;
  clear_item(ibuf[icount]);
  credit_pulse := true;
end;

ruleset w : writer_t do
  rule "host I/O completes"
    writer[w].st = HOLD & !exists x : writer_t do writer[x].st = DONE endexists
  ==>
  begin
    writer[w].st := DONE;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

rule "clock"
  true
==>
var
  icredit      : boolean;
  accept       : boolean;
  accept_acq   : boolean;
  push         : boolean;
  pusher       : writer_t;
  rel_valid    : boolean;
  rw           : writer_t;
  rel_set      : set_t;
  rel_way      : way_t;
  eligible     : array [entry_t] of boolean;
  grant        : array [entry_t] of boolean;
  handover     : boolean;
  gi           : entry_t;
  x            : writer_t;
  key          : stripe_t;
  s            : set_t;
  fwd          : array [way_t] of tag_t;
  post         : array [way_t] of tag_t;
  hit          : array [way_t] of boolean;
  rel_same     : boolean;
  older_wait   : boolean;
  truth        : boolean;
  wait         : boolean;
  way          : way_t;
  acq_write    : array [way_t] of boolean;
  rel_go       : boolean;
  wr           : array [way_t] of write_t;
  alloc        : boolean;
  ai           : entry_t;
  leave        : array [entry_t] of boolean;
  oi           : entry_t;
  found        : boolean;
  iss_next     : item_t;
  old_table    : array [set_t] of array [way_t] of tag_t;
  old_wl       : array [entry_t] of entry_rec;
  s1_key       : stripe_t;
  alloc_key    : stripe_t;
  credits_next : 0..ISSUE_SETS+2;
  free_leave   : boolean;
  occupied     : 0..WAIT_ENTRIES;
  dec_grant    : boolean;
  dec_leave    : boolean;
  rel_full     : boolean;
  reserve_next : 0..WAIT_ENTRIES+1;
  pending_next : 0..WAIT_ENTRIES+1;
begin
  -- inputs of this cycle
  icredit := credit_pulse;
  accept := lock_in.kind != EMPTY & ready_q & (credits > 0 | icredit);
  accept_acq := accept & lock_in.kind = ACQ;
  push := false;
  for w : writer_t do
    if writer[w].st = DONE & rcount < RELEASE_DEPTH then
      push := true;
      pusher := w;
    end;
  end;

  -- release at the head of the queue
  rel_valid := rcount > 0;
  rel_set := 0;
  rel_way := 0;
  if rel_valid then
    rw := relq[0];
    assert writer[rw].st = RELQ "queued release from a writer that holds nothing";
    rel_set := setof(writer[rw].stripe);
    rel_way := writer[rw].way;
  end;

  -- hand-over choice: oldest waiter of the set whose key is not held in the
  -- other way
  for e : entry_t do
    eligible[e] := false;
    if rel_valid & wl[e].valid & !wl[e].granted then
      eligible[e] := entry_set(e) = rel_set & (FAULT = 4 | !wl[e].held[1-rel_way]);
    end;
  end;
  handover := false;
  gi := 0;
  for e : entry_t do
    grant[e] := eligible[e] & !exists f : entry_t do eligible[f] & wl[e].older[f] endexists;
    if grant[e] then
      assert !handover "two waiters chosen";
      handover := true;
      gi := e;
    end;
  end;

  -- acquire decision at edge 11, after the release of the same slot
  wait := false;
  way := 0;
  rel_same := false;
  for v : way_t do acq_write[v] := false; hit[v] := false; end;
  if s2.kind = ACQ then
    x := s2.w;
    key := writer[x].stripe;
    s := setof(key);
    rel_same := rel_valid & rel_set = s;
    for v : way_t do
      if hist1[v].valid & hist1[v].set = s then
        fwd[v] := hist1[v].e;
      elsif FAULT != 2 & hist2[v].valid & hist2[v].set = s then
        fwd[v] := hist2[v].e;
      else
        fwd[v] := cap[v].e;
        if !(rel_same & v = rel_way) then
          assert !cap[v].poison "read data of a set written at the read edge used without forwarding";
        end;
      end;
      if !(rel_same & v = rel_way) then
        assert fwd[v] = table[s][v] "forwarded entry differs from the table";
      end;
    end;
    for v : way_t do
      if rel_same & v = rel_way then
        if handover then
          post[v].valid := true;
          post[v].stripe := writer[wl[gi].w].stripe;
          hit[v] := exists e : entry_t do grant[e] & key_match[e] endexists;
          if FAULT != 3 then
            assert hit[v] = (post[v].stripe = key) "key match vector wrong";
          end;
        else
          clear_tag(post[v]);
          hit[v] := false;
        end;
      else
        post[v] := fwd[v];
        hit[v] := fwd[v].valid & fwd[v].stripe = key;
      end;
    end;
    -- Older waiters are those of the wait list before the release of the
    -- slot, so a waiter handed the way in this slot still counts.
    older_wait := exists e : entry_t do set_match[e] & wl[e].valid & !wl[e].granted endexists;
    truth := exists e : entry_t do wl[e].valid & !wl[e].granted & entry_set(e) = s endexists;
    if FAULT != 3 then
      assert older_wait = truth "set match vector wrong";
    end;
    wait := hit[0] | hit[1] | older_wait | (post[0].valid & post[1].valid);
    if !wait then
      if !post[0].valid & !post[1].valid then
        -- both free: take the way that the waiting release does not need
        if rel_valid & !rel_same & rel_way = 0 then way := 1; else way := 0; end;
      elsif !post[0].valid then
        way := 0;
      else
        way := 1;
      end;
      acq_write[way] := true;
    end;
  end;

  -- A release waits while the acquire of its slot writes the same way at
  -- another set (one port 0 a way).
  rel_go := rel_valid & (FAULT = 1 | rel_same | !acq_write[rel_way]);
  assert !(rel_go & !rel_same & acq_write[rel_way]) "acquire and release write port 0 of one way at two sets";

  cover "release hands its way to a waiter" rel_go & handover;
  cover "release and acquire of one set in one slot" rel_go & rel_same;
  cover "hand-over with an acquire of the same set in the slot" rel_go & handover & rel_same;
  cover "freed way taken by the acquire of the same slot" rel_same & acq_write[rel_way];
  cover "release deferred by the acquire's port 0 write" rel_valid & !rel_go;
  cover "acquire waits for a full set" s2.kind = ACQ & !hit[0] & !hit[1] & post[0].valid & post[1].valid;
  cover "acquire waits behind an older waiter with a free way" s2.kind = ACQ & wait & !hit[0] & !hit[1] & !(post[0].valid & post[1].valid);
  cover "forwarding from the write one edge old" s2.kind = ACQ & (hist1[0].valid & hist1[0].set = s | hist1[1].valid & hist1[1].set = s);
  cover "forwarding over read data made undefined by a write" s2.kind = ACQ & (cap[0].poison | cap[1].poison);
  cover "hand-over with a tag write" rel_go & handover & !wl[gi].held[rel_way];
  cover "waiter slot" s2.kind = WSLOT;
  cover "wait list reserved in full" reserved = WAIT_ENTRIES;
  cover "release queue full" rcount = RELEASE_DEPTH;

  -- port 0 writes
  for v : way_t do
    clear_write(wr[v]);
    if acq_write[v] then
      wr[v].valid := true;
      wr[v].set := s;
      wr[v].e.valid := true;
      wr[v].e.stripe := key;
    elsif rel_go & rel_way = v then
      if !handover then
        wr[v].valid := true;
        wr[v].set := rel_set;
      elsif !wl[gi].held[rel_way] then
        wr[v].valid := true;
        wr[v].set := rel_set;
        wr[v].e.valid := true;
        wr[v].e.stripe := writer[wl[gi].w].stripe;
      end;
    end;
  end;

  -- wait-list allocation and waiter leaving
  alloc := s2.kind = ACQ & wait;
  ai := 0;
  if alloc then
    found := false;
    for e : entry_t do
      if !found & !wl[e].valid then found := true; ai := e; end;
    end;
    assert found "no free wait-list entry for a waiting acquire";
  end;
  for e : entry_t do leave[e] := false; end;
  oi := 0;
  free_leave := FAULT = 6 & (s2.kind = EMPTY | s2.kind = ACQ & wait)
              & exists e : entry_t do wl[e].valid & wl[e].granted endexists
              & credits + (icredit ? 1 : 0) + (wait_ret_q ? 1 : 0) > (accept ? 1 : 0);
  if s2.kind = WSLOT | free_leave then
    found := false;
    for e : entry_t do
      if wl[e].valid & wl[e].granted & !exists f : entry_t do wl[f].valid & wl[f].granted & wl[e].older[f] endexists then
        found := true;
        oi := e;
      end;
    end;
    assert found "waiter slot without a granted waiter";
    leave[oi] := true;
  end;

  dec_grant := s2.kind = ACQ & !wait;
  dec_leave := s2.kind = WSLOT | free_leave;
  rel_full := rcount + (push ? 1 : 0) = RELEASE_DEPTH;

  -- keep the pre-edge table and wait list for the reads of this edge
  old_table := table;
  old_wl := wl;

  -- output register
  clear_item(iss_next);
  if s2.kind = READ then
    iss_next.kind := READ;
  elsif s2.kind = ACQ & !wait then
    iss_next.kind := ACQ;
    iss_next.w := x;
  elsif s2.kind = WSLOT | free_leave then
    iss_next.kind := ACQ;
    iss_next.w := wl[oi].w;
  end;

  -- sets that leave ahead of a granted waiter
  if s2.kind = READ | s2.kind = ACQ & !wait then
    for e : entry_t do
      if wl[e].valid & wl[e].granted then
        assert wl[e].passed < PASS_BOUND "granted waiter passed over too often";
        wl[e].passed := wl[e].passed + 1;
      end;
    end;
  end;

  -- table writes
  for v : way_t do
    if wr[v].valid then table[wr[v].set][v] := wr[v].e; end;
  end;

  -- release effects
  if rel_go then
    writer[rw].st := IDLE;
    writer[rw].stripe := 0;
    writer[rw].way := 0;
    for i : 0..RELEASE_DEPTH-2 do
      if i + 1 < rcount then relq[i] := relq[i+1]; end;
    end;
    rcount := rcount - 1;
    undefine relq[rcount];
    for e : entry_t do
      if old_wl[e].valid & !old_wl[e].granted & !(handover & e = gi) then
        if entry_set(e) = rel_set then
          if handover then
            wl[e].held[rel_way] := writer[old_wl[e].w].stripe = writer[old_wl[gi].w].stripe;
          else
            wl[e].held[rel_way] := false;
          end;
        end;
      end;
    end;
    if handover then
      wl[gi].granted := true;
      wl[gi].way := rel_way;
      wl[gi].held[0] := false;
      wl[gi].held[1] := false;
      writer[wl[gi].w].st := GRANTED;
      writer[wl[gi].w].way := rel_way;
      grant_checks(wl[gi].w, rel_way);
    end;
  end;

  -- acquire effects
  if s2.kind = ACQ then
    if wait then
      writer[x].st := WAITING;
    else
      writer[x].st := OUT;
      writer[x].way := way;
      grant_checks(x, way);
    end;
  end;
  if s2.kind = WSLOT | free_leave then
    writer[wl[oi].w].st := OUT;
    clear_entry(oi);
  end;
  if alloc then
    wl[ai].valid := true;
    wl[ai].granted := false;
    wl[ai].way := 0;
    wl[ai].held[0] := hit[0];
    wl[ai].held[1] := hit[1];
    wl[ai].w := x;
    for f : entry_t do
      wl[ai].older[f] := old_wl[f].valid & !leave[f];
      wl[f].older[ai] := false;
    end;
  end;

  -- forwarding history
  hist2 := hist1;
  hist1 := wr;

  -- edge 10: capture and wait-list match for the acquire in edge 9
  s2 := s1;
  cap := rd;
  if s1.kind = ACQ then
    s1_key := writer[s1.w].stripe;
    alloc_key := 0;
    if alloc then alloc_key := key; end;
    for e : entry_t do
      set_match[e] := false;
      key_match[e] := false;
      if old_wl[e].valid & !leave[e] then
        set_match[e] := setof(writer[old_wl[e].w].stripe) = setof(s1_key);
        key_match[e] := writer[old_wl[e].w].stripe = s1_key;
      end;
      if alloc & ai = e & FAULT != 3 then
        set_match[e] := setof(alloc_key) = setof(s1_key);
        key_match[e] := alloc_key = s1_key;
      end;
    end;
  else
    for e : entry_t do
      set_match[e] := false;
      key_match[e] := false;
    end;
  end;

  -- edge 9: input or waiter slot, port 1 read of both ways
  if accept then
    s1 := lock_in;
    if lock_in.kind = ACQ then
      writer[lock_in.w].st := PIPE;
      order[ocount] := lock_in.w;
      ocount := ocount + 1;
      for v : way_t do
        rd[v].e := old_table[setof(writer[lock_in.w].stripe)][v];
        rd[v].poison := wr[v].valid & wr[v].set = setof(writer[lock_in.w].stripe);
      end;
    else
      for v : way_t do clear_read(rd[v]); end;
    end;
    clear_item(lock_in);
  else
    assert !(ready_q & waiter_slot_q) "input and waiter slot in one cycle";
    clear_item(s1);
    if waiter_slot_q then s1.kind := WSLOT; end;
    for v : way_t do clear_read(rd[v]); end;
  end;

  -- output register into the set buffer
  if iss.kind != EMPTY then
    assert icount < ISSUE_SETS "set buffer overflow";
    ibuf[icount] := iss;
    icount := icount + 1;
  end;
  iss := iss_next;

  -- release queue input
  if push then
    writer[pusher].st := RELQ;
    relq[rcount] := pusher;
    rcount := rcount + 1;
  end;

  -- release deferral bound
  if rel_valid & !rel_go then
    assert defer_count < DEFER_BOUND "release deferred too often";
    defer_count := defer_count + 1;
  else
    defer_count := 0;
  end;

  -- credits and reservations, updated from registered events
  credits_next := credits + (icredit ? 1 : 0) + (wait_ret_q ? 1 : 0);
  assert credits_next >= (accept ? 1 : 0) + (waiter_slot_q ? 1 : 0) + (free_leave ? 1 : 0) "credit underflow";
  credits_next := credits_next - (accept ? 1 : 0) - (waiter_slot_q ? 1 : 0) - (free_leave ? 1 : 0);
  assert credits_next <= ISSUE_SETS "credit overflow";
  reserve_next := reserved + (accept_acq ? 1 : 0);
  assert reserve_next >= (grant_q ? 1 : 0) + (leave_q ? 1 : 0) "reservation underflow";
  reserve_next := reserve_next - (grant_q ? 1 : 0) - (leave_q ? 1 : 0);
  assert reserve_next <= WAIT_ENTRIES "more acquires admitted than wait-list entries";
  pending_next := pending + (handover_q & FAULT != 6 ? 1 : 0);
  assert pending_next >= (waiter_slot_q ? 1 : 0) "pending underflow";
  pending_next := pending_next - (waiter_slot_q ? 1 : 0);
  assert pending_next <= WAIT_ENTRIES "pending overflow";

  credits := credits_next;
  reserved := reserve_next;
  pending := pending_next;
  occupied := 0;
  for e : entry_t do
    if wl[e].valid then occupied := occupied + 1; end;
  end;
  if FAULT = 6 then
    waiter_slot_q := false;
    ready_q := reserve_next < WAIT_ENTRIES & !rel_full & !(rel_valid & !rel_go);
  elsif FAULT = 5 then
    waiter_slot_q := pending_next > 0 & credits_next > 0;
    ready_q := pending_next = 0 & occupied < WAIT_ENTRIES & !rel_full & !(rel_valid & !rel_go);
  else
    waiter_slot_q := pending_next > 0 & credits_next > 0;
    ready_q := pending_next = 0 & reserve_next < WAIT_ENTRIES & !rel_full & !(rel_valid & !rel_go);
  end;
  wait_ret_q := alloc;
  grant_q := dec_grant;
  leave_q := dec_leave;
  handover_q := rel_go & handover;
  credit_pulse := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function holds(w : writer_t) : boolean;
begin
  return writer[w].st = GRANTED | writer[w].st = OUT | writer[w].st = HOLD
       | writer[w].st = DONE | writer[w].st = RELQ;
end;

invariant "ownership: one holder a key"
  forall a : writer_t do forall b : writer_t do
    a = b | !(holds(a) & holds(b) & writer[a].stripe = writer[b].stripe)
  endforall endforall;

invariant "ownership: one way a key"
  forall s : set_t do
    !(table[s][0].valid & table[s][1].valid & table[s][0].stripe = table[s][1].stripe)
  endforall;

invariant "data: every holder is in the table"
  forall w : writer_t do
    !holds(w) | (table[setof(writer[w].stripe)][writer[w].way].valid
               & table[setof(writer[w].stripe)][writer[w].way].stripe = writer[w].stripe)
  endforall;

invariant "data: every valid way has a holder"
  forall s : set_t do forall v : way_t do
    !table[s][v].valid | exists w : writer_t do
      holds(w) & setof(writer[w].stripe) = s & writer[w].way = v
    endexists
  endforall endforall;

invariant "data: held bits of waiters match the table"
  forall e : entry_t do
    !(wl[e].valid & !wl[e].granted) | forall v : way_t do
      wl[e].held[v] = (table[entry_set(e)][v].valid & table[entry_set(e)][v].stripe = writer[wl[e].w].stripe)
    endforall
  endforall;

invariant "wait list agrees with writer states"
  forall w : writer_t do
    (writer[w].st = WAITING | writer[w].st = GRANTED) =
      exists e : entry_t do wl[e].valid & wl[e].w = w endexists
  endforall;

liveness "every writer can finish"
  forall w : writer_t do writer[w].st = IDLE endforall;
