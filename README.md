# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![placed layout, run r04](doc/images/pemba_vsu_placed.png)

The design is **not signed off**. The RTL is frozen at commit b35595f, and
the flow is written from synthesis to GDS. The first full pass (runs r04 to
r06) closes setup at placement and after the clock tree and routes globally
with no overflow, but its detailed route did not finish: after the first
pass it had 49,863 violations, two thirds of them on M2, and it was stopped.
No routed database, GDS or sign-off run of the full layout exists yet.

## RTL freeze

The RTL is frozen at **b35595f**. The outline is fixed from that netlist
after the scan swap at 53% starting utilization: a box of 278.424 um by
192.24 um with the northeast quarter cut out, 40,143.2 um2 of die and
39,131.2 um2 of core (`OUTLINE_WIDTH_UM` in `flow/layout.mk`, and the plan's
sizes). A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 38 ps uncertainty | 800 MHz | placement +3.3 ps (ideal clocks); clock tree +3.4 ps; global route -53.1 ps setup, -58.1 ps hold (no hold repair at that stage) | r04, r05, b35595f |
| placement stage | WNS no worse than -62 ps | +3.3 ps, TNS 0 | r04, b35595f |
| throughput, workload run | at least 0.75 triangles per lane per cycle | 0.974 (39,584 triangles in 13,540 cycles, 3 lanes); factor8 0.846, edge32 0.856 | sign-off bench, b35595f |
| lanes | 3 to 5, nearest 50,000 cells | 3 | r01 |
| standard cells | about 50,000 (estimate) | 105,549 after synthesis; 118,712 after global route | r04, r05 |
| starting utilization of the L | 53% | 53.0% at the floorplan, 53.8% after placement | r04, b35595f |
| routing layers | signals M1 to M7, M8 and M9 for power | global route on M2 to M7 with no overflow; detailed route on M2 to M7 stopped after its first pass with 49,863 violations | r05, r06 |
| SLVT share | at most 35% of cells | 9.2% at synthesis, 8.3% after global route | r04, r05 |
| size | at most 1.5 times the planned 100,000 cells (sign-off) | 105,540 synthesized cells, passes | sign-off size, b35595f |
| scan | eight chains, shift at 100 MHz | shift passes through all eight chains on the global-route netlist, with its hold buffers | r05 |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | sign-off coverage, b35595f |
| mutants | sign-off's bars | 27 of 30, 18 of 20 in control logic | sign-off mutants, b35595f |
| four-state run after reset | no unknown control output | passes (990 core_clk samples) | own check, b35595f |

Run records are in [runs/](runs/index.rst). Open items are listed with their
figures in `signoff/pending`. Figures from the sign-off command are marked as
such; the rest come from the flow's own reports.

## What is open

- Hold after routing: the global-route stage repairs setup only, because
  hold repair against routed estimates was far too slow on this block (run
  r05). The ECO stage that repairs hold on extracted parasitics is not
  written yet.
- Clock tree: the gated branches arrive about 200 ps before the rest, so the
  latency spread is large and port registers sit up to 39 ps from the
  clock's mean after the tree (the project's check holds 30 ps). The scan
  chains mix branches, which cost about 9,400 hold buffers.
- Layer RC: the kit's per-layer resistance figures that the flow uses for
  M2 to M4 lie 13 to 55% above OpenRCX on a routed trial region; the figures
  must come from the extraction of the routed block.
- Size: the synthesized netlist is about twice the specification's estimate,
  mostly storage in flops with enable multiplexers (run r01).
- Detailed routing: the first route left M2 crowded (run r06). The global
  route now keeps more of M2 and M3 free (run r07). It converges with no
  overflow, but its setup after repair fell from -53.1 to -160.6 ps, the
  worst path now on the core reset's fan-out. Whether the detailed route
  then converges is not known yet.
- Sign-off in full, GDS, the routed layout picture, the scan shift on the
  final netlist, the layer RC correlation and the setup margin table all
  wait for the routed database.
- Mutants: five of the fifty survive within sign-off's bars. For three the
  bench found no input that changes an output (argued, not proved), and two
  only move outputs by some cycles, which the bench does not check cycle by
  cycle (doc/verification.rst).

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
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. `rumur` (Debian) runs the Murphi models.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the four-state run and its bad case, the flow through placement, sign-off's early checks on the placed database and the floorplan check with its bad case |
| `make sim TEST=workload` | one bench run in Verilator |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | the flow, stage by stage, into `build/flow/` |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the flow to GDS, the full sign-off run, then the project's own checks (`make own-checks`) |
| `make layout-checks-bad`, `make sim-checks-bad` | each own check refusing its bad case |

`build/` is not committed. `make` rebuilds every result from the committed
files.
