Release 1.2
===========

Release 1.2 of Pemba-VSU is the layout of run r18 (``runs/r18_clean_build.rst``),
built at commit 86e10ae on RTL bd77237. It follows release 1.1 (run r16,
a7a588e), and differs from it in the flow only: the per-layer R and C are
measured from OpenRCX's own segments on r16's routed block instead of
fitted over whole nets, the tree stage swaps the buffer of a late leaf to a
faster threshold voltage, and each layout stage runs at a pinned thread
count.

How it was built
----------------

A clone of 86e10ae with an empty ``build/`` (a link to an empty folder),
then ``make final`` and ``make signoff`` in it. Each layout stage ran at
the thread count that ``flow/settings.mk`` pins: six to the tree, four for
global route, twelve for detailed route, eight for the ECO and final.
Synthesis and placement came out byte for byte as in r17, an earlier clean
build of 56087cb whose flow differs only in the tree stage. The commits
after 86e10ae that carry this record change documents, run records,
``runs/signoff.csv`` and ``signoff/pending`` only.

Sign-off
--------

``make signoff`` ran the full sign-off run (02:58 to 03:25 UTC), which
printed ``SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures are those of
``runs/signoff.csv`` and of the README's targets table: setup +5.74 ps,
hold +2.90 ps, 92.8 mW, 703.2 mm of wire, 0.954 triangles per lane per
cycle, 103,797 cells after synthesis.

The release bars were then checked in a run of their own from the same
checkout (``signoff run signoff/pemba_vsu.toml --release``, 03:25 to
03:54 UTC), which compares every figure with the record::

    PASS  routing      6 of 6 items passed, 1773 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16875 wire_length_um=7.0319e+05
    power_mw=92.8 period_ns=1.25 setup_slack_ns=0.005736 hold_slack_ns=0.002895
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351
    SIGNOFF PASS pemba_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What ``make signoff`` printed agrees with the README's targets table.

Own checks
----------

``make signoff`` went on to ``make -k own-checks`` on the same layout.
Eleven pass (four-state run, read check, scan shift, floorplan and chain
checks, SLVT share, utilization, port-register clocks, clock skew and the
setup margin table), and one fails, as the README and ``signoff/pending``
say: layer RC, where M2 to M6 lie within 0.9% of the extraction but M7's
capacitance reads 6.4% low on 1.8 mm of wire. ``make signoff`` therefore
ended with an error after sign-off had passed.

Hand-off
--------

``make handoff`` on r18's final layout built every view and passed every
check of it: the LEF abstract holds none of its 765 pin, 44 supply and
992 obstruction shapes in the notch; the stand-alone SDC of each mode and
corner gives the flow's worst slacks within 0.001 ps; the Liberty views
give the 2,748 flat port slacks at each corner within 0.002 ps.
``make handoff-checks-bad`` refused each bad case. The figures are in the
integration notes.

Against release 1.1
-------------------

Setup is 1.5 ps thinner (+5.74 against +7.26 ps) and hold 5.9 ps thinner
(+2.90 against +8.75 ps, at the same place: ring bank 3's data into its
SRAM at FF, whose timing model is typical only). Release 1.1 could not be
rebuilt by one ``make`` from its commit, since it was built in two parts;
release 1.2 can.
