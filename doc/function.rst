Pemba-VSU function
==================

This page defines what the unit computes: which domain points a patch has,
where they lie, and which triangles join them. The reference model
(``model/vsu_model.py``), the testbench and the RTL all follow it.

Numbers
-------

Factors arrive as 16-bit unsigned fixed-point values with eight fraction
bits, so 0x0100 is 1.0. Positions leave as 16-bit fixed-point values with
fifteen fraction bits, so 0x8000 is 1.0 and 0x4000 is one half.

Factor processing
-----------------

A quad patch uses edge factors 0 to 3 and inside factors 0 (along u) and 1
(along v). A triangle patch uses edge factors 0 to 2 and inside factor 0.
Unused factor fields are ignored.

A patch is culled when its domain or partitioning field holds a reserved
code (the error counter also counts it) or when any factor that it uses is
zero. A culled patch has no points and no triangles, but it still ends with
its end-of-patch marker.

Each used factor ``F`` is clamped and rounded to a segment count ``n`` and an
effective factor ``E``:

=================  ==================  ===============================  ==============
partitioning       clamp range of F    n                                E
=================  ==================  ===============================  ==============
integer            0x0100 to 0x4000    ceil(F / 256)                    n * 256
fractional-odd     0x0100 to 0x3F00    smallest odd n with n*256 >= F   clamped F
fractional-even    0x0200 to 0x4000    smallest even n with n*256 >= F  clamped F
=================  ==================  ===============================  ==============

Picture frame. When any used count is above 1, every inside count of 1 is
raised, so that the patch always has an inner ring: under integer
partitioning to ``n = 2, E = 0x0200``, under fractional-odd to ``n = 3,
E = 0x0101``. A patch whose used counts are all 1 keeps them.

The step of a factor is ``step = floor(2^23 / E)``, a 16-bit value (0x8000
for E = 0x0100).

Point sets
----------

A factor with count ``n`` and step ``s`` defines ``n + 1`` positions
``P[0] .. P[n]``. For index ``i`` let ``j = min(i, n - i)``:

- if ``n`` is even and ``2j = n``: ``d = 0x4000``;
- if ``n`` is odd and ``2j = n - 1``: ``d = 0x4000 - floor(s / 2)``;
- otherwise ``d = j * s``.

Then ``P[i] = d`` when ``i = j``, else ``P[i] = 0x8000 - d``. Positions run
from both ends toward the middle, so ``P[n - i] = 0x8000 - P[i]`` exactly, and
they are strictly increasing. With fractional-odd partitioning the two points
next to the middle lie half a step either side of one half; with
fractional-even the middle point is exactly one half.

Rings
-----

Ring 0 is the patch boundary. The inner rings are numbered from 1 inward.

Quad. Let ``nx`` and ``ny`` be the inside counts, ``X`` and ``Y`` their point
sets. There are ``K = floor(min(nx, ny) / 2)`` inner rings. Ring ``k`` has
widths ``ax = nx - 2k`` and ``ay = ny - 2k`` (for ring 0, the four edge
counts). Every ring is walked counter-clockwise in four sides:

====  ==========================  =====================================  =============================
side  along                       ring 0 point j (edge count, set Pe)     ring k point j
====  ==========================  =====================================  =============================
0     u rising at the bottom      (Pe0[j], 0)                            (X[k+j], Y[k])
1     v rising at the right       (0x8000, Pe1[j])                       (0x8000 - X[k], Y[k+j])
2     u falling at the top        (0x8000 - Pe2[j], 0x8000)              (0x8000 - X[k+j], 0x8000 - Y[k])
3     v falling at the left       (0, 0x8000 - Pe3[j])                   (X[k], 0x8000 - Y[k+j])
====  ==========================  =====================================  =============================

