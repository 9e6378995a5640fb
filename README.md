# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![routed layout, run r08: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](doc/images/pemba_vsu_routed.png)

The design is **not signed off**. The last routed layout is run r08, on the
RTL frozen at b35595f: it routed with no violation left, closed setup at SS
on the flow's extraction by threshold-voltage swaps, and passed DRC and LVS.
Its full sign-off run is recorded in `runs/signoff.csv` (SIGNOFF OPEN: hold
on scan-input paths, data and clock-pin slew, setup 1.8 ps short on four
endpoints, and the register comparison, each in `signoff/pending`).

Since r08 the RTL freeze was lifted once, at bd77237, for two review
findings (doc/design_review.rst, S1 and S2): ring-buffer reads now run on a
fixed bank rotation, so every read takes four cycles from request, and the
patch queue's four entries load behind clock gates of their own. The flow
was reworked for the rest of that review: per-layer R and C from OpenRCX of
r08, a clock structure built from the floorplan, scan chains stitched again
by clock branch, hold repaired in function and shift mode before routing,
slew repaired at global route with a margin, synthesis that keeps the RTL's
register names, and the hand-off views (`make handoff`). Run r09 took the
frozen RTL through the new flow to global route; run r10 took bd77237
to global route (+1.3 ps, TNS 0, hold +15.3 ps in both modes, no
overflow). No layout of the new RTL has been routed yet, so the figures
below that come from a routed layout are r08's. The placed picture of run
r04 is in `doc/images/pemba_vsu_placed.png`.

## RTL freeze

