r27: entry gates split and sized by load, the lead on core_clk only
====================================================================

r27 is the second run of the tree stage that splits spread words among
copies of their gate and sizes each gate by its load and a common delay,
with the group lead kept to core_clk and ten trim rounds (commit a4938ac,
RTL 00fb572). It reused the frozen RTL's synthesis and placement, which
are those of r25 and r26, and ran ``make cts``, ``make grt`` and then
``make signoff`` in a checkout of a4938ac, each stage at its pinned
thread count. Its signoff/pending had the clock-slew row taken out before
sign-off read it.

Tree and routes
---------------

The trim ended at +15.0 ps after ten rounds, with 845 delay buffers at the
gates' clock pins. On the tree database the project's clock skew check
passed at FF and failed only on one register of lane 2's point generator
(``queue_write_reg``, -34.2 ps at SS, -30.1 ps at TT), which hangs
directly on its lane gate's output net, one buffer level above its
neighbours. On the routed layout the ECO found it at -28.1 ps at SS; its
swap was undone because it took lane 2's branch past 15 ps.

=============  =========  ========  =========  ==========================================
stage          WNS (ps)   TNS (ns)  hold (ps)  notes
=============  =========  ========  =========  ==========================================
placement      +1.3       0.0       +23.7      r25's placement
clock tree     -0.4       0.0       +11.8      647 entry gates, 4,024 and 28 hold buffers
global route   +1.8       0.0       +15.0      no overflow, 756.6 mm, 351 and 2 hold buffers
detailed       -4.6       -0.006    +3.7       0 violations after five passes, 1 h 16 min,
                                               peak 32.4 GB
ECO            +6.8       0.0       +3.7       3 cells added, 6 nets routed again
final          +6.7       0.0       +5.0       flow's own extraction
=============  =========  ========  =========  ==========================================

The first detailed pass took 38 minutes, partly beside a CI run, against
r25's 44 minutes for the whole route.

Sign-off
--------

``make signoff`` ran the full sign-off run on the final layout, which
printed ``SIGNOFF FAIL pemba_vsu (not signed off): 26 passed; failed: drc,
clocks``. Two items failed::

    fail slew/func/TT: 63.637 ps (at most 60), u_triangle_queue.g_lane[0].triangle_word[9]_reg/CLK; 10 of 18140 pins over
    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (22.35, 78.67) in pemba_vsu

The clock-pin slew came down from r25's 179.9 ps on 7,622 pins to 63.6 ps
on 10 pins, all in the triangle queue's lane words, whose gates were sized
for 55 ps at SS on placement estimates and came out above it once routed.
The DRC marker is one via pair that the router did not report; the deck
ran on 100 of the die's 500 windows. Every other check passed, among them
equivalence with the split gates, slack in both modes at every corner,
LVS, IR drop and power.

======================================  ===================  ===================  ===================
figure                                  release 1.4 (r23)    r25                  r27
======================================  ===================  ===================  ===================
cells after synthesis                   103,797              78,267               78,267
placed cells after routing              118,994              85,711               85,351
cell area (um2)                         16,875               13,811               13,883
setup, sign-off (ps)                    +5.76                +5.49                +6.75
hold, sign-off (ps)                     +2.89                +4.47                +5.00
power (mW)                              92.857               78.389               80.047
logic power, power less macros (mW)     33.707               19.262               20.920
clock network (mW)                      9.458                6.017                7.723
sequential (mW)                         16.976               7.374                7.313
IR drop                                 1.93%                1.76%                1.77%
wire length (mm)                        703.9                602.1                605.6
clock-pin slew at TT (ps)               36.5                 179.9                63.6
======================================  ===================  ===================  ===================

Logic power is 37.9% below release 1.4's on the same workload run
(17,459 ns), against the revision's 25%. The gate copies and the trim's
845 delay buffers cost 1.7 mW of clock power against r25.

Not done
--------

- The project's own checks ran after sign-off on the same layout. The
  four-state run, the read check (four cycles in every read), the
  floorplan, SLVT, utilization and port clock checks passed, and layer RC
  passed on every layer from M2 to M7 (M7 on 1,519 um, +4.4% in C). The
  clock skew check passed on the routed layout at SS, TT and FF, and
  failed on the tree database on one register of lane 2's point generator
  (-34.2 ps at SS, -30.1 ps at TT). The setup margin check passed at
  placement (worst drop 82.0 ps, margin 100), which r25 failed, and at
  global route (29.3 ps), and failed at the tree on two lane 0
  ``mirror_extra`` registers (74.2 ps, margin 70). Scan shift first
  failed to build, since the tree had sized some gates to x5p33DC and
  x6p67DC, which had no simulation model. With models of the DC gates
  added (``tb/models/ICG_dc_drives_ASAP7_75t_R.sv``) it was run again on
  r27's final netlist and passed: 8 chains, 2,612 shifts.
- ``runs/signoff.csv`` still holds release 1.4's figures, since r27 is not
  signed off. ``make handoff`` ran on r27 beside sign-off; its results are
  not recorded here.
- Next: size the entry gates for a lower slew at SS or from global route's
  estimate, put the early register that hangs on lane 2's gate net behind
  a delay buffer in the tree stage, and mend the V1 marker by an ECO that
  reroutes the nets there.
