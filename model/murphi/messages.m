-- =============================================================================
-- messages.m
-- Context miss, fetch, replay and invalidation messages
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

-- Requests 0 and 1 belong to requester A (PASIDs 0 and 1), request 2 to
-- requester B. A and B share the one device-context row and the one
-- PASID-and-view row, so every fill evicts the other requester. This size
-- gives 9.1 M states in 146 s on two threads. Three found-full parks is the
-- largest count the fixed design reaches here.
const
  REQUESTS         : 3;
  DEPTH            : 1;
  MAX_INVALS       : 1;
  MAX_RESETS       : 2;
  FULL_LIMIT       : 3;

  -- The epoch counts modulo EPOCHS. A response must arrive before
  -- RESETS_PER_FETCH further resets; the design needs RESETS_PER_FETCH < EPOCHS.
  EPOCHS           : 2;
  RESETS_PER_FETCH : 1;

  FIX_CONVERT      : true;
  FIX_RESERVE      : true;
  FIX_TOKEN        : true;
  FIX_STALE_CAM    : true;
  FIX_STALE_COPY   : true;
  FIX_DRAIN        : true;

  FETCHES          : DEPTH * (RESETS_PER_FETCH + 1);

type
  req_t    : 0..REQUESTS-1;
  rid_t    : 0..1;
  pasid_t  : 0..1;
  entry_t  : 0..DEPTH-1;
  fetch_t  : 0..FETCHES-1;
  epoch_t  : 0..EPOCHS-1;
  ver_t    : 0..MAX_INVALS;
  count_t  : 0..REQUESTS;
  full_t   : 0..FULL_LIMIT+1;
  age_t    : 0..RESETS_PER_FETCH;

  kind_t   : enum { CONTEXT, PASID };
  inval_t  : enum { INV_CONTEXT, INV_PASID, INV_GLOBAL };

  -- context data carries its own key, so a wrong owner shows
  data_t : record
    rid     : rid_t;
    pasid   : pasid_t;
    ver     : ver_t;
    present : boolean;
  end;

  request_t : record
    state   : enum { R_IDLE, R_PORT, R_PARKQ, R_PARKED, R_NOENTRY, R_REPLAY };
    entry   : entry_t;
    acc_dc  : ver_t;
    acc_pv  : ver_t;
    fulls   : full_t;
  end;

  miss_msg_t : record
    req     : req_t;
    kind    : kind_t;
    dc      : data_t;
    convert : boolean;
    entry   : entry_t;
  end;

  entry_rec_t : record
    state       : enum { E_FREE, E_RESERVED, E_FETCH, E_REPLAY, E_CLOSE };
    kind        : kind_t;
    rid         : rid_t;
    pasid       : pasid_t;
    stale       : boolean;
    private     : boolean;
    has_copy    : boolean;
    dc_copy     : data_t;
    pv_copy     : data_t;
    list        : array [req_t] of req_t;
    count       : count_t;
    outstanding : count_t;
    reserved    : req_t;
  end;

  fetch_rec_t : record
    valid : boolean;
    entry : entry_t;
    epoch : epoch_t;
    kind  : kind_t;
    rid   : rid_t;
    pasid : pasid_t;
    ver   : ver_t;
    age   : age_t;
  end;

  line_t : record
    valid : boolean;
    data  : data_t;
  end;

var
  req        : array [req_t] of request_t;
  tbl        : array [entry_t] of entry_rec_t;
  fetch      : array [fetch_t] of fetch_rec_t;
  epoch      : epoch_t;

  park_q     : array [req_t] of miss_msg_t;
  park_n     : count_t;
  replay_q   : array [req_t] of req_t;
  replay_n   : count_t;
  retry_q    : array [req_t] of req_t;
  retry_n    : count_t;
  noentry    : array [req_t] of req_t;
  noentry_n  : count_t;

  dc_line    : line_t;
  pv_line    : line_t;

  dc_mem     : array [rid_t] of ver_t;
  pv_mem     : array [rid_t] of array [pasid_t] of ver_t;
  dc_done    : array [rid_t] of ver_t;
  pv_done    : array [rid_t] of array [pasid_t] of ver_t;

  inval      : enum { I_IDLE, I_STOP, I_APPLIED };
  inval_kind : inval_t;
  inval_rid  : rid_t;
  inval_pas  : pasid_t;
  invals     : 0..MAX_INVALS;
  resets     : 0..MAX_RESETS;
  waitq      : array [req_t] of req_t;
  wait_n     : count_t;

