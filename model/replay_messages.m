-- ===========================================================================
-- replay_messages.m    message model of fault, replay and invalidation
-- ===========================================================================

-- Every burst is one line, and both virtual pages alias the same physical
-- line, so any two writes collide. A byte mask has two lanes.

const
  BURSTS  : 3;
  PAGES   : 2;
  LANES   : 2;
  DEPTH   : 1;
  INVALS  : 1;
  NONE    : BURSTS;

type
  burst_t   : 0..BURSTS-1;
  page_t    : 0..PAGES-1;
  lane_t    : 0..LANES-1;
  entry_t   : 0..DEPTH-1;
  group_t   : 0..BURSTS-1;
  seq_t     : 0..BURSTS;
  count_t   : 0..BURSTS;
  version_t : 0..INVALS+1;
  dir_t     : enum { RD, WR };
  mask_t    : array [lane_t] of boolean;
  code_t    : enum { OK, FAULT, ORDER };

  phase_t : enum {
    WALK,
    LOOKUP,
    PARKED,
    RETRANS,
    REPLAY,
    WAIT_ISSUE,
    ISSUED,
    DONE
  };

  burst_r : record
    phase    : phase_t;
    replay   : boolean;
    seq      : seq_t;
    ver      : version_t;
    group    : group_t;
    counted  : boolean;
    code     : code_t;
    drop     : mask_t;
    armed    : boolean;
    reserved : boolean;
    wpassed  : boolean;
    reached  : boolean;
    issues   : 0..2;
  end;

  request_r : record
    state : enum { IDLE, PENDING, INFLIGHT };
    grant : boolean;
    ver   : version_t;
    stale : boolean;
  end;

  entry_r : record
    valid : boolean;
    mask  : mask_t;
    old   : seq_t;
    young : seq_t;
  end;

var
  dir_of             : array [burst_t] of dir_t;
  page_of            : array [burst_t] of page_t;
  mask_of            : array [burst_t] of mask_t;
  burst              : array [burst_t] of burst_r;
  next_seq           : seq_t;
  last_park          : seq_t;
  last_replay        : seq_t;

  -- translation cache, standing also for the kept and prefetched copies
  cache              : array [page_t] of record valid : boolean; ver : version_t; end;
  fault              : array [page_t] of boolean;
  request            : array [page_t] of request_r;
  retranslation            : request_r;

  -- page groups
  groups             : array [group_t] of record
                         state : enum { FREE, REQUESTED, SUCCESS, FAILED };
                         dir   : dir_t;
                         page  : page_t;
                       end;

  -- write history
  history            : array [entry_t] of entry_r;
  reserved           : count_t;

  -- link write channel, in AW order
  aw_order           : array [burst_t] of burst_t;
  aw_count           : count_t;
  w_passed           : count_t;
  memory             : array [lane_t] of seq_t;

  -- host
  present            : array [page_t] of boolean;
  version            : array [page_t] of version_t;
  freed              : array [page_t] of array [version_t] of boolean;
  invalidation       : record
                         state : enum { NO_INV, REMOVING, WAITING };
                         page  : page_t;
                         ver   : version_t;
                         hold  : boolean;
                       end;
  invalidations_left : 0..INVALS;

-- ---------------------------------------------------------------------------
-- Queries
-- ---------------------------------------------------------------------------

function older(x : burst_t; y : burst_t) : boolean;
begin
  return burst[x].seq < burst[y].seq;
end;

function parked(i : burst_t) : boolean;
begin
  switch burst[i].phase
  case PARKED, RETRANS, REPLAY:
    return true;
  case ISSUED:
    return burst[i].replay & dir_of[i] = WR & !burst[i].wpassed;
  else
    return false;
  end;
end;

function any_parked() : boolean;
begin
  return exists i : burst_t do parked(i) end;
end;

function parked_older_than(s : seq_t) : boolean;
begin
  return exists i : burst_t do parked(i) & burst[i].seq < s end;
