Release 1.0
===========

Release 1.0 of Pemba-VSU is the layout of run r14, built from commit
87f2bd3 on RTL bd77237. The build ran in a clean checkout of that commit
with an empty ``build/``, stage by stage with the thread counts of the run
record (``make place``, ``cts``, ``grt``, ``route``, ``eco``, ``final``),
and then the two halves of ``make signoff`` side by side: the full sign-off
run with ``--record``, and ``make -k own-checks`` on the final netlist.
``make handoff`` then built and checked the hand-off views.

Sign-off
--------

The full run printed ``SIGNOFF PASS pemba_vsu: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with these figures::

    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16839 wire_length_um=7.0243e+05
    power_mw=92.699 period_ns=1.25 setup_slack_ns=0.005238 hold_slack_ns=0.001624
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351

They are the figures of ``runs/signoff.csv`` and of the README's targets
table: setup +5.24 ps, hold +1.62 ps, 92.7 mW, 702.4 mm of wire, 0.954
triangles per lane per cycle, 103,797 cells after synthesis.

The release bars were then checked in a run of their own from the same
checkout (``signoff run signoff/pemba_vsu.toml --release``, 16:29 to
16:59 UTC), which compares every figure with the record::

    PASS  routing      6 of 6 items passed, 1801 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pemba_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run.

Own checks
----------

Of the project's own checks, nine pass (four-state run, read check, scan
shift, floorplan and chain checks, SLVT share, utilization, port-register
clocks and the setup margin table), and two fail, as the README and
``signoff/pending`` say:

- clock skew: the point queue's branch mean is -15.7 ps from core_clk's
  at SS on the routed layout (limit 15 ps), and the tree stage's estimate
  puts a register +43.9 ps after the mean (limit 30 ps);
- layer RC: M5's capacitance reads 6.0% above the flow's figure (limit 5%),
  and M7 has too little wire to judge.

Hand-off views
--------------

``make handoff`` on the final layout ended with every check passing::

    check abstract: .../pemba_vsu.lef passed, no pin, supply or obstruction shape in the notch
    check sdc: func mode at slow matches the flow within 0.1 ps
    check sdc: func mode at fast matches the flow within 0.1 ps
    check sdc: shift mode at slow matches the flow within 0.1 ps
    check sdc: shift mode at fast matches the flow within 0.1 ps
    check view: the timing view gives the flat port slacks at slow within 0.1 ps
    check view: the timing view gives the flat port slacks at fast within 0.1 ps

The views are built into ``build/handoff/`` and are not committed; the
integration notes give their figures.

Rebuilding
----------

The router and the repairs give the same result only at the same thread
count, so release 1.0 is rebuilt from a checkout of 87f2bd3 with::

    make place THREADS=6
    make cts THREADS=6
    make grt THREADS=4
    make route THREADS=12
    make eco THREADS=8
    make final THREADS=8
    make signoff THREADS=3
    make handoff THREADS=3

The detailed route peaked at 39.2 GB. Against r13, which ran the same
stages on the commit before, r14's placement differed only in one cell's
orientation, yet the routed block read -34.7 ps before the ECO where r13
read -39.3 ps, so a rebuild on another thread count or commit is a new run.