-- -----------------------------------------------------------------------------
-- Keys
-- -----------------------------------------------------------------------------

function rid_of(r : req_t) : rid_t;
begin
  if r = 2 then return 1; else return 0; endif;
end;

function pasid_of(r : req_t) : pasid_t;
begin
  if r = 1 then return 1; else return 0; endif;
end;

-- -----------------------------------------------------------------------------
-- Queues
-- -----------------------------------------------------------------------------

-- The replay list and the retry list are queues of one kind.
procedure push_read(var q : array [req_t] of req_t; var n : count_t; r : req_t);
begin
  assert n < REQUESTS "read list overflow";
  q[n] := r;
  n := n + 1;
  req[r].state := R_REPLAY;
end;

procedure pop_read(var q : array [req_t] of req_t; var n : count_t);
begin
  for i : req_t do
    if i < n - 1 then q[i] := q[i+1]; endif;
  end;
  n := n - 1;
  undefine q[n];
end;

procedure pop_park();
begin
  for i : req_t do
    if i < park_n - 1 then park_q[i] := park_q[i+1]; endif;
  end;
  park_n := park_n - 1;
  undefine park_q[park_n];
end;

procedure append(e : entry_t; r : req_t);
begin
  tbl[e].list[tbl[e].count] := r;
  tbl[e].count := tbl[e].count + 1;
  req[r].state := R_PARKED;
  req[r].entry := e;
end;

procedure clear_entry(e : entry_t);
begin
  undefine tbl[e];
  tbl[e].state := E_FREE;
  tbl[e].count := 0;
  tbl[e].outstanding := 0;
end;

-- A freed entry wakes the whole no-entry list onto the retry list. The contract holds it for the
-- oldest of them until that request's next miss arrives. With the token the
-- entry is held for the token holder whenever it has no entry of its own.
procedure free_entry(e : entry_t);
var oldest : req_t;
    woke   : boolean;
begin
  clear_entry(e);
  woke := noentry_n > 0;
  if FIX_TOKEN & wait_n > 0
     & !(exists i : entry_t do (tbl[i].state != E_FREE & tbl[i].state != E_RESERVED & tbl[i].private) | (tbl[i].state = E_RESERVED & tbl[i].reserved = waitq[0]) end) then
    tbl[e].state := E_RESERVED;
    tbl[e].reserved := waitq[0];
  endif;
  if woke then
    oldest := noentry[0];
    for i : req_t do
      if i < noentry_n then
        undefine req[noentry[i]].entry;
        push_read(retry_q, retry_n, noentry[i]);
      endif;
    end;
    undefine noentry;
    noentry_n := 0;
    if FIX_RESERVE & !FIX_TOKEN then
      tbl[e].state := E_RESERVED;
      tbl[e].reserved := oldest;
    endif;
  endif;
end;

-- The oldest request that has found the table full holds the token until it
-- completes. It allocates a private entry and never merges.
function holder(r : req_t) : boolean;
begin
  return FIX_TOKEN & wait_n > 0 & waitq[0] = r;
end;

procedure leave_wait(r : req_t);
var j : count_t;
begin
  j := 0;
  for i : req_t do
    if i < wait_n & waitq[i] != r then waitq[j] := waitq[i]; j := j + 1; endif;
  end;
  for i : req_t do
    if i >= j then undefine waitq[i]; endif;
  end;
  wait_n := j;
end;

-- A reservation ends when its request completes or merges elsewhere
procedure release_reservation(r : req_t);
begin
  for e : entry_t do
    if tbl[e].state = E_RESERVED & tbl[e].reserved = r then
      free_entry(e);
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Fetch issue
-- -----------------------------------------------------------------------------

procedure send_fetch(e : entry_t);
var slot : 0..FETCHES;
begin
  slot := FETCHES;
  for f : fetch_t do
    if !fetch[f].valid & slot = FETCHES then slot := f; endif;
  end;
  assert slot < FETCHES "fetch channel overflow";
  fetch[slot].valid := true;
  fetch[slot].entry := e;
  fetch[slot].epoch := epoch;
  fetch[slot].kind  := tbl[e].kind;
  fetch[slot].rid   := tbl[e].rid;
  fetch[slot].age   := 0;
  if tbl[e].kind = PASID then
    fetch[slot].pasid := tbl[e].pasid;
    fetch[slot].ver   := pv_mem[tbl[e].rid][tbl[e].pasid];
  else
    fetch[slot].ver   := dc_mem[tbl[e].rid];
  endif;
