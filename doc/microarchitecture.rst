Pemba-VSU microarchitecture
===========================

This page describes the units inside ``pemba_vsu`` and the signals between
them. Types and constants are in ``rtl/vsu_pkg.sv``; the top level
``rtl/pemba_vsu.sv`` shows every connection. All core units run on
``core_clk`` (lanes, output queues and the patch queue's entries on gated
copies of it, see Clock gating) and are reset synchronously by
``core_reset``, the synchronized core reset.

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
``r = global ring number mod 16``). Entry ``j`` of a side is in the side's
row ``w = j div 2``, low half for even ``j`` and high half for odd ``j``. A
row is written whole, and a side with an odd number of entries leaves the
high half of its last row undefined.

The banks form two halves of four columns. Ring slot ``r`` lives in half
``h = r mod 2`` (banks ``4h`` to ``4h + 3``), and the rows of side ``s`` are
striped over all four columns of the half:

====================  ==========================================================
item                  value
====================  ==========================================================
bank                  ``{r[0], (s + w) mod 4}``
row in the bank       ``{r[3:1], w[1:0], w[4:2]}``
====================  ==========================================================

For example, side 1 of ring slot 3 keeps its rows 0, 4, 8 and so on in bank
5, its rows 1, 5, 9 in bank 6, rows 2, 6, 10 in bank 7 and rows 3, 7, 11 in
bank 4. A stream that walks a side upward moves to the next column with
every row, just as the lane's turn does with every phase under the rotation
below, so it can read a row each cycle. A falling walk, which only the
centre's line jobs make, reads a row every third cycle.

Each half has its own crossbar, and each lane has a read port into each
half. The two chains of a stitch job read adjacent rings, which lie in
opposite halves, so they never compete for a port. Only a close job reads
one ring for both chains, and its chains then take turns at that half's
port.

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

Read rotation
~~~~~~~~~~~~~

A bank takes one access a cycle. Reads follow a fixed rotation instead of
arbitration, so that a read is never refused. A 2-bit phase counter in the
crossbar, cleared by the core reset, advances every cycle. In phase ``p``
lane ``l`` owns column ``(p + l) mod 4`` of the even half and column
``(p + l + 1) mod 4`` of the odd half, and only the owner may read a bank in
that cycle. Three lanes and four columns leave every bank one phase in four
that no lane owns. The two halves count the same phase. The one-column
offset between them dates from a design with one read port a lane, where it
kept a job's two chains off the same cycle. With a port in each half it
makes no difference to the reads.

========  ===============  ===============  ===============  ===============
phase     lane 0           lane 1           lane 2           no lane
========  ===============  ===============  ===============  ===============
0         banks 0 and 5    banks 1 and 6    banks 2 and 7    banks 3 and 4
1         banks 1 and 6    banks 2 and 7    banks 3 and 4    banks 0 and 5
2         banks 2 and 7    banks 3 and 4    banks 0 and 5    banks 1 and 6
3         banks 3 and 4    banks 0 and 5    banks 1 and 6    banks 2 and 7
========  ===============  ===============  ===============  ===============

The stitcher loads a request register for each half a cycle before the
read is presented, so each half's crossbar tells each lane its column of
the next phase (``read_column``). A stream is a candidate only when the bank
of its next row is the lane's own in that phase, in addition to the usual
conditions (a side flag and room in its queue). Where both chains read one
half, the lane takes the chain that did not read last. The request register
presents the
read for exactly one cycle, and the crossbar takes it in that cycle, ahead
of any write to the bank. No other lane can ask for that bank in that cycle,
so ``read_ready`` is high with every ``read_valid`` and the lane does not
look at it.

A read therefore takes exactly four cycles from request to slot ID at the
lane: the request register at the lane, the bank input register next to the
bank, the SRAM access and the return register at the lane. A read starts in
the first cycle that the stitcher offers it on ``read_valid``.

Before that cycle a row waits for the lane's own turn at its bank. The wait
depends only on the phase and on the lane's own two chains, and nothing else
can take the turn. A row that is ready in cycle ``t`` (flag set, room in the
queue) is presented in cycle ``t + 1`` at best and ``t + 4`` at worst. Only
in a close job can the lane's other chain take that turn, and the row is
then presented at the next one, by ``t + 8``. A stream that walks a side
upward reads a row (two entries) every cycle once it has its turn, twice the
rate at which the stitch decision takes points.

