r05: clock tree and global route
================================

The same run as r04 (``make final`` on b35595f, eight threads), through the
clock-tree and global-route stages. The global-route stage was stopped once
and restarted with the script of 0f96534, which repairs setup only (see
below); the files it read are otherwise those of b35595f.

Clock tree
----------

The tree builder's trunk runs straight east along the middle of the block,
from core_clk's pin on the west edge through three BUFx12f (at x = 43.8,
87.9 and 131.3 um, y = 96 um) to the register tree's root at
(129.7, 94.2) um, 9.5 um from the inside corner at (139.2, 96.1) um. The
clock gates (one per lane, the output queues) hang on a second, shallower
branch. The ten SRAM clock pins were taken off the tree before it was built
and hung on the nearest register leaf afterwards, 4.7 to 57.4 um away.
Clock wire is estimated on M5.

Hold repair at both corners with a 15 ps margin found 6,028 endpoints short
(worst -97.7 ps at the fast corner, on the SRAM write-data pins, which need
about 50 ps of hold) and placed 9,415 hold buffers. Most of the rest were
scan inputs, whose neighbours in a chain sit on different branches.

=====================================  ==========================
figure (placement estimates)           value
=====================================  ==========================
setup WNS, TNS at SS                   +3.4 ps, 0
hold WNS (both corners)                +8.9 ps
core_clk latency at SS                 about 163 to 437 ps
=====================================  ==========================

The latency spread is large. Registers behind the clock gates arrive early
(the gated branch is shallower), and port registers that sit behind the
point and triangle gates are then far from the clock's mean, against which
the port budgets count. The project's port-register check and sign-off's
clock check judge this on the final database.

Global route
------------

Global routing on M2 to M7 (clock M4 to M7, 0.25 adjustment) converged with
no overflow after extra iterations, 1,162 mm of wire, 31.1% of the
resources, in 8 minutes.

=====================================  =============  =============
figure (global-route estimates, SS)    before repair  after repair
=====================================  =============  =============
setup WNS                              -648.8 ps      -53.1 ps
setup TNS                                             -1.33 ns
hold WNS                               -89.1 ps       -58.1 ps
=====================================  =============  =============

Repair on the routed estimate found 423 slew and 2 capacitance violations
(810 buffers) and 405 setup endpoints (45 resized, 19 buffers). Its own
last figure was +2.9 ps; the route that closed the incremental session
took that back to -53.1 ps. The worst path runs from the edge-share
table's lookup key through its 64 tag compares.

Hold is not repaired at this stage. With the router in incremental mode,
the hold repair of an earlier trial ran 60 CPU minutes without finishing a
pass, because the router searched for congested neighbours after every
buffer. Outside that mode it placed about 25 buffers a minute (1,270 in 50
minutes, worst -94 ps unchanged). Hold left by routing is for the ECO stage
on extracted parasitics, which is not written yet.

Own checks on this database
---------------------------

Run by hand on ``6_grt.odb`` of this run, since the final database does not
exist yet:

=================================  ==========================================
check                              result
=================================  ==========================================
scan shift (netlist of 6_grt.odb)  pass: eight chains of 2,588 to 2,589
                                   stages and one of 86, every stage seen, with
                                   the 9,415 hold buffers in place
SLVT share                         9,803 of 118,712 cells, 8.3% (limit 35%)
utilization of the L               53.76% placed, 56.06% after the tree,
                                   56.54% after global route
port-register clocks (5_cts.odb,   point group +38.9 ps from core_clk's mean
slow corner)                       (limit 30 ps), patch +27.4, tri +25.5,
                                   credit +7.3, APB +3.4
=================================  ==========================================
