# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![routed layout, run r14: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](doc/images/pemba_vsu_routed.png)

**Release 1.0** is the layout of run r14, built from commit **87f2bd3**
(RTL frozen at bd77237). Its full sign-off run gave **SIGNOFF PASS**, with
all 28 applicable checks passing, and a second run against the release
bars (`signoff run --release`) passed too, with every figure matching the
record. Both are recorded in `runs/release_1.0.rst`, and the figures in
`runs/signoff.csv`. Two of the project's own checks are still
open on the same layout, so the closure is not complete: the clock tree
misses the plan's limits on one branch and on the tree stage's estimate,
and the M5 capacitance that the flow estimates with is 6.0% below the
routed extraction, against the 5% the specification allows (see What is
open). Commits after 87f2bd3 change the clock tree stage, the flow's
per-layer R and C (now from r14's extraction) and the routed ECO, besides
records and documents; no full run has used all three yet.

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

Run r14 built the flow from synthesis on 87f2bd3 (`make place`, `cts`,
`grt`, `route`, `eco`, `final`; records in [runs/](runs/index.rst)).
Figures marked sign-off come from its full run on that final layout
(`runs/signoff.csv`); the rest come from the flow's own reports and the
project's own checks on the same layout.

| target | specification | measured | source |
|---|---|---|---|
| core_clk at SS, 5% OCV, 38 ps uncertainty, setup | 800 MHz | placement -0.7 ps (ideal clocks, clock gates 160 ps early); clock tree +1.7 ps; global route +0.5 ps; routed and extracted -34.7 ps, then +5.2 ps (TNS 0) after the ECO's 72 threshold-voltage swaps; sign-off setup passes in both modes at every corner (+5.24 ps) | r14, sign-off slack |
| hold, every mode and corner | not negative | +1.6 ps at FF in both modes (ring bank 3's data into its SRAM); sign-off +1.62 ps | r14, sign-off slack |
| placement stage | WNS no worse than -62 ps | -0.7 ps, TNS -0.7 ps | r14 |
| throughput, workload run | at least 0.75 triangles per lane per cycle | 0.954 (39,584 triangles in 13,838 cycles, 3 lanes); factor8 0.763, edge32 0.755 | sign-off bench and goals |
| ring-buffer read | at most four cycles from request to slot ID at the lane | four in every read of all twelve bench runs, by a fixed bank rotation | read check, r14 |
| lanes | 3 to 5, nearest 50,000 cells | 3 | r01 |
| standard cells | about 50,000 (estimate) | 103,797 after synthesis; 118,723 after routing | sign-off, r14 |
| starting utilization of the L | 53% | 52.58% at the floorplan with the scan swap in place; 52.32% placed, 57.39% routed | own check, r14 |
| outline | 278.424 um by 192.24 um, the L | 53,524 um2 bounding box | sign-off goals |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7, no violation after eight passes, 702.4 mm of wire (M7 1.9 mm), no marker, open or short | r14, sign-off routing |
| DRC, LVS | clean | both pass | sign-off drc, lvs |
| data slew and capacitance | at most 320 ps at every corner | worst 293.4 ps at SS | sign-off electrical |
| register clock-pin slew | at most 60 ps at TT | 34.5 ps | sign-off clocks |
| port-register skew | sign-off's bar | 25.5 ps at SS (bar 62.5 ps) | sign-off clocks |
| clock tree, registers against core_clk's mean | within 30 ps, branch means within 15 ps (the plan) | routed: registers +25.1 / -26.6 ps at SS, within 30 ps at FF and TT; **point queue branch -15.7 ps at SS**; tree stage's estimate **+43.9 ps** | own check, r14 (open) |
| per-layer R and C against OpenRCX | within 5% on every signal layer | R within 1.5%; C within 2.9% on M2, M3, M4, M6; **M5 C -6.0%**; M7 too little wire to judge (1,818 um) | own check, r14 (open) |
| setup margin table | routed slack below each stage's estimate by no more than its margin | placement 120.0 ps worst drop (margin 190), tree 103.4 (170), global route 72.5 (120) | own check, r14 |
| IR drop | at most 2% | 1.93% of VDD (13.5 mV), 1.42% of VSS | sign-off ir |
| power | | 92.7 mW on the workload run at TT, 1.4 mW leakage | sign-off power |
| SLVT share | at most 35% of cells | 3.3% | own check, r14 |
| size | at most 1.5 times the planned 100,000 cells | passes | sign-off size |
| scan | eight chains, shift at 100 MHz | all eight chains shift on the final netlist (2,617 shifts); no chain ends on a synchronizer's first stage | own check, sign-off crossings |
| register comparison with the RTL | sign-off rtl | passes | sign-off rtl |
| coverage | 90% of lines and branches | passes | sign-off coverage |
| mutants | sign-off's bars | passes, four survivors (doc/verification.rst) | sign-off mutants |
| four-state run after reset | no unknown control output | passes | own check, r14 |

## What is open

The first two items are the project's own checks that fail on the released
layout, and stand in `signoff/pending` with their figures. The others pass
their bars and are listed for what they leave to the next revision.

- Clock tree. Routed, every register lies within 30 ps of core_clk's
  mean, but the point queue's branch mean is 15.7 ps early at SS against
  the plan's 15 ps. It read -8.1 ps on the tree's estimate, and its 88 um
  feed came out faster once routed. Branches are set with whole delay
  buffers of about 27 ps, which leaves little room for that drift. The
  routed ECO now swaps a drifted branch's feed buffers toward the mean
  (736f540); on a copy of r14's routed database that took the branch to
  -8.1 ps with every branch and register within the limits at SS, FF and
  TT. On the tree stage's own database a register reads +43.9 ps from the
  mean, under one branch buffer that the tree builder had put 51 um from
  its leaves to clear an SRAM. The tree stage moves such buffers since
  64bff55. Run r15 (r14's placement, the tree of 64bff55, the ECO of
  736f540) passes the clock skew check at SS, FF and TT on both the tree
  stage's database (+27.3 ps at SS) and the routed layout (+20.6 / -22.2
  ps, branches within 14.9 ps); see `runs/r15_tree_branch_eco.rst`. r15 is
  not the released layout.
- Layer RC. r14's stages estimated with figures from OpenRCX of r08. M5
  now carries more wire and its capacitance reads 6.0% above the figure.
  The figures have been taken again from r14's extraction, but no run has
  used them yet. M2's figure rests on only 23 to 25 nets that keep 90% of
  their wire on M2, and it moved from -2.9% (r14) to +6.9% (r15) on the
  same figure, so the measurement needs a larger sample before M2 can be
  held to 5%. M7 carries too little wire to judge.
- Size. The synthesized netlist is about twice the specification's
  estimate, mostly storage in flops with enable multiplexers. Entry clock
  gates on the rest of the arrays would save about 25,600 cells (an
  estimate), and need a tier of small gated branches in the clock
  structure.
- Margins. Setup closes at +5.2 ps and hold at +1.6 ps. The bank rotation
  costs read bandwidth, and factor8 (0.763) and edge32 (0.755) sit just
  above the 0.75 goal.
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
| `make layer-rc-generate LAYER_RC_RUN=rNN`, `make stage-slack` | per-layer R and C from OpenRCX of a routed database into `flow/layer_rc.tcl`, and each stage's estimate timed again against the extraction (doc/flow.rst) |
| `make signoff` | the flow to GDS, the full sign-off run, then the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (GDS, netlist, SPEF, LEF abstract, Liberty views at both corners, stand-alone SDC of each mode and corner), each checked against that layout (doc/integration.rst) |
| `make layout-checks-bad`, `make sim-checks-bad`, `make handoff-checks-bad` | each own check refusing its bad case |

`build/` is not committed. `make` rebuilds every result from the committed
files. Release 1.0 is rebuilt from a checkout of 87f2bd3 with the stage
thread counts given in `runs/release_1.0.rst`, since the router and the
repairs repeat exactly only at the same thread count.
