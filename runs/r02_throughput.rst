r02: lanes kept busy, and three lanes
=====================================

With the full RTL the bench passed its nine functional runs but missed the
throughput limit of 0.75 triangles per lane per cycle on all three measured
runs (LANES = 4, commit af8b364)::

    run factor8: throughput 0.449 triangles per lane per cycle, below 0.75
    run edge32:  throughput 0.559 triangles per lane per cycle, below 0.75
    run workload: throughput 0.700 triangles per lane per cycle, below 0.75

Diagnosis. A factor-8 quad has 17 stitch jobs of 2 to 16 triangles, and the
ports showed about 90 cycles per patch, so each job carried about 11 cycles
of overhead. The stitcher could already hold three jobs and chain them back
to back (0.91 triangles a cycle on a unit bench at n = 9 with overlap, 0.48
without), but the scheduler gave a lane its next job only after that lane's
done pulse. The point generator likewise took one task at a time.

Fix. The scheduler issues work to any lane whose ready is high and keeps a
record of each lane's outstanding jobs in issue order; the point generator
takes its next task as soon as every point of the current one is in its
pipeline. The same change also forms the reflected key index from the full
seven-bit count instead of its low five bits, which gives the same result.
The committed scheduler keeps up to three patches in flight, one more than
the two that the Murphi models check. LANES became 3, the value nearest
50,000 cells after r01.

==========  =================  =================  ===================
run         LANES 4, before    LANES 4, after     LANES 3, after
==========  =================  =================  ===================
workload    0.700              0.954              0.974
factor8     0.449              0.843              0.853
edge32      0.559              0.686              0.856
==========  =================  =================  ===================

The "after" figures come from the bench built with Verilator at commit
6aace88 (LANES 3) and from the same RTL with LANES set to 4 in a scratch
copy. With four lanes the edge32 run still misses: its ring-0 sides of 33
points keep the edge unit busy longer than four lanes take to stitch a
patch. With three lanes every run passes.

Sign-off's function checks on the same commit (``signoff run ... --only
lock,design,bench,mutants``): lock, design and bench pass (16 of 16 bench
items, 100 s), and mutants pass both bars in 379 s. Five mutants survive and
still need sharper tests:

- ``ring_scheduler.sv:224``, ``gen_empty[1]`` stuck at 0;
- ``edge_share_table.sv:273``, ``scrub_oldest[7]`` stuck at 1;
- ``edge_share_table.sv:81``, ``key[26]`` stuck at 1;
- ``stitcher.sv:134``, the reset value of ``favour`` inverted;
- ``stitcher.sv:247``, ``pair`` inverted in the read-pairing condition.
