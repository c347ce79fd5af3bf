-- =============================================================================
-- pipeline.m : eject decision and credit pipeline, cycle by cycle
-- =============================================================================

-- =============================================================================
-- Sizes and rule choices
-- =============================================================================

-- The Makefile rewrites these lines to build the other configurations.
const
  STOPS          : 3;
  SOURCES        : 2;
  DEST           : 2;
  CREDIT_LIMIT   : 4;
  ADMIT_FLOOR    : 3;
  LAP_LIMIT      : 1;
  LAP_MAX        : 2;
  RESV_BOUND     : 2;
  SEQ_COUNT      : 4;
  OUTSTANDING_MAX : 2;
  TAG_WAIT       : 1;
  TAG_BOUND      : 10;
  SAME_LANE      : false;
  HOLDER_FIRST   : true;
  CLAIM_HOLDOFF  : true;
  RETURN_ASIDE   : true;
  LIMIT_LOW      : CREDIT_LIMIT;
  DRAIN_LIMIT    : true;
  DRAIN_MARGIN   : SOURCES + 3;
  WRITE_GAP      : 6;

type
  stop_t       : 0 .. STOPS - 1;
  source_t     : 0 .. SOURCES - 1;
  lane_t       : enum { EAST, WEST };
  seq_t        : 0 .. SEQ_COUNT - 1;
  count_t      : 0 .. SEQ_COUNT;
  half_t       : 0 .. 1;
  lap_t        : 0 .. LAP_MAX;
  passes_t     : 0 .. RESV_BOUND;
  slot_t       : scalarset(CREDIT_LIMIT);
  used_t       : 0 .. CREDIT_LIMIT;
  limit_t      : LIMIT_LOW .. CREDIT_LIMIT;
  wait_t       : 0 .. TAG_WAIT + 1;
  gap_t        : 0 .. WRITE_GAP;
  age_t        : 0 .. TAG_BOUND;
  slot_state_t : enum { FREE, SET_ASIDE, HELD };

  flit_t : record
    source : source_t;
    seq    : seq_t;
    half   : half_t;
    lap    : lap_t;
  end;

  link_t : record
    valid  : boolean;
    flit   : flit_t;
    tagged : boolean;
    tagger : stop_t;
  end;

  predecode_t : record
    in_order : boolean;
    holder   : boolean;
  end;

  entry_t : record
    state  : slot_state_t;
    source : source_t;
    seq    : seq_t;
    half   : half_t;
  end;

  name_t : record
    valid  : boolean;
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

  credit_resv_t : record
    valid  : boolean;
    ready  : boolean;
    source : source_t;
    seq    : seq_t;
    half   : half_t;
  end;

  eject_reg_t : record
    valid    : boolean;
    reserved : boolean;
    flit     : flit_t;
  end;

  read_t : record
    valid  : boolean;
    slot   : slot_t;
    source : source_t;
    seq    : seq_t;
  end;

  queue_t : record
    count : 0 .. 2;
    seq   : seq_t;
    wait  : wait_t;
  end;

  limits_t : record
    inorder : limit_t;
    written : limit_t;
  end;

  offer_t      : array [source_t] of boolean;
  lane_links_t : array [lane_t] of link_t;

-- =============================================================================
-- State
-- =============================================================================

