r16: fitted layer figures from placement, clock leaves trimmed in the ECO
========================================================================

r16 is the first full run since release 1.0 with every change made after
it: the tree stage's branch-buffer move (64bff55), the routed ECO's clock
branch step (736f540) with a tolerance for the mean's own shift
(4a06910), and per-layer R and C fitted by least squares over every routed
signal net of r14 (44c24ce). Placement to detailed route ran in a clean
worktree of 44c24ce, with r14's synthesis and technology set-up copied in,
since their inputs are the same. The ECO and final stages then ran twice
on that routed database: first at 44c24ce (r16, first ECO), then at
105ec77 with a new clock leaf step (r16, second ECO). The flow of 105ec77
differs from 44c24ce's only in ``flow/eco.tcl`` and in two ECO settings
in ``flow/layout.mk`` that no earlier stage reads; a7a588e, where the
own checks and sign-off of the second ECO ran, changes only the layer RC
check and the plan after it.

Thread counts were r14's: placement and the tree on six, global route on
four, detailed route on twelve, ECO and final on eight.

Layer figures
-------------

The per-layer figures of ``flow/layer_rc.tcl`` were fitted on r14's routed
block. Against the figures that r14 itself used (from r08, measured on
nets with 90% of their wire on one layer), they put 7.5% more capacitance
into placement's single wire figure (0.1737 against 0.1616 fF/um) and 9%
more into the clock tree's, and over every routed signal net of r14 they
give the extracted R and C within 0.3% (the old figures gave 7.9% less C on
r08).

Placement to global route
-------------------------

Placement ended at +1.3 ps, TNS 0 (r14: -0.7 ps), at 52.9% of the L with
taps (52.3% in r14). The tree stage moved three branch buffers to the
centre of their loads::

    cts: clkbuf_3_0_0_point_clk moved 32.4 um to the centre of its loads, fed from a copy of clkbuf_0_point_clk
    cts: clkbuf_3_7_0_point_clk moved 32.1 um to the centre of its loads, fed from a copy of clkbuf_0_point_clk
    cts: clkbuf_5_15_0_core_clk_regs moved 51.3 um to the centre of its loads, fed from a copy of clkbuf_3_3_0_core_clk_regs

It set the branches with 57 delay buffers and expected every branch mean
within 11.8 ps of core_clk's. Hold repair placed 13,593 buffers in
function mode and 597 in shift mode. The tree ended at -2.1 ps, TNS
-6.0 ps, hold +19.0 ps. The clock skew check passed on the tree's
database at SS, FF and TT (registers +26.0 / -20.4 ps from the mean at SS,
branches within 8.9 ps).

Global route's first round found 2,114 slew and 3 capacitance violators
(3,335 buffers on 1,548 nets), the second 39 slew violators (77 buffers),
and hold repair placed 18 buffers. It ended at +0.3 ps, TNS 0, hold
+15.9 ps, with no overflow.

Detailed route
--------------

``make route THREADS=12``: 34,083 violations after the first pass, then
4,856, 3,554, 67, 11, 11 and none after the seventh, in 42 min 41 s of
routing at a peak of 39.2 GB. 704.9 mm of wire: M2 118.7 mm, M3 227.4,
M4 210.5, M5 79.6, M6 66.7, M7 2.1; 1,250,647 vias.

Extracted, the routed block read **-3.9 ps** at SS (TNS -15.4 ps), hold
+8.8 ps. r14, r13 and r15, estimated on r08's figures, read -34.7, -39.3
and -42.8 ps at the same point.

First ECO (44c24ce)
-------------------

