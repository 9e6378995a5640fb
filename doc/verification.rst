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
                       per lane per cycle. The edge32 run measures its mesh and six
                       streams of lone quads, and fails if any is below.
=====================  ================================================================

Ring-buffer read check
----------------------

The plan bounds a stitcher's ring-buffer read at four cycles from request to
slot ID at the lane. That rule lives inside the design, so its check,
``tb/ring_read_check.sv``, is bound into both halves' ``ring_crossbar`` and
reads each crossbar's read and write ports and its bank map. The two
instances share their counts, so each prints the same summary. Sign-off's bench may not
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

With ``make read-check`` on 6f7981a all twelve runs pass. They make 213,893
reads, and every read takes exactly four cycles. Five reads were dropped by
the core resets of the resets run, none of them past the bound. All three
lanes read one bank within four cycles 5,835 times, and a write lost a cycle
to a read on its bank 28,322 times. The same check fails every run on b35595f, where
14,801 of 207,078 reads take more than four cycles (13,998 five, 798 six
and 5 seven) and a read waiting for its bank is refused. The bench itself
passes all twelve runs there.

=============  ================================  ================================
run            b35595f, over four cycles         read rotation, over four cycles
=============  ================================  ================================
workload       1,303 of 23,968                   0 of 23,968
factor8        1,429 of 10,560                   0 of 10,560
edge32         1,157 of 8,640                    0 of 17,400
credits        3,015 of 45,347                   0 of 45,346
all twelve     14,801 of 207,078                 0 of 213,893
=============  ================================  ================================

The next-patch rule follows from the interface page (sections Edge sharing
and Where requests meet). Until another patch writes the table, an entry
leaves it only by age or a new draw, so the patch that follows sees it. The
256 allocations below the age limit cover the ring-1 points that the patch's
own lanes may allocate before its lookups.

Ring-buffer wait check
----------------------

The read check counts from the request register, which the stitcher loads
only in the lane's own turn at the row's bank. The specification's bound
runs from the stitcher's request, so ``tests/bench/ring_wait_check.sv`` is
bound into every stitcher, once for each chain, and counts a read from the
first cycle in which its row is ready (rows left, the side flag set and room
in the entry queue, every term of ``candidate`` but the turn) to the cycle
in which its slot IDs are stored in the entry queue. A row loaded in its
first ready cycle counts four, as in the read check. ``make
ring-wait-check`` builds the bench a second time with the check and runs it
with every ``+test=`` that sign-off runs, against a bound of four. A run
also fails on a ready row never read or a read never stored by its end, on a
read that a core reset drops after it passed the bound, and on a run with no
reads.

On f66d5a7 every bench run passes and the check fails every run. A read
takes four to ten cycles, of which the last four are the read itself in
every case, so up to six are the wait for the lane's turn. A chain waits
more than three cycles only in a close job, whose chains share one port
(64 turns taken by the other chain in the workload run). This misses the
specification's four cycles and is listed as open.

=============  ==================  ===================  =====================
run            reads               over four cycles     worst (6f7981a)
=============  ==================  ===================  =====================
workload       23,968              13,159               10 (11)
factor8        10,560              4,639                7 (10)
edge32         57,720              24,901               7 (10)
credits        45,346              24,399               10 (10)
all twelve     255,324             131,499              10 (11)
=============  ==================  ===================  =====================

On 6f7981a, with one read port a lane, 172,328 of 213,891 reads took more
than four cycles. The edge32 run now streams six quad shapes after its
mesh, so it reads more.

``make ring-wait-check-bad`` shows that the check measures the wait. The RTL
must fail factor8 at the bound of four and pass at its own worst wait ``W``.
A copy whose stitcher holds each request a cycle longer
(``tests/cases/ring_wait_bad``) must then fail at ``W`` with a larger worst
wait, and the RTL stopped in mid-traffic by the bench's watchdog must fail on
the rows left waiting.

Edge-share table scrub check
----------------------------

