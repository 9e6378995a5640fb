# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![routed layout, run r08: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](doc/images/pemba_vsu_routed.png)

The design is **not signed off**. The RTL is frozen at commit b35595f, and
the flow runs from synthesis to GDS. Run r08 placed, built the clock tree,
routed with no violation left, repaired setup on the extracted layout by
threshold-voltage swaps and streamed the GDS; the full sign-off ran on it.
Setup closes at SS on the extracted layout (+2.0 ps). Hold does not: paths
into scan inputs miss by up to 19.8 ps in function mode and 48.3 ps in
shift mode, because the ECO stage can't insert buffers yet, and sign-off
reads setup 1.8 ps short on four endpoints (see What is open). The placed picture of run r04 is in
`doc/images/pemba_vsu_placed.png`.

## RTL freeze

The RTL is frozen at **b35595f**. The outline is fixed from that netlist
after the scan swap at 53% starting utilization: a box of 278.424 um by
192.24 um with the northeast quarter cut out, 40,143.2 um2 of die and
39,131.2 um2 of core (`OUTLINE_WIDTH_UM` in `flow/layout.mk`, and the plan's
sizes). A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured results

Run r08 is `make grt` on 2b8ff1d from a clean build, then `make route`,
and `make eco` and `make final` with the ECO stage of 38a7099 (records in
[runs/](runs/index.rst)). Figures from the sign-off command come from its
full run on that final layout and are marked as such; the rest come from
the flow's own reports and the project's own checks.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 38 ps uncertainty, setup | 800 MHz | placement +0.9 ps (ideal clocks); clock tree -2.1 ps; global route +1.1 ps; routed and extracted -43.8 ps, then +2.0 ps (TNS 0) on the extracted final layout after the ECO's threshold-voltage swaps; sign-off reads -1.8 ps on 4 endpoints | r08 |
| hold, every mode and corner | not negative | misses: -19.8 ps at FF in func and -48.3 ps at SS in shift, all on scan-input paths (sign-off slack) | r08 |
| placement stage | WNS no worse than -62 ps | +0.9 ps, TNS 0 | r08, 2b8ff1d |
| throughput, workload run | at least 0.75 triangles per lane per cycle | 0.954 (39,584 triangles in 13,838 cycles, 3 lanes); factor8 0.763, edge32 0.755 | sign-off bench |
| lanes | 3 to 5, nearest 50,000 cells | 3 | r01 |
| standard cells | about 50,000 (estimate) | 105,539 after synthesis; 127,311 after routing | r08 |
| starting utilization of the L | 53% | 53.00% at the floorplan with the scan twins counted; 54.67% after placement, which the project holds within one point (pending) | r08 |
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

Each item stands in `signoff/pending` with its figures.

- Hold: scan-input paths miss by up to 19.8 ps at FF in function mode and
  48.3 ps at SS in shift mode. Closing them
  needs buffers, and an ECO that inserts buffers needs the changed nets
  routed again. The detailed router of the installed OpenROAD then routed
  the whole block over its own wires (2.1 million violations in its first
  pass, run r08), so the ECO stage swaps threshold voltages only. Routing
  only the changed nets, or routing the whole block again from kept
  guides, is the next step.
- Setup: sign-off reads -1.8 ps at SS on four endpoints where
  `patch_valid` reaches the patch queue's storage through repair_design's
  buffer tree on its enable; the flow's own extraction reads +2.0 ps.
- Slew: 210 pins over the 320 ps limit at SS (86 at TT, 92 at FF), worst
  424 ps at FF. repair_design mends them with buffers, which meet the same
  routing limit.
- Clock slew: 51 register clock pins exceed 60 ps at TT (worst 95.2 ps).
- RTL against the final netlist: sign-off's register comparison finds 183
  of 18,417 registers whose next states differ, in the edge table's tag and
  oldest fields, with 126 registers matched to no partner. Synthesis merges
  and renames registers; whether any of the 183 is a real difference is not
  known yet. The gate-level simulation (24 of 24) and the equivalence of
  synthesis and final netlist (6 of 6) pass.
- Port-register clocks: after routing the point group's last register
  arrives 33.2 ps after core_clk's mean at SS (the project holds 30 ps).
- Layer RC: the per-layer R and C that placement and global routing use lie
  up to 56% above OpenRCX on the routed block (M2 resistance); the figures
  must come from that extraction, and every stage moves with them.
- Setup margins: 49 of the 1,000 worst endpoints fall more than global
  route's 30 ps below its estimate, most in the triangle queue's output.
- Utilization: 54.67% after placement against 53% within one point.
- Size: the synthesized netlist is about twice the specification's
  estimate, mostly storage in flops with enable multiplexers (run r01).
- Mutants: five of the fifty survive within sign-off's bars. For three the
  bench found no input that changes an output (argued, not proved), and two
  only move outputs by some cycles, which no stated rule at the ports
  bounds (doc/verification.rst).
- Read latency under bank conflicts: a stitcher read can take up to seven
  cycles from its registered request (review row F1), not fixed since the
  RTL is frozen.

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, stage by stage, into `build/flow/` |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the flow to GDS, the full sign-off run, then the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (GDS, netlist, SPEF, LEF abstract, Liberty views at both corners, stand-alone SDC of each mode and corner), each checked against that layout (doc/integration.rst) |
| `make layout-checks-bad`, `make sim-checks-bad`, `make handoff-checks-bad` | each own check refusing its bad case |

`build/` is not committed. `make` rebuilds every result from the committed
files.