end;

procedure allocate(e : entry_t; m : miss_msg_t);
var r : req_t;
begin
  r := m.req;
  clear_entry(e);
  tbl[e].private := holder(r);
  tbl[e].state := E_FETCH;
  tbl[e].kind  := m.kind;
  tbl[e].rid   := rid_of(r);
  tbl[e].stale := false;
  tbl[e].has_copy := false;
  if m.kind = PASID then
    tbl[e].pasid := pasid_of(r);
    tbl[e].dc_copy := m.dc;
  endif;
  append(e, r);
  send_fetch(e);
end;

-- -----------------------------------------------------------------------------
-- Lookup outcome checks
-- -----------------------------------------------------------------------------

procedure check_dc(r : req_t; d : data_t);
begin
  assert d.rid = rid_of(r) "ownership: device context of another requester";
  assert d.ver >= dc_done[rid_of(r)] "data: device context older than a completed invalidation";
end;

procedure check_pv(r : req_t; d : data_t);
begin
  assert d.rid = rid_of(r) & d.pasid = pasid_of(r) "ownership: PASID entry of another key";
  assert d.ver >= pv_done[rid_of(r)][pasid_of(r)] "data: PASID entry older than a completed invalidation";
end;

procedure complete(r : req_t; dc : data_t; pv_used : boolean; pv : data_t);
begin
  assert dc.ver >= req[r].acc_dc "data: pre-invalidation device context after acceptance";
  if pv_used then
    assert pv.ver >= req[r].acc_pv "data: pre-invalidation PASID entry after acceptance";
  endif;
  undefine req[r];
  req[r].state := R_IDLE;
  leave_wait(r);
  release_reservation(r);
end;

procedure send_miss(r : req_t; k : kind_t; dc : data_t; cv : boolean; e : entry_t);
begin
  assert park_n < REQUESTS "park queue overflow";
  undefine park_q[park_n];
  park_q[park_n].req  := r;
  park_q[park_n].kind := k;
  park_q[park_n].convert := cv;
  if k = PASID then park_q[park_n].dc := dc; endif;
  if cv then park_q[park_n].entry := e; endif;
  park_n := park_n + 1;
  undefine req[r].entry;
  req[r].state := R_PARKQ;
end;

-- One pass through edges 1 to 6. A replay uses its entry's copy only for a
-- lookup that missed and only while the entry is not stale.
procedure lookup(r : req_t; replay : boolean);
var e          : entry_t;
    copy       : boolean;
    dc, pv     : data_t;
    dc_ok      : boolean;
    pv_ok      : boolean;
    last       : boolean;
    convert    : boolean;
begin
  copy := false;
  e := 0;
  if replay then
    e := req[r].entry;
    if tbl[e].state != E_REPLAY then
      error "replay of an entry that is not replaying";
    endif;
    if tbl[e].rid != rid_of(r) then
      error "ownership: replay parked on another requester's entry";
    endif;
    copy := tbl[e].has_copy & (!FIX_STALE_COPY | !tbl[e].stale);
    tbl[e].outstanding := tbl[e].outstanding - 1;
  endif;

  -- device context
  dc_ok := false;
  if dc_line.valid & dc_line.data.rid = rid_of(r) then
    dc := dc_line.data;
    dc_ok := true;
  elsif copy then
    dc := tbl[e].dc_copy;
    dc_ok := true;
  endif;
  if dc_ok then check_dc(r, dc); endif;

  -- PASID and view
  pv_ok := false;
  if dc_ok & dc.present then
    if pv_line.valid & pv_line.data.rid = rid_of(r) & pv_line.data.pasid = pasid_of(r) then
      pv := pv_line.data;
      pv_ok := true;
    elsif copy & tbl[e].kind = PASID then
      pv := tbl[e].pv_copy;
      pv_ok := true;
    endif;
    if pv_ok then check_pv(r, pv); endif;
  endif;

  -- entry close
  last := replay & tbl[e].count = 0 & tbl[e].outstanding = 0;
  convert := last & FIX_CONVERT & copy & tbl[e].kind = CONTEXT & dc_ok & dc.present & !pv_ok;
  if last & !convert then free_entry(e); endif;
  if convert then tbl[e].state := E_CLOSE; endif;

  -- outcome
  if !dc_ok then
    send_miss(r, CONTEXT, dc, false, 0);
  elsif !dc.present then
    complete(r, dc, false, pv);
  elsif !pv_ok then
    if convert then send_miss(r, PASID, dc, true, e);
    else send_miss(r, PASID, dc, false, 0);
    endif;
  else
    complete(r, dc, true, pv);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Requests and lookups