The table's scrub clears one entry's valid bit while a claim may set another
entry's, or the same entry's, in the same cycle. This is why the valid bits
kept their multiplexers when the tags and ages got entry clock gates. The
sharing runs of the bench never showed a scrub expiry and a claim in one
cycle, so ``make scrub-claim-check`` builds ``tests/bench/edge_table_scrub_tb.sv``,
a testbench of ``edge_share_table`` alone. It drives the table's own ports,
and the tag and age gates run through ``vsu_clock_gate`` and the gate models
in ``tb/models``. SLOT_COUNT is 8192, so the age limit is 4096. Each case
starts from reset, fills 8 or all 64 entries, moves ``next_seq`` on half a
scrub turn ahead of the read of the scrubbed entry so that only that entry
is past the limit, and claims in a chosen cycle against that read.

====================  ======  ===================================================
case                  filled  scrub and claim
====================  ======  ===================================================
expiry-other-invalid  8       entry 3 expires while the claim takes entry 8, the
                              lowest invalid entry
expiry-other-pointer  64      entry 20 expires while the claim takes entry 0 at
                              the replacement pointer
expiry-same           64      entry 2 expires while the claim takes it, with
                              entries 0 and 1 protected
live-same             64      entry 0 is judged at exactly the age limit, and so
                              kept, while the claim takes it
read-same             64      the scrub reads entry 0's expired age in the
                              claim's cycle
read-after            64      the scrub reads entry 0's expired age in the cycle
                              after the claim
====================  ======  ===================================================

After the claim every entry is looked up. The claimed entry must hit with its
new key, its new oldest slot and the slot rows written at the entry the table
returned, and an expired entry that no claim took must miss, as must every
replaced key. These lookups run with ``next_seq`` stepped back to where the
expired entry's age is within the limit again, so only its valid bit can make
it miss. One more claim then shows which entries are invalid, because it
takes the lowest invalid entry. The bench reads the scrub pointer, the scrub's
verdict and the victim through hierarchical references. It counts each kind
of event, and it fails when a case's claim did not meet the scrub as intended
or when an event never happened.

The bench also checks the victim rule on every claim it makes. The entry
returned on ``claim_entry`` must not be protected in the claim's cycle or the
cycle before, and must not be one of the last three claimed entries. Four
replacement cases set up the table for this from reset. In
``replace-after-expiry`` the first claim of a patch takes the lowest invalid
entry and the scrub then expires an entry the patch hit, so the second claim
falls to the pointer, which still names the first claim's entry. In the other
three the table is full and the six entries from the pointer are either
recently claimed or protected, except one, and the entry six past the pointer
is protected too.

=======================  =======  ==============  =========  ==============
case                     pointer  invalid claims  protected  pointer claims
=======================  =======  ==============  =========  ==============
replace-after-expiry     40       40              41, 50     42
replace-far              0        0, 1, 2         3, 4, 6    5, 7
replace-far-interleaved  0        0, 2, 4         1, 3, 6    5, 7
replace-far-wrap         60       60, 61, 62      63, 0, 2   1, 3
=======================  =======  ==============  =========  ==============

``make scrub-claim-check-bad`` patches a copy of the RTL so that each valid
bit sits behind its entry's tag gate and is written from the claim
(``tests/cases/scrub_claim_bad``), as in row G3 of the design review. The
scrub's clear of an expired entry then opens that entry's gate while the
claim writes another, and the expired entry comes back valid with the
claimed key. Both entries match that key, so its lookup misses, and the two
cases of an expiry against another entry fail. Two more patches there undo
the pointer's skip of recent claims, as in the RTL before 6f7981a, and tie the
recent-claim term of the pointer's search to 1, which is survivor 24 of
sign-off's mutant check. Without the skip, the second claim of
``replace-after-expiry`` takes entry 40 again and the first claim's key
misses. With the term tied, ``replace-far`` and ``replace-far-interleaved``
take the protected entry 6. Each patch must fail with the lines in the text
file of the same name.

With the replacement cases (6f7981a) all ten cases pass in 7,811 cycles, with
1,047 lookups and 713 claims under the victim rule. The fill claims of the
replacement cases meet the scrub too, so the entry judged within the age
limit and claimed is counted five times. The check takes about 10 s, and the
three bad cases take about 30 s when run one after another.

