Pemba-VSU design review
=======================

The plan was reviewed before any RTL was written, and every fault below was
shown with a concrete failing case. The plan was then changed, and the
specification was not eased. Severity runs from critical (the unit gives
wrong output) through high (it hangs or misses a target) to medium. A name
such as ``+test=grid`` is a run of the top-level testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot ages were compared as slot IDs, which wrap. In a quad grid nine
       patches wide at fractional-odd 31, patch p+9 looks up the top edge of
       patch p about 9,500 allocations later. The wrapped age reads about
       1,300, the hit is taken, and the slots have already been issued again
       to points of patch p+8.
     - critical
     - Table ages are 16-bit sequence numbers. A hit needs an age of at most
       SLOT_COUNT - 4096, and a scrub visits one entry a cycle, so an expired
       entry is gone within 64 cycles.
     - ``+test=wide_grid``, pipeline model
   * - R2
     - Every reset is synchronous, and a flop behind a closed clock gate sees
       no edge during reset. An APB reset in mid-traffic leaves CTRL.ENABLE
       at 1, and gated state is unknown after power-up.
     - high
     - The clock-gate wrapper ORs the domain's synchronized reset into its
       enable.
     - ``+test=resets``, four-state Icarus run after reset
   * - R3
     - A quad or triangle whose factors all round to 1 has only ring 0 and
       gets no lane job. Its ring slot is never freed, and the 17th such
       patch hangs.
     - high
     - Every patch has at least one stitch job. A patch with no inner ring
       gets a close job that reads ring 0.
     - ``+test=ones``
   * - R4
     - A ring slot was to be freed once both stitches that read it were done.
       Ring 0 and the innermost ring have one reader, so their slots are
       never freed, and fractional-odd 9 quads hang on the fourth patch.
     - high
     - A ring slot is freed after the last stitch job that reads it.
     - ``+test=small_rings``, both models
   * - R5
     - After a core reset alone, a toggle handshake can see equal toggles and
       never send the configuration, or the core takes SLOT_COUNT from its own
       reset value and issues slots beyond a smaller vertex cache.
     - high
     - After each core reset the core requests the configuration over a
       four-phase handshake and raises ``patch_ready`` only once it is
       loaded.
     - ``+test=resets``, ``+test=credits``
   * - R6
     - SLOT_COUNT 2048 left no legal reuse window, and SLOT_COUNT 4096 with a
       window of 4096 hangs once all credits are spent.
     - medium-high
     - W is SLOT_COUNT - 2048 and has no register. SLOT_COUNT is 4096, 8192
       or 16384, any other write gets PSLVERR, and sharing needs 8192 or
       more.
     - ``+test=registers``, ``+test=credits``, messages model
   * - R7
     - With plain FIFOs in patch order, at fractional-odd 8 (9 segments) the
       64-triangle stitch of ring 1 holds each patch for 64 cycles. That is
       2.53 triangles a cycle, or 0.63 per lane with 4 lanes.
     - high
     - The triangle queue keeps the next patch apart in a FIFO of at least 32
       triangles, so lanes start the next patch early.
     - ``+test=factor8``
   * - R8
     - Four upright 42 µm banks along the east edge of a 96 µm leg need
       168 µm.
     - high
     - The southeast banks hang from the notch's inner horizontal edge as two
       face-to-face pairs.
     - floorplan check in CI, placed layout picture
   * - R9
     - The unit estimates add up to 52,500 cells, not 51,000, and the scan
       swap (0.073 µm² a flop) comes after the outline is sized, so
       placement starts near 56%.
     - medium
     - The estimates were corrected. Starting utilization is measured from
       the real netlist after the scan swap, at the floorplan, before the
       outline is frozen.
     - utilization script in CI
   * - R10
     - Index times step, mirrored from both ends, crosses at mid-edge for
       fractional factors. At fractional-odd 9.5 point 5 lies past point 6 and
       triangles fold, and fractional-even 9.0 gives a degenerate triangle.
     - high
     - Under fractional-odd the two points next to the middle sit half a step
       either side of one half, and under fractional-even the middle point is
       one half.
     - reference model tests (every factor in 1/256 steps), ``+test=corners``
   * - R11
     - The hit age left out the slots that the previous patch still had to
       allocate. A row of fractional-odd 63 quads hits early, the previous
       patch then allocates about 3,000 more slots, and the shared slots are
       freed before the ring-1 stitch of the new patch uses them.
     - high
     - The edge unit looks up a patch's edges only after the previous patch's
       last allocation.
     - ``+test=wide_grid``, both models