-- -----------------------------------------------------------------------------

ruleset r : req_t do
  rule "accept request"
    req[r].state = R_IDLE
  ==>
  begin
    req[r].state  := R_PORT;
    req[r].acc_dc := dc_done[rid_of(r)];
    req[r].acc_pv := pv_done[rid_of(r)][pasid_of(r)];
    req[r].fulls  := 0;
  end;

  -- The port arbiter takes a replay or a retry first.
  rule "lookup new request"
    req[r].state = R_PORT & replay_n = 0 & retry_n = 0 & inval = I_IDLE
  ==>
  begin
    lookup(r, false);
  end;
end;

-- The replay list and the retry list are each read in order. The design
-- reads replays first and a retry after three replays have passed it; the
-- model lets either list go next, which covers that order.
rule "lookup replay"
  replay_n > 0 & inval = I_IDLE
==>
var r : req_t;
begin
  r := replay_q[0];
  pop_read(replay_q, replay_n);
  if isundefined(req[r].entry) then
    lookup(r, false);
  else
    lookup(r, true);
  endif;
end;

rule "lookup retry"
  retry_n > 0 & inval = I_IDLE
==>
var r : req_t;
begin
  r := retry_q[0];
  pop_read(retry_q, retry_n);
  lookup(r, false);
end;

-- -----------------------------------------------------------------------------
-- Miss table
-- -----------------------------------------------------------------------------

rule "miss table takes park queue head"
  park_n > 0
==>
var m     : miss_msg_t;
    r     : req_t;
    hit   : boolean;
    found : boolean;
    e     : entry_t;
begin
  m := park_q[0];
  r := m.req;
  pop_park();
  if req[r].state != R_PARKQ then error "miss for a request that is not in the park queue"; endif;

  -- The oldest waiting request takes its reserved entry even when another
  -- entry matches, because a merge could leave it behind again.
  found := false;
  for i : entry_t do
    if !found & tbl[i].state = E_RESERVED & tbl[i].reserved = r then
      found := true;
      e := i;
    endif;
  end;
  if !FIX_TOKEN & FIX_RESERVE & found & !m.convert then
    allocate(e, m);
    return;
  endif;

  -- CAM search
  hit := false;
  for i : entry_t do
    if !hit & (tbl[i].state = E_FETCH | tbl[i].state = E_REPLAY)
       & (!FIX_STALE_CAM | !tbl[i].stale) & !tbl[i].private
       & tbl[i].kind = m.kind & tbl[i].rid = rid_of(r)
       & (m.kind = CONTEXT | tbl[i].pasid = pasid_of(r)) then
      hit := true;
      e := i;
    endif;
  end;

  -- The token holder never merges, so no other request's replay can leave
  -- it behind.
  if holder(r) then hit := false; endif;

  -- A stale entry is never converted. A match elsewhere frees it.
  if m.convert then
    if tbl[m.entry].state != E_CLOSE then error "conversion of an entry that is not closing"; endif;
    if hit | tbl[m.entry].stale then
      free_entry(m.entry);
    else
      tbl[m.entry].state := E_FETCH;
      tbl[m.entry].kind  := PASID;
      tbl[m.entry].pasid := pasid_of(r);
      tbl[m.entry].has_copy := false;
      tbl[m.entry].dc_copy := m.dc;
      undefine tbl[m.entry].pv_copy;
      append(m.entry, r);
      send_fetch(m.entry);
      return;
    endif;
  endif;

  if hit then
    append(e, r);
    release_reservation(r);
    return;
  endif;

  -- reserved entry, then any free one
  for i : entry_t do
    if !found & tbl[i].state = E_FREE then
      found := true;
      e := i;
    endif;
  end;
  if found then
    allocate(e, m);
  else
    if req[r].fulls <= FULL_LIMIT then req[r].fulls := req[r].fulls + 1; endif;
    if FIX_TOKEN & !(exists i : req_t do i < wait_n & waitq[i] = r end) then
      waitq[wait_n] := r;
      wait_n := wait_n + 1;
    endif;
    noentry[noentry_n] := r;
    noentry_n := noentry_n + 1;
    req[r].state := R_NOENTRY;
  endif;