The branch step swapped one feed buffer of lane 1's gate, whose branch had
come out at +15.4 ps at SS, to SLVT: +10.8 ps. Every other branch lay
within 11.0 ps (the point queue's at -10.6 ps). The setup repair made 7
swaps: +7.3 ps, TNS 0, hold +8.8 ps, and the routed step had nothing to
add. The final stage read the same.

Sign-off (``signoff run signoff/pemba_vsu.toml --record`` in the worktree
of 44c24ce, 21:50 to 22:18 UTC) gave SIGNOFF PASS, 28 checks, with setup
+7.26 ps, hold +8.75 ps (FF), IR drop 1.93% and 92.8 mW.

The own checks passed but for two:

- Clock skew, routed, at SS: one register of lane 1 at +32.6 ps from
  core_clk's mean, against 30 ps. Lane 1's branch spread over 41.2 ps
  (397.8 to 438.9 ps); the branch step had moved its mean, but not its
  late leaves. FF and TT passed, and so did the tree's database.
- Layer RC: M2's C +3.8% and M7's +8.8% were reported as too little wire
  to judge (see below).

The setup margin table passed with far smaller drops than in r14:

=========  ===========  ======  ==========  ====  ============================================
stage      margin (ps)  95th    worst drop  over  worst endpoint
=========  ===========  ======  ==========  ====  ============================================
placement  190          36.3    86.2        0     ``g_lane[1]...point_generator.row_data[45]``
tree       170          32.4    57.3        0     ``g_lane[0].u_lane.stitch_job[86]``
global     120          16.7    20.0        0     ``u_triangle_queue.storage[1][936]``
=========  ===========  ======  ==========  ====  ============================================

(r14: worst drops 120.0, 103.4 and 72.5 ps.) The extracted slacks of the
1,000 worst endpoints ran from +7.3 to +72.4 ps.

Second ECO (105ec77)
--------------------

The ECO gained a clock leaf step after the branch step: a register further
than 27 ps from its clock's mean at SS or FF gets the repeater on its
clock pin swapped one threshold voltage toward the mean, kept only if the
register comes closer and no branch or other register moves further past
its limit. Its first version (595faf1) stored its clock figures under the
name of the stage's cells-as-routed dict, and the stage's own guard then
failed it::

    Error: eco.tcl, 452 eco: 125049 changes are not threshold voltage swaps in place

With that fixed (105ec77), the step swapped eleven leaf buffers of lane 1
from LVT to SLVT, each kept, and brought the registers from up to +32.6 ps
at SS to +24.0 ps or less::

    eco: clock leaf g_lane\[1\].u_lane.u_stitcher.pending_remaining\[0\]_reg: clkbuf_leaf_9_g_lane\[1\].u_lane.clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, +32.6 to +23.9 ps at SS, kept
    ...
    eco: clock leaf g_lane\[1\].u_lane.u_stitcher.g_stream\[1\].entry_memory\[7\]\[14\]_reg: clkbuf_leaf_16_g_lane\[1\].u_lane.clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, +27.6 to +19.4 ps at SS, kept

The setup repair then made the same 7 swaps as before: 19 swaps in all,
+7.3 ps, TNS 0, hold +8.8 ps. The routed step had nothing to add, and
the final stage read +7.3 ps, TNS 0, hold +8.8 ps at both corners.

==============  =========  =========  =========  =======  ==========
stage           WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==============  =========  =========  =========  =======  ==========
placement       +1.3       0.0        +23.9      100,038  20,513.6
tree            -2.1       -0.006     +19.0      115,573  21,801.6
global          +0.3       0.0        +15.9      119,020  22,501.7
routed          -3.9       -0.015     +8.8       119,020  22,501.7
ECO, final      +7.3       0.0        +8.8       119,020  22,501.7
==============  =========  =========  =========  =======  ==========

Sign-off
~~~~~~~~

``signoff run signoff/pemba_vsu.toml --record`` in the worktree of
a7a588e with this layout in its ``build/``, 22:37 to 23:08 UTC::

    PASS  slack        36 of 36 items passed, 714 s
    PASS  clocks       16 of 16 items passed, 1354 s
    PASS  routing      6 of 6 items passed, 1792 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, structure, bench, design,
crossings, equiv, coverage, grid, mutants, gatesim, placement, lvs,
macros, power, electrical, parasitics, corners, drc, ir, rtl, constrained,
exceptions and sdc. Its figures are in ``runs/signoff.csv``:

=======================================  ===================================================
figure                                   value
=======================================  ===================================================
setup at SS, function mode               +7.26 ps (``edge_alloc_seq[1]`` to ``edge_oldest[3]``)
hold at FF (worst view)                  +8.75 ps (ring bank 3 data into its SRAM)
hold at SS, function and shift mode      +36.9 ps
register clock-pin slew at TT            36.0 ps (limit 60)
port-register skew, core_clk at SS       25.0 ps (limit 62.5)
data slew at SS                          286.2 ps (limit 320)
static IR drop                           1.93% of VDD (13.5 mV), 1.42% of VSS
power on the workload run at TT          92.8 mW (leakage 1.4 mW, clock 9.4 mW)
wire                                     704.9 mm, no open, short or rule violation
throughput, workload run                 0.954 triangles per lane per cycle
=======================================  ===================================================

Own checks
~~~~~~~~~~

``make -k own-checks SCAN_SHIFT_NETLIST=.../8_final.v THREADS=3`` on the
final layout, beside the sign-off run:

==================  ========  ===============================================
check               result    figure
==================  ========  ===============================================
four-state run      pass      no unknown control output after reset
read check          pass      every read of the twelve bench runs within
                              four cycles of its request
scan shift          pass      8 chains, 2,617 shifts on the final netlist
floorplan check     pass
chain check         pass
SLVT share          pass      3,835 of 119,020 cells (3.2%)
utilization         pass      52.58% at the floorplan, 52.42% placed,
                              57.50% routed
port-register       pass      SS and FF, tree and routed
clock skew          pass      SS, FF and TT, tree and routed
setup margin        pass      as for the first ECO (table above)
layer RC            fail      M2 and M7 too little wire to judge
==================  ========  ===============================================

Clock skew, core_clk's registers from its mean:

==================  ================  ================  ================
database            SS (ps)           FF (ps)           TT (ps)
==================  ================  ================  ================
tree stage          +26.0 / -20.4     +24.3 / -16.5     passes
routed, first ECO   +32.6 / -22.8     passes            passes
routed, second ECO  +26.5 / -22.7     +17.2 / -16.9     +20.5 / -19.4
==================  ================  ================  ================

Routed after the second ECO, every branch mean lies within 10.5 ps of
core_clk's at SS (the point queue's at -10.5 ps, lane 1's at +9.7 ps),
within 8.1 ps at FF and 9.3 ps at TT.

Layer RC on r16's routed block, against the figures fitted on r14 (the
check of a7a588e, with the robust standard error):