Reworking the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - With one ring per lane and the generator feeding its own stitcher
       through a short FIFO, generation runs at the stitch rate. A patch's
       allocation ends late, and the next patch's edge task cannot start.
     - high
     - Generation tasks are issued apart from stitch jobs and run ahead, so
       a patch's allocation ends early.
     - ``+test=workload``, ``+test=factor8``
   * - B
     - A ring held in one bank is read by up to four stitchers at once, one
       for each side, and a bank serves one access a cycle.
     - medium
     - A ring's sides are spread over four banks, so the stitch jobs of one
       ring pair read eight different banks.
     - ``+test=workload``
   * - C
     - An edge-share hit ignored the fractional factor. Neighbours with 9
       segments at 8.5 and at 9.0 agree on the segment count but not on the
       positions along the shared edge.
     - critical
     - The table tag holds the effective factor.
     - ``+test=grid``
   * - D
     - High edge factors with low inside factors give each patch one long
       outer stitch, which limits throughput.
     - high
     - Ring pairs are stitched side by side, as separate jobs.
     - ``+test=edge32``
   * - E
     - Table entries survive into the next draw, where the same edge IDs name
       other edges.
     - critical
     - A patch with the new-draw bit set invalidates the table before its
       lookups.
     - ``+test=grid``

Model checking
--------------

The two Murphi models found three more faults in the reworked plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Patches alternate between the two triangle FIFOs by tag. Patch p is
       done while its last triangle is still queued, so patch p+2 is
       accepted, and its first triangle can enter p's FIFO just before the
       FIFOs switch. It then leaves ahead of the triangles of p+1, which
       breaks patch order.
     - high
     - Once ``patch_done`` has been seen for the current patch, the triangle
       queue holds back triangles with the current FIFO's tag until the
       FIFOs switch.
     - messages model, ``+test=ones`` and ``+test=backpressure``
   * - M2
     - A stitch job can be issued before its ring's slot has opened, for
       example while its patch waits to allocate. The side flags are cleared
       only when a slot opens, so they still show the ring that held the slot
       last, and the stitcher emits triangles on that ring's slots.
     - critical
     - The scheduler issues a stitch job only once the slot of its inner ring
       has opened.
     - pipeline model, ``+test=ones``, ``+test=small_rings``
   * - M3
     - After a hit near the age limit the window has 2048 slots left. With
       the ring-1 lane stalled, younger generation tasks can take all of
       them, and ring 1 is then refused by the window. Ring 0 is freed only
       after the ring-1 stitches, so the window never moves again. Credits are
       not short, so the credit reserve does not help.
     - high
     - The reserve applies to the window as well: a requester that is not the
       oldest generator is granted only while ``next_seq - oldest_seq`` is
       below W - 256.
     - pipeline model

The messages model (``model/murphi/messages.m``) has the unit at the level of
rings and slots, with the vertex cache and primitive assembly checking every
point, marker and triangle they receive. A triangle must not reference a
freed slot or a point not yet transferred, the ordering rules 1 to 3
(Pemba-VSU interface, Ordering) must hold, and every state must have a move.
Late credits, back-pressure on both ports and misses are free choices. The
pipeline model
(``model/murphi/pipeline.m``) runs the edge unit, the edge-share table with
its scrub, the allocator, the ring slot table and two lanes cycle by cycle,
with ages kept modulo the scaled sequence width as the unit compares them.
It checks the same references and rule 2, that no hit is taken on an entry
whose age has wrapped, that no stitch reads another ring's slot, and that
something moves within four cycles without back-pressure.