Writes get every bank cycle that no read takes: the phase in four that no
lane owns, and any owned phase in which the owner reads another bank. A
round-robin over the ``LANES + 1`` write ports picks among the writes that
ask for the bank, and its pointer moves only when a write wins. A write
therefore never starves. At most three other writers go before it, and its
bank is free of reads at least once in every four cycles, so it is accepted
within 16 cycles of its request. Writes depend on no read, a read waits only
for flags that earlier writes set and for room in its own queues, and reads
are never refused, so the rotation cannot deadlock. With four lanes no phase
would be free of owners, and the crossbar refuses to elaborate with more
than three.

Worked cases
~~~~~~~~~~~~

Three lanes on one bank. Bank 5 holds the rows ``w`` of side ``s`` of the
odd ring slots with ``(s + w) mod 4 = 1``, such as rows 0, 4 and 8 of side
1. In cycle 0 all three lanes have a row
in bank 5 as their next read, the edge unit and lane 0's point generator
both want to write to it, and the phase is 3. Lane 0 owns bank 5 in phase 0,
lane 2 in phase 2 and lane 1 in phase 3.

=====  =====  ==============================================  ====================
cycle  phase  bank 5                                          lane holds the row
=====  =====  ==============================================  ====================
0      3      lane 1's turn, but no request could be loaded
              for it yet, so the edge unit writes
1      0      lane 0's read, the generator waits
2      1      no owner, the generator writes
3      2      lane 2's read
4      3      lane 1's read                                   lane 0
5      0
6      1                                                      lane 2
7      2                                                      lane 1
=====  =====  ==============================================  ====================

Every read is at the lane four cycles after its request. Lane 0 was
presented in cycle 1, lane 2 in cycle 3 and lane 1 in cycle 4, the latest
that a row ready in cycle 0 can be, and all three waits follow from the
phase alone. The writes took the two cycles that no read used.

Triangle port held. With ``tri_ready`` low the triangle queue fills, then
each lane's triangle buffer, and the decisions stop. Each stream's queue
fills, counting the reads in flight, and the stream is no longer a
candidate, so no read is requested and every bank cycle goes to writes.
Reads already requested return within their four cycles, because the return
path has no back-pressure and their room was counted at the request. When
``tri_ready`` rises the decisions take entries, and each stream reads again
at its lane's next turn at its bank.

Point queue held. With ``point_ready`` low the slot allocator stops
granting, so the edge unit and the point generators stop making rows once
the rows they hold are written. Sides still being generated get no
``side_done``, and the stitchers that need them request nothing. Stitchers on
complete sides read on until their triangles back up behind the points that
have not left.

Core reset alone. The synchronized core reset clears the phase, the request
registers, the crossbar's return registers, the bank selects and the write
round-robins. Reads in flight are dropped with the rest of the work and no
word returns after the reset. Every lane takes its turn from the one phase
counter, so the lanes cannot disagree about the schedule after the reset.
The banks keep stale rows, but the side flags are cleared, so no stitcher
reads a row before the next patch writes it. In the first cycle after the
reset no lane holds a job, and the first read follows the first patch's
ring 0.

APB reset alone. The rotation is core state and keeps running. CTRL.ENABLE
falls and the core finishes the patches it has accepted, reading and
writing the ring buffer as usual.

Units
-----