=====  ========  ======  ======  ======  ======  ====  ======  ======  ======  ====  ===============
layer  wire um   nets    R est   R rcx   R err   rse   C est   C rcx   C err   rse   verdict
                         ohm/um  ohm/um  %       %     fF/um   fF/um   %       %
=====  ========  ======  ======  ======  ======  ====  ======  ======  ======  ====  ===============
M2     110,429   13,664  31.60   31.58   +0.1    0.5   0.1664  0.1602  +3.8    4.0   too little wire
M3     216,536   15,034  32.08   32.08   -0.0    0.1   0.1591  0.1601  -0.7    1.2   pass
M4     203,198   14,513  18.30   18.30   -0.0    0.0   0.1933  0.1940  -0.4    0.4   pass
M5     74,724    7,049   19.03   19.03   +0.0    0.0   0.1714  0.1713  +0.1    0.9   pass
M6     65,608    2,792   11.94   11.95   -0.0    0.0   0.1770  0.1793  -1.3    0.9   pass
M7     2,028     151     12.56   12.55   +0.1    0.2   0.1565  0.1439  +8.8    6.6   too little wire
=====  ========  ======  ======  ======  ======  ====  ======  ======  ======  ====  ===============

(nets: routed signal nets of 10 um or more with wire on the layer.) M5,
which missed by 6.0% on r14, now lies within 0.1%, and M3 to M6 pass with
their 95% intervals inside 5%. M2's C reads +3.8%, but its robust error of
4.0% leaves the verdict open: most M2 wire sits on short nets that also
run on M3, so a fit by net separates the two poorly, and M2's fitted C has
moved from 0.1664 (r14) to 0.1644 (r15) and 0.1602 fF/um (r16). The
first ECO's own checks ran the check of 44c24ce, with the plain standard
error (1.2% on M2's C), and reported the same two layers. A measurement
by wire segment, from the extraction's own segments, would pin M2 down;
it was not tried.

The extracted slack before the ECO (-3.9 ps, against -34.7 ps on r14) and
the setup margin table (worst drops 86.2, 57.3 and 20.0 ps, against 120.0,
103.4 and 72.5 ps) show the fitted figures' gain at every stage.
