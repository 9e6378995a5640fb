# Pemba-VSU

Pemba-VSU is the vertex sharing unit of our desktop GPU's tessellator back end.
It takes tessellation patches from the hull-shader front end, emits every
unique domain point once with a vertex slot ID, and emits triangles as
slot-ID triples for the vertex cache and primitive assembly. Points on a patch
edge are kept in an edge-share table, so the patch across that edge reuses
their slots. The block is one flat level, `pemba_vsu`, on ASAP7 at 800 MHz,
with ten SRAM macros in an L-shaped outline. The chip carries twelve of them.

![routed layout, run r11: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal](doc/images/pemba_vsu_routed.png)

The design is **not signed off**. The last routed layout is run r11, the
first of the RTL frozen at bd77237: it routed with no violation left and
closed setup at SS on extraction with 35 threshold-voltage swaps. Its full
sign-off run is recorded in `runs/signoff.csv`: SIGNOFF FAIL, with 24
checks passing, among them setup, register clock-pin slew, DRC, LVS, IR
drop and the register comparison. Two items of the design remain, each in
`signoff/pending` with its figures: hold in shift mode on three scan-input
paths behind the patch queue's gates (worst -48.4 ps at SS), and data slew
on the 18 far loads of one net (worst 338.1 ps against 320). The rest of
the failing verdict was three pending rows that the design now passes;
they are taken out. The hold misses have a cause found on r11 and a fix in
the flow, and the slew net needs a split on the routed block (runs/r11).
On a copy of r11's ECO database the routed ECO now does both and routes
the changed nets alone, but no run has taken that through sign-off yet.

Since r08 the RTL freeze was lifted once, at bd77237, for two review
findings (doc/design_review.rst, S1 and S2): ring-buffer reads now run on a
fixed bank rotation, so every read takes four cycles from request, and the
patch queue's four entries load behind clock gates of their own. The flow
was reworked for the rest of that review: per-layer R and C from OpenRCX of
r08, a clock structure built from the floorplan, scan chains stitched again
by clock branch, hold repaired in function and shift mode before routing,
slew repaired at global route with a margin, synthesis that keeps the RTL's
register names, and the hand-off views (`make handoff`). Runs r09 and r10
judged those changes up to global route, and r11 routed bd77237 with them.
The placed picture of run r04 is in `doc/images/pemba_vsu_placed.png`.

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