end;

ruleset e : entry_t do
  rule "replay parked request"
    tbl[e].state = E_REPLAY & tbl[e].count > 0
  ==>
  var r : req_t;
  begin
    r := tbl[e].list[0];
    for i : req_t do
      if i < tbl[e].count - 1 then tbl[e].list[i] := tbl[e].list[i+1]; endif;
    end;
    tbl[e].count := tbl[e].count - 1;
    undefine tbl[e].list[tbl[e].count];
    tbl[e].outstanding := tbl[e].outstanding + 1;
    push_read(replay_q, replay_n, r);
  end;
end;

-- -----------------------------------------------------------------------------
-- Fetch responses
-- -----------------------------------------------------------------------------

-- A fetch takes 320 cycles and the park queue drains one miss a cycle, so a
-- response never arrives while a miss waits in the park queue.
ruleset f : fetch_t; present : boolean do
  rule "fetch response"
    fetch[f].valid & park_n = 0
  ==>
  var m : fetch_rec_t;
      e : entry_t;
      d : data_t;
  begin
    m := fetch[f];
    undefine fetch[f];
    fetch[f].valid := false;

    -- old epoch, dropped
    if m.epoch != epoch then return; endif;

    e := m.entry;
    if tbl[e].state != E_FETCH then error "fill for an entry that is not fetching"; endif;
    if tbl[e].kind != m.kind | tbl[e].rid != m.rid then error "ownership: fill for another key"; endif;
    if m.kind = PASID & tbl[e].pasid != m.pasid then error "ownership: fill for another PASID key"; endif;

    tbl[e].state := E_REPLAY;
    if tbl[e].stale then
      tbl[e].has_copy := false;
      return;
    endif;

    d.rid := m.rid;
    d.ver := m.ver;
    d.present := present;
    if m.kind = PASID then
      d.pasid := m.pasid;
      tbl[e].pv_copy := d;
      if present then pv_line.valid := true; pv_line.data := d; endif;
    else
      undefine d.pasid;
      tbl[e].dc_copy := d;
      if present then dc_line.valid := true; dc_line.data := d; endif;
    endif;
    tbl[e].has_copy := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Invalidation
-- -----------------------------------------------------------------------------

-- Software changes the table, then sends the invalidation.
ruleset k : inval_t; rid : rid_t; pas : pasid_t do
  rule "invalidation start"
    inval = I_IDLE & invals < MAX_INVALS
    & (k = INV_PASID | pas = 0) & (k != INV_GLOBAL | rid = 0)
  ==>
  begin
    invals := invals + 1;
    inval := I_STOP;
    inval_kind := k;
    switch k
    case INV_CONTEXT:
      inval_rid := rid;
      dc_mem[rid] := dc_mem[rid] + 1;
    case INV_PASID:
      inval_rid := rid;
      inval_pas := pas;
      pv_mem[rid][pas] := pv_mem[rid][pas] + 1;
    case INV_GLOBAL:
      for i : rid_t do
        dc_mem[i] := dc_mem[i] + 1;
        for j : pasid_t do pv_mem[i][j] := pv_mem[i][j] + 1; end;
      end;
    endswitch;
  end;
end;

-- Lookups are atomic here, so nothing is between the SRAM reads and the
-- output lanes. The park queue can still hold misses.
rule "invalidation apply"
  inval = I_STOP & (!FIX_DRAIN | park_n = 0)