Triangle. Let ``n`` be the inside count and ``P`` its point set. There are
``K = floor(n / 2)`` inner rings, and ring ``k`` has ``a = n - 2k`` segments a
side. With ``p = P[k]`` (0 for ring 0), ``h = floor(p * 43691 / 65536)`` and
``g = floor(h / 2)``, point ``j`` of a side, at ``t = P[k + j]`` (for ring 0,
``t = Pe_side[j]``), is:

====  ==========================  =============================
side  from corner to corner       (u, v)
====  ==========================  =============================
0     (1, 0) to (0, 1)            (0x8000 - t - g, t - g)
1     (0, 1) to (0, 0)            (h, 0x8000 - t - g)
2     (0, 0) to (1, 0)            (t - g, h)
====  ==========================  =============================

The centre of an even triangle is the single point of ring ``n / 2``.

Points of a ring. Side ``s`` of a ring with ``m`` segments owns its points
``j = 0 .. m - 1``; its end corner is point 0 of the next side. A ring whose
widths are all positive is proper. The innermost ring of a quad can
degenerate:

- ``ax = 0, ay > 0`` (a vertical line): side 1 owns its ``ay`` points, side 3
  owns one point (its ``j = 0``, the top), sides 0 and 2 own none;
- ``ay = 0, ax > 0`` (a horizontal line): side 0 owns its ``ax`` points, side 1
  owns one point (the right end), sides 2 and 3 own none;
- ``ax = ay = 0``: side 0 owns the single centre point.

A triangle's ring with ``a = 0`` is the centre point, owned by side 0.

Every point of a patch is emitted once. A ring-0 point that the edge-share
table supplies was emitted by an earlier patch, and this patch only reuses
its slot.

Stitching
---------

Triangles are made by stitching two chains of points: an outer chain
``o[0] .. o[A]`` and an inner chain ``i[0] .. i[B]``, each point with a key.
Starting at ``(p, q) = (0, 0)``, until ``p = A`` and ``q = B``:

- the outer chain advances if ``q = B``, or if ``p < A`` and
  ``key(o[p+1]) <= key(i[q+1])``, emitting ``(o[p], o[p+1], i[q])``;
- otherwise the inner chain advances, emitting ``(o[p], i[q+1], i[q])``.

A stitch makes exactly ``A + B`` triangles. Triangles are counter-clockwise
in (u, v); when the patch's winding bit is set, the second and third
vertices are swapped.

Ring pair ``(k - 1, k)``, side ``s``. The outer chain is side ``s`` of ring
``k - 1`` with its end corner; the inner chain is side ``s`` of ring ``k``
with its end corner. Keys are the position along the side: for ring ``r``
and chain point ``j``, ``key = Q[r + j]`` where ``Q`` is the point set that
runs along that side (the edge's set for ring 0, X or Y for quad rings by
side, P for triangle rings). Where ring ``k`` degenerates, its chain on each
side is:

==================  =============================  =============================  ==============================  =============================
ring k              side 0                         side 1                         side 2                          side 3
==================  =============================  =============================  ==============================  =============================
vertical line       bottom point                   bottom up to the top           top point                       top down to the bottom
horizontal line     left end up to the right end   right end                      right end down to the left end  left end
centre point        centre                         centre                         centre                          centre
==================  =============================  =============================  ==============================  =============================

A chain with one point has ``B = 0``, and its side becomes a fan.

Closing the centre. When the innermost ring ``K`` is proper and one of its
widths is 1, its inside is triangulated by one more stitch:

- quad with ``ax = 1``: outer chain = side 1 with its end corner (right
  column, bottom to top), inner chain = the left column from bottom to top,
  keys ``Y[K + j]`` on both;
- quad with ``ay = 1`` and ``ax > 1``: outer chain = side 0 with its end corner
  (bottom row, left to right), inner chain = the top row from left to right,
  keys ``X[K + j]`` on both;
- triangle with ``a = 1``: one triangle from the three corners of ring ``K``.

A patch whose counts are all 1 has no inner ring, and ring 0 itself is closed
by this rule (two triangles for a quad, one for a triangle).
