r12: bd77237 routed again with shift-mode hold and a fan-out bound
=================================================================

The second routed layout of the RTL frozen at bd77237. It takes r10's
placement (r11's) through the tree stage on 53434ea, whose shift mode holds
the scan flops' own enables (562cf8b), then global route on f81fdb6, which
splits nets of more than 32 loads (5ab2bb2). The detailed route ran on
f81fdb6 on twelve threads; the ECO and final stages ran on 8ba9205 on eight
threads, with the routed ECO able to route its changed nets (81de4a1).
r11's two design misses were the reasons for both changes.

Results
-------

=====================  ==========  ==========  ===========  =========
stage                  WNS (ps)    TNS (ns)    hold (ps)    DRC
=====================  ==========  ==========  ===========  =========
clock tree             +3.6        0.0         +17.6        n/a
global route           0.0         0.0         +14.6        n/a
detailed route         -43.1       -0.71       +9.4         0
ECO                    +5.2        0.0         +9.4         0
final                  +5.2        0.0         +9.4         n/a
=====================  ==========  ==========  ===========  =========

Hold is function mode, the worst of SS and FF; shift mode read +19.9 ps
after the tree, +15.0 ps at global route and +7.4 ps routed and extracted.
From the detailed route on, timing is on OpenRCX parasitics with both
corners loaded. Cells: 120,484 standard cells from global route on
(119,266 in r11) and 22,769 um2 with the macros.

Clock tree
----------

The tree is r11's (same placement, same script), so its skew check reads
the same +45.2 ps at SS on placement estimates. With the new shift mode the
stage's shift-mode hold repair found 210 endpoints (worst -28.4 ps) where
r11's found 154, since the registers behind the clock gates are now timed,
and placed 264 buffers (r11: 195). Shift hold then read +19.9 ps, and
function setup stayed at +1.7 ps before the stage's last setup repair.

Global route
------------

With ``set_max_fanout 32`` the first repair round found 1,041 slew, 509
fan-out and 2 capacitance violators and mended them with 2,277 buffers on
1,126 nets (r11: 1,620 on 681). The new buffer levels cost the triangle
queue's output paths up to 292 ps (``tri_data[140]``), which the setup
repair of the same round took back to +0.004 ps. The second round found
414 slew violators (522 buffers on 260 nets). Hold repair placed 103
buffers for 119 endpoints in function mode and found none in shift mode.
The stage ended at 0.0 ps, TNS 0, hold +14.6 ps (+15.0 ps in shift mode),
with no overflow (M2 47.3%, M3 39.1%, M4 30.4% of their tracks after the
first route) and no slew, capacitance or fan-out violator in its report.
It took 51 minutes on four threads.

Why the bound: on r11 the far loads of buffer nets with 37 to 80 loads
routed with up to 1.74 times their global-route slew, where 99% of all
pins over 150 ps stayed within 1.53 times. ``net5349`` (67 loads) was
estimated at 198 ps and routed at 338 ps at FF. Its wire capacitance
barely moved (24.0 to 25.8 fF), so the routed resistance of its many
branches, not its length, made the difference.

Detailed route
--------------

``make route THREADS=12``: no violation left after the seventh pass
(33,023 after the first, 4,428, 3,169, 100, 4, 4, 0), in 1 h 27 min with a
peak of 38.9 GB. 668.8 mm of wire: M2 118.4 mm, M3 221.4, M4 200.6, M5
70.0, M6 56.2, M7 2.1; 1,239,925 vias.

ECO
---

Extracted, the routed block read -43.1 ps (TNS -0.71 ns, 87 endpoints) at
SS, worst at ``tri_data[90]_reg``. The first step chose 43 threshold
voltage swaps and the second applied them with every wire kept: +5.2 ps,
TNS 0. Hold read +9.4 ps in function mode and +7.4 ps in shift mode, and
no pin was over the slew limit, so the routed ECO's third step had nothing
to mend (0 cells added, 0 nets routed again).

Final
-----

Fill, netlist, DEF and GDS, then OpenRCX and timing at both corners
(reports/final_timing.txt): setup +5.2 ps, TNS 0, hold +9.4 ps, no slew,
capacitance or fan-out violator. The routed picture is
``doc/images/pemba_vsu_routed.png``.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml -D flow=... -j 11 --record`` on the
final layout. The machine the run was on was shut down 40 minutes into it,
and its build and databases were lost with it. By then these checks had
passed: lock, size, structure, design, bench, coverage, grid, equiv,
gatesim, crossings, mutants, placement, lvs, macros, power, electrical
(slew, capacitance and fan-out), parasitics, corners, slack (36 of 36
views, shift-mode hold included), ir, drc, rtl, constrained, exceptions,
clocks and sdc. Routing and goals had not reported, no verdict was given,
and nothing was recorded in ``runs/signoff.csv``.

The project's own checks ran on the same layout:

==================  ========  ===============================================
check               result    figure
==================  ========  ===============================================
four-state run      pass
read check          pass
scan shift          pass      8 chains, 2,617 shifts on the final netlist
floorplan check     pass
chain check         pass      after the driver search went deeper (below)
SLVT share          pass      4,176 of 120,484 cells (3.5%)
utilization         pass      52.58% floorplan, 53.96% placed
port-register       pass      SS and FF
clock skew          fail      tree stage +45.2 ps at SS; routed SS branch
                              mean of patch-queue entry 3 +15.8 ps
setup margin        fail      placement 30 endpoints over 190 ps (worst
                              381.0 ps), tree 17 over 170 ps (316.3 ps)
layer RC            fail      M7: 6 nets and 198 um measurable, C -13.0%
==================  ========  ===============================================

The chain check first failed, because it followed scan_en back through at
most 64 buffers and repair had chained its fan-out 64 deep (26 on r11).
The search bound only stops a loop, so it now goes to 512 (dc98e11).

The setup margin misses have one cause. The fan-out bound applies only at
global route, so the buffer levels it adds on the decoded registers' paths
(``decoded[70]_reg`` was estimated at +410 ps at placement and read +29 ps
extracted) are in neither the placement nor the tree estimate.