Both are scaled down together. GUARD stands for the 2048 slots between W and
SLOT_COUNT, and SLOT_COUNT is four times GUARD, the smallest count that
shares. Rings hold one point, a small patch has rings 0 and 1 and a large
patch is bigger than GUARD, so a large patch can still allocate past the
window after a hit. The messages model has GUARD 3, 2 lanes, 4 ring slots and
a one-entry table, and it explores 8.9 million states. The pipeline model
has GUARD 2, 4-bit sequence numbers, a two-entry table, 2 lanes and 4 ring
slots, and it explores 0.9 million states. ``make model`` runs both with two
threads in about two minutes each. Neither model has culled patches, the
new-draw bit, resets or positions, and the point and triangle queues are in
the messages model only.

We had to decide some points that Pemba-VSU microarchitecture leaves open:

- A ring slot opens when the first task that writes it is issued, the edge
  task for ring 0 and the generation task for an inner ring, and its
  sequence number is ``next_seq`` at that time. Opening all of a patch's
  slots at once would hold the window at the start of the patch.
- The window starts at the oldest sequence number of any open ring slot. A
  shared ring 0 can be older than the rings of the patch before it, which
  stay open while that patch stitches. At the model sizes the window from
  the oldest slot in ring order also passes, so this choice rests on the
  full-size case, in which a patch can allocate 2048 slots past a hit while
  the previous patch's rings are still open.
- The shared-slot report lowers ring 0 one cycle after the lookups, and
  lanes may be granted in between. This is safe while the grants in that gap
  stay far below 2048 (at most six a cycle).
- The pipeline model frees a slot in the vertex cache as soon as the rule
  allows. Late credits are covered by the messages model.

Each model was also run with one rule taken out, and each such run failed:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - rule taken out
     - model
     - what the model found
   * - hit age limit
     - messages
     - A small patch hits an entry W old. Its lowered ring 0 closes the
       window, and ring 1 is never granted (hang).
   * - hit age limit
     - pipeline
     - A hit one slot past the limit leaves ring 0 W older than ring 1. The
       ring-1 triangle of the next stitch goes first, and rule 2 fails.
   * - scrub
     - pipeline
     - An entry left unshared for 16 allocations reads as young, and the hit
       is taken on reissued slots.
   * - lookup after the previous patch's last allocation
     - messages
     - A patch looks up while the patch before it still allocates. By the
       time it may allocate, its shared ring 0 is W old, and its ring 1 is
       never granted (hang).
   * - lookup after the previous patch's last allocation
     - pipeline
     - Allocation closes once the tasks are issued rather than granted. The
       next patch's edge task, counted as the oldest generator, takes the
       last credit that the previous patch's ring 1 needs (hang).
   * - W = SLOT_COUNT - 2048 (W = SLOT_COUNT)
     - messages
     - Every credit is spent, and no consumed triangle lets the vertex cache
       free a slot (hang).
   * - window
     - both
     - A large patch hits an old slot, and its inner rings run W ahead of
       ring 0. The ring-0 triangle comes last, and rule 2 fails.
   * - ring 0 lowered by the shared slots
     - pipeline
     - The window ignores the shared slot, and a triangle references it after
       the vertex cache has freed it.
   * - window reserve
     - pipeline
     - M3 (hang).
   * - credit reserve
     - both
     - Younger rings take the last credits, ring 1 waits, and no triangle can
       free a slot (hang).
   * - ring slot freed after its last reader (two readers instead)
     - both
     - Ring 0 keeps its slot after its only reader (the messages model's
       check), and the ring slots run out (hang).
   * - stitch job waits for its ring's slot
     - pipeline
     - M2.
   * - FIFO hold of the patch two ahead
     - messages
     - M1.
   * - triangle released after its points (``transferred_seq``)
     - messages
     - Rule 1 fails.