var
  -- ring and sources
  ring           : array [lane_t] of array [stop_t] of link_t;
  queue          : array [source_t] of queue_t;
  next_seq       : array [source_t] of seq_t;
  outstanding    : array [source_t] of count_t;
  tag_out        : array [source_t] of boolean;
  tag_age        : array [source_t] of age_t;

  -- destination partition
  predecode      : array [lane_t] of predecode_t;
  eject_reg      : eject_reg_t;
  claim_reg      : name_t;
  priority       : lane_t;
  priority_pending : boolean;
  last_first     : name_t;
  last_lane      : lane_t;
  aclk_phase     : 0 .. 1;

  -- top registers sent to the partition
  credit_inorder : boolean;
  credit_any     : boolean;
  credit_resv    : credit_resv_t;
  expected_reg   : array [source_t] of seq_t;

  -- top tables
  buffer         : array [slot_t] of entry_t;
  free_count     : used_t;
  expected       : array [source_t] of seq_t;
  resv           : reservation_t;
  resv_passes    : passes_t;
  second_read    : read_t;
  release_turn   : source_t;

  -- CREDIT_LIMIT as the top sees it, its copy a cycle later and the in-order
  -- limit in force
  written        : limit_t;
  written_reg    : limit_t;
  inorder_limit  : limit_t;
  writing        : boolean;
  since_write    : gap_t;

  -- The limits that the credit registers were computed from, for the checks
  credit_basis   : limits_t;

-- =============================================================================
-- Ring geometry
-- =============================================================================

-- Source 0 is one hop west of the destination and source 1 one hop east, so
-- their packets meet there on opposite lanes. With SAME_LANE both send
-- eastbound and source 1 sees source 0 pass. Each source is the stop of the
-- same number.
function source_stop(s : source_t) : stop_t;
begin
  return s;
end;

function lane_of(s : source_t) : lane_t;
begin
  if SAME_LANE | s != 0 then
    return EAST;
  end;
  return WEST;
end;

function next_stop(l : lane_t; i : stop_t) : stop_t;
begin
  if l = EAST then
    return (i + 1) % STOPS;
  end;
  return (i + STOPS - 1) % STOPS;
end;

function other(l : lane_t) : lane_t;
begin
  if l = EAST then
    return WEST;
  end;
  return EAST;
end;

-- =============================================================================
-- Top views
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

function used() : used_t;
begin
  return CREDIT_LIMIT - free_count;
end;

function matches_resv(f : flit_t) : boolean;
begin
  return resv.valid & resv.source = f.source & resv.seq = f.seq & resv.half = f.half;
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

-- =============================================================================
-- Eject decision in the partition
-- =============================================================================

function admissible(l : lane_t) : boolean;
begin
  if !ring[l][DEST].valid then
    return false;
  end;
  if predecode[l].holder & credit_resv.ready then
    return true;
  end;
  if predecode[l].in_order then
    return credit_inorder;
  end;
  return credit_any;
end;

function second_of_last(l : lane_t) : boolean;
begin
  return last_first.valid & last_lane = l & last_first.source = ring[l][DEST].flit.source
         & last_first.seq = ring[l][DEST].flit.seq & ring[l][DEST].flit.half = 1;
end;

function holder_ready(l : lane_t) : boolean;
begin
  return HOLDER_FIRST & predecode[l].holder & credit_resv.ready;
end;

procedure decide(var out : lane_links_t; var next_eject : eject_reg_t;
                 var next_claim : name_t);
var
  ok     : array [lane_t] of boolean;
  winner : lane_t;
  taken  : boolean;
  l      : lane_t;
  f      : flit_t;
