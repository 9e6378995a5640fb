r11: RTL bd77237 routed, ECO, final and full sign-off
=====================================================

The first routed layout of the RTL frozen at bd77237. Synthesis,
floorplan and placement are r10's (the flow's scripts for those stages have
not changed since). The tree stage is r10's second one, on 19ff69a, whose
clock-tree script is that of 3c05868. On 3c05868 then ``make grt`` on eight
threads and ``make route`` on twelve; the ECO and final stages ran with the
routed ECO step of 4ba3f9b (``flow/eco_route.tcl``), also on twelve
threads. Later commits change the flow's shift mode (562cf8b) and that
step (1df3392); r11 predates both.

Results
-------

=====================  ==========  ==========  ===========  =========
stage                  WNS (ps)    TNS (ns)    hold (ps)    DRC
=====================  ==========  ==========  ===========  =========
clock tree             +3.6        0.0         -10.7        n/a
global route           +2.4        0.0         +15.1        n/a
detailed route         -38.8       -1.28       +6.7         0
ECO                    +5.5        0.0         +6.7         0
final                  +5.5        0.0         +6.7         n/a
=====================  ==========  ==========  ===========  =========

From the detailed route on, timing is on OpenRCX parasitics at SS and FF
with both corners loaded; hold is the worst of both corners, and in shift
mode it reads the same +6.7 ps (with the shift mode of that commit, which
left registers behind clock gates untimed; see Sign-off). Cells: 119,266
standard cells and 22,579 um2 with the macros from global route on.

Global route
------------

The first repair round found 1,086 slew violators and one capacitance
violator under the 35% slew and 10% capacitance margins and mended them
with 1,620 buffers on 681 nets and 436 resized cells, then repaired 149
setup endpoints. The second round found 14 slew violators (23 buffers) and
14 setup endpoints. Hold repair placed 125 buffers for 139 endpoints in
function mode and found none in shift mode. The stage ended at +2.4 ps, TNS
0, hold +15.1 ps in both modes, with no overflow (M2 47.2%, M3 39.1%, M4
30.3%, M5 11.4%, M6 12.3%, M7 0.3% of their tracks) and no slew,
capacitance or fanout violator in its timing report.

Detailed route
--------------

``make route THREADS=12`` from that global route: no violation left after
the fifth pass (22,000 after the first, 3,995 after the second), in 1 h
34 min of wall time with a peak of 38.2 GB. 655.8 mm of wire: M2 117.9
mm, M3 217.8, M4 197.1, M5 66.1, M6 55.3, M7 1.6; 1,225,824 vias.

ECO
---

Extracted, the routed block read -38.8 ps of setup (TNS -1.28 ns) at SS.
The worst path runs from the triangle queue's ``current_reg`` to the output
register ``tri_data[33]_reg`` through the buffer tree that repair_design
built on that register's fan-out, the same place where placement's
estimate dropped most in r08. The ECO's first step chose 35 threshold
voltage swaps (all to SLVT: 9 NOR2, 13 buffers of the fan-out trees and 13
other gates), and the second applied them with every wire kept: +5.5 ps,
TNS 0. Hold read +6.7 ps in function and in shift mode, above the routed
ECO's 5 ps, so the new third step found nothing to mend (no cell added, no
net routed again). Its router path, which shows every other routed net to
the router as fixed special wiring, therefore did not run in r11.

Final
-----

Fill, netlist, DEF and GDS, then OpenRCX and timing at both corners
(reports/final_timing.txt): setup +5.5 ps, TNS 0, hold +6.7 ps. The timing
report lists 18 pins over the 320 ps slew limit, all loads of one net:
``net5349``, driven by the BUFx16f wire buffer ``wire5361`` (RVT) with 67
loads. Its output slew is 43 ps and its far pins read up to 338.1 ps, so
the wire, not the driver, sets the slew, and a threshold voltage swap
cannot mend it. The routed ECO's repair_design reported that net as
repaired with no buffer and no resize (it reads new nets on wire-load
models there, EST-0027). The routed picture is
``doc/images/pemba_vsu_routed.png``.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml -D flow=<r11's flow folder> -j 11
--record`` on the final layout. It ran 54 minutes:

::

   SIGNOFF FAIL pemba_vsu (not signed off): 24 passed; failed: rtl, slack, clocks; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passes in both modes at every corner (+5.5 ps at SS, as the flow
read it), as does hold in function mode. The design items that fail:

::

   fail hold/shift/SS: -0.048395 ns (at least 0), scan_in[0] to u_patch_queue.entries[969]_reg/SI; 3 of 36976 endpoints miss
   fail hold/shift/TT: -0.039649 ns, the same path; FF -0.034842 ns
   fail slew/func/SS: 12 pins over; worst _108571_/B 0.3214 ns (at most 0.32)
   fail slew/func/TT: 15 pins over; FF: 18 pins over, worst _108571_/B 0.3381 ns (the same in shift mode)

