Pemba-VSU verification
======================

The top-level testbench drives ``pemba_vsu`` through its ports alone. A
reference class builds every accepted patch's points and triangles from the
function page, and a scoreboard checks each point beat, triangle beat,
credit transfer and register read against it and against a model of the
vertex cache. One bench build serves twelve runs, chosen with ``+test=``, and
sign-off's bench, coverage and mutant checks run all twelve.

Checks
------

The scoreboard applies these rules in every run. A run fails on the first
report, and a run that makes no transfer for 4,000 cycles (6,000 under
stalls or credit starvation) or runs past 400 us fails as a hang.

=====================  ================================================================
item                   rule
=====================  ================================================================
points                 Every point of a patch arrives once, new or shared, at a position
                       of the patch. Its slot is the allocation count modulo SLOT_COUNT,
                       it is never issued beyond the credits returned, and never while
                       the vertex cache still holds it.
markers                Exactly one end-of-patch marker follows each accepted patch.
triangles              Each patch delivers exactly its expected triangles, with the
                       winding bit applied. Every vertex is a slot already transferred,
                       not yet freed, at a point of the same patch.
sharing                An edge is shared whole, with both corners, and only from an
                       entry of the same edge ID, partitioning and effective factor in
                       the same draw. The entry is at most SLOT_COUNT - 4096
                       allocations old, and nothing is shared at SLOT_COUNT 4096.
next patch hits        When a patch wrote an entry, the patch right after it must hit
                       that entry, unless the entry is more than SLOT_COUNT - 4352
                       allocations old when that patch starts allocating.
handshakes             Valid stays high with unchanged data until the transfer. A
                       configured core takes every credit offer. No port accepts or
                       offers a transfer in reset, and ``patch_ready`` stays low while
                       CTRL.ENABLE is clear.
counters               PATCHES to TRIANGLES read back exactly what the bench saw. HITS
                       lies between the hits it saw and that number plus the lookups it
                       cannot judge. Where the bench knows every lookup, HITS plus
                       MISSES equals their number.
throughput             The workload, factor8 and edge32 runs fail below 0.75 triangles
                       per lane per cycle.
=====================  ================================================================

Ring-buffer read check
----------------------

The plan bounds a stitcher's ring-buffer read at four cycles from request to
slot ID at the lane. That rule lives inside the design, so its check,
``tb/ring_read_check.sv``, is bound into ``ring_crossbar`` and reads the
crossbar's read and write ports and its bank map. Sign-off's bench may not
reach inside the design, so the check is not part of it. ``make
read-check`` builds the same bench a second time with the check bound in and
runs it with every ``+test=`` that sign-off runs. A run passes when it ends
with BENCH PASS and the check prints ``ring-buffer read check: PASS``. If the
bind finds no crossbar, that line is missing and the run fails.

A read starts in the first cycle that the lane's request register presents
it and ends in the cycle the lane holds the word, the cycle after
``read_data_valid``. The check fails a run on:

- any read that takes more than four cycles;
- any read that passes the bound without returning, counted once when it
  passes and kept even if a core reset drops it later;
- ``read_valid`` without ``read_ready``, since the rotation takes every read
  in the cycle it is presented;
- one read presented for a second cycle, withdrawn or changed before it
  was accepted;
- a word returned with no read accepted, or a run with no read at all.

Reads that a core reset drops before they pass the bound are counted apart.
At the end of each run the check prints the reads, their latencies above
four cycles, the drops, and two counts of worked cases: how often every lane
read the same bank within four cycles, and how many write cycles were lost
to a read on the same bank.

``make read-check-bad`` patches a copy of the RTL so that a write takes the
bank ahead of a read in its turn (``tests/cases/read_check_bad``). The
factor8 run must then fail with the lines listed there.

With ``make read-check`` all twelve runs pass. They make 203,498 reads, and
every read takes exactly four cycles. Four reads were dropped by the core
reset of the resets run, none of them past the bound. All three lanes read
one bank within four cycles 5,438 times, and a write lost a cycle to a read
on its bank 25,823 times. The same check fails every run on b35595f, where
14,801 of 207,078 reads take more than four cycles (13,998 five, 798 six
and 5 seven) and a read waiting for its bank is refused. The bench itself
passes all twelve runs there.

