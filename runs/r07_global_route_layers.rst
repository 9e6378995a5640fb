r07: global route with M2 and M3 kept freer
============================================

The global-route stage of 2173372 (adjustments 0.55 on M2 and 0.40 on M3,
0.25 above) on the clock-tree database of r05, eight threads, to judge the
change that r06 called for before the next detailed route.

The route converged with no overflow in 18.4 minutes (8 before) and used
more of the upper layers (M7 10.1% against 3.6%), with 1,240.6 mm of wire
against 1,162.5 mm. Timing paid for it:

===============================  ==============  ==============
figure at SS (routed estimate)   r05 (0.25)      r07
===============================  ==============  ==============
setup WNS before repair          -648.8 ps       -1,265.4 ps
hold WNS before repair           -89.1 ps        -185.8 ps
slew, capacitance fixes          423, 2          713, 16
setup WNS after repair           -53.1 ps        -160.6 ps
setup TNS after repair           -1.3 ns         -10.2 ns
hold WNS after repair            -58.1 ps        -71.4 ps
===============================  ==============  ==============

As in r05, the repair's own last figure (+0.8 ps) was lost when the router
closed its incremental session and routed the changed nets again, which
suggests the repair works on estimates of the new nets that the router
does not keep. The worst path now starts at ``core_reset_reg``: the core's
synchronous reset fans out through BUFx2 stages with slews of 274 to 343 ps
(the limit is 320 ps) to the event counters.

What follows. The detailed route of this database is the next judgement of
whether freeing M2 and M3 is enough. The reset's fan-out needs a proper
buffer tree (repair_design left it with BUFx2 stages), and a smaller M2
adjustment between 0.25 and 0.55 may be the better trade if the detailed
route converges with it.
