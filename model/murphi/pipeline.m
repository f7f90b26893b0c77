-- =============================================================================
-- pipeline.m
-- Context pipeline, miss table and invalidation by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

-- One lane carries request 0 (requester A) and request 1 (requester B). Both
-- use PASID 0 and share the one device-context row and one PASID-and-view row.
-- This size gives 0.57 M states in 29 s. Resets, epochs and the no-entry
-- livelock are left to messages.m.
const
  REQUESTS      : 2;
  DEPTH         : 1;
  LANE_SLOTS    : 2;
  PV_QUEUE      : 1;
  OUT_QUEUE     : 3;
  PARK_QUEUE    : 1;
  REPLAY_QUEUE  : 2;
  REPLAY_SLOTS  : 2;
  MAX_INVALS    : 2;

  FIX_DRAIN     : true;
  FIX_RECHECK   : true;
  FIX_STALE_COPY: true;

type
  req_t   : 0..REQUESTS-1;
  entry_t : 0..DEPTH-1;
  count_t : 0..REQUESTS;
  ver_t   : 0..MAX_INVALS;

  kind_t  : enum { CONTEXT, PASID };
  inval_t : enum { INV_CONTEXT, INV_PASID, INV_GLOBAL };
  input_t : enum { NONE, IN_A, IN_B };
  rsp_t   : enum { NO_RSP, RSP_PRESENT, RSP_ABSENT };
  inv_in_t: enum { NO_INV, INV_CTX_A, INV_CTX_B, INV_PV_A, INV_PV_B, INV_ALL };

  data_t : record
    rid     : req_t;
    ver     : ver_t;
    present : boolean;
  end;

  item_t : record
    valid   : boolean;
    marker  : boolean;
    req     : req_t;
    replay  : boolean;
    entry   : entry_t;
    dc_row  : data_t;
    dc_hit  : boolean;
    dc      : data_t;
    dc_ok   : boolean;
    pv_row  : data_t;
    pv_hit  : boolean;
    pv      : data_t;
    pv_ok   : boolean;
    convert : boolean;
  end;

  entry_rec_t : record
    state       : enum { E_FREE, E_RESERVED, E_FETCH, E_REPLAY, E_CLOSE };
    kind        : kind_t;
    rid         : req_t;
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

  line_t : record
    valid : boolean;
    data  : data_t;
  end;

var
  -- top queues
  port_q     : array [req_t] of req_t;
  port_n     : count_t;
  replay_q   : array [0..REPLAY_QUEUE-1] of item_t;
  replay_n   : 0..REPLAY_QUEUE;

  -- edges 1 to 6
  lane_q     : array [0..LANE_SLOTS-1] of item_t;
  lane_n     : 0..LANE_SLOTS;
  dc_read    : item_t;
  pv_q       : array [0..PV_QUEUE-1] of item_t;
  pv_n       : 0..PV_QUEUE;
  pv_read    : item_t;
  pv_cmp     : item_t;
  out_q      : array [0..OUT_QUEUE-1] of item_t;
  out_n      : 0..OUT_QUEUE;

  -- miss handling
  park_q     : array [0..PARK_QUEUE-1] of item_t;
  park_n     : 0..PARK_QUEUE;
  tbl        : array [entry_t] of entry_rec_t;
  noentry    : array [req_t] of req_t;
  noentry_n  : count_t;
  wake       : array [req_t] of req_t;
  wake_n     : count_t;

  -- fetch agent and fill write slot
  fetch_busy : boolean;
  fetch_ent  : entry_t;
  fetch_ver  : ver_t;
  fill       : record
                 valid : boolean;
                 entry : entry_t;
                 stale : boolean;
                 data  : data_t;
               end;

  dc_line    : line_t;
  pv_line    : line_t;

  -- software view
  busy       : array [req_t] of boolean;
  acc_dc     : array [req_t] of ver_t;
  acc_pv     : array [req_t] of ver_t;
  dc_mem     : array [req_t] of ver_t;
  pv_mem     : array [req_t] of ver_t;
  dc_done    : array [req_t] of ver_t;
  pv_done    : array [req_t] of ver_t;

  inval      : enum { I_IDLE, I_STOP, I_MARKER };
  inval_kind : inval_t;
  inval_rid  : req_t;
  invals     : 0..MAX_INVALS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure empty_item(var it : item_t);