Stitcher flow check
-------------------

The stitcher's header and the microarchitecture page (lane) say that jobs
follow each other without an idle cycle: the fetch side takes the next job
once it has requested every row and key of the current one, and the final
step of a job drops the last points of both chains, so the next job's first
points enter the window in the same cycle. At the top level a lost cycle
here only moves throughput, and the bench's bar of 0.75 leaves room for it.
``make stitch-flow-check`` therefore builds ``tests/bench/stitcher_flow_tb.sv``,
a testbench of ``stitcher`` alone behind its lane's clock gate. Every side
flag is set, and a model of the crossbar's rotation returns each row in the
second cycle after the request and fails any request outside the lane's
turn. The bench offers 400 random jobs back to back with ``tri_ready`` held
high. Each chain is one rising or falling run of 6 to 63 entries and its
corner, on rings of opposite halves, with keys from any stretch of a point
set of up to 64 segments. Every fourth job is a close job instead, shaped as
the scheduler's close job of a quad on one ring slot, with the outer chain
up side 0 and the inner chain down side 2, and with keys drawn apart for the
two chains so that both keep reading.

Every triangle is compared with the stitch rule worked out in the bench, in
order, with its tag, and every ``stitch_done`` must follow its job's last
triangle. When a job's final step finds the first two points and keys of
both chains of the next job already queued, the next job's first triangle
must leave in the cycle after the last one of the job before. The bench
reads the queue counts and the decision's step through hierarchical
references for this. Other idle cycles wait for a row or a key and are only
counted. The run fails if no such join ended on a step of the inner chain.

In a close job both chains can want one read port in the same cycle, and
the port must then alternate between them. The bench reads each port's
``wanted`` and ``choice`` and fails when a chain loses a contest for a port
after losing the one before without reading on that port in between. The
loser never wants the port in the very next cycle, because the port's turn
has moved on to the next column, so its next contest comes four or more
cycles later, and only if the winner has read in every cycle since. Such
repeated contests are rare, and the run fails if it sees none, or no
contest at all.

On 52f0d6b, whose stitcher is that of f66d5a7, the check passes in 30,579
cycles with 27,688 triangles and 14,857 reads. 108 jobs ended with their
successor queued, 64 of them on an inner step, and none was followed by an
idle cycle. The 2,867 other idle cycles wait for rows or keys. The 100 close
jobs gave 414 contests for a port, 9 of them after a lost one with no read
between, and the chain that had lost won each of the 9.

``make stitch-flow-check-bad`` runs three patched copies
(``tests/cases/stitch_flow_bad``):

=======================  ==========================================  ===========================================
patch                    change                                      result
=======================  ==========================================  ===========================================
``job_load_late_inner``  sign-off's mutant 97, made in every lane    64 of 109 jobs with their successor queued
                                                                     are followed by an idle cycle
``winding_swapped``      every triangle in the other winding         fails on the first triangle
``favour_kept``          sign-off's mutant 91, the port keeps the    8 of 8 repeated contests are lost again,
                         chain it chose last in front                the first in cycle 11,919 on port 1
=======================  ==========================================  ===========================================

The check and its bad cases take about 10 s together and run in CI.

Ring scheduler check
--------------------

A stitch job is issued only once the slot of its inner ring has opened,
since before that the slot still holds the flags and rows of the ring that
had it last (microarchitecture page, ring_scheduler). The top-level bench
never makes the scheduler meet this case (see Surviving mutants). ``make
ring-scheduler-check`` builds ``tests/bench/ring_scheduler_tb.sv``, a
testbench of ``ring_scheduler`` alone with models of the edge unit, the
allocator's tag and three lanes. A point generator holds two tasks and a
stitcher four, and done pulses come back in order. The bench notes the
patch tag and ring of each slot as it opens, and every stitch job must name
open slots that hold its own inner and outer rings.

