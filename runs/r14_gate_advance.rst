r14: clock gates seen early at placement, routed and signed off
================================================================

The machine was replaced again and r13's build was lost with its sign-off
verdict. r14 rebuilt the flow from synthesis on 87f2bd3, which is r13's
flow with one change at placement: every clock gate's clock pin gets a
latency of -160 ps and every register's 0, so that placement times the gate
enables against the clock that the tree will give them. In r13 the patch
queue's gate enables read 300.7 ps at placement and 40.3 ps at global
route, 260 ps apart against placement's written margin of 190 ps, because
the tree reaches each gate 167 to 226 ps before the registers' mean at SS.

Thread counts were r13's: placement and the tree on six, global route on
four, detailed route on twelve, ECO and final on eight.

Placement to global route
-------------------------

Placement came out as r13's, cell for cell, apart from the orientation of
one cell. The repair left the gates alone, since their enables still had
140.7 ps (gate 3) and 153.3 ps (gate 1) of slack with the advance. The
tree matched r13 (+1.7 ps, hold +19.1 ps). Global route's first round
found 1,977 slew, 16 fan-out and 2 capacitance violators (3,285 buffers on
1,535 nets), the second 47 slew violators (94 buffers), and hold repair
placed 18 buffers. It ended at +0.5 ps, TNS 0, hold +15.3 ps, with no
overflow (M2 47.1%, M3 40.4%, M4 32.6% of their tracks).

Detailed route, ECO and final
-----------------------------

``make route THREADS=12``: 33,162 violations after the first pass, then
4,770, 3,626, 58, 8, 7, 7 and none after the eighth, in 39 min 23 s of
routing (43 minutes for the stage) at a peak of 39.2 GB. 702.4 mm of wire:
M2 118.3 mm, M3 227.1, M4 210.2, M5 78.6, M6 66.3, M7 1.9; 1,245,460 vias.

Extracted, the routed block read -34.7 ps at SS (TNS -2.03 ns), worst at
``u_triangle_queue.storage[1][1123]``. The ECO chose 72 threshold-voltage
swaps and applied them with every wire kept: +5.2 ps, TNS 0. Hold read
+1.6 ps in function and shift mode (``u_ring_crossbar.g_bank[3]`` data into
its SRAM), so the third step added nothing. As in r13, the router's
incremental session took one unchanged net's wire, which came back from
the DEF; 119,362 nets kept theirs exactly.

The final stage read +5.2 ps, TNS 0, hold +1.6 ps at both corners, with no
slew, capacitance or fan-out violator.

==========  =========  =========  =========  =======  ==========
stage       WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==========  =========  =========  =========  =======  ==========
placement   -0.7       -0.0007    +23.7      99,792   20,472.4
tree        +1.7       0.0        +19.1      115,312  21,759.2
global      +0.5       0.0        +15.3      118,723  22,456.9
routed      -34.7      -2.03      +1.6       118,723  22,456.9
ECO, final  +5.2       0.0        +1.6       118,723  22,456.9
==========  =========  =========  =========  =======  ==========

Setup margin table
------------------

The 1,000 worst routed endpoints (extracted slack +5.2 to +64.8 ps) against
each stage's estimate (``make setup-margin-check``):

=========  ===========  ======  ==========  ==========  ===================================
stage      margin (ps)  95th    worst drop  over        worst endpoint
=========  ===========  ======  ==========  ==========  ===================================
placement  190          51.7    120.0       0           u_triangle_queue.spare_data[112]
tree       170          42.6    103.4       0           tri_data[82]
global     120          37.0    72.5        0           u_triangle_queue.storage[0][1309]
=========  ===========  ======  ==========  ==========  ===================================

Placement's worst drop fell from 260.4 ps in r13 (against global route
there) to 120.0 ps against the extracted routes, and no gate enable is
among the worst.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml --record`` from a clean checkout of
87f2bd3 with the built layout in its ``build/`` (the first half of ``make
signoff``; the second half, the project's own checks, ran beside it as
below), 15:55 to 16:26 UTC:

