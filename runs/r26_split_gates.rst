r26: spread words split among copies of their gate
===================================================

r26 is the first run of the tree stage that splits spread words and sizes
every entry gate by its load (commit 3782d1e, RTL 00fb572). It reused the
synthesis and placement of the frozen RTL, which are those of r25, and
went from the tree to detailed route, where it was stopped in the third
pass (26,382 and then 3,839 violations) to give the machine to r27, whose
tree came out better.

Tree
----

The stage split 123 spread words among 228 copies of their gates, split
10 more where no gate could carry the load, and sized the 647 entry gates
for a common delay of 37.7 ps at SS. The trim then took six rounds and put
813 delay buffers at the gates' clock pins.

=============================================  =================  =================
figure (tree database, placement estimates)    r25                r26
=============================================  =================  =================
entry gates                                    409                647
worst register clock-pin slew at TT (ps)       152.7              43.3
entry gates after the trim, worst at SS (ps)   +16.8              -18.3
hold buffers, function and shift mode          4,673 and 38       4,037 and 29
setup, hold after the tree (ps)                +0.1, +11.6        -0.4, +11.8
=============================================  =================  =================

The project's clock skew check on the tree database passed at FF. At TT
it failed on apb_clk's register gate, whose three registers lay 16.4 ps
before apb_clk's mean, and at SS on the same gate (-20.0 ps), on one
register of lane 2's point generator (-34.0 ps), on one edge-table gate
(-19.2 ps) and on one point queue gate (+15.0 ps). The balance had set
apb_clk's entry gate 25 ps ahead, as it does core_clk's, but only
core_clk's gates are trimmed, so nothing brought it back. The trim's last
rounds were still moving 24 gates. Commit a4938ac keeps the lead to
core_clk and gives the trim ten rounds; r27 is that run.

Global route: no overflow, 756.6 mm, setup +0.9 ps and hold +15.0 ps after
repair, with 431 and 4 hold buffers.
