r20: layer figures pooled over five runs, stopped in global route on a far leaf
================================================================================

r20 is a build from an empty checkout: a clone of 779282c, whose only
change against r19 is ``flow/layer_rc.tcl`` pooled over r14, r15, r16, r18
and r19 (M7's C 0.1517 fF/um). It was stopped during global route, after
the clock skew check had failed on its tree's database, and r21 was
started with a fix for the tree.

Placement and tree
------------------

==============  =========  =========  =========
stage           WNS (ps)   TNS (ns)   hold (ps)
==============  =========  =========  =========
placement       -1.3       -0.002     +23.9
tree            -6.9       -0.021     +18.5
==============  =========  =========  =========

The clock skew check on ``5_cts.odb`` failed at every corner::

    FAIL clock skew: core_clk: a register is clocked at 437.1 ps, +40.6 ps from the mean at slow, the limit is 30 ps
    FAIL clock skew: core_clk: a register is clocked at 278.8 ps, +35.4 ps from the mean at fast, the limit is 30 ps
    FAIL clock skew: core_clk: a register is clocked at 335.1 ps, +36.7 ps from the mean at typical, the limit is 30 ps

The late registers hang on the point queue's leaves 8 and 9, which the
tree stage had found at +50.4 and +49.4 ps before its late leaf swap.
Their path, read on the tree's database at SS::

    clkbuf_leaf_8_point_clk   BUFx8_ASAP7_75t_SL   (102.1, 112.6)  20 sinks  436.5 ps
    clkbuf_3_1_0_point_clk    BUFx12f_ASAP7_75t_L  (118.2,  31.3)   9 sinks  370.8 ps
    clkbuf_0_point_clk        BUFx12f_ASAP7_75t_L  (150.3,  57.8)   6 sinks  289.2 ps

The level-3 buffer's other seven leaves stand between y = 8 and 19 um,
around it, and leaves 8 and 9 stand 82 um north of it. So the step that
moves a branch buffer to the centre of its loads did not act (the centre
lies 17 um from the buffer), and the SLVT swap took only about 10 ps off.
r17's tree had the same two leaves 97 um from their buffer (+35 ps), and
r19's read +35.8 and +34.8 ps before the swap, which the swap had been
enough for.

The fix
-------

The tree stage now feeds such leaves from a copy of their buffer
(62d86e9): a leaf later than CTS_LEAF_SKEW_PS whose buffer stands more
than the buffer distance (60 um) from the buffer above it moves, with the
other such leaves of that buffer, to a new copy of that buffer, placed on
the way from its driver toward them and as far from the driver as the
original. The tree stage of 62d86e9 was run on r20's placement, in a
scratch checkout with r20's databases up to placement:

- It made one copy, for leaves 8 and 9 of ``clkbuf_3_1_0_point_clk``,
  58.6 um from ``clkbuf_0_point_clk``; no other leaf qualified.
- The late leaf swap then found no point queue leaf late; 30 leaves were
  swapped, against 39 without the copy.
- The clock skew check on that tree passed at every corner: registers
  +20.7 / -20.5 ps from core_clk's mean at SS, +23.8 / -16.8 at FF and
  +21.7 / -17.0 at TT, branch means within 7.5 ps.
- The tree's setup read -9.8 ps (TNS -36 ps) against r20's -6.9 ps.
  core_clk's mean came 25 ps later (420.9 against 396.4 ps at SS), since
  the balancing rounds raised the other branches to the point queue's by
  one delay buffer more.

The layer RC of these figures was not measured on r20, since it was not
routed; r21 carries both.
