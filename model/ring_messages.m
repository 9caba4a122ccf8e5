const
  RINGS: 2;
  SLOTS: 4;
  POSTED: 2;
  BUFFER_UNITS: 2;
  QUEUE_DEPTH: 2;

  -- deliberate faults, all false in the design
  FETCH_PAST_TAIL: false;
  WRITEBACK_BEFORE_DATA: false;
  DRAIN_IN_ARRIVAL_ORDER: false;

type
  ring_t: scalarset(RINGS);
  index_t: 0..SLOTS-1;
  units_t: 0..BUFFER_UNITS;
  owner_t: enum { SOFTWARE, BLOCK };

  write_t: record
    ring: ring_t;
    index: index_t;
  end;

  write_queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of write_t;
  end;

  ring_state_t: record
    owner: array [index_t] of owner_t;
    done: array [index_t] of boolean;
    reclaimed: index_t;
    starved: boolean;

    tail: index_t;
    head: index_t;

    issued: index_t;
    fetched: index_t;
    consumed: index_t;
    fetching: boolean;
    filled: array [index_t] of boolean;

    open: boolean;
    fill: units_t;
    writeback: index_t;
    staged: units_t;
    eof: boolean;

    credit: 0..1;
    returning: 0..1;
  end;

var
  ring: array [ring_t] of ring_state_t;
  fetch_queue: record
    count: 0..RINGS;
    entry: array [0..RINGS-1] of ring_t;
  end;
  data_queue: write_queue_t;
  writeback_queue: write_queue_t;
  arrival: array [0..RINGS-1] of ring_t;
  arrivals: 0..RINGS;

function next(i: index_t): index_t;
begin
  return (i + 1) % SLOTS;
end;

function distance(start: index_t; finish: index_t): 0..SLOTS-1;
begin
  return (finish + SLOTS - start) % SLOTS;
end;

function data_pending(r: ring_t; d: index_t): boolean;
begin
  for k := 0 to QUEUE_DEPTH-1 do
    if k < data_queue.count then
      if data_queue.entry[k].ring = r & data_queue.entry[k].index = d then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push(var queue: write_queue_t; r: ring_t; d: index_t);
begin
  queue.entry[queue.count].ring := r;
  queue.entry[queue.count].index := d;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: write_queue_t);
