-- Pemba-VSU edge unit, slot allocator and ring scheduler, cycle by cycle
--
-- One rule firing is one core_clk cycle. The edge unit, the edge-share table
-- with its scrub, the allocator, the ring slot table and two lanes (each a
-- generator and a stitcher) update together. The patch input, generator
-- stalls and triangle back-pressure are chosen freely each cycle, and the
-- vertex cache frees a slot as soon as its rule allows (messages.m has late
-- credits). Sizes are scaled down together: GUARD stands for 2048 slots, so
-- SLOT_COUNT is 4 * GUARD, W is SLOT_COUNT - GUARD and the hit age limit is
-- SLOT_COUNT - 2 * GUARD. Sequence numbers are SEQ_MOD wide instead of 2^16.
-- The table has 2 entries, so the scrub visits each within 2 cycles (64 in
-- the unit), and with at most 3 grants a cycle an entry is gone before its
-- age passes 10, below SEQ_MOD. There are 4 ring slots (16 in the unit) and
-- rings of one point. A small patch has rings 0 and 1, a large one rings 0
-- to 3, so a large patch still allocates more than GUARD after a hit.
--
-- Every sequence number is held as its age, next_seq minus the number, so
-- the state does not grow with next_seq. Table ages are kept modulo SEQ_MOD
-- as the unit compares them, with a ghost flag once the true age reaches
-- SEQ_MOD. Ring slot flags are seen one cycle after the write. Points leave
-- when granted, so the vertex cache checks triangles against the slots it
-- holds. The clock always ticks, so rumur's own deadlock check cannot see a
-- hang, and the model counts cycles in which nothing moves instead. Left
-- out: culled patches, the new-draw bit, resets, positions and the point and
-- triangle queues.

const
  GUARD: 2;
  RESERVE: 1;
  SLOT_COUNT: 4 * GUARD;
  WINDOW: SLOT_COUNT - GUARD;
  HIT_AGE: SLOT_COUNT - 2 * GUARD;
  SEQ_MOD: 16;
  ENTRIES: 2;
  EDGE_IDS: 2;
  RING_SLOTS: 4;
  RINGS: 4;
  LANES: 2;
  STUCK_LIMIT: 4;

type
  age_t: 0 .. SEQ_MOD - 1;
  tag_t: 0 .. 1;
  ring_t: 0 .. RINGS - 1;
  inner_t: 1 .. RINGS - 1;
  ring_slot_index_t: 0 .. RING_SLOTS - 1;
  entry_index_t: 0 .. ENTRIES - 1;
  edge_id_t: 0 .. EDGE_IDS - 1;
  lane_t: 0 .. LANES - 1;
  id_t: 0 .. 3;
  lane_mask_t: 0 .. 2 ^ LANES - 1;
  task_state_t: enum { Waiting, Issued, Done };
  edge_state_t: enum { EdgeIdle, EdgeLookup, EdgeAllocate, EdgeDone };

  patch_t: record
    active: boolean;
    -- ghost: patch number modulo 4
    id: id_t;
    innermost: inner_t;
    edge_id: edge_id_t;
    share: boolean;
    base: ring_slot_index_t;
    edge: task_state_t;
    generation: array [inner_t] of task_state_t;
    stitch: array [inner_t] of task_state_t;
    closed: boolean;
  end;

  ring_slot_t: record
    open: boolean;
    written: boolean;
    seq: age_t;
    data: age_t;
    readers: 0 .. 2;
    -- ghost: the ring that wrote the slot
    owner_id: id_t;
    owner_ring: ring_t;
  end;

  entry_t: record
    valid: boolean;
    edge_id: edge_id_t;
    age: age_t;
    -- ghost: the true age has reached SEQ_MOD
    wrapped: boolean;
  end;