begin
  for m : lane_t do
    out[m] := ring[m][DEST];
    ok[m] := admissible(m);
    if ring[m][DEST].valid then
      if (ring[m][DEST].flit.seq + SEQ_COUNT - expected[ring[m][DEST].flit.source]) % SEQ_COUNT
         >= outstanding[ring[m][DEST].flit.source] then
        error "flit with a sequence number outside its source's window";
      end;
      if predecode[m].in_order & ring[m][DEST].flit.seq != expected[ring[m][DEST].flit.source] then
        error "stale in-order bit marks a flit that is not in order";
      end;
    end;
  end;

  -- Arbitration between the lanes
  taken := true;
  if ok[EAST] & ok[WEST] then
    if holder_ready(EAST) then
      winner := EAST;
    elsif holder_ready(WEST) then
      winner := WEST;
    elsif second_of_last(EAST) then
      winner := EAST;
    elsif second_of_last(WEST) then
      winner := WEST;
    elsif ring[EAST][DEST].flit.lap > ring[WEST][DEST].flit.lap then
      winner := EAST;
    elsif ring[WEST][DEST].flit.lap > ring[EAST][DEST].flit.lap then
      winner := WEST;
    else
      winner := priority;
      if ring[winner][DEST].flit.half = 1 then
        priority := other(priority);
        priority_pending := false;
      else
        priority_pending := true;
      end;
    end;
  elsif ok[EAST] then
    winner := EAST;
  elsif ok[WEST] then
    winner := WEST;
  else
    taken := false;
  end;

  -- Eject register and the slot left behind
  undefine next_eject;
  next_eject.valid := false;
  undefine last_first;
  last_first.valid := false;
  if taken then
    f := ring[winner][DEST].flit;
    next_eject.valid := true;
    next_eject.reserved := predecode[winner].holder & credit_resv.ready;
    next_eject.flit := f;
    if priority_pending & winner = priority & f.half = 1 then
      priority := other(priority);
      priority_pending := false;
    end;
    out[winner].valid := false;
    undefine out[winner].flit;
    if f.half = 0 then
      last_first.valid := true;
      last_first.source := f.source;
      last_first.seq := f.seq;
      last_lane := winner;
    end;
  end;

  -- Pass the others and claim, priority lane first
  undefine next_claim;
  next_claim.valid := false;
  for i : 0 .. 1 do
    if i = 0 then
      l := priority;
    else
      l := other(priority);
    end;
    if out[l].valid then
      if out[l].flit.lap < LAP_MAX then
        out[l].flit.lap := out[l].flit.lap + 1;
      end;
      if predecode[l].holder & credit_resv.ready then
        error "holder passed its destination with its slot set aside";
      end;
      if predecode[l].holder then
        if resv_passes + 1 >= RESV_BOUND then
          error "reservation holder passed its destination RESV_BOUND times";
        end;
        resv_passes := resv_passes + 1;
      end;
      if out[l].flit.lap >= LAP_LIMIT & predecode[l].in_order & !credit_resv.valid
         & !next_claim.valid & !(CLAIM_HOLDOFF & claim_reg.valid) then
        next_claim.valid := true;
        next_claim.source := out[l].flit.source;
        next_claim.seq := out[l].flit.seq;
        next_claim.half := out[l].flit.half;
      end;
    end;
  end;
end;

-- =============================================================================
-- Top: buffer write, reservation, release and credits
-- =============================================================================

procedure free_slot(k : slot_t; var freed : used_t);
begin
  undefine buffer[k];
  if resv.valid & !resv.ready then
    buffer[k].state := SET_ASIDE;
    resv.ready := true;
    resv.slot := k;
  else
    buffer[k].state := FREE;
    freed := freed + 1;
  end;
end;

procedure read_slot(k : slot_t; s : source_t; q : seq_t; h : half_t);
begin
  if buffer[k].state != HELD | buffer[k].source != s | buffer[k].seq != q
     | buffer[k].half != h then
    error "released slot does not hold the expected flit";
  end;
end;

procedure top(var taken_general : boolean);
var
  start  : used_t;
  held   : 0 .. CREDIT_LIMIT;
  found  : boolean;
  freed  : used_t;
  f      : flit_t;
  s      : source_t;
  done   : boolean;
  slot0  : slot_t;
  slot1  : slot_t;
  found0 : boolean;
  found1 : boolean;
