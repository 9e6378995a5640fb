r17: layer figures measured by segment, clean build stopped at global route
==========================================================================

r17 is a build of Pemba-VSU from an empty checkout: a clone of 56087cb
with an empty ``build/``, built by ``make final`` at the pinned stage
threads. It carries the layer RC measure by segment
(0acc97a), the layer figures that it measured on r16 (90777b2) and the
pinned stage threads (56087cb). The tree stage left registers past the
clock skew check's limit, so the run was stopped once global route had
written its database, and r18 runs with a fix for the tree.

The layer RC measure
--------------------

The least-squares fit of r16 could not give a 5% verdict on M2, whose
wire mostly shares short nets with M3. The measure now takes OpenRCX's own
segments: the block is extracted with one RC segment a wire shape and vias
apart (``extract_parasitics -max_res 0 -no_merge_via_res``), each segment
is put on the layer of the wire shape whose id it carries, and a layer's R
and C per um are its segments' sums over their centre-line length. On
r16's routed block every segment found its shape, and the segments' sums
equal the nets' totals. A first probe with OpenRCX's default merging showed
why the vias must stay apart: a 0.198 um M2 segment carried 23.96 ohm,
17.2 of it the via before it.

The check on r16's ``7_route.odb``, with the figures that r16 was built
with (fitted on r14), ``make layer-rc-check``::

    layer   wire um   nets     R est     R rcx   R err    se    C est    C rcx   C err    se  verdict
    M2       110428 112344     31.60     31.58    +0.1   0.0   0.1664   0.1687    -1.4   0.1  pass
    M3       216536 112713     32.08     32.43    -1.1   0.0   0.1591   0.1594    -0.2   0.1  pass
    M4       203198  28618     18.30     18.28    +0.1   0.0   0.1933   0.1919    +0.7   0.1  pass
    M5        74724   8173     19.03     19.11    -0.4   0.0   0.1714   0.1659    +3.3   0.4  pass
    M6        65608   3179     11.94     11.90    +0.3   0.0   0.1770   0.1808    -2.1   0.6  pass
    M7         2028    266     12.56     12.56    -0.0   0.0   0.1565   0.1459    +7.2   2.3  FAIL
    FAIL layer rc: M7: C estimate 0.1565 fF/um is +7.2% from extraction (0.1459), the limit is 5%

So by segment r16 fails on M7 alone, where the fit had left M2 and M7
undecided. The generator measured r16 in the same way and wrote the
figures that r17 uses (``make layer-rc-generate LAYER_RC_RUN=r16``): M5's
C falls 3.3%, M7's 6.8%, M6's rises 2.1%, M3's R rises 1.1%, and
placement's single figure moves under 0.4%. The bad case (M6's R 10% high)
was refused with the new measure, and every other layer then read 0.0%,
since the generator and the check measure alike.

Placement to global route
-------------------------

Synthesis wrote a netlist identical to r16's (``cmp`` of ``1_synth.v``).

==============  =========  =========  =========  =======  ==========
stage           WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==============  =========  =========  =========  =======  ==========
placement       -1.6       -0.003     +23.9      100,024  20,510.7
tree            -14.6      -0.046     +18.6      115,480  21,790.8
global          0.0        0.0        +15.2      118,931  22,489.1
==============  =========  =========  =========  =======  ==========

(r16: +1.3, -2.1 and +0.3 ps.) The tree's -14.6 ps is the stage report's,
after the last legalisation; the stage's own line read +0.4 ps after its
repairs. Global route found 2,133 slew and 12 fanout violators in its
first round and 41 in its second, and ended with no overflow.

The clock skew check on the tree's database failed at every corner::

    FAIL clock skew: core_clk: a register is clocked at 430.9 ps, +35.2 ps from the mean at slow, the limit is 30 ps
    FAIL clock skew: core_clk: a register is clocked at 276.6 ps, +33.3 ps from the mean at fast, the limit is 30 ps
    FAIL clock skew: core_clk: a register is clocked at 331.9 ps, +33.7 ps from the mean at typical, the limit is 30 ps

Every register past +25 ps hung under two leaves of the point queue
(``clkbuf_leaf_8_point_clk`` and ``clkbuf_leaf_9_point_clk``, 21 and 17
registers at (102, 113) um). Their parent, ``clkbuf_3_1_0_point_clk``,
stands at (118, 31) um by its seven other leaves, so the tree stage's step
for a branch buffer far from the centre of its loads did not move it, and
the 97 um of wire to the two leaves cost about 30 ps. The leaves
themselves were tight (+34.2 to +35.2 ps).

Fix: the tree stage now swaps the buffer of a leaf whose mean lies more
than 20 ps after its clock's mean to the next faster threshold voltage
(86e10ae). Replayed on r17's tree database, it swapped 24 leaf buffers
(LVT to SLVT) and brought the latest register to +25.1 ps at SS.

r17 was stopped before detailed routing. r18 is the same build from a
clean clone of 86e10ae: its placement database came out identical to
r17's (``cmp`` of ``4_place.odb``).