begin
  undefine it;
  it.valid := false;
end;

procedure clear_entry(e : entry_t);
begin
  undefine tbl[e];
  tbl[e].state := E_FREE;
  tbl[e].count := 0;
  tbl[e].outstanding := 0;
end;

procedure free_entry(e : entry_t);
begin
  clear_entry(e);
  if noentry_n > 0 then
    tbl[e].state := E_RESERVED;
    tbl[e].reserved := noentry[0];
    for i : req_t do
      if i < noentry_n then
        wake[wake_n] := noentry[i];
        wake_n := wake_n + 1;
      endif;
    end;
    undefine noentry;
    noentry_n := 0;
  endif;
end;

procedure release_reservation(r : req_t);
begin
  for e : entry_t do
    if tbl[e].state = E_RESERVED & tbl[e].reserved = r then free_entry(e); endif;
  end;
end;

function copy_usable(e : entry_t) : boolean;
begin
  return tbl[e].state = E_REPLAY & tbl[e].has_copy & (!FIX_STALE_COPY | !tbl[e].stale);
end;

-- Data used at a compare stage must be the request's own and no older than
-- the last completed invalidation.
procedure check_use(r : req_t; d : data_t; done : ver_t);
begin
  assert d.rid = r "ownership: context data of another requester";
  assert d.ver >= done "data: context used after its invalidation completed";
end;

procedure send_fetch(e : entry_t);
begin
  assert !fetch_busy "fetch agent overflow";
  fetch_busy := true;
  fetch_ent := e;
  if tbl[e].kind = PASID then fetch_ver := pv_mem[tbl[e].rid];
  else fetch_ver := dc_mem[tbl[e].rid];
  endif;
end;

-- -----------------------------------------------------------------------------
-- Edge 6 and the park queue
-- -----------------------------------------------------------------------------

procedure output_lane();
var it : item_t;
begin
  if out_n = 0 then return; endif;
  it := out_q[0];

  if !it.marker & !(it.dc_ok & (!it.dc.present | it.pv_ok)) then
    if park_n = PARK_QUEUE then return; endif;
    park_q[park_n] := it;
    park_n := park_n + 1;
  elsif !it.marker then
    -- slice request or fault completion
    assert it.dc.ver >= dc_done[it.req] "order: old device context after the marker";
    assert it.dc.ver >= acc_dc[it.req] "data: old device context for a later request";
    if it.dc.present then
      assert it.pv.ver >= pv_done[it.req] "order: old PASID entry after the marker";
      assert it.pv.ver >= acc_pv[it.req] "data: old PASID entry for a later request";
    endif;
    busy[it.req] := false;
    release_reservation(it.req);
  endif;

  for i : 0..OUT_QUEUE-1 do if i + 1 < out_n then out_q[i] := out_q[i+1]; endif; end;
  out_n := out_n - 1;
  empty_item(out_q[out_n]);
end;

-- -----------------------------------------------------------------------------
-- Miss table, one park-queue item a cycle
-- -----------------------------------------------------------------------------

procedure allocate(e : entry_t; it : item_t; owned : boolean);
begin
  clear_entry(e);
  tbl[e].state := E_FETCH;
  tbl[e].rid := it.req;
  tbl[e].stale := false;
  tbl[e].private := owned;
  tbl[e].has_copy := false;
  if it.dc_ok then
    tbl[e].kind := PASID;
    tbl[e].dc_copy := it.dc;
  else
    tbl[e].kind := CONTEXT;
  endif;
  tbl[e].list[0] := it.req;
  tbl[e].count := 1;
  send_fetch(e);
