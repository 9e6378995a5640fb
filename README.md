# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![routed layout, run r23: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](doc/images/pemba_vsu_routed.png)

**Release 1.4** is the layout of run r23, built by `make grt` and then
`make signoff` from a clean checkout of commit **a13445b** (RTL frozen at
bd77237), with an empty `build/` and the stage thread counts that
`flow/settings.mk` pins. Its full sign-off run gave **SIGNOFF PASS**, with
all 28 applicable checks passing, and a second run against the release
bars (`signoff run --release`) passed too, with all 19 recorded figures
matching (`runs/release_1.4.rst`); the figures are in `runs/signoff.csv`.
Every project check passes on the same layout, among them the per-layer R
and C, which lie within 0.7% of the routed extraction on every signal
layer, and the clock skew on the tree's database and on the routed
layout. `make signoff` ended without an error, so the closure is
complete.

Release 1.4 follows release 1.3 (run r21, 62d86e9, `runs/release_1.3.rst`)
and changes the shift constraints only. The shift SDC used to hold
scan_en before it measured the clock arrivals that its port budgets count
from. OpenSTA passes no clock through the kit's clock gate while its test
enable is held, so the flow and the hand-off took their reference
registers from the ungated registers alone, where sign-off takes them
from every register. The arrivals are now taken first, and every session
picks sign-off's registers. Against release 1.3 setup is +5.76 ps (was
+6.65) and hold +2.89 ps (was +2.83), both in sign-off's record. A plain
`make signoff` in an empty clone of release 1.3's commit (run r22)
rebuilt r21's layout byte for byte and passed again.

Since the first frozen RTL (b35595f) the freeze was lifted once, at
bd77237, for two review findings (doc/design_review.rst, S1 and S2):
ring-buffer reads run on a fixed bank rotation, so every read takes four
cycles from request, and the patch queue's four entries load behind clock
gates of their own. The flow was reworked for the rest of that review:
per-layer R and C from OpenRCX, a clock structure built from the
floorplan, scan chains stitched again by clock branch, hold repaired in
function and shift mode before routing, slew and fan-out repaired at
placement and global route, synthesis that keeps the RTL's register names,
a routed ECO that keeps every wire, and the hand-off views
(`make handoff`). The placed picture of run r04 is in
`doc/images/pemba_vsu_placed.png`.

## RTL freeze

