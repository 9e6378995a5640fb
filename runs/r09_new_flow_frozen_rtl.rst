r09: the reworked flow on the frozen RTL, to global route
==========================================================

``make grt`` on 49aba33, six threads, from synthesis (RTL b35595f). The run
judges the flow changes of the review of the first full pass before any
RTL change: synthesis that keeps the RTL's register names, per-layer R and
C from OpenRCX of r08, the scan swap at the end of the floorplan, the clock
structure built from the floorplan, scan chains stitched again after the
tree, hold repair in function and shift mode after the tree and at global
route, and slew repair at global route with a margin. It was not routed in
detail.

Cause and fix
-------------

The first attempt (e541f61) stopped at the tree stage's own guard:

::

   cts: setup -13.0 ps, TNS -101.2 ps after the shift-mode hold repair (0.2 ps, 0.0 ps before)
   Error: cts.tcl, 524 cts: the shift-mode hold repair cost 13.2 ps of functional setup

The shift-mode timing sees none of the functional setup paths, and its 607
hold buffers (several on SRAM write-data inputs, which the functional
repair had left with RSZ-0064) landed on functional paths. Both stages now
repair functional setup again after the shift-mode repair, without removing
buffers, and report shift hold once more. With that the guard reads 0.2 ps
before and after at both stages.

Results
-------

=====================  ==========  ==========  ===========  ===========  =========
stage                  WNS (ps)    TNS (ns)    hold (ps)    cells        area um2
=====================  ==========  ==========  ===========  ===========  =========
floorplan              n/a         n/a         n/a          105,728      20,762.8
placement              +0.6        0.0         +32.0        104,540      21,363.5
clock tree             -0.1        -0.0001     +6.8         120,663      22,688.8
global route           +0.2        0.0         +15.2        122,323      22,882.7
=====================  ==========  ==========  ===========  ===========  =========

Hold is the worst of SS and FF in function mode. Shift-mode hold read
-18.6 ps before its repair after the tree and +17.2 ps after it, and +15.2
ps at global route, where it needed no buffer. The tree stage placed 11,127
hold buffers in function mode and 607 in shift mode at a 20 ps margin; the
global-route stage placed 15 more for the 11 endpoints under its 15 ps
margin (worst -21.8 ps on an SRAM write-data input). Global route left no
overflow (M2 48.2%, M3 39.8%, M4 31.1%, M5 12.1%, M6 15.1%, M7 0.2% of their
tracks), and the timing report lists no slew, capacitance or fanout
violator after the repair with its 35% slew margin. Starting utilization
at the floorplan is 53.06%.

The clock tree met its branch target and its slew target, but not its
register target. At SS every branch mean lies within 10.8 ps of core_clk's
mean (15 ps allowed), and the worst register clock-pin slew is 38.7 ps. One
leaf of the ungated branch is late: a register is clocked 73.0 ps after the
mean at SS (66.9 ps at FF, 69.4 ps at TT), against 30 ps. The stage trims
early leaves only; the late one sits near the SRAM leaves that the stage
adds on the same parent nets, which is the first suspect. That is left for
the next run.

What was not checked: the routed figures (no detailed route), the port
clock check on this tree, and sign-off.
