Pemba-VSU integration notes
===========================

These notes are for the chip team that places the twelve Pemba-VSU instances
next to their geometry engines, vertex caches and primitive-assembly blocks.

Neighbours
----------

Pemba-VSU sits with its west edge toward the hull-shader front end and the
register bus, its south edge toward the vertex cache, and the notch in its
northeast quarter holding primitive assembly. The triangle port faces the
notch on its inner vertical edge.

=================  ==============  ================================================
interface          edge            neighbour
=================  ==============  ================================================
patch input        west            hull-shader front end
slot-credit return west            vertex cache
APB4               west            register bus, apb_clk domain
domain points      south           vertex cache
triangles          notch, inner    primitive assembly
                   vertical edge
clocks, resets     west            clock and reset controller
scan               west            test controller
=================  ==============  ================================================

Requirements on the neighbours
------------------------------

- The vertex cache frees slots in allocation order by one rule: slot ``s`` is
  freed once primitive assembly has consumed a triangle that references a
  slot allocated at least ``W = SLOT_COUNT - 2048`` after ``s``. It returns the
  freed count on the credit port. Freeing earlier breaks sharing, since a
  later patch can still reference ``s``; freeing later only costs credits.
- The vertex cache must be reset together with the core. A credit return
  that it held across a core reset would be added to the restored credits.
- The vertex cache must hold at least ``SLOT_COUNT`` slots. SLOT_COUNT is
  loaded by the core at its reset, so software writes SLOT_COUNT first and
  then resets the core and the vertex cache together.
- Primitive assembly must accept the triangle port within the stated budget
  (440 ps of the cycle are outside the block).
- Software sets CTRL.ENABLE after reset. Clearing it stops the core taking
  patches; the core completes what it holds.
- The patch source sets the new-draw bit on the first patch of each draw, so
  edge IDs need only be unique within a draw.

Clocks and resets
-----------------

core_clk (800 MHz) and apb_clk (100 MHz) are asynchronous. Both resets are
asynchronous inputs with their own synchronizers inside; hold each one at
least four cycles of its clock with the clock running. In scan shift both
clocks run at 100 MHz with ``scan_en`` high.

Port timing
-----------

All budgets count from the mean clock arrival at the block's port registers.
Inputs are driven by BUFx2_ASAP7_75t_R and outputs load 4 fF in the block's
constraints.

===============  ==========================  ===============================
interface        outside the block (ps)      clock
===============  ==========================  ===============================
patch_*          625 in, 625 out             core_clk
credit_*         560 in, 560 out             core_clk
point_*          560 in, 560 out             core_clk
tri_*            440 in, 440 out             core_clk
apb_p*           4,000 in, 4,000 out         apb_clk
scan_*           3,000 (shift only)          core_clk (chains 0 to 6), apb_clk (chain 7)
===============  ==========================  ===============================

Power
-----

The block has one supply pair, VDD and VSS, with pins on M9. M8 and M9 are
reserved for the grid; the chip's M9 straps or bumps connect on the block's
M9 pins. The static IR drop inside the block is held to the 2% limit with
the macros at their stated full-load power; the chip's own drop above M9
comes on top and must be budgeted by the chip.

Scan
----

There are eight chains: chains 0 to 6 on core_clk, chain 7 on apb_clk. The
scan flops have only a QN output, so each chain inverts at every flop. The
chain lists are written by the flow with the layout. Chains are stitched
again once the clock tree is built, so that neighbours in a chain hang on
the same clock leaf or gated branch, and the order can change with every
layout.

Views
-----

The hand-off holds the GDS, the netlist, a LEF abstract with the notch, a
Liberty timing view per corner, the SPEF and the SDC of each mode, built by
``make``.
