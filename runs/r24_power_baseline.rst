r24: power baseline of release 1.4
==================================

r24 is no new layout. It reads sign-off's power check of run r23, the
layout of release 1.4 (commit a13445b), so that revision 2.0 has a
baseline to be measured against. Sign-off times the workload bench run at
TT (``test=workload``, 17,459 ns) on the routed, extracted layout, and
writes the figures to its ``report.json`` and each instance's power to
``power/instances.tsv``. ``scripts/layout/power_groups.py`` sums that table
by instance group, and its output for r23 is below.

======================  ==========
figure                  r23 (mW)
======================  ==========
power_mw                92.857
internal                44.622
switching               10.834
leakage                 1.400
clock network           9.458
sequential              16.976
combinational           7.273
macros                  59.149
logic (total - macros)  33.707
======================  ==========

The macro figure holds the specification's 36 mW load of the ten SRAMs and
the 23.1 mW that the fakeram Liberty gives them. The logic power is the
figure that revision 2.0 must bring down by at least 25%, to 25.3 mW or
less, on the same workload run.

By instance group (cells and mW, from ``power/instances.tsv``)::

    group                          cells  internal switching  leakage    total
    SRAM macros (Liberty only)        10    21.570     0.290    1.289   23.149
    registers                      18180    16.461     0.467    0.047   16.976
    clock buffers                   1342     3.677     5.765    0.005    9.447
    logic                          76431     1.983     2.103    0.039    4.125
    repair buffers                  8111     0.704     2.027    0.018    2.749
    hold buffers                   14215     0.194     0.117    0.001    0.312
    port buffers                     705     0.028     0.059    0.000    0.088
    clock gates                       10     0.005     0.006    0.000    0.011

    registers by unit              flops    total
    lanes                           4634    5.013
    u_edge_unit                     4979    4.931
    u_triangle_queue                3077    3.027
    u_point_queue                   1537    0.912
    u_ring_scheduler                 943    0.895
    u_ring_crossbar                  409    0.467
    u_factor_decoder                 418    0.398
    decoded_reg                      316    0.303
    tri_data_reg                     192    0.246
    counters_reg                     224    0.225

Registers and the clock buffers that drive them draw 26.4 mW of the
33.7 mW of logic power, nearly all of it internal power at the clock
pins. The edge unit's 4,979 flops are clocked in every cycle, and 3,712 of
them are the edge-share table's tags and ages, which change only when a
claim writes an entry. The triangle queue's and the lanes' flops are
behind unit gates, but those are open whenever the unit has work, so a
held word is clocked with every cycle of its unit. The 14,215 hold buffers
draw only 0.3 mW on this workload, so they cost area more than power.

The groups are made from instance names: the tree's buffers are named
``clkbuf*``, ``clkload*`` and ``clock_*``, and the repair buffers by their
kind. They add up to sign-off's own figures: the registers give its
sequential 16.976 mW, the clock buffers with the gates its clock network
9.458 mW, and the logic with the repair, hold and port buffers its
combinational 7.273 mW.
