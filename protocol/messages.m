-- =============================================================================
-- messages.m : ring protocol messages at the smallest colliding size
-- =============================================================================

-- =============================================================================
-- Sizes and rule choices
-- =============================================================================

-- The Makefile rewrites these lines to build the other configurations.
const
  SOURCES         : 2;
  CREDIT_LIMIT    : 4;
  ADMIT_FLOOR     : 3;
  LAP_LIMIT       : 1;
  LAP_MAX         : 1;
  SEQ_COUNT       : 4;
  OUTSTANDING_MAX : 3;
  RING_SLOTS      : 3;
  CLAIM_ANY       : false;
  END_ON_EJECT    : true;
  LIMIT_LOW       : CREDIT_LIMIT;
  DRAIN_LIMIT     : true;
  DRAIN_MARGIN    : SOURCES + 1;

type
  source_t     : 0 .. SOURCES - 1;
  seq_t        : 0 .. SEQ_COUNT - 1;
  count_t      : 0 .. SEQ_COUNT;
  half_t       : 0 .. 1;
  lap_t        : 0 .. LAP_MAX;
  slot_t       : scalarset(CREDIT_LIMIT);
  place_t      : scalarset(RING_SLOTS);
  used_t       : 0 .. CREDIT_LIMIT;
  limit_t      : LIMIT_LOW .. CREDIT_LIMIT;
  slot_state_t : enum { FREE, SET_ASIDE, HELD };

  link_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
    half   : half_t;
    lap    : lap_t;
    tagged : boolean;
    tagger : source_t;
  end;

  entry_t : record
    state  : slot_state_t;
    source : source_t;
    seq    : seq_t;
    half   : half_t;
  end;

  reservation_t : record
    valid  : boolean;
    ready  : boolean;
    source : source_t;
    seq    : seq_t;
    half   : half_t;
    slot   : slot_t;
  end;

  queue_t : record
    count : 0 .. 2;
    seq   : seq_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

-- The ring is a pool of slots in no order, so a flit can reach the destination
-- after any other.
var
  ring        : array [place_t] of link_t;
  queue       : array [source_t] of queue_t;
  next_seq    : array [source_t] of seq_t;
  outstanding : array [source_t] of count_t;
  tag_out     : array [source_t] of boolean;
  buffer      : array [slot_t] of entry_t;
  credit_used : used_t;
  expected    : array [source_t] of seq_t;
  resv        : reservation_t;
  written     : limit_t;
  in_force    : limit_t;
  writing     : boolean;

-- =============================================================================
-- Admission
-- =============================================================================

function free_slots() : used_t;
var
  n : used_t;
begin
  n := 0;
  for k : slot_t do
    if buffer[k].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_reservation(x : link_t) : boolean;
begin
  return resv.valid & resv.source = x.source & resv.seq = x.seq & resv.half = x.half;
end;

function in_order(x : link_t) : boolean;
begin
  return x.seq = expected[x.source];
end;

function admissible(x : link_t) : boolean;
begin
  if holds_reservation(x) & resv.ready then
    return true;
  end;
  if in_order(x) then
    return credit_used < in_force;
  end;
  return credit_used + ADMIT_FLOOR < written;
end;

function complete(s : source_t) : boolean;
var
  halves : 0 .. 2;
begin
  halves := 0;
  for k : slot_t do
    if buffer[k].state = HELD & buffer[k].source = s & buffer[k].seq = expected[s] then
      halves := halves + 1;
    end;
  end;
  return halves = 2;
end;

function out_of_order() : used_t;
var
  n : used_t;
begin
  n := 0;
  for k : slot_t do
    if buffer[k].state = HELD & buffer[k].seq != expected[buffer[k].source] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- =============================================================================
-- Eject and pass
-- =============================================================================

procedure eject(p : place_t);
var
  x     : link_t;
  found : boolean;