end;

procedure miss_table();
var it    : item_t;
    r     : req_t;
    kind  : kind_t;
    hit   : boolean;
    found : boolean;
    e     : entry_t;
begin
  if park_n = 0 then return; endif;
  it := park_q[0];
  r := it.req;
  for i : 0..PARK_QUEUE-1 do if i + 1 < park_n then park_q[i] := park_q[i+1]; endif; end;
  park_n := park_n - 1;
  empty_item(park_q[park_n]);
  if it.dc_ok then kind := PASID; else kind := CONTEXT; endif;

  found := false;
  for i : entry_t do
    if !found & tbl[i].state = E_RESERVED & tbl[i].reserved = r then found := true; e := i; endif;
  end;
  if found then
    allocate(e, it, true);
    return;
  endif;

  hit := false;
  for i : entry_t do
    if !hit & (tbl[i].state = E_FETCH | tbl[i].state = E_REPLAY)
       & !tbl[i].stale & !tbl[i].private & tbl[i].kind = kind & tbl[i].rid = r then
      hit := true;
      e := i;
    endif;
  end;

  if it.convert then
    if tbl[it.entry].state != E_CLOSE then error "conversion of an entry that is not closing"; endif;
    if hit | tbl[it.entry].stale then
      free_entry(it.entry);
    else
      tbl[it.entry].state := E_FETCH;
      tbl[it.entry].kind := PASID;
      tbl[it.entry].has_copy := false;
      tbl[it.entry].dc_copy := it.dc;
      undefine tbl[it.entry].pv_copy;
      tbl[it.entry].list[0] := r;
      tbl[it.entry].count := 1;
      send_fetch(it.entry);
      return;
    endif;
  endif;

  if hit then
    tbl[e].list[tbl[e].count] := r;
    tbl[e].count := tbl[e].count + 1;
    return;
  endif;

  found := false;
  for i : entry_t do
    if !found & tbl[i].state = E_FREE then found := true; e := i; endif;
  end;
  if found then
    allocate(e, it, false);
  else
    noentry[noentry_n] := r;
    noentry_n := noentry_n + 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Replay buffer read, one replay a cycle
-- -----------------------------------------------------------------------------

procedure replay_out();
var it : item_t;
    done : boolean;
begin
  if replay_n = REPLAY_QUEUE then return; endif;
  done := false;
  empty_item(it);
  for e : entry_t do
    if !done & tbl[e].state = E_REPLAY & tbl[e].count > 0 then
      done := true;
      it.valid := true;
      it.marker := false;
      it.req := tbl[e].list[0];
      it.replay := true;
      it.entry := e;
      for i : req_t do if i + 1 < tbl[e].count then tbl[e].list[i] := tbl[e].list[i+1]; endif; end;
      tbl[e].count := tbl[e].count - 1;
      undefine tbl[e].list[tbl[e].count];
      tbl[e].outstanding := tbl[e].outstanding + 1;
    endif;
  end;
  if !done & wake_n > 0 then
    done := true;
    it.valid := true;
    it.marker := false;
    it.req := wake[0];
    it.replay := false;
    for i : 0..REQUESTS-1 do if i + 1 < wake_n then wake[i] := wake[i+1]; endif; end;
    wake_n := wake_n - 1;
    undefine wake[wake_n];
  endif;
  if done then
    replay_q[replay_n] := it;
    replay_n := replay_n + 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Fill write slot
-- -----------------------------------------------------------------------------

-- The write is one cycle after the response. The entry's stale bit is read
-- again here, because an apply can fall between response and write.
procedure fill_write(var dc_port : boolean; var pv_port : boolean);
var e     : entry_t;
    stale : boolean;