patch_queue
    Four 256-bit entries, each behind a clock gate of its own that opens in
    the cycle that writes it (see Clock gating). ``patch_ready`` is high
    when ``accept`` is high (core configured and CTRL.ENABLE) and an entry
    is free. ``accepted`` pulses for each patch taken.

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
      stitcher holds up to four, the point generator takes its next task
      once every point of the current one is in its pipeline), and its done
      pulses come back in the order it took the work. The scheduler keeps a
      record of each lane's outstanding work in that order, up to four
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

    Stitcher: for its job it fetches the outer and inner chains, each
    through the lane's read port into the half that holds its ring, each row
    in the lane's turn at its bank (see Read rotation), computes each chain point's key ``P[offset + position]``
    from the stream's key factor, runs the stitch rule at one triangle a cycle
    and hands triangles (sequence numbers, winding applied) to the triangle
    queue with the job's tag. A stream is two runs of entries: each run is
    ``count`` entries of one side from ``start``, rising or (``down``) falling.
    The chain is the first run then the second. The outer chain has ``A + 1``
    points and the inner ``B + 1``.

    The fetch side takes the next job as soon as it has requested every row
    and key of the current one, while at most one other fetched job waits
    for the decision. A lane therefore holds up to four jobs: two fetched,
    one in the decision and one whose last triangles wait in the triangle
    buffer. Each chain's entry queue holds eight entries and its key queue
    four, shared by the jobs in order.

    The fetch must keep ahead of the decision near a patch's centre, where a
    job lasts 2 to 12 cycles. A job of ``n`` triangles needs ``n + 2``
    points, and each chain ends on rows that hold one point: the corner from
    the next side, and the side's last entry when the side has an odd count.
    Job ``(k, s)`` with ``A = 3`` and ``B = 1``, for example, reads three
    rows of the outer ring and two of the inner for four triangles. Each
    chain reads through its own port, a row a cycle on a rising walk, so
    the requests keep ahead of the decision. On f66d5a7, every one of the
    637 quad shapes of ``make quad-sweep`` (verification page) ran at 0.823
    triangles per lane per cycle or more.

    ``busy`` is high while the lane has work or reads outstanding; the lane's
    clock gate opens on ``busy`` or an offered task or job.

ring_crossbar
    One half of the ring buffer (``HALF``), built twice at the top level:
    four ``vsu_ring_bank`` instances, which keep their bank numbers (banks 0
    to 3 in half 0, 4 to 7 in half 1), ``LANES + 1`` write ports (port 0 the
    edge unit, ``1 + i`` lane ``i``), ``LANES`` read ports and the phase
    counter of the read rotation. The top level offers each write to the
    half of its ring slot and takes ``write_ready`` from that half. Per bank
    one access a cycle: the read of
    the lane that owns the bank in this phase, else a write by round-robin.
    A write port holds its request until ``write_ready``. A read is taken in
    the cycle it is presented and drives its row on ``read_data_valid`` two
    cycles later. Reads of one port return in request order.
    ``read_ready`` stays on the crossbar for the bench's read check, and the
    top level leaves it open.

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

Clock gating
------------

Every clock gate is a ``vsu_clock_gate``, the wrapper around one of the
kit's integrated clock gates. It takes ``scan_en`` as its test enable and
ORs the domain's synchronized reset into its enable, so every gated flop
sees the reset. There are two kinds.

Unit gates hold the state of a unit while it is idle. They are the gate of
each lane, of the point queue, of the triangle queue and of the register
file, and they clock the unit's control registers.

==========================  ==============================  =====================================
unit gate                   enable                          state behind it
==========================  ==============================  =====================================
one for each lane           ``busy`` or an offered task     the lane's control and kept words
                            or job (``lane_enable``)
point queue                 the queue is busy or the        pointers, counts, ``point_valid``
                            allocator offers entries
triangle queue              the queue is busy, a lane       pointers, counts, valid bits
                            offers a triangle or
                            ``patch_done``
register file               a register write                CTRL.ENABLE and the slot code
==========================  ==============================  =====================================

Entry gates hold array words. ASAP7 has no enable flop, so a word held by
multiplexers costs an AO21 and a NOR2 for each bit, and its flops are
clocked in every cycle of their unit. A word that is written whole in one
cycle, on a decode of registers, gets a gate of its own instead. Its flops
take the write data at every edge of their gated clock and need no hold
multiplexer. Each entry gate takes the ungated ``core_clk`` and ANDs its
unit's enable (the unit gate's enable, or 1 for the units on the ungated
clock) into the write decode, so no flop sits behind two gates. The
patch queue's four entries were the first, and the rest came with
revision 2.0, which synthesizes to 78,267 standard cells against release 1.4's
103,797.

We keep the multiplexers where gating would change the design's timing or
function. No write is delayed to suit a gate. A word whose write decision
comes late in the cycle (the allocator's grant, the scheduler's lane pick,
the stitch key compare) keeps its multiplexers, and so does a register
that closes a one-cycle loop, such as the stitcher's window of current and
next slot IDs and keys. Delaying its write by a cycle would halve a lane's
rate. A bit that is set and cleared by different events, such as the edge
table's valid bits, stays on multiplexers too, since the scrub can clear
one entry while a claim writes another. A gate holds at least eight bits.

