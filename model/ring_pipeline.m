const
  RINGS: 2;
  SLOTS: 4;
  CREDITS: 1;
  POSTED: 2;

  -- held-out pipeline stages, 4 in the design and 0 with the rule off
  SEND_HOLD_STAGES: 4;
  FETCH_HOLD_STAGES: 4;

  -- the update stage acts only if the state it read allows it
  SEND_CHECK: true;
  FETCH_CHECK: true;

type
  ring_t: scalarset(RINGS);
  index_t: 0..SLOTS-1;
  stage_t: 0..3;

  send_stage_t: record
    valid: boolean;
    ring: ring_t;
    ok: boolean;
    index: index_t;
  end;

  fetch_stage_t: record
    valid: boolean;
    ring: ring_t;
    ok: boolean;
    issued: index_t;
    tail: index_t;
  end;

  ring_state_t: record
    credit: 0..CREDITS;
    credit_avail: boolean;
    switch_holds: 0..CREDITS;

    tail: index_t;
    issued: index_t;
    fetched: index_t;
    consumed: index_t;
    fetching: boolean;
    desc_avail: boolean;
    fetch_wanted: boolean;

    sent: index_t;
  end;

  fetch_t: record
    ring: ring_t;
    last: index_t;
  end;

  state_t: record
    ring: array [ring_t] of ring_state_t;
    send: array [stage_t] of send_stage_t;
    fetch: array [stage_t] of fetch_stage_t;
    send_last: ring_t;
    fetch_last: ring_t;
    credit_port: record
      valid: boolean;
      ring: ring_t;
    end;
    fetch_count: 0..RINGS;
    fetch_queue: array [0..RINGS-1] of fetch_t;
  end;

var
  s: state_t;

function distance(start: index_t; finish: index_t): 0..SLOTS-1;
begin
  return (finish + SLOTS - start) % SLOTS;
end;

function posted(): 0..RINGS*(SLOTS-1);
var
  total: 0..RINGS*(SLOTS-1);
begin
  total := 0;
  for q: ring_t do
    total := total + distance(s.ring[q].sent, s.ring[q].tail);
  end;
  return total;
end;

function send_held(r: ring_t): boolean;
begin
  for k: stage_t do
    if k < SEND_HOLD_STAGES & s.send[k].valid then
      if s.send[k].ring = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function fetch_held(r: ring_t): boolean;
begin
  for k: stage_t do
    if k < FETCH_HOLD_STAGES & s.fetch[k].valid then
      if s.fetch[k].ring = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function send_eligible(r: ring_t): boolean;
begin
  return s.ring[r].credit_avail & s.ring[r].desc_avail & !send_held(r);
end;

function fetch_eligible(r: ring_t): boolean;
begin
  return s.ring[r].fetch_wanted & !fetch_held(r);
end;

procedure clear_send(var stage: send_stage_t);
begin
  stage.valid := false;
  undefine stage.ring;
  undefine stage.ok;
  undefine stage.index;
end;

procedure clear_fetch(var stage: fetch_stage_t);
begin
  stage.valid := false;
  undefine stage.ring;
  undefine stage.ok;
  undefine stage.issued;
  undefine stage.tail;
end;