The stream is three quads with even inside factors: 6, then 28, then 6.
The second patch's ring 0 and 14 inner rings take 15 of the 16 slots. The
lane that takes its first ring-1 job (lane 1, in cycle 27) keeps it for
3,000 cycles, so its rings 0 and 1 stay open, while the lanes finish every
other job in three cycles. The third patch's ring 0 then takes the
last slot, and its ring 1 and its stitch jobs must wait for the held job. On
f66d5a7 the check passes in 3,060 cycles, with 24 and 56 stitch jobs on
tags 0 and 1 and 2,947 cycles in which the stitch stream waited for a ring
to open. ``make ring-scheduler-check-bad`` applies sign-off's mutant 31
(``tests/cases/ring_scheduler_bad/opened_ring_kept.patch``). From cycle
292 the third patch's ring-1 jobs name slot 4, which still holds ring 0 of
the second patch, and the check fails. Both take about 10 s and run in CI.

Runs
----

============  =========================================================================
run           stimulus and what it covers
============  =========================================================================
workload      Quad mesh of 5 x 8 with fractional-odd factors from 8 to 32 and sharing.
              Prints the triangle, cycle and lane figures.
factor8       Quad mesh of 10 x 8, every factor 8.0, the worst case for patch order.
edge32        Quad mesh of 8 x 6 with edge factors 32 and inside factors 8, then 60
              lone fractional-odd quads with edge factors 22.0, 8.0, 22.0, 8.0 and
              inside factors 8.0, measured from the 10th patch to the 50th.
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

Throughput sweep
----------------

The bench's throughput runs stream a few shapes, so ``make quad-sweep``
streams 637 shapes of fractional-odd quads from the specification's factor
range through the bench's own ``run_quad_stream``. The shapes are insides of
8.0 with edges ``a, b, a, b`` and ``a, 8.0, 8.0, b`` for 14 values of ``a``
and ``b`` from 8.0 to 32.0 (392 shapes), and 49 pairs of insides from 8.0 to
32.0, each with equal edges of 8.0, 9.0, 12.0 and 32.0 and with edges 8.0,
32.0, 8.0, 32.0 (245 shapes). Each shape streams 60 lone quads and is
measured from the 10th patch's last triangle to the 50th's. The bench is
built apart with one more run, read from a shape list, and with sign-off's
seed and unknown-value options. The sweep fails on a shape below 0.75
triangles per lane per cycle or on a shape without a rate, and writes every
rate to ``build/quad_sweep/rates.csv``.

On 6f7981a, with one read port a lane, the sweep failed: 111 of the 392
shapes with insides of 8.0 ran below 0.75, the lowest at 0.710 (edges 8.5,
8.0, 8.0, 10.0). On f66d5a7 it passes, with every shape between 0.823 and
0.993.

Sign-off figures
----------------

These come from ``make bench`` (``signoff run signoff/pemba_vsu.toml --only
lock,design,bench,coverage,mutants``) on f66d5a7. Lock, design, bench,
coverage and mutants passed. The bench's own figures in that run were
39,584 triangles in 13,581 cycles on three lanes in the workload run,
factor8 at 12,960 triangles in 5,136 cycles, and edge32 at 12,384 in 4,920
on its mesh.

==========================================  =====================  =======  =======
run                                         bd77237 (release 1.4)  6f7981a  f66d5a7
==========================================  =====================  =======  =======
workload                                    0.954                  0.957    0.972
factor8                                     0.763                  0.753    0.841
edge32, mesh                                0.755                  0.766    0.839
edge32, edges 22.0, 8.0, 22.0, 8.0          0.720                  0.772    0.856
edge32, edges 8.0, 10.0, 8.0, 10.0                                 0.748    0.858
edge32, edges 10.0, 8.0, 8.0, 8.0                                  0.719    0.854
edge32, edges 9.0, 8.0, 8.0, 10.0                                  0.710    0.854
edge32, edges 9.0 on all four                                      0.730    0.857
edge32, edges 12.0 on all four                                     0.730    0.848
==========================================  =====================  =======  =======