The RTL was frozen at b35595f and is frozen again at **bd77237**, after the
two changes of review findings S1 and S2 (doc/design_review.rst). The
outline stays as it was fixed from the frozen netlist after the scan swap at
53% starting utilization: a box of 278.424 um by 192.24 um with the
northeast quarter cut out, 40,143.2 um2 of die and 39,131.2 um2 of core
(`OUTLINE_WIDTH_UM` in `flow/layout.mk`, and the plan's sizes). On bd77237
the floorplan's starting utilization is 52.58% against 53.06% for the
frozen RTL under the same flow (runs r10 and r09), because the patch
queue's 1,024 hold multiplexers gave way to four clock gates. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and measured results

Run r08 is `make grt` on 2b8ff1d from a clean build, then `make route`,
and `make eco` and `make final` with the ECO stage of 38a7099 (records in
[runs/](runs/index.rst)). Figures from the sign-off command come from its
full run on that final layout and are marked as such; the rest come from
the flow's own reports and the project's own checks.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 38 ps uncertainty, setup | 800 MHz | placement +0.9 ps (ideal clocks); clock tree -2.1 ps; global route +1.1 ps; routed and extracted -43.8 ps, then +2.0 ps (TNS 0) on the extracted final layout after the ECO's threshold-voltage swaps; sign-off reads -1.8 ps on 4 endpoints. On bd77237 (r10): placement +2.3 ps, tree +3.6 ps, global route +1.3 ps, TNS 0, not yet routed | r08, r10 |
| hold, every mode and corner | not negative | misses: -19.8 ps at FF in func and -48.3 ps at SS in shift, all on scan-input paths (sign-off slack). On bd77237 (r10) global route reads +15.3 ps in function and shift mode, not yet routed | r08, r10 |
| placement stage | WNS no worse than -62 ps | +2.3 ps, TNS 0 on bd77237 (r10); +0.9 ps on the frozen RTL (r08) | r10, r08 |
| throughput, workload run | at least 0.75 triangles per lane per cycle | 0.954 (39,584 triangles in 13,838 cycles, 3 lanes); factor8 0.763, edge32 0.755 | sign-off bench |
| ring-buffer read | at most four cycles from request to slot ID at the lane | four in every read of all twelve bench runs (203,498 reads), by a fixed bank rotation; the frozen RTL took up to seven | read check, bd77237 |
| lanes | 3 to 5, nearest 50,000 cells | 3 | r01 |
| standard cells | about 50,000 (estimate) | 103,807 after synthesis of bd77237 (r10); 127,311 after routing the frozen RTL (r08) | r10, r08 |
| starting utilization of the L | 53% | 52.58% at the floorplan of bd77237 with the scan swap in place (53.06% for the frozen RTL, r09); placement 53.96% | r10 |
| routing layers | signals M1 to M7, M8 and M9 for power | routed on M2 to M7, no violation left after 6 passes, 672.9 mm of wire | r08 |
| DRC, LVS | clean | both pass on the GDS streamed before extraction: no rule broken beyond those stock blocks break, on the 112 of 560 windows the deck ran on; no shape missing, no open net (sign-off drc and lvs) | r08, 5a77e33 |
| SLVT share | at most 35% of cells | 3.1% of the final cells | r08, own check |
| size | at most 1.5 times the planned 100,000 cells (sign-off) | passes | sign-off size |
| scan | eight chains, shift at 100 MHz | shift passes through all eight chains on the final netlist (2,621 shifts) | r08, own check |
| coverage | 90% of lines and branches | passes | sign-off coverage |
| mutants | sign-off's bars | passes, four survivors (doc/verification.rst) | sign-off mutants |
| four-state run after reset | no unknown control output | passes | own check |
| IR drop | at most 2% | passes | sign-off ir |

## What is open

Each item stands in `signoff/pending` with its figures. The layout items
are r08's, on the frozen RTL; the flow has changed at their causes since,
and the next routed run must show each of them closed.

- Hold: r08's scan-input paths miss by up to 19.8 ps at FF in function
  mode and 48.3 ps at SS in shift mode. The flow now stitches the chains
  again by clock branch and repairs hold in both modes after the tree and
  at global route (r09: +15.2 ps in both modes at global route). The routed
  ECO still can't insert buffers, because this OpenROAD's detailed router
  routed the whole block over its own wires when asked to route the changed
  nets (r08).
- Setup: sign-off reads -1.8 ps at SS on four r08 endpoints where
  `patch_valid` reaches the patch queue's storage through a buffer tree on
  its enable. The patch queue's entries now load behind four clock gates,
  and the ECO and final stages read the constraints as sign-off does and
  aim 5 ps above zero.
- Data slew (210 pins over 320 ps at SS on r08) and clock-pin slew (51 pins
  over 60 ps at TT): global route now repairs slew with a 35% margin, and
  the tree gives each SRAM a leaf of its own (38.7 ps worst clock-pin slew
  at SS on r09's tree).
- Clock tree: the branch means meet their 15 ps, but late leaves put
  registers up to 45.2 ps after core_clk's mean at SS on r10's placement
  (57.4 ps before the SRAM leaves got their own parent copy), against the
  30 ps the plan holds (clock skew check). The stage trims early leaves
  only.
- Port-register clocks: after routing r08's point group arrived 33.2 ps
  after core_clk's mean at SS (the project holds 30 ps).
- Register comparison: synthesis now keeps the RTL's register names, and
  sign-off's rtl check passed on the new synthesis; r08's netlist still
  fails it.
- Layer RC: the flow's per-layer figures now come from OpenRCX of r08
  (`flow/layer_rc.tcl`, generated). M2 to M6 read 0.0% on r08; M7 carries
  too little wire to judge (1,276 um, 3 measured nets).
- Scan chains after the tree: the chain check and scan shift on a layout
  with re-stitched chains wait for the next routed run.
- Size: the synthesized netlist is about twice the specification's
  estimate, mostly storage in flops with enable multiplexers. Entry clock
  gates on the rest of the arrays would save about 25,600 cells (an
  estimate), and need a tier of small gated branches in the clock
  structure.
- Throughput margin: the bank rotation costs read bandwidth, and factor8
  (0.763) and edge32 (0.755) sit just above the 0.75 goal.
- Mutants: four of the fifty survive within sign-off's bars
  (doc/verification.rst).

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
files.