end;

function translated(i : burst_t) : boolean;
begin
  switch burst[i].phase
  case LOOKUP, REPLAY, WAIT_ISSUE, ISSUED:
    return true;
  else
    return false;
  end;
end;

function head(i : burst_t) : boolean;
begin
  return burst[i].phase = WALK &
         !exists j : burst_t do
           j < i & dir_of[j] = dir_of[i] & (burst[j].phase = WALK | burst[j].phase = LOOKUP)
         end;
end;

function hit(p : page_t) : boolean;
begin
  return cache[p].valid;
end;

function used_entries() : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if history[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function history_room() : boolean;
begin
  return used_entries() + reserved < DEPTH;
end;

function replay_busy() : boolean;
begin
  return exists i : burst_t do
    burst[i].phase = RETRANS | burst[i].phase = REPLAY |
    (burst[i].phase = ISSUED & burst[i].replay & dir_of[i] = WR & !burst[i].wpassed)
  end;
end;

function oldest_parked(i : burst_t) : boolean;
begin
  return parked(i) & !exists j : burst_t do parked(j) & older(j, i) end;
end;

function held_reservations() : count_t;
var n : count_t;
begin
  n := 0;
  for i : burst_t do
    if burst[i].reserved then
      n := n + 1;
    end;
  end;
  return n;
end;

function all_done() : boolean;
begin
  return forall i : burst_t do burst[i].phase = DONE end;
end;

-- ---------------------------------------------------------------------------
-- Common steps
-- ---------------------------------------------------------------------------

procedure free_history();
begin
  for e : entry_t do
    if history[e].valid & !parked_older_than(history[e].young) then
      history[e].valid := false;
      undefine history[e].mask;
      undefine history[e].old;
      undefine history[e].young;
    end;
  end;
end;

procedure free_group(g : group_t);
begin
  if !exists j : burst_t do burst[j].phase = PARKED & burst[j].group = g end then
    groups[g].state := FREE;
    undefine groups[g].dir;
    undefine groups[g].page;
  end;
end;

procedure complete(i : burst_t);
begin
  assert burst[i].phase != DONE "burst completed twice";
  burst[i].phase := DONE;
  burst[i].counted := false;
  burst[i].armed := false;
  undefine burst[i].ver;
  undefine burst[i].drop;
  free_history();
end;

procedure check_stale(i : burst_t);
begin
  assert !freed[page_of[i]][burst[i].ver] "access through a translation whose invalidation is done";
end;

procedure clear_request(var r : request_r);
begin
  r.state := IDLE;
  undefine r.grant;
  undefine r.ver;
  r.stale := false;
end;

-- ---------------------------------------------------------------------------
-- Translation
-- ---------------------------------------------------------------------------

ruleset p : page_t do
  rule "ATS request"
    request[p].state = IDLE & !hit(p) & !fault[p] &
    exists i : burst_t do page_of[i] = p & burst[i].phase = WALK end
  ==>
  begin
    request[p].state := PENDING;
    request[p].stale := false;
  end;

  rule "host answers ATS request"
    request[p].state = PENDING
  ==>
  begin
    request[p].state := INFLIGHT;
    request[p].grant := present[p];
    request[p].ver := version[p];
  end;

  rule "ATS completion"
    request[p].state = INFLIGHT
  ==>
  begin
    if request[p].stale then
      clear_request(request[p]);
    elsif request[p].grant then
      if hit(p) | fault[p] then
        error "completion for a page that is cached or faulting";
      end;
      cache[p].valid := true;
      cache[p].ver := request[p].ver;
      clear_request(request[p]);
    else
      if hit(p) | fault[p] then
        error "denial for a page that is cached or faulting";
      end;
      fault[p] := true;
      clear_request(request[p]);
    end;
  end;
end;

ruleset i : burst_t do
  -- The lookup and the sequence number are cycles apart, and an
  -- invalidation may finish its removal in between.
  rule "lookup"
    head(i) & hit(page_of[i]) &
    (dir_of[i] = RD | !any_parked() | history_room())
  ==>
  begin
    burst[i].ver := cache[page_of[i]].ver;
    burst[i].phase := LOOKUP;
    if dir_of[i] = WR & any_parked() then
      burst[i].reserved := true;
      reserved := reserved + 1;
    end;
  end;

  -- a write that finds the history full gives up its lookup and waits
  rule "leave translation"
    burst[i].phase = LOOKUP
  ==>
  begin
    if dir_of[i] = WR & any_parked() & !burst[i].reserved & !history_room() then
      burst[i].phase := WALK;
      undefine burst[i].ver;
      burst[i].counted := false;
    else
      if dir_of[i] = WR & any_parked() & !burst[i].reserved then
        burst[i].reserved := true;
        reserved := reserved + 1;
      end;
      burst[i].seq := next_seq;
      next_seq := next_seq + 1;
      burst[i].phase := WAIT_ISSUE;
    end;
  end;

  rule "park"
    head(i) & !hit(page_of[i]) & fault[page_of[i]]
  ==>
  var d : dir_t;
      p : page_t;
      found : boolean;
  begin
    d := dir_of[i];
    p := page_of[i];
    burst[i].seq := next_seq;
    next_seq := next_seq + 1;
    last_park := burst[i].seq;
    burst[i].phase := PARKED;
    found := false;
    for g : group_t do
      if !found & groups[g].state = REQUESTED & groups[g].dir = d & groups[g].page = p then
        burst[i].group := g;
        found := true;
      end;
    end;
    for g : group_t do
      if !found & groups[g].state = FREE then
        groups[g].state := REQUESTED;
        groups[g].dir := d;
        groups[g].page := p;
        burst[i].group := g;
        found := true;
      end;
    end;
    assert found "no page group free";
  end;
end;

-- ---------------------------------------------------------------------------
-- Page groups and replay
-- ---------------------------------------------------------------------------

ruleset g : group_t; success : boolean do
  rule "page group response"
    groups[g].state = REQUESTED & (invalidation.state = NO_INV | !invalidation.hold)
  ==>
  var p : page_t;
  begin
    p := groups[g].page;
    if !exists j : burst_t do burst[j].phase = PARKED & burst[j].group = g end then
      error "page group response for a group with no parked burst";
    end;
    if success then
      if !present[p] then
        present[p] := true;
        version[p] := version[p] + 1;
      end;
      groups[g].state := SUCCESS;
    else
      groups[g].state := FAILED;
    end;
    fault[p] := false;
  end;
end;

ruleset i : burst_t do
  rule "fail parked burst"
    burst[i].phase = PARKED & groups[burst[i].group].state = FAILED
  ==>
  var g : group_t;
  begin
    g := burst[i].group;
    burst[i].code := FAULT;
    undefine burst[i].group;
    complete(i);
    free_group(g);
  end;

  rule "start replay"
    burst[i].phase = PARKED & groups[burst[i].group].state = SUCCESS &
    oldest_parked(i) & !replay_busy() & retranslation.state = IDLE
  ==>
  var g : group_t;
  begin
    assert isundefined(last_replay) | last_replay < burst[i].seq "replays out of order";
    last_replay := burst[i].seq;
    g := burst[i].group;
    undefine burst[i].group;
    burst[i].phase := RETRANS;
    burst[i].replay := true;
    free_group(g);
    retranslation.state := PENDING;
    retranslation.stale := false;
  end;
end;

rule "host answers retranslation"
  retranslation.state = PENDING
==>
var p : page_t;
begin
  for i : burst_t do
    if burst[i].phase = RETRANS then
      p := page_of[i];
    end;
  end;
  retranslation.state := INFLIGHT;
  retranslation.grant := present[p];
  retranslation.ver := version[p];
end;

rule "retranslation completion"
  retranslation.state = INFLIGHT
==>
var found : boolean;
begin
  found := false;
  for i : burst_t do
    if burst[i].phase = RETRANS then
      found := true;
      if retranslation.stale then
        clear_request(retranslation);
        retranslation.state := PENDING;
      elsif retranslation.grant then
        burst[i].ver := retranslation.ver;
        burst[i].phase := REPLAY;
        clear_request(retranslation);
      else
        burst[i].code := FAULT;
        clear_request(retranslation);
        complete(i);
      end;
    end;
  end;
  if !found then
    error "retranslation completion with no burst retranslating";
  end;
end;

-- ---------------------------------------------------------------------------
-- Issue
-- ---------------------------------------------------------------------------

procedure push_write(i : burst_t);
begin
  assert burst[i].issues = 0 "burst issued twice";
  burst[i].issues := burst[i].issues + 1;
  aw_order[aw_count] := i;
  aw_count := aw_count + 1;
  burst[i].phase := ISSUED;
end;

ruleset i : burst_t do
  rule "AR"
    burst[i].phase = WAIT_ISSUE & dir_of[i] = RD &
    !exists j : burst_t do burst[j].phase = WAIT_ISSUE & dir_of[j] = RD & older(j, i) end
  ==>
  begin
    assert burst[i].issues = 0 "burst issued twice";
    burst[i].issues := burst[i].issues + 1;
    burst[i].phase := ISSUED;
  end;

  rule "AW"
    burst[i].phase = WAIT_ISSUE & dir_of[i] = WR &
    !exists j : burst_t do burst[j].phase = WAIT_ISSUE & dir_of[j] = WR & older(j, i) end
  ==>
  begin
    push_write(i);
  end;

  -- a replayed write goes out only after every older normal write's AW
  rule "replayed AW"
    burst[i].phase = REPLAY & dir_of[i] = WR &
    !exists j : burst_t do burst[j].phase = WAIT_ISSUE & dir_of[j] = WR & older(j, i) end
  ==>
  begin
    push_write(i);
  end;

  rule "replayed read history lookup"
    burst[i].phase = REPLAY & dir_of[i] = RD & !burst[i].armed
  ==>
  begin
    if exists e : entry_t do history[e].valid & history[e].young > burst[i].seq end then
      burst[i].code := ORDER;
      assert burst[i].reached "ORDERING without a younger write";
      complete(i);
    else
      burst[i].armed := true;
    end;
  end;

  rule "replayed AR"
    burst[i].phase = REPLAY & dir_of[i] = RD & burst[i].armed
  ==>
  begin
    assert burst[i].issues = 0 "burst issued twice";
    burst[i].issues := burst[i].issues + 1;
    burst[i].armed := false;
    burst[i].phase := ISSUED;
    free_history();
  end;
end;

-- ---------------------------------------------------------------------------
-- W lookup point, in W order
-- ---------------------------------------------------------------------------

procedure record_write(i : burst_t);
var merged : boolean;
    opened : boolean;
begin
  merged := false;
  for e : entry_t do
    if !merged & history[e].valid & history[e].old > last_park & burst[i].seq > last_park then
      assert history[e].young < burst[i].seq "merge out of W order";
      for l : lane_t do
        history[e].mask[l] := history[e].mask[l] | mask_of[i][l];
      end;
      history[e].young := burst[i].seq;
      merged := true;
    end;
  end;
  opened := merged;
  for e : entry_t do
    if !opened & !history[e].valid then
      history[e].valid := true;
      history[e].mask := mask_of[i];
      history[e].old := burst[i].seq;
      history[e].young := burst[i].seq;
      opened := true;
    end;
  end;
  assert opened "history overflow";
end;

rule "W lookup"
  w_passed < aw_count
==>
var i : burst_t;
begin
  i := aw_order[w_passed];
  if burst[i].phase != ISSUED | dir_of[i] != WR then
    error "W beat of a burst that is not an issued write";
  end;

  if burst[i].replay then
    for l : lane_t do
      burst[i].drop[l] := false;
    end;
    for e : entry_t do
      if history[e].valid & history[e].young > burst[i].seq then
        assert history[e].old > burst[i].seq "entry has writers on both sides of a replayed write";
        for l : lane_t do
          burst[i].drop[l] := burst[i].drop[l] | history[e].mask[l];
        end;
      end;
    end;
  else
    for l : lane_t do
      burst[i].drop[l] := false;
    end;
    if parked_older_than(burst[i].seq) then
      assert burst[i].reserved "write recorded without a reservation";
      record_write(i);
    end;
  end;
  if burst[i].reserved then
    burst[i].reserved := false;
    reserved := reserved - 1;
  end;

  -- aliased replayed reads between lookup and AR
  for r : burst_t do
    if dir_of[r] = RD & burst[r].phase != DONE & burst[r].phase != WALK & burst[r].phase != LOOKUP &
       burst[r].seq < burst[i].seq then
      if parked(r) then
        burst[r].reached := true;
      end;
      if burst[r].armed then
        burst[r].code := ORDER;
      end;
    end;
  end;

  burst[i].wpassed := true;
  w_passed := w_passed + 1;
  free_history();
end;

-- ---------------------------------------------------------------------------
-- Link
-- ---------------------------------------------------------------------------

rule "write performed, B"
  w_passed > 0
==>
var i : burst_t;
begin
  i := aw_order[0];
  check_stale(i);
  for j : burst_t do
    if dir_of[j] = WR & burst[j].phase = DONE & burst[j].issues = 1 & burst[j].seq > burst[i].seq then
      assert burst[i].replay "older write performed after a younger one";
      for l : lane_t do
        assert !mask_of[j][l] | burst[i].drop[l] "replayed write overwrote a younger write";
      end;
    end;
  end;
  for l : lane_t do
    if mask_of[i][l] & !burst[i].drop[l] then
      memory[l] := burst[i].seq;
    end;
  end;
  for k : burst_t do
    if k + 1 < aw_count then
      aw_order[k] := aw_order[k + 1];
    end;
  end;
  undefine aw_order[aw_count - 1];
  aw_count := aw_count - 1;
  w_passed := w_passed - 1;
  complete(i);
end;

ruleset i : burst_t do
  rule "read performed, last R"
    burst[i].phase = ISSUED & dir_of[i] = RD
  ==>
  begin
    check_stale(i);
    if burst[i].replay then
      assert (burst[i].code = ORDER) = burst[i].reached "replayed read status wrong";
    end;
    complete(i);
  end;
end;

-- ---------------------------------------------------------------------------
-- Invalidation
-- ---------------------------------------------------------------------------

-- A host that holds its page responses until the invalidation is done is
-- allowed, and is the case that deadlocks if parked bursts are waited for.
ruleset p : page_t; hold : boolean do
  rule "host invalidates"
    invalidation.state = NO_INV & invalidations_left > 0 & present[p]
  ==>
  begin
    present[p] := false;
    invalidations_left := invalidations_left - 1;
    invalidation.state := REMOVING;
    invalidation.page := p;
    invalidation.ver := version[p];
    invalidation.hold := hold;
    if request[p].state != IDLE then
      request[p].stale := true;
    end;
    for i : burst_t do
      if burst[i].phase = RETRANS & page_of[i] = p & retranslation.state != IDLE then
        retranslation.stale := true;
      end;
    end;
  end;
end;

-- The removal takes several cycles. Every burst looked up before it ends is
-- counted, wherever it is in translation.
rule "invalidation removal done"
  invalidation.state = REMOVING
==>
begin
  cache[invalidation.page].valid := false;
  undefine cache[invalidation.page].ver;
  for i : burst_t do
    if translated(i) then
      burst[i].counted := true;
    end;
  end;
  invalidation.state := WAITING;
end;

rule "invalidation done"
  invalidation.state = WAITING & !exists i : burst_t do burst[i].counted end
==>
begin
  freed[invalidation.page][invalidation.ver] := true;
  invalidation.state := NO_INV;
  undefine invalidation.page;
  undefine invalidation.ver;
  undefine invalidation.hold;
end;

rule "finished"
  all_done() & invalidation.state = NO_INV & retranslation.state = IDLE &
  forall p : page_t do request[p].state = IDLE end
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

procedure init_burst(i : burst_t);
begin
  burst[i].phase := WALK;
  burst[i].replay := false;
  undefine burst[i].seq;
  undefine burst[i].ver;
  undefine burst[i].group;
  burst[i].counted := false;
  burst[i].code := OK;
  undefine burst[i].drop;
  burst[i].armed := false;
  burst[i].reserved := false;
  burst[i].wpassed := false;
  burst[i].reached := false;
  burst[i].issues := 0;
end;

-- The two pages are interchangeable, so the first burst is on page 0.
ruleset k0 : 0..3; k1 : 0..7; k2 : 0..7; mapped : 0..3 do
  startstate "bursts"
  var kind  : array [burst_t] of 0..7;
      first : boolean;
      swap  : boolean;
      lane  : boolean;
  begin
    kind[0] := 2 * k0;
    kind[1] := k1;
    kind[2] := k2;
    for i : burst_t do
      page_of[i] := kind[i] % 2;
      if kind[i] < 2 then
        dir_of[i] := RD;
        undefine mask_of[i];
      else
        dir_of[i] := WR;
        mask_of[i][0] := (kind[i] / 2) != 2;
        mask_of[i][1] := (kind[i] / 2) != 1;
      end;
      init_burst(i);
    end;

    -- the lanes are interchangeable too, so the first write's mask starts
    -- with lane 0
    first := true;
    swap := false;
    for i : burst_t do
      if dir_of[i] = WR & first then
        first := false;
        swap := !mask_of[i][0];
      end;
    end;
    if swap then
      for i : burst_t do
        if dir_of[i] = WR then
          lane := mask_of[i][0];
          mask_of[i][0] := mask_of[i][1];
          mask_of[i][1] := lane;
        end;
      end;
    end;

    next_seq := 0;
    undefine last_park;
    undefine last_replay;

    for p : page_t do
      cache[p].valid := false;
      undefine cache[p].ver;
      fault[p] := false;
      clear_request(request[p]);
    end;
    clear_request(retranslation);

    for g : group_t do
      groups[g].state := FREE;
      undefine groups[g].dir;
      undefine groups[g].page;
    end;

    for e : entry_t do
      history[e].valid := false;
      undefine history[e].mask;
      undefine history[e].old;
      undefine history[e].young;
    end;
    reserved := 0;

    undefine aw_order;
    aw_count := 0;
    w_passed := 0;
    for l : lane_t do
      memory[l] := NONE;
    end;

    for p : page_t do
      present[p] := ((mapped / (p + 1)) % 2) = 1;
      version[p] := 0;
      for v : version_t do
        freed[p][v] := false;
      end;
    end;
    invalidation.state := NO_INV;
    undefine invalidation.page;
    undefine invalidation.ver;
    undefine invalidation.hold;
    invalidations_left := INVALS;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "every burst issued at most once"
  forall i : burst_t do burst[i].issues <= 1 end;

invariant "parked bursts hold no translation"
  forall i : burst_t do
    (burst[i].phase = PARKED | burst[i].phase = RETRANS) -> isundefined(burst[i].ver)
  end;

invariant "final line holds the youngest write"
  all_done() ->
  forall l : lane_t do
    memory[l] = NONE ->
      !exists i : burst_t do dir_of[i] = WR & burst[i].code = OK & mask_of[i][l] end
  end &
  forall l : lane_t do
    memory[l] != NONE ->
      forall i : burst_t do
        (dir_of[i] = WR & burst[i].code = OK & mask_of[i][l]) -> burst[i].seq <= memory[l]
      end
  end;

invariant "reservations match"
  reserved = held_reservations();