begin
  x := ring[p];
  if (x.seq + SEQ_COUNT - expected[x.source]) % SEQ_COUNT >= outstanding[x.source] then
    error "flit with a sequence number outside its source's window";
  end;
  for k : slot_t do
    if buffer[k].state = HELD & buffer[k].source = x.source & buffer[k].seq = x.seq
       & buffer[k].half = x.half then
      error "flit ejected twice";
    end;
  end;

  -- The slot goes on empty and keeps its tag
  ring[p].valid := false;
  undefine ring[p].source;
  undefine ring[p].seq;
  undefine ring[p].half;
  undefine ring[p].lap;

  if holds_reservation(x) & resv.ready then
    if buffer[resv.slot].state != SET_ASIDE then
      error "reserved flit ejected into a slot that is not set aside";
    end;
    buffer[resv.slot].state := HELD;
    buffer[resv.slot].source := x.source;
    buffer[resv.slot].seq := x.seq;
    buffer[resv.slot].half := x.half;
    undefine resv;
    resv.valid := false;
    resv.ready := false;
    return;
  end;

  found := false;
  for k : slot_t do
    if !found & buffer[k].state = FREE then
      found := true;
      buffer[k].state := HELD;
      buffer[k].source := x.source;
      buffer[k].seq := x.seq;
      buffer[k].half := x.half;
    end;
  end;
  if !found then
    error "flit ejected with no free slot";
  end;
  credit_used := credit_used + 1;

  -- The holder can also get in by the ordinary rules before a slot is set aside.
  if holds_reservation(x) & END_ON_EJECT then
    undefine resv;
    resv.valid := false;
    resv.ready := false;
  end;
end;

procedure pass(p : place_t);
begin
  if ring[p].lap < LAP_MAX then
    ring[p].lap := ring[p].lap + 1;
  end;
  if !resv.valid & ring[p].lap >= LAP_LIMIT & (CLAIM_ANY | in_order(ring[p])) then
    resv.valid := true;
    resv.ready := false;
    resv.source := ring[p].source;
    resv.seq := ring[p].seq;
    resv.half := ring[p].half;
  end;
end;

-- =============================================================================
-- Checks
-- =============================================================================

function copies(s : source_t; q : seq_t; h : half_t) : 0 .. RING_SLOTS + CREDIT_LIMIT + 2;
var
  n : 0 .. RING_SLOTS + CREDIT_LIMIT + 2;
begin
  n := 0;
  if queue[s].count > 0 & queue[s].seq = q & (queue[s].count = 2 | h = 1) then
    n := n + 1;
  end;
  for p : place_t do
    if ring[p].valid & ring[p].source = s & ring[p].seq = q & ring[p].half = h then
      n := n + 1;
    end;
  end;
  for k : slot_t do
    if buffer[k].state = HELD & buffer[k].source = s & buffer[k].seq = q & buffer[k].half = h then
      n := n + 1;
    end;
  end;
  return n;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  undefine ring;
  for p : place_t do
    ring[p].valid := false;
    ring[p].tagged := false;
  end;
  undefine queue;
  for s : source_t do
    queue[s].count := 0;
    next_seq[s] := 0;
    expected[s] := 0;
    outstanding[s] := 0;
    tag_out[s] := false;
  end;
  undefine buffer;
  for k : slot_t do
    buffer[k].state := FREE;
  end;
  credit_used := 0;
  undefine resv;
  resv.valid := false;
  resv.ready := false;
  written := CREDIT_LIMIT;
  in_force := CREDIT_LIMIT;
  writing := LIMIT_LOW < CREDIT_LIMIT;
end;

-- =============================================================================
-- Sources
-- =============================================================================

ruleset s : source_t do

  rule "agent offers a packet"
    queue[s].count = 0 & outstanding[s] < OUTSTANDING_MAX
  ==>
  begin
    if outstanding[s] = SEQ_COUNT then
      error "sequence numbers wrap onto an outstanding packet";
    end;
    queue[s].count := 2;
    queue[s].seq := next_seq[s];
    next_seq[s] := (next_seq[s] + 1) % SEQ_COUNT;
    outstanding[s] := outstanding[s] + 1;
  end;

  ruleset p : place_t do

    rule "queue head fills an empty slot"
      queue[s].count > 0 & !ring[p].valid & (!ring[p].tagged | ring[p].tagger = s)
    ==>
    begin
      if ring[p].tagged then
        if !tag_out[s] then
          error "tagged slot returned to a stop with no tag out";
        end;
        ring[p].tagged := false;
        undefine ring[p].tagger;
        tag_out[s] := false;
      end;
      ring[p].valid := true;
      ring[p].source := s;
      ring[p].seq := queue[s].seq;
      ring[p].half := 2 - queue[s].count;
      ring[p].lap := 0;
      queue[s].count := queue[s].count - 1;
      if queue[s].count = 0 then
        undefine queue[s].seq;
      end;
    end;

    -- Injection is blocked only while every slot is full or tagged by another stop.
    rule "waiting stop tags a passing flit"
      queue[s].count > 0 & !tag_out[s] & ring[p].valid & !ring[p].tagged
      & forall q : place_t do ring[q].valid | (ring[q].tagged & ring[q].tagger != s) end
    ==>
    begin
      ring[p].tagged := true;
      ring[p].tagger := s;
      tag_out[s] := true;
    end;

    rule "tagged slot returns to an idle stop"
      queue[s].count = 0 & !ring[p].valid & ring[p].tagged & ring[p].tagger = s
    ==>
    begin
      if !tag_out[s] then
        error "tagged slot returned to a stop with no tag out";
      end;
      ring[p].tagged := false;
      undefine ring[p].tagger;
      tag_out[s] := false;
    end;

  end;

  rule "release to the agent"
    complete(s)
  ==>
  var
    found0 : boolean;
    slot0  : slot_t;
  begin
    found0 := false;
    for k : slot_t do
      if buffer[k].state = HELD & buffer[k].source = s & buffer[k].seq = expected[s] then
        if buffer[k].half = 0 then
          found0 := true;
          slot0 := k;
        end;
        undefine buffer[k];
        buffer[k].state := FREE;
      end;
    end;
    if !found0 then
      error "release without a first half";
    end;
    credit_used := credit_used - 2;
    expected[s] := (expected[s] + 1) % SEQ_COUNT;
    outstanding[s] := outstanding[s] - 1;

    if resv.valid & !resv.ready then
      buffer[slot0].state := SET_ASIDE;
      credit_used := credit_used + 1;
      resv.ready := true;
      resv.slot := slot0;
    end;
  end;

