# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![release 1.4's signed-off layout, run r23: cells blue, SRAM macros orange, pins red](doc/images/pemba_vsu_r23_final.png)

**Release 1.4** is the signed-off layout of this block: run r23, built by
`make grt` and then `make signoff` from a clean checkout of commit
**a13445b** (RTL frozen at bd77237). Its full sign-off run gave
**SIGNOFF PASS** (28 checks), a second run against the release bars passed
too, and every project check passed on the same layout
(`runs/release_1.4.rst`, figures in `runs/signoff.csv`). The picture above
is drawn from its final DEF by `scripts/layout/layout_picture.py`, and the
routed view of that layout is `doc/images/pemba_vsu_routed.png`.

**Revision 2.0** is the work in progress on this branch. It puts a clock
gate on every array word that is written whole in one cycle on a decode of
registers, instead of holding the word through enable multiplexers, and
shrinks the L to fit the smaller netlist. It also mends three faults that
release 1.4 (RTL bd77237) carries:

- Quads of the specification's factor range ran below the 0.75 target:
  0.720 triangles per lane per cycle for edges 22.0, 8.0, 22.0, 8.0 with
  insides 8.0, and down to 0.710 for other edges with insides 8.0, equal
  edges of 9.0 and 12.0 among them. Near a patch's centre the stitch jobs
  are short, and a lane's two chains shared one read port, on which a
  chain's row came round every second cycle. The stitcher now fetches up
  to two jobs ahead, each lane has a read port into each half of the ring
  buffer, and each side is striped over the four banks of its half, so a
  chain reads a row each cycle. All 637 quad shapes of `make quad-sweep`
  run at 0.823 or more.
- In the first cycle of a core reset, `credit_ready`, `point_valid` and
  `tri_valid` could still be high. Each is now gated by the synchronized
  core reset, as `patch_ready` is.
- The edge-share table's replacement pointer could name an entry that the
  same patch had just claimed. It now skips the last three claims.

The function, the ports, the macros, the clocks and the modes are otherwise
those of release 1.4, and every bench run passes. Its latest layout, run
r31 (`runs/r31_mended_layout.rst`), lays out the RTL frozen at f66d5a7 from
synthesis with the flow of 52f0d6b. Its sign-off run passes every check
except the register clock-pin slew at TT, which reads 92.3 ps against 60 on
48 of 18,421 pins and is listed in `signoff/pending`, and four of the
project's own checks fail (see What is open). The revision is not signed
off.

