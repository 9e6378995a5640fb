Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints; area is standard cells
plus macros.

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
=====  ==========  ============  =========  =========  =========  ========  ======  ==========  ===============================