Found after RTL freeze
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The specification gives a stitcher's ring-buffer read at most four
       cycles from request to slot ID at the lane. Counted from acceptance
       at the crossbar, every read of the bench's twelve runs took four.
       Counted from the first cycle of the lane's request register, a read
       that waits for its bank takes longer: of 207,083 reads on the frozen
       RTL, 13,998 took five cycles, 798 took six and 5 took seven. The
       microarchitecture page counts from the registered request and says
       four.
     - medium
     - The read rotation (row S1) makes every read four cycles from the
       request register. Counted from the first cycle in which the
       stitcher has the row ready, a read still takes up to ten cycles,
       since the row waits up to six for the lane's turn at its bank, and
       that misses the specification's four and stays open. Throughput
       meets its target with the waits included. The stitcher fetches up
       to two jobs ahead of its decision, each lane has a read port into
       each half of the ring buffer, so a job's two chains never share
       one, and a side is striped over the four banks of its half, so a
       chain reads a row each cycle. On f66d5a7 workload (a random mesh)
       runs at 0.972, factor8 (every factor 8.0) at 0.841, edge32's mesh
       (edges 32.0, insides 8.0) at 0.839 and its six quad streams at
       0.848 to 0.858 triangles per lane per cycle, against 0.75. The
       throughput sweep of 637 fractional-odd quad shapes, edges and
       insides from 8.0 to 32.0, runs at 0.823 to 0.993.
     - ``make read-check`` from the request register, ``make
       ring-wait-check`` from the ready row (fails), the bench's
       throughput runs and ``make quad-sweep``

Review of the first full pass
-----------------------------