==>
begin
  switch inval_kind
  case INV_CONTEXT:
    if dc_line.valid & dc_line.data.rid = inval_rid then undefine dc_line; dc_line.valid := false; endif;
    for e : entry_t do
      if tbl[e].state != E_FREE & tbl[e].state != E_RESERVED & tbl[e].rid = inval_rid then
        tbl[e].stale := true;
      endif;
    end;
  case INV_PASID:
    if pv_line.valid & pv_line.data.rid = inval_rid & pv_line.data.pasid = inval_pas then
      undefine pv_line;
      pv_line.valid := false;
    endif;
    for e : entry_t do
      if (tbl[e].state = E_FETCH | tbl[e].state = E_REPLAY | tbl[e].state = E_CLOSE)
         & tbl[e].kind = PASID & tbl[e].rid = inval_rid & tbl[e].pasid = inval_pas then
        tbl[e].stale := true;
      endif;
    end;
  case INV_GLOBAL:
    undefine dc_line;
    dc_line.valid := false;
    undefine pv_line;
    pv_line.valid := false;
    for e : entry_t do
      if tbl[e].state != E_FREE & tbl[e].state != E_RESERVED then tbl[e].stale := true; endif;
    end;
  endswitch;
  inval := I_APPLIED;
end;

rule "invalidation done"
  inval = I_APPLIED
==>
begin
  dc_done := dc_mem;
  pv_done := pv_mem;
  undefine inval_kind;
  undefine inval_rid;
  undefine inval_pas;
  inval := I_IDLE;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

-- Fetches in flight survive a reset. A reset is allowed only while every
-- fetch in flight has seen fewer than RESETS_PER_FETCH resets, which stands
-- for the longest response time.
rule "core reset"
  resets < MAX_RESETS
  & forall f : fetch_t do !fetch[f].valid | fetch[f].age < RESETS_PER_FETCH end
==>
begin
  resets := resets + 1;
  epoch := (epoch + 1) % EPOCHS;
  for f : fetch_t do
    if fetch[f].valid then fetch[f].age := fetch[f].age + 1; endif;
  end;

  for r : req_t do undefine req[r]; req[r].state := R_IDLE; end;
  for e : entry_t do clear_entry(e); end;
  undefine park_q;   park_n := 0;
  undefine replay_q; replay_n := 0;
  undefine retry_q;  retry_n := 0;
  undefine noentry;  noentry_n := 0;
  undefine dc_line;  dc_line.valid := false;
  undefine pv_line;  pv_line.valid := false;
  undefine inval_kind;
  undefine inval_rid;
  undefine inval_pas;
  inval := I_IDLE;
  undefine waitq;
  wait_n := 0;

  -- the sweep is as strong as a global invalidation
  dc_done := dc_mem;
  pv_done := pv_mem;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  for r : req_t do undefine req[r]; req[r].state := R_IDLE; end;
  for e : entry_t do clear_entry(e); end;
  for f : fetch_t do undefine fetch[f]; fetch[f].valid := false; end;
  epoch := 0;
  undefine park_q;   park_n := 0;
  undefine replay_q; replay_n := 0;
  undefine retry_q;  retry_n := 0;
  undefine noentry;  noentry_n := 0;
  undefine dc_line;  dc_line.valid := false;
  undefine pv_line;  pv_line.valid := false;
  for i : rid_t do
    dc_mem[i] := 0;
    dc_done[i] := 0;
    for j : pasid_t do pv_mem[i][j] := 0; pv_done[i][j] := 0; end;
  end;
  inval := I_IDLE;
  undefine inval_kind;
  undefine inval_rid;
  undefine inval_pas;
  invals := 0;
  resets := 0;
  undefine waitq;
  wait_n := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "progress: a request finds the table full at most FULL_LIMIT times"
  forall r : req_t do req[r].state = R_IDLE | req[r].fulls <= FULL_LIMIT end;

-- Every request without an entry has an entry that will free and wake it.
invariant "no orphan on the no-entry list"
  noentry_n = 0 | exists e : entry_t do tbl[e].state != E_FREE end;

-- A parked request's entry has a fetch in flight in the current epoch.
invariant "no orphan on a fetching entry"
  forall e : entry_t do
    tbl[e].state != E_FETCH
    | exists f : fetch_t do fetch[f].valid & fetch[f].entry = e & fetch[f].epoch = epoch end
  end;

invariant "reserved entry belongs to a live request"
  forall e : entry_t do
    tbl[e].state != E_RESERVED | req[tbl[e].reserved].state != R_IDLE
  end;

-- Vacuous while resets remain, so it binds in the states with none left.
liveness "every request can complete"
  forall r : req_t do req[r].state = R_IDLE end;