var
  -- ring scheduler
  patch: array [tag_t] of patch_t;
  accept_tag: tag_t;
  accept_id: id_t;
  oldest_tag: tag_t;
  next_base: ring_slot_index_t;
  ring_slot: array [ring_slot_index_t] of ring_slot_t;
  open_pointer: ring_slot_index_t;
  stuck: 0 .. STUCK_LIMIT - 1;

  -- allocator
  alloc_tag: tag_t;
  credits: 0 .. SLOT_COUNT;

  -- edge unit and edge-share table
  edge_state: edge_state_t;
  edge_tag: tag_t;
  report_valid: boolean;
  report_age: age_t;
  report_slot: ring_slot_index_t;
  table: array [entry_index_t] of entry_t;
  scrub: entry_index_t;

  -- lanes
  generator_busy: array [lane_t] of boolean;
  generator_tag: array [lane_t] of tag_t;
  generator_ring: array [lane_t] of inner_t;
  stitcher_busy: array [lane_t] of boolean;
  stitcher_tag: array [lane_t] of tag_t;
  stitcher_ring: array [lane_t] of inner_t;

  -- vertex cache: slots held, and the age of the newest slot referenced
  held: 0 .. SLOT_COUNT;
  newest: -1 .. SEQ_MOD - 1;


-- helpers

function slot_of(t: tag_t; r: ring_t): ring_slot_index_t;
begin
  return (patch[t].base + r) % RING_SLOTS;
end;

function readers_of(t: tag_t; r: ring_t): 0 .. 2;
begin
  if r = 0 | r = patch[t].innermost then
    return 1;
  end;
  return 2;
end;

function in_flight(): 0 .. 2;
var count: 0 .. 2;
begin
  count := 0;
  for t: tag_t do
    if patch[t].active then
      count := count + 1;
    end;
  end;
  return count;
end;

function edge_task_active(): boolean;
begin
  return edge_state = EdgeLookup | edge_state = EdgeAllocate;
end;

-- The point granted i-th in this cycle may not pass the window, and only the
-- oldest generator may use its last RESERVE slots. The window starts at the
-- oldest sequence number of any open ring slot, because a shared ring 0 can
-- be older than the rings of the patch before it.
function window_allows(i: 0 .. LANES; reserve: 0 .. RESERVE): boolean;
begin
  for r: ring_slot_index_t do
    if ring_slot[r].open & ring_slot[r].seq + i >= WINDOW - reserve then
      return false;
    end;
  end;
  return true;
end;

function stitch_ready(i: lane_t): boolean;
begin
  return stitcher_busy[i]
         & ring_slot[slot_of(stitcher_tag[i], stitcher_ring[i] - 1)].written
         & ring_slot[slot_of(stitcher_tag[i], stitcher_ring[i])].written;
end;

-- the oldest generation task in a lane takes the reserve
function oldest_generator(i: lane_t): boolean;
begin
  if edge_task_active() then
    return false;
  end;
  for j: lane_t do
    if generator_busy[j] & generator_tag[j] = generator_tag[i]
       & generator_ring[j] < generator_ring[i] then
      return false;
    end;
  end;
  return true;
end;

function bit(mask: lane_mask_t; i: lane_t): boolean;
begin
  return (mask / (2 ^ i)) % 2 = 1;
end;

function vertex_cache_can_free(): boolean;
begin
  return newest >= 0 & held - newest >= WINDOW;
end;

procedure open_ring_slot(t: tag_t; r: ring_t);
begin
  assert slot_of(t, r) = open_pointer "ring slot opened out of ring order";
  open_pointer := (open_pointer + 1) % RING_SLOTS;
  alias s: ring_slot[slot_of(t, r)] do
    assert !s.open "ring slot opened twice";
    s.open := true;
    s.written := false;
    s.seq := 0;
    undefine s.data;
    s.readers := readers_of(t, r);
    s.owner_id := patch[t].id;
    s.owner_ring := r;
  end;
end;

-- a freed slot keeps its flags and data until it opens again
procedure release_reader(index: ring_slot_index_t);
begin
  alias s: ring_slot[index] do
    s.readers := s.readers - 1;
    if s.readers = 0 then
      s.open := false;
      undefine s.seq;
      undefine s.readers;
    end;
  end;
end;

procedure grow(var age: age_t; n: 0 .. LANES + 1);
begin
  if age + n >= SEQ_MOD then
    error "sequence number wrapped while still in use";
  end;
  age := age + n;
end;