Throughput is in triangles per lane per cycle, and the bar is 0.75. The
workload run streams a random mesh, factor8 a mesh with every factor 8.0,
and edge32 a mesh with edge factors of 32.0 and inside factors of 8.0, then
the six streams of lone quads with inside factors of 8.0. Release 1.4's
figures come from the bench of its time, which streamed only the first
quad shape. The edge32 figures of 6f7981a come from the current bench's
edge32 run on that RTL (Verilator, seed 1, sign-off's unknown-value
options), and its workload and factor8 figures from its own record.

=====================  ====================  ==============================
check                  result                bar
=====================  ====================  ==============================
lines                  1,739 of 1,739, 100%  90%
branches               812 of 814, 99.8%     90%
mutants, all           26 of 30, 86.7%       85%
mutants, control       18 of 20, 90%         70%
=====================  ====================  ==============================

The two branches not reached cannot be reached. With an even count the
middle index is count/2, which still counts as rising, so a middle index on
the falling half exists only for an odd count, and the even arm of that
select in the point generator and in the stitcher's key path is never taken.

Surviving mutants
-----------------

On 3a9f2ce, whose RTL is that of f66d5a7, sign-off's mutant check (``signoff run
signoff/pemba_vsu.toml --only lock,design,bench,coverage,mutants``) caught
26 of the 30 mutants of its general draw and 18 of the 20 of its control
draw, against bars of 26 and 14. Six mutants survive. Numbers 21 (lane 2's
generator ``busy``) and 23 (``gen_empty[1]``, number 22 on bd77237) are the
old ones described further down. Number 27 holds the edge-share table's
recent-claim term at 1, as number 24 did on 6f7981a, and the table's unit
bench catches it (``make scrub-claim-check-bad``). Numbers 31, 90 and 97
are new to this draw. Number 31 is the change that bd77237's draw numbered
27. Each of the three now has a check of its own, and each check is seen to
fail on the mutant as a patch.

Sign-off's full run on r31's layout (52f0d6b, the same RTL) drew other
mutants. Its general draw caught 26 of 30, with one more proved equivalent
and one set aside, and left numbers 21, 22, 24 and 30, the changes that the
draw above numbers 21, 23, 27 and 31. Its control draw caught 19 of 20 and
left number 91, which the table gives with the others.

=======  ==================================================  ==============================================
mutant   what it changes                                     what catches it, or why it cannot change a port
=======  ==================================================  ==============================================
31       ``accept`` is stuck at 0 as the condition that      ``make ring-scheduler-check-bad``: with one
         clears ``opened_ring`` of the accepted patch's      lane holding a job that reads the large
         tag. The count then keeps the last ring that the    patch's ring 0, the third patch's ring-1 jobs
         patch two places back opened, until the new patch   are issued from cycle 292 and name slot 4,
         opens its ring 1, and the stitch stream may issue   which still holds that ring 0. At the top
         jobs of the new patch on slots that still hold      level we know of no stream that reaches the
         other rings.                                        case (below).
90       Lane 0's ``request_pair[1]`` loads in every cycle   Equivalent. ``make request-pair-proof``
         instead of only with a request.                     proves that every row stored from port 1
                                                             carries the RTL's pair bit (below).
