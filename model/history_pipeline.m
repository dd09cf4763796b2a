-- ===========================================================================
-- history_pipeline.m    cycle model of the write history pipeline
-- ===========================================================================

-- One rule is one dma_clk cycle. Writer k writes byte lane k only, so a
-- drop mask names the writers it covers. Normal writes are one line. At most
-- one parked burst is two lines long and then covers both lines.

const
  BURSTS : 5;
  DEPTH  : 2;
  LINES  : 2;

type
  burst_t : 0..BURSTS-1;
  seq_t   : 0..BURSTS;
  count_t : 0..BURSTS;
  entry_t : 0..DEPTH-1;
  line_t  : 0..LINES-1;
  lanes_t : array [burst_t] of boolean;
  kind_t  : enum { NORMAL_WR, PARKED_WR, PARKED_RD };

  state_t : enum {
    UNTRANSLATED,
    TRANSLATED,
    PASSED,
    PARKED,
    REPLAYING,
    LOOKED_UP,
    DONE
  };

  cam_r : record
    valid : boolean;
    line  : line_t;
    open  : boolean;
    young : seq_t;
    old   : seq_t;
  end;

var
  kind       : array [burst_t] of kind_t;
  line       : array [burst_t] of line_t;
  lines      : array [burst_t] of 1..2;
  sent       : array [burst_t] of 0..2;
  state      : array [burst_t] of state_t;
  next_seq   : seq_t;

  -- address flops and mask macro
  cam        : array [entry_t] of cam_r;
  ram        : array [entry_t] of lanes_t;

  -- mask write port, issued this cycle
  mask_write : record
                 valid : boolean;
                 entry : entry_t;
                 data  : lanes_t;
                 full  : boolean;
               end;

  -- mask read issued last cycle, with the write it collided with
  mask_read  : record
                 valid        : boolean;
                 data         : lanes_t;
                 bypass_valid : boolean;
                 bypass_full  : boolean;
                 bypass_data  : lanes_t;
               end;

  -- replayed write line whose entries are being read
  replayed   : record
                 active  : boolean;
                 burst   : burst_t;
                 pending : array [entry_t] of boolean;
                 drop    : lanes_t;
                 expect  : lanes_t;
                 last    : boolean;
               end;

  wl_ready   : boolean;
  look       : boolean;
  arm        : record active : boolean; burst : burst_t; end;
  seq_base   : seq_t;
  last_park  : seq_t;
  reserved   : count_t;
  holds      : array [burst_t] of boolean;
  ordering   : array [burst_t] of boolean;
  reached    : array [burst_t] of boolean;

-- ---------------------------------------------------------------------------
-- Queries
-- ---------------------------------------------------------------------------

function parked(i : burst_t) : boolean;
begin
  return state[i] = PARKED | state[i] = REPLAYING | state[i] = LOOKED_UP;
end;

function any_parked() : boolean;
begin
  return exists i : burst_t do parked(i) end;
end;

function oldest_parked(i : burst_t) : boolean;
begin
  return parked(i) & !exists j : burst_t do parked(j) & j < i end;
end;