ruleset credit_return: boolean; credit_ring: ring_t; tail_write: boolean; tail_ring: ring_t;
        fetch_done: boolean do
  rule "clock"
    (!credit_return | s.ring[credit_ring].switch_holds > 0)
    & (!tail_write | posted() < POSTED)
    & (!fetch_done | s.fetch_count > 0)
  ==>
  var
    n: state_t;
    take: 0..1;
    returned: 0..1;
    r: ring_t;
    picked: boolean;
    pick: ring_t;
    last: index_t;
    beats: 0..SLOTS;
  begin
    n := s;

    -- scheduler update written
    if s.send[3].valid & s.send[3].ok then
      r := s.send[3].ring;
      assert s.send[3].index = s.ring[r].sent "descriptor sent twice";
      assert s.ring[r].fetched != s.ring[r].sent "descriptor sent before it was fetched";
      n.ring[r].consumed := (s.send[3].index + 1) % SLOTS;
      n.ring[r].sent := (s.ring[r].sent + 1) % SLOTS;
    end;

    -- credit counters, use and return merged
    for q: ring_t do
      take := (s.send[3].valid & s.send[3].ok & s.send[3].ring = q ? 1 : 0);
      returned := (s.credit_port.valid & s.credit_port.ring = q ? 1 : 0);
      assert s.ring[q].credit >= take "packet sent without credit";
      n.ring[q].credit := s.ring[q].credit - take + returned;
      n.ring[q].credit_avail := s.ring[q].credit != 0;
      n.ring[q].switch_holds := s.ring[q].switch_holds + take - (credit_return & credit_ring = q ? 1 : 0);
    end;
    n.credit_port.valid := credit_return;
    if credit_return then
      n.credit_port.ring := credit_ring;
    else
      undefine n.credit_port.ring;
    end;

    -- prefetcher update written, burst issued
    if s.fetch[3].valid & s.fetch[3].ok then
      r := s.fetch[3].ring;
      assert s.fetch[3].issued = s.ring[r].issued & !s.ring[r].fetching "descriptor fetched twice";
      -- at four descriptors the group end is the ring end
      if distance(s.fetch[3].issued, s.fetch[3].tail) > distance(s.fetch[3].issued, SLOTS - 1) then
        last := 0;
      else
        last := s.fetch[3].tail;
      end;
      beats := distance(s.fetch[3].issued, last);
      assert beats > 0
        & distance(s.ring[r].sent, s.fetch[3].issued) + beats <= distance(s.ring[r].sent, s.ring[r].tail)
        "descriptor fetched before it was posted";
      n.ring[r].issued := last;
      n.ring[r].fetching := true;
      n.fetch_queue[s.fetch_count].ring := r;
      n.fetch_queue[s.fetch_count].last := last;
      n.fetch_count := s.fetch_count + 1;
    end;

    -- oldest fetch ends, descriptors written
    if fetch_done then
      r := s.fetch_queue[0].ring;
      n.ring[r].fetched := s.fetch_queue[0].last;
      n.ring[r].fetching := false;
      for k := 0 to RINGS-1 do
        if k + 1 < n.fetch_count then
          n.fetch_queue[k] := n.fetch_queue[k+1];
        end;
      end;
      n.fetch_count := n.fetch_count - 1;
      undefine n.fetch_queue[n.fetch_count];
    end;

    if tail_write then
      n.ring[tail_ring].tail := (s.ring[tail_ring].tail + 1) % SLOTS;
    end;

    -- registered eligibility
    for q: ring_t do
      n.ring[q].desc_avail := s.ring[q].fetched != s.ring[q].consumed;
      n.ring[q].fetch_wanted := !s.ring[q].fetching & s.ring[q].issued != s.ring[q].tail;
    end;

    -- scheduler pipeline
    -- round robin of two rings, the other ring first
    picked := false;
    for q: ring_t do
      if !picked & q != s.send_last & send_eligible(q) then
        picked := true;
        pick := q;
      end;
    end;
    if !picked & send_eligible(s.send_last) then
      picked := true;
      pick := s.send_last;
    end;
    if !picked then
      clear_send(n.send[0]);
    else
      n.send[0].valid := true;
      n.send[0].ring := pick;
      n.send_last := pick;
    end;

    if s.send[0].valid then
      r := s.send[0].ring;
      n.send[1].ring := r;
      n.send[1].valid := true;
      n.send[1].ok := s.ring[r].credit > 0 & s.ring[r].consumed != s.ring[r].fetched;
      n.send[1].index := s.ring[r].consumed;
    else
      clear_send(n.send[1]);
    end;

    n.send[2] := s.send[1];

    n.send[3] := s.send[2];
    if s.send[2].valid & !SEND_CHECK then
      n.send[3].ok := true;
    end;

    -- prefetcher pipeline
    picked := false;
    for q: ring_t do
      if !picked & q != s.fetch_last & fetch_eligible(q) then
        picked := true;
        pick := q;
      end;
    end;
    if !picked & fetch_eligible(s.fetch_last) then
      picked := true;
      pick := s.fetch_last;
    end;
    if !picked then
      clear_fetch(n.fetch[0]);
    else
      n.fetch[0].valid := true;
      n.fetch[0].ring := pick;
      n.fetch_last := pick;
    end;

    if s.fetch[0].valid then
      r := s.fetch[0].ring;
      n.fetch[1].ring := r;
      n.fetch[1].valid := true;
      n.fetch[1].ok := !s.ring[r].fetching & s.ring[r].issued != s.ring[r].tail;
      n.fetch[1].issued := s.ring[r].issued;
      n.fetch[1].tail := s.ring[r].tail;
    else
      clear_fetch(n.fetch[1]);
    end;

    n.fetch[2] := s.fetch[1];

    n.fetch[3] := s.fetch[2];
    if s.fetch[2].valid & !FETCH_CHECK then
      n.fetch[3].ok := true;
    end;

    s := n;
  end;
end;

startstate "rings enabled with their credits"
begin
  for q: ring_t do
    s.ring[q].credit := CREDITS;
    s.ring[q].credit_avail := true;
    s.ring[q].switch_holds := 0;
    s.ring[q].tail := 0;
    s.ring[q].issued := 0;
    s.ring[q].fetched := 0;
    s.ring[q].consumed := 0;
    s.ring[q].fetching := false;
    s.ring[q].desc_avail := false;
    s.ring[q].fetch_wanted := false;
    s.ring[q].sent := 0;
  end;
  for k: stage_t do
    clear_send(s.send[k]);
    clear_fetch(s.fetch[k]);
  end;
  for q: ring_t do
    s.send_last := q;
    s.fetch_last := q;
  end;
  s.credit_port.valid := false;
  undefine s.credit_port.ring;
  s.fetch_count := 0;
  undefine s.fetch_queue;
end;

invariant "credit conservation per HopID"
  forall q: ring_t do
    s.ring[q].credit + s.ring[q].switch_holds + (s.credit_port.valid & s.credit_port.ring = q ? 1 : 0) = CREDITS
  end;

liveness "every posted descriptor can be sent and its credit returned"
  forall q: ring_t do
    s.ring[q].sent = s.ring[q].tail & s.ring[q].credit = CREDITS
  end;