begin
  for k := 0 to QUEUE_DEPTH-1 do
    if k + 1 < queue.count then
      queue.entry[k] := queue.entry[k+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure pop_arrival();
begin
  for k := 0 to RINGS-1 do
    if k + 1 < arrivals then
      arrival[k] := arrival[k+1];
    end;
  end;
  arrivals := arrivals - 1;
  undefine arrival[arrivals];
end;

-- software

-- the TAIL write is taken as the moment of posting
ruleset r: ring_t; count: 1..SLOTS-1 do
  rule "software posts descriptors and writes TAIL"
    !ring[r].starved
    & distance(ring[r].reclaimed, ring[r].tail) + count <= POSTED
  ==>
  begin
    alias s: ring[r] do
      for k := 1 to count do
        assert s.owner[s.tail] = SOFTWARE "posted descriptor already owned by the block";
        s.owner[s.tail] := BLOCK;
        s.tail := next(s.tail);
      end;
    end;
  end;
end;

ruleset r: ring_t do
  -- interrupt raised with HEAD, so software reclaims all below HEAD at once
  rule "software reclaims the descriptors below HEAD"
    ring[r].reclaimed != ring[r].head
  ==>
  begin
    alias s: ring[r] do
      while s.reclaimed != s.head do
        assert s.owner[s.reclaimed] = BLOCK "HEAD passed a descriptor the block did not own";
        assert s.done[s.reclaimed] "HEAD passed a descriptor before its writeback";
        assert !data_pending(r, s.reclaimed) "HEAD passed a descriptor before its data";
        s.owner[s.reclaimed] := SOFTWARE;
        s.done[s.reclaimed] := false;
        s.reclaimed := next(s.reclaimed);
      end;
    end;
  end;

  -- one ring at most, or both can wait forever for descriptors
  rule "software stops posting to the ring"
    forall other: ring_t do !ring[other].starved end
  ==>
  begin
    ring[r].starved := true;
  end;
end;

-- prefetcher

ruleset r: ring_t do
  rule "prefetcher issues a fetch"
    !ring[r].fetching & ring[r].issued != ring[r].tail
  ==>
  var
    last: index_t;
  begin
    alias s: ring[r] do
      -- at four descriptors the group end is the ring end
      if FETCH_PAST_TAIL | distance(s.issued, s.tail) > distance(s.issued, SLOTS - 1) then
        s.issued := 0;
      else
        s.issued := s.tail;
      end;
      s.fetching := true;
    end;
    fetch_queue.entry[fetch_queue.count] := r;
    fetch_queue.count := fetch_queue.count + 1;
  end;
end;

rule "memory returns the oldest fetch"
  fetch_queue.count > 0
==>
var
  d: index_t;
  beats: 1..SLOTS;
begin
  alias s: ring[fetch_queue.entry[0]] do
    d := s.fetched;
    beats := (distance(d, s.issued) = 0 ? SLOTS : distance(d, s.issued));
    for k := 1 to beats do
      assert s.owner[d] = BLOCK "descriptor read before it was posted";
      assert !s.filled[d] "descriptor fetched twice";
      s.filled[d] := true;
      d := next(d);
    end;
    s.fetched := s.issued;
    s.fetching := false;
  end;
  for k := 0 to RINGS-1 do
    if k + 1 < fetch_queue.count then
      fetch_queue.entry[k] := fetch_queue.entry[k+1];
    end;
  end;
  fetch_queue.count := fetch_queue.count - 1;
  undefine fetch_queue.entry[fetch_queue.count];
end;

-- switch and receive path

ruleset r: ring_t; length: 1..BUFFER_UNITS; eof: boolean do
  rule "switch sends a packet"
    ring[r].credit = 1
  ==>
  begin
    alias s: ring[r] do
      assert s.staged = 0 "packet arrived at occupied staging";
      s.credit := 0;
      s.staged := length;
      s.eof := eof;
    end;
    if DRAIN_IN_ARRIVAL_ORDER then
      arrival[arrivals] := r;
      arrivals := arrivals + 1;
    end;
  end;
end;

ruleset r: ring_t do
  rule "drain writes staged data into the buffer"
    ring[r].staged > 0
    & (ring[r].open | ring[r].fetched != ring[r].consumed)
    & data_queue.count < QUEUE_DEPTH
    & (!DRAIN_IN_ARRIVAL_ORDER | (arrivals > 0 & arrival[0] = r))
  ==>
  var
    d: index_t;
    units: units_t;
  begin
    alias s: ring[r] do
      if !s.open then
        d := s.consumed;
        assert s.filled[d] "descriptor used before it was fetched";
        s.filled[d] := false;
        s.consumed := next(d);
        s.open := true;
        s.fill := 0;
      end;
      d := (s.consumed + SLOTS - 1) % SLOTS;
      assert s.owner[d] = BLOCK "buffer written after HEAD passed it";

      units := BUFFER_UNITS - s.fill;
      if s.staged < units then
        units := s.staged;
      end;
      push(data_queue, r, d);
      s.fill := s.fill + units;
      s.staged := s.staged - units;

      if s.fill = BUFFER_UNITS | (s.staged = 0 & s.eof) then
        s.open := false;
        undefine s.fill;
      end;

      -- credit goes back once the last byte is written, before its B response
      if s.staged = 0 then
        s.returning := 1;
        undefine s.eof;
        if DRAIN_IN_ARRIVAL_ORDER then
          pop_arrival();
        end;
      end;
    end;
  end;

  rule "receive path requests a writeback"
    ring[r].writeback != ring[r].consumed
    & !(ring[r].open & next(ring[r].writeback) = ring[r].consumed)
    & (WRITEBACK_BEFORE_DATA | !data_pending(r, ring[r].writeback))
    & writeback_queue.count < QUEUE_DEPTH
  ==>
  begin
    push(writeback_queue, r, ring[r].writeback);
    ring[r].writeback := next(ring[r].writeback);
  end;

  rule "credit returns to the switch"
    ring[r].returning = 1
  ==>
  begin
    ring[r].returning := 0;
    ring[r].credit := 1;
  end;
end;

-- memory responses, in order within an ID and in any order between IDs

rule "memory completes the oldest data write"
  data_queue.count > 0
==>
begin
  assert ring[data_queue.entry[0].ring].owner[data_queue.entry[0].index] = BLOCK
    "data written into a reclaimed buffer";
  pop(data_queue);
end;

rule "memory completes the oldest writeback"
  writeback_queue.count > 0
==>
begin
  alias r: writeback_queue.entry[0].ring; d: writeback_queue.entry[0].index do
    assert !data_pending(r, d) "writeback landed before the data of its buffer";
    assert ring[r].owner[d] = BLOCK "writeback into a reclaimed descriptor";
    assert ring[r].head = d "writeback out of ring order";
    ring[r].done[d] := true;
    ring[r].head := next(d);
  end;
  pop(writeback_queue);
end;

startstate "rings enabled, one credit granted each"
begin
  for r: ring_t do
    alias s: ring[r] do
      for d: index_t do
        s.owner[d] := SOFTWARE;
        s.done[d] := false;
        s.filled[d] := false;
      end;
      s.reclaimed := 0;
      s.starved := false;
      s.tail := 0;
      s.head := 0;
      s.issued := 0;
      s.fetched := 0;
      s.consumed := 0;
      s.fetching := false;
      s.open := false;
      undefine s.fill;
      s.writeback := 0;
      s.staged := 0;
      undefine s.eof;
      s.credit := 1;
      s.returning := 0;
    end;
  end;
  fetch_queue.count := 0;
  undefine fetch_queue.entry;
  data_queue.count := 0;
  undefine data_queue.entry;
  writeback_queue.count := 0;
  undefine writeback_queue.entry;
  arrivals := 0;
  undefine arrival;
end;

-- one credit per ring lives in exactly one place
invariant "credit conservation per HopID"
  forall r: ring_t do
    ring[r].credit + ring[r].returning + (ring[r].staged > 0 ? 1 : 0) = 1
  end;

invariant "block owns its posted descriptors"
  forall r: ring_t do
    forall d: index_t do
      (ring[r].owner[d] = BLOCK) = (distance(ring[r].reclaimed, d) < distance(ring[r].reclaimed, ring[r].tail))
    end
  end;

-- a starved ring may hold its own packet, never the other ring's
liveness "every packet and descriptor can finish"
  forall r: ring_t do
    ring[r].starved
    | (ring[r].staged = 0 & ring[r].head = ring[r].tail & ring[r].reclaimed = ring[r].head)
  end;
