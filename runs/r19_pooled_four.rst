r19: layer figures pooled over four routed runs, stopped after final
======================================================================

r19 is a build from an empty checkout: a clone of c5575e5 with an empty
``build/``, built by ``make final`` at the pinned stage threads. Its only
change against r18 (86e10ae) is ``flow/layer_rc.tcl``: the figures pooled
over the routed databases of r14, r15, r16 and r18 (905688b), where r18
had r16's alone. The run was stopped after the final stage, without
sign-off, because its layer RC check already failed on M7, and r20 was
started with the figures pooled over five runs.

Why pool
--------

r18 read M7's C 6.4% above the figure measured on r16. The generator now
dumps each routed run's OpenRCX segments (``make layer-rc-dump``) and
pools the named runs (``make layer-rc-generate LAYER_RC_RUNS=...``,
dfb5abe). Measured on their own 7_route.odb, the four runs read M7's C
at (fF/um, wire in um):

=====  ======  ======  ======  ======
run    r14     r15     r16     r18
=====  ======  ======  ======  ======
C      0.1550  0.1564  0.1459  0.1559
wire   1,818   2,007   2,028   1,781
=====  ======  ======  ======  ======

The pooled figure was 0.1531 fF/um. M2 to M6 read the same in every run
within 1.3%, and their pooled figures moved by 0.5% or less. Generated
from r16 alone, the pooled generator wrote r16's figures unchanged.

Placement to global route
-------------------------

Synthesis wrote the same netlist as r18 (``1_synth.v`` by md5).

==============  =========  =========  =========  =======  ==========
stage           WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==============  =========  =========  =========  =======  ==========
placement       -1.4       -0.002     +23.9      100,023  20,509.6
tree            -7.3       -0.009     +18.5      115,462  21,788.9
global          +0.8       0.0        +15.2      118,889  22,478.8
routed          -18.8      -0.196     +1.5       118,889  22,478.8
ECO, final      +7.9       0.0        +1.5       118,889  22,478.8
==============  =========  =========  =========  =======  ==========

The tree stage swapped 34 late leaf buffers to SLVT, as in r18. The clock
skew check on the tree's database passed at every corner: core_clk's
registers +25.1 / -21.5 ps from the mean at SS, +28.2 / -17.9 at FF and
+26.5 / -18.1 at TT. Global route found 2,129 slew and 12 fanout violators
in its first round (3,320 buffers on 1,544 nets), 39 in its second, placed
19 hold buffers and ended with no overflow.

Detailed route: 32,880 violations after the first pass, then 4,594,
3,357, 129, 12 and none, in 40 min 14 s at a peak of 38.7 GB. 702.5 mm of
wire (M2 118.6, M3 227.0, M4 210.2, M5 78.7, M6 66.3, M7 1.9 mm),
1,247,378 vias. The ECO swapped lane 1's feed toward the mean (+17.7 to
+9.0 ps at SS), found no register past 27 ps, and closed setup with five
threshold-voltage swaps, every wire kept: +7.9 ps, TNS 0, hold +1.5 ps.

Layer RC
--------

The check on r19's ``7_route.odb`` (run from a checkout of d1f70bc, whose
layer figures are r19's)::

    layer   wire um   nets     R est     R rcx   R err    se    C est    C rcx   C err    se  verdict
    M2       110374 112280     31.58     31.58    +0.0   0.0   0.1687   0.1686    +0.0   0.1  pass
    M3       216125 112560     32.43     32.43    -0.0   0.0   0.1593   0.1592    +0.1   0.1  pass
    M4       202502  28316     18.28     18.28    -0.0   0.0   0.1917   0.1915    +0.1   0.1  pass
    M5        73899   8056     19.11     19.11    -0.0   0.0   0.1658   0.1650    +0.5   0.4  pass
    M6        65639   3192     11.90     11.90    -0.0   0.0   0.1799   0.1801    -0.1   0.6  pass
    M7         1801    251     12.56     12.56    -0.0   0.1   0.1531   0.1457    +5.1   2.0  FAIL
    mix      670339      -     24.48     24.48    -0.0     -   0.1733   0.1731    +0.1     -  placement, not held
    FAIL layer rc: M7: C estimate 0.1531 fF/um is +5.1% from extraction (0.1457), the limit is 5%

r19's M7 came out like r16's. Most of M7's wire is in about 30 nets of
20 to 85 um, nearly all of them the ring crossbar's winner data and bank
read data, and their C per um ranges from 0.10 to 0.23 fF/um as their
neighbours change. Over the five runs M7 reads 0.1457 to 0.1564 fF/um, a
standard deviation of 3.5% about their mean. Were the spread normal, about
one run in seven would land more than 5% from a centred figure; this is
an estimate from five runs. r19 was dumped and added to
the pool (779282c): M7 0.1517 fF/um, which reads r19 at +4.1% and r18 at
-2.7%. r20 is built with it.

r19 had no sign-off run, no own checks apart from the two above, and no
hand-off.