function used() : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if cam[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function next_normal(i : burst_t) : boolean;
begin
  return kind[i] = NORMAL_WR & state[i] = TRANSLATED &
         !exists j : burst_t do j < i & kind[j] = NORMAL_WR & state[j] = TRANSLATED end;
end;

function covers(i : burst_t; l : line_t) : boolean;
begin
  return line[i] = l | lines[i] = 2;
end;

function replay_line(i : burst_t) : boolean;
begin
  return kind[i] = PARKED_WR & state[i] = REPLAYING &
         !(replayed.active & exists e : entry_t do replayed.pending[e] end) &
         !exists j : burst_t do j < i & kind[j] = NORMAL_WR & state[j] = TRANSLATED end;
end;

-- W beats of one burst are never split by another burst
function replay_midway() : boolean;
begin
  return exists i : burst_t do kind[i] = PARKED_WR & state[i] = REPLAYING & sent[i] = 1 end;
end;

function replay_busy() : boolean;
begin
  return replayed.active | look | exists i : burst_t do state[i] = REPLAYING | state[i] = LOOKED_UP end;
end;

function can_translate() : boolean;
begin
  if next_seq = BURSTS then
    return false;
  end;
  if kind[next_seq] = NORMAL_WR & any_parked() then
    return used() + reserved < DEPTH;
  end;
  return true;
end;

-- An entry takes writers only while they are younger than the most recent
-- park. Its open flag is set from the writer's number, not from the time it
-- was opened, because an older write's line can pass after a younger park.
function younger_than_park(k : burst_t) : boolean;
begin
  return isundefined(last_park) | last_park < k;
end;

function all_done() : boolean;
begin
  return forall i : burst_t do
    state[i] = DONE | (kind[i] = NORMAL_WR & state[i] = PASSED)
  end & !replayed.active & !mask_read.valid & !mask_write.valid;
end;

function merge_value(old_data : lanes_t; full : boolean; data : lanes_t) : lanes_t;
var v : lanes_t;
begin
  for k : burst_t do
    if full then
      v[k] := data[k];
    else
      v[k] := old_data[k] | data[k];
    end;
  end;
  return v;
end;

function lane(k : burst_t) : lanes_t;
var v : lanes_t;
begin
  for j : burst_t do
    v[j] := j = k;
  end;
  return v;
end;

-- ---------------------------------------------------------------------------
-- One cycle
-- ---------------------------------------------------------------------------

-- translate: assign the next sequence number (park or normal write)
-- wsel: 0 no W line, 1 next normal write line, 2 replayed write line
-- rsel: 0 nothing, 1 schedule the replayed read's lookup, 2 its AR handshake
-- start: the oldest parked burst's group is answered and it is retranslated
ruleset translate : boolean; wsel : 0..2; rsel : 0..2; start : boolean do
rule "cycle"
  (!translate | can_translate()) &
  (wsel = 0 | (wl_ready & !look)) &
  (wsel != 1 | (!replay_midway() & exists i : burst_t do next_normal(i) end)) &
  (wsel != 2 | exists i : burst_t do replay_line(i) end) &
  (rsel != 1 | exists i : burst_t do kind[i] = PARKED_RD & state[i] = REPLAYING end & !look) &
  (rsel != 2 | exists i : burst_t do state[i] = LOOKED_UP end) &
  (!start | (!replay_busy() & exists i : burst_t do oldest_parked(i) & state[i] = PARKED end))
==>
var
  mask_write_next : record
                      valid : boolean;
                      entry : entry_t;
                      data  : lanes_t;
                      full  : boolean;
                    end;
  mask_read_next  : record
                      valid        : boolean;
                      data         : lanes_t;
                      bypass_valid : boolean;
                      bypass_full  : boolean;
                      bypass_data  : lanes_t;
                    end;
  cam_next        : array [entry_t] of cam_r;
  park            : boolean;
  look_next       : boolean;
  arm_next        : record active : boolean; burst : burst_t; end;
  value           : lanes_t;
  k               : burst_t;
  target          : 0..DEPTH;
  free_entry      : 0..DEPTH;
  first           : 0..DEPTH;
  need            : boolean;
  matched         : boolean;
  more            : boolean;
  current         : line_t;
begin
  cam_next := cam;
  mask_write_next.valid := false;
  undefine mask_write_next.entry;
  undefine mask_write_next.data;
  undefine mask_write_next.full;
  mask_read_next.valid := false;
  undefine mask_read_next.data;
  mask_read_next.bypass_valid := false;
  undefine mask_read_next.bypass_full;
  undefine mask_read_next.bypass_data;
  look_next := false;
  arm_next := arm;
  park := translate & kind[next_seq] != NORMAL_WR;

  -- mask read data, with the bypass of a colliding write
  if mask_read.valid then
    if mask_read.bypass_valid then
      value := merge_value(mask_read.data, mask_read.bypass_full, mask_read.bypass_data);
    else
      value := mask_read.data;
    end;
    for j : burst_t do
      replayed.drop[j] := replayed.drop[j] | value[j];
    end;
  end;

  -- next entry of a multi-entry replayed line, one read per cycle
  more := false;
  if replayed.active then
    first := DEPTH;
    for e : entry_t do
      if first = DEPTH & replayed.pending[e] then
        first := e;
      end;
    end;
    if first != DEPTH then
      replayed.pending[first] := false;
      mask_read_next.valid := true;
      mask_read_next.data := ram[first];
      if mask_write.valid & mask_write.entry = first then
        mask_read_next.bypass_valid := true;
        mask_read_next.bypass_full := mask_write.full;
        mask_read_next.bypass_data := mask_write.data;
      end;
      more := exists e : entry_t do replayed.pending[e] end;
    else
      -- last read returned this cycle: the drop goes back to the issuer
      assert mask_read.valid "replayed line finished without its read";
      assert replayed.drop = replayed.expect "replayed write drops the wrong lanes";
      if replayed.last then
        state[replayed.burst] := DONE;
      end;
      replayed.active := false;
      undefine replayed.burst;
      undefine replayed.pending;
      undefine replayed.drop;
      undefine replayed.expect;
      undefine replayed.last;
    end;
  end;

  -- lookup port: a replayed read's lookup, else a W line
  if look then
    for i : burst_t do
      if kind[i] = PARKED_RD & state[i] = REPLAYING then
        matched := exists e : entry_t do
          cam[e].valid & covers(i, cam[e].line) & cam[e].young > i
        end;
        if matched then
          assert reached[i] "ORDERING without a younger write";
          ordering[i] := true;
          state[i] := DONE;
        else
          state[i] := LOOKED_UP;
          arm_next.active := true;
          arm_next.burst := i;
        end;
      end;
    end;
  elsif wsel = 1 then
    for i : burst_t do
      if next_normal(i) then
        k := i;
      end;
    end;

    -- replayed reads that this younger write reaches
    for r : burst_t do
      if kind[r] = PARKED_RD & parked(r) & r < k & covers(r, line[k]) then
        reached[r] := true;
      end;
    end;
    if arm.active & covers(arm.burst, line[k]) & arm.burst < k then
      ordering[arm.burst] := true;
    end;

    need := seq_base < k;
    if need then
      assert holds[k] "write recorded without a reservation";
      target := DEPTH;
      free_entry := DEPTH;
      for e : entry_t do
        if cam[e].valid & cam[e].line = line[k] & cam[e].open & younger_than_park(k) then
          assert target = DEPTH "two open entries for one line";
          target := e;
        end;
        if !cam[e].valid & free_entry = DEPTH then
          free_entry := e;
        end;
      end;
      if target != DEPTH then
        assert cam[target].young < k "merge out of W order";
        cam_next[target].young := k;
        mask_write_next.valid := true;
        mask_write_next.entry := target;
        mask_write_next.data := lane(k);
        mask_write_next.full := false;
      else
        assert free_entry != DEPTH "history overflow";
        cam_next[free_entry].valid := true;
        cam_next[free_entry].line := line[k];
        cam_next[free_entry].open := younger_than_park(k);
        cam_next[free_entry].young := k;
        cam_next[free_entry].old := k;
        mask_write_next.valid := true;
        mask_write_next.entry := free_entry;
        mask_write_next.data := lane(k);
        mask_write_next.full := true;
      end;
    end;
    if holds[k] then
      holds[k] := false;
      reserved := reserved - 1;
    end;
    state[k] := PASSED;
  elsif wsel = 2 then
    for i : burst_t do
      if replay_line(i) then
        k := i;
      end;
    end;
    if sent[k] = 0 then
      current := line[k];
    else
      current := 1 - line[k];
    end;
    sent[k] := sent[k] + 1;
    replayed.active := true;
    replayed.burst := k;
    replayed.last := sent[k] = lines[k];
    for j : burst_t do
      replayed.drop[j] := false;
      replayed.expect[j] := kind[j] = NORMAL_WR & j > k & line[j] = current & state[j] = PASSED;
    end;
    for e : entry_t do
      replayed.pending[e] := cam[e].valid & cam[e].line = current & cam[e].young > k;
    end;
    if replayed.last then
      state[k] := PASSED;
    end;
    first := DEPTH;
    for e : entry_t do
      if first = DEPTH & replayed.pending[e] then
        first := e;
      end;
    end;
    if first = DEPTH then
      assert replayed.drop = replayed.expect "replayed write drops the wrong lanes";
      if replayed.last then
        state[k] := DONE;
      end;
      replayed.active := false;
      undefine replayed.burst;
      undefine replayed.pending;
      undefine replayed.drop;
      undefine replayed.expect;
      undefine replayed.last;
    else
      replayed.pending[first] := false;
      mask_read_next.valid := true;
      mask_read_next.data := ram[first];
      if mask_write.valid & mask_write.entry = first then
        mask_read_next.bypass_valid := true;
        mask_read_next.bypass_full := mask_write.full;
        mask_read_next.bypass_data := mask_write.data;
      end;
      more := exists e : entry_t do replayed.pending[e] end;
    end;
  end;

  -- replayed read
  if rsel = 1 then
    look_next := true;
  end;
  if rsel = 2 then
    for i : burst_t do
      if state[i] = LOOKED_UP then
        assert ordering[i] = reached[i] "replayed read status wrong";
        state[i] := DONE;
      end;
    end;
    arm_next.active := false;
    undefine arm_next.burst;
  end;

  -- start of the oldest parked burst's replay
  if start then
    for i : burst_t do
      if oldest_parked(i) then
        state[i] := REPLAYING;
      end;
    end;
  end;

  -- translation
  if translate then
    if kind[next_seq] = NORMAL_WR then
      state[next_seq] := TRANSLATED;
      if any_parked() then
        holds[next_seq] := true;
        reserved := reserved + 1;
      end;
    else
      state[next_seq] := PARKED;
      last_park := next_seq;
    end;
    next_seq := next_seq + 1;
  end;

  -- a park closes every entry to later writers
  if park then
    for e : entry_t do
      if cam_next[e].valid then
        cam_next[e].open := false;
      end;
    end;
  end;

  -- free sweep against the registered seq_base
  for e : entry_t do
    if cam[e].valid & cam[e].young < seq_base then
      assert cam_next[e].young = cam[e].young "merge into an entry being freed";
      cam_next[e].valid := false;
      undefine cam_next[e].line;
      undefine cam_next[e].open;
      undefine cam_next[e].young;
      undefine cam_next[e].old;
    end;
  end;

  -- mask write port
  if mask_write.valid then
    if isundefined(ram[mask_write.entry][0]) & !mask_write.full then
      error "merge into a mask that was never written";
    end;
    ram[mask_write.entry] := merge_value(ram[mask_write.entry], mask_write.full, mask_write.data);
  end;

  -- registers
  cam := cam_next;
  mask_write := mask_write_next;
  mask_read := mask_read_next;
  look := look_next;
  arm := arm_next;
  wl_ready := !more & !look_next;
  seq_base := next_seq;
  for i : burst_t do
    if parked(i) & i < seq_base then
      seq_base := i;
    end;
  end;
end;
end;

rule "finished"
  all_done()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- Line 0 is taken by burst 0, because the two lines are interchangeable.
ruleset k0 : kind_t; k1 : kind_t; k2 : kind_t; k3 : kind_t; k4 : kind_t;
        l1 : line_t; l2 : line_t; l3 : line_t; l4 : line_t; long : 0..BURSTS do
  startstate "bursts"
  begin
    kind[0] := k0;
    kind[1] := k1;
    kind[2] := k2;
    kind[3] := k3;
    kind[4] := k4;
    line[0] := 0;
    line[1] := l1;
    line[2] := l2;
    line[3] := l3;
    line[4] := l4;
    for i : burst_t do
      lines[i] := 1;
      if i = long & kind[i] != NORMAL_WR then
        lines[i] := 2;
      end;
      sent[i] := 0;
      state[i] := UNTRANSLATED;
      holds[i] := false;
      ordering[i] := false;
      reached[i] := false;
    end;
    next_seq := 0;
    for e : entry_t do
      cam[e].valid := false;
      undefine cam[e].line;
      undefine cam[e].open;
      undefine cam[e].young;
      undefine cam[e].old;
    end;
    undefine ram;
    mask_write.valid := false;
    undefine mask_write.entry;
    undefine mask_write.data;
    undefine mask_write.full;
    mask_read.valid := false;
    undefine mask_read.data;
    mask_read.bypass_valid := false;
    undefine mask_read.bypass_full;
    undefine mask_read.bypass_data;
    replayed.active := false;
    undefine replayed.burst;
    undefine replayed.pending;
    undefine replayed.drop;
    undefine replayed.expect;
    undefine replayed.last;
    wl_ready := true;
    look := false;
    arm.active := false;
    undefine arm.burst;
    seq_base := 0;
    undefine last_park;
    reserved := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no parked burst between the writers of one entry"
  forall e : entry_t do
    cam[e].valid ->
      !exists p : burst_t do
        kind[p] != NORMAL_WR & cam[e].old < p & p < cam[e].young
      end
  end;

liveness "every burst completes"
  all_done();
