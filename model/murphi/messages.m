-- Pemba-VSU points, triangles and credits against the vertex cache
--
-- The unit is modelled at the level of rings and slots, and the vertex cache
-- and primitive assembly check every message they get. Sizes are scaled down
-- together. GUARD stands for the 2048 slots between W and SLOT_COUNT and
-- RESERVE for the 256 credits kept for the oldest ring, so SLOT_COUNT is
-- 4 * GUARD (8192, the smallest count that shares) and the hit age limit is
-- SLOT_COUNT - 2 * GUARD. Rings have one point each. A small patch has rings
-- 0 and 1, a large one rings 0 to 4, so ring 0 plus ring 1 fits in GUARD and
-- a ring fits in RESERVE, while a large patch is bigger than GUARD, as in the
-- unit. GUARD is 3 because with less no younger ring could ever take a
-- credit. There are 2 lanes, 4 ring slots, triangle FIFOs of one entry (a
-- small patch fits) and a point queue of 4 entries. The edge-share table has
-- one entry, and any lookup may miss.
--
-- Sequence numbers are offsets from the oldest slot that the vertex cache
-- still holds. When it frees a slot every offset moves down by one, so the
-- state stays finite without modular compares, and -1 is a freed slot. The
-- credit for a freed slot comes back at once: for the unit a late credit is
-- the same as a late free. A ring slot opens when the first task that writes
-- it is issued. Stitch jobs go to free lanes, and patch_done pulses, as soon
-- as they can, which leaves out only idle cycles.
--
-- Points reach the point port in allocation order by construction, so rule 3
-- is checked there only through the end-of-patch markers. Left out: culled
-- patches, the new-draw bit, resets, the close job and positions. The scrub
-- and the 16-bit ages are in pipeline.m.

const
  GUARD: 3;
  RESERVE: 1;
  SLOT_COUNT: 4 * GUARD;
  WINDOW: SLOT_COUNT - GUARD;
  HIT_AGE: SLOT_COUNT - 2 * GUARD;
  LANES: 2;
  RING_SLOTS: 4;
  RINGS: 5;
  FIFO_DEPTH: 1;
  POINT_QUEUE: 4;

type
  offset_t: -1 .. SLOT_COUNT;
  credit_t: 0 .. SLOT_COUNT;
  tag_t: 0 .. 1;
  ring_t: 0 .. RINGS - 1;
  inner_t: 1 .. RINGS - 1;
  ring_state_t: enum { Unopened, Open, Written, Freed };
  task_state_t: enum { Waiting, Issued, Done };
  edge_state_t: enum { EdgeWaiting, EdgeAllocating, EdgeDone };

  patch_t: record
    active: boolean;
    innermost: inner_t;
    ring: array [ring_t] of ring_state_t;
    ring_seq: array [ring_t] of offset_t;
    point: array [ring_t] of offset_t;
    edge: edge_state_t;
    generation: array [inner_t] of task_state_t;
    stitch: array [inner_t] of task_state_t;
    closed: boolean;
  end;

  triangle_t: record
    tag: tag_t;
    size: inner_t;
    vertex: array [0 .. 1] of offset_t;
  end;

  fifo_t: record
    count: 0 .. FIFO_DEPTH;
    entry: array [0 .. FIFO_DEPTH - 1] of triangle_t;
    done: boolean;
  end;

  marker_t: record
    position: offset_t;
    tag: tag_t;
  end;

var
  -- unit
  patch: array [tag_t] of patch_t;
  accept_tag: tag_t;
  oldest_tag: tag_t;
  alloc_tag: tag_t;
  next_seq: credit_t;
  credits: credit_t;
  entry_valid: boolean;
  entry_seq: offset_t;
  fifo: array [tag_t] of fifo_t;
  current_tag: tag_t;
  marker: array [0 .. POINT_QUEUE - 1] of marker_t;
  marker_count: 0 .. POINT_QUEUE;

  -- vertex cache and primitive assembly
  arrived: credit_t;
  newest: offset_t;
  point_tag: tag_t;
  triangle_tag: tag_t;
  triangle_count: 0 .. RINGS - 2;


-- functions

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

