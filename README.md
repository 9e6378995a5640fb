# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![placed layout](doc/images/pemba_vsu_placed.png)

The design is **not signed off**. This is the trial netlist: the full RTL, its
testbench and the flow through placement. Clock tree, routing, GDS and the
sign-off run come next.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 38 ps uncertainty | 800 MHz | WNS -231.2 ps after placement, ideal clocks, no timing repair yet (stage target -62 ps) | r03, 3bf2a6c |
| apb_clk | 100 MHz, asynchronous | constrained, not yet timed after placement | |
| throughput, workload run | at least 0.75 triangles per lane per cycle | 0.975 (39,584 triangles in 13,530 cycles, 3 lanes); factor8 0.853, edge32 0.856 | sign-off bench, 6aace88 |
| lanes | 3 to 5, nearest 50,000 cells | 3 | r01 |
| standard cells | about 50,000 (estimate) | 104,223 after synthesis with 3 lanes (113,815 with 4) | r01, r03 |
| starting utilization of the L | 53% | 53.0% at the floorplan, die 275.4 x 192.24 um | r03, 3bf2a6c |
| routing layers | signals M1 to M7, M8 and M9 for power | set in the flow, not yet routed | |
| SLVT share | at most 35% of cells | 9.5% at synthesis | r03, 3bf2a6c |
| static IR drop | at most 2% per rail | not yet measured | |
| scan | eight chains, shift at 100 MHz | eight chains stitched at placement; shift not yet simulated | r03 |

Run records are in [runs/](runs/index.rst). Open items are listed with their
figures in `signoff/pending`. Figures from the sign-off command are marked as
such; the rest come from the flow's own reports.

## What is open

- Placed timing: WNS -231.2 ps at SS against the stage's -62 ps, with no
  timing repair in the placement stage yet. The worst paths start at
  `tri_ready` and inside the edge unit (run r03).
- Size: the synthesized netlist is about twice the specification's estimate,
  mostly storage in flops with enable multiplexers (run r01).
- Five of the fifty mutants survive the bench (within sign-off's bars); each
  still needs a sharper test.
- Clock tree, routing, GDS, the full sign-off and the project's own
  post-layout scripts (four-state run, scan shift, SLVT share, port-register
  skew, the two correlations).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vsu_pkg.sv` holds the types |
| `tb/` | the self-checking top-level testbench and behavioural SRAM models |
| `model/` | the Python reference model with its tests, and the Murphi models |
| `constraints/` | SDC for the functional and the scan-shift mode |
| `flow/` | technology set-up, synthesis, floorplan, power grid and placement |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | plan, function, interface, microarchitecture, integration notes, review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, KLayout,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. `rumur` (Debian) runs the Murphi models.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design and bench checks, the flow through placement, sign-off's early checks on the placed database and the floorplan check |
| `make sim TEST=workload` | one bench run in Verilator |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow, stage by stage, into `build/flow/` |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the full sign-off run |

`build/` is not committed. `make` rebuilds every result from the committed
files.
