``make signoff`` of commit 07060de
==================================

The sixth ``make signoff`` from a clean checkout: a clean clone of commit 07060de (the record of
the run of 64e04a7; nothing that the flow reads changed after 64e04a7) on an empty build
folder, slice on 6 threads, tile on 8, the ECO on 4, sign-off on 4 cores for the slices and 7
for each tile. Nothing else ran on the machine until the target had stopped. It made slice run
16, slice ECO run 5 and tile run 18, and ended ``SIGNOFF STEPS FAIL`` after 263 minutes: tile
run 18 stopped in its repair on routed wires (``post_route``) on ``GRT-0232``, so the tile, the
ECO tile and every step after them had no database.

Steps of the target
-------------------

The target's own step list (``scripts/signoff_step.sh --summary``):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - layout (slice to GDS, tile to detailed routing)
     - 119
     - pass
   * - slice-signoff
     - 23
     - SIGNOFF PASS, 29 checks (slice run 16)
   * - eco-slice-layout (ECO, limits and their negative tests)
     - 58
     - pass
   * - eco-slice-signoff
     - 24
     - SIGNOFF PASS, 30 checks (slice ECO run 5)
   * - tile-layout (repair on routed wires to GDS)
     - 115
     - FAIL: ``post_route`` stopped on ``GRT-0232`` (tile run 18)
   * - tile-signoff
     - 11
     - SIGNOFF FAIL, no tile database (6 checks that need none pass)
   * - eco-tile-layout
     - 5
     - FAIL: its input ``build/fdp_tile/final.odb`` is missing
   * - eco-tile-signoff
     - 11
     - SIGNOFF FAIL, no database
   * - own-checks, own-checks-eco
     - 10, 1
     - FAIL on the missing tile databases; the slice's checks pass and every negative test
       fails as it should
   * - scan-sim, scan-sim-eco, handoff, handoff-eco
     - 1, 1, 0, 0
     - FAIL on the missing tile databases

The tool's lines, from ``build/fdp_tile/logs/post_route.log``::

  cells new or moved: 292; nets to route again: 2906, 2269 of them beside those cells
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_result_collector.clk_words
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: post_route.tcl, 199 GRT-0232

The slices
----------

Slice run 16 and slice ECO run 5 have the same final DEF and netlist as slice run 15 and slice
ECO run 4 (same checksums), and pass sign-off with the same figures: slice setup +2.4 ps at SS,
hold +3.4 ps at FF; ECO slice 99 cells added, none moved.

Tile run 18
-----------

The tile's global placement again came out slightly different (HPWL before detailed placement
321,902.0 um, tile run 17 321,901.7 um). Detailed routing ended at 0 markers in 57 minutes.
On the extracted wires the repair on routed wires then went as in earlier runs: the trunk
balance took 3 of the 17 pads out of the spine's chain (the spine's registers 59.8 ps after the
slices' at SS and 22.3 ps at FF before, 9.1 ps and -9.9 ps after; hold at SS from -4.0 ps to
+16.1 ps, at FF from -14.8 ps to -1.1 ps), ``repair_design`` put 22 buffers on 16 nets, setup repair made 3
flavour swaps (-3.2 ps to +5.3 ps) and hold repair 41 buffers (-1.1 ps left, which the later
stages take). After legalization 292 cells were new or moved and 2,906 nets lost their wires.

The incremental global route that ends ``eco_reroute`` then stopped the stage on ``GRT-0232``.

Diagnosis
---------

The same stage was replayed on the same databases in the same checkout, after the target had
stopped, up to that global route (``flow/fdp_tile/diag_*_post_route.tcl``, scratch scripts not
kept), once with ``-allow_congestion -verbose`` on it:

::

  [INFO GRT-0009] rerouting 352 nets.
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4              957728          2585            0.27%             1 /  0 /  1
  M5              849274          4155            0.49%             0 /  1 /  1
  M7              650534          1106            0.17%             0 /  1 /  1
  Total          4995423         13520            0.27%             1 /  2 /  3
  [WARNING GRT-0115] Global routing finished with congestion.
  diag: incremental global route 9 s, 2906 nets

Of the 2,906 nets, 352 needed a new global route, and they left 3 gcell edges overflowed by one
track each, out of about 5.0 million. Without the option the router does not stop there: it
widens the set of nets around the overflow, takes the non-default rule off the result
collector's word-clock net, and when overflow still remains it ends the stage with the error.
The stage is a repair on a routed database, whose guides only steer the detailed router; the
detailed router's markers are counted at the end of each such stage and sign-off's drc and
routing checks judge the finished wires, so three overflowed gcell edges are for the detailed
router to take, not a reason to stop.