![revision 2.0's layout, run r31: cells blue, SRAM macros orange, pins red](doc/images/pemba_vsu_r31_final.png)

## RTL freeze

The RTL of revision 2.0 is frozen at **f66d5a7**. The freeze was lifted
from 00fb572 for the three faults above, each shown by a failing bench run,
sign-off's bench or the throughput sweep (`git log 00fb572..f66d5a7 --
rtl`). It was lifted
from bd77237 for the revision's entry clock gates (the plan's section on
revision 2.0, and doc/design_review.rst, G1 to G4 and E1 to E5): 406 gates,
sized by their flop count, on words of the edge-share table, the queues,
the ring scheduler, the factor decoder and the lanes. The outline was then
fixed from the frozen netlist after the scan swap at 53% starting
utilization: a box of 246.132 um by 192.24 um with the northeast quarter
cut out, 35,487.3 um2 of die and 34,545.1 um2 of core
(`OUTLINE_WIDTH_UM` in `flow/layout.mk`), held as a die-area goal of
47,317 um2 in `signoff/pemba_vsu.toml`. The height, the macros' arrangement
and the pin edges are those of release 1.4. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and measured results

Revision 2.0's layout figures come from run r31 on f66d5a7
(`runs/r31_mended_layout.rst`): sign-off's full run on its final layout, the
flow's reports and the project's own checks. The throughput figures come
from sign-off's bench in that run and in sign-off's bench run on f66d5a7,
and release 1.4's from r23.

| target | specification or plan | release 1.4 (r23) | revision 2.0 (r31) |
|---|---|---|---|
| core_clk at SS, setup | 800 MHz | +5.76 ps | +6.72 ps, both modes, every corner |
| hold, every mode and corner | not negative | +2.89 ps | +5.36 ps (FF) |
| throughput: workload (a random mesh), factor8 (every factor 8.0), edge32's mesh (edges 32.0, insides 8.0) and its six quad streams (insides 8.0; edges 22.0, 8.0, 22.0, 8.0; 8.0, 10.0, 8.0, 10.0; 10.0, 8.0, 8.0, 8.0; 9.0, 8.0, 8.0, 10.0; 9.0 on all four; 12.0 on all four) | at least 0.75 triangles per lane per cycle | 0.954, 0.763, 0.755, **0.720, fails** (the first quad stream only) | 0.972, 0.841, 0.839, and 0.856, 0.858, 0.854, 0.854, 0.857, 0.848 (f66d5a7, sign-off's bench; the workload 0.972 again in r31's sign-off run) |
| throughput sweep: 637 fractional-odd quad shapes, edges and insides from 8.0 to 32.0 (`make quad-sweep`) | at least 0.75 triangles per lane per cycle on each | not run | 0.823 to 0.993, none below (f66d5a7); on 6f7981a 111 shapes ran below, down to 0.710 |
| ring-buffer read, from the stitcher's ready row to slot ID at the lane | at most four cycles | not measured from the ready row; four from the request register | **up to ten, fails** (r31's own checks, `make ring-wait-check`); four from the request register in every read (`make read-check`) |
| cells after synthesis | about 50,000 (estimate); revision: at most 88,000 | 103,797 | 79,997 |
| cells after routing | revision: at most 100,000 | 118,994 | 88,624 |
| logic power on the workload run at TT (power less macros) | revision: at least 25% below release 1.4 | 33.7 mW of 92.9 | 21.7 mW of 80.7 (-35.6%) |
| starting utilization of the L | 53% | 52.58% | 53.74% |
| outline | L, northeast quarter cut out | 278.424 x 192.24 um | 246.132 x 192.24 um |
| IR drop | at most 2% | 1.93% | 1.76% |
| register clock-pin slew | at most 60 ps at TT | 36.5 ps | **92.3 ps, fails** (48 of 18,421 pins) |
| clock tree against core_clk's mean | registers within 30 ps, branch means within 15 ps (the plan) | passes | routed: passes at SS, TT and FF; **tree database fails** (branches up to +15.6 ps at SS, +17.5 at FF, +15.6 at TT) |
| DRC, LVS, register comparison, equivalence | clean | pass | pass |
| hold buffers before routing (function, shift) | | 13,545 and 651 at the tree | 4,565 and 49 at the tree, 612 and 1 at global route |
| coverage, mutants | sign-off's bars | pass, four survivors | pass; 26 of 30 and 19 of 20 caught, five survivors (`runs/r31_mended_layout.rst`) |
| wire length | | 703.9 mm | 623.7 mm |

Cells by unit, from a synthesis with the hierarchy kept (`make
synth-units`, compared by `scripts/layout/unit_cells.py`; these counts do
not optimize across units, so they sum to 97,655 and 75,205 rather than
the flat figures):

| unit | release 1.4 | revision 2.0 (00fb572) |
|---|---|---|
| lanes (three) | 28,880 | 25,387 |
| edge unit and edge-share table | 25,483 | 17,490 |
| triangle queue | 16,025 | 10,224 |
| point queue | 7,844 | 4,821 |
| ring scheduler | 7,423 | 6,343 |
| factor decoder | 3,810 | 2,780 |
| the rest | 8,190 | 8,160 |

## What is open

`signoff/pending` holds five rows: the clock-pin slew, which is sign-off's
only open item on r31, and four of the project's own checks with r31's
figures.

- Clock slew. The tree stage sizes every entry gate for 55 ps at SS on
  placement estimates (doc/flow.rst), and once routed 26 drivers read over
  64 ps at SS. On r31, 48 register clock pins read up to 92.3 ps at TT,
  the worst behind the point queue's `g_slot[2].g_beat[6]` gate. The
  routed ECO's step that resizes or splits such drivers made the slew pass
  on r30, but its split gates came out up to 66 ps late, which broke hold
  and left shorts and spacing markers (`runs/r30_clock_slew_eco.rst`), so
  it is off. It stays in `flow/eco_route.tcl` and runs with
  `ECO_CLOCK_SLEW_FIX=1` on make's command line at 52f0d6b.
- Clock skew. On r31 the own clock skew check passes on the routed layout
  at SS, TT and FF and fails on the tree database, where branches sit up to
  +15.6 ps from core_clk's mean at SS and +17.5 ps at FF against 15.
- Layer RC. M7's capacitance estimate reads 11.1% below r31's extraction,
  against 5%, on 3.3 mm of M7. M2 to M6 pass.
- Setup margin. The check passes at the tree and global route and fails at
  placement, where 2 of 995 endpoints drop more than 100 ps (a triangle
  queue word gate's enable, 302.0 ps estimated and 106.8 ps extracted) and
  5 enables of split gates have no placement estimate.
- Ring-buffer read. Counted from the first cycle in which the stitcher has
  a row ready, a read takes up to ten cycles (`make ring-wait-check`),
  against the specification's four. Up to six of them are the wait for the
  lane's turn at its bank in the read rotation.
- Hand-off, the correlation tables and a release 2.0 record wait for a
  signed-off layout of the revision.
- Mutants. Sign-off's full run on r31 left four survivors in its general
  draw, within its bars, and one in its control draw: the stitcher's port
  `favour` kept on the chosen stream, which moves only timing
  (`runs/r31_mended_layout.rst`). The verification page describes the
  survivors of 3a9f2ce's draw and the checks that catch them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vsu_pkg.sv` holds the types |
| `tb/` | the self-checking top-level testbench and behavioural SRAM models |
| `model/` | the Python reference model with its tests, and the Murphi models |
| `constraints/` | SDC for the functional and the scan-shift mode |
| `flow/` | technology set-up and one script per stage, synthesis to GDS |
| `scripts/` | the project's own checks, and the hand-off's writers and checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | plan, function, interface, microarchitecture, integration notes, review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. `rumur` (Debian) runs the Murphi models.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the ring-buffer read check, the wait check's bad cases, the four-state run and the edge-share table's scrub check with their bad cases, the flow through placement, sign-off's early checks on the placed database and the floorplan check with its bad case |
| `make sim TEST=workload` | one bench run in Verilator |
| `make read-check` | the bench built again with the ring-buffer read checker bound into the crossbar, over every bench run |
| `make ring-wait-check` | the bench built again with a check bound into every stitcher that counts each read from the row's first ready cycle, over every bench run (fails, listed in `signoff/pending`) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, stage by stage, into `build/flow/` |
| `make model` | the Murphi models (outside CI) |
| `make layer-rc-dump LAYER_RC_RUN=rNN`, `make layer-rc-generate LAYER_RC_RUNS="rNN ..."`, `make stage-slack` | per-layer R and C from OpenRCX of routed databases, pooled over the named runs, into `flow/layer_rc.tcl`, and each stage's estimate timed again against the extraction (doc/flow.rst) |
| `make signoff` | the flow to GDS, the full sign-off run, then the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (GDS, netlist, SPEF, LEF abstract, Liberty views at both corners, stand-alone SDC of each mode and corner), each checked against that layout (doc/integration.rst) |
| `make layout-checks-bad`, `make sim-checks-bad`, `make handoff-checks-bad` | each own check refusing its bad case |

`build/` is not committed. `make` rebuilds every result from the committed
files. Each layout stage runs at the thread count that `flow/settings.mk`
pins for it (`THREADS_<stage>`), since the router and the repairs repeat
exactly only at the same thread count; `THREADS=N` on the command line
sets every stage instead. Release 1.4 is rebuilt by `make signoff` from a
checkout of a13445b, as r23 was; the release record is 57b35f6, which
adds only documents and records to it. Release 1.3 is rebuilt the same way
from 62d86e9, release 1.2 from 86e10ae, and releases 1.1 (a7a588e) and 1.0
(87f2bd3) were built in stages at the thread counts given in their
records. On this machine r22 rebuilt release 1.3's layout byte for byte
from placement to the final DEF, and r17 and r18 gave byte-identical
synthesis and placement. On another machine of the same kind, a clean
build of release 1.4's commit repeated placement (100,026 cells) but not
the tree (115,570 cells against 115,562), and signed off at +6.27 ps of
setup, +2.91 ps of hold and 92.875 mW, against r23's +5.76 ps, +2.89 ps and
92.857 mW; so the layout repeats exactly only on one machine, and the
figures spread by that much between machines.
