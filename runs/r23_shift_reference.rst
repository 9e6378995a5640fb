r23: shift-mode arrivals taken before scan_en is held
=====================================================

r23 is a clean build of a13445b, which changes only the shift constraints
and the hand-off's arrivals script against release 1.3. A clone with an
empty ``build/`` ran ``make grt`` and then ``make signoff`` at the pinned
stage threads.

Cause
-----

The shift SDC held ``scan_en`` at its port before it sourced the sign-off
helper, so the helper's ``at_mean_arrival`` ranked the registers with
every clock gate's test enable already at 1. OpenSTA passes no clock
through the kit's gate in that state, so in the flow's sessions and in the
hand-off's the mean covered the ungated registers only. Sign-off's copy
of the sequential Liberty has the gate's clock arc without its ``when``
condition, so its shift sessions clock all 18,180 sinks and pick the same
registers as function mode. On r21 the two sets differed:

=====  ======  ============================================  =========================================================
mode   corner  flow and hand-off before                      sign-off
=====  ======  ============================================  =========================================================
shift  SS      ``u_ring_crossbar.g_bank[2].data[29]_reg``    ``u_triangle_queue.storage[0][1240]_reg``
shift  FF      ``u_ring_crossbar.g_bank[6].address[7]_reg``  ``u_triangle_queue.g_slots[0].g_vertex[1].vertex[2]_reg``
=====  ======  ============================================  =========================================================

Read on r21's final layout with the arrivals taken first, the flow's
shift sessions picked sign-off's registers at both corners, for core_clk
and apb_clk alike.

Fix
---

The shift SDC now takes its two arrivals and only then holds ``scan_en``.
The hand-off's arrivals script asks for the registers again once the
constant sits on the scan flops' enables, and fails unless each is the
register that the SDC took. Its bad case holds ``scan_en`` ahead of the
arrivals and is refused with::

    clock arrivals: apb_clk now reaches apb_prdata[0]_reg/CLK nearest its mean, the SDC took u_config_sync.u_ready_sync.stage1_reg/CLK

Flow
----

Placement is r21's (same bytes). At the tree stage the shift-mode hold
repair started from -31.3 ps at ``u_patch_queue.entries[969]_reg/SI``
instead of -28.3 ps and placed the same 651 buffers, and the tree read as
r21's. Global route read +0.5 ps (r21: +0.7) with no overflow, shift-mode
setup -1.1 ps before its hold repair and +0.5 ps after, hold +15.5 ps.

The first detailed route was started beside r22's sign-off run and was
killed by the kernel at 29.8 GB, 40% into its first pass. It was started
again alone: 34,176 violations after the first pass, then 4,775, 3,682,
157 and none, in 36 min 41 s at a peak of 39.1 GB. 703.9 mm of wire (M2
118.8 mm, M3 227.1, M4 211.4, M5 79.1, M6 65.2, M7 2.3) and 1,249,762
vias. The routed block read +0.8 ps at SS and hold +2.9 ps. The ECO
swapped lane 1's feed toward the mean (+12.8 to +8.4 ps at SS) and made
three threshold-voltage swaps: +5.8 ps, TNS 0, hold +2.9 ps.

==============  =========  =========  =========  =======  ==========
stage           WNS (ps)   TNS (ns)   hold (ps)  cells    area (um2)
==============  =========  =========  =========  =======  ==========
placement       -1.3       -0.002     +23.9      100,026  20,510.5
tree            -9.8       -0.036     +18.7      115,562  21,798.8
global          +0.5       0.0        +15.5      118,994  22,492.9
routed          +0.8       0.0        +2.9       118,994  22,492.9
ECO, final      +5.8       0.0        +2.9       118,994  22,492.9
==============  =========  =========  =========  =======  ==========

Sign-off
--------

The recorded run (13:36 to 14:00 UTC) printed::

    figures: bench_triangles=39584 bench_cycles=13838 bench_lanes=3 synth_cells=1.038e+05
    die_area_um2=53524 core_area_um2=52512 cell_area_um2=16875 wire_length_um=7.0393e+05
    power_mw=92.857 period_ns=1.25 setup_slack_ns=0.005756 hold_slack_ns=0.002892
    timed_endpoints=74808 exceptions=16 excepted_endpoints=312 max_delays_ns=11.25
    triangles_per_lane_cycle=0.95351
    SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup's worst path runs from ``g_lane[2].u_lane.gen_done_reg`` to
