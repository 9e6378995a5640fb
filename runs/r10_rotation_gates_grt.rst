r10: RTL bd77237 (read rotation, patch-queue gates) to global route
===================================================================

``make grt`` on bd77237, eight threads, from synthesis, with the flow of
r09. The RTL changes are those of review findings S1 and S2. The run was
not routed in detail; it judges the new RTL at every stage up to global
route, and a second tree stage on the same placement (below) judges a fix
to the clock tree.

Results
-------

=====================  ==========  ==========  ===========  ===========  =========
stage                  WNS (ps)    TNS (ns)    hold (ps)    cells        area um2
=====================  ==========  ==========  ===========  ===========  =========
synthesis              n/a         n/a         n/a          103,807      n/a
floorplan              n/a         n/a         n/a          103,797      20,575.3
placement              +2.3        0.0         +23.7        102,375      21,116.6
clock tree             +3.6        0.0         -10.7        117,993      22,407.9
global route           +1.3        0.0         +15.3        119,616      22,599.5
=====================  ==========  ==========  ===========  ===========  =========

Against the frozen RTL under the same flow (r09), synthesis has 1,921
fewer cells and the floorplan's starting utilization is 52.58% (53.06% in
r09): the patch queue's 1,024 hold multiplexers gave way to four clock
gates. Placement ends at 53.96%.

The patch queue's gate enables, fed from ``patch_valid``, are no longer
among the worst paths: at global route they have 64.9 to 103.1 ps of slack
(entry 3 the worst), and the worst endpoints are the lanes' point
generators (``low_seq``, +1.3 ps). In r08 ``patch_valid``'s enable tree held
the worst setup path and the worst slew.

The tree stage left hold at -10.7 ps on an SRAM address input (RSZ-0064
after 13,863 buffers in function mode), and shift mode read -25.7 ps before
its 423 buffers and +18.3 ps after. Global route repaired 33 endpoints with
40 buffers in function mode (-15.1 ps on ``u_ring_crossbar.g_bank[1]``'s
address input) and found none in shift mode; it ended at +15.3 ps in both
modes. No overflow (M2 47.3%, M3 39.2%, M4 30.3%, M5 11.3%, M6 12.3%, M7
0.3% of their tracks), and the timing report lists no slew, capacitance or
fanout violator.

Clock tree
----------

The branch means met their target (within 8.8 ps of core_clk's mean at
SS, 15 ps allowed), and the four patch-queue branches came within 2.3 ps.
The register target did not: a register was clocked 57.4 ps after the mean
at SS (52.9 ps at FF, 54.8 ps at TT), against 30 ps. The late registers are
the 150 under eight leaves of one net in the north leg,
``clknet_5_15_0_core_clk_regs``, which also fed the leaf copies of four
ring-bank SRAMs:

::

   LATE 448.0 driver clock_macro9 BUFx8 at 109.89,190.35 from clknet_5_15_0_core_clk_regs
   LATE 438.5 n 20 driver clkbuf_leaf_232_core_clk_regs BUFx8 at 117.342,184.95 from clknet_5_15_0_core_clk_regs
   LATE 437.8 n 20 driver clkbuf_leaf_233_core_clk_regs BUFx8 at 124.092,184.41 from clknet_5_15_0_core_clk_regs

The SRAM leaf copies now hang on a copy of their parent buffer, fed from
the level above, so the parent net keeps only its own leaves. On the same
placement (19ff69a, tree stage alone) the late register moved
to 45.2 ps after the mean at SS (43.4 ps at FF, 44.3 ps at TT), the SRAM
clocks' latest arrival from 448.0 to 418.0 ps, and setup after the tree read
+3.6 ps with 13,583 function-mode and 195 shift-mode hold buffers. That is
better but still over 30 ps, so the clock skew check stays pending; the
next step is to trim late leaves as well as early ones.

What was not checked: detailed route, extraction, the routed own checks
and sign-off; global route on the second tree.
