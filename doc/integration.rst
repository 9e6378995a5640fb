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

==================  ==============  ================================================
interface           edge            neighbour
==================  ==============  ================================================
patch input         west            hull-shader front end
slot-credit return  west            vertex cache
APB4                west            register bus, apb_clk domain
domain points       south           vertex cache
triangles           notch, inner    primitive assembly
                    vertical edge
clocks, resets      west            clock and reset controller
scan                west            test controller
==================  ==============  ================================================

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

On the signed-off layout (run r23, release 1.4, sign-off's static analysis
with ideal supplies on the 13 M9 pin shapes of each rail) the block takes
1.93% of VDD (13.5 mV, at ring bank 3's SRAM at (271.156, 73.008) um in
the southeast leg) and 1.42% of VSS (9.93 mV). That leaves the chip
almost nothing of a 2% budget counted from the block's pins, so the chip's
grid above M9 needs its own budget. Total power on the workload run is
92.9 mW at the typical corner, of which 59.1 mW is the ten SRAMs as the
kit's SRAM Liberty gives them (more than the 36 mW that the specification's
3 mW for each 256x32 and 6 mW for each 256x128 add up to, so the drop above
errs high), 9.5 mW the clock tree and 1.4 mW leakage.

The SRAMs have only a typical timing model in the kit. Every figure that
rests on them (their clock-to-output and setup at the slow and fast
corners, the macros' share of power and IR drop) is an estimate.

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

``make handoff`` builds the hand-off views from the final layout into
``build/handoff/`` and checks each of them against that layout. The figures
below come from the final layout of run r23, which is signed off as release
1.4 (commit a13445b).

====================================  ==================================================
file                                  contents
====================================  ==================================================
``pemba_vsu.gds``                     GDS of the final layout
``pemba_vsu.v``                       final netlist, without fill, tap and decap cells
``pemba_vsu.spef``                    OpenRCX parasitics of the final layout
``pemba_vsu.lef``                     LEF abstract with the notch
``pemba_vsu_slow.lib``,               Liberty timing views of function mode for setup
``pemba_vsu_fast.lib``
``pemba_vsu_slow_early.lib``,         the same views for hold
``pemba_vsu_fast_early.lib``
``sdc/pemba_vsu_MODE_CORNER.sdc``     constraints of func and shift at the slow and the
                                      fast corner, each standing alone
====================================  ==================================================

The kit has one set of extraction rules, so one SPEF serves both corners.
Every timing view and every timing check is made in a session of its own
with one corner loaded and the SPEF read for that corner, because with
several corners in one session a view can take the slow corner's
clock-to-output at the fast one.

LEF abstract
~~~~~~~~~~~~

The macro's size is the bounding box, 278.424 um by 192.24 um. The notch,
from (139.212, 96.12) um to the northeast corner, holds no pin, obstruction
or supply shape, so the neighbouring block can be placed in it.
Obstructions cover the L on M1 to M7 and on the cuts V1 to V7. Each signal
pin is cut out of the obstruction on its own layer, so it is reached from
outside the block.

==================================  =========  ===========================
edge                                pins       layers
==================================  =========  ===========================
west (x = 0)                        377        M4, M6
south (y = 0)                       194        M5, M7
notch, inner vertical edge          194        M4, M6
(x = 139.212 um)
==================================  =========  ===========================

VDD and VSS are pins on their straps on M8 and M9 (1.6 um wide, 21.6 um
apart, nine on M8 and 13 on M9 for each supply). Nothing else of the block
lies on those layers, so the chip can route over the block between the
straps. The abstract carries no antenna figures.

The check reads the technology LEF and the abstract in OpenROAD, reports
the macro's size, pins and obstructions, and fails if any shape lies in
the notch or outside the box, if a signal pin is off the outline's edge, if
the pin count differs from the final DEF, if a supply lacks its M8 or M9
shape, or if a signal wire of the final DEF runs on M8 or M9. On r23 it
found none of the 765 signal pin shapes, 44 supply shapes and 992
obstruction rectangles in the notch, and the obstructions covered the L on
every layer from M1 to M7 but for the pin cut-outs.

Constraints
~~~~~~~~~~~

The block's own SDC sources the sign-off helper, which counts each port
budget from the arrival of the clock at the register nearest the mean
arrival of all its registers. The hand-off SDC has those arrivals written
as numbers, measured on the final layout, and sources nothing. OpenSTA
counts a port delay from that register's late arrival in setup and from
its early arrival in hold, so the late arrival is added to every ``-max``
input delay and the early one to every ``-min``, and both are taken from
the output delays. The arrivals differ by corner, so each mode has a file
for each corner.

=====  ======  ========  =======================================================  ========  ========
mode   corner  clock     reference register                                       early     late
=====  ======  ========  =======================================================  ========  ========
func   slow    core_clk  ``g_lane[0].u_lane.u_point_generator.row_data[20]_reg``  342.2 ps  404.5 ps
func   slow    apb_clk   ``apb_prdata[0]_reg``                                    112.1 ps  134.1 ps
func   fast    core_clk  ``u_edge_unit.u_table.tag[56][9]_reg``                   210.5 ps  243.5 ps
func   fast    apb_clk   ``core_ready_apb_reg``                                   67.3 ps   78.8 ps
shift  slow    core_clk  ``g_lane[0].u_lane.u_point_generator.row_data[20]_reg``  342.2 ps  404.5 ps
shift  slow    apb_clk   ``apb_prdata[0]_reg``                                    112.1 ps  134.1 ps
shift  fast    core_clk  ``u_edge_unit.u_table.tag[56][9]_reg``                   210.5 ps  243.5 ps
shift  fast    apb_clk   ``core_ready_apb_reg``                                   67.3 ps   78.8 ps
=====  ======  ========  =======================================================  ========  ========

Both modes take the same registers at a corner, as sign-off's sessions
do, since the shift SDC takes its arrivals before it holds ``scan_en``.

In shift mode the hand-off SDC holds scan_en's constant at the scan flops'
own enables (the SE pin of every SDFH cell) instead of at its port, as the
flow's shift mode does. Held at the port, scan_en holds every clock gate's
test enable at 1, and OpenSTA then passes no clock through the gate, so
every register behind a gate goes untimed. Read that way, the shift SDC
would time hold only on the ungated registers and could show a margin
that sign-off does not find.

The check reads each hand-off SDC with OpenSTA alone on the final netlist
and SPEF, and compares its worst and total negative slack of setup and hold
with the flow's own constraints read in OpenROAD on the final database
after its SPEF, one corner a session, and in shift mode with scan_en held
at the scan flops' enables as above. The tolerance is 0.1 ps, and on r23
every figure agreed within 0.001 ps:

=====  ======  ==============  ==============  ==============
mode   corner  setup WNS (ps)  hold WNS (ps)   hold TNS (ps)
=====  ======  ==============  ==============  ==============
func   slow    +5.756          +30.468         0
func   fast    +308.183        +2.892          0
shift  slow    +5,410.681      +30.468         0
shift  fast    +5,679.950      +2.892          0
=====  ======  ==============  ==============  ==============

Setup TNS is 0 everywhere. The final stage's own report, which reads the
SPEF for each corner and the constraints after it, gives +5.8 ps of setup
and +2.9 ps of hold in function mode, the worst of the two corners here.
Sign-off's record of r23 reads +5.756 ps of setup and +2.892 ps of hold
(function mode at FF, from ring bank 3's data into its SRAM), the same as
the function-mode figures here, and +30.5 ps of hold in shift mode at SS,
the same as the shift SDC's.

On r18 the two shift-mode figures differed by 1.7 ps (+21.6 ps at
sign-off, +23.3 ps here, both from ``scan_in[6]``), because the shift SDC
held ``scan_en`` at its port before it took its clock arrivals. OpenSTA
passes no clock through the kit's gate while its test enable is held, so
the flow's and the hand-off's sessions took the mean over the ungated
registers and picked a ring bank 6 register, where sign-off, which times
every register, picked ``u_triangle_queue.storage[0][660]_reg``. The
shift SDC now takes its arrivals before it holds ``scan_en``. Each shift
session then picks the same register as the function session of its
corner, as sign-off's shift sessions did all along, and the arrivals
script fails if the register it finds with the constant on the scan flops'
enables is not the one the SDC took.

Timing views
~~~~~~~~~~~~

The views describe function mode at the slow and the fast corner. Each is
written by OpenSTA's ``write_timing_model`` from the final netlist and SPEF
with one corner loaded, under the hand-off SDC of that corner without its
``set_driving_cell``, because the tool would count the driver into every
arc. The views were therefore made under the budgets of the port timing
table, counted from the reference registers above, with undriven inputs
and 4 fF on every output. An input's setup and hold constraints are single
figures for an ideal input transition, and a clock-to-output delay is a
table over the output load.

The view that ``write_timing_model`` writes leaves out the SDC's 5% derates,
has one clock-to-output table per arc, taken from the late paths and used
for hold too, and folds the clock latency into the reset inputs' arcs,
where ``set_max_delay -ignore_clock_latency`` can't take it out again.
Timed against the flat layout of r21 (release 1.3) under the same constraints, it is
optimistic on every slack but 64 output setup slacks of the APB outputs at
the slow corner, which it reads up to 2.8 ps low:

==============  ====================  ====================
port slacks     slow corner           fast corner
==============  ====================  ====================
input setup     up to 43.3 ps         up to 23.9 ps
input hold      up to 30.9 ps         up to 17.2 ps
output setup    up to 28.2 ps         up to 17.8 ps
output hold     322.6 ps              182.7 ps
                (``patch_ready``)     (``patch_ready``)
reset setup     357.4 ps              222.3 ps
==============  ====================  ====================

We therefore set every margin of the view to the flat timing. Each input
constraint and each clock-to-output table is moved by the difference
between the view's slack and the flat slack of that port and transition,
at the SDC's load. The late view takes the late clock-to-output delays and
the early view the early ones, and both carry the same input constraints.
Away from 4 fF the tables keep the slope that ``write_timing_model`` found.
Arcs that function mode never times, such as the scan outputs', are left
as written (16 tables in each view).

The views include the block's derates, so the chip must not derate them
again. In OpenSTA, for example::

    read_liberty -max pemba_vsu_slow.lib
    read_liberty -min pemba_vsu_slow_early.lib
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells */pemba_vsu]
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells */pemba_vsu]

