r01: trial synthesis with four lanes
====================================

The first synthesis of the full design (``make synth`` at commit 987cd47,
LANES = 4, ideal wires, SS corner) gave 113,815 standard cells and ten
macros, about 2.3 times the specification's estimate of 50,000 cells.

=============================  =========  ==========
unit                           cells      estimate
=============================  =========  ==========
edge-share table, edge unit    27,800     7,000
triangle queue                 16,700     9,000 with the point queue
point queue                    8,700
ring scheduler                 7,700      1,500
lane (each of four)            10,300     6,000
patch queue                    4,800      2,500
ring crossbar                  3,500      5,000
factor decoder                 3,500      3,000
=============================  =========  ==========

The unit figures come from a hierarchical run, about 4% above the flat one.
Storage dominates: 19,106 flops, and since ASAP7 has no flop with an enable,
every held bit also costs a multiplexer. The table's 64 tags, factors and
ages in flops are 3,776 bits, and the two triangle FIFOs 3,072.

The worst setup path, at +5.2 ps, runs from ``point_ready`` (560 ps outside
the block) through the point queue's 16-bit transfer counter. Register-to-
register paths keep about 320 ps, but some are 22 to 23 gates deep (the
allocation grant from the edge unit into the allocator's credit and
sequence registers, and the stitcher's output count).

Decision. The plan sets LANES to the value in 3 to 5 whose cell count comes
nearest 50,000, which is 3 (each lane is about 10,000 cells, so three lanes
come to about 104,000). The count stays far above the estimate whichever
lane count is taken, so the storage is the next thing to reduce: clock
gates per FIFO entry and per table entry would remove the enable
multiplexers.
