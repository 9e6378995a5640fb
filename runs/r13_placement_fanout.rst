r13: the fan-out bound at placement, routed
===========================================

The machine that held r12's build was replaced, so the flow ran again from
synthesis on RTL bd77237, twice side by side. r13a is dc98e11, whose
layout scripts are r12's, with placement and the tree on eight threads and
global route on four. It came out the same as r12 at every stage it ran:
placement +2.3 ps, the tree +3.6 ps with +17.6 ps of hold, global route
0.0 ps with +14.6 ps of hold, 120,484 cells. r13 proper (r13b below) is
the same flow with one change, made for r12's setup margin misses:
placement splits nets of more than 32 loads, as global route already did
(7531292). Placement and the tree ran on six threads, global route on
four.

Results to global route
-----------------------

=============  ======  =============  =============  =========  =========  ==========
run            stage   WNS (ps)       TNS (ns)       hold (ps)  cells      area (um2)
=============  ======  =============  =============  =========  =========  ==========
r13a (r12)     place   +2.3           0.0            +23.7      102,375    21,116.6
r13b           place   -0.7           -0.0007        +23.7      99,792     20,472.4
r13a (r12)     tree    +3.6           0.0            +17.6      117,561    22,377.6
r13b           tree    +1.7           0.0            +19.1      115,312    21,759.2
r13a (r12)     route   0.0            0.0            +14.6      120,484    22,768.3
r13b           route   +0.5           0.0            +15.3      118,736    22,460.4
=============  ======  =============  =============  =========  =========  ==========

Both global routes ended with no overflow (r13b: M2 47.1%, M3 40.4%, M4
32.5% of their tracks) and no slew, capacitance or fan-out violator.

With the bound, placement's repair found 827 fan-out violators beside the
same 1,180 slew violators and mended them with 4,441 buffers on 1,256
nets, where r13a used 7,017 on 1,180. Split by load count, the big nets
get trees instead of the long slew-driven chains, so the placed design is
644 um2 smaller. Global route's first round then found 49 slew violators
instead of 414 and placed 97 buffers instead of 522, and hold repair there
placed 19 buffers instead of 103.

Timing each stage's endpoints against global route's (the routed figures
follow below), the worst drop from placement's estimate fell from 366.7 ps
to 260.4 ps, and from the tree's from 301.2 ps to 77.9 ps. The decoded
registers no longer lead the list. The two endpoints left over placement's
190 ps are the enables of patch-queue gates 1 and 3 (``u_icg/ENA``,
300.7 ps estimated at placement, 40.3 ps at global route), on paths from
the ``patch_valid`` port. Placement times with ideal clocks. Once the tree
is built, the port's budget counts from the registers' mean clock arrival
(378 ps at SS), while the gate's own clock pin is reached at 212 ps, and
the tree's hold repair puts three BUFx2 (75 ps) on ``patch_valid``. Neither
can be seen at placement.

Detailed route
--------------

``make route THREADS=12`` on r13b's global route: no violation left after
the eighth pass (33,395 after the first, then 4,601, 3,639, 114, 4, 1, 1,
0), in about 46 minutes with pin access, at a peak of 38.7 GB. 702.6 mm of
wire: M2 118.4 mm, M3 227.0, M4 210.0, M5 78.7, M6 66.5, M7 2.0; 1,245,502
vias.

ECO and final
-------------

Extracted, the routed block read -39.3 ps at SS (TNS -2.39 ns, 245
endpoints, worst at ``tri_data[76]``). The repair's last phase first sized
an AND3 up and swapped another cell's pins, which the stage refuses on
routed wires, so the setup repair is now held to threshold-voltage swaps
(be67827): 79 swaps gave +5.3 ps, TNS 0. Hold read +1.7 ps in function and
in shift mode, and the third step added nothing. On the way the router's
incremental session left one unchanged net (``_017184_``) without its wire
after the hold repair tried a move and took it back; the stage now gives
such a net its wire back from the DEF written before the repair (6601d92),
and the other 119,375 nets kept theirs exactly.

The final stage read setup +5.3 ps, TNS 0 and hold +1.7 ps at the two
corners, with no slew, capacitance or fan-out violator.

Sign-off
--------

``signoff run signoff/pemba_vsu.toml -D flow=... -j 11 --record`` ran to
its end on the final layout and wrote its figures to ``runs/signoff.csv``:
setup +5.3 ps, hold +1.7 ps, 92.7 mW, 702.6 mm of wire, 16,842.5 um2 of
cell area. The machine was then replaced before its verdict and report
were read, and the build went with it, so r13's verdict is not known and
its own checks were not read. The figures in ``runs/signoff.csv`` are
r13's until the next recorded run.

Proxy margins, from the flow's own databases timed against global route's:
the tree's worst drop (77.9 ps) is within its 170 ps. Placement's two
patch queue gate enables stay over its 190 ps (260.4 ps), for the reason
given above, which the next run (r14) takes up at placement.