=============  ================================  ================================
run            b35595f, over four cycles         read rotation, over four cycles
=============  ================================  ================================
workload       1,303 of 23,968                   0 of 23,968
factor8        1,429 of 10,560                   0 of 10,560
edge32         1,157 of 8,640                    0 of 8,640
credits        3,015 of 45,347                   0 of 44,387
all twelve     14,801 of 207,078                 0 of 203,498
=============  ================================  ================================

The next-patch rule follows from the interface page (sections Edge sharing
and Where requests meet). Until another patch writes the table, an entry
leaves it only by age or a new draw, so the patch that follows sees it. The
256 allocations below the age limit cover the ring-1 points that the patch's
own lanes may allocate before its lookups.

Runs
----

============  =========================================================================
run           stimulus and what it covers
============  =========================================================================
workload      Quad mesh of 5 x 8 with fractional-odd factors from 8 to 32 and sharing.
              Prints the triangle, cycle and lane figures.
factor8       Quad mesh of 10 x 8, every factor 8.0, the worst case for patch order.
edge32        Quad mesh of 8 x 6 with edge factors 32 and inside factors 8.
corners       Factor corner values on every edge and inside factor, for every
              partitioning and both domains, factors in steps of 1/256 across the
              odd and even boundaries at 3.0 and 4.0, full-size patches, culled and
              reserved patches, then the counters.
ones          All-one quads and triangles in rows (more than 20 in a row), then small
              patches of every kind.
grid          Meshes with triangles, second users of an edge with the same count but
              another factor, a mesh repeated as a new draw, mixed partitionings with
              whole factors and fractional-even. Then pairs of quads whose edge tags
              differ in exactly one bit of the edge ID, the factor or the
              partitioning, in both directions. The first quad of each pair starts a
              draw, so the second can share only by a false match.
wide_grid     A row longer than the sharing window, a row of the largest
              fractional-odd patches, and two entry-age probes. Each probe writes the
              first six or seven entries after a new draw, then about 3,600 points
              without sharing, then one late entry that the next patch must hit. The
              late entry's age is only right if it comes from its own write.
small_rings   Meshes of small patches, more than 16 rings in flight.
backpressure  Random stalls on both outputs with occasional long ones, gaps between
              patches and between credit returns.
credits       SLOT_COUNT 4096 with credits returned in bursts, and long edges that
              make the edge unit the oldest requester below the credit reserve. Then
              SLOT_COUNT 16384 from a core reset. Slot IDs wrap in both.
registers     Register map, refused writes and strobes, ENABLE cleared with traffic,
              the counters, a counter read during a core reset, and the counters
              after that reset. The reset lasts an odd number of cycles, so counter
              snapshots are also taken an odd number of core cycles after a reset.
resets        Core reset alone in mid-traffic with a new SLOT_COUNT and a patch in
              the first ready cycle, APB reset alone in mid-traffic, and an APB reset
              with the bus idle followed by a write in its first cycle.
============  =========================================================================

Sign-off figures
----------------

These come from ``signoff run signoff/pemba_vsu.toml --only
lock,design,bench,coverage,mutants`` on bd77237 (the read rotation, the
patch queue's entry gates and the crossbar's read assertion), with this
bench. Lock, design, bench, coverage and mutants passed. The twelve runs took 3.4 s of
simulation together. The bench's own figures in that run were 39,584
triangles in 13,838 cycles on three lanes, with factor8 at 12,960 triangles
in 5,665 cycles and edge32 at 12,384 in 5,465.

========  ======================  ======================
run       b35595f                 read rotation
========  ======================  ======================
workload  0.974                   0.954
factor8   0.846                   0.763
edge32    0.856                   0.755
========  ======================  ======================