91       A read port's ``favour`` takes the stream that      ``make stitch-flow-check-bad``: in close jobs
         it chose last instead of the other, so in a close   8 of 8 repeated contests for a port are lost
         job the chain that won a contest keeps winning      by the chain that lost the one before. At the
         the next (r31's control draw).                      top level only timing moves.
97       In lane 2's ``job_load``, ``final_inner`` is        ``make stitch-flow-check-bad``: 64 of 109 jobs
         taken as 0. A job whose final step advances the     whose successor was queued are followed by
         inner chain leaves the decision empty for a         an idle cycle. At the top level only timing
         cycle before the next job loads.                    moves, within the throughput bar.
=======  ==================================================  ==============================================

Mutant 31 acts only when the stitch stream starts a patch before that
patch's ring 1 opens. Ring 1 opens in the cycle after acceptance unless all
16 slots are counted as taken, and a patch is accepted only once the patch
before it has allocated its last slot and the one before that is done. So
the older patches must still hold about 15 slots at a moment when every
stitch job of the patch before has been issued. The lanes hold at most 12
jobs between them and the tail frees slots in order, so the oldest slot
still counted needs a reader held in a lane while most later jobs of its
patch have finished past it. In the design every row such a job reads is
written before the next patch is accepted, every lane stitches at one
triangle a cycle, and the oldest job's triangles, whose slots are the
oldest, pass the triangle queue first. We know of no stream that holds one
lane back that long, and the scratch runs below never had the stitch stream
wait for a ring 1. This is an argument and not a proof. The scheduler's
interface sets no rate for the lanes, so its unit bench (Ring scheduler
check, above) holds one lane back and sees the scheduler's own rule broken.

Mutant 90 cannot change a port. ``request_pair`` is read only by the two
flight registers, and the returned pair bit is used only for a row stored
from port 1 (``store_port[1]``). That row was taken by the crossbar two
cycles after a request presented with ``read_valid[1]``, and
``read_valid[1]`` is high only in a cycle after a request loaded, when the
mutant loads the same bit as the RTL. This holds while the lane's clock
gate is open from request to return, which it is because the lane stays
busy until its jobs have taken every row they read. ``make
request-pair-proof`` (``tests/cases/request_pair_proof``) mutates a copy of
``stitcher``, adds a shadow of the RTL's register and its flight, and
asserts that every row stored from port 1 carries the shadow's bit. The
wrapper gives the stitcher its lane's clock gate and the crossbar's return
(a taken read comes back in the second cycle, nothing else does), and
assumes the gate open while a read is out. SymbiYosys proves it with PDR
from a start of zeros in about 2 s. Two bad tasks must fail, and do, with a
counterexample: one lets the gate close while a read is out, and one
inverts the mutant's pair bit. Two stronger proofs were undecided after
900 s of PDR each: the same lemma with the gate rule asserted from
``busy`` instead of assumed, and a miter of the RTL's stitcher against the
mutant on all outputs (4,144 latches after ``clk2fflogic``). Sign-off still
counts number 90 as a survivor, since its own proof, made on the whole
design, stays undecided.

For mutant 97 the plan's only bar on timing at the ports is throughput, and
the mutant moves it far too little to fail. In the workload run it took 9
cycles more (13,590 instead of 13,581, 0.971 triangles per lane per cycle
either way), and factor8 and edge32 ended in the same cycle. The stitcher's rule of
no idle cycle between jobs is held by the stitcher's unit bench (Stitcher
flow check, above), and sign-off simulates only its own bench, so the
mutant still survives there.

The scratch study was repeated on f66d5a7. ``tests/cases/survivors/scratch.patch``
now switches on mutants 21, 23, 31, 90 and 97 (``+mutant_21`` and so on;
90 acts in lane 0 and 97 in lane 2, as drawn) and adds counters for 31, 90
and 97: stitch loads that the kept count would let out early, patches whose
ring 1 could not open after acceptance, cycles in which the stitch stream
waited for a ring 1, lane 0's pair loads without a request and the rows
stored from port 1 with another pair bit than the RTL's, and lane 2's final
steps on the inner chain with a job waiting. These calls gave the figures
below::

    python3 tests/cases/survivors/survivor_runs.py --streams 30 --seed 1 --jobs 3
    python3 tests/cases/survivors/survivor_runs.py --no-build --profile small --streams 200 --seed 2 --jobs 3

The RTL and every mutant passed every case.

=======  ============================  ============================  ============================
mutant   twelve bench runs             30 streams                    200 small streams
=======  ============================  ============================  ============================
31       ring 1 held after acceptance  184 times, every time with    never; no stitch load early
         31 times, every time with     the stitch stream on the
         the stitch stream on the      patch before; no stitch
         patch before; no stitch       load early
         load early
90       17,086 loads without a        60,784 loads without a        50,750 loads without a
         request; no row stored with   request; none stored with     request; none stored with
         another pair bit              another pair bit              another pair bit
97       293 inner final steps with a  32 such steps; the end cycle  31 such steps; no end cycle
         job waiting; the end cycle    moved in 2 (32,974 to 32,934  moved
         moved in workload (13,710 to  and 38,326 to 38,382)
         13,719) and credits (25,989
         to 26,218)