begin
  freed := 0;
  start := used();

  -- Write the flit ejected in the cycle before
  if eject_reg.valid then
    f := eject_reg.flit;
    for k : slot_t do
      if buffer[k].state = HELD & buffer[k].source = f.source & buffer[k].seq = f.seq
         & buffer[k].half = f.half then
        error "flit ejected twice";
      end;
    end;
    if eject_reg.reserved then
      if !(resv.ready & matches_resv(f)) | buffer[resv.slot].state != SET_ASIDE then
        error "reserved eject without a set-aside slot";
      end;
      buffer[resv.slot].state := HELD;
      buffer[resv.slot].source := f.source;
      buffer[resv.slot].seq := f.seq;
      buffer[resv.slot].half := f.half;
      undefine resv;
      resv.valid := false;
      resv.ready := false;
    else
      found := false;
      for k : slot_t do
        if !found & buffer[k].state = FREE then
          found := true;
          buffer[k].state := HELD;
          buffer[k].source := f.source;
          buffer[k].seq := f.seq;
          buffer[k].half := f.half;
        end;
      end;
      if !found then
        error "flit admitted beyond the free slots";
      end;
      -- The holder got in by the ordinary rules, which ends its reservation.
      -- A slot set aside for it in the same cycle goes back to the free count.
      if matches_resv(f) then
        if resv.ready then
          if !RETURN_ASIDE then
            error "holder ejected into a general slot while its slot is set aside";
          end;
          undefine buffer[resv.slot];
          buffer[resv.slot].state := FREE;
          freed := freed + 1;
        end;
        undefine resv;
        resv.valid := false;
        resv.ready := false;
      end;
    end;
  end;

  -- Second half of a release
  if second_read.valid then
    read_slot(second_read.slot, second_read.source, second_read.seq, 1);
    free_slot(second_read.slot, freed);
    undefine second_read;
    second_read.valid := false;
  end;

  -- Start a release in the first ring cycle of an agent cycle
  if aclk_phase = 0 then
    done := false;
    for i : 0 .. SOURCES - 1 do
      s := (release_turn + i) % SOURCES;
      if !done & complete(s) then
        done := true;
        found0 := false;
        found1 := false;
        for k : slot_t do
          if buffer[k].state = HELD & buffer[k].source = s & buffer[k].seq = expected[s] then
            if buffer[k].half = 0 then
              found0 := true;
              slot0 := k;
            else
              found1 := true;
              slot1 := k;
            end;
          end;
        end;
        read_slot(slot0, s, expected[s], 0);
        free_slot(slot0, freed);
        second_read.valid := true;
        second_read.slot := slot1;
        second_read.source := s;
        second_read.seq := expected[s];
        expected[s] := (expected[s] + 1) % SEQ_COUNT;
        outstanding[s] := outstanding[s] - 1;
        release_turn := (s + 1) % SOURCES;
      end;
    end;
  end;

  -- Claim from the partition
  if claim_reg.valid then
    if resv.valid then
      error "claim reached the top while a reservation is held";
    end;
    resv.valid := true;
    resv.ready := false;
    resv.source := claim_reg.source;
    resv.seq := claim_reg.seq;
    resv.half := claim_reg.half;
  end;

  if !resv.valid then
    resv_passes := 0;
  end;

  -- Credit counter and the registers for the next cycle
  if taken_general then
    if free_count = 0 then
      error "eject_take with no free slot";
    end;
    free_count := free_count - 1;
  end;
  free_count := free_count + freed;

  -- The credits take the limit registers from before this cycle's update, as
  -- the slot manager does, so a write reaches credit_any two cycles later.
  credit_inorder := used() < inorder_limit;
  credit_any := used() + ADMIT_FLOOR < written_reg;
  credit_basis.inorder := inorder_limit;
  credit_basis.written := written_reg;

  -- Limit registers, from the slots in use at the start of the cycle
  if DRAIN_LIMIT then
    held := inorder_limit;
    if start + DRAIN_MARGIN < held then
      held := start + DRAIN_MARGIN;
    end;
    if held < written then
      held := written;
    end;
    inorder_limit := held;
  else
    inorder_limit := written;
  end;
  written_reg := written;
  undefine credit_resv;
  credit_resv.valid := resv.valid;
  credit_resv.ready := resv.ready;
  if resv.valid then
    credit_resv.source := resv.source;
    credit_resv.seq := resv.seq;
    credit_resv.half := resv.half;
  end;
