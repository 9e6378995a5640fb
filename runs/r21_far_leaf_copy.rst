r21: a clean build with the five-run layer figures and the far-leaf copy
=========================================================================

r21 is a build from an empty checkout: a clone of 62d86e9 with an empty
``build/``, built by ``make final`` at the pinned stage threads (six
threads to the tree, four for global route, twelve for detailed route,
eight for the ECO and final), then ``make -j4 signoff`` in the same
checkout. Against r18 (release 1.2) it carries the layer figures pooled
over the routed runs r14, r15, r16, r18 and r19 (779282c) and the tree
stage's far-leaf copy (62d86e9), which r20's tree called for.

Placement to global route
-------------------------

Placement read as r20's (the layer figures are the same). The tree stage
fed the point queue's leaves 8 and 9 from a copy of
``clkbuf_3_1_0_point_clk`` placed 58.6 um from its driver, as it had on
r20's placement, and then swapped 30 late leaf buffers to SLVT. The clock
skew check on the tree's database passed at every corner: core_clk's
registers +20.7 / -20.5 ps from the mean at SS, +23.8 / -16.8 at FF and
+21.7 / -17.0 at TT. Global route found 2,124 slew and 8 fanout violators
in its first round (3,315 buffers on 1,545 nets) and 43 in its second
(85 buffers), placed 19 hold buffers, and ended with no overflow.

Detailed route
--------------

34,269 violations after the first pass, then 4,704, 3,595, 106 and none,
in 36 min 12 s at a peak of 39.2 GB. 703.8 mm of wire: M2 118.9 mm, M3
227.1, M4 211.2, M5 79.1, M6 65.2, M7 2.3; 1,249,799 vias. Extracted, the
routed block read +1.5 ps at SS, TNS 0, hold +2.8 ps, where r18 had read
-1.8 ps and r19 -18.8 ps before their ECOs.

ECO and final
-------------

The branch step swapped lane 1's feed toward the mean (+13.8 to +9.3 ps at
SS); no register lay further than 27 ps from its clock's mean, so the leaf
step had nothing to do. The setup repair chose three threshold-voltage
swaps, applied with every wire kept: +6.6 ps, TNS 0, hold +2.8 ps.

==============  =========  =========  =========  =======  ==========
stage           WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==============  =========  =========  =========  =======  ==========
placement       -1.3       -0.002     +23.9      100,026  20,510.5
tree            -9.8       -0.036     +18.7      115,562  21,798.8
global          +0.7       0.0        +15.5      118,998  22,493.3
routed          +1.5       0.0        +2.8       118,998  22,493.3
ECO, final      +6.6       0.0        +2.8       118,998  22,493.3
==============  =========  =========  =========  =======  ==========

Layer RC
--------

The layer RC check on r21's ``7_route.odb``::

    layer   wire um   nets     R est     R rcx   R err    se    C est    C rcx   C err    se  verdict
    M2       110630 112341     31.58     31.58    +0.0   0.0   0.1687   0.1687    -0.0   0.1  pass
    M3       216222 112673     32.43     32.43    -0.0   0.0   0.1593   0.1593    +0.0   0.1  pass
    M4       203720  28447     18.28     18.28    +0.0   0.0   0.1916   0.1919    -0.1   0.1  pass
    M5        74290   8212     19.11     19.11    -0.0   0.0   0.1657   0.1645    +0.7   0.4  pass
    M6        64400   3177     11.90     11.90    -0.0   0.0   0.1799   0.1806    -0.4   0.6  pass
    M7         2216    262     12.56     12.55    +0.0   0.0   0.1517   0.1519    -0.1   3.0  pass
    mix      671478      -     24.48     24.49    -0.0     -   0.1733   0.1733    -0.0     -  placement, not held
    layer rc check: passed, M2, M3, M4, M5, M6, M7 within 5.0% of extraction

