r15: branch buffer moved at the tree, clock branches trimmed in the ECO
=======================================================================

r15 takes r14's placement through the tree stage of 64bff55, which moves a
branch buffer that the tree builder left far from its leaves, and routes
it with r14's global and detailed route settings. Its ECO is that of
736f540, which swaps the threshold voltage of a drifted clock branch's
feed buffers before the setup repair; the script was laid into the
checkout of 64bff55 before the ECO started. The flow's layer figures are
still r08's (the new ones of 21a829d were not used). Thread counts as in
r14.

Tree and global route
---------------------

The stage moved one buffer, as in the trial on the same placement::

    cts: clkbuf_5_15_0_core_clk_regs moved 51.3 um to the centre of its loads, fed from a copy of clkbuf_3_3_0_core_clk_regs

Hold repair after the tree placed 13,803 buffers in function mode and 665
in shift mode (r14: 13,868 and 334). Setup after the tree was +1.0 ps and
hold +19.0 ps. Global route ended at +1.0 ps, TNS 0, hold +15.5 ps, with
no overflow; its first round found 1,980 slew violators (3,317 buffers on
1,548 nets), the second 40 (80 buffers), and hold repair placed 25
buffers.

Detailed route and ECO
----------------------

``make route THREADS=12``: 33,325 violations after the first pass, then
4,509, 3,540, 86, 9, 9 and none after the seventh, in 36 min 36 s of routing
at a peak of 39.1 GB. 702.5 mm of wire (M2 118.1 mm, M3 227.3, M4 209.3,
M5 78.7, M6 67.1, M7 2.1), 1,247,310 vias.

Extracted, the routed block read -42.8 ps at SS (TNS -2.44 ns), hold
+5.3 ps. The clock step then measured every branch against core_clk's
mean and swapped one feed buffer:

======================================  ===============  ===============
branch                                  SS (ps)          FF (ps)
======================================  ===============  ===============
``u_point_clock_gate``                  -14.7 to -7.1    -2.8 to +0.0
``u_patch_queue.g_entry[1]``            +15.6 to +14.8   +10.2 to +9.9
``u_patch_queue.g_entry[3]``            +15.7 to +14.9   +10.0 to +9.7
``g_lane[0]``                           -7.2 to -8.0     -4.0 to -4.3
other branches                          within 4.0       within 4.4
======================================  ===============  ===============

The point branch's first feed went from LVT to RVT. Each of the four feed
buffers of patch queue entries 1 and 3 was tried toward SLVT and brought
its branch to about +10 ps at SS, but the step took every one of them
back. Its rule keeps a swap only if no other branch already past the
12 ps limit ends further out, and the two entries, both past it, most
likely blocked each other: a swap on one moves core_clk's mean, and so
the other entry's offset, by a few hundredths of a picosecond. The log
names no culprit, so that is reasoning, not a reading. Both entries stay
within the check's 15 ps only by the shift of the mean that the point
swap gave. The rule needs a tolerance for such small moves. The setup
repair that followed made 79 swaps: +5.6 ps, TNS 0, hold +5.3 ps in both
modes, and the routed step had nothing to add. The final stage read
+5.6 ps and +5.3 ps.

==========  =========  =========  =========  =======  ==========
stage       WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==========  =========  =========  =========  =======  ==========
tree        +1.0       0.0        +19.0      115,582  21,779.4
global      +1.0       0.0        +15.5      119,015  22,482.3
routed      -42.8      -2.44      +5.3       119,015  22,482.3
ECO, final  +5.6       0.0        +5.3       119,015  22,482.3
==========  =========  =========  =========  =======  ==========

Own checks
----------

``make -k own-checks`` on the final layout: every check passes but layer
RC. The clock skew check passes for the first time on both databases:

==========================  ================  ================  ================
core_clk registers          SS (ps)           FF (ps)           TT (ps)
==========================  ================  ================  ================
tree stage (r14)            +43.9 / -22.8     +41.9 / -23.5     +42.7 / -23.3
tree stage (r15)            +27.3 / -22.5     +25.3 / -21.8     +24.2 / -22.0
routed (r14)                +25.1 / -26.6     +27.3 / -18.1     +26.7 / -19.5
routed (r15)                +20.6 / -22.2     +17.7 / -17.8     +18.8 / -18.6
==========================  ================  ================  ================

Routed, the branch means lie within 8.0 ps of core_clk's at SS but for
patch queue entries 1 and 3 (+14.8 and +14.9 ps), which pass the 15 ps
with nothing to spare. The setup margin table holds (worst drops 115.4,
89.7 and 73.9 ps), scan shift passes through all eight chains, SLVT is
3.3%.

Layer RC fails on three layers, against r08's figures::

    M2       109951     25      464     29.88     29.86    +0.1   0.1386   0.1296    +6.9  FAIL
    M5        73962    273     8716     19.12     19.10    +0.1   0.1567   0.1675    -6.5  FAIL
    M7         2007      3       72     12.53     12.79    -2.0   0.1470   0.1325   +11.0  FAIL

M5 misses as in r14. M2 read -2.9% in r14 and +6.9% here on the same
figure, with 23 and 25 nets measured (379 and 464 um): few nets run 90% of
their wire on M2, and the sample moves by about 10% between two runs whose
M2 wire differs by 0.3%. The measurement itself needs more M2 wire to be
stable before the figure can be held to 5% there; the per-layer figures
of 21a829d, taken from r14, would put M2 at -9% on r15.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml`` on the final layout, without
``--record``, since r15's checkout is 64bff55 with the ECO script of
736f540 laid in and so matches no commit. It compared its figures with
r14's record and passed::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=16864 wire_length_um=7.0248e+05 power_mw=92.752 period_ns=1.25
    setup_slack_ns=0.005595 hold_slack_ns=0.005349 ...
    SIGNOFF PASS pemba_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

r15 closes with more hold (+5.3 ps against +1.6 ps) and passes the clock
skew check, but it fails layer RC on three layers, and it is not built
from one commit, so release 1.0 stays r14. The next full run should start
from placement on a commit with the tree of 64bff55, the ECO of 736f540
and the layer figures of 21a829d, once the M2 measurement is settled.