end;

-- =============================================================================
-- Source stops
-- =============================================================================

procedure source(s : source_t; var x : link_t);
var
  injected : boolean;
  me       : stop_t;
begin
  injected := false;
  me := source_stop(s);

  if x.valid then
    if !x.tagged & queue[s].count > 0 & queue[s].wait > TAG_WAIT & !tag_out[s] then
      x.tagged := true;
      x.tagger := me;
      tag_out[s] := true;
      if tag_age[s] = 0 then
        tag_age[s] := 1;
      end;
    end;
  elsif !x.tagged | x.tagger = me then
    if x.tagged then
      if !tag_out[s] then
        error "tagged slot returned to a stop with no tag out";
      end;
      x.tagged := false;
      undefine x.tagger;
      tag_out[s] := false;
    end;
    if queue[s].count > 0 then
      x.valid := true;
      x.flit.source := s;
      x.flit.seq := queue[s].seq;
      x.flit.half := 2 - queue[s].count;
      x.flit.lap := 0;
      injected := true;
    end;
  end;

  -- Head wait and tag age
  if injected then
    queue[s].count := queue[s].count - 1;
    queue[s].wait := 0;
    tag_age[s] := 0;
    if queue[s].count = 0 then
      undefine queue[s].seq;
    end;
  else
    if queue[s].count > 0 & queue[s].wait <= TAG_WAIT then
      queue[s].wait := queue[s].wait + 1;
    end;
    if tag_age[s] > 0 then
      if tag_age[s] + 1 >= TAG_BOUND then
        error "tagged stop waited TAG_BOUND cycles to inject";
      end;
      tag_age[s] := tag_age[s] + 1;
    end;
  end;
end;

-- =============================================================================
-- Ring cycle
-- =============================================================================

procedure tick(offer : offer_t);
var
  out        : array [lane_t] of array [stop_t] of link_t;
  here       : lane_links_t;
  next_eject : eject_reg_t;
  next_claim : name_t;
  taken      : boolean;
  old_resv   : credit_resv_t;
  old_expect : array [source_t] of seq_t;
  x          : link_t;
begin
  out := ring;
  old_resv := credit_resv;
  old_expect := expected_reg;

  -- Destination partition
  decide(here, next_eject, next_claim);
  for l : lane_t do
    out[l][DEST] := here[l];
  end;
  taken := next_eject.valid & !next_eject.reserved;

  -- Top
  expected_reg := expected;
  top(taken);
  eject_reg := next_eject;
  claim_reg := next_claim;

  -- Source stops
  for s : source_t do
    source(s, out[lane_of(s)][source_stop(s)]);
  end;

  -- Agents offer packets
  for s : source_t do
    if offer[s] & queue[s].count = 0 & outstanding[s] < OUTSTANDING_MAX then
      if outstanding[s] = SEQ_COUNT then
        error "sequence numbers wrap onto an outstanding packet";
      end;
      queue[s].count := 2;
      queue[s].seq := next_seq[s];
      queue[s].wait := 0;
      next_seq[s] := (next_seq[s] + 1) % SEQ_COUNT;
      outstanding[s] := outstanding[s] + 1;
    end;
  end;

  -- Links move one stop, with the predecode ahead of the input registers
  for l : lane_t do
    for i : stop_t do
      ring[l][next_stop(l, i)] := out[l][i];
    end;
    x := ring[l][DEST];
    undefine predecode[l];
    if x.valid then
      predecode[l].in_order := x.flit.seq = old_expect[x.flit.source];
      predecode[l].holder := old_resv.valid & old_resv.source = x.flit.source
                             & old_resv.seq = x.flit.seq & old_resv.half = x.flit.half;
    end;
  end;

  aclk_phase := 1 - aclk_phase;
  if since_write < WRITE_GAP then
    since_write := since_write + 1;
  end;
