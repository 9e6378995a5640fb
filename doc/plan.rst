Pemba-VSU plan
==============

Pemba-VSU is the vertex sharing unit of the tessellator back end. It takes
patches from the hull-shader front end, emits each unique domain point once
with a vertex slot ID, and emits triangles as slot-ID triples for the vertex
cache and primitive assembly. Points on a patch edge are kept in an
edge-share table, so the patch across that edge reuses their slots instead of
making new points. The chip carries twelve instances, one per geometry
engine. The block is one flat level, ``pemba_vsu``, on ASAP7 at 800 MHz.

The pages next to this one hold the details: the function (what a patch
computes), the interface (ports, encodings, registers, ordering and resets),
the microarchitecture (units and the signals between them), integration
notes, and the review table.

Targets
-------

===============================  ===============================================
item                             target
===============================  ===============================================
core_clk                         800 MHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
apb_clk                          100 MHz, asynchronous to core_clk
uncertainty                      38 ps setup, 8 ps hold
modes                            func, and scan shift at 100 MHz (eight chains)
port budgets                     patch 625 ps, credit 560 ps, points 560 ps,
                                 triangles 440 ps, APB 4 ns on apb_clk
outline                          an L, the northeast quarter of the box cut out,
                                 53% starting utilization
routing                          signals on M1 to M7, M8 and M9 for power
Vt mix                           at most 35% of cells SLVT
static IR drop                   at most 2% per rail, with 3 mW per 256x32 macro
                                 and 6 mW per 256x128 macro
throughput                       at least 0.75 triangles per lane per cycle on quad
                                 patches, fractional-odd factors 8 to 32
===============================  ===============================================

Data flow
---------

A patch enters the four-entry patch queue. The factor decoder clamps and
rounds its factors, applies the picture-frame rule and works out counts and
reciprocal steps, one patch per 16 cycles at most. The ring scheduler takes
up to two patches at a time and splits each into an edge task (ring 0),
generation tasks (one per side of each inner ring) and stitch jobs (one per
side of each ring pair, plus the close job at the centre).

The edge unit builds ring 0. For each edge it looks up the edge-share table,
reuses the slots on a hit, and on a miss generates the edge's points and
writes a new entry. It starts a patch only when every slot of the previous
patch has been allocated, so the age it compares counts every slot that can
come between.

The lanes run generation tasks and stitch jobs independently. A generation
task makes the points of one side of one ring, takes a slot for each from
the slot allocator and writes them into the ring buffer. A stitch job reads
one side of two neighbouring rings from the ring buffer and stitches them at
one triangle per cycle. Because generation is short and runs ahead, a
patch's allocation ends early and the next patch's ring 0 is ready before the
lanes need it.

The slot allocator grants up to four points a cycle in sequence order and
hands them, with each patch's end-of-patch marker, to the point queue. The
triangle queue keeps the current patch and the next one in separate FIFOs,
releases a triangle only after the points it references have left, and
packs four triangles a beat.

Lanes
-----

The lane count is ``vsu_pkg::LANES``, planned at 4 and allowed from 3 to 5.
It is set after the first full synthesis to the value whose cell count comes
nearest 50,000. The first synthesis with four lanes gave 113,815 cells, about
10,000 of them in each lane, so LANES is 3. The rest of the excess over the
estimate is storage in flops (run r01).

The throughput target is ``0.75 * LANES`` triangles per cycle. Stitching
makes one triangle per cycle per lane, so the lanes must be busy at least
75% of the time. Splitting the stitch of a ring pair by side keeps the jobs
short and even: the longest job of a quad with edge factors of 32 and inside
factors of 8 is 40 triangles, against 160 for the whole outer ring pair.

Timing-critical loops
---------------------

The stitch decision closes in one cycle: the next outer and inner keys sit in
registers, fed by small FIFOs whose key pipelines run ahead, so the loop is a
16-bit compare, a select and two FIFO pops.

