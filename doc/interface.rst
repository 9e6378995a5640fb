Pemba-VSU interface
===================

Pemba-VSU has four valid/ready streams on ``core_clk``, an APB4 slave on
``apb_clk``, two resets and the scan ports. A transfer happens on a rising
edge of its clock where valid and ready are both high. Once valid is high it
stays high, with its data unchanged, until the transfer.

Ports
-----

================  =====  =====  ==========  ==============================================
port              dir    bits   clock       use
================  =====  =====  ==========  ==============================================
core_clk          in     1                  core clock, 800 MHz
core_rst_n        in     1      async       core reset, active low
apb_clk           in     1                  register clock, 100 MHz
apb_rst_n         in     1      async       register reset, active low
patch_valid       in     1      core_clk    patch word offered
patch_ready       out    1      core_clk    patch word taken
patch_data        in     256    core_clk    patch word
credit_valid      in     1      core_clk    slot credits offered
credit_ready      out    1      core_clk    slot credits taken
credit_count      in     8      core_clk    number of slots freed (0 to 255)
point_valid       out    1      core_clk    point beat offered
point_ready       in     1      core_clk    point beat taken
point_data        out    192    core_clk    four point entries
tri_valid         out    1      core_clk    triangle beat offered
tri_ready         in     1      core_clk    triangle beat taken
tri_data          out    192    core_clk    four triangle entries
apb_psel          in     1      apb_clk     APB4
apb_penable       in     1      apb_clk     APB4
apb_pwrite        in     1      apb_clk     APB4
apb_paddr         in     12     apb_clk     APB4 byte address
apb_pwdata        in     32     apb_clk     APB4
apb_pstrb         in     4      apb_clk     APB4 byte strobes
apb_pprot         in     3      apb_clk     APB4, ignored
apb_prdata        out    32     apb_clk     APB4
apb_pready        out    1      apb_clk     APB4
apb_pslverr       out    1      apb_clk     APB4
scan_en           in     1      both        scan shift enable, 0 in function
scan_in           in     8      both        chain inputs (chains 0 to 6 core_clk, 7 apb_clk)
scan_out          out    8      both        chain outputs
================  =====  =====  ==========  ==============================================

Patch word
----------

=========  ======================================================================
bits       field
=========  ======================================================================
1:0        domain: 0 quad, 1 triangle, 2 and 3 reserved (culled, counted as error)
3:2        partitioning: 0 integer, 1 fractional-odd, 2 fractional-even, 3 reserved
4          winding: 0 counter-clockwise, 1 clockwise
5          new draw: clear the edge-share table before this patch's lookups
15:6       reserved, ignored
31:16      edge factor 0
47:32      edge factor 1
63:48      edge factor 2
79:64      edge factor 3 (quad only)
95:80      inside factor 0 (u for a quad, the only one for a triangle)
111:96     inside factor 1 (v, quad only)
135:112    edge ID 0
159:136    edge ID 1
183:160    edge ID 2
207:184    edge ID 3
211:208    edge-share enable for edges 0 to 3
255:212    reserved, ignored
=========  ======================================================================

Factors are unsigned with eight fraction bits. Quad edge 0 runs along v = 0
from (0, 0) to (1, 0), edge 1 along u = 1, edge 2 along v = 1 and edge 3
along u = 0. Triangle edge 0 runs from (1, 0) to (0, 1), edge 1 from (0, 1)
to (0, 0) and edge 2 from (0, 0) to (1, 0). The positions, rings and
triangles of a patch are defined in the function page.

Point output
------------

Entry ``e`` of a beat is ``point_data[48e+47:48e]``, holding slot (bits
47:32), v (31:16) and u (15:0). Positions are fixed point with 0x8000 as 1.0.

=============  =======================================
slot           meaning
=============  =======================================
below 16384    a point, its vertex slot ID
0xFFFE         end-of-patch marker (u and v are 0)
0xFFFF         empty lane (u and v are 0)
=============  =======================================

Entries are in allocation order from entry 0 upward, and a beat holds at
least one entry that is not empty. Empty lanes may stand anywhere in a beat.
Every accepted patch, a culled one too, ends with exactly one end-of-patch
marker, after its last point. The entries after a marker in the same beat
belong to the next patch.

Triangle output
---------------

Entry ``e`` of a beat is ``tri_data[48e+47:48e]``, holding vertex 2 (bits
47:32), vertex 1 (31:16) and vertex 0 (15:0) as slot IDs. An entry with all
three fields 0xFFFF is an empty lane, and a beat holds at least one triangle.
Vertices 0, 1 and 2 are counter-clockwise in (u, v) when the patch's winding
bit is 0 and clockwise when it is 1. The triangle port carries no patch
marker: a patch's triangles are exactly the number that its factors give.

Ordering
--------

The unit keeps three rules, which the vertex cache and primitive assembly may
rely on:

1. A point is transferred before any triangle that references it.
2. Once a triangle that references slot ``t`` has been transferred, no later
   triangle references a slot allocated ``W`` or more allocations before
   ``t``, where ``W = SLOT_COUNT - 2048``.
3. Points and triangles leave in patch order. Within a patch the order of
   points and the order of triangles are free.

Slots and credits
-----------------