function open_rings(): 0 .. 2 * RINGS;
var count: 0 .. 2 * RINGS;
begin
  count := 0;
  for t: tag_t do
    if patch[t].active then
      for r: ring_t do
        if patch[t].ring[r] = Open | patch[t].ring[r] = Written then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- The window starts at the oldest sequence number of any open ring, and
-- only the oldest generator may use its last RESERVE slots.
function window_open(reserve: 0 .. RESERVE): boolean;
begin
  for t: tag_t do
    if patch[t].active then
      for r: ring_t do
        if (patch[t].ring[r] = Open | patch[t].ring[r] = Written)
           & next_seq - patch[t].ring_seq[r] >= WINDOW - reserve then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- points and markers waiting for the point port
function point_queue_room(): boolean;
begin
  return next_seq - arrived + marker_count < POINT_QUEUE;
end;

function grant_allowed(reserve: 0 .. RESERVE): boolean;
begin
  return credits >= 1 & window_open(reserve) & point_queue_room();
end;

function generators_busy(): 0 .. RINGS;
var count: 0 .. RINGS;
begin
  count := 0;
  for k: inner_t do
    if patch[alloc_tag].active & patch[alloc_tag].generation[k] = Issued then
      count := count + 1;
    end;
  end;
  return count;
end;

function stitchers_busy(): 0 .. 2 * RINGS;
var count: 0 .. 2 * RINGS;
begin
  count := 0;
  for t: tag_t do
    if patch[t].active then
      for k: inner_t do
        if patch[t].stitch[k] = Issued then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- the edge task is the oldest generator while it runs, else the lowest ring
function oldest_generator(k: inner_t): boolean;
begin
  if patch[alloc_tag].edge = EdgeAllocating then
    return false;
  end;
  for j: inner_t do
    if j < k & patch[alloc_tag].generation[j] = Issued then
      return false;
    end;
  end;
  return true;
end;

procedure allocate(var seq: offset_t);
begin
  assert next_seq < SLOT_COUNT "allocation into a slot the vertex cache holds";
  seq := next_seq;
  next_seq := next_seq + 1;
  credits := credits - 1;
end;

procedure older(var seq: offset_t);
begin
  if !isundefined(seq) & seq >= 0 then
    seq := seq - 1;
  end;
end;

-- the vertex cache frees its oldest slot: every offset moves down by one
procedure shift();
begin
  next_seq := next_seq - 1;
  arrived := arrived - 1;
  newest := newest - 1;
  older(entry_seq);
  for t: tag_t do
    for r: ring_t do
      older(patch[t].ring_seq[r]);
      older(patch[t].point[r]);
    end;
    for i: 0 .. FIFO_DEPTH - 1 do
      older(fifo[t].entry[i].vertex[0]);
      older(fifo[t].entry[i].vertex[1]);
    end;
  end;
  for i: 0 .. POINT_QUEUE - 1 do
    older(marker[i].position);
  end;
end;

procedure free_ring_if_read(t: tag_t; r: ring_t);
var read: boolean;
begin
  read := true;
  if r >= 1 & patch[t].stitch[r] != Done then
    read := false;
  end;
  if r + 1 <= RINGS - 1 then
    if patch[t].stitch[r + 1] != Done then
      read := false;
    end;
  end;
  if read then
    patch[t].ring[r] := Freed;
    undefine patch[t].ring_seq[r];
  end;
end;


-- patch_done in patch order, then stitch jobs to free lanes in order
procedure schedule();
var t: tag_t;
var blocked: boolean;
begin
  t := oldest_tag;
  if patch[t].active & patch[t].closed
     & forall k: inner_t do patch[t].stitch[k] = Done end then
    for r: ring_t do
      assert patch[t].ring[r] = Freed "ring slot still held after its last reader";
    end;
    fifo[t].done := true;
    undefine patch[t];
    patch[t].active := false;
    oldest_tag := 1 - t;
  end;

  blocked := false;
  for step: 0 .. 1 do
    if step = 0 then
      t := oldest_tag;
    else
      t := 1 - oldest_tag;
    end;
    if patch[t].active then
      for k: inner_t do
        if !blocked & patch[t].stitch[k] = Waiting then
          if stitchers_busy() < LANES then
            patch[t].stitch[k] := Issued;
          else
            blocked := true;
          end;
        end;
      end;
    else
      blocked := true;
    end;
  end;
