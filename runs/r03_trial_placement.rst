r03: trial placement with three lanes
=====================================

``make place`` from a clean checkout of commit 3bf2a6c (LANES = 3), on four
threads: synthesis, floorplan, power grid, global placement with the scan
swap and the stitch of eight chains, repair_design, detailed placement, and a
global-route estimate. It took 14 minutes in all.

===================================  ==================================
figure                               value
===================================  ==================================
standard cells after synthesis       104,223 (9,941 SLVT, 9.5%)
standard cells after placement       106,006, 15,183 um2
die, bounding box of the L           275.4 um x 192.24 um
core of the L                        38,701.7 um2
utilization at the floorplan         53.0% (cells after the scan swap and macros)
utilization after placement          53.7% (54.2% with taps)
global-route estimate                0 overflow on M2 to M7, 1,189 mm of wire
WNS, TNS at SS (ideal clocks)        -231.2 ps, -46.9 ns
worst hold at SS                     +33.6 ps
===================================  ==================================

Timing-driven placement was tried first. Its in-loop repair took 40 minutes
for each of its iterations on 115,000 cells, so the stage now places for
wire length and relies on repair_design, with no repair_timing yet. The
target for this stage is a WNS no worse than -62 ps; it is missed.

The worst path starts at ``tri_ready`` (440 ps outside the block) and ends at
the triangle queue's output data register: the ready selects which beat
loads next, through about ten gates. The next ones are inside the edge unit,
from its side-hit flags into the position pipeline's step register. An
earlier placement (commit 83c196e) was worse at -362.4 ps, with the table's
lookup key fanning out to 64 tag compares and ``point_ready`` running through
the point queue's counter; both were fixed in the RTL at 3f11eb4.

What follows. Register the triangle queue's output so that ``tri_ready``
only enables it (a two-entry output stage), cut the edge unit's step select,
then add repair_timing to the placement stage once the netlist is smaller.
