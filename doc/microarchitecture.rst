Pemba-VSU microarchitecture
===========================

This page describes the units inside ``pemba_vsu`` and the signals between
them. Types and constants are in ``rtl/vsu_pkg.sv``; the top level
``rtl/pemba_vsu.sv`` shows every connection. All core units run on
``core_clk`` (lanes and output queues on gated copies of it) and are reset
synchronously by ``core_reset``, the synchronized core reset.

Sequence numbers
----------------

Every point gets a 16-bit allocation sequence number ``seq``. Its slot ID is
``seq mod SLOT_COUNT``. The ring buffer, the edge-share table, the stitchers
and the triangle queue carry ``seq``, and only the output queues reduce it to
a slot. Two sequence numbers are compared modulo 2^16: ``a`` is older than
``b`` when ``(b - a) mod 2^16`` lies in 1 to 32767.

Jobs
----

A patch with ``K`` inner rings is processed as:

- one edge task (ring 0, by the edge unit);
- generation tasks ``(k, s)`` for ``k = 1 .. K`` and every side ``s`` (three or
  four), each producing the points that side ``s`` of ring ``k`` owns (zero or
  more; see the function page);
- stitch jobs ``(k, s)`` for ``k = 1 .. K`` and every side, each stitching side
  ``s`` of rings ``k - 1`` and ``k``;
- a close job when the function page asks for one (ring ``K``, or ring 0 of an
  all-ones patch).

Generation tasks and stitch jobs are issued separately, each in order, to
any free lane. Generation is short and runs ahead, so a patch's allocation
ends early and the next patch's edge task can start while the lanes are
still stitching. Every point is then a pure function of its task, and a
stitch only reads the ring buffer.

Ring buffer
-----------

Each ring in flight holds one of 16 ring slots, opened in order (ring slot
``r = global ring number mod 16``). Side ``s`` of ring slot ``r`` lives in
bank ``4 * (r mod 2) + s`` at rows ``32 * (r div 2) + 0 .. 31``; entry ``j`` of
the side is in row ``j div 2``, low half for even ``j`` and high half for odd
``j``. The four sides of a ring sit in four banks, so the stitch jobs of one
ring pair read eight different banks. A row is written whole; a side with an
odd number of entries leaves the high half of its last row undefined.

For each ring slot and side the scheduler keeps two flags, cleared when the
slot opens:

- ``side_first[r][s]``: entry 0 is written (the row write was accepted by
  the crossbar);
- ``side_done[r][s]``: every entry of the side is written.

A stitcher reads entry 0 of a side once ``side_first`` is set and any other
entry once ``side_done`` is set. A write that the crossbar has accepted is
ahead of every read that is requested later, so a read after the flag sees
the data.

A ring slot is freed when the last stitch job that reads it ends (ring 0:
jobs ``(1, s)``; ring ``k``: jobs ``(k, s)`` and ``(k + 1, s)``; the innermost
ring also the close job).

Units
-----

patch_queue
    Four 256-bit entries. ``patch_ready`` is high when ``accept`` is high
    (core configured and CTRL.ENABLE) and an entry is free. ``accepted``
    pulses for each patch taken.

factor_decoder
    Turns a raw patch word into a ``patch_t``: culling and the error flag,
    clamping, rounding, the picture-frame rule, counts and steps (six
    iterative reciprocals, at most 16 cycles a patch), ``rings`` (``K``) and
    ``close``. ``edge_raw`` keeps each edge's effective factor ``E`` for the
    table tag. For a triangle (``is_triangle``), ``inside_factor[0]`` is the only inside factor
    and ``edge_factor[3]`` is unused. ``culled`` and ``error`` pulse once for
    each such patch.