end;

startstate
begin
  undefine patch;
  for t: tag_t do
    patch[t].active := false;
  end;
  accept_tag := 0;
  oldest_tag := 0;
  alloc_tag := 0;
  next_seq := 0;
  credits := SLOT_COUNT;
  entry_valid := false;
  undefine entry_seq;
  undefine fifo;
  for t: tag_t do
    fifo[t].count := 0;
    fifo[t].done := false;
  end;
  current_tag := 0;
  undefine marker;
  marker_count := 0;
  arrived := 0;
  newest := -1;
  point_tag := 0;
  triangle_tag := 0;
  triangle_count := 0;
end;


-- patch input: a small patch has rings 0 and 1, a large one every ring

ruleset innermost: inner_t do
  rule "accept patch"
    in_flight() < 2
    & (innermost = 1 | innermost = RINGS - 1)
  ==>
  begin
    assert !patch[accept_tag].active "patch tag still in use";
    undefine patch[accept_tag];
    alias p: patch[accept_tag] do
      p.active := true;
      p.innermost := innermost;
      p.edge := EdgeWaiting;
      p.closed := false;
      for r: ring_t do
        if r <= innermost then
          p.ring[r] := Unopened;
        else
          p.ring[r] := Freed;
        end;
      end;

      -- tasks beyond the innermost ring count as done
      for k: inner_t do
        if k <= innermost then
          p.generation[k] := Waiting;
          p.stitch[k] := Waiting;
        else
          p.generation[k] := Done;
          p.stitch[k] := Done;
        end;
      end;
    end;
    accept_tag := 1 - accept_tag;
    schedule();
  end;
end;


-- edge unit

ruleset t: tag_t; hit: boolean do
  rule "edge lookup"
    patch[t].active
    & patch[t].edge = EdgeWaiting
    & t = alloc_tag
    & open_rings() < RING_SLOTS
    & (!hit | (entry_valid & next_seq - entry_seq <= HIT_AGE))
  ==>
  begin
    alias p: patch[t] do
      p.ring[0] := Open;
      p.ring_seq[0] := next_seq;
      if hit then
        p.point[0] := entry_seq;
        if entry_seq < p.ring_seq[0] then
          p.ring_seq[0] := entry_seq;
        end;
        p.ring[0] := Written;
        p.edge := EdgeDone;
      else
        p.edge := EdgeAllocating;
      end;
    end;
  end;
end;

rule "edge allocates"
  patch[alloc_tag].active
  & patch[alloc_tag].edge = EdgeAllocating
  & grant_allowed(0)
==>
begin
  alias p: patch[alloc_tag] do
    allocate(p.point[0]);
    entry_valid := true;
    entry_seq := p.point[0];
    p.ring[0] := Written;
    p.edge := EdgeDone;
  end;
end;


-- generation tasks, in order, only for the allocating patch

ruleset k: inner_t do
  rule "issue generation task"
    patch[alloc_tag].active
    & patch[alloc_tag].ring[0] != Unopened
    & patch[alloc_tag].generation[k] = Waiting
    & (k = 1 | patch[alloc_tag].generation[k - 1] != Waiting)
    & generators_busy() < LANES
    & open_rings() < RING_SLOTS
  ==>
  begin
    alias p: patch[alloc_tag] do
      p.generation[k] := Issued;
      p.ring[k] := Open;
      p.ring_seq[k] := next_seq;
    end;
  end;

  rule "generate point"
    patch[alloc_tag].active
    & patch[alloc_tag].generation[k] = Issued
    & (grant_allowed(0) & oldest_generator(k)
       | grant_allowed(RESERVE) & credits - 1 > RESERVE)
  ==>
  begin
    alias p: patch[alloc_tag] do
      allocate(p.point[k]);
      p.ring[k] := Written;
      p.generation[k] := Done;
    end;
  end;
end;

rule "close allocation"
  patch[alloc_tag].active
  & !patch[alloc_tag].closed
  & patch[alloc_tag].edge = EdgeDone
  & forall k: inner_t do patch[alloc_tag].generation[k] = Done end
  & point_queue_room()
