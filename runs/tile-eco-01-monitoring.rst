Tile ECO run 1: the ECO slice in the routed tile
=================================================

The ECO revision's tile, made by ``make eco-tile`` (4 threads) from tile run 13's final database
and the views of slice ECO run 1, with the flow of commit cffb884. It is no new implementation:
the slices move onto the ECO slice's abstract, the spine is timed on the ECO slice's models, and
it is repaired only where they fail.

What the tools said
-------------------

::

   stage times (s): slice_final_views 104, eco 81, final_report 84, stream 28
   eco:            slice abstract: 6 slices on the ECO slice's abstract, 12 blockages
                   on the ECO slice's views: SS: setup WNS 5.5 TNS 0.0, hold WNS 18.7 TNS 0.0
                   failing: 0 setup and 0 hold endpoints, electrical violations none
                   no repair needed: the tile's cells and wires stay as they are
   final report:   SS: setup WNS 5.5, hold WNS 18.7; FF: setup WNS 194.4, hold WNS 0.8
                   slices at SS: insertion 275.6 in the model, registers at 503.8 to 514.7
                   against the spine's 523.9
                   spine standard cells 33579, area 4633.3 um2
   sign-off (signoff/fdp_tile_eco.toml, --record, 6 cores), first run stopped after 25 checks:
                   PASS lock, size, structure, design, equiv, crossings, frozen (6 of 6),
                   parasitics, electrical, slack (30 of 30), corners, grid, placement, bench,
                   macros, power, coverage, clocks, constrained, exceptions, sdc, lvs, ir,
                   routing, gatesim

Diagnosis
---------

- The ECO slice keeps the base slice's outline, pins and blocked layers, so its abstract equals
  the base's in size and pins (the stage checks this), and the tile's wires stand as routed.
- The ECO slice's models move no tile path across zero: the worst setup path at SS is the
  spine's own (+5.5 ps, as in tile run 13), and the worst hold path at FF is the network input
  ``noc_out_ready`` into ``u_noc_tx.noc_out_valid`` (+0.8 ps), which does not touch a slice. So
  the tile's cells, places and wires are the base's; no change to the tile's layout is listed,
  because there is none.
- The first two tries of the report stage stopped: the tile's report wanted the last repair
  stage's router report, which the ECO tile does not have when it routes nothing, and drew its
  picture without a display. The ECO stage now copies the base tile's router report when it
  routes nothing (the wires are the base's), the report stage is told its name, and every
  picture is drawn offscreen.

Fix and what is open
--------------------

- The first sign-off run was stopped after 25 checks, all passing, when the clean ``make
  signoff`` beside it began to route the slice and the tile at once (13 and 23 GB), to keep
  memory for them. The second, once those routes had ended, gave ``SIGNOFF PASS fdp_tile_eco: 30
  passed; not applicable: antenna, rebuilt, faults, record`` (6 cores, 51 min, with --record,
  which wrote the ECO tile's first rows of runs/signoff.csv): setup +5.5 ps at SS, hold +1.3 ps
  at FF, 350.8 mW on the workload at TT.
- ``make scan-sim-eco`` passes on this database with slice ECO run 1 (16 chains a slice, 336 to
  347 flops; the tile's 110 chains of 49 to 347 flops, 36,927 in all, shift), and ``make handoff HANDOFF_REVISION=eco`` writes all
  24 views; ``make handoff-generated`` wrote the ECO revision's pin order, the same as the
  base's, and its chain map.
