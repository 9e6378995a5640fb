Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints; hold is the worst of
the corners that the stage loads (the slow one up to placement, slow and
fast from the clock tree on). From the detailed route on, timing is on
OpenRCX parasitics. DRC is the router's count; sign-off's DRC of the final GDS is
in the run's record. Area is standard cells plus macros, without fill.

=====  ==========  ============  =========  =========  =========  ========  ======  ==========  ===============================
run    commit      stage         WNS (ps)   TNS (ns)   hold (ps)  overflow  DRC     area (um2)  record
=====  ==========  ============  =========  =========  =========  ========  ======  ==========  ===============================
r01    987cd47     synthesis     +5.2       0.0        +6.5       n/a       n/a     20,306      r01_trial_synthesis.rst
r02    6aace88     bench         n/a        n/a        n/a        n/a       n/a     n/a         r02_throughput.rst
r03    3bf2a6c     placement     -231.2     -46.9      +33.6      0         n/a     20,801      r03_trial_placement.rst
r04    b35595f     placement     +3.3       0.0        +32.3      0         n/a     21,037      r04_placement_repair.rst
r05    b35595f     clock tree    +3.4       0.0        +8.9       n/a       n/a     21,938      r05_clock_tree_global_route.rst
r05    b35595f     global route  -53.1      -1.3       -58.1      0         n/a     22,125      r05_clock_tree_global_route.rst
r06    b35595f     detailed      n/a        n/a        n/a        n/a       49,863  22,125      r06_detailed_route.rst
r07    2173372     global route  -160.6     -10.2      -71.4      0         n/a     n/a         r07_global_route_layers.rst
r08    2b8ff1d     placement     +0.9       0.0        +31.5      0         n/a     21,392      r08_rebuffer_tree_route.rst
r08    2b8ff1d     clock tree    -2.1       -0.005     -25.4      n/a       n/a     23,166      r08_rebuffer_tree_route.rst
r08    2b8ff1d     global route  +1.1       0.0        -26.4      0         n/a     23,193      r08_rebuffer_tree_route.rst
r08    2b8ff1d     detailed      -43.8      -1.4       -19.8      n/a       0       23,193      r08_rebuffer_tree_route.rst
r08    38a7099     ECO           +2.0       0.0        -19.8      n/a       0       23,193      r08_rebuffer_tree_route.rst
r08    38a7099     final         +2.0       0.0        -19.8      n/a       n/a     23,193      r08_rebuffer_tree_route.rst
r09    49aba33     placement     +0.6       0.0        +32.0      0         n/a     21,364      r09_new_flow_frozen_rtl.rst
r09    49aba33     clock tree    -0.1       -0.0001    +6.8       n/a       n/a     22,689      r09_new_flow_frozen_rtl.rst
r09    49aba33     global route  +0.2       0.0        +15.2      0         n/a     22,883      r09_new_flow_frozen_rtl.rst
r10    bd77237     placement     +2.3       0.0        +23.7      0         n/a     21,117      r10_rotation_gates_grt.rst
r10    bd77237     clock tree    +3.6       0.0        -10.7      n/a       n/a     22,408      r10_rotation_gates_grt.rst
r10    bd77237     global route  +1.3       0.0        +15.3      0         n/a     22,600      r10_rotation_gates_grt.rst
r11    3c05868     global route  +2.4       0.0        +15.1      0         n/a     22,579      r11_routed_bd77237.rst
r11    3c05868     detailed      -38.8      -1.3       +6.7       n/a       0       22,579      r11_routed_bd77237.rst
r11    4ba3f9b     ECO           +5.5       0.0        +6.7       n/a       0       22,579      r11_routed_bd77237.rst
r11    4ba3f9b     final         +5.5       0.0        +6.7       n/a       n/a     22,579      r11_routed_bd77237.rst
r12    53434ea     clock tree    +3.6       0.0        +17.6      n/a       n/a     22,378      r12_routed_shift_fanout.rst
r12    f81fdb6     global route  0.0        0.0        +14.6      0         n/a     22,769      r12_routed_shift_fanout.rst
r12    f81fdb6     detailed      -43.1      -0.7       +9.4       n/a       0       22,769      r12_routed_shift_fanout.rst
r12    8ba9205     ECO           +5.2       0.0        +9.4       n/a       0       22,769      r12_routed_shift_fanout.rst
r12    8ba9205     final         +5.2       0.0        +9.4       n/a       n/a     22,769      r12_routed_shift_fanout.rst
r13a   dc98e11     placement     +2.3       0.0        +23.7      0         n/a     21,117      r13_placement_fanout.rst
r13a   dc98e11     clock tree    +3.6       0.0        +17.6      n/a       n/a     22,378      r13_placement_fanout.rst
r13a   dc98e11     global route  0.0        0.0        +14.6      0         n/a     22,768      r13_placement_fanout.rst
r13    7531292     placement     -0.7       -0.0007    +23.7      0         n/a     20,472      r13_placement_fanout.rst
r13    7531292     clock tree    +1.7       0.0        +19.1      n/a       n/a     21,759      r13_placement_fanout.rst
r13    7531292     global route  +0.5       0.0        +15.3      0         n/a     22,460      r13_placement_fanout.rst
r13    7531292     detailed      -39.3      -2.4       +1.7       n/a       0       22,460      r13_placement_fanout.rst
r13    6601d92     ECO           +5.3       0.0        +1.7       n/a       0       22,460      r13_placement_fanout.rst
r13    6601d92     final         +5.3       0.0        +1.7       n/a       n/a     22,460      r13_placement_fanout.rst
r14    87f2bd3     placement     -0.7       -0.0007    +23.7      0         n/a     20,472      r14_gate_advance.rst
r14    87f2bd3     clock tree    +1.7       0.0        +19.1      n/a       n/a     21,759      r14_gate_advance.rst
r14    87f2bd3     global route  +0.5       0.0        +15.3      0         n/a     22,457      r14_gate_advance.rst
r14    87f2bd3     detailed      -34.7      -2.0       +1.6       n/a       0       22,457      r14_gate_advance.rst
r14    87f2bd3     ECO           +5.2       0.0        +1.6       n/a       0       22,457      r14_gate_advance.rst
r14    87f2bd3     final         +5.2       0.0        +1.6       n/a       n/a     22,457      r14_gate_advance.rst
r15    64bff55     clock tree    +1.0       0.0        +19.0      n/a       n/a     21,779      r15_tree_branch_eco.rst
r15    64bff55     global route  +1.0       0.0        +15.5      0         n/a     22,482      r15_tree_branch_eco.rst
r15    64bff55     detailed      -42.8      -2.4       +5.3       n/a       0       22,482      r15_tree_branch_eco.rst
r15    736f540     ECO           +5.6       0.0        +5.3       n/a       0       22,482      r15_tree_branch_eco.rst
r15    736f540     final         +5.6       0.0        +5.3       n/a       n/a     22,482      r15_tree_branch_eco.rst
r16    44c24ce     placement     +1.3       0.0        +23.9      0         n/a     20,514      r16_layer_fit.rst
r16    44c24ce     clock tree    -2.1       -0.006     +19.0      n/a       n/a     21,802      r16_layer_fit.rst
r16    44c24ce     global route  +0.3       0.0        +15.9      0         n/a     22,502      r16_layer_fit.rst
r16    44c24ce     detailed      -3.9       -0.015     +8.8       n/a       0       22,502      r16_layer_fit.rst
r16    44c24ce     ECO           +7.3       0.0        +8.8       n/a       0       22,502      r16_layer_fit.rst
r16    595faf1     ECO           failed     n/a        n/a        n/a       n/a     n/a         r16_layer_fit.rst
r16    105ec77     ECO           +7.3       0.0        +8.8       n/a       0       22,502      r16_layer_fit.rst
r16    105ec77     final         +7.3       0.0        +8.8       n/a       n/a     22,502      r16_layer_fit.rst
r17    56087cb     placement     -1.6       -0.003     +23.9      0         n/a     20,511      r17_segment_measure.rst
r17    56087cb     clock tree    -14.6      -0.046     +18.6      n/a       n/a     21,791      r17_segment_measure.rst
r17    56087cb     global route  0.0        0.0        +15.2      0         n/a     22,489      r17_segment_measure.rst
r18    86e10ae     placement     -1.6       -0.003     +23.9      0         n/a     20,511      r18_clean_build.rst
r18    86e10ae     clock tree    -7.1       -0.010     +18.6      n/a       n/a     21,787      r18_clean_build.rst
r18    86e10ae     global route  +0.7       0.0        +16.5      0         n/a     22,493      r18_clean_build.rst
r18    86e10ae     detailed      -1.8       -0.006     +2.9       n/a       0       22,493      r18_clean_build.rst
r18    86e10ae     ECO           +5.7       0.0        +2.9       n/a       0       22,493      r18_clean_build.rst
r18    86e10ae     final         +5.7       0.0        +2.9       n/a       n/a     22,493      r18_clean_build.rst
r19    c5575e5     placement     -1.4       -0.002     +23.9      0         n/a     20,510      r19_pooled_four.rst
r19    c5575e5     clock tree    -7.3       -0.009     +18.5      n/a       n/a     21,789      r19_pooled_four.rst
r19    c5575e5     global route  +0.8       0.0        +15.2      0         n/a     22,479      r19_pooled_four.rst
r19    c5575e5     detailed      -18.8      -0.196     +1.5       n/a       0       22,479      r19_pooled_four.rst
r19    c5575e5     ECO           +7.9       0.0        +1.5       n/a       0       22,479      r19_pooled_four.rst
r19    c5575e5     final         +7.9       0.0        +1.5       n/a       n/a     22,479      r19_pooled_four.rst
r20    779282c     placement     -1.3       -0.002     +23.9      0         n/a     20,511      r20_far_leaves.rst
r20    779282c     clock tree    -6.9       -0.021     +18.5      n/a       n/a     21,788      r20_far_leaves.rst
r20    62d86e9     clock tree    -9.8       -0.036     +18.7      n/a       n/a     21,799      r20_far_leaves.rst
r21    62d86e9     placement     -1.3       -0.002     +23.9      0         n/a     20,511      r21_far_leaf_copy.rst
r21    62d86e9     clock tree    -9.8       -0.036     +18.7      n/a       n/a     21,799      r21_far_leaf_copy.rst
r21    62d86e9     global route  +0.7       0.0        +15.5      0         n/a     22,493      r21_far_leaf_copy.rst
r21    62d86e9     detailed      +1.5       0.0        +2.8       n/a       0       22,493      r21_far_leaf_copy.rst
r21    62d86e9     ECO           +6.6       0.0        +2.8       n/a       0       22,493      r21_far_leaf_copy.rst
r21    62d86e9     final         +6.6       0.0        +2.8       n/a       n/a     22,493      r21_far_leaf_copy.rst
r22    4193d96     final         +6.6       0.0        +2.8       n/a       n/a     22,493      r22_plain_signoff.rst
r23    a13445b     placement     -1.3       -0.002     +23.9      0         n/a     20,511      r23_shift_reference.rst
r23    a13445b     clock tree    -9.8       -0.036     +18.7      n/a       n/a     21,799      r23_shift_reference.rst
r23    a13445b     global route  +0.5       0.0        +15.5      0         n/a     22,493      r23_shift_reference.rst
r23    a13445b     detailed      +0.8       0.0        +2.9       n/a       0       22,493      r23_shift_reference.rst
r23    a13445b     ECO           +5.8       0.0        +2.9       n/a       0       22,493      r23_shift_reference.rst
r23    a13445b     final         +5.8       0.0        +2.9       n/a       n/a     22,493      r23_shift_reference.rst
r24    a13445b     power         n/a        n/a        n/a        n/a       n/a     22,493      r24_power_baseline.rst
r25    00fb572     placement     +1.3       0.0        +23.7      0         n/a     18,321      r25_entry_gates.rst
r25    00fb572     clock tree    +0.1       0.0        +11.6      n/a       n/a     n/a         r25_entry_gates.rst
r25    00fb572     global route  +0.5       0.0        +15.0      0         n/a     n/a         r25_entry_gates.rst
r25    00fb572     detailed      -3.6       -0.004     -0.6       n/a       0       n/a         r25_entry_gates.rst
r25    00fb572     ECO           +5.5       0.0        +4.5       n/a       0       19,429      r25_entry_gates.rst
r25    00fb572     final         +5.5       0.0        +4.5       n/a       n/a     19,429      r25_entry_gates.rst
r26    3782d1e     clock tree    -0.4       0.0        +11.8      n/a       n/a     n/a         r26_split_gates.rst
r26    3782d1e     global route  +0.9       0.0        +15.0      0         n/a     n/a         r26_split_gates.rst
r26    3782d1e     detailed      n/a        n/a        n/a        n/a       3,839   n/a         r26_split_gates.rst (stopped in pass 3)
r27    a4938ac     clock tree    -0.4       0.0        +11.8      n/a       n/a     n/a         r27_split_gates.rst
r27    a4938ac     global route  +1.8       0.0        +15.0      0         n/a     n/a         r27_split_gates.rst
r27    a4938ac     detailed      -4.6       -0.006     +3.7       n/a       0       n/a         r27_split_gates.rst
r27    a4938ac     ECO           +6.8       0.0        +3.7       n/a       0       n/a         r27_split_gates.rst
r27    a4938ac     final         +6.7       0.0        +5.0       n/a       n/a     19,501      r27_split_gates.rst
r28    6f7981a     placement     +2.5       0.0        +23.8      0         n/a     n/a         r28_mended_rtl.rst
r28    6f7981a     clock tree    +1.0       0.0        +13.8      n/a       n/a     n/a         r28_mended_rtl.rst
r28    6f7981a     global route  +0.3       0.0        +15.0      0         n/a     n/a         r28_mended_rtl.rst
r28    6f7981a     detailed      +1.4       0.0        +3.5       n/a       0       n/a         r28_mended_rtl.rst
r28    6f7981a     ECO           +5.8       0.0        +5.7       n/a       0       n/a         r28_mended_rtl.rst
r28    6f7981a     final         +5.8       0.0        +5.7       n/a       n/a     19,651      r28_mended_rtl.rst
r30    ae11555     placement     -1.2       -0.0015    +23.8      0         n/a     18,617      r30_clock_slew_eco.rst
r30    ae11555     clock tree    -0.2       -0.0004    +9.3       n/a       n/a     19,302      r30_clock_slew_eco.rst
r30    ae11555     global route  +0.7       0.0        +15.0      0         n/a     19,943      r30_clock_slew_eco.rst
r30    ae11555     detailed      -17.3      -0.037     +5.4       n/a       0       19,943      r30_clock_slew_eco.rst
r30    ae11555     ECO           +5.3       0.0        -7.8       n/a       16      19,956      r30_clock_slew_eco.rst
r31    52f0d6b     ECO           +6.7       0.0        +5.4       n/a       0       19,943      r31_mended_layout.rst
r31    52f0d6b     final         +6.7       0.0        +5.4       n/a       n/a     19,943      r31_mended_layout.rst
=====  ==========  ============  =========  =========  =========  ========  ======  ==========  ===============================
