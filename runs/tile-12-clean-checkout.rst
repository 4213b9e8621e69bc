Tile run 12: the tile of ``make signoff`` from a clean checkout
================================================================

The tile of the same ``make signoff`` as slice run 12 (commit 9209181, clean clone, empty build
folder, 8 threads). It was placed, given its tree and routed on the views of slice run 12 after
its tree, beside the slice's own routing, and its repair on routed wires then took the finished
slice's views. That repair's incremental global route ran for 96 minutes without ending, and the
run was stopped. Nothing after the repair ran, so ``make signoff`` gave no tile sign-off.

What the tools said
-------------------

::

   stage times (s): slice_views 58, synth 84, floorplan to detail_place 252, cts 344,
                    global_route 197, detail_route 3248, slice_final_views 106
   global route:   SS: setup WNS 10.8 TNS 0.0, hold WNS 13.1 TNS 0.0
                   FF: setup WNS 192.3 TNS 0.0, hold WNS -4.5 TNS -4.5
   detailed route: 0 violations, 54 min
   post_route:     SS: setup WNS -3.5 TNS -3.5, hold WNS -8.3 TNS -62.0   (finished slice's views)
                   FF: setup WNS 184.2 TNS 0.0, hold WNS -19.0 TNS -835.2
                   trunk before: spine registers 62.6 ps after the slices' registers at SS, 25.0 ps at FF
                   trunk pads ahead of the slices: 4
                   trunk after: spine registers 0.5 ps after the slices' registers at SS, -12.6 ps at FF
                   [INFO RSZ-0032] Inserted 49 hold buffers.
                   cells new or moved: 375; nets to route again: 3245, 2484 of them beside those cells
                   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_result_collector.clk_words
                   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
                   (no further line from 21:34 to 23:10; the process in FastRouteCore::mazeRouteMSMD
                   under GlobalRouter::endIncremental)

Diagnosis
---------

- The tree had put 17 pads (``clk_spine_delay_0_0`` to ``_16``, BUFx12f) ahead of the spine's
  branch, since on the slice's views after its tree the slices' registers saw the clock late.
  On the finished slice's views they see it 62.6 ps earlier at SS and 25.0 ps at FF, so the
  trunk step added four more BUFx12f at the trunk's root (228.6, 323.2 um), ahead of the
  slices' branch.
- That root lies in the densest part of the spine's north end: 67% of a 10 x 10 um window is
  cell area, and the 17 spine pads, the slices' root and the 17 BUFx12f of the result
  collector's word-clock tree, whose nets carry double-spacing rules, stand within 20 um of it.
  Legalizing the four pads and the repair's cells there moved 375 cells and unrouted 3,245
  nets, and the incremental global route could not place the clock nets' wide wires: it took
  the rules off two of them and then did not end. Two replays of the same repair on a copy of
  the routed database: with no wires taken off, the incremental route ended within a second;
  with the same 3,245 nets unrouted, it took the rule off the word-clock net again and had not
  ended when it was stopped after four minutes. So the new cells alone do not stop it; the
  rerouting of the unrouted nets around them does.
- Tile run 11 had added two pads at the same place, and its incremental route ended.

Fix
---

- The trunk step now first takes pads out of the chain ahead of the late branch (commits
  bec5651 and its follow-up): each pad out moved the offset by 17 ps at SS and 11 ps at FF on
  this database, and three out of 17 gave 11.5 ps at SS and -7.5 ps at FF, with no cell added
  or moved. Pads go in only if that chain runs out. Taking pads out by odb left the parasitics
  estimator with nets it no longer found (EST-0104 in repair_design); the estimate and the
  extracted wires are now read again after the trunk step, and hold at FF then read +0.3 ps
  before any repair, against -19.0 ps.
- The tile's remaining stages were run again from this run's routed database with that fix
  (tile run 13).