A ring-buffer read takes four cycles from request to slot ID at the lane:
the request register at the lane, the bank input register next to the bank,
the SRAM access, and the return register at the lane. As the stitcher sees
it, from the first cycle in which a row is ready to read to its slot IDs in
the entry queue, a read takes four to ten cycles, because the row first
waits up to six cycles for the lane's turn at its bank. This misses the
specification's four cycles (Known risks), and the miss stands open. Nothing arbitrates a
read. The bank map lets all three lanes and two writers ask for one bank in
the same cycle, so reads follow a fixed rotation in which each lane owns one
bank of each half in every cycle, and a lane requests a row only in its own
turn at the row's bank. Each half has its own crossbar, and each lane has a
read port into each half. A job's two chains read adjacent rings, which lie
in opposite halves, so each chain has a port to itself. A side is striped
over the four banks of its half, so a chain that walks a side upward meets
its turn at the next row in the next cycle and reads a row each cycle. A read is then never refused at the bank, and its
wait for the turn depends only on the lane's own phase. Writes take the bank
cycles that no read uses. The microarchitecture page (Read rotation) gives
the schedule and its bounds. The SRAM's clock-to-output of 218 ps (typical
view, 10% derate: 240 ps) leaves about 950 ps for the return path across the
die and the lane's register. The stitcher fetches its next job while up to
two fetched jobs wait for the decision, so a short job's first rows are
usually in its queues before the job ahead of it ends. Near a patch's
centre a job of ``n`` triangles needs ``n + 2`` points, and each chain ends
on rows of one point, so there the requests set the pace. The loop still
waits for a read now and then. With those waits included, every throughput
run of the bench and every one of the 637 fractional-odd quad shapes of the
throughput sweep stays above 0.75 triangles per lane per cycle (the
verification page gives the figures).

The reciprocal steps are iterative, since the decoder has 16 cycles per
patch.

Clocks and resets
-----------------

core_clk runs at 1.25 ns and apb_clk at 10 ns, asynchronous to it. In scan
shift both run at 10 ns with ``scan_en`` high. Every register is reset
synchronously, since ASAP7's scan flop (SDFHx1) has no reset and only a QN
output. Each reset input passes its own two-flop synchronizer.

Clock gates sit behind a wrapper around ICGx1 with SE on ``scan_en``: one for
each lane, one for each output queue, one for the register file's write
enables and one for each of the patch queue's four entries. The wrapper ORs the domain's synchronized reset into the enable, so
gated registers see the reset.

Only three kinds of signal cross between the clocks: CTRL.ENABLE and the
core's ready state as levels through two-flop synchronizers, the
configuration over a four-phase handshake with held data, and counter
snapshots over a second handshake with held data. The constraints bound each
crossing with a maximum delay of one core_clk period.

Floorplan
---------

The outline is an L: the bounding box with its northeast quarter cut out for
primitive assembly. The 84 um edge-share macros stand upright, with their
pins on the left edge on M4, so each leg is about 96 um tall and the box
about 192 um high. The width follows from 53% starting utilization of the L,
counted as standard-cell area after the scan swap plus macro area, without
taps, over the L's core area at the floorplan stage.

==============  ==================================================================
region          contents
==============  ==================================================================
southwest       patch pins on the west edge, patch queue, factor decoder, edge
                unit, both edge-share macros with their pins toward the edge unit
inside corner   the lanes, within about 100 um of both bank groups and both
                output edges
southeast       four ring banks hanging from the notch's inner horizontal edge as
                two face-to-face pairs, point queue against the south edge
northwest       four ring banks along the east half of the north edge, triangle
                queue against the notch's inner vertical edge, register file,
                APB, credit and scan pins on the west edge
==============  ==================================================================

The ring banks of even ring slots (banks 0 to 3) and of odd ring slots (banks
4 to 7) sit in different legs, so the stitch jobs of one ring pair read from
both legs evenly. Crossbar and SRAM read paths cross the inside corner, which
is also where the notch crowds the routing, so the corner carries the read
path's pipeline registers on both sides.