Every signal layer lies within 0.7% of the extraction in R and C. M7
carries 2.2 mm on 262 nets, and its C per um (0.1519 fF/um) came out
between the two groups of earlier runs (0.1457 to 0.1459 on r16 and r19,
0.1550 to 0.1564 on r14, r15 and r18), within 0.1% of the five-run pool.

Sign-off
--------

``make -j4 signoff`` in the clean checkout ran the full sign-off run with
``--record`` (09:13 to 09:38 UTC)::

    PASS  slack        36 of 36 items passed, 735 s
    PASS  clocks       16 of 16 items passed, 1243 s
    PASS  routing      6 of 6 items passed, 1529 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16875 wire_length_um=7.0381e+05
    power_mw=92.859 period_ns=1.25 setup_slack_ns=0.006645 hold_slack_ns=0.002829
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351
    SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, structure, bench, crossings,
design, equiv, coverage, gatesim, grid, mutants (the same four survivors),
lvs, placement, macros, power, electrical, parasitics, drc, corners, ir,
rtl, constrained, exceptions and sdc. Setup's worst path runs from
``u_edge_unit.is_triangle_reg`` to ``u_edge_unit.gather[127]_reg`` at SS
(+6.65 ps); hold's from ring bank 3's data register into its SRAM's
``wd_in[29]`` at FF (+2.83 ps). Shift-mode hold at SS reads +30.9 ps, the
same as the hand-off's shift SDC. IR drop 1.93% of VDD (13.5 mV at ring
bank 3's SRAM), 1.42% of VSS; 92.9 mW on the workload run, 1.4 mW
leakage; worst data slew 287.5 ps at SS; register clock-pin slew 36.5 ps
at TT; port-register skew 19.7 ps at SS.

Own checks
----------

``make -j4 signoff`` then ran ``make -k own-checks`` on the same layout,
four at a time, and ended with exit status 0:

==================  ========  ===================================================
check               result    figures
==================  ========  ===================================================
four-state run      pass      no unknown control output after reset
read check          pass      every read of the twelve bench runs in four cycles
scan shift          pass      8 chains, 2,617 shifts on the final netlist
floorplan check     pass      52.58% at the floorplan
chain check         pass      chains on the final layout (floorplan check with its chains)
SLVT share          pass      3.3% (3,905 of 118,998 cells)
utilization         pass      52.58% at the floorplan; 52.41% placed, 57.48% routed
port clocks         pass      within 30 ps of the mean at SS and FF, tree and routed
clock skew          pass      tree +20.7 / -20.5 ps at SS, +23.8 / -16.8 at FF,
                              +21.7 / -17.0 at TT; routed +26.3 / -22.4 at SS,
                              +18.6 / -16.4 at FF, +21.5 / -17.5 at TT;
                              branch means within 11.8 ps
layer RC            pass      every signal layer within 0.7% (above)
setup margin        pass      worst drops 82.6, 50.6 and 53.1 ps
==================  ========  ===================================================

The setup margin table, for the 1,000 worst routed endpoints (+6.6 to
+68.2 ps)::

    stage   margin  listed  median    95th  worst drop  mean drop  over  worst endpoint
    place    190.0    1000   -12.6    37.2        82.6       -8.5     0  g_lane[1].u_lane.u_point_generator.row_data[45]_reg/D
    cts      170.0    1000   -16.8    22.1        50.6      -15.3     0  tri_data[45]_reg/D
    grt      120.0    1000    -5.2    45.9        53.1       -0.9     0  u_triangle_queue.storage[1][138]_reg/D

Hand-off
--------

``make handoff`` built every view from r21's final layout and passed each
check: no pin, supply or obstruction shape in the notch (0 of 765, 44 and
992); the stand-alone SDC of each mode and corner gives the flow's worst
slacks within 0.001 ps; the Liberty views give the 2,748 flat port slacks
at each corner within 0.002 ps. ``make handoff-checks-bad`` refused each
bad case.
