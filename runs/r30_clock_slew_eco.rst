r30: the routed ECO's clock slew step
======================================

r30 lays out the RTL frozen at f66d5a7 (the stitcher's two read ports,
the striped sides and the fetched jobs) from synthesis, in a clean
checkout of ae11555 with an empty ``build/``, each stage at its pinned
thread count, through ``make final``. It is the first run of the routed
ECO's clock slew step (resize or split the drivers of register clock pins
over 64 ps at SS) and of the tree stage's legalized entry gates and sink
record (5935a79, 5453c49). Sign-off's full run followed on its final
layout; the own checks were started beside it and stopped once sign-off
had failed, so none is recorded here.

Tree and routes
---------------

=============  =========  ========  =========  ==========================================
stage          WNS (ps)   TNS (ps)  hold (ps)  notes
=============  =========  ========  =========  ==========================================
placement      -1.2       -1.5      +23.8      79,997 cells after synthesis, 78,246 placed
clock tree     -0.2       -0.4      +9.3       698 entry gates (131 spread gates split
                                               into 285 copies), 4,565 and 49 hold
                                               buffers, no sink left unconnected
global route   +0.7       0.0       +15.0      no overflow, 612 and 1 hold buffers
detailed       -17.3      -37.2     +5.4       0 violations, 40.6 min at 12 threads,
                                               peak 33.4 GB
ECO swaps      +6.7       0.0       +5.4       61 threshold voltage swaps, every wire kept
ECO route      +5.3       0.0       -7.8       clock slew step: 10 drivers resized, 16
                                               split; 1,137 nets routed again, 16 markers
=============  =========  ========  =========  ==========================================

The clock slew step found 26 drivers over 64 ps at SS. Ten were resized,
and their new figures, measured on the routed parasitics before the
choice, held once routed (for example the edge-share table's tag gates,
64.3 to 72.6 ps down to 48.0 to 63.3 ps, their words 12 to 18 ps earlier
at SS). Sixteen needed a split, and each half's master was chosen from the
Liberty table at half the routed load. Routed, those halves came out late:
the point queue's slot 1 words +17 to +24 ps from core_clk's mean at SS
against an estimate of -1 to +3.5, the factor decoder's ``g_out[4]`` gate
+12.7 against -0.5, and the second half of ``g_divide[5]``'s gate, already
a split of the tree stage, +66.0 ps with 76.4 ps of slew. The step's own
report (``reports/eco_clock_slew.txt``) counted 25 pins over 64 ps at SS
afterwards, worst 76.4 ps.

The halo sent 1,020 unchanged nets with M1 to M3 shapes within 0.2 um of a
changed cell back to the router with the 117 changed ones. The router's
session stopped at its 24th iteration with 16 markers in four spots, one
of them a short; sign-off found two more shorts on the new net of
``g_divide[5]``'s split gate.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml --record`` on the final layout
printed ``SIGNOFF FAIL pemba_vsu (not signed off): 22 passed; failed:
routing, drc, lvs, slack, clocks``::

    fail shorts: 3 shorts: _040599_ to net9536 on M2 at 57.366 86.859 um, _017275_ to u_factor_decoder.g_divide[5].divide_clk_split1_split1 on M2 at 97.785 29.655 um, _044570_ to u_factor_decoder.g_divide[5].divide_clk_split1_split1 on M2 at 99.513 29.655 um
    fail hold/shift/FF: -0.007802 ns (at least 0), u_edge_unit.carry[2]_reg/QN to u_factor_decoder.decoded[139]_reg/SI; 1 of 38165 endpoints miss
    fail rule/M3.S.6: 103 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rule/M2.S.6: 22 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rules/Corner_Spacing/M3: 270 in routing/violations.txt
    fail rules/Corner_Spacing/M2: 85 in routing/violations.txt
    fail pending/slew/*: nothing fails under the pending row pemba_vsu:clocks:slew/*: remove the row

Hold misses by 5.0 to 7.8 ps at every corner in both modes on one scan
path into a register behind the factor decoder's split gate. The clock-pin
slew at TT passed: the step mends the slew that sign-off judges. Setup
was +5.31 ps, power 80.726 mW, IR drop, equivalence, the bench, coverage
and mutants passed.

Two causes show in the final database. The point queue's slot 1 gates
were ICGx8DC SL before the step, and both halves of each took the R
flavour of x8DC, the table's pick for the mean. ``g_divide[5]``'s split gate
drove three registers at x = 18.0, 19.4 and 158.4 um, and a split by halves
along x put the second half on the registers at 19.4 and 158.4 um, with the
copy at x = 97.5 um between them.

Outcome
-------

The step trades a passing clock-pin slew for a hold miss, shorts and some
400 spacing markers, so it was turned off (``ECO_CLOCK_SLEW_FIX = 0``,
52f0d6b) and r31 runs the ECO again on the same routed database without
it. Choosing a split half's master on routed parasitics, which would need
the new nets routed before the choice, was not tried.
