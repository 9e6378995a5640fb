Release 1.3
===========

Release 1.3 of Pemba-VSU is the layout of run r21 (``runs/r21_far_leaf_copy.rst``),
built at commit 62d86e9 on RTL bd77237. It follows release 1.2 (run r18,
86e10ae), and differs from it in the flow only: the per-layer R and C are
pooled over the routed runs r14, r15, r16, r18 and r19 instead of taken
from r16 alone, and the tree stage feeds a late leaf that hangs more than
the buffer distance from its buffer from a copy of that buffer.

How it was built
----------------

A clone of 62d86e9 with an empty ``build/`` (a link to an empty folder),
then ``make final`` and ``make -j4 signoff`` in it. Each layout stage ran
at the thread count that ``flow/settings.mk`` pins: six to the tree, four
for global route, twelve for detailed route, eight for the ECO and final.
``-j4`` lets the own checks that ``make signoff`` runs after sign-off run
four at a time; sign-off's own run is the same either way. The commits
after 62d86e9 that carry this record change documents, run records,
``runs/signoff.csv`` and ``signoff/pending`` only.

Sign-off
--------

``make -j4 signoff`` ran the full sign-off run (09:13 to 09:38 UTC), which
printed ``SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures are those of
``runs/signoff.csv`` and of the README's targets table::

    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16875 wire_length_um=7.0381e+05
    power_mw=92.859 period_ns=1.25 setup_slack_ns=0.006645 hold_slack_ns=0.002829
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351

Every check passed: lock, size, structure, bench, crossings, design,
equiv, coverage, gatesim, grid, mutants (the same four survivors), lvs,
placement, macros, power, electrical, parasitics, drc, slack, corners, ir,
rtl, constrained, clocks, exceptions, sdc, routing and goals. Setup's worst
path runs from ``u_edge_unit.is_triangle_reg`` to
``u_edge_unit.gather[127]_reg`` at SS (+6.65 ps); hold's from ring bank
3's data register into its SRAM's ``wd_in[29]`` at FF (+2.83 ps), the same
place as in r18. IR drop 1.93% of VDD (13.5 mV at ring bank 3's SRAM),
1.42% of VSS; 92.9 mW on the workload run; worst data slew 287.5 ps at SS;
register clock-pin slew 36.5 ps at TT; port-register skew 19.7 ps at SS.

The release bars were then checked in a run of their own from the same
checkout (``signoff run signoff/pemba_vsu.toml --release``, 09:39 to
10:12 UTC), which compares every figure with the record::

    PASS  routing      6 of 6 items passed, 1960 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pemba_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What ``make -j4 signoff`` printed agrees with the README's targets table.

Own checks
----------

``make -j4 signoff`` went on to ``make -k own-checks`` on the same layout,
and all twelve passed: four-state run, read check, scan shift, floorplan
and chain checks, SLVT share, utilization, port-register clocks, clock
skew (on the tree's database and routed, at SS, FF and TT), layer RC
(every signal layer within 0.7% of the extraction, M7 -0.1%) and the setup
margin table. ``make -j4 signoff`` ended with exit status 0, and
``signoff/pending`` is empty.

Hand-off
--------

``make handoff`` on r21's final layout built every view and passed every
check of it: the LEF abstract holds none of its 765 pin, 44 supply and
992 obstruction shapes in the notch; the stand-alone SDC of each mode and
corner gives the flow's worst slacks within 0.001 ps; the Liberty views
give the 2,748 flat port slacks at each corner within 0.002 ps.
``make handoff-checks-bad`` refused each bad case. The figures are in the
integration notes.

Against release 1.2
-------------------

Setup is 0.9 ps wider (+6.65 against +5.74 ps) and hold 0.07 ps thinner
(+2.83 against +2.90 ps, at the same place: ring bank 3's data into its
SRAM at FF, whose timing model is typical only). The routed block read
+1.5 ps before the ECO (r18: -1.8 ps), and the ECO made three swaps
(r18: four). The tree's worst register came 20.7 ps after core_clk's mean
at SS and 23.8 ps at FF (r18: 25.2 and 29.2 ps). M7's capacitance, which
r18 read 6.4% below the extraction, now reads 0.1% from it.

Rebuilt by a plain make signoff
-------------------------------

Run r22 (``runs/r22_plain_signoff.rst``) ran ``make signoff`` alone in an
empty clone of 4193d96, the tagged commit, in 2 h 28 min. Its databases
from placement to the ECO, its final DEF and its netlist are byte for byte
r21's, the recorded sign-off run gave SIGNOFF PASS with the same figures,
and every own check passed, so ``make signoff`` ended with exit status 0.
