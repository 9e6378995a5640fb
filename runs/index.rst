Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints; area is standard cells
plus macros.

=====  ==========  ============  =========  =========  =========  ========  =====  ==========  ===============================
run    commit      stage         WNS (ps)   TNS (ns)   hold (ps)  overflow  DRC    area (um2)  record
=====  ==========  ============  =========  =========  =========  ========  =====  ==========  ===============================
r01    987cd47     synthesis     +5.2       0.0        +6.5       n/a       n/a    20,306      r01_trial_synthesis.rst
r02    6aace88     bench         n/a        n/a        n/a        n/a       n/a    n/a         r02_throughput.rst
r03    3bf2a6c     placement     -231.2     -46.9      +33.6      0         n/a    20,801      r03_trial_placement.rst
=====  ==========  ============  =========  =========  =========  ========  =====  ==========  ===============================
