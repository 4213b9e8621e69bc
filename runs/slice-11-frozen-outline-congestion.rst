Slice run 11: the frozen outline's first global route
=====================================================

The first ``make signoff`` from a clean clone of commit fc113c0, on an empty build folder at the
pinned thread counts (slice 6, tile 8). It was the first slice built on the frozen core
(198.396 x 99.360 um inside the 198.828 x 100.440 um die) with the RTL without the FP arms.
The slice stopped in global routing after 12 minutes; the tile beside it had reached its tree
and was stopped by hand, since the target could no longer pass.

What the tools said
-------------------

::

   stage times (s): synth 94, floorplan to detail_place 241, cts 70, global_route stopped
   global route:   M4 294629 86434 29.34% 1 / 0 / 1
                   M5 336135 60767 18.08% 0 / 2 / 30
                   M6 321669 88036 27.37% 1 / 0 / 1
                   Total 1609113 554641 34.47% 2 / 2 / 32
                   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 23%
                   [ERROR GRT-0116] Global routing finished with congestion.
   congestion report: one region, (56.430, 0.570) - (57.000, 1.140) um, 20 nets, among them
                   u_forward.u_m2.tree_carry[15] and tree_sum[14]

Diagnosis
---------

- The overflow lies in one gcell on the slice's south edge, under the packed cells of the
  forward engine's second multiplier tree (54 to 59 um in x, the first four rows). No pin and no
  macro lies there. M5 is 18% used over the slice and M6 27%, so the shortage is local: the
  flow reserved a quarter of every layer's tracks, and at the die's edge the gcell has fewer
  M5 tracks to begin with.
- Slice runs 9 and 10 routed with the same reserve, on outlines of another aspect (slice run 10:
  198.180 x 100.980 um), where placement left that corner less packed.

Fix
---

- M5 and M6 keep 15% of their tracks in reserve, M2 to M4 still 25% (commit 9209181). The
  first global route on this run's tree database then had no overflow (Total 1702344 526278
  30.91% 0 / 0 / 0; M5 13.64%, M6 26.85%), and the wire length fell from 400,283 to 381,479 um.
  ``make signoff`` was started again from a new clean clone (slice run 12, tile run 12).