Run r11 takes r10's placement of bd77237 through the tree and global
route on 3c05868 (`make grt`, eight threads), `make route` on twelve
threads, and `make eco` and `make final` with the ECO stages of 4ba3f9b
(records in [runs/](runs/index.rst)). Figures from the sign-off command
come from its full run on that final layout (`runs/signoff.csv`) and are
marked as such; the rest come from the flow's own reports and the
project's own checks on the same layout.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 38 ps uncertainty, setup | 800 MHz | placement +2.3 ps (ideal clocks); clock tree +3.6 ps; global route +2.4 ps; routed and extracted -38.8 ps, then +5.5 ps (TNS 0) after the ECO's 35 threshold-voltage swaps; sign-off setup passes in both modes at every corner | r11, 4ba3f9b |
| hold, every mode and corner | not negative | flow +6.7 ps in both modes at SS and FF; sign-off: function mode passes, shift mode misses on 3 of 36,976 endpoints (worst -48.4 ps at SS, scan_in[0] into the patch queue), paths the flow's shift mode did not time | r11 |
| placement stage | WNS no worse than -62 ps | +2.3 ps, TNS 0 | r10 (r11's placement) |
| throughput, workload run | at least 0.75 triangles per lane per cycle | 0.954 (39,584 triangles in 13,838 cycles, 3 lanes); factor8 0.763, edge32 0.755 | sign-off bench |
| ring-buffer read | at most four cycles from request to slot ID at the lane | four in every read of all twelve bench runs (203,498 reads), by a fixed bank rotation; the frozen RTL took up to seven | read check, bd77237 |
| lanes | 3 to 5, nearest 50,000 cells | 3 | r01 |
| standard cells | about 50,000 (estimate) | 103,807 after synthesis of bd77237; 119,266 after routing | r10, r11 |
| starting utilization of the L | 53% | 52.58% at the floorplan with the scan swap in place (53.06% for the frozen RTL, r09); 53.96% after placement, 57.70% after routing | r11, own check |
| routing layers | signals M1 to M7, M8 and M9 for power | routed on M2 to M7, no violation left after five passes, 655.8 mm of wire (M7 1.6 mm) | r11 |
| DRC, LVS | clean | both pass (sign-off drc and lvs): no rule broken beyond those stock blocks break, on the 112 of 560 windows the deck ran on; no shape missing, no open net | r11 |
| data slew | at most 320 ps at every corner | 18 pins over at FF (12 at SS, 15 at TT), worst 338.1 ps, all loads of one net (sign-off electrical) | r11 |
| register clock-pin slew | at most 60 ps at TT (sign-off clocks) | passes | r11 |
| clock tree, registers against core_clk's mean | within 30 ps (the plan) | routed: +28.4 ps at SS, +29.3 at FF, +29.2 at TT; the tree stage's estimate reads +45.2 ps at SS | r11, own check |
| SLVT share | at most 35% of cells | 3.5% of the final cells | r11, own check |
| size | at most 1.5 times the planned 100,000 cells (sign-off) | passes | r11, sign-off size |
| scan | eight chains, shift at 100 MHz | shift passes through all eight chains on the final netlist (2,617 shifts); chains end on no synchronizer's first stage (sign-off crossings) | r11, own check |
| register comparison with the RTL | sign-off rtl | passes | r11 |
| coverage | 90% of lines and branches | passes | sign-off coverage |
| mutants | sign-off's bars | passes, four survivors (doc/verification.rst) | sign-off mutants |
| four-state run after reset | no unknown control output | passes | r11, own check |
| IR drop | at most 2% | passes | r11, sign-off ir |

## What is open

Each item stands in `signoff/pending` with its figures from r11.

- Hold in shift mode: three scan-input paths into registers behind the
  patch queue's entry gates miss by up to 48.4 ps at SS. In the flow's
  shift mode this STA stopped the clock at every gate, because the SDC
  holds `scan_en` at 1 on its port and so on the gates' test enables; the
  registers behind gates were untimed there and the hold repair skipped
  them. The flow now holds the scan flops' own enables instead (the same
  three misses appear on r11's database). On a copy of that database the
  routed ECO added seven hold buffers for them, and the flow's shift-mode
  hold went from -47.6 to +6.7 ps on its own extraction. Sign-off has not
  timed that layout.
- Data slew: one net, a BUFx16f wire buffer with 67 loads, reaches 338.1 ps
  at its far pins at FF. The driver's own slew is 43 ps, so only a split of
  the net mends it, and a split needs routing on the routed block. The
  routed ECO's third step splits such a net and routes the changed nets in
  a second session, on the block read from DEF with every other net held
  as special wiring (in the block's own session the router crashed writing
  its pin access back). On a copy of r11's ECO database it routed the 15
  changed nets with no violation left, every other net kept its wire
  exactly, and the final timing report lists no slew violator. Global
  route's estimate had kept that net under its 35% slew margin, so a wider
  margin or a fan-out bound for such wire buffers would avoid the split.
- Clock tree: routed, every register lies within 30 ps of core_clk's mean
  (+28.4 ps at SS), with little room. The check also judges the tree
  stage's database on placement estimates, where leaves at the far end of
  long parent nets put registers 45.2 ps after the mean. A trial that hung
  such leaves on a copy of their parent, at the midpoint, brought that to
  31.6 ps in one round and made it worse in further rounds; it is not in
  the flow.
- Setup margin table: placement's written 180 ps is exceeded by 9.6 ps on 8
  of r11's 1,000 worst endpoints; the tree's and global route's margins
  hold.
- Layer RC: M2 to M6 within 3.1% of OpenRCX on r11; M7 carries 1.6 mm, too
  little to judge.
- Size: the synthesized netlist is about twice the specification's
  estimate, mostly storage in flops with enable multiplexers. Entry clock
  gates on the rest of the arrays would save about 25,600 cells (an
  estimate), and need a tier of small gated branches in the clock
  structure.
- Throughput margin: the bank rotation costs read bandwidth, and factor8
  (0.763) and edge32 (0.755) sit just above the 0.75 goal.
- Mutants: four of the fifty survive within sign-off's bars
  (doc/verification.rst).
- Hand-off views and their correlations have not been written from r11.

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