=======  ============================  ============================  ============================

Earlier draws
~~~~~~~~~~~~~

On 6f7981a four mutants survived, numbers 21, 22, 24 and 105 in the run's
mutants.csv. Numbers 21 and 22 are the mutants of those numbers below, and
105 is the one numbered 104 below (``pair`` inverted in lane 0's outer
read). Number 24 holds the edge-share table's recent-claim term at 1, so
that the replacement pointer takes the seventh entry from its place
whatever is protected. The bench never fills the table with the entries
next to the pointer protected, so it cannot see the difference. The table's
unit bench does (``make scrub-claim-check-bad``, above). The draw on
6f7981a holds no mutant like number 27 below.

The rest of this section was written for bd77237, where four mutants
survived, numbers 21, 22, 27 and 104. We ran sign-off's check again on f81fdb6, whose RTL and bench
are those of bd77237 (``signoff run signoff/pemba_vsu.toml --only
lock,design,bench,coverage,mutants -j 4``). It gave the same verdict for
every one of the 50 mutants, the same bench, coverage and mutant figures as
above, and took 628 s for the mutant check. No run catches any of the four
survivors yet, and none is proved equivalent.

Two other mutants survived the first runs on b35595f and are now caught.
The stitcher's ``favour`` reset inverted (number 90) is caught by the
factor8 run. With ``~core_ready`` stuck at 0 in the register file's
``counter_finish``, a counter read that is waiting when STATUS.CORE_READY
falls waits for the snapshot and ends without PSLVERR, which the interface
page rules out. The registers run starts a counter read in the apb_clk
cycle in which ``core_rst_n`` is asserted. The read is decoded while
CORE_READY is still high and must end with PSLVERR and data 0, in fewer
wait states than a snapshot takes. On b35595f it ends after 2 wait states
(5 for a snapshot), and with the mutant in a scratch copy it ends without
PSLVERR after 5.

