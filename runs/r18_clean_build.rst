r18: a clean build with the layer figures by segment and late leaves swapped in the tree
========================================================================================

r18 is a build from an empty checkout: a clone of 86e10ae with an empty
``build/``, built by ``make final`` at the pinned stage threads (six
threads to the tree, four for global route, twelve for detailed route,
eight for the ECO and final), then ``make signoff`` in the same checkout.
It carries the layer figures measured by segment on r16 (90777b2) and the
tree stage's late leaf swaps (86e10ae). Synthesis and placement came out
byte for byte as in r17, a clean build of 56087cb.

Placement to global route
-------------------------

The tree stage swapped 34 leaf buffers from LVT to SLVT, among them the two
point queue leaves that had failed r17's tree (+35.6 and +34.5 ps at SS
before the swap). The clock skew check then passed on the tree's database
at every corner: registers +25.2 / -21.0 ps from core_clk's mean at SS,
+29.2 / -17.7 at FF and +27.1 / -17.9 at TT, branch means within 7.1 ps.

Global route found 2,135 slew and 12 fanout violators in its first round
(3,364 buffers on 1,562 nets) and 46 in its second (91 buffers), placed 20
hold buffers, and ended with no overflow.

Detailed route
--------------

33,906 violations after the first pass, then 4,712, 3,392, 124, 10, 1, 1
and none, in 35 min 40 s at a peak of 38.6 GB. 703.2 mm of wire: M2
118.8 mm, M3 226.7, M4 210.4, M5 79.6, M6 65.8, M7 1.8; 1,248,832 vias.
Extracted, the routed block read -1.8 ps at SS (TNS -6.0 ps), hold +2.9 ps
(r16: -3.9 ps and +8.8 ps).

ECO and final
-------------