and three rows of ``signoff/pending`` that nothing fails under any more
(``slack:setup``, ``clocks:slew``, ``rtl:registers``). Everything else
passes: lock, size, structure, design, bench, placement, coverage, equiv
(6 of 6), gatesim (24 of 24), lvs, mutants (survivors 21, 22, 27 and 104),
crossings, grid, macros, parasitics, corners, power (93.0 mW), drc (112 of
the 560 windows), ir, sdc, routing and goals. ``runs/signoff.csv`` holds
the run's figures.

The rows that the design now passes (setup, register clock-pin slew, the
register comparison) failed only because their pending rows remained; they
are taken out of ``signoff/pending``.

The shift-mode hold misses are registers behind the patch queue's entry
gates, fed straight from ``scan_in``. Sign-off's effective SDC budgets
``scan_in[0]`` from a register near core_clk's mean, and the capturing
register's clock comes 71 ps later at SS through its gate and branch. The
flow never saw these paths: in its shift mode ``report_checks -from
scan_in[0]`` found no path, and with ``-unconstrained`` it found the path
with no required time. This STA passes no clock edge through an
integrated clock gate whose test enable is held at 1 (as ``scan_en`` is
in the shift SDC), so every register behind a gate was untimed in the
flow's shift mode and its hold repair skipped them. With the constant held
at the 18,180 scan flops' own enables instead, the same database reads the
same three misses as sign-off (-47.8, -17.6 and -0.4 ps at SS).
``read_shift_constraints`` in ``flow/common.tcl`` now does that; r11 was
not run again with it.

Own checks
----------

``make -k own-checks SCAN_SHIFT_NETLIST=build/flow/8_final.v`` on r11's
layout, four threads:

====================  ========  ==============================================================
check                 result    figures
====================  ========  ==============================================================
four-state run        pass      no unknown control output after reset
ring-buffer read      pass      every read of the twelve runs within four cycles (workload 23,968 reads, worst 4)
scan shift            pass      all eight chains on the final netlist, 2,617 shifts
floorplan check       pass      placement database
chain check           pass      final database with the tree stage's chain list
SLVT share            pass      4,153 of 119,266 standard cells, 3.5% (limit 35%)
utilization           pass      52.58% at the floorplan (53% within a point); 57.70% after routing
port-register clocks  pass      routed: point group 34.9 ps spread at SS, within 30 ps of the mean at SS and FF
clock skew            fail      routed: every register within 30 ps of core_clk's mean (+28.4 ps SS, +29.3 FF, +29.2 TT);
                                tree stage on placement estimates: +45.2 ps SS, +43.4 FF, +44.3 TT
layer RC              fail      M2 to M6 within 3.1%; M7: 1,597 um of wire, 3 nets and 134 um measured, too little to
                                judge, C -7.1%
setup margin          fail      placement: 8 of the 1,000 worst endpoints drop more than 180 ps (worst 189.6 ps, lane
                                0's ``half_step``); tree 118.1 ps worst (170 allowed); global route 59.0 ps (120)
====================  ========  ==============================================================

The setup margin check first stopped on a missing endpoint file: r11's
tree and global route came from another work folder, so
``reports/place_endpoints.txt`` of r10's placement (the same ``4_place.odb``
byte for byte) was copied in and the check run again.

What was not checked
--------------------

The hand-off views were not written from r11. The routed ECO's split of a
slew net and its router run were tried on a copy of r11's ECO database
(below), not on r11 itself.

Routed ECO trials on a copy
---------------------------

On a copy of r11's ``7_eco.odb`` with ``7_route.spef``, the third ECO step
with a split of nets that repair_design leaves over the slew limit: it
split ``net5349``, 34 of its 67 loads onto a copy of ``wire5361`` at their
centre, fed from the driver's input, and found 3 nets to route.

=====================================  ==========================================================
router run                             result
=====================================  ==========================================================
every other routed net as special      DRT-0218 on the first try (guides of the special nets);
wiring, its guides kept                stopped
the same, those guides taken off       track assignment 144 vertical and 107 horizontal wires,
                                       no violation left after 3 passes (4 min 43 s, 9.9 GB),
                                       then signal 11 in ``dbITerm::setAccessPoint`` while
                                       writing pin access back
the same with ``-no_pin_access``       assertion in the pin access table (signal 6)
no special wiring, guides taken off    track assignment only the 3 nets, but the first pass
the other nets                         reworked every tile: 39.3 GB at 30% after 6 min; stopped
=====================================  ==========================================================

The copy of the wires into special wiring itself took 91 s for 2,462,343
shapes on r08's database and restored every net. The step now leaves the
routing off (``ECO_ROUTE_CHANGED_NETS = 0``) and lists what it would
change.

With the shift-mode constraints of 562cf8b and the routing off, the same
step on a copy of r11's ECO database reads shift-mode hold at -47.6 ps
(sign-off -48.4 ps), plans 7 hold buffers for the 3 endpoints and the one
split, 15 nets to route in all, and keeps the database as it came
(``reports/eco_route_plan.txt``).
