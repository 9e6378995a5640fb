r06: first detailed route, stopped
==================================

The detailed-route stage of the r04/r05 run (b35595f, eight threads), on
``6_grt.odb`` from the global route with 0.25 adjustment on every layer.

Pin access took 13.5 minutes. The first pass of the router took 55.8
minutes and ended with 49,863 violations, at a peak of 36.9 GB:

=============  =======  ======  ======  =====  =====  =====  =====
type           M2       M3      M4      M5     M6     M7     vias
=============  =======  ======  ======  =====  =====  =====  =====
eolKeepOut     17,907   2,194   1,304   84     23     0
recheck        6,038    4,398   1,327   341    100    23     17 (M1)
short          4,417    1,167   745     113    198    14     264
EOL            3,166    653     289     20     12     0
metal spacing  1,159    2,405   506     54     44     28     150 (M1)
cut spacing                                                  702
=============  =======  ======  ======  =====  =====  =====  =====

Two thirds of the violations were on M2 and most of the rest on M3. The
wire was 961.7 mm: 181.9 mm on M2, 306.8 mm on M3, 242.1 mm on M4 and only
16.0 mm on M7. The second pass ran at about a fifth of the block every 15
minutes, so the route could not end within the working session, and the
stage was stopped 28 minutes into that pass. No routed database was
written, so neither sign-off nor the routed own checks (layer RC, setup
margins, port clocks after routing) have run yet.

The global route had left M2 and M3 at 46% and 43% of their tracks and M7
at 4%, with the same adjustment on every layer. M2 and M3 carry the pin
access of the cells, so the router needs more of their tracks free than
the global router's model assumes. A trial global route of the r05
clock-tree database with 0.55 on M2 and 0.40 on M3 converged with no
overflow in 20 minutes (8 before):

=======  ======================  ==========================
layer    demand, 0.25 on all     demand, M2 0.55, M3 0.40
=======  ======================  ==========================
M2       389,948 (45.7%)         253,362 (53.6%)
M3       512,381 (43.0%)         460,407 (50.4%)
M4       336,941 (36.7%)         421,653 (46.0%)
M5       180,170 (19.3%)         297,958 (31.9%)
M6       171,619 (25.9%)         221,781 (33.5%)
M7       22,910 (3.6%)           63,588 (10.1%)
=======  ======================  ==========================

The flow now uses these two settings (2173372). Whether the detailed route
then converges is not known yet, and the next run judges it.