Macros keep R0 or MY, with halos and room for hold buffers on their pin
edges. The grid has M1 and M2 rails, M5 and M6 straps and M7, M8 and M9
straps, with the block's supply pins on M9. core_clk enters at the middle of
the west edge and is built as a trunk to the inside corner with a tree below
it. The SRAM clock pins hang on the register tree.

Clock tree
----------

core_clk enters at the middle of the west edge, level with the inside
corner of the L, and the inside corner is also the centre of the bounding
box. A root buffer sits at the pin, and a trunk of three more buffers runs
east along that line to the corner, so no trunk segment is longer than the
60 um between tree buffers. The last trunk buffer is the centre of the
tree. From there one buffer drives the ungated registers, and one feed for
each clock gate runs to that gate, with a buffer at the centre and another
every 60 um along the way. The gates (the ICG cells behind the clock-gate
wrapper) are moved to the mean place of their own registers. The tree
builder then makes a tree below the ungated net and below each gated net.
It is given only those nets, so it keeps the trunk and the feeds as they
are. apb_clk's registers all sit by its pin, so its root buffer is its
centre and it has no trunk.

=========================  ===================================  ============
branch                     where it starts                      registers
=========================  ===================================  ============
core_clk, ungated          the centre                           7,939
triangle queue gate        the centre, two feed buffers         3,270
point queue gate           the centre, two feed buffers         1,742
lane gates (three)         the centre, one or two feed buffers  1,445 each
patch queue gates (four)   the centre, four feed buffers        202 each
apb_clk, ungated           the root                             83
register file gate         the root, one feed buffer            3
=========================  ===================================  ============

The counts are those of RTL bd77237 (run r10).

The SRAM clock pins hang on the register tree, never on a tree of their
own. Each one loads as much as 40 flops (25 fF), so each gets a leaf of its
own: a copy of the nearest register leaf's buffer, placed at the SRAM's
pin. The copies hang on a copy of that leaf's parent buffer, fed from the
level above, because four of them on the parent's own net slowed every leaf
under it and put 150 registers up to 57 ps after the mean (run r10's first
tree). The SRAM is then clocked with the registers next to it. In run r08
two SRAMs shared a leaf with about 20 flops, and that leaf's registers had up to 122 ps of clock slew at the slow
corner on the placement estimate.

The tree builder places its branch points on a regular pattern over the
sinks' bounding box, and a point that falls on an SRAM is moved out of the
macro. The buffer there can end up far from the leaves it drives, and those
leaves are then clocked late by the long wire to them. This happens where
the leaves sit in the channels between SRAMs. So once the trees and the
SRAM leaves are in place, the clock-tree stage measures the mean late
arrival of each leaf's registers at the slow corner. A tree buffer that
drives a leaf more than 20 ps after its clock's mean, and that stands more
than 30 um (half the buffer distance) from the centre of its loads, is
moved to that centre. It is then fed from a new copy of the buffer above
it, placed on the way from their common driver and as far from that driver
as the buffer above, so the net at that level keeps about its load. In a
trial on r13's placement this moved one buffer of the ungated tree 51 um,
from below ring bank 5 into the channel between banks 6 and 7, among its
nine leaves. Their registers had come up to 44 ps after core_clk's mean at
the slow corner, and came at most 17 ps after it once the buffer was moved.

A leaf can also hang far from a buffer that is itself in place. In r20's
tree two leaves of the point queue at (102, 113) um hung from a level-3
buffer at (118, 31) um, whose other seven leaves lie near it, so the
centre of its loads was 17 um from it and the move above did not act;
their registers came +50 ps after core_clk's mean at the slow corner
(r17's and r19's trees had the same two leaves at +35 ps). A leaf more
than 20 ps late whose buffer stands more than the buffer distance (60 um)
from the buffer above it therefore moves, with that buffer's other such
leaves, to a new copy of that buffer, placed on the way from its driver
toward the far leaves and as far from the driver as the original. Replayed
on r20's placement this made one copy, for those two leaves, and the
clock skew check then passed on the tree at every corner (+20.7 ps worst
at SS).

