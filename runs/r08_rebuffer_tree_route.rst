r08: synthesis buffers out, tighter clock leaves, two repair rounds
===================================================================

``make grt`` on fd4d845 (RTL b35595f), eight threads, from synthesis; then
``make route`` on twelve threads. The databases were lost with the machine
before the detailed route ended, so the run was made again from a clean
build on 2b8ff1d, whose flow files are those of fd4d845. Placement, the
tree and global route gave the same cell counts and figures to the tenth
of a picosecond; the figures below are from that second build. Three
findings of r07 set the changes.

Cause and fix
-------------

ABC buffers high fan-out nets with chains of BUFx2 that know nothing of the
placement. In r07 the core reset reached the event counters through three
of them in series (slews of 274 to 343 ps), and that path was the worst at
global route. Placement now removes the 9,354 synthesis buffers before
global placement, and repair_design buffers those nets again on the placed
loads (7,910 buffers on 1,271 nets).

At global route in r07 the worst hold path ran between two neighbouring
ring-scheduler flops clocked 118 ps apart. The capturing flop hung on a
leaf whose 20 sinks spread over 29 um:

::

   clkbuf_leaf_115_core_clk_regs/Y (BUFx8)    20   43.6 fF   24.3 ps
   u_ring_scheduler.slot_readers[33]_reg/CLK       slew 323.0  wire 107.7 ps

Clock clusters are now at most 20 um across (40 before), and hold repair
after the tree keeps 30 ps (15 before), since hold lost 60 to 70 ps from the
tree to global route in r05 and r07.

The global-route repair lost its result when the router closed its
incremental session (+0.8 ps became -160.6 ps in r07). The stage now
repairs in two rounds, the second on the routes that the first left. The
upper layers keep more tracks (0.15, M7 carried 4 to 10% before), with 0.55
and 0.40 on M2 and M3 as in r07.

Figures
-------

========================================  ==============  ==============
figure (SS unless noted)                  r05 / r07       r08
========================================  ==============  ==============
cells after placement                     107,316         104,838
placement WNS, TNS, hold (ideal clocks)   +3.3, 0, +32.3  +0.9, 0, +31.5
hold buffers after the tree               9,415           3,395
setup, hold after the tree                +3.4, +8.9      -2.1, -25.4
global route wire                         1,240.6 mm      876.5 mm
global route WNS before repair            -1,265.4 ps     -137.8 ps
global route WNS after round 1            n/a             -11.1 ps
global route WNS, TNS after repair        -160.6, -10.2   +1.1, 0
global route hold (not repaired)          -71.4 ps        -26.4 ps
========================================  ==============  ==============

The tree's hold repair found 19,944 endpoints under its 30 ps margin
(worst -44.4 ps at the fast corner, on the SRAM write-data pins) and
stopped with RSZ-0064 at -25.6 ps, on scan inputs between the triangle
queue (a gated branch, 184.8 ps) and the crossbar (243.8 ps). Those are
left to the ECO stage on extracted parasitics. The global route used
47.7% of M2's tracks, 41.6% of M3's and 0.2% of M7's, with no overflow,
and took 13 minutes with both repair rounds.

The worst path after global route (+1.1 ps) runs from a stitcher's
``key_left`` register through a chain of AND3 gates into the ring
scheduler's ``inner_width_y`` register.

Detailed route
--------------

``make route`` on twelve threads, on the second build's ``6_grt.odb``. Pin
access took 9.3 minutes and the router 1 hour 43 minutes, at a peak of
39.6 GB. It ended with no violation and no antenna violation
(check_antennas; the kit's LEFs carry no antenna rules, so that check has
nothing to hold the wires to):

=====  ============  ==========  ===============================
pass   violations    minutes     note
=====  ============  ==========  ===============================
0      32,884        32.8        12,477 eolKeepOut on M2
1      4,540         34.7        1,935 eolKeepOut on M2
2      3,341         22.9
3      87            10.2
4      3             0.8         guide tiles
5      3             0.1         guide tiles
6      0             1.7         stubborn tiles
=====  ============  ==========  ===============================

r06 had 49,863 violations after its first pass, which took 55.8 minutes,
on 961.7 mm of wire. Here the first pass left 32,884 on 676.4 mm, and the
route ended on 672.9 mm: 118.1 mm on M2, 227.7 mm on M3, 198.9 mm on M4,
70.9 mm on M5, 56.0 mm on M6 and 1.3 mm on M7, with 1,270,131 vias.

ECO
---

Extracted with OpenRCX, the routed block read -43.8 ps of setup (TNS
-1.38 ns, 59 endpoints) and -19.8 ps of hold at the slow and fast corners.
The worst setup path carries ``patch_valid`` into the patch queue's
storage: its enable net fans out to 85 loads, and the buffer at the far end
of that net took 214.6 ps.

The first ECO stage repaired as after the tree: repair_design (84 buffers
on 54 nets with slew misses), repair_timing for setup (one swap and one
clone, +3.9 ps on its own estimate) and for hold with a 10 ps margin (791
buffers), then took the wires off the 1,701 nets on new or moved cells and
routed again. The detailed router did not keep the other routes: its track
assignment took as many wires as the first route (594,004 vertical against
592,024) and its first pass stood at 2,136,030 violations at 60%, with
46.4 GB of the machine's 47 in use. It was stopped after 16 minutes. The
repair's own figures read the new nets on wire-load models (EST-0027).