begin
  if !fill.valid then return; endif;
  e := fill.entry;
  if tbl[e].state != E_FETCH then error "fill for an entry that is not fetching"; endif;
  if FIX_RECHECK then stale := tbl[e].stale; else stale := fill.stale; endif;
  tbl[e].state := E_REPLAY;
  if stale then
    tbl[e].has_copy := false;
  else
    tbl[e].has_copy := true;
    if tbl[e].kind = PASID then
      tbl[e].pv_copy := fill.data;
      if fill.data.present then pv_line.valid := true; pv_line.data := fill.data; pv_port := true; endif;
    else
      tbl[e].dc_copy := fill.data;
      if fill.data.present then dc_line.valid := true; dc_line.data := fill.data; dc_port := true; endif;
    endif;
  endif;
  undefine fill;
  fill.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Edges 5, 4, 3 and 2
-- -----------------------------------------------------------------------------

procedure pv_compare();
var it   : item_t;
    e    : entry_t;
    last : boolean;
begin
  if !pv_cmp.valid then return; endif;
  it := pv_cmp;
  assert out_n < OUT_QUEUE "output lane overflow";

  if it.dc_ok & it.dc.present then
    if it.pv_hit then
      it.pv := it.pv_row;
      it.pv_ok := true;
    elsif it.replay then
      if copy_usable(it.entry) & tbl[it.entry].kind = PASID then
        it.pv := tbl[it.entry].pv_copy;
        it.pv_ok := true;
      endif;
    endif;
    if it.pv_ok then check_use(it.req, it.pv, pv_done[it.req]); endif;
  endif;

  -- A replay leaves its entry here. The last replay of a CONTEXT entry that
  -- misses the PASID-and-view cache holds the entry for conversion.
  if it.replay then
    e := it.entry;
    if tbl[e].state != E_REPLAY then error "replay of an entry that is not replaying"; endif;
    tbl[e].outstanding := tbl[e].outstanding - 1;
    last := tbl[e].count = 0 & tbl[e].outstanding = 0;
    if last & tbl[e].kind = CONTEXT & copy_usable(e) & it.dc_ok & it.dc.present & !it.pv_ok then
      it.convert := true;
      tbl[e].state := E_CLOSE;
    elsif last then
      free_entry(e);
    endif;
  endif;

  out_q[out_n] := it;
  out_n := out_n + 1;
  empty_item(pv_cmp);
end;

procedure pv_advance(pv_port : boolean);
var it : item_t;
begin
  if pv_read.valid then
    pv_cmp := pv_read;
    empty_item(pv_read);
  endif;
  if pv_n = 0 | pv_port then return; endif;
  if !FIX_DRAIN & inval != I_IDLE then return; endif;
  if out_n + (pv_cmp.valid ? 1 : 0) >= OUT_QUEUE then return; endif;
  it := pv_q[0];
  for i : 0..PV_QUEUE-1 do if i + 1 < pv_n then pv_q[i] := pv_q[i+1]; endif; end;
  pv_n := pv_n - 1;
  empty_item(pv_q[pv_n]);
  it.pv_hit := pv_line.valid & pv_line.data.rid = it.req;
  if it.pv_hit then it.pv_row := pv_line.data; endif;
  pv_read := it;
end;

procedure dc_compare();
var it : item_t;
begin
  if !dc_read.valid then return; endif;
  it := dc_read;
  assert pv_n < PV_QUEUE "PASID-and-view bank queue overflow";
  if it.dc_hit then
    it.dc := it.dc_row;
    it.dc_ok := true;
  elsif it.replay then
    if copy_usable(it.entry) then
      it.dc := tbl[it.entry].dc_copy;
      it.dc_ok := true;
    endif;
  endif;
  if it.dc_ok then check_use(it.req, it.dc, dc_done[it.req]); endif;
  pv_q[pv_n] := it;
  pv_n := pv_n + 1;
  empty_item(dc_read);
end;

