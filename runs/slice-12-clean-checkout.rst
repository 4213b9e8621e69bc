Slice run 12: the slice of ``make signoff`` from a clean checkout
==================================================================

The second ``make signoff`` of the closure, from a clean clone of commit 9209181 on an empty
build folder, slice on 6 threads and tile on 8, the slice and the tile's first stages side by
side (``make -j 2``). The slice was built from its RTL to GDS without a stop, on the frozen
outline, with the RTL without the FP arms and M5 and M6 keeping 15% of their tracks in
global routing (slice run 11). This database is the base of the ECO revision.

What the tools said
-------------------

::

   stage times (s): synth 105, floorplan to detail_place 263, cts 79, global_route 137,
                    detail_route 3825, post_route 2380, route_clean 11, finish 22,
                    final_report 123, gds 8; 6,953 s (1 h 56 min) from sources to GDS
   synthesis:      44,266 cells (sign-off's count)
   global route:   Total 1702344 526278 30.91% 0 / 0 / 0
                   SS: setup WNS 17.4 TNS 0.0, hold WNS 30.9 TNS 0.0
                   FF: setup WNS 228.8 TNS 0.0, hold WNS 10.1 TNS 0.0
   detailed route: 18151 / 2992 / 2319 / 71 / 12 / 12 / 0 violations, 61 min, peak 14.5 GB
   post_route:     cells new or moved: 180; nets to route again: 2489
                   detailed route: attempt 1 finished; 8577 / 791 / 454 / 8 / 0 violations
                   router markers: 0
   route_clean:    router markers left after 0 rounds: 0
   final report (func):
                   SS: setup WNS 2.4 TNS 0.0, hold WNS 27.9 TNS 0.0
                   FF: setup WNS 240.3 TNS 0.0, hold WNS 3.4 TNS 0.0
                   standard cells 44773, area 6042.2 um2; RVT 85.3%, LVT 14.7%, SLVT 0.0%
                   utilization 53.5%
                   clock at SS: insertion 301.8 mean, 263.9 to 335.5, skew 71.6;
                                188 port registers within 16.8 of the mean
                   clock at FF: insertion 177.9 mean, skew 47.9
   sign-off in make signoff:
                   FAIL  record       17 of 18 items passed
                         fail wire_length_um: 3.0605e+05, recorded as 3.1904e+05 (within 6.38e+03)
                   SIGNOFF FAIL fdp_slice (not signed off): 27 passed; failed: record
   sign-off again on the same database, with --record:
                   SIGNOFF PASS fdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                   levels, faults, record

Diagnosis
---------

- Everything that judges the design passed inside ``make signoff``: setup +2.4 ps at SS, hold
  +3.4 ps at FF, no DRC or LVS finding, drop 0.243%. The one failure is sign-off's record
  check, which compares the run's figures with runs/signoff.csv, still holding slice run 9's:
  the wire is 4.1% shorter (306,050 against 319,040 um), beyond the 2% that the check allows.
  The lower reserve on M5 and M6 let global routing take shorter paths (381,479 against 400,283
  um of guides on the same tree database, slice run 11).
- The repair on routed wires met no pin without an access point this time, and its router
  ended with no marker, so ``route_clean`` had nothing to do.
- The clock tree is shorter than slice run 9's (301.8 against 347.8 ps mean at SS, skew 71.6
  against 109.8 ps) with the same settings; the tree follows the placement, which the frozen
  outline and the RTL without the FP arms changed.

Fix and what is open
--------------------

- The record is renewed from this database (``signoff run --record``), and runs/signoff.csv is
  committed with it. The record check passes only on the next clean ``make signoff``, which has
  not been run.
- Setup at SS (+2.4 ps) and hold at FF (+3.4 ps) are thin. Hold inside the slice is read again
  by the flat timing check, which can differ from the slice alone by a few ps.
