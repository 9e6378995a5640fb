r28: the mended RTL laid out
============================

r28 lays out the RTL frozen at 6f7981a: the stitcher's two fetched jobs,
the three ports gated by the core reset and the edge-share table's
replacement pointer. It ran from synthesis in a clean checkout, each stage
at its pinned thread count: ``make place`` at 6f7981a, ``make cts`` and
the later stages at dc091ee and 662076a (commit b75d6ca's tree step for
registers beside tree buffers, entry gates sized for 55 ps, the ECO's clock
slew guard), then sign-off and the own checks side by side on the final
layout. Placement does not read the settings that changed between those
commits, so it was kept.

A first tree on the same placement, with the entry gates sized for 50 ps
of slew at SS, took 174 x8DC gates against 84 at 55 ps. Their clock pins
load a leaf about three times as much as a plain gate's, and the trim ended
with a triangle queue word gate at +36.8 ps from core_clk's mean, so that
tree was dropped and the setting went back to 55 ps.

Tree and routes
---------------

=============  =========  ========  =========  ==========================================
stage          WNS (ps)   TNS (ns)  hold (ps)  notes
=============  =========  ========  =========  ==========================================
placement      +2.5       0.0       +23.8      79,097 cells after synthesis, 77,110 placed
clock tree     +1.0       0.0       +13.8      657 entry gates, 747 delay buffers, 4,427
                                               and 45 hold buffers, trim ended at +20.8 ps
global route   +0.3       0.0       +15.0      no overflow, 769.6 mm, 366 and 1 hold buffers
detailed       +1.4       0.0       +3.5       0 violations after five passes, 35 min,
                                               peak 33.2 GB
ECO            +5.8       0.0       +5.7       23 swaps, 2 hold buffers, 4 nets routed again
final          +5.8       0.0       +5.7       flow's own extraction
=============  =========  ========  =========  ==========================================

The ECO's new clock slew step found eleven drivers whose register clock
pins read more than 70 ps at SS (worst 77.1 ps), ten clock gates and one SL
buffer, and swapped none: every clock gate is on the dont-use list, which
the swaps honour.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml --record`` on the final layout printed
``SIGNOFF FAIL pemba_vsu (not signed off): 23 passed; failed: crossings,
routing, drc; open: clocks``::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: configured_reg (core_clk) to u_config_sync.u_ready_sync.stage1_reg (apb_clk)
    fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _016580_ and _039253_ at 17.334 110.061 um
    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (17.33, 110.06) in pemba_vsu
    fail pending/rule/V1.S.2: nothing fails under the pending row pemba_vsu:drc:rule/V1.S.2: remove the row
    fail slew/func/TT: 67.056 ps (at most 60), u_edge_unit.u_table.g_entry[2].tag[10]_reg/CLK; 67 of 18245 pins over

The crossing is the core's configured register, which the flat netlist
used to name ``credit_ready_reg`` while it drove ``credit_ready`` straight.
With the port gated by the core reset, the flop keeps its own name, and the
crossing list now names it (874989a). ``signoff run --only crossings`` on
the same layout at 874989a then passed. The M2 marker is one spot, which
the router did not report. The V1 row of r27 was removed. Every other
check passed, among them equivalence, LVS, slack in both modes at every
corner, power and IR drop.

======================================  ===================  ===================  ===================
figure                                  release 1.4 (r23)    r27                  r28
======================================  ===================  ===================  ===================
cells after synthesis                   103,797              78,267               79,087
placed cells after routing              118,994              85,351               86,651
cell area (um2)                         16,875               13,883               14,033
setup, sign-off (ps)                    +5.76                +6.75                +5.76
hold, sign-off (ps)                     +2.89                +5.00                +5.71
power (mW)                              92.857               80.047               80.164
logic power, power less macros (mW)     33.707               20.920               21.032
clock network (mW)                      9.458                7.723                7.584
IR drop                                 1.93%                1.77%                1.77%
wire length (mm)                        703.9                605.6                618.1
clock-pin slew at TT (ps)               36.5                 63.6                 67.1
workload, triangles per lane a cycle    0.954                0.954                0.957
======================================  ===================  ===================  ===================

Logic power is 37.6% below release 1.4's on the workload run (17,391 ns
here against 17,459), against the revision's 25%.

Own checks
----------

``make -k own-checks`` on the same layout: the four-state run, the read
check (four cycles from request in every read), scan shift (8 chains, 2,627
shifts), the floorplan, SLVT, utilization and port clock checks passed,
and layer RC passed on M2 to M7. The ring-buffer wait check failed as
listed (up to 11 cycles from the ready row). The clock skew check failed on
the tree database (three branches up to +19.6 ps at SS, the factor
decoder's capture gate +20.4 ps at FF, one register +34.3 ps) and on the
routed layout (that gate's branch +16.4 ps at SS, +16.6 ps at TT and
+18.2 ps at FF, one register +30.7 ps at SS). The setup margin check passed
at the tree (worst drop 32.5 ps) and global route (24.1 ps) and failed at
placement: lane 2's stitcher ``half_step`` registers fell from 193.6 ps
estimated to 68.2 ps extracted (125.4 ps, margin 100), and 7 endpoints on
the enables of split gates have no placement estimate.

Not done
--------

- ``runs/signoff.csv`` still holds release 1.4's figures, since r28 is not
  signed off. No ``--release`` run, hand-off or correlation table was made.
- The M2 spacing marker needs an ECO that reroutes nets ``_016580_`` and
  ``_039253_``. The clock-pin slew needs the gates of the slow words
  resized or split once routed, which the ECO's swaps cannot do.