The first full pass (RTL at b35595f, layout run r08) was read as a block
owner's hand-off would be: constraints, floorplan and flow scripts, the run
record, the pending list and the layout pictures. Each finding names the
failing case and the fix at its cause. The two RTL changes of this review
(S1 and S2) are the reasons the RTL freeze was lifted once.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A stitcher's ring-buffer read must take at most four cycles from
       request to slot ID at the lane. On the frozen RTL a read that waits
       for its bank takes five to seven cycles from the lane's registered
       request (row F1). Counting from acceptance at the crossbar would ease
       the requirement.
     - high
     - A fixed rotation gives each lane one column of banks in every cycle,
       and a lane's read goes to its request register only in its own slot,
       where a read always wins its bank over the writes. Nothing can then
       refuse a read, so each takes four cycles from request. Each side is
       striped over the banks of its half to keep the read rate. A first design that
       booked banks one cycle ahead was rejected (row V1 below).
     - ``make read-check``: the bench built again with a read-latency
       checker bound into the crossbar (sign-off's bench may not reach
       inside the design), over every run of the bench. It fails on the
       frozen RTL (14,801 of 207,078 reads over four cycles, worst 7) and
       passes after the change (203,498 reads, worst 4). An assertion in the
       crossbar that every read is taken in its first cycle runs in
       sign-off's bench, and failed on the frozen RTL too. Throughput:
       workload 0.954, factor8 0.763, edge32 0.755 triangles per lane per
       cycle, against 0.75.
   * - S2
     - The patch queue holds 4 x 256 bits behind enable multiplexers with no
       clock gate, although queue state must be clock gated. Its write
       enable from ``patch_valid`` reaches 1,024 loads, and that buffer
       tree carried r08's worst setup path (-1.8 ps at SS in sign-off) and
       worst slew (424 ps).
     - high
     - Each patch-queue entry loads behind its own clock gate through the
       clock-gate wrapper, so ``patch_valid`` reaches four gate enables.
       The lanes and the point and triangle queues keep their unit gates.
       The other arrays stay behind multiplexers in this pass (see V7 and
       V8 below).
     - bench, coverage and mutants on bd77237; at r10's global route the
       four gate enables have 64.9 ps of slack or more, and the worst
       endpoints are elsewhere (routed runs still to come)
   * - S3
     - Hold was left to a routed ECO that cannot insert buffers. After the
       tree 19,944 endpoints sat under the 30 ps hold margin, global route
       repaired no hold, shift mode was never repaired, and scan-input paths
       missed by 19.8 ps (func, FF) and 48.3 ps (shift, SS). The capturing
       clocks arrived 48 to 59 ps after the launching ones, because the
       gated branches were not balanced and the chains were stitched by
       location across branches.
     - high
     - The tree stage balances the gated branches against the ungated
       registers with delay buffers (S7), stitches the eight chains again
       by clock branch and leaf, and repairs hold in function and shift
       mode at a 20 ps margin. Global route repairs hold again in both modes
       at 15 ps. Both margins come from r08's loss of hold slack from each
       stage's estimate to extraction, endpoint by endpoint at FF.
     - chain neighbours on different branches fall from 1,240 to 6 on r08's
       tree; global route reads +15.2 ps (r09) and +15.3 ps (r10) in both
       modes. Routed (r11), sign-off hold passes in function mode and
       misses on 3 scan-input endpoints in shift mode (-48.4 ps at SS):
       registers behind the patch queue's gates, which the flow's shift
       mode did not time, since this STA stops the clock at a gate whose
       test enable is held at 1. The flow now holds the scan flops' enables
       instead (562cf8b). Routed again with it (r12), the flow read +7.4 ps
       of shift-mode hold on extraction, and sign-off's slack check passed
       all 36 views, shift-mode hold included, before that run was cut off.
       r14 routed with +1.6 ps of hold in both modes and its full sign-off
       passed every view (SIGNOFF PASS); r16 (release 1.1) with +8.8 ps,
       sign-off +8.75 ps; r18 (release 1.2) with +2.9 ps, sign-off
       +2.90 ps; r21 (release 1.3) with +2.8 ps, sign-off +2.83 ps;
       r23 (release 1.4) with +2.9 ps, sign-off +2.89 ps
   * - S4
     - Placement and global route timed on the platform's per-layer R and C,
       which lay up to 56% above OpenRCX of the routed block (M2
       resistance), and every stage's estimate, repair and margin rested on
       them.
     - high
     - ``flow/layer_rc.tcl`` is generated from OpenRCX of run r08's routed
       block by ``scripts/layout/layer_rc_generate.tcl``, and every stage
       reads it. The stage margins were re-derived by re-timing r08's
       placement, tree and global-route databases on the new figures
       against its extraction: 180, 170 and 120 ps.
     - layer RC check (M2 to M6 at 0.0% on r08), setup margin table. On
       r14 the setup margin table holds at every stage (worst drops 120.0,
       103.4 and 72.5 ps), and R holds within 1.5% on every layer, but M5's
       C reads 6.0% below extraction and M7 has too little wire to judge.
       The figures are now fitted by least squares over every routed net of
       r14 (44c24ce). On r16 the routed slack before the ECO was -3.9 ps
       (r14: -34.7 ps), the setup margin table's worst drops 86.2, 57.3 and
       20.0 ps, and M3 to M6 lie within 1.3%, but M2's C (+3.8%, robust
       standard error 4.0%) and M7 (2.0 mm) could not be judged to 5%.
       The figures are now measured from OpenRCX's own segments, layer by
       layer, with no fit (0acc97a), taken from r16 (90777b2). On r18, a
       clean build of 86e10ae, M2 to M6 lie within 0.9% in R and C, but
       M7's C reads -6.4%: it carries 1.8 mm on 249 nets, and its figure
       moved 6.8% between r16 and r18. The figures are now pooled over
       several routed runs (dfb5abe): over r14, r15, r16 and r18, r19 read
       M7 at +5.1%; over those and r19 (779282c), r21 (release 1.3, a
       clean build of 62d86e9) lies within 0.7% of the extraction in R
       and C on every signal layer, M7 (2.2 mm) at -0.1%, and the layer
       RC check passes; r23 (release 1.4) lies within 0.7%, M7 at +0.2%
   * - S5
     - Sign-off's register comparison found 183 registers of the edge-share
       table whose next states differed and 126 unpaired, because
       synthesis widened the table's two arrays 32 times and renamed their
       bits.
     - high
     - Synthesis maps every array to flops before ``synth``, so each
       register keeps its RTL name.
     - sign-off rtl on the new synthesis: 18,328 of 18,405 registers
       proved, the rest without difference over 64 random runs; sign-off
       rtl passes on r11's routed netlist
   * - S6
     - 210 data pins exceeded the 320 ps slew limit at SS and 51 register
       clock pins exceeded 60 ps at TT. Slew was repaired only in the routed
       ECO, where buffers cannot be placed.
     - medium
     - Global route repairs slew and capacitance with margins of 35% and
       10% (r08's routed slews reached 1.53 times their estimate). The
       tree's SRAM clock pins get leaves of their own.
     - no pin over 208 ps on r08's global route after the repair; clock
       skew check (worst clock-pin slew 26.4 ps at TT on r08's placement).
       Routed (r11): sign-off clocks passes; electrical finds 18 pins over
       at FF (worst 338.1 ps), all on one 67-load net whose far end the
       routed wire slows. Global route now also splits nets of more than
       32 loads (5ab2bb2). Routed with it (r12), no pin was over a limit in
       the flow's final report, and sign-off's electrical check passed.
       With the same bound at placement too (r14), sign-off's electrical
       and clocks checks pass (worst data slew 293.4 ps at SS, clock pins
       34.5 ps at TT)
   * - S7
     - The clock-tree script named a trunk from the west pin to the inside
       corner, but it called the stock tree builder, and nothing placed or
       checked a trunk.
     - medium
     - The tree stage builds the structure from the floorplan by query:
       root buffer at the west pin, three trunk buffers to the inside
       corner, a feed from the centre to each clock gate, gates moved to
       their registers, then the tree builder below those nets only.
     - clock skew check at SS, FF and TT (branch means within 15 ps and
       registers within 30 ps of the clock's mean) and its bad case. The
       branch means pass (8.8 ps in r10); late leaves still put registers
       45.2 ps after the mean on the tree stage's estimate, so the check
       stays pending. On r11's routed layout every register lies within
       30 ps of the mean at SS, FF and TT (worst +29.3 ps at FF). On r14's
       routed layout registers lie within +25.1 / -26.6 ps at SS, but the
       point queue's branch mean is -15.7 ps at SS. The tree stage's late
       registers hung under one branch buffer placed 51 um from its leaves;
       the stage now moves it (64bff55), which brings the tree's estimate
       to +27.3 ps at SS on r14's placement. The routed ECO now swaps a
       drifted branch's feed buffers toward the mean (736f540), which on a
       copy of r14's routed database took the point branch to -8.1 ps.
       r16 (release 1.1) passes the check at SS, FF and TT on the tree's
       database and routed (+26.5 / -22.7 ps at SS, branches within
       10.5 ps), after the routed ECO's branch step and a leaf step
       (105ec77) that swapped eleven leaf buffers of lane 1, whose late
       registers had read up to +32.6 ps at SS; the check is no longer
       pending. r17's tree put two point queue leaves at +35.2 ps at SS;
       the tree stage now swaps late leaf buffers to a faster threshold
       voltage (86e10ae), and r18 passes on the tree's database (+25.2 /
       -21.0 ps at SS, +29.2 / -17.7 at FF) and routed (+26.9 / -22.7 ps
       at SS, branches within 10.9 ps). r20's tree put the same two leaves
       82 um from their buffer at +40.6 ps after the swap; the tree stage
       now feeds such far leaves from a copy of their buffer (62d86e9),
       and r21 passes on the tree's database (+20.7 / -20.5 ps at SS,
       +23.8 / -16.8 at FF) and routed (+26.3 / -22.4 ps at SS, branches within 11.8 ps);
       r23 (release 1.4) passes on the tree's database as r21 and routed
       (+25.3 / -22.2 ps at SS, branches within 11.1 ps)
   * - S8
     - The utilization check judged the placed design, but the starting
       utilization is the floorplan's, on the scan-swapped netlist.
     - medium
     - The scan swap closes the floorplan stage, and the check judges
       ``2_floorplan`` against 53% with the placed figure printed beside it.
     - utilization check in CI
   * - S9
     - The full sign-off record was never written, so sign-off's record
       check had nothing to compare.
     - medium
     - The full run records ``runs/signoff.csv`` with ``--record``.
     - sign-off record; recorded from the full runs of r08, r11, r13,
       r14 (release 1.0), r16 (release 1.1), r18 (release 1.2), r21
       (release 1.3) and r23 (release 1.4)
   * - S10
     - The functional SDC sources the sign-off tool's own helper by its
       installed path, so the SDC that chip integration receives does not
       stand alone.
     - medium
     - ``make handoff`` writes an SDC per mode and corner with the
       reference arrivals measured on the final layout and written as
       numbers, and refuses to write one that still calls the helper.
     - hand-off SDC check: in OpenSTA alone on the final netlist and SPEF
       of r11, r14 (release 1.0), r16 (release 1.1), r18 (release 1.2),
       r21 (release 1.3) and r23 (release 1.4) the worst setup and hold
       slacks equal the flow's within 0.001 ps at SS and FF in both modes,
       and its bad case (budgets from the ideal edge) fails. From r23 the
       shift SDC takes its arrivals before it holds ``scan_en``, so its
       reference registers are sign-off's, and the arrivals script refuses
       an SDC that holds it first (``arrivals_bad``)

Review of the S1 and S2 designs
-------------------------------

Both designs were reviewed against the specification and the
microarchitecture page before the RTL changed, working the cases of bank
conflicts with three lanes, back-pressure and each reset alone in
mid-traffic. The first S1 design booked each bank for one lane a cycle
ahead of the request register.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Booking a bank a cycle ahead is a valid/ready handshake in front of
       the request register, so counting from the grant is counting from
       acceptance. Counted from the first offer, 14,503 of 205,926 reads of
       the trial took five to eight cycles, and no read came sooner than on
       the frozen RTL.
     - critical
     - A wait that comes from contention with other lanes or writers is
       part of the read. A wait that depends only on the lane's own state
       and a fixed schedule known at the lane is not, because nothing can
       refuse that request. S1 is built as a fixed rotation.
     - the read-latency assertion, which counts from the first cycle a
       read is presented
   * - V2
     - The booking's want-to-grant path would have closed in one cycle on
       the stitcher's walk loop, which had 1.4 ps of slack at global route
       in r08.
     - high
     - Moot with the rotation, whose slot comes from a registered phase.
     - placed timing of the lane's read paths
   * - V3
     - The trial still fed ``read_ready`` back into the lane's next request.
     - medium
     - The lane never waits on ``read_ready``; the assertion checks that
       ``read_ready`` is high whenever ``read_valid`` is, and that a read is
       presented for one cycle.
     - read-latency assertion
   * - V4
     - The booking's stated wait bounds were right but derived wrongly.
     - medium
     - Moot with the rotation.
     - none needed
   * - V5
     - The plan said no bank serves more than two stitchers and one writer,
       which the bank map does not give (three lanes and two writers can
       meet on one bank), and that read arbitration sits next to the bank.
     - medium
     - Plan corrected.
     - review of the plan page
   * - V6
     - The assertion's overdue state was recomputed every cycle, and a read
       dropped by a core reset after passing the bound was not failed.
     - low
     - Overdue is sticky, and such a dropped read fails the run.
     - read-latency assertion
   * - V7
     - The first S2 text described 349 gates, far beyond what is built.
     - high
     - The clock-gating section describes the patch-queue entry gates and
       the unit gates, and lists the rest as not gated, with the estimated
       saving.
     - review of the microarchitecture page
   * - V8
     - The patch-queue gate enables come from ``patch_valid``, the input
       with the tightest budget, and must reach each gate before its clock.
     - medium
     - The tree stage finds the four gates by query, moves them to their
       registers and balances their branches. The point and triangle
       queues' port registers (195 selects each on ``point_ready`` and
       ``tri_ready``) stay behind multiplexers until a routed run shows
       whether their enable trees are among the worst paths.
     - placed and routed timing of the gate enables