end;

-- =============================================================================
-- Destination
-- =============================================================================

ruleset p : place_t do

  rule "flit arrives alone"
    ring[p].valid
  ==>
  begin
    if admissible(ring[p]) then
      eject(p);
    else
      pass(p);
    end;
  end;

  -- Either lane can win, so the model lets either flit of the pair be ejected.
  ruleset q : place_t do
    rule "two flits arrive together and the first is ejected"
      p != q & ring[p].valid & ring[q].valid & admissible(ring[p]) & admissible(ring[q])
    ==>
    begin
      eject(p);
      pass(q);
    end;
  end;

end;

-- =============================================================================
-- CREDIT_LIMIT register
-- =============================================================================

-- A raised limit applies to every flit at once. A lowered one applies to
-- out-of-order flits at once, and under DRAIN_LIMIT the in-order limit follows
-- it down only as far as the slots in use plus DRAIN_MARGIN.
ruleset value : limit_t do
  rule "software writes CREDIT_LIMIT"
    writing & value != written
  ==>
  begin
    written := value;
    if !DRAIN_LIMIT | in_force < value then
      in_force := value;
    end;
  end;
end;

rule "limit in force comes down"
  DRAIN_LIMIT & in_force > written & in_force > credit_used + DRAIN_MARGIN
==>
begin
  if credit_used + DRAIN_MARGIN > written then
    in_force := credit_used + DRAIN_MARGIN;
  else
    in_force := written;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "credit count matches the slots in use"
  credit_used = CREDIT_LIMIT - free_slots();

invariant "set-aside slot belongs to the reservation"
  (forall k : slot_t do
     buffer[k].state = SET_ASIDE -> (resv.valid & resv.ready & resv.slot = k)
   end)
  & (resv.valid & resv.ready -> buffer[resv.slot].state = SET_ASIDE);

invariant "reservation names a flit still on the ring"
  resv.valid ->
    exists p : place_t do
      ring[p].valid & ring[p].source = resv.source & ring[p].seq = resv.seq
      & ring[p].half = resv.half
    end;

invariant "each flit is held exactly once"
  forall s : source_t do
    forall offset : 0 .. SEQ_COUNT - 1 do
      forall h : half_t do
        copies(s, (expected[s] + offset) % SEQ_COUNT, h) = (offset < outstanding[s] ? 1 : 0)
      end
    end
  end;

invariant "buffer full with no packet to release"
  credit_used < in_force | resv.ready | exists s : source_t do complete(s) end;

-- The drain rule's own invariant, checked where the limit is written. In the
-- other runs that must fail, the deadlock is the check.
invariant "out-of-order flits leave a slot for every source under the limit in force"
  (DRAIN_LIMIT & LIMIT_LOW < CREDIT_LIMIT) -> out_of_order() + SOURCES + 1 <= in_force;

liveness "segment drains once agents stop offering"
  writing
  | (forall p : place_t do !ring[p].valid & !ring[p].tagged end)
    & (forall s : source_t do queue[s].count = 0 & !tag_out[s] end)
    & credit_used = 0 & !resv.valid;

-- After this the liveness check must drain the segment without another write.
-- The rule follows the check, so that a safety-only run drops both.
rule "software stops writing"
  writing
==>
begin
  writing := false;
end;
