``make signoff`` of commit 79f27ce
==================================

The seventh ``make signoff`` from a clean checkout: a clean clone of commit 79f27ce (the tile's
route on routed wires with ``-allow_congestion`` of d46ffde and the name-ordered port group of
6a2471d, with their records) on an empty build folder, slice on 6 threads, tile on 8, the ECO on
4, sign-off on 4 cores for the slices and 7 for each tile. It made slice run 17, slice ECO run 6,
tile run 19 and tile ECO run 6. The target was stopped after 5 h 36 min, once both tiles had
their final databases, so that the hand-off models could be rebuilt on them within the session
(runs/handoff-models.rst). The base tile's sign-off went on and passed. The ECO tile's sign-off
was stopped as it began, for memory beside the hand-off runs, and was run again afterwards on
its own (below). The own checks, scan shift simulations and hand-off steps of the target did
not run.

Steps of the target
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - layout (slice to GDS, tile to detailed routing)
     - 147
     - pass
   * - slice-signoff
     - 31
     - SIGNOFF PASS, 29 checks (slice run 17)
   * - eco-slice-layout (ECO, limits and their negative tests)
     - 71
     - pass
   * - eco-slice-signoff
     - 32
     - SIGNOFF PASS, 30 checks (slice ECO run 6)
   * - tile-layout (repair on routed wires to GDS)
     - 179
     - pass (tile run 19)
   * - eco-tile-layout
     - 10
     - pass, no repair needed (tile ECO run 6)
   * - tile-signoff
     - 40
     - SIGNOFF PASS, 30 checks (tile run 19): setup +6.4 ps at SS, hold +4.0 ps at FF; it went
       on after the target was stopped
   * - eco-tile-signoff, own-checks, own-checks-eco, scan-sim, scan-sim-eco, handoff, handoff-eco
     - 
     - not run: the target was stopped

The slices
----------

Slice run 17 and slice ECO run 6 pass sign-off with the same figures as slice runs 15 and 16
and slice ECO runs 4 and 5: slice setup +2.4 ps at SS and hold +3.4 ps at FF, the ECO slice's
setup +6.9 ps.

Tile run 19
-----------

Tile run 19 is the first whole tile built with the name-ordered port group, and it went exactly
as the tile of 6a2471d that was built once after the run of 07060de and stopped before its last
repair. Its ``post_route`` met ``DRT-1231`` on the same pin and ended at the same 1,006 router
markers:

::

  [ERROR DRT-1231] Pin u_dispatcher.g_slot\[10\].first_q\[1\]$_DFF_P_/D does not have access point
  detailed route: attempt 1 stopped on DRT-1231 at 1 pin(s) (u_dispatcher.g_slot\[10\].first_q\[1\]$_DFF_P_/D); 5 nets of their cells lose their wires
  [INFO DRT-0199]   Number of violations = 1006.

Setup was then +4.7 ps at SS and hold -6.3 ps at FF, as in that build. ``flavour_swap`` made one
swap, ``network_eco`` took hold at FF to +3.7 ps and its route (37 minutes) took the markers to
0, and the last repair found no marker nets, moved or added 6 cells and routed 248 nets to 0
markers (30 minutes):

::

  nets named by router markers: 0
  cells new or moved: 6; nets to route again: 248, 238 of them beside those cells
  router markers: 0
  after repair: SS: setup WNS 6.4 TNS 0.0, hold WNS 15.9 TNS 0.0
  FF: setup WNS 186.6 TNS 0.0, hold WNS 3.6 TNS 0.0

The flow's final report reads setup +6.4 ps at SS and hold +3.6 ps at FF. The ECO tile needed
no repair on the ECO slice's models (``no repair needed: the tile's cells and wires stay as they
are``), and its final report reads the same.

.. list-table::
   :header-rows: 1

   * - Stage of tile run 19
     - Minutes
   * - ``post_route``
     - 104
   * - ``flavour_swap``
     - 1
   * - ``network_eco``
     - 37
   * - ``last_repair``
     - 30
   * - ``hold_swap``, ``finish``, ``final_report``, ``stream``
     - 4

The ECO tile's sign-off
-----------------------

``signoff run signoff/fdp_tile_eco.toml -j 7`` on tile ECO run 6, run on its own after the
target was stopped, beside the hand-off runs, took 41 minutes::

  PASS  frozen       6 of 6 items passed, 178 s
  SIGNOFF PASS fdp_tile_eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup is +6.4 ps at SS and hold +4.0 ps at FF, as in tile run 19.

Not run or not reached
----------------------

- The own checks of both revisions, the scan shift simulations and the target's own hand-off
  steps did not run in this target. The hand-off views of both revisions
  were made by ``make handoff`` of a later commit on these databases instead.
- A whole tile has now been built twice with 6a2471d, through ``post_route`` once and to its
  final database once, and the two agree where both ran. The final databases of two whole
  builds have not been compared.