Throughput is in triangles per lane per cycle, and the bar is 0.75. The
rotation costs factor8 and edge32 about a tenth, because their short jobs
near a patch's centre cannot hide the wait for the lane's turn at a bank,
and both now sit within 0.015 of the bar.

=====================  ====================  ==============================
check                  result                bar
=====================  ====================  ==============================
lines                  1,765 of 1,765, 100%  90%
branches               852 of 854, 99.8%     90%
mutants, all           27 of 30, 90%         85%
mutants, control       19 of 20, 95%         70%
=====================  ====================  ==============================

The two branches not reached cannot be reached. With an even count the
middle index is count/2, which still counts as rising, so a middle index on
the falling half exists only for an odd count, and the even arm of that
select in the point generator and in the stitcher's key path is never taken.

Four mutants survive (numbers 21, 22, 27 and 104 in the run's
mutants.csv). They are four of the five that survived on b35595f, and the
table below gives what we found for each on that RTL. We have not repeated
those scratch runs on the rotation. The fifth, the stitcher's ``favour``
reset inverted (number 90), is now caught by the factor8 run. A sixth,
``~core_ready`` stuck at 0 in the register file's ``counter_finish``,
survived the first run on b35595f and is caught by the registers run. With
it, a counter read that is waiting when STATUS.CORE_READY falls waits for
the snapshot and ends without PSLVERR, which the interface page rules out.
The registers run starts a counter read in the apb_clk cycle in which
``core_rst_n`` is asserted. The read is decoded while CORE_READY is still
high and must end with PSLVERR and data 0, in fewer wait states than a
snapshot takes. On b35595f it ends after 2 wait states (5 for a snapshot),
and with the mutant in a scratch copy it ends without PSLVERR after 5.

For the timing survivor (``pair`` inverted) we looked for a stated cycle
rule that the bench could hold. The microarchitecture page (Ring buffer)
lets a stitcher read entry 0 of a side once ``side_first`` is set and any
other entry only once ``side_done`` is set. That rule lives inside the
design. At the ports the interface page leaves the order within a patch
free and bounds the cycle of no point or triangle, and the plan's only bar
on their timing is the throughput. Sign-off simulates mutants with its own
bench alone, without the read check and without RTL assertions, so no
inside rule can catch a mutant there.

================================  ===========================================================
mutant                            why the bench cannot catch it
================================  ===========================================================
lane 2 generator ``busy`` stuck   The clock gate would close on a working point generator
at 0                              only while the lane's stitcher holds no job and nothing is
                                  offered to it. Lane 2 gets a generation task only while
                                  lanes 0 and 1 hold one, and it then usually also takes the
                                  stitch job that reads the side it generates. With a monitor
                                  in a scratch copy of the RTL, 400 random patch streams with
                                  credit and output stalls never reached that state. In the
                                  twelve runs lane 2's generator was busy in 66,614 cycles,
                                  never while its stitcher held no job.
``gen_empty[1]`` stuck at 0       These are the flags of side 1 of a centre-point ring. Every
                                  stitch job reads only side 0 of such a ring, and the flags
                                  are set again when the slot opens, so no output changes.
``opened_ring`` not cleared at    The stale count lets the first stitch jobs of a patch go out
acceptance                        before ring 1 opens. Ring 1 opens in the cycle after
                                  acceptance unless all 16 ring slots are taken, and the
                                  stitch jobs cannot load earlier than that. With the mutant
                                  in a scratch copy, 200 random patch streams passed. A
                                  monitor that kept the stale count found no cycle in the
                                  twelve runs in which it would have let a job out early.
``pair`` inverted in the read     A paired read of entries 0 and 1 waits only for
condition                         ``side_first``, and a single read of entry 0 waits for
                                  ``side_done``. The paired read then takes entry 1 before
                                  ``side_done``, which the microarchitecture page rules out,
                                  but row 0 is written whole, so the data are the same. In
                                  the twelve runs 385 reads of lane 0 came early this way,
                                  and the workload took 13,522 cycles instead of 13,540. The
                                  ports see only the timing.
================================  ===========================================================
