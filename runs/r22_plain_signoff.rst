r22: release 1.3 rebuilt by a plain make signoff
================================================

r22 checks that the released layout comes back from the committed files
alone. A clone of 4193d96 (the commit tagged ``pemba-vsu-1.3``) with an
empty ``build/`` ran ``make signoff`` and nothing else, so the whole flow,
the recorded sign-off run and the own checks ran one after the other, each
layout stage at the thread count that ``flow/settings.mk`` pins. r21 had
been built by ``make final`` and then ``make -j4 signoff``.

Result
------

The run took 2 h 28 min (10:24 to 12:52 UTC) and ``make signoff`` ended
with exit status 0. Every database from placement to the ECO has the same
bytes as r21's, and so do the final DEF and netlist. The final SPEF
differs from r21's in its date line only. The GDS files differ in their
bytes and were not compared further, because sign-off's DRC and LVS judge
the GDS and both passed.

==============  ===========  ========================================
stage           finished     against r21
==============  ===========  ========================================
synthesis       10:26        netlist not compared
placement       10:32        ``4_place.odb`` identical
clock tree      10:47        ``5_cts.odb`` not compared (see below)
global route    11:17        ``6_grt.odb`` identical
detailed route  11:55        ``7_route.odb`` identical; 34,269, 4,704,
                             3,595, 106 and 0 violations, 33 min,
                             peak 38.6 GB
ECO             12:05        ``7_eco.odb`` identical
final           12:09        DEF and netlist identical
sign-off        12:37        same figures, ``runs/signoff.csv`` unchanged
own checks      12:52        all pass
==============  ===========  ========================================

r21's tree database was written over by a later run in the same folder
before it could be compared, but the global route built on it is
identical, so the tree gave the same result.

The recorded sign-off run printed the figures of ``runs/signoff.csv``
unchanged and ``SIGNOFF PASS pemba_vsu: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The own checks that followed
printed::

    floorplan check: passed
    slvt check: passed
    utilization check: passed
    port clock check: passed at slow, limit 30.0 ps from the mean
    port clock check: passed at fast, limit 30.0 ps from the mean
    clock skew check: passed at slow, branches within 15 ps and registers within 30 ps of the mean
    clock skew check: passed at fast, branches within 15 ps and registers within 30 ps of the mean
    clock skew check: passed at typical, branches within 15 ps and registers within 30 ps of the mean
    layer rc check: passed, M2, M3, M4, M5, M6, M7 within 5.0% of extraction
    setup margin check: passed

The four-state run, the read check, the scan shift and the chain check
passed as well. The layout checks' reports differ from r21's only in the
line that names the database's folder.

What this run did not do: the release bars (``signoff run --release``)
and ``make handoff`` were not run again, since every input to them is
identical to r21's.