Fix (commit d46ffde)
--------------------

- Every tile stage that edits a routed database (``post_route``, ``network_eco``,
  ``last_repair`` and the ECO tile's repair) starts and ends its incremental global route with
  ``-allow_congestion``, and prints the congestion table (``-verbose``).
  ``flow/common/eco_reroute.tcl`` passes its options to the route's end and gives the reason.
  The slice ECO's stages call it without options and are unchanged.
- ``post_route``'s stage key now lists ``flow/common/eco_reroute.tcl``, which it sources, so a
  change there reruns it.

Why no two tiles were alike (commit 6a2471d)
--------------------------------------------

Tile runs 13 to 18 came out different from the same inputs, and earlier records put it down to
global placement at 8 threads. Comparing this run's stage databases with those of the run of
64e04a7 showed where it starts: every tile database up to ``scan`` is the same byte for byte,
``global_place`` is not, and the first legalization of ``detail_place`` already differs (total
displacement 8,914.4 um against 8,914.1 um). Two more runs of ``global_place`` on this run's
``scan`` database, at 8 threads twice and at 1 thread, wrote three different databases with
the same cell places, orientations and nets, and logs equal but for the thread count; their
DEFs differ only in the order of the ``network_ports`` group's members. ``global_place.tcl``
added those cells to the group in ``lsort -unique`` order of their odb handles, whose text is
the object's address, so the order changed from one process to the next; the detailed placer
takes a group's cells in that order, and legalized the same global placement to 321,901.7 um
in one process and 321,901.2 um in another.

The cells now join the group in name order. Two runs of ``global_place`` and ``detail_place``
with the fix, in two checkouts, wrote the same ``global_place`` and ``detail_place`` databases
(HPWL 321,902.6 um before detailed placement and 317,247.7 um after). The tile after the fix is
a new tile, not one of tile runs 13 to 18.

After the fix, in the same checkout
-----------------------------------

Tile run 18 was resumed from its detailed routing with d46ffde (``make tile-final``, after the
target had stopped): ``post_route`` repeated the same repair, its incremental global route
ended with the same 3 overflowed gcell edges, and its detailed route of the 2,906 nets ended
at 0 markers in the first attempt (stage 2,738 s). Setup at SS on those new wires read
-25.8 ps (TNS -57.0 ps), hold +1.9 ps at FF; ``flavour_swap`` found nothing to swap within its
window, and the stages after it, whose last repair takes such setup (as in tile run 17, -20.2
ps to +5.1 ps). ``network_eco`` then took setup to -2.3 ps and the last repair to +8.0 ps before
its route (one ``OA211x2`` and three hold buffers swapped to SLVT, one wire buffer and three
hold buffers added); that route was stopped for memory by a guard of this session, to keep
the run below going, so tile run 18 has no final database.

A tile with 6a2471d was built from the same slice and synthesis in a third checkout, and the
same stages were run by hand in a fourth: the ``cts`` and ``global_route`` databases of the
two are equal too. At its global route that tile reads setup +10.6 ps at SS and hold +19.7 ps
at SS and +2.4 ps at FF, before detailed routing. Its detailed routing ended at 0 markers
(3,590 s); on the extracted wires it reads setup -15.1 ps at SS and hold -15.1 ps at FF, the
trunk balance again took 3 of the 17 pads out (hold at FF -4.1 ps after it), and the
incremental global route after the repair (264 cells new or moved, 2,980 nets) ended with no
overflow. Its detailed route stopped once on DRT-1231 at
``u_dispatcher.g_slot[10].first_q[1]$_DFF_P_/D``, and the second attempt ended at 1,006
markers (stage 4,570 s), the stall that tile runs 14 and 15 met at about 4,500 and that the last
repair's reroute of the marker nets cleared in both. Setup on those wires was +4.7 ps at SS and
hold -6.3 ps at FF; ``flavour_swap`` made 1 swap, and ``network_eco`` took hold to +3.7 ps
(setup +4.7 ps) with 2 cells moved and 16 nets to route again. The run was stopped there, in
``network_eco``'s route, at the end of this session; its last repair, finish and sign-off have
not run. Since the placement now repeats, the next ``make signoff`` is expected to meet the same
1,006 markers, which leaves the stall's reroute in ``last_repair`` to clear them.

What this leaves open
---------------------

- No ``make signoff`` has yet passed every step uninterrupted. This one stopped at the tile on
  a fault of the flow, fixed in d46ffde; the fix has not yet run in a whole target.
- The tile is repeatable up to detailed placement with 6a2471d; that the whole tile now
  repeats has not been shown, since no two tiles have yet been built past that point with it.