``g_lane[1].u_lane.u_point_generator.row_data[6]_reg`` at SS (+5.76 ps),
hold's from ring bank 3's data register into its SRAM's ``wd_in[29]`` at
FF (+2.89 ps). Shift-mode hold at SS reads +30.5 ps, the same as the
hand-off's shift SDC. IR drop 1.93% of VDD, 1.42% of VSS; 92.9 mW; worst
data slew 287.5 ps at SS; register clock-pin slew 36.5 ps at TT;
port-register skew 19.6 ps at SS. In every mode and corner sign-off's
sessions now take the same reference registers as the flow's
(``g_lane[0].u_lane.u_point_generator.row_data[20]_reg`` at SS,
``u_edge_unit.u_table.tag[56][9]_reg`` at FF). The release bars were
checked after it in a run of their own (14:00 to 14:25 UTC)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pemba_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make signoff`` ran the own checks one after the other and ended with
exit status 0:

==================  ========  ===================================================
check               result    figures
==================  ========  ===================================================
four-state run      pass      no unknown control output after reset
read check          pass      every read of the twelve bench runs in four cycles
scan shift          pass      8 chains on the final netlist
floorplan check     pass      52.58% at the floorplan
chain check         pass      chains on the final layout
SLVT share          pass      3.3% (3,907 of 118,994 cells)
utilization         pass      52.58% at the floorplan; 52.41% placed, 57.48% routed
port clocks         pass      within 30 ps of the mean at SS and FF, tree and routed
clock skew          pass      tree +20.7 / -20.5 ps at SS, +23.8 / -16.8 at FF,
                              +21.7 / -17.0 at TT; routed +25.3 / -22.2 at SS,
                              +18.1 / -15.7 at FF, +20.8 / -17.4 at TT;
                              branch means within 11.1 ps at SS
layer RC            pass      every signal layer within 0.7%, M7 +0.2%
setup margin        pass      worst drops 80.2, 47.0 and 46.8 ps
==================  ========  ===================================================

The layer RC check on ``7_route.odb``::

    layer   wire um   nets     R est     R rcx   R err    se    C est    C rcx   C err    se  verdict
    M2       110605 112362     31.58     31.58    +0.0   0.0   0.1687   0.1687    -0.0   0.1  pass
    M3       216216 112687     32.43     32.43    -0.0   0.0   0.1593   0.1593    +0.0   0.1  pass
    M4       203930  28499     18.28     18.28    +0.0   0.0   0.1916   0.1920    -0.2   0.1  pass
    M5        74262   8146     19.11     19.11    -0.0   0.0   0.1657   0.1645    +0.7   0.4  pass
    M6        64354   3212     11.90     11.90    -0.0   0.0   0.1799   0.1803    -0.2   0.6  pass
    M7         2243    261     12.56     12.56    +0.0   0.0   0.1517   0.1514    +0.2   3.0  pass
    layer rc check: passed, M2, M3, M4, M5, M6, M7 within 5.0% of extraction

The setup margin table, for the 1,000 worst routed endpoints (+5.8 to
+72.5 ps)::

    stage   margin  listed  median    95th  worst drop  mean drop  over  worst endpoint
    place    190.0    1000   -13.1    24.0        80.2      -12.9     0  g_lane[1].u_lane.u_point_generator.row_data[45]_reg/D
    cts      170.0    1000   -19.6    19.8        47.0      -19.7     0  tri_data[45]_reg/D
    grt      120.0    1000    -5.6    40.0        46.8       -2.0     0  u_triangle_queue.storage[1][164]_reg/D

Hand-off
--------

``make handoff`` passed every check: no pin, supply or obstruction shape
in the notch (0 of 765, 44 and 992), each stand-alone SDC within 0.001 ps
of the flow in both modes at both corners, and the Liberty views within
0.001 ps of the 2,748 flat port slacks at each corner.
``make handoff-checks-bad`` refused all four bad cases, the new
``arrivals_bad`` among them.

Against r21
-----------

Setup is 0.9 ps thinner (+5.76 against +6.65 ps) and hold 0.06 ps wider
(+2.89 against +2.83 ps, at the same SRAM input). The shift SDC's budgets
now count from the same register as sign-off's, and shift-mode hold reads
+30.5 ps in both. Nothing else of note moved.