A gate's drive follows its load. ``vsu_pkg::gate_drive`` gives the kit's
ICGx1 up to 10 flops, ICGx2 up to 20, ICGx3 up to 28, ICGx4 up to 36, ICGx5
up to 44 and ICGx8DC up to 64. Each step loads its gate to about 50 ps of
rise slew at TT, with 0.55 fF for a flop's clock pin and its share of wire,
against the 60 ps limit at the register clock pins. A larger word is split
into groups of at most 64 flops on one enable, and the wrapper stops
synthesis on a drive the kit lacks. The patch queue's 256-bit entries are
the exception: each gate there drives a small tree of its own, as the unit
gates do.

The gate's enable must settle before the gate's clock rises, less the
ICG's setup of about 65 ps at SS. An entry gate stands ahead of its flops
only by its own delay of 20 to 45 ps, so an enable has about 1,100 ps of
the 1,250 ps cycle after the registers' clock. The table gives each array
with the arrival of its enable decision at SS on release 1.4's routed
layout (run r23), after the registers' mean clock of 373 ps, taken at the
first cell ahead of the enable's buffer tree by
``scripts/layout/enable_arrival.tcl``. On that layout the decision still
drove the multiplexers' fan-out, which a gate's single enable pin no
longer has, so these figures are upper bounds.

.. list-table:: Arrays and their gates
   :header-rows: 1
   :widths: 22 12 30 8 28

   * - array
     - words x bits
     - write decision
     - ps at SS
     - decision
   * - triangle queue storage
     - 64 x 42
     - ``offset < arriving[f]`` at the word's place, from the holding
       registers, span and tail
     - 831
     - 64 gates, ICGx5
   * - triangle queue holding registers
     - 3 x 49
     - ``take_in[i]``, from the lane's valid and the holding state
     - n/a
     - 3 gates, ICGx8DC
   * - triangle queue spare and port registers
     - 2 x 195
     - ``~spare_valid``; ``port_free`` from ``tri_ready``
     - 861
     - 8 gates, one per output entry, ICGx5 and ICGx8DC
   * - point queue storage
     - 32 x 47
     - ``write_enable[b]`` at the entry's beat, from the allocator's
       registered valid bits and the tail
     - 835
     - 32 gates (one per 48-bit entry, not per beat), ICGx8DC
   * - point queue port register and counts
     - 4 x 47, 19, 16
     - ``load`` from ``point_ready``; ``point_valid & point_ready``
     - 720
     - 6 gates, ICGx8DC and ICGx2
   * - edge table tags
     - 64 x 42
     - ``claim && victim == e``, victim registered a cycle ahead
     - 650
     - 64 gates, ICGx5
   * - edge table ages
     - 64 x 16
     - ``claim_last && claim_entry == e``
     - 906
     - 64 gates, ICGx2
   * - edge table valid bits
     - 64 x 1
     - set by a claim, cleared by the scrub, a stale or a multiple match
     - n/a
     - multiplexers: set and cleared by different events
   * - edge unit task word and ``carry``
     - 281, 16
     - ``task_fire``; ``read_inflight``
     - n/a
     - 7 gates, ICGx2 to ICGx8DC
   * - edge unit stages, row words, ``gather``, FIFO
     - 222, 4 x 32, 4 x 40
     - the allocator's grant
     - 910
     - multiplexers: late decision
   * - ring scheduler records
     - 2 x 152
     - ``accept && accept_tag == t``
     - 707
     - 6 gates, ICGx8DC
   * - ring scheduler slot sequence numbers
     - 16 x 16
     - a slot opening, or the edge unit lowering it
     - 770
     - 16 gates, ICGx2; the data select stays
   * - generation task, stitch job
     - 66, 104
     - ``gen_load``, ``stitch_load``
     - 814, 880
     - 4 gates, ICGx3 to ICGx8DC
   * - ring word, outer widths, lowered slot
     - 23, 14, 20
     - a stitch start or ring advance; ``edge_oldest_valid``
     - n/a
     - 3 gates, ICGx2 and ICGx3
   * - factor decoder capture, load, dividers, output
     - 100, 140, 6 x 29, 316
     - ``capture``, ``load``, ``load || step``, ``finish``
     - 333
     - 17 gates, ICGx4 to ICGx8DC
   * - generator stages, corner, inset rows
     - 42, 34, 20, 31, 53 a lane
     - ``queue_count != 2``; a corner at the position stage
     - n/a
     - 5 gates a lane, ICGx2 to ICGx8DC
   * - generator queue
     - 2 x 32 a lane
     - a push at the write pointer
     - 817
     - 2 gates a lane, ICGx4
   * - generator row words, ``low_seq``
     - 2 x 32, 16 a lane
     - the allocator's grant
     - 926
     - multiplexers: late decision
   * - stitcher key stages
     - 2 x (39 + 31) a lane
     - ``key_count != 4``
     - n/a
     - 4 gates a lane, ICGx4 and ICGx5
   * - stitcher entry and key words
     - 16 x 16, 8 x 16 a lane
     - a returned read or a key push at the word's pointer
     - 528, 410
     - 24 gates a lane, ICGx2
   * - stitcher triangle words
     - 2 x 50 a lane
     - ``step`` at the write pointer, from registers only
     - 550
     - 2 gates a lane, ICGx8DC
   * - stitcher window, walkers, job fields
     - 96, 23, 136 a lane
     - the key compare; a loop; the scheduler's pick
     - n/a
     - multiplexers: loop or late decision
   * - allocator output, crossbar bank registers, counters
     - 192, 8 x 40, 7 x 32
     - none, loaded every cycle
     - n/a
     - nothing to gate
   * - counter snapshot words
     - 2 x 32
     - the counter handshake
     - n/a
     - multiplexers: a gate held open by one domain's reset would let the
       crossing's held data change