The tree builder balances each net on its own, so a gated branch and the
ungated registers differ by the gate, its feed and the depth of the two
trees. After the trees are built the clock-tree stage measures the mean
late arrival of each branch's registers at the slow corner. It then gives
each branch the number of delay buffers at its feed (BUFx4, 25 to 28 ps
each) that brings the branch means closest to the clock's mean, and
measures again. Next it looks at each leaf net. Where a leaf's registers
come more than 20 ps before their clock's mean, they move behind a copy of
the leaf's buffer and as many delay buffers as the difference needs. Late
leaves get no stronger buffer, because that loads the level above it and
delays every leaf there. Where a leaf's registers come more than 20 ps
after the mean, its buffer is instead swapped to the next faster threshold
voltage (LVT to SLVT), which keeps its size and nearly its input load.
A swap takes about 10 ps off a leaf. In r17's tree the two far point
queue leaves above came +35 ps after core_clk's mean at the slow corner,
before the far-leaf copy existed; replayed on that tree, the step swapped
24 leaf buffers and left the latest register at +25.1 ps. In r20's tree
they came +50 ps, and the swap left them at +41 ps, which led to the copy.

We split the port registers' 30 ps (see Port registers below) between the
branches and the leaves. Each branch's mean lies within 15 ps of its
clock's mean, which is about half a delay buffer and so as close as the
stage can set it. Every register lies within 30 ps of the clock's mean
(so a clock's registers spread over 60 ps at most), and no port register
can then fail for its place in the tree. Neighbouring registers share a branch and
mostly a leaf, so their skew stays well inside the 40 ps of local skew
that the placement margin allows (see Setup margins below). Hold is
repaired after the tree with 15 ps of margin, and every picosecond by which
a capturing register is clocked late must come back as data delay, so the
branch offsets also set how many hold buffers the tree costs.

The clock-pin slew of registers must stay within 60 ps at the typical
corner. Clusters of at most 20 flops within 20 um keep the leaves inside
it on the placement estimate, and the SRAM leaves above take off the loads
that broke it. An entry gate drives its word's flops with no tree below
it, so the tree stage splits a spread word among copies of its gate and
sizes every gate for 55 ps at the slow corner on the estimate, which reads
at most about 46 ps at TT, and routing has added up to 18% to that.

Sizes
-----

=======================  ==========  =================================
item                     count       area (um2)
=======================  ==========  =================================
fakeram7_256x32          8           8 x 351.1 = 2,808.9
fakeram_256x128          2           2 x 1,404.5 = 2,808.9
standard cells           about 50k   measured at synthesis
=======================  ==========  =================================

With about 10,000 um2 of standard cells the L needs about 29,500 um2 of core
at 53%, a box of about 205 um by 192 um. The measured netlist is larger.

The outline is fixed at RTL freeze from the scan-swapped netlist of commit
b35595f (105,549 cells at synthesis, 13,793.5 um2, plus 1,327.3 um2 for the
scan swap and 5,617.9 um2 of macros) at 53% starting utilization:

==========================  ==========================================
item                        value
==========================  ==========================================
bounding box                278.424 um x 192.24 um
notch                       from (139.212, 96.12) um to the northeast
                            corner
die area (the L)            40,143.2 um2
core area                   39,131.2 um2
starting utilization        53.0%
==========================  ==========================================

Verification
------------

The function page and the Python reference model come first. Two small
Murphi models check the slot lifetime and sharing rules. The top-level
testbench is self-checking, written from the specification pages, with
twelve runs under 40 seconds together. Its workload run streams quad patches
with fractional-odd factors from 8 to 32 and prints the triangle, cycle and
lane figures.

Layout checks
-------------

Some targets are not measured by the sign-off command, so short scripts of
our own check them on the flow's databases (``make layout-checks``). Each
one fails when its database, SPEF or endpoint file is missing, and each has
a bad case under ``tests/cases`` that it must refuse
(``make layout-checks-bad``).

=====================  ================================  =================================  ==========================
check                  reads                             prints                             limit
=====================  ================================  =================================  ==========================
SLVT share             ``8_final.odb``                   SLVT cells over standard cells     at most 35%
utilization of the L   every stage's database            cells and macros over the L core   53% within one point at
                                                                                            ``2_floorplan``, others shown
port-register clocks   ``5_cts.odb``, ``8_final.odb``    latency and skew per port group,   30 ps from the clock's
                       with ``8_final.spef``             slow and fast corner               mean at every corner
clock skew             ``5_cts.odb``, ``8_final.odb``    insertion delay and spread per     branch means 15 ps and
                       with ``8_final.spef``             clock and branch, worst clock-pin  registers 30 ps from the
                                                         slew, slow, fast and typical       clock's mean, every corner
layer RC               ``7_route.odb``                   R and C per um by layer, estimate  5% on M2 to M7, and on M1
                                                         against OpenRCX                    when signals use it
setup margin           ``place``, ``cts``, ``grt`` and   drop from each stage's estimate    100, 70 and 70 ps  
                       ``route_endpoints.txt``           to the extracted slack
=====================  ================================  =================================  ==========================

The SLVT share counts every core cell, tie cells and clock buffers too, and
leaves out taps, fill, decap and macros. Utilization counts the same cells
at their own size plus the macros in full, over the area of the L's core
polygon. At the floorplan stage this is before the scan swap, so it reads
several points lower than the placed figure.

Port registers
~~~~~~~~~~~~~~

The registers of a port group (``patch_``, ``credit_``, ``point_``, ``tri_``
and ``apb_p``) are found in the netlist, as the fan-out of its inputs and
the fan-in of its outputs up to the first register. After the tree the port
budgets count from the clock's mean arrival over all its registers. A port
register that is clocked d ps early therefore loses d ps of its input path,
and one clocked d ps late loses d ps of its output path and of its input
hold margin. The budgets leave nothing over for this (the patch input, for
example, keeps 1250 - 625 - 38 = 587 ps inside the block for the whole
path), so the deviation has to be small. Sign-off allows 5% of the period or
30 ps on ASAP7, and we hold the smaller of the two, 30 ps, for every port
register, taking each register's latency midway between its early and late
arrival. The clock-tree database is timed on placement estimates and the
final one on its extracted SPEF.

Layer RC
~~~~~~~~

Placement, the clock tree and global routing estimate wires with R and C
per um taken from OpenRCX on routed runs of this block. The generator
extracts each routed database with the kit's rules and dumps its segments
net by net and layer by layer (``make layer-rc-dump LAYER_RC_RUN=rNN
LAYER_RC_SOURCE_DB=...``), then pools the named runs and writes
``flow/layer_rc.tcl`` (``make layer-rc-generate LAYER_RC_RUNS="rNN ..."``),
which the flow's common set-up reads. It measures with the same procedures
as the check.

The extraction makes one RC segment for each wire shape and one for each
via (``extract_parasitics -max_res 0 -no_merge_via_res``). By default
OpenRCX merges segments up to 50 ohm and folds each via into the wire after
it, so that a segment can span two layers. Each segment carries the id of
its wire shape, and the measure puts it on that shape's layer, with the
shape's length along the centre line. A layer's R per um is the sum of its
segments' R over the sum of their wire, and its C per um likewise, each
segment's coupling counted at a Miller factor of one, as the estimate
counts it. These are the routed block's own figures, as the specification
states the target, with no fit in them. The measure stops when a segment
has no shape, or when the segments' sums miss the nets' total R or C by
more than 0.1%. Beside each figure it gives the robust standard error of
the ratio over the nets, which shows how far the figure rests on a few
nets; it is not judged.

Four earlier measurements were replaced:

- r08 and r14: only nets that keep 90% of their wire on one layer, with the
  rest taken off at the flow's own figures. M2, which mostly carries short
  hops between other layers, rested on 23 to 25 nets, and its figure moved
  10% between r14 and r15 on nearly the same routing.
- r16: a least-squares fit over every routed net of 10 um or more, each
  net's R and C taken as its layers' wire times their figures. M2 shares
  most of its nets with M3, so the fit separated the two poorly: M2's C
  had a robust standard error of 4.0%, and the check, which then judged at
  two such errors, could not give a 5% verdict on it. Measured by segment,
  r16's M2 C is 0.1687 fF/um, where the fit gave 0.1602.
- r16 alone, by segment as above: r18, built with it, read M7's C at -6.4%.

A layer needs at least 20 nets and 200 um of routed wire. With less it
keeps the kit's figures, and the check reports it as too little wire to
judge if it is held. M1 carries no routed signal wire, because signals
start on M2 (its kit capacitance is a placeholder of 1e-10 fF/um).
Placement's single figure is the measured layers weighted by their routed
wire. The tree's figure weights the layers by the tree's own routed wire,
because global routing gives the clock M4 and up, but the routed tree of
r16 ran 25% of its wire on M2, 34% on M3, 23% on M4 and 15% on M5. The via
resistances stay the kit's. Its extraction rules hold none, so OpenRCX
reads the same figures back from the database.

A layer's figure is pooled over the runs: the sums of its segments' R and
C over all the runs, over the sum of their wire. M2 to M6 carry 65 to
216 mm a run and read the same from run to run within 1.3%, but M7 carries
about 2 mm on about 250 nets, most of it in about 30 ring crossbar nets of
20 to 85 um whose C per um ranges from 0.10 to 0.23 fF/um with their
neighbours, so M7's figure ranges over 7% from one routing to the next and
a figure from a single run can miss the next by the check's limit. The
figures in ``flow/layer_rc.tcl`` are pooled over the routed databases of
r14, r15, r16, r18 and r19 (the generator's log at 779282c; C in fF/um,
wire in mm):

============  ==========  ========  ========  ========  ========  ========  ========  ========  ====
layer         wire a run  R pooled  C r14     C r15     C r16     C r18     C r19     C pooled  se
              (mm)        (ohm/um)                                                              (%)
============  ==========  ========  ========  ========  ========  ========  ========  ========  ====
M2            110         31.58     0.1688    0.1688    0.1687    0.1685    0.1686    0.1687    0.04
M3            216         32.43     0.1594    0.1592    0.1594    0.1592    0.1592    0.1593    0.04
M4            202         18.28     0.1917    0.1914    0.1919    0.1917    0.1915    0.1916    0.06
M5            74          19.11     0.1657    0.1657    0.1659    0.1660    0.1650    0.1657    0.2
M6            65          11.90     0.1787    0.1809    0.1808    0.1791    0.1801    0.1799    0.25
M7            1.8 to 2.0  12.56     0.1550    0.1564    0.1459    0.1559    0.1457    0.1517    1.16
placement     671         24.48     -         -         -         -         -         0.1733    -
clock tree    32          26.37     -         -         -         -         -         0.1706    -
============  ==========  ========  ========  ========  ========  ========  ========  ========  ====

The kit's figures, for comparison: R 46.23, 36.33, 20.31, 19.30, 11.86 and
12.53 ohm/um and C 0.1845, 0.1540, 0.1894, 0.1716, 0.1761 and
0.1470 fF/um on M2 to M7. The se is taken over every net of the five runs,
so it does not show the spread from one routing to the next; the columns
by run do.

The check extracts ``7_route.odb`` in the same way before any of our
figures are set. Each of M2 to M7 must lie within 5% of the extraction in
R and in C; a layer under the minimum wire is reported as too little wire
to judge, with its wire length, and does not pass. M1 is held as well once
signals run 1% of their wire on it. Placement's figure is shown beside the
layers but not held. On r16, built with the fitted figures, the check
reads M7's C at +7.2% and fails; M2 to M6 lie within 2.1%. On r18, built
with the figures measured on r16, M2 to M6 lie within 0.9%, and M7's C
reads -6.4%: with 1.8 to 2.0 mm on about 250 nets, M7's figure moved 6.8%
from one routing to the next. Pooled over r14, r15, r16 and r18, M7's C
was 0.1531 fF/um, and r19, built with it, read +5.1% (0.1457 extracted):
M7 came out as on r16, and r19 then joined the pool above. On r21
(release 1.3), built with the five-run pool, every signal layer lies
within 0.7% of the extraction in R and C, and M7 (2.2 mm on 262 nets) at
-0.1%.

Setup margins
~~~~~~~~~~~~~

The placement, clock-tree and global-route stages each write the setup
slack of every endpoint at the slow corner, and the final stage writes the
1,000 worst after extraction. For each of those 1,000 endpoints the
extracted slack may fall below a stage's estimate by no more than that
stage's margin. An endpoint that a stage did not list cannot be judged and
fails the check.

The margins are measured. ``make stage-slack`` times a run's placement,
tree and global-route databases again on the present wire figures, each as
its stage did, and compares them with that run's extracted slack. We ran it
on r08 with the figures above. Timed on the kit's figures it reproduces
r08's own placement and global-route reports exactly and the tree's to
0.7 ps. A drop is the estimate minus the extracted slack, over the 1,000
worst extracted endpoints (ps):

============  =====================  =====================  ==============  =====================  ======
stage         r08 on the kit's RC    r08 re-timed on the    worst without   r11 as routed          margin
              (median, 95th, worst)  generator's RC         tri and spare   (median, 95th, worst)
============  =====================  =====================  ==============  =====================  ======
placement     4.7, 58.9, 131.8       30.2, 88.8, 175.1      123.5           13.0, 73.3, 189.6      190
clock tree    7.9, 46.2, 122.1       33.8, 78.9, 164.9      98.9            6.8, 43.7, 118.1       170
global route  -9.9, 32.4, 47.3       20.0, 80.8, 118.1      72.1            6.6, 39.2, 59.0        120
============  =====================  =====================  ==============  =====================  ======

The kit's figures lie above the extraction, so every stage overstated its
wires and the drops looked small. On the extracted figures the stages see
the true R and C per um but still miss how the routed wire runs. We split
each endpoint's worst path into clock, cell and wire delay. At global route
the clock and cell parts barely move (95th percentile 7 and 24 ps), and the
drop is routed wire slower than the estimate, 18 ps at the median and 84 ps
at the 95th percentile. The tree stage estimates its clock well (9 ps at the
95th percentile) but its Steiner wires fall 33 ps short at the median.
Placement misses the tree as well, 25 ps at the median and 49 ps at the
95th percentile after the reconvergence credit, while the later repairs
make its cells 36 ps faster at the median.

The largest drops at every stage are the triangle queue's output and spare
registers (``tri_data`` and ``spare_data``, 145 of the 1,000 endpoints).
Their paths run from the queue's ``current`` register through buffer trees
that repair_design built, with fan-outs up to 95, and the routed wires of
those trees are up to about 80 ps slower than at global route. Each margin is
the worst drop of the re-timed r08 and of r11 rounded up to the next 10 ps,
so it holds no headroom beyond those two runs, and the signed-off run must
confirm it. r11 raised placement's from 180 to 190 ps. Its worst drops are
lane 0's ``half_step`` registers, which placement, with ideal clocks, saw
282 ps above zero and which routed at 93 ps.

Revision 2.0 derived the margins again from the signed-off runs r21 and
r23, on their own stage reports and routed extraction. Their worst drops
were 82.6, 50.6 and 53.1 ps at placement, the tree and global route, and
the two runs differed by up to 6.3 ps. Each margin is the worst drop
rounded up to 10 ps plus that spread, rounded up again: 100, 70 and 70 ps.
The same runs set the hold margins. From the tree's estimate to the routed
extraction at FF, 99.9% of the endpoints within 40 ps of a miss lost at
most 12.6 ps, and from global route 13.2 ps, so both stages repair hold to
15 ps. The routed ECO repairs to 5 ps the few SRAM inputs that lose more.