ring_scheduler
    Accepts a decoded patch while fewer than two patches are in flight (a
    patch is in flight from acceptance until its ``patch_done``). Opens ring
    slots in order, issues the edge task, the generation tasks and the stitch
    jobs, keeps the side flags and the reader counts, and frees ring slots.

    - Edge task: ``edge_valid/ready`` with the patch, its ring-0 slot and its
      ``tag`` (the patch's parity). Culled patches get no edge task.
    - Generation tasks: a patch's tasks are issued only while it is the
      allocating patch (``alloc_tag`` equals its tag), so every request that
      reaches the allocator belongs to the allocating patch. One ``gen_task`` bus; ``gen_valid[i]`` offers it to lane
      ``i``, which takes it when ``gen_ready[i]`` is high. ``gen_first[i]`` and
      ``gen_done[i]`` pulse when the lane's entry 0, and all its entries, are
      written. The scheduler issues no task with zero points; it sets
      ``side_done`` for such a side itself when the ring slot opens.
    - Stitch jobs: likewise on ``stitch_job``, ``stitch_valid/ready``, and
      ``stitch_done[i]`` when the lane has handed over its last triangle.
      A lane raises its ready while it still works on earlier jobs (the
      stitcher holds up to three, the point generator takes its next task
      once every point of the current one is in its pipeline), and its done
      pulses come back in the order it took the work. The scheduler keeps a
      record of each lane's outstanding work in that order, up to three
      stitch jobs and two generation tasks a lane, so short jobs follow each
      other without idle cycles. The side flags a lane sees always belong to
      the oldest job or task it holds. A
      stitch job is issued only once the slot of its inner ring has opened,
      since before that the slot still holds the flags and data of the ring
      that had it last.
    - Allocation order: ``alloc_close`` pulses once per patch, in patch order,
      when that patch's edge task is done and all its generation tasks are
      done, in the cycle of the last done pulse (at once for a culled patch,
      as soon as it is the allocating patch). The allocator then appends the end-of-patch marker and toggles
      ``alloc_tag``.
    - Window: ``oldest_seq`` is the sequence number held by the oldest open
      ring slot, ``oldest_valid`` is high while any slot is open. A ring
      slot's sequence is ``next_seq`` when it opens, lowered for ring 0 to
      ``edge_oldest`` when the edge unit reports shared slots. While the
      older patch still holds a newer slot, the younger patch's lowered
      ring-0 sequence counts too, so ``oldest_seq`` is the older of the two;
      otherwise the younger patch could allocate more than ``W`` past a shared
      slot that it has still to reference.
    - Credit reserve: ``edge_is_oldest`` is high while an edge task is active;
      otherwise ``lane_is_oldest`` marks the lane running the oldest active
      generation task. The choice is registered to keep the issue-number
      compare off the allocator's path, so a lane whose oldest task changed
      in the previous cycle does not claim the reserve in that cycle.
    - ``patch_done`` pulses once per patch, in patch order, when all its stitch
      jobs are done and its allocation is closed (for a culled patch, once it
      is the oldest in flight).
    - A culled patch's new-draw bit is carried onto the next edge task, so a
      draw that starts with a culled patch still clears the table.
    - A side that owns no point gets both ``side_first`` and ``side_done`` when
      its ring slot opens.

edge_unit and edge_share_table
    Takes an edge task once ``alloc_tag`` equals the task's tag, so that every
    slot of the previous patch has been allocated before the lookups. With
    the new-draw bit set it first invalidates the table. It looks up each
    edge whose share enable is set (and that is shareable: ``SLOT_COUNT`` of
    8192 or more, fewer than 64 segments), decides each corner (from a hit on
    the edge that starts there, else from a hit on the edge that ends there,
    else new), generates the new points two at a time through its
    allocation port (``alloc_pair`` for two points, ``alloc_seq`` the first
    sequence number), and writes ring 0 into the ring buffer through write
    port 0 with ``side_first``/``side_done`` pulses. Misses with their share
    enable set write a new entry. ``oldest_valid`` pulses with the oldest
    shared sequence number once the lookups are done, if any edge hit.
    ``done`` pulses when all of ring 0 is written. ``hit`` and ``miss`` pulse
    once per lookup.

    Table: 64 entries. Tag, effective factor, partitioning, valid and the
    oldest sequence number of each entry are in flops. The 64 sequence
    numbers of an entry (start corner, up to 62 interior points, end corner,
    in the owner's winding) fill eight rows of a 256x128 macro: entry ``e``
    in macro ``e div 32``, rows ``8 * (e mod 32) .. + 7``, eight 16-bit
    numbers a row. A hit needs ``(next_seq - oldest) mod 2^16 <= SLOT_COUNT -
    4096``. A scrub visits one entry per cycle and invalidates it past that
    age. Replacement takes an invalid entry, else the oldest written.

lane
    A point generator and a stitcher that work independently.

    Point generator: for its task it makes points ``j = 0 .. count - 1`` of
    side ``side`` of ring ``ring_index``, with ``along`` the set that runs
    along the side and ``across`` the quad's other inside set (for a
    triangle, ``across`` equals ``along``). One point a cycle at best. Each
    point asks the allocator for a slot (``alloc_valid/ready``, sequence
    number back in ``alloc_seq`` in the grant cycle), and pairs of sequence
    numbers are written to the ring buffer through the lane's write port.

    Stitcher: for its job it fetches the outer and inner chains through the
    lane's read port, computes each chain point's key ``P[offset + position]``
    from the stream's key factor, runs the stitch rule at one triangle a cycle
    and hands triangles (sequence numbers, winding applied) to the triangle
    queue with the job's tag. A stream is two runs of entries: each run is
    ``count`` entries of one side from ``start``, rising or (``down``) falling.
    The chain is the first run then the second. The outer chain has ``A + 1``
    points and the inner ``B + 1``. Each stream keeps at least four entries
    prefetched.

    ``busy`` is high while the lane has work or reads outstanding; the lane's
    clock gate opens on ``busy`` or an offered task or job.

ring_crossbar
    Eight ``vsu_ring_bank`` instances, ``LANES + 1`` write ports (port 0 the
    edge unit, ``1 + i`` lane ``i``) and ``LANES`` read ports. A port holds
    its request until ``ready``. Per bank one access a cycle. A read returns its row on
    ``read_data_valid`` in the fourth cycle after the request was registered
    at the lane: request register at the lane, arbitration and the bank input
    register next to the bank, the SRAM access, the return register at the
    lane. Reads of one port return in request order.

slot_allocator
    Grants up to four points a cycle to the edge unit (one or two) and the
    lanes (one each), while credits and the window allow. Its output to the
    point queue is registered, so it grants only while the queue has room for
    two groups of four. Every request
    belongs to the allocating patch, since the edge unit and the scheduler
    wait for ``tag``. It hands the granted
    entries, and each end-of-patch marker, to the point queue in grant order,
    up to four a cycle, as ``{slot, v, u}``.

    - Credits start at ``SLOT_COUNT`` once ``configured`` rises, fall by one a
      point and rise by ``credit_count`` on each credit transfer.
      ``credit_ready`` is high while configured.
    - A requester that is not the oldest generator may only be granted while
      more than 264 credits are held (the 256 of the reserve, and eight for
      the registered grant decision).
    - Window: a point is granted only while ``oldest_valid`` is low or
      ``next_seq - oldest_seq < SLOT_COUNT - 2048 - 8`` (modulo 2^16), eight
      slots early for the same reason. The last 256 slots of the window are
      kept for the oldest generator alone, as the credits are: otherwise
      younger tasks can fill the window while ring 1 waits after a hit near
      the age limit, and ring 0 is never freed.

point_queue
    Eight beats. Packs the allocator's entries into beats (an open tail beat
    is sent part-filled only in a cycle with nothing arriving), drives the
    point port, and counts the points (not markers) transferred: all sequence
    numbers below ``transferred_seq`` have left. The count after the beat on
    the port is kept in a second register, so ``point_ready`` only selects
    between registers.