The stage now swaps threshold voltages only, which keeps every footprint
and pin, so the routes stand. A first try crashed in the global router's
database callback (addDirtyNet, signal 11) when repair_timing swapped a cell
with no incremental session open. With a session open it ran, but the
repair routed the nets it touched again in the global router, which took
their detailed wires off: sign-off found 13 nets open (lvs opens, and
parasitics missing on the same nets). The ECO is therefore in two halves.
``eco.tcl`` repairs on the extracted parasitics and writes only the list of
swaps (``7_eco_swaps.txt``: seven slew buffers on the ``patch_valid``
enable tree, to SLVT). ``eco_apply.tcl`` loads the routed database, opens
an incremental session that it never closes, swaps the seven cells and
fails if any net loses its wire; this check refused the 13 lost wires once
before the split. On the routed parasitics with the swaps, setup is
+2.0 ps, TNS 0, hold -19.8 ps unchanged (reports/eco_summary.txt). The
worst hold paths are scan paths at the fast corner, for example
``u_edge_unit.s4_position[43]_reg`` to the scan input of a point
generator's queue register through one hold buffer (BUFx2 in RVT already),
where the capturing clock arrives 48.5 ps after the launching one. A swap
cannot add that delay; it needs buffers, and so routes.

Final
-----

Fill, OpenRCX extraction and timing at both corners on the final layout
(reports/final_timing.txt): setup +2.0 ps, TNS 0, hold -19.8 ps, and 222
pins over the 320 ps slew limit (worst 424.0 ps on ``_116037_/B``, then
``load_slew3701/A`` in the ``patch_valid`` enable tree), which repair_design had mended in the first
ECO with 84 buffers that could not be routed. The stage wrote the netlist,
DEF, SPEF and the GDS, and the routed picture in
``doc/images/pemba_vsu_routed.png``. A first final layout, made before the
ECO kept every wire, had 13 open nets; the figures here are from the second.

Own checks on these databases
-----------------------------

``make -k own-checks SCAN_SHIFT_NETLIST=build/flow/8_final.v`` on the second
final layout, two threads:

=============================  ============================================
check                          result
=============================  ============================================
four-state run after reset     pass (990 core_clk and 120 apb_clk samples)
scan shift, final netlist      pass, 8 chains, 2,621 shifts
floorplan check                pass
SLVT share (8_final)           pass, 3,913 of 127,311 cells, 3.1%
utilization of the L           fails: 54.67% at 4_place against 53% within
                               one point (49.61% at the floorplan stage
                               before the scan swap, 59.20% after the tree,
                               59.27% after global route and routing)
port-register clocks           pass after the tree at SS and FF; fails
                               after routing: the point group's
                               ``transferred_seq[0]_reg`` arrives +33.2 ps
                               from core_clk's mean at SS, +31.2 ps at FF
layer RC (7_route)             fails: estimates above OpenRCX by 56.0% (R)
                               and 33.8% (C) on M2, 18.2% and 10.2% on M3,
                               13.7% (R) on M4, 10.0% (C) on M5; M6 within
                               5%; M7 has 3 nets, too few to judge
setup margins (1,000 worst)    fails: 2 endpoints over placement's 115 ps,
                               21 over the tree's 60 ps, 79 over global
                               route's 30 ps; worst at ``tri_data[148]``
                               and ``tri_data[147]``
=============================  ============================================

The placed utilization rose by 0.9 points because repair_design's buffer
trees take more area than the synthesis buffers they replace. The layer
estimates lie above the extraction on M2 to M5, so setup read at global
route is worse than on the extracted routes for most endpoints (mean
drop -8.4 ps at global route); the triangle queue's outputs are the
exception, where the estimate was better than the extraction.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml`` in full ran twice on the final
layout of r08. The first run read a final layout with 13 open nets (lvs
opens; parasitics missing on the same nets) and found two configuration
faults: the patch word's reserved bits were not listed as unread inputs,
and a crossing entry for shift mode could match nothing, since sign-off
searches crossings in func only. Both are mended, and structure and
crossings pass. The second run, on the layout with every wire kept, gave:

=============  ==============================================================
check          result (second full run unless noted)
=============  ==============================================================
passed         lock, size, design, structure, placement, bench, grid,
               crossings, coverage, equiv, mutants, gatesim, macros,
               parasitics, corners, power, ir; sdc, constrained and
               exceptions passed in the first run
slack          setup -1.8 ps at SS on 4 endpoints (``patch_valid`` into the
               patch queue); hold -19.8 ps at FF in func, -48.3 ps at SS in
               shift, all on scan inputs
electrical     210 pins over the 320 ps slew limit at SS, 86 at TT, 92 at FF
clocks         51 of 18,207 clock pins over 60 ps of slew at TT, worst
               95.2 ps (first run)
rtl            183 of 18,417 registers' next states differ, in the edge
               table's tag and oldest arrays; 126 registers unpaired
lvs, drc       the GDS had been streamed after extraction, and 145,073 of
               the database's shapes were missing from it
=============  ==============================================================

OpenRCX encodes the wires again when it extracts, and the final stage had
streamed its DEF and GDS after extraction. It now streams them first. On
that GDS a run of ``--only drc,lvs`` passes LVS (no shape missing, no open
net), and DRC passes: the six rules that the earlier GDS broke (V1.M2.EN.2
39,758 times, M3.S.6 2,604, M2.S.6 421 and three more) and the missing
shapes are gone, and 63,319 markers lie in 16 rules that stock blocks
break too, which sign-off does not judge. The deck ran on 112 of the
die's 560 windows. The full run's record of figures (runs/signoff.csv) is
not written: that run was still going at the end of the working session.
