Runs
====

Every run that decided something, newest last. Up to slice run 3 and tile run 4, timing is
setup at the SS corner with 5% OCV, 33 ps uncertainty and scan flops, on an ideal clock, and
overflow is from a global route of the placed database. From slice run 4 and tile run 5 on,
timing is with the propagated clock at the global-route estimate of the wires, setup at SS and
hold at FF, and the area column gives utilization by the specification's definition.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - slice
     - detailed placement
     - +9.3
     - 0
     - not run
     - not run
     - not run
     - 5,677 (45.7%)
     - slice-01-first-placement.rst
   * - 2
     - slice
     - detailed placement
     - +48.0
     - 0
     - not run
     - 0
     - not run
     - 5,686 (48.5%)
     - slice-02-shared-arithmetic.rst
   * - 3
     - slice
     - detailed placement
     - +46.2
     - 0
     - not run
     - not run
     - not run
     - as run 2
     - slice-03-stage-checks.rst
   * - 4
     - tile, 8 slices
     - detailed placement
     - -133.6
     - -778.7
     - not run
     - along the spine
     - not run
     - not recorded
     - tile-01-placement.rst
   * - 5
     - tile, 6 slices
     - detailed placement
     - +2.2
     - 0
     - not run
     - 1
     - not run
     - not recorded
     - tile-01-placement.rst
   * - 6
     - tile, 6 slices
     - detailed placement
     - +12.8
     - 0
     - not run
     - 767
     - not run
     - 4,404 (spine)
     - tile-02-thirteen-chains.rst
   * - 7
     - tile, 6 slices
     - detailed placement
     - -260.2
     - -850.2
     - not run
     - 3,331
     - not run
     - not recorded
     - tile-03-spread-spine.rst (failed, taken back)
   * - 8
     - tile, 6 slices
     - detailed placement
     - +19.3
     - 0
     - not run
     - 0
     - not run
     - 4,396 (spine)
     - tile-04-apb-channel.rst
   * - 9
     - slice
     - detailed route
     - +0.4 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 0 (router)
     - 6,013 (51.3%)
     - slice-04-clock-tree.rst
   * - 10
     - slice, frozen outline
     - global route
     - +3.1
     - 0
     - -6.8
     - 0
     - not run
     - 6,056 (53.7%)
     - slice-05-frozen-outline.rst
   * - 11
     - tile, 6 slices
     - global route
     - +1.1
     - 0
     - -4.2
     - 0
     - not run
     - not recorded
     - tile-05-clock-tree.rst
   * - 12
     - slice, sign-off
     - GDS, full sign-off
     - -4.4 (extracted)
     - -4.4
     - +2.2 (extracted)
     - 0
     - 0 (router), deck passed
     - 6,052 (51.6%)
     - slice-06-first-signoff.rst
   * - 13
     - slice, frozen outline
     - GDS, full sign-off
     - +14.3 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0 (router), deck 0
     - 6,086.5 (53.9%)
     - slice-07-frozen-outline-signoff.rst
   * - 14
     - tile, 6 slices, spine 46.5 um
     - GDS, full sign-off
     - -14.9 (sign-off)
     - -44.7
     - -21.0 at FF (sign-off)
     - 0
     - 0 (router), deck still running
     - 4,615.8 spine
     - tile-06-wide-spine.rst
   * - 15
     - slice, run 7 repaired on routed wires
     - GDS, SIGNOFF PASS
     - +22.1 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (router), deck 0
     - 6,092.0 (54.0%)
     - slice-08-repair-on-routed-wires.rst
   * - 16
     - tile, 6 slices, spine 49.572 um, trunk on the routed slice
     - GDS, sign-off with misses
     - -19.0 (sign-off, 4 endpoints)
     - -16.3 (flow's final report)
     - -0.4 at FF (sign-off, 1 endpoint)
     - 0
     - 0 (router), deck 0
     - 4,656.2 spine
     - tile-07-grid-and-trunk.rst
   * - 17
     - slice and tile rebuilt from an empty build folder, tile on the slice's views after its tree
     - detailed routing (running when recorded)
     - slice +12.0, tile +11.4 (global route)
     - 0
     - slice +8.1, tile +3.3 at FF (global route)
     - 0
     - not yet
     - not yet
     - tile-08-early-views.rst
   * - 18
     - slice, rebuilt by make from an empty build folder (slice run 9)
     - GDS, SIGNOFF PASS
     - +22.1 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (router), deck 0
     - 6,092.0 (54.0%)
     - slice-09-make-rebuild.rst
   * - 19
     - tile, built beside slice run 9, shorter network-input delay cells (tile run 9)
     - GDS, sign-off with misses (macros, slack, rtl)
     - +8.9 (sign-off)
     - 0
     - -1.1 at FF (sign-off, 2 endpoints)
     - 0
     - 0 (router), deck 0
     - 4,644.8 spine
     - tile-09-built-beside-the-slice.rst
   * - 20
     - tile, rebuilt from its floorplan beside slice run 9, delay-cell margin honoured, network
       input ECO, finished slice abstract (tile run 10)
     - GDS, SIGNOFF OPEN (rtl)
     - +5.7 (sign-off)
     - 0
     - +4.0 at FF (sign-off)
     - 0
     - 0 (router), deck 0
     - 4,652.2 spine
     - tile-10-network-eco.rst
   * - 21
     - slice, FP units without their unreachable arms (slice run 10)
     - GDS, SIGNOFF PASS, on an outline two rows taller than the frozen one
     - +5.1 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 447 (router), deck 0
     - 6,072.5 (53.6%)
     - slice-10-fp-arms.rst
   * - 22
     - tile, slice model with slew tables, trunk padded on the finished views, registers kept
       in synthesis (tile run 11)
     - repair on routed wires, killed (memory)
     - +10.0 (global route)
     - 0
     - -4.9 at FF (global route)
     - 0
     - 0 (router, before the repair)
     - not recorded
     - tile-11-slew-model-and-trunk.rst
   * - 23
     - slice, frozen outline, first clean ``make signoff`` (slice run 11)
     - global route, stopped on overflow
     - not run
     - not run
     - not run
     - 32 (M5, one gcell)
     - not run
     - not recorded
     - slice-11-frozen-outline-congestion.rst
   * - 24
     - slice, clean ``make signoff`` (slice run 12), base of the ECO revision
     - GDS; sign-off failed on its record alone, SIGNOFF PASS once renewed
     - +2.4 (sign-off)
     - 0
     - +3.4 at FF (sign-off)
     - 0
     - 0 (router), deck 0
     - 6,042.2 (53.5%)
     - slice-12-clean-checkout.rst
   * - 25
     - tile, clean ``make signoff`` (tile run 12), four trunk pads added at the root
     - repair on routed wires, stopped (incremental global route did not end in 96 min)
     - -3.5 (extracted, before repair)
     - -3.5
     - -19.0 at FF (extracted, before repair)
     - 0
     - 0 (router, before the repair)
     - not recorded
     - tile-12-clean-checkout.rst
   * - 26
     - slice, ECO revision in slice run 12's routed database (slice ECO run 1)
     - GDS, SIGNOFF PASS (after its first record); 99 cells added, 0 moved
     - +6.9 (sign-off)
     - 0
     - +3.4 at FF (sign-off)
     - not run (changed nets only)
     - 0 (router), deck 0
     - 6,058.4
     - slice-eco-01-monitoring.rst
   * - 27
     - tile, trunk pads taken out, last repair stage (tile run 13), from tile run 12's routed
       database
     - GDS; sign-off 28 checks pass, rtl failing only on its stale pending row
     - +5.5 (sign-off)
     - 0
     - +1.3 at FF (sign-off)
     - 0
     - 0 (router), deck 0
     - 4,633.3 spine
     - tile-13-trunk-out-last-repair.rst
   * - 28
     - ECO tile (tile ECO run 1), from tile run 13 and slice ECO run 1; no repair needed
     - GDS; SIGNOFF PASS (30 checks) at the second try, the first stopped to free memory
     - +5.5 (sign-off)
     - 0
     - +1.3 at FF (sign-off)
     - 0
     - 0 (the base's wires)
     - 4,633.3 spine
     - tile-eco-01-monitoring.rst
   * - 29
     - slice (slice run 13) in the release ``make signoff`` from a clean checkout of cffb884; the
       same databases as slice run 12
     - GDS; SIGNOFF PASS (29 checks, record among them)
     - +2.4 (sign-off)
     - 0
     - +3.4 at FF (sign-off)
     - 0
     - 0 (router), deck 0
     - 6,042.2
     - slice-13-release-signoff.rst
   * - 30
     - tile (tile run 14) in the release ``make signoff`` (clean checkout of cffb884)
     - GDS; SIGNOFF PASS (30 checks, record among them)
     - +3.8 (sign-off)
     - 0
     - +2.5 at FF (sign-off)
     - 0
     - 0 (router after the last repair), deck 0
     - 4,630.7 spine
     - tile-14-release-signoff.rst
   * - 31
     - ECO slice (slice ECO run 2) and ECO tile (tile ECO run 2) in the release run; the same
       databases as slice ECO run 1, and no tile repair needed
     - GDS; SIGNOFF PASS at both (30 and 31 checks)
     - slice +6.9, tile +3.8 (sign-off)
     - 0
     - +3.4, +2.5 at FF (sign-off)
     - 0
     - 0
     - 6,058.4 slice
     - release-make-signoff.rst
   * - 32
     - slice (slice run 14), ECO slice (slice ECO run 3), tile (tile run 15) and ECO tile (tile
       ECO run 3) in ``make signoff`` from a clean checkout of b46f564, uninterrupted (278 min);
       the slices the same databases as before
     - slices: SIGNOFF PASS (29, 30 checks); tile: SIGNOFF FAIL on slack alone; ECO tile:
       stopped by EST-0104 in its first repair
     - slices +2.4, +6.9; tile -2.8 (sign-off)
     - tile -3.3
     - +3.4, +2.3 at FF (sign-off)
     - 0
     - 0 (router after the last repair), deck 0
     - 4,630.5 spine
     - make-signoff-b46f564.rst
   * - 33
     - tile (tile run 16): tile run 15 from its swap stage with the setup swaps of bd66169, and
       ECO tile (tile ECO run 4, no repair needed), in the same checkout
     - GDS; SIGNOFF PASS at both (30 and 31 checks), at the second sign-off of tile run 16
     - +4.8 (sign-off)
     - 0
     - +2.3 at FF (sign-off)
     - 0
     - 0 (router after the last repair), deck 0
     - 4,630.5 spine
     - make-signoff-b46f564.rst
   * - 34
     - slice (slice run 15), ECO slice (slice ECO run 4), tile (tile run 17) and ECO tile (tile
       ECO run 5, no repair needed) in ``make signoff`` from a clean checkout of 64e04a7; the
       slices the same databases as before
     - slices: SIGNOFF PASS (29, 30 checks); tiles: SIGNOFF FAIL on routing alone, its router
       killed for memory by release runs started beside them; SIGNOFF PASS at the tiles (30, 31 checks) in
       ``signoff run --release`` afterwards
     - slices +2.4, +6.9; tiles +5.1 (sign-off)
     - 0
     - +3.4, +3.6 at FF (sign-off)
     - 0
     - 0 (router after the last repair), deck 0
     - 4,630.6 spine
     - make-signoff-64e04a7.rst
   * - 35
     - slice (slice run 16), ECO slice (slice ECO run 5) and tile (tile run 18) in ``make
       signoff`` from a clean checkout of 07060de; the slices the same databases as before
     - slices: SIGNOFF PASS (29, 30 checks); tile: stopped in ``post_route`` on GRT-0232 (3
       overflowed gcell edges in the incremental global route), so no tile or ECO tile
       database; fixed in d46ffde
     - slices +2.4, +6.9 (sign-off); tile -3.9 before its repair
     - 0
     - +3.4 at FF (slice sign-off)
     - 3 gcell edges (incremental global route of the repair)
     - 0 (tile detailed routing), deck 0 at the slices
     - not reached
     - make-signoff-07060de.rst
   * - 36
     - slice (slice run 17), ECO slice (slice ECO run 6), tile (tile run 19) and ECO tile (tile
       ECO run 6) in ``make signoff`` from a clean checkout of 79f27ce, stopped by hand after
       the layouts
     - slices: SIGNOFF PASS (29, 30 checks); tile run 19: SIGNOFF PASS (30 checks); tile ECO
       run 6: no repair needed, SIGNOFF PASS (31 checks) in a run of its own
     - slice +2.4, tile +6.4 (sign-off)
     - 0
     - slice +3.4, tile +4.0 at FF (sign-off)
     - 0
     - 0 (last repair's route), deck 0
     - not read
     - make-signoff-79f27ce.rst
   * - 37
     - hand-off views of both revisions, ``make handoff`` of 910caa6 on the databases of run 36
     - 30 views each; model check PASS at SS, TT and FF for both levels of both revisions (at
       most 0.003 ps kinder than flat timing); the models written before fail it by up to 65.7 ps
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - handoff-models.rst