triangle_queue
    Two FIFOs of 32 triangles, one for the current patch and one for the
    next, chosen by tag. Each lane hands its triangle to a holding register
    of its own while the FIFO of its tag is open, so ``in_ready`` depends
    only on that register and the offered tag. The held triangle enters its
    FIFO once each of its three sequence numbers is older than
    ``transferred_seq`` and the FIFO has room, so everything in the FIFOs may
    leave at once. The check is registered, so it uses ``transferred_seq``
    of the cycle before, which can only be behind, never ahead. A FIFO takes
    no more triangles of its tag once its patch is done, since those would
    belong to the patch after next. When ``patch_done`` has been seen for
    the current patch and neither its FIFO nor a holding register has a
    triangle of it, the other FIFO becomes current. Packs up to four
    triangles a beat and reduces sequence numbers to slots. A beat leaves
    the FIFO into the port register, or into a spare register behind it
    while the port is held, so ``tri_ready`` only enables those two.

apb_regs, config_sync, counter_sync
    The APB4 slave on ``apb_clk`` and the two handshakes. ``config_sync``
    carries CTRL.ENABLE as a level through a two-flop synchronizer, the
    core's ready state back the same way, and the configuration over a
    four-phase request and acknowledge handshake that the core starts after
    each of its resets. ``counter_sync`` carries a counter index to the core
    and its 32-bit value back over a second four-phase handshake with held
    data.