Revision 2.0: entry clock gates
-------------------------------

Release 1.4 held some 13,000 array bits through enable multiplexers (an
AO21 and a NOR2 each) and clocked their flops in every cycle of their unit.
Revision 2.0 puts a clock gate on each array word that is written whole in
one cycle on a decode of registers. The plan's own review of the revision
found four faults before any design was made, and the plan was changed for
them (G1 to G4). The unit designs were then reviewed against the
specification, the plan and the microarchitecture page by a reviewer who
had no part in them, before the RTL changed (E1 to E5). The tests and runs
that close each row are named in the last column, and the run records say
which of them have passed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Staging a late write for one cycle breaks the stitch loop: the
       window's next word is written a cycle after the key compare chose
       it, the next step sees it invalid, and a lane makes one triangle
       every two cycles.
     - high
     - No write is delayed to suit a gate. The stitcher's window and words
       written on a late decision keep their multiplexers.
     - ``+test=workload``, ``factor8`` and ``edge32`` at 0.75 triangles per
       lane per cycle or more on the revised RTL
   * - G2
     - Staging the generator's rows on the allocator's grant lets two
       grants pass a room check that counts only landed rows, so a third
       row overwrites row 0 of a five-point side while it waits for its
       bank. Each staged row also costs edge32 a cycle per patch.
     - high
     - The generator's and the edge unit's row words, ``low_seq`` and the
       edge unit's allocation stages keep their multiplexers.
     - long bank waits in ``+test=backpressure`` and ``small_rings``, and
       ``edge32`` at 0.75 or more
   * - G3
     - Two candidates are not written whole. The table's valid bit is
       cleared by the scrub while a claim writes another entry, and a
       point-queue beat fills over two cycles, so a gate per beat loads
       slots written the cycle before.
     - high
     - One gate per 48-bit point entry. In the table, tag and age each have
       their own gate per entry, and the 64 valid bits stay on
       multiplexers.
     - ``+test=wide_grid`` and ``grid`` (sharing, with hits checked against
       the reference model), ``make scrub-claim-check`` (the table alone,
       with a scrub expiry meeting a claim of the same or another entry in
       one cycle, and every entry looked up after it), the four-state run
   * - G4
     - An ICGx1 driving a 42-flop word gives about 166 ps of slew at TT and
       lands its flops about 140 ps late at SS; hold into them then fails
       in both modes.
     - high
     - The gate's drive follows its load (``gate_drive``), and the tree
       stage feeds the entry gates from a tree of their own, balanced as a
       group ahead of the registers, and trims each gate's drive and
       threshold voltage until its flops land on the clock's mean.
     - clock skew and clock slew checks on the tree and the routed layout,
       sign-off hold in both modes
   * - E1
     - The unit designs sized gates by their own steps, so 236 of the 396
       gates were weaker than ``gate_drive`` gives, and six port and spare
       halves of 95 to 98 flops would have given about 87 ps of slew at
       TT on an ICGx5.
     - high
     - Every gate takes ``gate_drive`` of its flops, which refuses a word
       over 64 flops, and the wrapper stops elaboration on a drive the kit
       lacks. The 195-bit port and spare registers are split into groups of
       at most 64 flops.
     - synthesis of a 65-flop word stops (seen); clock slew and skew checks
   * - E2
     - The unit enables now reach 35 to 71 entry gates each through an AND.
       Their arrival at the gates was not measured.
     - medium
     - The unit enable goes on the last AND ahead of each gate. The first
       placed run reports every gate's enable slack by group.
     - placed run of the revised RTL
   * - E3
     - The lanes keep 360 flops of job fields on multiplexers because the
       scheduler's pick is late, while every lane gate ANDs in the same
       pick through the lane enable.
     - medium
     - The job fields stay on multiplexers by the plan's rule until the
       placed run shows whether the pick meets a gate's enable.
     - placed run of the revised RTL, cells after synthesis
   * - E4
     - The point queue's ``transferred_seq_after`` was kept as a loop
       register, though its write decision does not depend on its value.
     - low
     - It is gated with the port register's enable.
     - bench
   * - E5
     - About half of the gate groups had no measured enable arrival.
     - low
     - The array table gives the arrival measured at each gate's enable on
       the first placement.
     - placed run of the revised RTL

The reviewer also worked these cases and found no fault: a write and a read
of one word in the same cycle in every FIFO and in the stitcher's entries,
two writes to one word in consecutive cycles, a scrub expiry, a stale drop
and a multiple-match drop each meeting a claim on the same or another
entry, the age read in the cycle after a claim, each reset alone in
mid-traffic with the gates open (nothing is read before a real write, and
no new gate sits on apb_clk or on a crossing), long bank waits and a
withheld grant, a unit enable low while a write decode is true, shift and
capture with every gate open through scan_en, and hold between gated
branches as ordinary flop timing.