-- The lane reads only with a place held in the bank queue and while no
-- invalidation is pending.
procedure dc_advance(dc_port : boolean);
var it : item_t;
begin
  if lane_n = 0 | dc_port | inval != I_IDLE then return; endif;
  if pv_n >= PV_QUEUE then return; endif;
  it := lane_q[0];
  for i : 0..LANE_SLOTS-1 do if i + 1 < lane_n then lane_q[i] := lane_q[i+1]; endif; end;
  lane_n := lane_n - 1;
  empty_item(lane_q[lane_n]);
  it.dc_hit := dc_line.valid & dc_line.data.rid = it.req;
  if it.dc_hit then it.dc_row := dc_line.data; endif;
  dc_read := it;
end;

-- Port arbiter at the top takes a replay first.
procedure arbiter();
var it : item_t;
begin
  if lane_n = LANE_SLOTS then return; endif;
  if replay_n > 0 then
    it := replay_q[0];
    for i : 0..REPLAY_QUEUE-1 do if i + 1 < replay_n then replay_q[i] := replay_q[i+1]; endif; end;
    replay_n := replay_n - 1;
    empty_item(replay_q[replay_n]);
  elsif port_n > 0 then
    empty_item(it);
    it.valid := true;
    it.marker := false;
    it.req := port_q[0];
    it.replay := false;
    for i : 0..REQUESTS-1 do if i + 1 < port_n then port_q[i] := port_q[i+1]; endif; end;
    port_n := port_n - 1;
    undefine port_q[port_n];
  else
    return;
  endif;
  it.dc_hit := false;
  it.dc_ok := false;
  it.pv_hit := false;
  it.pv_ok := false;
  it.convert := false;
  lane_q[lane_n] := it;
  lane_n := lane_n + 1;
end;

-- -----------------------------------------------------------------------------
-- Invalidation
-- -----------------------------------------------------------------------------

-- With the fix every lookup that passed the device-context read reaches the
-- miss table before the apply.
function drained() : boolean;
begin
  if dc_read.valid | pv_read.valid | pv_cmp.valid then return false; endif;
  if FIX_DRAIN & (pv_n > 0 | out_n > 0 | park_n > 0) then return false; endif;
  return true;
end;

function parked() : 0..REQUESTS * (DEPTH + 2);
var n : 0..REQUESTS * (DEPTH + 2);
begin
  n := noentry_n + wake_n;
  for e : entry_t do n := n + tbl[e].count; end;
  return n;
end;

procedure apply_inval();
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
    if pv_line.valid & pv_line.data.rid = inval_rid then undefine pv_line; pv_line.valid := false; endif;
    for e : entry_t do
      if tbl[e].state != E_FREE & tbl[e].state != E_RESERVED
         & tbl[e].kind = PASID & tbl[e].rid = inval_rid then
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
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------