On the first tree of the frozen RTL (run r25, placement estimates at SS,
``scripts/layout/gate_enables.tcl``) every gate's enable met its setup
check, so no write had to move. The unit gates of the lanes, which AND the
scheduler's pick into every lane entry gate, kept 48.8 ps, and the lanes'
entry gates a median of 159 ps.

==================  =====  ==========  ===========  ==========================================
unit                gates  worst (ps)  median (ps)  worst gate
==================  =====  ==========  ===========  ==========================================
lanes               114    48.8        159.3        lane 0's unit gate
edge unit           136    115.9       373.3        task word, side 0
factor decoder      17     385.2       438.6        output word 3
patch queue         4      31.4        66.5         entry 3
point queue         39     23.8        155.5        storage, beat 2 entry 0
ring scheduler      29     20.0        95.5         slot 4's sequence number
triangle queue      76     200.4       345.1        storage, FIFO 0 beat 3 slot 3
register file       1      5,492.6     5,492.6      apb_clk's register gate
==================  =====  ==========  ===========  ==========================================

In all there are 406 entry gates, clocking 13,062 of the 18,180 flops, and the ten gates
of release 1.4. While the core reset lasts every gate is open and each
word loads whatever its write data holds. Nothing reads a word before a
real write, because every reader is qualified by a count or a valid bit
that the reset clears. In shift mode ``scan_en`` opens every gate, and
capture after shift sees each gate's functional enable.

The drive that ``gate_drive`` gives is where the layout starts. A word's
flops sit by the logic that reads them, and in the first layout of this
revision (run r25) half the words spread over more than 30 um, where the
wire alone broke the slew limit. The tree stage therefore splits a word
spread over more than 40 um among copies of its gate, each with the same
clock, enable and test enable, and sizes every gate by the load it then
drives. It feeds the gates from a tree of their own, balanced as one branch
ahead of the registers, and trims each gate's drive and threshold voltage
until its flops land within a few picoseconds of the clock's mean (see the
flow page). A copy is a second instance of the same ICG on the same inputs,
so equivalence and the scan chains see the same function.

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
  lane and are high for one cycle ``c``, the lane's turn at the bank. The
  read is accepted in that cycle, ``read_data_valid`` and ``read_data`` are
  driven in cycle ``c + 2`` straight from the bank, and the lane registers
  them, so the slot is at the lane in cycle ``c + 3``, four cycles from
  request.
- Triangles: ``triangle_valid`` with the triangle and tag until
  ``triangle_ready``.
- Flags: ``gen_first``, ``gen_done``, ``side_first`` and ``side_done`` pulses are
  sent in the cycle after the write they report was accepted; the scheduler
  registers them, so a lane sees a flag two cycles after that write.
