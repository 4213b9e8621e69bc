The release ``make signoff``: both revisions from a clean checkout
==================================================================

The third ``make signoff`` from a clean checkout, and the first with the ECO revision in it: a
clean clone of commit cffb884 on an empty build folder, slice on 6 threads, tile on 8, the ECO
on 4, sign-off on 4 cores for the slices and 7 for each tile. It made slice run 13, tile run
14, slice ECO run 2 and tile ECO run 2.

Steps and wall-clock time
-------------------------

The target's own step list (``scripts/signoff_step.sh --summary``) with the minutes of each:

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Minutes
     - Result
   * - layout
     - slice from its sources to GDS, beside the tile up to detailed routing
     - 116
     - pass
   * - slice-signoff
     - ``signoff run signoff/fdp_slice.toml``, beside the tile's repair
     - 28
     - SIGNOFF PASS, 29 checks
   * - eco-slice-layout
     - the ECO in slice run 13's routed database, to GDS; the 150-cell and 1% limits and
       their negative tests
     - 61
     - pass
   * - eco-slice-signoff
     - ``signoff run signoff/fdp_slice_eco.toml``: first inside the target, then by hand after
       ``make eco-benches`` (1 min)
     - 25
     - first FAIL (no ECO bench), then SIGNOFF PASS, 30 checks
   * - tile-layout
     - the tile from its repair on routed wires to GDS, on the finished slice's views
     - 130
     - pass
   * - tile-signoff
     - ``signoff run signoff/fdp_tile.toml``, beside the ECO tile (by hand, the target's command)
     - 36
     - SIGNOFF PASS, 30 checks
   * - eco-tile-layout
     - ``make eco-tile`` on tile run 14 and slice ECO run 2 (no repair needed)
     - 8
     - pass
   * - eco-tile-signoff
     - ``signoff run signoff/fdp_tile_eco.toml``
     - 38
     - SIGNOFF PASS, 31 checks

Then, in the target's order: own checks and their negative tests (24 min), the ECO revision's
own checks (19 min), the scan shift simulations of both revisions (2 min each) and the hand-off
views of both (3 and 4 min). The step summary ends ``SIGNOFF STEPS PASS``, ``whole target: 347
min``. From the start to the ECO tile's sign-off took 5 h 9 min. Both levels of the base
to GDS took 4 h 6 min (the slice 1 h 56 min, beside the tile's first stages).

What went wrong, and what was done
----------------------------------

- The ECO slice's sign-off failed at once in its design, bench, gatesim, coverage, mutant,
  power and drop checks: ``there is no file build/eco/tree/tb/fdp_tile_tb.sv`` and
  ``build/eco/tree/tests/cases``. The target built the patched RTL (for the ECO's layout) but
  not the patched benches and cases, which the ECO configurations run; in the working tree
  where the ECO had been made before, they stood from earlier runs. The target now builds
  them (``eco-benches``) before the ECO sign-offs (commit a967c5c).
- Stopping that failing sign-off with ``pkill -f`` on its command line also matched the shell
  of the target's recipe line, which named the same configuration, so the target's shell ended.
  The tile's layout step, already running under it, went on to its end. The rest of the
  target's recipe (``make eco-benches`` first, then the ECO slice's sign-off, the tile and ECO
  tile sign-offs and everything after them) was run by hand in the same checkout, with the
  target's own commands and step wrapper, by a short script that waited for the layout to end.
  So this was not one uninterrupted ``make signoff``; the figures are those of its databases.
- ``runs/signoff.csv`` in the checkout was brought to commit 214adb5's before the ECO tile's
  sign-off read it: that commit adds the ECO tile's first record rows (tile ECO run 1). Nothing
  that the flow reads changed.

The ECO revision in this run
----------------------------

- Slice ECO run 2 has the same final DEF and netlist as slice ECO run 1 (the base is the same,
  and the ECO runs at 4 threads): 99 cells added, 0 removed, 3 resized, 0 moved; setup +6.9 ps,
  hold +3.4 ps; ``make eco-limits`` passes.
- Tile ECO run 2 took tile run 14's final database: on the ECO slice's models setup +3.8 ps at
  SS and hold +16.1 ps at SS, +2.5 ps at FF in sign-off; nothing failed, so no cell or wire of
  the tile changed, and sign-off's frozen check found 0 changes to netlist, placement, clock
  tree, pins, pin order and outline. Sign-off: 350.8 mW, drop 1.474%.

Checks after sign-off
---------------------

- ``make own-checks``: flat timing in both modes at SS and FF (setup +2.4 ps, hold +2.5 ps),
  drop split 1.709% VDD and 1.708% VSS, utilization 53.5%, SLVT 0.0% and 0.1%, clock trees,
  RTL lockstep over two runs of 5,000,000 cycles; ``make own-checks-tests`` sees each fail on
  its bad inputs.
- ``make own-checks-eco``: flat timing (setup +3.8 ps, hold +2.5 ps), drop split 1.710% and
  1.708%, utilization 53.7%, SLVT, clock trees, all passing.
- Scan shift: every chain of both revisions shifts (base 110 chains, 36,777 flops; ECO 36,927),
  and a cut or swapped slice chain fails alone.
- ``make handoff-check`` on these databases: the committed pin orders and chain maps of both
  revisions match a fresh query.

Release bars
------------

``signoff run --release`` on the same databases afterwards, one run a configuration (3 to 5
cores, side by side with the checks above): ``fdp_slice`` SIGNOFF PASS (29 checks),
``fdp_slice_eco`` (30), ``fdp_tile`` (30) and ``fdp_tile_eco`` (31), with nothing pending.
