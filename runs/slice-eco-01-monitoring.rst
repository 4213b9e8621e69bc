Slice ECO run 1: discrete monitoring on the routed slice
========================================================

The ECO revision's slice, made by ``make eco-slice`` (4 threads) in the routed and signed-off
database of slice run 12, from the RTL patched by eco/monitor_rtl.patch, with the flow of
commit 1b3dee5 and later (the ECO scripts did not change after it). It is not a new
implementation: the base's cells keep their places, and only the changed nets are routed again.

What the tools said
-------------------

::

   stage times (s): eco_netlist 16, eco_patch 147, detail_route 2861, post_route 70,
                    route_clean 14, finish 24, final_report 141, gds 12; 55 min in all
   compare:        flops: base 5380, changed 5405, names in both 5380, added 25, removed 0
                   registers whose function changes: u_backward.knock_early[0] u_backward.knock_early[1]
                   patch: 25 new flops and 71 cells that feed only them
   eco_patch:      base: SS: setup WNS 2.4 TNS 0.0, hold WNS 27.9 TNS 0.0
                   patch in the database: 97 cells added, 1 spares used
                   legalized with 44773 cells locked; patch cells from their targets:
                   median 2.99 um, largest 20.05 um
                   eco_net_13: slew 265.7 ps, u_sequencer.monitor_count[5] sized up to SDFHx2_ASAP7_75t_R
                   clock pins: worst slew 42.3 ps (base 42.3 ps)
                   cells new or moved: 102; nets to route again: 1344
   detail_route:   router markers: 0, 43 min, peak 13.9 GB
   post_route:     routed: SS: setup WNS 6.9 TNS 0.0, hold WNS 26.5 TNS 0.0
                           FF: setup WNS 240.0 TNS 0.0, hold WNS 3.4 TNS 0.0
   final report:   clock at SS: insertion 303.0 mean, skew 71.9 (base 301.8, 71.6)
   make eco-limits:
                   cells added 99, limit 150: PASS
                   power grid wiring the same as the base's: PASS
                   cells moved 0 (0.000% of 44779), limit 1% (448): PASS
   sign-off (signoff/fdp_slice_eco.toml):
                   PASS  frozen  6 of 6 items (outline, pins, pin order, clock tree, placement:
                         0 changes beyond the 25 listed flops)
                   PASS  goals   4 of 4 (die area, cells_added 99 of 150, cells_moved_pct 0 of 1)
                   cells_added 99, cells_removed 0, cells_resized 3, cells_moved 0
                   SIGNOFF FAIL fdp_slice_eco: 29 passed; failed: record (no row yet)
                   with --record: SIGNOFF PASS fdp_slice_eco: 29 passed

The ECO's figures beside the base's
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, slice run 12
     - ECO, this run
   * - setup slack at SS
     - +2.4 ps
     - +6.9 ps
   * - hold slack at FF
     - +3.4 ps
     - +3.4 ps
   * - cells placed
     - 44,773
     - 44,872
   * - cell area
     - 6,042.2 um2
     - 6,058.4 um2
   * - wire length
     - 306,050 um
     - 307,870 um
   * - clock insertion at SS, skew
     - 301.8 ps, 71.6 ps
     - 303.0 ps, 71.9 ps
   * - power, workload at TT
     - 57.55 mW
     - 57.59 mW
   * - static drop
     - 0.243%
     - 0.243%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - scan chains (``make scan-sim-slice`` on the final database)
     - 16, 336 to 337 flops, all shift
     - 16, 336 to 347 flops, all shift; a cut and a swapped chain 5 fail there alone
   * - utilization, SLVT share (own checks)
     - 53.5%, 0.0%
     - 53.7%, 0.0%
   * - sustained rate (bench)
     - 2,999.9 node updates per 1,000 cycles
     - 2,999.9

Diagnosis
---------

- The patch is what the change needs: 25 flops (four banks' 4-bit monitoring fields, the
  sequencer's 8-bit step count and the token's monitoring bit) and the gates that load and
  compare them, placed among the locked base cells; one spare cell served. Three cells were
  resized: the driver of the changed net with the highest estimated slew, and two by repair.
- The worst setup path is the same in both, from ``u_shared.sum_a`` into the FP adder's
  ``u_sum.smaller_q[13]``, and reads 4.5 ps better in the ECO, where repair resized two cells
  and the router rewired the nets beside the patch; which of these gained it was not traced.
  The new logic's worst path, into ``u_backward.knock_early[0]``, has 26.7 ps.
- The detailed router took 43 minutes for 1,344 nets, since it walks the whole slice in its
  first pass.
- Sign-off's synthesized count for the patched RTL (43,690) is 576 cells below the base's
  (44,266): the timing-driven mapping spreads by a few hundred cells between two syntheses, and
  equivalence is proved between the ECO's final netlist and this synthesis.

Open
----

- The tile of the ECO revision, on this slice's views (its stage reads the base tile's final
  database, which tile run 13 is building).