event_counters
    Seven 32-bit counters in the core, in the order of the register map.

Streams of a stitch job
-----------------------

The scheduler builds each stream from the function page. A run is written
``(side, start, direction, count)``; a missing second run has count 0. ``S`` is
the number of sides and ``s' = (s + 1) mod S``. ``A_s`` and ``B_s`` are the
segment counts of side ``s`` of the outer and inner ring.

Stitch job ``(k, s)``:

- outer: ring ``k - 1``, ``(s, 0, up, A_s)`` then ``(s', 0, up, 1)``, key set
  along side ``s`` of ring ``k - 1`` (edge factor ``s`` for ring 0, else
  inside factor 0 on quad sides 0 and 2 and on every triangle side, inside
  factor 1 on quad sides 1 and 3), offset ``k - 1``;
- inner, proper ring ``k``: ``(s, 0, up, B_s)`` then ``(s', 0, up, 1)``, key set
  along side ``s``, offset ``k``;
- inner, vertical line (``ax = 0``, ``ay = L``): side 0 ``(1, 0, up, 1)``;
  side 1 ``(1, 0, up, L), (3, 0, up, 1)``; side 2 ``(3, 0, up, 1)``; side 3
  ``(3, 0, up, 1), (1, L - 1, down, L)``; key inside factor 1, offset ``k``;
- inner, horizontal line (``ay = 0``, ``ax = L``): side 0 ``(0, 0, up, L), (1, 0,
  up, 1)``; side 1 ``(1, 0, up, 1)``; side 2 ``(1, 0, up, 1), (0, L - 1, down,
  L)``; side 3 ``(0, 0, up, 1)``; key inside factor 0, offset ``k``;
- inner, centre point: ``(0, 0, up, 1)`` on every side.

Close job on ring ``K`` (for an all-ones patch, ``K = 0`` and the ring is ring 0):

- quad with ``ax = 1``, ``ay = m``: outer ``(1, 0, up, m), (2, 0, up, 1)``, inner
  ``(0, 0, up, 1), (3, m - 1, down, m)``, key inside factor 1, offset ``K`` on
  both;
- quad with ``ay = 1``, ``ax = m > 1``: outer ``(0, 0, up, m), (1, 0, up, 1)``,
  inner ``(3, 0, up, 1), (2, m - 1, down, m)``, key inside factor 0, offset
  ``K`` on both;
- triangle with ``a = 1``: outer ``(0, 0, up, 1), (1, 0, up, 1)``, inner ``(2, 0,
  up, 1)``.

The stitcher makes ``A + B`` triangles, where the outer chain has ``A + 1``
points and the inner chain ``B + 1``. A key is ``P[offset + m]`` of the
stream's key set for chain position ``m`` (``vsu_pkg::point_position``).

Handshake timing
----------------

- Allocation: a requester holds ``alloc_valid`` and its position until
  ``alloc_ready``; the sequence number is valid in that cycle.
- Ring-buffer write: ``write_valid`` with address and row until
  ``write_ready``. The SRAM is written two cycles later.
- Ring-buffer read: ``read_valid`` and address come from a register in the
  lane and are held until ``read_ready``. For a read accepted in cycle ``c``,
  ``read_data_valid`` and ``read_data`` are driven in cycle ``c + 2`` straight
  from the bank, and the lane registers them. With the request register in
  cycle ``c`` that is four cycles from request to slot at the lane.
- Triangles: ``triangle_valid`` with the triangle and tag until
  ``triangle_ready``.
- Flags: ``gen_first``, ``gen_done``, ``side_first`` and ``side_done`` pulses are
  sent in the cycle after the write they report was accepted; the scheduler
  registers them, so a lane sees a flag two cycles after that write.
