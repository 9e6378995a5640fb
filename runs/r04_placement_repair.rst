r04: placement with timing repair
=================================

``make final`` on commit b35595f, on eight threads, up to its placement
stage. The stage now runs repair_timing on the legal placement, at the slow
corner with ideal clocks, and legalizes the touched cells again.

Before this, a trial of the same repair on r03's database (3bf2a6c) took the
worst slack from -231.2 ps to +0.7 ps in 23 seconds: 51 cells resized, 43 of
them to a faster flavour, and 4 buffers. The long paths of r03 had also been
cut in the RTL by then (b35595f): the triangle queue's output is a port
register with a spare behind it, so ``tri_ready`` enables only registers,
the point queue keeps the count after the port's beat in its own register,
and the edge unit registers the current row's figures.

======================================  ===================  ===================
figure                                  r03 (3bf2a6c)        r04 (b35595f)
======================================  ===================  ===================
standard cells after synthesis          104,223              105,549 (9.2% SLVT)
die, bounding box of the L              275.4 x 192.24 um    278.424 x 192.24 um
standard cells after placement          106,006              107,316
utilization after placement             53.7%                53.8%
global-route estimate, overflow         0                    0
WNS, TNS at SS, ideal clocks            -231.2 ps, -46.9 ns  +3.3 ps, 0
worst hold at SS                        +33.6 ps             +32.3 ps
======================================  ===================  ===================

The worst path now runs from ``point_ready`` on the south edge through about
250 ps of wire buffers to the point queue's ``transferred_seq_after``
register. The repair in this run resized 57 cells (32 to a faster flavour)
and added 6 buffers.

The stage's target (WNS no worse than -62 ps) is met.