startstate
begin
  undefine patch;
  for t: tag_t do
    patch[t].active := false;
  end;
  accept_tag := 0;
  accept_id := 0;
  oldest_tag := 0;
  next_base := 0;
  undefine ring_slot;
  for r: ring_slot_index_t do
    ring_slot[r].open := false;
    ring_slot[r].written := false;
  end;
  open_pointer := 0;
  stuck := 0;
  alloc_tag := 0;
  credits := SLOT_COUNT;
  edge_state := EdgeIdle;
  undefine edge_tag;
  report_valid := false;
  undefine report_age;
  undefine report_slot;
  undefine table;
  for e: entry_index_t do
    table[e].valid := false;
  end;
  scrub := 0;
  undefine generator_tag;
  undefine generator_ring;
  undefine stitcher_tag;
  undefine stitcher_ring;
  for i: lane_t do
    generator_busy[i] := false;
    stitcher_busy[i] := false;
  end;
  held := 0;
  newest := -1;
end;


-- One cycle. arrival 0 is no patch, else a patch whose size, edge ID and
-- share enable follow from the number. The masks stall lanes' generators
-- and triangles.

ruleset arrival: 0 .. 4 * EDGE_IDS; stall_generator: lane_mask_t;
        stall_triangle: lane_mask_t do
rule "cycle"
  (arrival = 0 | in_flight() < 2)
  & (arrival = 0 | (arrival - 1) / EDGE_IDS % 2 = 0 | (arrival - 1) % EDGE_IDS = 0)
  & (forall i: lane_t do bit(stall_generator, i) -> generator_busy[i] end)
  & (forall i: lane_t do bit(stall_triangle, i) -> stitch_ready(i) end)