The branch step swapped lane 1's first feed buffer to SLVT (+15.3 to
+10.9 ps at SS); no register lay further than 27 ps from its clock's mean,
so the leaf step had nothing to do. The setup repair chose three swaps,
applied with every wire kept: +5.7 ps, TNS 0, hold +2.9 ps (FF, ring bank
3's data into its SRAM). The routed step had nothing to add, and the final
stage read the same.

==============  =========  =========  =========  =======  ==========
stage           WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==============  =========  =========  =========  =======  ==========
placement       -1.6       -0.003     +23.9      100,024  20,510.7
tree            -7.1       -0.010     +18.6      115,433  21,787.4
global          +0.7       0.0        +16.5      118,920  22,492.5
routed          -1.8       -0.006     +2.9       118,920  22,492.5
ECO, final      +5.7       0.0        +2.9       118,920  22,492.5
==============  =========  =========  =========  =======  ==========

Layer RC
--------

``make layer-rc-check`` on r18's ``7_route.odb``::

    layer   wire um   nets     R est     R rcx   R err    se    C est    C rcx   C err    se  verdict
    M2       110588 112379     31.58     31.58    +0.0   0.0   0.1687   0.1685    +0.1   0.1  pass
    M3       215781 112594     32.43     32.43    -0.0   0.0   0.1594   0.1592    +0.1   0.1  pass
    M4       203063  28366     18.28     18.28    +0.0   0.0   0.1919   0.1917    +0.1   0.1  pass
    M5        74832   8110     19.11     19.11    -0.0   0.0   0.1659   0.1660    -0.1   0.4  pass
    M6        64933   3186     11.90     11.90    -0.0   0.0   0.1808   0.1791    +0.9   0.6  pass
    M7         1781    249     12.56     12.56    -0.0   0.1   0.1459   0.1559    -6.4   2.7  FAIL
    mix      670977      -     24.47     24.48    -0.0     -   0.1735   0.1732    +0.2     -  placement, not held
    FAIL layer rc: M7: C estimate 0.1459 fF/um is -6.4% from extraction (0.1559), the limit is 5%

M2 to M6 lie within 0.9% of the extraction in R and C. M7 carries 1.8 mm
on 249 nets, and its C per um moved from 0.1459 fF/um on r16 to 0.1559 on
r18, 6.8% on nearly the same routing, with a standard error over the nets
of 2.3 to 2.7% in each run: a figure taken from one run's M7 misses the
next by about as much as the limit. This is the fourth measurement of the
layer figures, after the 90% measurement on r08 and r14 and the
least-squares fit on r16, so layer RC stays pending with r18's figures.
Figures pooled over several routed runs were not tried.

Sign-off
--------

``make signoff`` in the clean checkout ran the full sign-off run with
``--record`` (02:58 to 03:25 UTC)::

    PASS  slack        36 of 36 items passed, 669 s
    PASS  clocks       16 of 16 items passed, 1228 s
    PASS  routing      6 of 6 items passed, 1599 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16875 wire_length_um=7.0319e+05
    power_mw=92.8 period_ns=1.25 setup_slack_ns=0.005736 hold_slack_ns=0.002895
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351
    SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, structure, placement, bench,
design, crossings, equiv, coverage, mutants (the same four survivors),
gatesim, lvs, grid, macros, parasitics, electrical, corners, drc, power,
ir, rtl, constrained, exceptions and sdc. Setup's worst path runs from
``edge_task_tag_reg`` to ``u_ring_scheduler.record[1][106]_reg`` at SS
(+5.74 ps); hold's from ring bank 3's data register into its SRAM's
``wd_in[4]`` at FF (+2.90 ps), the same place as in r16 (+8.75 ps). IR drop
1.93% of VDD (13.5 mV at ring bank 3's SRAM), 1.42% of VSS; 92.8 mW on the
workload run, 1.4 mW leakage; worst data slew 274.9 ps at SS; register
clock-pin slew 34.9 ps at TT; port-register skew 23.6 ps.

Own checks
----------

``make signoff`` then ran ``make -k own-checks`` on the same layout:

==================  ========  ===================================================
check               result    figures
==================  ========  ===================================================
four-state run      pass      no unknown control output after reset
read check          pass      every read of the twelve bench runs in four cycles
scan shift          pass      8 chains, 2,617 shifts on the final netlist
floorplan check     pass      52.58% at the floorplan
chain check         pass      chains on the final layout (floorplan check with its chains)
SLVT share          pass      3.3% (3,881 of 118,920 cells)
utilization         pass      52.58% at the floorplan; 52.42% placed, 57.48% routed
port clocks         pass      within 30 ps of the mean at SS and FF
clock skew          pass      tree +25.2 / -21.0 ps at SS, +29.2 / -17.7 at FF,
                              +27.1 / -17.9 at TT; routed +26.9 / -22.7 at SS,
                              +20.6 / -17.1 at FF, +20.3 / -19.1 at TT;
                              branch means within 10.9 ps
layer RC            FAIL      M7 C -6.4% (above)
setup margin        pass      worst drops 60.9, 55.0 and 20.5 ps
==================  ========  ===================================================

So ``make signoff`` ended with an error, on layer RC alone. The setup
margin table, for the 1,000 worst routed endpoints (+5.7 to +74.6 ps)::

    stage   margin  listed  median    95th  worst drop  mean drop  over  worst endpoint
    place    190.0    1000   -14.2    32.5        60.9      -12.7     0  g_lane[2].u_lane.u_stitcher.g_stream[1].key_index[2]_reg/D
    cts      170.0    1000   -16.7    20.9        55.0      -17.8     0  g_lane[0].u_lane.stitch_job[85]_reg/D
    grt      120.0    1000    -9.3    10.1        20.5       -9.7     0  u_triangle_queue.storage[0][982]_reg/D

Hand-off
--------

``make handoff`` built every view from r18's final layout and passed each
check: no pin, supply or obstruction shape in the notch (0 of 765, 44 and
992); the stand-alone SDC of each mode and corner gives the flow's worst
slacks within 0.001 ps; the Liberty views give the 2,748 flat port slacks
at each corner within 0.002 ps. ``make handoff-checks-bad`` refused each
bad case.
