Release 1.4
===========

Release 1.4 of Pemba-VSU is the layout of run r23
(``runs/r23_shift_reference.rst``), built at commit a13445b on RTL
bd77237. It follows release 1.3 (run r21, 62d86e9) and differs from it
in the shift constraints only: the shift SDC takes the clock arrivals
that its port budgets count from before it holds ``scan_en``, so the
flow, the hand-off and sign-off take the same reference registers.
Commit 6753a34, also in it, changes how two own checks open their
database and none of their reports.

How it was built
----------------

A clone of a13445b with an empty ``build/`` (a link to an empty folder),
then ``make grt`` and ``make signoff`` in it, each layout stage at the
thread count that ``flow/settings.mk`` pins. The first detailed route ran
beside another run's sign-off and was killed for memory, and the second
``make signoff`` went on from the global route that the first had left.
The commits after a13445b that carry this record change documents, run
records and ``runs/signoff.csv`` only.

Sign-off
--------

``make signoff`` ran the full sign-off run (13:36 to 14:00 UTC), which
printed ``SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures are those of
``runs/signoff.csv`` and of the README's targets table::

    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16875 wire_length_um=7.0393e+05
    power_mw=92.857 period_ns=1.25 setup_slack_ns=0.005756 hold_slack_ns=0.002892
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351

Every check passed: lock, size, structure, bench, crossings, design,
equiv, coverage, gatesim, grid, mutants (the same four survivors), lvs,
placement, macros, power, electrical, parasitics, drc, slack, corners, ir,
rtl, constrained, clocks, exceptions, sdc, routing and goals. Setup's worst
path runs from ``g_lane[2].u_lane.gen_done_reg`` to
``g_lane[1].u_lane.u_point_generator.row_data[6]_reg`` at SS (+5.76 ps);
hold's from ring bank 3's data register into its SRAM's ``wd_in[29]`` at
FF (+2.89 ps). IR drop 1.93% of VDD, 1.42% of VSS; 92.9 mW on the
workload run; worst data slew 287.5 ps at SS; register clock-pin slew
36.5 ps at TT; port-register skew 19.6 ps at SS.

The release bars were then checked in a run of their own from the same
checkout (``signoff run signoff/pemba_vsu.toml --release``, 14:00 to
14:25 UTC), which compares every figure with the record::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pemba_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What ``make signoff`` printed agrees with the README's targets table.

Own checks and hand-off
-----------------------

``make signoff`` went on to ``make -k own-checks`` on the same layout, and
every one passed (the table is in the run record), so it ended with exit
status 0, and ``signoff/pending`` is empty. ``make handoff`` built every
view and passed every check of it, and ``make handoff-checks-bad`` refused
all four bad cases. The figures are in the integration notes.

Against release 1.3
-------------------

Setup is 0.9 ps thinner (+5.76 against +6.65 ps) and hold 0.06 ps wider
(+2.89 against +2.83 ps, at the same SRAM input at FF, whose timing model
is typical only). Shift-mode hold at SS reads +30.5 ps in sign-off and in
the hand-off's shift SDC alike, and every session now picks the same
reference register at a corner in both modes.