end;

-- =============================================================================
-- Start state and rules
-- =============================================================================

startstate "reset"
begin
  undefine ring;
  for l : lane_t do
    for i : stop_t do
      ring[l][i].valid := false;
      ring[l][i].tagged := false;
    end;
  end;
  undefine predecode;
  undefine queue;
  for s : source_t do
    queue[s].count := 0;
    queue[s].wait := 0;
    next_seq[s] := 0;
    expected[s] := 0;
    expected_reg[s] := 0;
    outstanding[s] := 0;
    tag_out[s] := false;
    tag_age[s] := 0;
  end;
  undefine eject_reg;
  eject_reg.valid := false;
  undefine claim_reg;
  claim_reg.valid := false;
  priority := EAST;
  priority_pending := false;
  undefine last_first;
  last_first.valid := false;
  undefine last_lane;
  aclk_phase := 0;
  undefine buffer;
  for k : slot_t do
    buffer[k].state := FREE;
  end;
  free_count := CREDIT_LIMIT;
  credit_inorder := true;
  credit_any := CREDIT_LIMIT > ADMIT_FLOOR;
  undefine credit_resv;
  credit_resv.valid := false;
  credit_resv.ready := false;
  undefine resv;
  resv.valid := false;
  resv.ready := false;
  resv_passes := 0;
  undefine second_read;
  second_read.valid := false;
  release_turn := 0;
  written := CREDIT_LIMIT;
  written_reg := CREDIT_LIMIT;
  inorder_limit := CREDIT_LIMIT;
  writing := LIMIT_LOW < CREDIT_LIMIT;
  since_write := WRITE_GAP;
  credit_basis.inorder := CREDIT_LIMIT;
  credit_basis.written := CREDIT_LIMIT;
end;

ruleset pattern : 0 .. (1 << SOURCES) - 1 do
  rule "ring cycle"
    true
  ==>
  var
    offer : offer_t;
  begin
    for s : source_t do
      offer[s] := ((pattern >> s) & 1) = 1;
    end;
    tick(offer);
  end;
end;

-- A write lands between two ring cycles, in either phase of aclk. The AXI
-- slave takes a new write only after the last response, so two writes reach
-- the register three agent cycles apart at the least.
ruleset value : limit_t do
  rule "software writes CREDIT_LIMIT"
    writing & value != written & since_write = WRITE_GAP
  ==>
  begin
    written := value;
    since_write := 0;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- A general eject waits one cycle in the eject register before it takes a slot.
invariant "credit counter matches the free slots"
  free_count + ((eject_reg.valid & !eject_reg.reserved) ? 1 : 0) = free_slots();

invariant "credit registers match the counter"
  credit_inorder = (used() < credit_basis.inorder)
  & credit_any = (used() + ADMIT_FLOOR < credit_basis.written)
  & credit_resv.valid = resv.valid & credit_resv.ready = resv.ready;

invariant "set-aside slot belongs to the reservation"
  (forall k : slot_t do
     buffer[k].state = SET_ASIDE -> (resv.valid & resv.ready & resv.slot = k)
   end)
  & (resv.valid & resv.ready -> buffer[resv.slot].state = SET_ASIDE);

invariant "buffer full with no packet to release"
  credit_inorder | used() < inorder_limit | resv.ready | second_read.valid | eject_reg.valid
  | exists s : source_t do complete(s) end;

liveness "segment drains once agents stop offering"
  writing
  | (forall l : lane_t do forall i : stop_t do !ring[l][i].valid & !ring[l][i].tagged end end)
    & (forall s : source_t do queue[s].count = 0 & !tag_out[s] end)
    & free_count = CREDIT_LIMIT & !resv.valid & !claim_reg.valid;

-- After this the liveness check must drain the segment without another write.
-- The rule follows the check, so that a safety-only run drops both.
rule "software stops writing"
  writing
==>
begin
  writing := false;
end;