ruleset input : input_t; rsp : rsp_t; inv : inv_in_t do
  rule "cycle"
    (input = NONE | (input = IN_A & !busy[0]) | (input = IN_B & !busy[1]))
    & (rsp = NO_RSP | fetch_busy)
    & (inv = NO_INV | (inval = I_IDLE & invals < MAX_INVALS))
  ==>
  var dc_port : boolean;
      pv_port : boolean;
      d       : data_t;
      marker  : item_t;
      stale   : boolean;
  begin
    -- the response flop samples the stale bit at the start of the cycle
    if rsp != NO_RSP then stale := tbl[fetch_ent].stale; endif;
    dc_port := false;
    pv_port := false;

    -- invalidation marker and done
    if inval = I_MARKER & out_n < OUT_QUEUE then
      empty_item(marker);
      marker.valid := true;
      marker.marker := true;
      out_q[out_n] := marker;
      out_n := out_n + 1;
      dc_done := dc_mem;
      pv_done := pv_mem;
      inval := I_IDLE;
      undefine inval_kind;
      undefine inval_rid;
    endif;

    -- back end
    miss_table();
    output_lane();

    -- fill write has the SRAM slot; the apply waits behind it
    fill_write(dc_port, pv_port);
    if inval = I_STOP & drained() & !dc_port & !pv_port then
      apply_inval();
      dc_port := true;
      pv_port := true;
      inval := I_MARKER;
    endif;

    -- pipeline, back to front
    pv_compare();
    pv_advance(pv_port);
    dc_compare();
    dc_advance(dc_port);
    arbiter();

    -- replay buffer read, seen by the arbiter next cycle
    replay_out();

    -- fetch response into the input flop
    if rsp != NO_RSP then
      d.rid := tbl[fetch_ent].rid;
      d.ver := fetch_ver;
      d.present := rsp = RSP_PRESENT;
      fill.valid := true;
      fill.entry := fetch_ent;
      fill.stale := stale;
      fill.data := d;
      fetch_busy := false;
      undefine fetch_ent;
      undefine fetch_ver;
    endif;

    -- device request into the port queue
    if input != NONE then
      if input = IN_A then d.rid := 0; else d.rid := 1; endif;
      busy[d.rid] := true;
      acc_dc[d.rid] := dc_done[d.rid];
      acc_pv[d.rid] := pv_done[d.rid];
      port_q[port_n] := d.rid;
      port_n := port_n + 1;
    endif;

    -- software updates the table, then starts the invalidation
    if inv != NO_INV then
      invals := invals + 1;
      inval := I_STOP;
      switch inv
      case INV_CTX_A, INV_CTX_B:
        inval_kind := INV_CONTEXT;
        if inv = INV_CTX_A then inval_rid := 0; else inval_rid := 1; endif;
        dc_mem[inval_rid] := dc_mem[inval_rid] + 1;
      case INV_PV_A, INV_PV_B:
        inval_kind := INV_PASID;
        if inv = INV_PV_A then inval_rid := 0; else inval_rid := 1; endif;
        pv_mem[inval_rid] := pv_mem[inval_rid] + 1;
      else
        inval_kind := INV_GLOBAL;
        for i : req_t do
          dc_mem[i] := dc_mem[i] + 1;
          pv_mem[i] := pv_mem[i] + 1;
        end;
      endswitch;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  undefine port_q;   port_n := 0;
  for i : 0..REPLAY_QUEUE-1 do empty_item(replay_q[i]); end; replay_n := 0;
  for i : 0..LANE_SLOTS-1 do empty_item(lane_q[i]); end; lane_n := 0;
  empty_item(dc_read);
  for i : 0..PV_QUEUE-1 do empty_item(pv_q[i]); end; pv_n := 0;
  empty_item(pv_read);
  empty_item(pv_cmp);
  for i : 0..OUT_QUEUE-1 do empty_item(out_q[i]); end; out_n := 0;
  for i : 0..PARK_QUEUE-1 do empty_item(park_q[i]); end; park_n := 0;
  for e : entry_t do clear_entry(e); end;
  undefine noentry;  noentry_n := 0;
  undefine wake;     wake_n := 0;
  fetch_busy := false;
  undefine fetch_ent;
  undefine fetch_ver;
  undefine fill;     fill.valid := false;
  undefine dc_line;  dc_line.valid := false;
  undefine pv_line;  pv_line.valid := false;
  for r : req_t do
    busy[r] := false;
    acc_dc[r] := 0;
    acc_pv[r] := 0;
    dc_mem[r] := 0;
    pv_mem[r] := 0;
    dc_done[r] := 0;
    pv_done[r] := 0;
  end;
  inval := I_IDLE;
  undefine inval_kind;
  undefine inval_rid;
  invals := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "replay buffer holds every parked request"
  parked() <= REPLAY_SLOTS;

invariant "no orphan on the no-entry list"
  noentry_n = 0 | exists e : entry_t do tbl[e].state != E_FREE end;

invariant "no orphan on a fetching entry"
  forall e : entry_t do
    tbl[e].state != E_FETCH | (fetch_busy & fetch_ent = e) | (fill.valid & fill.entry = e)
  end;

liveness "every request can complete"
  forall r : req_t do !busy[r] end;