Slot IDs are issued in allocation order, as the allocation sequence modulo
``SLOT_COUNT``. After a core reset the sequence starts at 0 and the unit holds
``SLOT_COUNT`` credits. It spends one credit for each point and gets them back
through the credit port, which takes every offer while the core is out of
reset and configured. It may leave one credit unused while it waits for two.
The vertex cache frees slots in allocation order by one rule: slot ``s`` is
freed once primitive assembly has consumed a triangle that references a slot
allocated at least ``W`` after ``s``. It returns the credits for freed slots
on ``credit_count``. The unit never holds more than ``SLOT_COUNT`` credits
when the vertex cache follows this rule.

Edge sharing
------------

A patch edge whose share enable is set is looked up in the edge-share table
by edge ID, partitioning and effective factor (the clamped factor, or
``n * 256`` under integer partitioning). On a hit the edge's points are not
generated again: the triangles use the slots of the earlier patch, read in
reverse order. A hit is taken only while the entry's oldest slot lies at most
``SLOT_COUNT - 4096`` allocations behind the allocator, so sharing needs a
``SLOT_COUNT`` of 8192 or more, and at 4096 no edge is looked up. A corner is
reused from either edge that meets there and hits. An edge of 64 segments is
never shared, and a corner shared only with a diagonal neighbour is
generated again. A patch with its new-draw bit set invalidates every entry
before its own lookups, so edge IDs only need to be unique within a draw. A
culled patch's new-draw bit acts before the lookups of the next patch that is
not culled.

Which entry a miss replaces, and whether an entry is still present after
other patches, is not part of this interface: any patch may miss.

Registers
---------

All registers are 32 bits at word addresses. Byte strobes apply to writes.
A write takes effect at the apb_clk edge that ends its setup phase, or at the
first edge after an APB reset in which that phase fell. An access to an
unmapped address, a write to a read-only register and a SLOT_COUNT write whose
value after the strobed bytes are merged is not 4096, 8192 or 16384 complete
with PSLVERR and change nothing.

=======  ===========  ======  ==========  ===============================================
address  name         access  reset       fields
=======  ===========  ======  ==========  ===============================================
0x000    ID           RO      0x56535501  block identifier
0x004    CTRL         RW      0           bit 0 ENABLE: the core accepts patches
0x008    STATUS       RO      0           bit 0 CORE_READY: core out of reset and configured
0x00C    SLOT_COUNT   RW      8192        4096, 8192 or 16384; takes effect at the next core reset
0x010    PATCHES      RO      0           patches accepted
0x014    CULLED       RO      0           patches culled
0x018    ERRORS       RO      0           patches with a reserved domain or partitioning
0x01C    POINTS       RO      0           points transferred (markers not counted)
0x020    TRIANGLES    RO      0           triangles transferred
0x024    HITS         RO      0           edge-share lookups that hit
0x028    MISSES       RO      0           edge-share lookups that missed
=======  ===========  ======  ==========  ===============================================

Bits that the table does not name read 0 and ignore writes.

An edge of a patch that is not culled is looked up only when its share enable
is set, SLOT_COUNT is 8192 or more and the edge has fewer than 64 segments, so
HITS plus MISSES counts exactly those edges. The counters live in the core and
are cleared by a core reset. A counter read holds PREADY low while a snapshot
crosses from the core, about five wait states. A counter read that is waiting
when STATUS.CORE_READY falls ends with PSLVERR and data 0. While
STATUS.CORE_READY is 0 a counter read completes at once with PSLVERR and
data 0. Counters wrap at 2^32.

Resets and modes
----------------

Each reset input goes through its own two-flop synchronizer. A reset reaches
the logic at the second edge of its clock after its pin falls and leaves it at
the second edge after the pin rises. All state is reset synchronously, so the
clock of a domain must run while its reset is asserted (at least four cycles).

Core reset alone. All work in flight is dropped, the edge-share table is
emptied and the allocation sequence restarts at 0. From the edge at which the
reset reaches the logic until it leaves, ``patch_ready``, ``credit_ready``,
``point_valid`` and ``tri_valid`` are low. The vertex cache must be reset
together with the core. After the reset the core requests the configuration
from the register file over a four-phase handshake, loads SLOT_COUNT and its
credits from the answer, and only then raises ``patch_ready`` (with
CTRL.ENABLE set). If the register file is itself in reset, the core waits.

APB reset alone. The registers return to their reset values, so CTRL.ENABLE
falls. The core stops taking patches (``patch_ready`` falls within three
core_clk cycles of the synchronized level) and completes all that it has
already accepted. From the edge at which the APB reset reaches the logic
until it leaves, ``apb_pready`` is low.

Enable. ``patch_ready`` is high only while the core is out of reset,
configured and CTRL.ENABLE is set, and the patch queue has room.

Scan shift. With ``scan_en`` high both clocks run at 100 MHz and the eight
chains shift. Function requires ``scan_en`` low.

Where requests meet
-------------------

- Credit return and slot allocation in one cycle: both take effect; a slot
  allocated in that cycle may use a credit returned in it.
- A SLOT_COUNT write during core operation changes only the register; the core
  keeps its value until its next reset.
- A SLOT_COUNT write that meets the core's configuration request after a core
  reset: the core loads the old value or the new one.
- A CTRL write that clears ENABLE while ``patch_valid`` is high: a patch
  transferred in the same core cycle as the synchronized level falls is kept.
- Two patches with the same edge ID in flight: the later one looks up its
  edges only after every slot of the earlier one is allocated, so it sees the
  earlier one's entry.