We studied the four survivors on a scratch copy of the RTL and the bench.
The scratch patch of that time added a plusarg that switched each mutant
on (``+mutant_21``, ``+mutant_22``, ``+mutant_27`` and ``+mutant_104``, and
``+mutant_lane=0`` to make mutant 21's change in lane 0 instead), counters
that print at the end of a run how close the run came to each mutant's
condition, an ``END cycle`` line, and a ``+test=stream`` run whose patches,
output stalls and credit returns are set by plusargs. The run line, stream
and counters for 21 and 22 are kept in today's patch.
``tests/cases/survivors/survivor_runs.py`` copies ``rtl/`` and ``tb/`` into
``build/survivors/``, applies the patch, builds the bench with Verilator,
and runs every case on the RTL as it is and with each mutant on. The cases
are the twelve bench runs as sign-off starts them (``+verilator+seed+1``)
and a number of random streams. The script fails when the RTL fails a case,
when a counter line is missing, or when a switch does not report itself.
The figures below come from these two calls on f81fdb6::

    python3 tests/cases/survivors/survivor_runs.py --streams 120 --seed 1
    python3 tests/cases/survivors/survivor_runs.py --no-build --profile small --streams 3000 --seed 2

The first adds 120 streams of meshes and lone patches of every size, with
SLOT_COUNT from 4096 to 16384, credit bursts and output stalls. The second
adds 3,000 short streams of 1 to 17 small patches, mostly triangles, with
long stalls on both outputs. The RTL passed every case, and so did every
mutant.

We made no proof. Mutants 21, 22 and 27 reach the ports only through other
modules (lane 2's clock gate in ``pemba_vsu``, and the side flags and stitch
jobs that all three stitchers read), so a proof has to be made on
``pemba_vsu``. It needs invariants that tie the scheduler's slot and job
records to the tasks and jobs that the lanes hold. Sign-off's own proof of
each was undecided within its time limit. Mutant 104 changes the cycle in
which lane 0 reads, and with it the cycle in which outputs leave (table), so
it is not equivalent at the ports and no proof can settle it.

For mutant 104 we looked for a stated cycle rule that the bench could hold.
The microarchitecture page (Ring buffer) lets a stitcher read entry 0 of a
side once ``side_first`` is set and any other entry only once
``side_done`` is set. That rule lives inside the design. At the ports the
interface page leaves the order within a patch free and bounds the cycle
of no point or triangle, and the plan's only bar on their timing is the
throughput. Sign-off simulates mutants with its own bench alone, without
the read check and without RTL assertions, so no inside rule can catch a
mutant there.

=======  ==================================================  ==============================================
mutant   what it changes, and why the bench cannot catch it  scratch runs on f81fdb6
=======  ==================================================  ==============================================
21       Lane 2's generator ``busy`` is stuck at 0 in the    Twelve runs: lane 2's generator was busy in
         lane's ``busy``, so lane 2's clock gate follows     66,516 cycles, never with its stitcher idle.
         only the stitcher's jobs and the two offers. The    Lanes 0 and 1 had 7 such cycles in corners,
         gate then closes on a working point generator       each with a job offered to the lane. 120
         when the stitcher holds no job and neither stream   streams: none in any lane. 3,000 small
         offers lane 2 anything. Lane 2 gets a generation    streams: 83 such cycles in lanes 0 and 1, and
         task only while lanes 0 and 1 hold one, and the     lane 0's gate closed on a busy generator for
         stitch stream, which also serves idle lanes         one cycle in 11 streams, lane 2's never. With
         first, usually gives lane 2 a job that waits for    the change made in lane 0 those 11 streams
         its own generator. Lane 0's gate can close for      passed and ended in the same cycle. With the
         one cycle: when its last job retires, the           mutant every case passed in the same cycle
         scheduler still counts the job for a cycle and      as the RTL.
         offers the next one to an idle lane.
22       ``gen_empty[1]`` is stuck at 0. These flags mark    Twelve runs: 233 centre rings and 774 stitch
         side 1 of a ring opened for a centre point as       jobs on them, none with a run on side 1. 120
         written, since that side owns no points, and with   streams: 944 rings and 2,939 jobs, 3,000
         the mutant they stay clear until the slot opens     small streams: 7,867 rings and 24,581 jobs,
         again. Every stitch job on a centre ring reads      none on side 1. With the mutant every case
         one entry of side 0, and a centre ring is the       passed in the same cycle as the RTL.
         last of its patch and has no close job, so no
         read waits on the cleared flags. We expect the
         mutant to be equivalent but have no proof.
27       ``opened_ring`` is not cleared at acceptance. The   Twelve runs: ring 1 could not open in the
         count then keeps the last ring that the patch two   cycle after acceptance 31 times, 120 streams:
         places back opened, until the new patch opens its   946 times, small streams: never. Each time
         ring 1, and a stitch job loads once the count       the stitch stream was still on the patch
         reaches its ring. So it can act only if the stitch  before, and the kept count would have let no
         stream reaches the new patch before that patch's    job load early. With the mutant every case
         ring 1 opens. Ring 1 opens in the cycle after       passed in the same cycle as the RTL.
         acceptance unless all 16 ring slots are taken.
104      ``pair`` is inverted in lane 0's outer read         Twelve runs: 186 reads early (lane 0 makes
         condition. A pair of entries 0 and 1 is then read   37,640 outer reads on the RTL). The end cycle
         once ``side_first`` is set, and a single entry 0    moved in seven runs: edge32 from 5,594 to
         only once ``side_done`` is set. The pair takes      5,605 (0.755 to 0.754 triangles per lane per
         entry 1 before the side is done, which the          cycle), and corners, grid, backpressure,
         microarchitecture page rules out, but row 0 is      credits, registers and resets by -40 to +902
         written whole, so the data are the same. Single     cycles, partly because random stalls then
         reads of entry 0, mostly the corner of the next     fall differently. Workload and factor8 did
         side, wait longer. The ports see only the timing.   not move. 120 streams: 476 early reads, 25
                                                             moved. Small streams: 8,692 early reads, 82
                                                             moved. Every case passed.
=======  ==================================================  ==============================================