==>
var edge_granted: boolean;
var lane_granted: array [lane_t] of boolean;
var position: array [lane_t] of 0 .. LANES;
var granted: 0 .. LANES + 1;
var hit: boolean;
var hit_entry: entry_index_t;
var hit_age: age_t;
var victim: entry_index_t;
var fire: array [lane_t] of boolean;
var reference: age_t;
var freed: 0 .. 1;
var t: tag_t;
var next_ring: 0 .. RINGS;
var closing: boolean;
var taken: boolean;
var index: ring_slot_index_t;
var reserve: 0 .. RESERVE;
var delayed: boolean;
var moved: boolean;
begin
  delayed := stall_generator != 0 | stall_triangle != 0
             | (arrival = 0 & in_flight() < 2);
  moved := arrival != 0;

  -- allocator: the edge task first, then the lanes
  granted := 0;
  edge_granted := false;
  if edge_state = EdgeAllocate & credits >= 1 & window_allows(0, 0) then
    edge_granted := true;
    granted := 1;
  end;
  for i: lane_t do
    lane_granted[i] := false;
    reserve := RESERVE;
    if generator_busy[i] then
      if oldest_generator(i) then
        reserve := 0;
      end;
    end;
    if generator_busy[i] & !bit(stall_generator, i)
       & credits - granted >= 1
       & window_allows(granted, reserve)
       & (reserve = 0 | credits - granted - 1 > RESERVE) then
      lane_granted[i] := true;
      position[i] := granted;
      granted := granted + 1;
    end;
  end;
  if granted > 0 then
    moved := true;
  end;

  -- edge-share table lookup
  hit := false;
  if edge_state = EdgeLookup & patch[edge_tag].share then
    for e: entry_index_t do
      if !hit & table[e].valid & table[e].edge_id = patch[edge_tag].edge_id
         & table[e].age <= HIT_AGE then
        hit := true;
        hit_entry := e;
        hit_age := table[e].age;
      end;
    end;
    if hit & table[hit_entry].wrapped then
      error "hit on an entry whose sequence numbers wrapped";
    end;
  end;

  -- stitchers: one triangle per job, checked by the vertex cache
  for i: lane_t do
    fire[i] := stitch_ready(i) & !bit(stall_triangle, i);
    if fire[i] then
      moved := true;
      for side: 0 .. 1 do
        index := slot_of(stitcher_tag[i], stitcher_ring[i] - 1 + side);
        if ring_slot[index].owner_id != patch[stitcher_tag[i]].id
           | ring_slot[index].owner_ring != stitcher_ring[i] - 1 + side then
          error "stitch read a ring slot that holds another ring";
        end;
        reference := ring_slot[index].data;
        if reference > held then
          error "triangle references a freed slot";
        end;
        if newest >= 0 & reference >= newest + WINDOW then
          error "rule 2: triangle references a slot W older than an earlier triangle";
        end;
        if newest < 0 | reference < newest then
          newest := reference;
        end;
      end;
    end;
  end;

  -- the vertex cache frees its oldest slot as soon as it may, and the
  -- credit returns at once
  freed := 0;
  if vertex_cache_can_free() then
    freed := 1;
    moved := true;
    held := held - 1;
  end;

  -- scrub one entry a cycle
  if table[scrub].valid & table[scrub].age > HIT_AGE then
    undefine table[scrub];
    table[scrub].valid := false;
  end;
  scrub := (scrub + 1) % ENTRIES;

  -- shared slots lower ring 0's sequence one cycle after the lookup
  if report_valid then
    if report_age > ring_slot[report_slot].seq then
      ring_slot[report_slot].seq := report_age;
    end;
    report_valid := false;
    moved := true;
    undefine report_age;
    undefine report_slot;
  end;

  -- edge unit
  switch edge_state
  case EdgeIdle:
    if patch[alloc_tag].active then
      if patch[alloc_tag].edge = Waiting & !ring_slot[slot_of(alloc_tag, 0)].open then
        open_ring_slot(alloc_tag, 0);
        patch[alloc_tag].edge := Issued;
        edge_tag := alloc_tag;
        edge_state := EdgeLookup;
        moved := true;
      end;
    end;
  case EdgeLookup:
    if hit then
      index := slot_of(edge_tag, 0);
      ring_slot[index].data := hit_age;
      ring_slot[index].written := true;
      report_valid := true;
      report_age := hit_age;
      report_slot := index;
      edge_state := EdgeDone;
      moved := true;
    else
      edge_state := EdgeAllocate;
      moved := true;
    end;
  case EdgeAllocate:
    if edge_granted then
      edge_state := EdgeDone;
      moved := true;
    end;
  case EdgeDone:
    patch[edge_tag].edge := Done;
    undefine edge_tag;
    edge_state := EdgeIdle;
  end;

  -- finished stitch jobs release their rings
  for i: lane_t do
    if fire[i] then
      patch[stitcher_tag[i]].stitch[stitcher_ring[i]] := Done;
      release_reader(slot_of(stitcher_tag[i], stitcher_ring[i] - 1));
      release_reader(slot_of(stitcher_tag[i], stitcher_ring[i]));
      stitcher_busy[i] := false;
      undefine stitcher_tag[i];
      undefine stitcher_ring[i];
    end;
  end;

  -- granted points are written this cycle
  for i: lane_t do
    if lane_granted[i] then
      ring_slot[slot_of(generator_tag[i], generator_ring[i])].written := true;
      patch[generator_tag[i]].generation[generator_ring[i]] := Done;
    end;
  end;

  -- allocation order
  closing := false;
  if patch[alloc_tag].active & !patch[alloc_tag].closed
     & patch[alloc_tag].edge = Done
     & forall k: inner_t do patch[alloc_tag].generation[k] = Done end then
    patch[alloc_tag].closed := true;
    closing := true;
    moved := true;
  end;

  -- generation tasks of the allocating patch to free lanes, in order
  for i: lane_t do
    if !generator_busy[i] & !closing
       & patch[alloc_tag].active & patch[alloc_tag].edge != Waiting then
      next_ring := 0;
      for k: inner_t do
        if next_ring = 0 & patch[alloc_tag].generation[k] = Waiting then
          next_ring := k;
        end;
      end;
      if next_ring != 0 then
        if !ring_slot[slot_of(alloc_tag, next_ring)].open then
          open_ring_slot(alloc_tag, next_ring);
          patch[alloc_tag].generation[next_ring] := Issued;
          moved := true;
          generator_busy[i] := true;
          generator_tag[i] := alloc_tag;
          generator_ring[i] := next_ring;
        end;
      end;
    end;
  end;

  -- Stitch jobs go to free lanes in order, oldest patch first. A job waits
  -- until its inner ring's slot has opened: a freed slot keeps the flags of
  -- the ring that held it, and the job would read that ring instead.
  for i: lane_t do
    if !stitcher_busy[i] & !fire[i] then
      taken := false;
      for step: 0 .. 1 do
        if step = 0 then
          t := oldest_tag;
        else
          t := 1 - oldest_tag;
        end;
        if !taken & patch[t].active then
          for k: inner_t do
            if !taken & patch[t].stitch[k] = Waiting then
              if patch[t].generation[k] != Waiting then
                patch[t].stitch[k] := Issued;
                moved := true;
                stitcher_busy[i] := true;
                stitcher_tag[i] := t;
                stitcher_ring[i] := k;
              end;
              taken := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- patch_done in patch order
  t := oldest_tag;
  if patch[t].active & patch[t].closed
     & forall k: inner_t do patch[t].stitch[k] = Done end then
    undefine patch[t];
    patch[t].active := false;
    oldest_tag := 1 - t;
    moved := true;
  end;

  if closing then
    alloc_tag := 1 - alloc_tag;
  end;

  -- patch input
  if arrival != 0 then
    alias p: patch[accept_tag] do
      assert !p.active "patch tag still in use";
      undefine p;
      p.active := true;
      p.id := accept_id;
      p.edge_id := (arrival - 1) % EDGE_IDS;
      p.share := (arrival - 1) / EDGE_IDS % 2 = 0;
      if arrival <= 2 * EDGE_IDS then
        p.innermost := 1;
      else
        p.innermost := RINGS - 1;
      end;
      p.base := next_base;
      p.edge := Waiting;
      p.closed := false;
      for k: inner_t do
        if k <= p.innermost then
          p.generation[k] := Waiting;
          p.stitch[k] := Waiting;
        else
          p.generation[k] := Done;
          p.stitch[k] := Done;
        end;
      end;
      next_base := (next_base + p.innermost + 1) % RING_SLOTS;
    end;
    accept_tag := 1 - accept_tag;
    accept_id := (accept_id + 1) % 4;
  end;

  -- every sequence number ages by the points granted this cycle
  for r: ring_slot_index_t do
    if ring_slot[r].open then
      grow(ring_slot[r].seq, granted);
    end;
    if !isundefined(ring_slot[r].data) then
      if ring_slot[r].open then
        grow(ring_slot[r].data, granted);
      elsif ring_slot[r].data + granted >= SEQ_MOD then
        ring_slot[r].data := SEQ_MOD - 1;
      else
        ring_slot[r].data := ring_slot[r].data + granted;
      end;
    end;
  end;
  for e: entry_index_t do
    if table[e].valid then
      if table[e].age + granted >= SEQ_MOD then
        table[e].wrapped := true;
      end;
      table[e].age := (table[e].age + granted) % SEQ_MOD;
    end;
  end;
  if report_valid then
    grow(report_age, granted);
  end;
  held := held + granted;
  if newest >= 0 then
    newest := newest + granted;
  end;
  credits := credits - granted + freed;

  -- ages of the new points: the edge point first, then the lanes'
  if edge_granted then
    index := slot_of(edge_tag, 0);
    ring_slot[index].data := granted;
    ring_slot[index].written := true;

    -- a shared miss writes a new entry: an invalid one, else the oldest
    if patch[edge_tag].share then
      victim := 0;
      for e: entry_index_t do
        if !table[e].valid then
          victim := e;
        end;
      end;
      if table[victim].valid then
        for e: entry_index_t do
          if table[e].age > table[victim].age then
            victim := e;
          end;
        end;
      end;
      table[victim].valid := true;
      table[victim].edge_id := patch[edge_tag].edge_id;
      table[victim].age := granted;
      table[victim].wrapped := false;
    end;
  end;
  for i: lane_t do
    if lane_granted[i] then
      ring_slot[slot_of(generator_tag[i], generator_ring[i])].data := granted - position[i];
      generator_busy[i] := false;
      undefine generator_tag[i];
      undefine generator_ring[i];
    end;
  end;

  -- Deadlock: a cycle without back-pressure in which nothing moves. A few
  -- in a row can only be a state that no input can leave.
  if moved then
    stuck := 0;
  elsif !delayed then
    if stuck = STUCK_LIMIT - 1 then
      error "deadlock: nothing moves without back-pressure";
    end;
    stuck := stuck + 1;
  end;
end;
end;


invariant "credits and held slots add up to SLOT_COUNT"
  credits + held = SLOT_COUNT;
