``make signoff`` of commit 64e04a7
==================================

The fifth ``make signoff`` from a clean checkout: a clean clone of commit 64e04a7 (the setup
swaps and the ECO tile's parasitics fix of bd66169, with their record) on an empty build
folder, slice on 6 threads, tile on 8, the ECO on 4, sign-off on 4 cores for the slices and 7
for each tile. It made slice run 15, slice ECO run 4, tile run 17 and tile ECO run 5, and ended
``SIGNOFF STEPS FAIL`` after 358 minutes.

Every step of the design passed. The two tile sign-offs failed on one check each, ``routing``,
because the kernel's out-of-memory handler killed the router process that the check runs
(``openroad exited with -9``). The memory was taken by two ``signoff run --release`` runs of
the finished slices, started beside the target while the two tile sign-offs ran: the target's
own steps fit the machine's 47 GiB (they did in the two runs before), the four sign-offs at once
did not. Nothing else was started beside the target. The same tile databases then passed
``signoff run --release``, the routing check among them, in runs of their own (below).

Steps of the target
-------------------

The target's own step list (``scripts/signoff_step.sh --summary``):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - layout (slice to GDS, tile to detailed routing)
     - 115
     - pass
   * - slice-signoff
     - 24
     - SIGNOFF PASS, 29 checks (slice run 15)
   * - eco-slice-layout (ECO, limits and their negative tests)
     - 66
     - pass
   * - eco-slice-signoff
     - 25
     - SIGNOFF PASS, 30 checks (slice ECO run 4)
   * - tile-layout (repair on routed wires to GDS)
     - 100
     - pass
   * - tile-signoff
     - 53
     - SIGNOFF FAIL: ``routing`` alone, its router killed for memory; 29 checks pass (tile
       run 17)
   * - eco-tile-layout
     - 11
     - pass, no repair needed (tile ECO run 5)
   * - eco-tile-signoff
     - 53
     - SIGNOFF FAIL: ``routing`` alone, its router killed for memory; 30 checks pass, frozen
       among them
   * - own-checks (with their negative tests)
     - 31
     - pass
   * - own-checks-eco
     - 21
     - pass
   * - scan-sim, scan-sim-eco
     - 3, 3
     - pass
   * - handoff, handoff-eco
     - 4, 3
     - pass, 24 views each

The sign-off lines::

  ERROR routing      5 of 6 items passed, 767 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 112 STEP 3042 ;; see build/signoff/fdp_tile/routing/tile21-1.log
  SIGNOFF FAIL fdp_tile (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults
  ERROR routing      5 of 6 items passed, 828 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 140 STEP 2428 ;; see build/signoff/fdp_tile_eco/routing/tile17-3.log
  SIGNOFF FAIL fdp_tile_eco (not signed off): 30 passed; failed: routing; not applicable: antenna, rebuilt, faults

and the kernel's, 12 minutes apart, each on one router of about 8.5 GB::

  Out of memory: Killed process 3979 (openroad.bin) total-vm:8678320kB, anon-rss:8222040kB
  Out of memory: Killed process 8103 (openroad.bin) total-vm:9025612kB, anon-rss:8641424kB

At that time each tile sign-off held about 8 GB in its own process besides its router, and each
slice release run 5 to 8 GB.

The slices
----------

Slice run 15 and slice ECO run 4 have the same final DEF and netlist as slice runs 12 to 14 and
slice ECO runs 1 to 3 (same checksums), and sign-off's figures are equal to the last digit:
slice setup +2.4 ps at SS, hold +3.4 ps at FF; ECO slice setup +6.9 ps, hold +3.4 ps, 99 cells
added, none moved.

Tile run 17
-----------

The tile's global placement again did not repeat the earlier runs exactly, and this time the
routed tile went another way:

- The post-route router ended its first attempt at 0 markers (tile runs 14 and 15 stalled at
  about 4,500), with no DRT-1231 in any stage of the run.
- The repair on routed wires took setup at SS from -5.6 ps to +7.1 ps (3 flavour swaps) and
  hold from -13.5 ps to +2.8 ps at FF (30 buffers), and its route of 2,653 nets left setup at
  -20.2 ps (TNS -78.1 ps, 9 endpoints, worst at ``u_factor_engine.u_fms.addend_q[21]``), the
  factor engine's paths that tile run 15 lost too.
- The last repair found those 9 endpoints, swapped one cell (``OA211x2`` RVT to SLVT), added two
  buffers for one slew violation, and routed 114 nets again to 0 markers: setup +6.6 ps after
  the repair, +5.1 ps on the new wires.
- The last stage found nothing within 3 ps of setup and no hold to swap (0 swaps).

The flow's final report reads setup +5.1 ps at SS, hold +2.3 ps at FF; sign-off reads setup
+5.1 ps at SS and hold +3.6 ps at FF (tile run 16: +4.8 ps and +2.3 ps), 33,561 spine cells,
350.5 mW, drop 1.473%. On the ECO slice's views nothing failed (setup +5.1 ps), so tile ECO run
5 needed no repair and the frozen check finds no change against tile run 17.

Own checks, scan shift and hand-off views
----------------------------------------

All in the target, on its databases:

- Base revision: flat timing passes in both modes at SS and FF, setup +2.4 ps at SS (inside
  slice 2, the slice sign-off's figure) and hold +3.4 ps at FF (at an SRAM write-data input
  of slice 0); the slices into the spine hold +8.4 ps at FF. Drop split: VDD 1.466% at the slices and
  1.709% with the slice, VSS 1.473% and 1.708%. Utilization 53.5%, SLVT 0.0% of the slice's
  cells and 0.1% of the spine's (29 of 33,561), clock trees reported (tile clk 526.8 ps mean at
  SS, flat 517.5 ps, skew 106.4 ps). The RTL lockstep passes two runs of 5,000,000 cycles, and
  every own check fails on its bad inputs.
- ECO revision: flat setup +5.1 ps at SS, hold +3.4 ps at FF; drop 1.710% VDD and 1.708% VSS;
  utilization 53.7%; SLVT 0.0% and 0.1%.
- Scan shift: the tile's 110 chains (36,777 flops, 49 to 343 long) and the ECO tile's (36,927
  flops, up to 347) shift through; the cut and swapped chains fail alone.
- Hand-off views: 24 views of each revision.

Release bars
------------

``signoff run --release`` on the same databases, one run a configuration, each with its own
``--out``: the slices (3 cores each) beside the target's tile sign-offs, which is what took the
memory; the tiles (6 and 5 cores) after the target's tile sign-offs had ended, beside its own
checks.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/fdp_slice.toml``
     - SIGNOFF PASS, 29 checks
   * - ``signoff/fdp_slice_eco.toml``
     - SIGNOFF PASS, 30 checks
   * - ``signoff/fdp_tile.toml``
     - SIGNOFF PASS, 30 checks, routing among them (``PASS routing 6 of 6 items passed``);
       every figure equal to the target's sign-off of tile run 17
   * - ``signoff/fdp_tile_eco.toml``
     - SIGNOFF PASS, 31 checks, frozen and routing among them

So every check of sign-off has passed on these four databases, and every own check in the
target; what did not pass is one uninterrupted target.

What this leaves open
---------------------

- No ``make signoff`` has yet passed every step uninterrupted. This one failed on a fault of how
  it was run, not of the design: nothing may run beside the target's tile sign-offs.
- The tile's global placement is not repeatable at 8 threads: from the same flow, setup at SS
  on the post-route route's wires was +7.5 ps in tile run 15 and -20.2 ps in tile run 17, and
  the router stalled at about 4,500 markers in tile runs 14 and 15 but not in 17. The last
  repair and the last stage's swaps recovered both runs.
- Thin margins stay: slice setup +2.4 ps at SS, slice hold +3.4 ps at FF at an SRAM input whose
  view is typical only.