==>
begin
  marker[marker_count].position := next_seq;
  marker[marker_count].tag := alloc_tag;
  marker_count := marker_count + 1;
  patch[alloc_tag].closed := true;
  alloc_tag := 1 - alloc_tag;
  schedule();
end;


-- stitch jobs, in order

ruleset t: tag_t; k: inner_t do
  rule "stitch"
    patch[t].active
    & patch[t].stitch[k] = Issued
    & patch[t].ring[k - 1] = Written
    & patch[t].ring[k] = Written
    & fifo[t].count < FIFO_DEPTH
    -- A patch two ahead of the current one has the current FIFO's tag. It
    -- waits until the FIFOs switch, or it is released before the next patch.
    & !(t = current_tag & fifo[t].done)
  ==>
  begin
    alias f: fifo[t].entry[fifo[t].count] do
      f.tag := t;
      f.size := patch[t].innermost;
      f.vertex[0] := patch[t].point[k - 1];
      f.vertex[1] := patch[t].point[k];
    end;
    fifo[t].count := fifo[t].count + 1;
    patch[t].stitch[k] := Done;
    free_ring_if_read(t, k - 1);
    free_ring_if_read(t, k);
    schedule();
  end;
end;

-- triangle queue

rule "switch triangle FIFO"
  fifo[current_tag].done & fifo[current_tag].count = 0
==>
begin
  fifo[current_tag].done := false;
  current_tag := 1 - current_tag;
end;

rule "transfer triangle"
  fifo[current_tag].count > 0
  & fifo[current_tag].entry[0].vertex[0] < arrived
  & fifo[current_tag].entry[0].vertex[1] < arrived
==>
var triangle: triangle_t;
begin
  triangle := fifo[current_tag].entry[0];
  for i: 0 .. FIFO_DEPTH - 1 do
    if i < FIFO_DEPTH - 1 then
      fifo[current_tag].entry[i] := fifo[current_tag].entry[i + 1];
    end;
  end;
  undefine fifo[current_tag].entry[FIFO_DEPTH - 1];
  fifo[current_tag].count := fifo[current_tag].count - 1;

  -- primitive assembly and the vertex cache
  if triangle.tag != triangle_tag then
    error "rule 3: triangle of another patch";
  end;
  for v: 0 .. 1 do
    if triangle.vertex[v] < 0 then
      error "triangle references a freed slot";
    end;
    if triangle.vertex[v] >= arrived then
      error "rule 1: triangle references a point not yet transferred";
    end;
    if triangle.vertex[v] <= newest - WINDOW then
      error "rule 2: triangle references a slot W older than an earlier triangle";
    end;
  end;
  for v: 0 .. 1 do
    if triangle.vertex[v] > newest then
      newest := triangle.vertex[v];
    end;
  end;
  if triangle_count = triangle.size - 1 then
    triangle_count := 0;
    triangle_tag := 1 - triangle_tag;
  else
    triangle_count := triangle_count + 1;
  end;
end;


-- point queue

rule "transfer point"
  arrived < next_seq
  & !(marker_count > 0 & marker[0].position = arrived)
==>
begin
  arrived := arrived + 1;
end;

rule "transfer end-of-patch marker"
  marker_count > 0 & marker[0].position = arrived
==>
begin
  if marker[0].tag != point_tag then
    error "rule 3: end-of-patch marker of another patch";
  end;
  point_tag := 1 - point_tag;
  for i: 0 .. POINT_QUEUE - 2 do
    marker[i] := marker[i + 1];
  end;
  undefine marker[POINT_QUEUE - 1];
  marker_count := marker_count - 1;
end;


-- vertex cache frees and credits

rule "vertex cache frees oldest slot"
  newest >= WINDOW
==>
begin
  shift();
  credits := credits + 1;
end;


invariant "credits and held slots add up to SLOT_COUNT"
  credits + next_seq = SLOT_COUNT;

invariant "markers in allocation order"
  forall i: 0 .. POINT_QUEUE - 2 do
    i + 1 < marker_count -> marker[i].position <= marker[i + 1].position
  end;
