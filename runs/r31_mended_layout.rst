r31: the mended RTL laid out
============================

r31 is the layout of the RTL frozen at f66d5a7. It shares r30's
synthesis, placement, tree, global and detailed route and ECO swaps
(``runs/r30_clock_slew_eco.rst``), whose inputs 52f0d6b does not change,
and runs the routed ECO again from r30's ``7_eco.odb`` at 52f0d6b, with
the clock slew step off, then ``make final``. Sign-off's full run and
``make -k own-checks`` ran side by side on its final layout. The README's
picture (``doc/images/pemba_vsu_r31_final.png``) is drawn from its final
DEF by ``scripts/layout/layout_picture.py``.

Tree and routes
---------------

=============  =========  ========  =========  ==========================================
stage          WNS (ps)   TNS (ps)  hold (ps)  notes
=============  =========  ========  =========  ==========================================
placement      -1.2       -1.5      +23.8      79,997 cells after synthesis, 78,246 placed
clock tree     -0.2       -0.4      +9.3       698 entry gates, 4,565 and 49 hold buffers
global route   +0.7       0.0       +15.0      no overflow, 612 and 1 hold buffers
detailed       -17.3      -37.2     +5.4       0 violations, 40.6 min, peak 33.4 GB
ECO            +6.7       0.0       +5.4       61 threshold voltage swaps, nothing to
                                               route again
final          +6.7       0.0       +5.4       88,624 placed cells, flow's own extraction
=============  =========  ========  =========  ==========================================

With the step off, the routed ECO found 26 drivers of register clock pins
over 64 ps at SS and changed none. Its report counts 359 of 18,421 register
clock pins over 64 ps at SS, the worst 100.9 ps behind the point queue's
``g_slot[2].g_beat[6]`` entry gate.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml --record`` printed ``SIGNOFF FAIL
pemba_vsu (not signed off): 24 passed; failed: routing, drc; open:
clocks``::

    figures: bench_triangles=39584 bench_cycles=13581 bench_lanes=3 synth_cells=79997
    die_area_um2=47316 core_area_um2=46374 cell_area_um2=14325 wire_length_um=6.2366e+05
    power_mw=80.653 period_ns=1.25 setup_slack_ns=0.006715 hold_slack_ns=0.005356
    timed_endpoints=77154 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.97155
    fail pending/rule/M2.S.6: nothing fails under the pending row pemba_vsu:drc:rule/M2.S.6: remove the row
    fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row pemba_vsu:routing:rules/Corner_Spacing/M2: remove the row
    fail slew/func/TT: 92.308 ps (at most 60), u_point_queue.g_slot[2].g_beat[6].entry_word[36]_reg/CLK; 48 of 18421 pins over

The routing and DRC checks failed only on r28's pending rows, which no
longer match anything, and the rows were removed. ``signoff run --only
routing,drc,clocks`` on the same layout with the new list then gave
routing and DRC passes and clocks open (the listed slew row). Every other
check passed, among them LVS, equivalence, slack in both modes at every
corner, power, IR drop and the bench.

Setup's worst path runs from ``u_triangle_queue.current_reg`` to
``u_triangle_queue.hold_out[0]_reg`` at SS (+6.72 ps); hold's from
``u_edge_unit.u_table.g_entry[0].tag[15]_reg`` into ``tag[30]_reg``'s scan
input at FF (+5.36 ps). IR drop is 1.76% of VDD and 1.08% of VSS at ring
bank 2's SRAM. Power on the workload run at TT is 80.65 mW, of which
58.93 mW is the macros and 8.06 mW the clock network; the logic power is
21.72 mW.

The mutant check caught 26 of 30 in its general draw (one more proved
equivalent and one set aside) and 19 of 20 in its control draw. Its
survivors are numbers 21 (lane 2's generator ``busy``), 22
(``gen_empty[1]``), 24 (the edge-share table's recent-claim term), 30
(``accept`` as the condition that clears ``opened_ring``) and, in the
control draw, 91 (the stitcher's port ``favour`` kept on the chosen stream
instead of the other). The draw is not the one of 3a9f2ce's run that the
verification page describes.

=======================================  ===================  ===================  ===================
figure                                   release 1.4 (r23)    r28                  r31
=======================================  ===================  ===================  ===================
cells after synthesis                    103,797              79,087               79,997
placed cells after routing               118,994              86,651               88,624
cell area (um2)                          16,875               14,033               14,325
setup, sign-off (ps)                     +5.76                +5.76                +6.72
hold, sign-off (ps)                      +2.89                +5.71                +5.36
power (mW)                               92.857               80.164               80.653
logic power, power less macros (mW)      33.707               21.032               21.719
clock network (mW)                       9.458                7.584                8.060
IR drop                                  1.93%                1.77%                1.76%
wire length (mm)                         703.9                618.1                623.7
clock-pin slew at TT (ps)                36.5                 67.1                 92.3
workload, triangles per lane a cycle     0.954                0.957                0.972
=======================================  ===================  ===================  ===================

Logic power is 35.6% below release 1.4's on the workload run (17,138 ns
here against 17,459).

Own checks
----------

============================  ======  ===============================================================
check                         result  figure
============================  ======  ===============================================================
four-state run                pass
ring-buffer read              pass    every read four cycles from request, twelve runs
ring-buffer wait              fail    131,499 of 255,324 reads over four cycles from the ready row,
                                      worst 10
scan shift                    pass    8 chains, 2,652 shifts
floorplan, chains             pass    starting utilization 53.74%
SLVT share                    pass    4,128 of 88,624 cells
utilization                   pass
port clock                    pass    slow and fast, within 30 ps of the mean
clock skew, tree database     fail    branches up to +15.6 ps at SS, +17.5 ps at FF (the table's
                                      ``g_entry[52]`` tag gate), +15.6 ps at TT, against 15
clock skew, routed            pass    SS, FF and TT
layer RC                      fail    M7 capacitance -11.1% (3.3 mm of M7); M2 to M6 pass
setup margin                  fail    tree and global route pass; placement: 2 of 995 endpoints
                                      over 100 ps (worst a triangle queue word gate's enable,
                                      302.0 ps estimated, 106.8 ps extracted), 5 enables of split
                                      gates without an estimate
============================  ======  ===============================================================

Not done
--------

- ``runs/signoff.csv`` still holds release 1.4's figures, since r31 is not
  signed off. No ``--release`` run, hand-off or correlation table was made.
- The clock-pin slew at TT needs the slow entry gates split once routed,
  with each half's master chosen on routed parasitics, which r30's step
  did not do.