The reset inputs' constraints hold where the chip bounds the resets as the
block does, with ``set_max_delay 1250 -ignore_clock_latency``. The clock
pins' insertion delays in the views (core_clk 326 ps to 412 ps at the slow
corner, 200 ps to 252 ps at the fast one, read on r21) are
``write_timing_model``'s own, without derates.

The check times the views alone in a wrapper with the constraints that
they were written from, and compares the setup and hold slack of every
data port, for a rising and a falling transition, with the flat timing.
The tolerance is 0.1 ps. On r23, 2,748 slacks were compared at each
corner, and the largest difference was 0.001 ps. The inputs and the clock
ports are undriven here, so these slacks differ from sign-off's and serve
only the comparison.

==============  ==============================  ==============================
worst path      slow corner (ps)                fast corner (ps)
==============  ==============================  ==============================
input setup     +26.149, ``point_ready``        +305.448, ``point_ready``
input hold      +60.337, ``patch_valid``        +17.382, ``patch_data[211]``
output setup    +126.703, ``patch_ready``       +335.315, ``patch_ready``
output hold     +75.552, ``point_data[142]``    +31.469, ``point_data[159]``
==============  ==============================  ==============================

Not checked: the views at other loads and input transitions than the
SDC's, shift mode (which has no timing view), and the abstract in a
chip-level route.

Checks of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-checks-bad`` shows each check refusing a bad input from
``tests/cases``: an abstract with an obstruction in the notch
(``abstract_bad``), a shift SDC that holds ``scan_en`` before it takes its
arrivals (``arrivals_bad``), an SDC whose budgets count from the ideal
clock edge (``handoff_sdc_bad``), and ``write_timing_model``'s own view
before its margins are set (``view_bad``). On r23 the abstract check found
the added M5 obstruction in the notch, the arrivals script stopped on
apb_clk's register (the SDC had taken
``u_config_sync.u_ready_sync.stage1_reg``, the ungated register nearest
the mean, where every register gives ``apb_prdata[0]_reg``), the SDC
check read -293.5 ps of setup and -292.8 ps of hold in function mode at
the slow corner against the flow's +5.8 ps and +30.5 ps, and the view
check's worst slack at the slow corner was out by 357.8 ps
(``core_rst_n``, setup, falling).
