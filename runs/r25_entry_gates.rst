r25: revision 2.0, entry clock gates in the narrower L
======================================================

r25 is the first layout of revision 2.0, built from commit 00fb572, where
the RTL was frozen with 406 entry clock gates on the array words (see
"Clock gating" in Pemba-VSU microarchitecture). Synthesis to the tree ran in
the main build, global route to sign-off in a clone of the same commit with
the tree database copied in (``make grt``, then ``make signoff``).

Result
------

Sign-off ran in full on the final layout and passed 27 checks. One fails:
the clock-pin slew at TT is 179.9 ps against 60 ps, on 7,622 of the 18,140
register clock pins. Every other check passes, among them slack in both
modes at every corner, register comparison, equivalence, DRC, LVS, IR drop,
power and the goals.

======================================  ===================  ===================
figure                                  release 1.4 (r23)    r25
======================================  ===================  ===================
cells after synthesis                   103,797              78,267
placed cells after routing              118,994              85,711
cell area (um2)                         16,875               13,811
bounding box (um)                       278.424 x 192.24     246.132 x 192.24
die area of the L (um2)                 40,143               35,487
starting utilization at the floorplan   52.58%               53.0%
clock gates                             10                   416
setup, sign-off (ps)                    +5.76                +5.49
hold, sign-off (ps)                     +2.89                +4.47
power (mW)                              92.857               78.389
logic power, power less macros (mW)     33.707               19.262
clock network (mW)                      9.458                6.017
sequential (mW)                         16.976               7.374
combinational (mW)                      7.273                5.872
macros (mW)                             59.149               59.127
IR drop                                 1.93%                1.76%
wire length (mm)                        703.9                602.1
clock-pin slew at TT (ps)               36.5                 179.9
detailed route                          36 min 41 s          44 min 2 s
======================================  ===================  ===================

Logic power on the workload run at TT is 42.9% below release 1.4's, on the
same run and activity (17,459 ns), against the revision's target of 25%.
The registers draw 7.4 mW instead of 17.0, since the edge unit's tags and
ages, the queues' words and the lanes' stream words now see a clock edge
only when they are written. The 416 gates draw 0.8 mW.

Stages
------

The placement stage sees the entry gates 40 ps early and the other gates
160 ps early. The tree stage feeds the entry gates from a tree of their
own, balances them as one branch, and trims each gate in six rounds. The
placed picture is ``doc/images/pemba_vsu_r25_placed.png``.

=============  =========  ========  =========  ==========================================
stage          WNS (ps)   TNS (ns)  hold (ps)  notes
=============  =========  ========  =========  ==========================================
placement      +1.3       0.0       +23.7      76,334 cells, 53.0% of the L
clock tree     +0.1       0.0       +11.6      4,673 hold buffers in function mode, 38 in
                                               shift mode (r23: 13,545 and 651)
global route   +0.5       0.0       +15.0      no overflow, 751.7 mm, 912 and 5 hold buffers
detailed       -3.6       -0.004    -0.6       0 violations after five passes, peak 33.0 GB
ECO            +5.5       0.0       +4.5       4 swaps, 1 hold buffer, 2 nets routed again
=============  =========  ========  =========  ==========================================

The hold buffers fell to a third of release 1.4's because the tree's margin
came down from 20 to 15 ps, below the 18.4 ps of a scan hop within one
leaf. Every gate enable met setup at the tree stage, the tightest by
20.0 ps (a slot sequence number of the ring scheduler), so no write had to
move.

Clock slew and skew
-------------------

An entry gate drives its word's flops straight. The drive follows the flop
count, but 202 of the 408 words lie over more than 30 um (half perimeter),
since their flops sit by the logic that reads them, and the wire alone
breaks the limit there. On the tree database the project's skew check
passes at FF and TT, with every register within 30 ps of core_clk's mean,
and at SS one branch, a divider word of the factor decoder, lies 16.3 ps
from the mean against 15 ps. On the routed layout the ECO moved the
branches further than 12 ps from the mean at SS toward it by swapping their
delay buffers' threshold voltage, the worst from -24.7 to -13.8 ps.

A trial gave each of the 202 spread words a small tree below its gate on
the same placement. The worst clock-pin slew at TT fell from 152.7 to
75.5 ps on the tree database, and the branches over 60 ps from 233 to 71,
but registers then lay up to 42 ps from the mean, because the tree builder
gave words of 40 flops two levels of buffers and the trim could not bring
them back. That change was not landed. The next attempt has to keep a
word's flops together in placement, or give its tree one level sized to the
word.

Own checks
----------

``make signoff`` ran the project's checks after sign-off on the same layout.

- Pass: four-state run, ring-buffer read check (four cycles in every read),
  floorplan and chain check (52.99% at the floorplan), SLVT share (3,699 of
  85,711 cells), utilization, port clocks at SS and FF, clock skew at FF and
  TT, layer RC (every layer within 5%, M7 on 835 um at +4.4% in C).
- Scan shift failed in that run, because its simulation had models for the
  R flavour of the clock gates only, and the tree's trim had swapped some
  to L and SL. With models of every flavour added
  (``tb/models/ICG_drives_ASAP7_75t_R.sv``) it was run again on r25's final
  netlist and passed: 8 chains, 2,612 shifts.
- Clock skew fails at SS on the routed layout: 19 entry-gate branches lie
  15.2 to 21.8 ps from core_clk's mean (limit 15 ps), and one register
  -31.7 ps (limit 30 ps).
- Setup margin fails at placement: four entry-gate enables lost up to
  213 ps from placement's estimate, because placement sees the entry gates
  only 40 ps early (``PLACE_ENTRY_GATE_ADVANCE_PS``), and the tree stage
  clocked some of them earlier. The tree (worst drop 57.5 ps, margin 70)
  and global route (35.2 ps, margin 70) hold their margins. The advance
  should be taken from this tree's gate arrivals, as the flow page says for
  the other gates.

The three misses stand in ``signoff/pending`` with these figures.

Not run
-------

- ``runs/signoff.csv`` still holds release 1.4's figures, since r25 is not
  signed off. r25's own figures are in the tables above.
- No bench case makes a scrub expiry meet a claim in the same cycle
  (finding G3). The edge table's valid bits keep their multiplexers and the
  sharing runs pass, but the case is not provoked.
- Hand-off views and the release bars were not run on r25.