The RTL is frozen at **bd77237**. The outline was fixed from the frozen
netlist after the scan swap at 53% starting utilization: a box of
278.424 um by 192.24 um with the northeast quarter cut out, 40,143.2 um2
of die and 39,131.2 um2 of core (`OUTLINE_WIDTH_UM` in `flow/layout.mk`,
and the plan's sizes). On bd77237 the floorplan's starting utilization is
52.58%, against 53.06% for the first frozen RTL under the same flow (runs
r10 and r09), because the patch queue's 1,024 hold multiplexers gave way
to four clock gates. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and measured results

Run r23 built the flow from synthesis to GDS on a13445b in a clean checkout
(`make grt`, then `make signoff`; records in [runs/](runs/index.rst), this
run in `runs/r23_shift_reference.rst`).
Figures marked sign-off come from its full run on that final layout
(`runs/signoff.csv`); the rest come from the flow's own reports and the
project's own checks on the same layout.

| target | specification | measured | source |
|---|---|---|---|
| core_clk at SS, 5% OCV, 38 ps uncertainty, setup | 800 MHz | placement -1.3 ps (ideal clocks, clock gates 160 ps early); clock tree -9.8 ps; global route +0.5 ps; routed and extracted +0.8 ps, then +5.8 ps (TNS 0) after the ECO's 3 threshold-voltage swaps; sign-off setup passes in both modes at every corner (+5.76 ps) | r23, sign-off slack |
| hold, every mode and corner | not negative | +2.9 ps at FF in both modes (ring bank 3's data into its SRAM); sign-off +2.89 ps | r23, sign-off slack |
| placement stage | WNS no worse than -62 ps | -1.3 ps, TNS -2 ps | r23 |
| throughput, workload run | at least 0.75 triangles per lane per cycle | 0.954 (39,584 triangles in 13,838 cycles, 3 lanes); factor8 0.763, edge32 0.755 | sign-off bench and goals |
| ring-buffer read | at most four cycles from request to slot ID at the lane | four in every read of all twelve bench runs, by a fixed bank rotation | read check, r23 |
| lanes | 3 to 5, nearest 50,000 cells | 3 | r01 |
| standard cells | about 50,000 (estimate) | 103,797 after synthesis; 118,994 after routing | sign-off, r23 |
| starting utilization of the L | 53% | 52.58% at the floorplan with the scan swap in place; 52.41% placed, 57.48% routed | own check, r23 |
| outline | 278.424 um by 192.24 um, the L | 53,524 um2 bounding box | sign-off goals |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7, no violation after five passes, 703.9 mm of wire (M7 2.3 mm), no open, short or rule violation | r23, sign-off routing |
| DRC, LVS | clean | both pass | sign-off drc, lvs |
| data slew and capacitance | at most 320 ps at every corner | worst 287.5 ps at SS | sign-off electrical |
| register clock-pin slew | at most 60 ps at TT | 36.5 ps | sign-off clocks |
| port-register skew | sign-off's bar | 19.6 ps at SS (bar 62.5 ps) | sign-off clocks |
| clock tree, registers against core_clk's mean | within 30 ps, branch means within 15 ps (the plan) | routed: registers +25.3 / -22.2 ps at SS, +18.1 / -15.7 at FF, +20.8 / -17.4 at TT, branch means within 11.1 ps at SS; tree stage +20.7 / -20.5 ps at SS, +23.8 / -16.8 at FF, +21.7 / -17.0 at TT | own check, r23 |
| per-layer R and C against OpenRCX | within 5% on every signal layer | figures pooled over five earlier routed runs, measured from OpenRCX's segments: R within 0.1% and C within 0.7% on M2 to M7 (M7, 2.2 mm: +0.2%) | own check, r23 |
| setup margin table | routed slack below each stage's estimate by no more than its margin | placement 80.2 ps worst drop (margin 190), tree 47.0 (170), global route 46.8 (120) | own check, r23 |
| IR drop | at most 2% | 1.93% of VDD (13.5 mV), 1.42% of VSS | sign-off ir |
| power | | 92.9 mW on the workload run at TT, 1.4 mW leakage | sign-off power |
| SLVT share | at most 35% of cells | 3.3% (3,907 of 118,994 cells) | own check, r23 |
| size | at most 1.5 times the planned 100,000 cells | passes | sign-off size |
| scan | eight chains, shift at 100 MHz | all eight chains shift on the final netlist (2,617 shifts); no chain ends on a synchronizer's first stage | own check, sign-off crossings |
| register comparison with the RTL | sign-off rtl | passes | sign-off rtl |
| coverage | 90% of lines and branches | passes | sign-off coverage |
| mutants | sign-off's bars | passes, four survivors (doc/verification.rst) | sign-off mutants |
| four-state run after reset | no unknown control output | passes | own check, r23 |

## What is open

No project check fails on the released layout, and `signoff/pending` is
empty. The items below pass their bars and are listed for what they leave
to the next revision.

- Size. The synthesized netlist is about twice the specification's
  estimate, mostly storage in flops with enable multiplexers. Entry clock
  gates on the rest of the arrays would save about 25,600 cells (an
  estimate), and need a tier of small gated branches in the clock
  structure.
- Margins. Setup closes at +5.76 ps and hold at +2.89 ps (ring bank 3's
  data into its SRAM at FF, whose timing model is typical only), both
  thinner than in release 1.1 (+7.3 and +8.8 ps). The bank rotation
  costs read bandwidth, and factor8 (0.763) and edge32 (0.755) sit just
  above the 0.75 goal.
- Layer RC on M7. M7 carries about 2 mm a run, and its C per um spread
  by 3.5% (one standard deviation) over the five routings pooled into the
  flow's figure, so a later routing can land outside 5% again, as r19 did
  (+5.1%). The dumps of r21 and r23 were not added to the pool, since
  that would change the flow's inputs after the release.
- Scan enable. Repair builds scan_en's fan-out as buffer trees, and no
  mode times scan_en, since every mode holds it constant.
- Mutants. Four of the fifty survive within sign-off's bars; none is
  caught by a further test or proved equivalent (doc/verification.rst).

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
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the ring-buffer read check and the four-state run with their bad cases, the flow through placement, sign-off's early checks on the placed database and the floorplan check with its bad case |
| `make sim TEST=workload` | one bench run in Verilator |
| `make read-check` | the bench built again with the ring-buffer read checker bound into the crossbar, over every bench run |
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
checkout of a13445b, as r23 was, or of the tag `pemba-vsu-1.4`, which adds
only documents and records to it. Release 1.3 is rebuilt the same way from
62d86e9 or the tag `pemba-vsu-1.3`, as r22 showed byte for byte; r17 and r18, two clean builds of
commits that differ only in the tree stage, gave byte-identical synthesis
and placement databases. Release 1.2 is rebuilt the same way from 86e10ae.
Releases 1.1 (a7a588e) and 1.0 (87f2bd3) were built in stages at the
thread counts given in their records.
