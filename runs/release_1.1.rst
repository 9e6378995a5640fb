Release 1.1
===========

Release 1.1 of Pemba-VSU is the layout of run r16 (``runs/r16_layer_fit.rst``)
at commit a7a588e, on RTL bd77237. It follows release 1.0 (run r14,
87f2bd3), and differs from it in the flow only: the per-layer R and C are
fitted by least squares over every routed signal net of r14, the tree stage
moves a branch buffer that the tree builder left far from its leaves, and
the routed ECO brings drifted clock branches and late clock leaves back
toward their clock's mean by threshold-voltage swaps.

How it was built
----------------

Placement to detailed route ran in a clean worktree of 44c24ce with an
empty ``build/`` but for r14's synthesis and technology set-up, whose
inputs are unchanged since r14 (``make place``, ``cts``, ``grt``,
``route``; six, six, four and twelve threads). The ECO and final stages
ran at 105ec77 on that routed database (``make eco``, ``final``; eight
threads). 44c24ce and 105ec77 differ in ``flow/eco.tcl`` and in two ECO
settings of ``flow/layout.mk``, which no earlier stage reads; a7a588e
differs from 105ec77 in the layer RC check and the plan only. The two
halves of ``make signoff`` then ran side by side in the worktree at
a7a588e: the full sign-off run with ``--record``, and
``make -k own-checks`` on the final netlist. ``make handoff`` and
``make handoff-checks-bad`` then built and checked the hand-off views.
No single clean build of a7a588e from synthesis has been run.

Sign-off
--------

The full run (22:37 to 23:08 UTC) printed ``SIGNOFF PASS pemba_vsu: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Its figures are those of ``runs/signoff.csv`` and of the
README's targets table: setup +7.26 ps, hold +8.75 ps, 92.8 mW, 704.9 mm
of wire, 0.954 triangles per lane per cycle, 103,797 cells after
synthesis.

The release bars were then checked in a run of their own from the same
worktree (``signoff run signoff/pemba_vsu.toml --release``, 23:09 to
23:41 UTC), which compares every figure with the record::

    PASS  routing      6 of 6 items passed, 1846 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16884 wire_length_um=7.0488e+05
    power_mw=92.827 period_ns=1.25 setup_slack_ns=0.007262 hold_slack_ns=0.00875
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351
    SIGNOFF PASS pemba_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

Of the project's own checks, ten pass (four-state run, read check, scan
shift, floorplan and chain checks, SLVT share, utilization, port-register
clocks, clock skew and the setup margin table), and one fails, as the
README and ``signoff/pending`` say: layer RC, where M3 to M6 lie within
1.3% of the extraction and pass, but M2's capacitance (+3.8%, robust
standard error 4.0%) and M7 (2.0 mm of wire) are too little wire to judge
against 5%.

Hand-off
--------

``make handoff`` on r16's final layout built every view and passed every
check of it: the LEF abstract holds none of its 765 pin, 44 supply and
992 obstruction shapes in the notch; the stand-alone SDC of each mode and
corner gives the flow's worst slacks within 0.001 ps; the Liberty views
give the 2,748 flat port slacks at each corner within 0.002 ps.
``make handoff-checks-bad`` refused each bad case. The figures are in the
integration notes.