::

    PASS  slack        36 of 36 items passed, 706 s
    PASS  electrical   13 of 13 items passed, 696 s
    PASS  clocks       16 of 16 items passed, 1361 s
    PASS  routing      6 of 6 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, structure, bench, grid, design,
crossings, equiv, coverage, placement, mutants, gatesim, lvs, macros,
power, parasitics, corners, drc, ir, rtl, constrained, exceptions and sdc.
Its figures, recorded in ``runs/signoff.csv``:

=======================================  ===================================================
figure                                   value
=======================================  ===================================================
setup at SS, function mode               +5.24 ps (``decoded[311]`` to ``decoded[138]``)
hold at FF (worst view)                  +1.62 ps (ring bank 3 data into its SRAM)
hold at SS, function mode                +30.1 ps
register clock-pin slew at TT            34.5 ps (limit 60)
port-register skew, core_clk at SS       25.5 ps (limit 62.5)
data slew at SS                          293.4 ps (limit 320)
static IR drop                           1.93% of VDD (13.5 mV), 1.42% of VSS
power on the workload run at TT          92.7 mW (leakage 1.4 mW)
wire                                     702.4 mm, 1,245,460 vias, no router marker
throughput, workload run                 0.954 triangles per lane per cycle
=======================================  ===================================================

Own checks
----------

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
SLVT share          pass      3,919 of 118,723 cells (3.3%)
utilization         pass      52.58% at the floorplan, 52.32% placed
port-register       pass      SS and FF, tree and routed
setup margin        pass      table above
clock skew          fail      tree stage: a register +43.9 ps after the
                              mean at SS (+41.9 FF, +42.7 TT); routed:
                              registers +25.1 / -26.6 ps at SS, but the
                              point queue's branch mean -15.7 ps at SS
layer RC            fail      M5 C -6.0%; M7 1,818 um, 4 nets and 91 um
                              measurable, too little to judge
==================  ========  ===============================================

The tree stage's late registers hang on one branch buffer of the ungated
tree that the tree builder put 51 um away from its nine leaves, to clear
an SRAM; the fix is in the tree stage since 64bff55 (run r15). The point
queue's branch was -8.1 ps on the tree's estimate and came out 7.6 ps
earlier once routed: its two feed buffers drive 88 um from the centre to
the gate, and the routed feed is faster than estimated. Branches are set
with whole delay buffers of about 27 ps, so any branch can sit up to 13.5
ps from the mean on the estimate, which leaves little for that drift.

Layer RC, the flow's figures (from r08) against OpenRCX of r14's routed
block:

=====  ========  =====  =======  ======  ======  ======  ======  ======  ======
layer  wire um   nets   meas um  R est   R rcx   R err   C est   C rcx   C err
                                 ohm/um  ohm/um  %       fF/um   fF/um   %
=====  ========  =====  =======  ======  ======  ======  ======  ======  ======
M2     110,256   23     379      29.88   29.86   +0.0    0.1386  0.1427  -2.9
M3     216,274   216    3,887    31.61   31.55   +0.2    0.1421  0.1434  -0.9
M4     202,929   1,190  25,818   18.21   18.23   -0.1    0.1823  0.1850  -1.5
M5     73,879    275    8,489    19.12   19.10   +0.1    0.1567  0.1667  -6.0
M6     65,309    387    14,999   11.98   11.98   +0.0    0.1702  0.1780  -4.4
M7     1,818     4      91       12.53   12.72   -1.5    0.1470  0.1389  +5.8
=====  ========  =====  =======  ======  ======  ======  ======  ======  ======

M5 carries more wire than in r08, whose extraction gave the flow's figures
(73.9 mm against 66.6 mm on the measured nets' layer totals), and its
capacitance per unit length came out 6.0% above the figure. R matches
within 0.2% on every layer.
