Tile run 9: built beside the slice, shorter delay cells on the network inputs
=============================================================================

The tile rebuilt with make from an empty build folder while slice run 9 was routed beside it,
with the flow scripts of commit dd6c721. The tile was placed, given its tree and routed on views
written from slice run 9's database after its tree (``SLICE_VIEW_STAGE=cts``). From the repair
on routed wires on it took the views of the finished slice run 9, written by the new
``slice_final_views`` stage, which are also the ones sign-off reads. Two changes came out of
reading the first global route of this run.

Diagnosis
---------

The network inputs bound setup at SS in tile run 7 (-19.0 ps) while hold at FF sat at -0.4 ps on
the same inputs. On this run's first global route the worst setup path at SS was
``noc_in_data[174]`` to ``u_noc_rx.pin_beat[174]``::

   722.2 1401.8 v input external delay          (from u_dispatcher.node[6], the reference register)
   147.1 1560.2 v hold6660/Y (HB4xp67_ASAP7_75t_R)
    69.4 1631.4 v input99/Y (BUFx4_ASAP7_75t_R)
                -20.2 slack (VIOLATED)

- Every one of the 1,291 hold cells in the tile was an HB4xp67, the longest delay cell, and 226
  of the 256 ``noc_in_data`` pins had one on the pin's own net.
- On a network input the hold cell sits near the pin and drives about 4 fF of wire to the input
  buffer beside the register, so it costs 147 ps at SS (with a 90 ps output slew, which slows
  the input buffer to 69 ps) for 47 ps at FF.
- The paths need far less than that at FF: with placement wires, the cell on
  ``noc_in_data[181]`` left 31 ps of hold at FF.

Fix
---

- After each hold repair (tree, global route, repair on routed wires) the flow steps every
  delay cell on a network input down to the shortest one (HB1xp67 to HB3xp67) that keeps 10 ps
  of hold, and keeps the original where none does. All cells step together, since the inputs
  share no paths.
- The tile takes the slice's post-tree views up to detailed routing and the finished slice's
  views from the repair on routed wires on, so both levels can be routed at the same time. The
  repair adds any blockage of the finished slice's abstract that the earlier one lacked (12 in
  this run).
- The finish stage gives the slice exactly the blockages of the finished slice's abstract. The
  first sign-off run of this tile failed its macros check on the union of the two abstracts
  (below); the finish stage was run again with this step, and sign-off after it.
- Both final reports ended their shift-mode session with ``return`` outside a procedure, which
  failed ``make slice-final`` and ``make tile-final``. They now end with ``exit``.

What the tools said
-------------------

::

   tree:          hold repair added 1179 cells
                  network input delay cells: of 227 kept 220 HB2xp67 2 HB3xp67 5
                  SS: setup WNS 11.6 TNS 0.0, hold WNS 12.6 TNS 0.0
                  FF: setup WNS 187.9 TNS 0.0, hold WNS 2.9 TNS 0.0
   global route:  Total 5887850 667248 11.33% 0 / 0 / 0
                  [INFO RSZ-0032] Inserted 82 hold buffers.
                  network input delay cells: of 227 kept 117 HB1xp67 1 HB2xp67 9 HB3xp67 100
                  SS: setup WNS 13.4 TNS 0.0, hold WNS 19.2 TNS 0.0
                  FF: setup WNS 200.0 TNS 0.0, hold WNS -1.3 TNS -1.3
   detailed route: 19616 / 5168 / 4609 / 343 / 67 / 9 / 7 / 7 / 0 violations, 59 min,
                  peak 19.4 GB
   repair on routed wires (finished slice's views):
                  slice abstract: 12 blockages added
                  SS: setup WNS -45.5 TNS -128.8, hold WNS -11.0 TNS -11.0
                  FF: setup WNS 194.3 TNS 0.0, hold WNS -5.1 TNS -12.7
                  [INFO RSZ-0038] Inserted 19 buffers in 43 nets.
                  [INFO RSZ-0098] No setup violations found
                  [INFO RSZ-0032] Inserted 61 hold buffers.
                  network input delay cells: of 227 kept 126 HB1xp67 6 HB2xp67 39 HB3xp67 56
                  cells new or moved: 265; nets to route again: 2977
                  detailed route: 9441 / 1142 / 737 / 61 / 13 / 12 / 12 / 0 violations, 40 min,
                  peak 23.3 GB
   extracted, after the repair:
                  SS: setup WNS 8.9 TNS 0.0, hold WNS 19.3 TNS 0.0
                  FF: setup WNS 204.6 TNS 0.0, hold WNS -2.7 TNS -12.1
                  6 pins over the slew limit at SS, 343.4 ps at worst (place6358/Y)
   flavour swap:  flavour swaps: 6  (place6358: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, ...)
   final report (func):
                  SS: setup WNS 8.9 TNS 0.0, hold WNS 19.3 TNS 0.0
                  FF: setup WNS 204.6 TNS 0.0, hold WNS -2.7 TNS -12.1
                  TT: setup WNS 150.9 TNS 0.0, hold WNS 9.6 TNS 0.0
                  0 setup and 12 hold endpoints failing (noc_in_data[215] to
                  u_noc_rx.pin_beat[215] at -2.67 ps, all 12 on network inputs); no slew violation
                  slices at SS: insertion 313.4 in the model, registers at 569.9 570.7 551.1
                  552.2 537.7 537.7 against the spine's 602.4
                  slices at FF: registers at 379.5 380.3 353.0 354.1 351.6 351.7 against the
                  spine's 369.2
                  spine standard cells 33359, area 4644.8 um2; RVT 80.2%, LVT 19.7%, SLVT 0.1%

   first sign-off (stopped after 26 checks, when the macros failure was read):
          FAIL  electrical   fail pending/*: nothing fails under the pending row
                             fdp_tile:electrical: remove the row
          OPEN  slack        fail hold/func/FF: -0.001058 ns, noc_in_data[215] to
                             u_noc_rx.pin_beat[215]; 2 of 9993 endpoints miss (shift alike)
          FAIL  macros       fail lef/fdp_slice: 12 differences from the LEF that the layout
                             was made with: the obstructions on M6, ... on M5, ... and 7 more
          PASS  structure, design, equiv, parasitics, bench, crossings, placement, corners,
                grid, clocks, constrained, exceptions, sdc, lvs, power, coverage, gatesim,
                routing, ir
   finish, again:  slice abstract: 24 blockages replaced by the 12 of
                   build/fdp_tile/slice_final_views/fdp_slice.lef

   sign-off (--record, -j 8, after the finish step that replaced the slice's blockages):
          OPEN  slack        fail hold/func/FF: -0.001058 ns, noc_in_data[215] to
                             u_noc_rx.pin_beat[215]; 2 of 9993 endpoints miss (shift alike)
          FAIL  macros       fail lef/fdp_slice: 12 differences from the LEF that the layout
                             was made with (as before)
          OPEN  rtl          fail registers: 2408 of 4512 registers' next states differ;
                             fail macros: 6 of 966 macro inputs (res_ready) differ
          PASS  electrical, drc, lvs, ir, routing, clocks, levels, goals, mutants (26/30,
                17/20), power and 17 more
          SIGNOFF FAIL fdp_tile: 26 passed; failed: macros; open: rtl, slack
          figures: setup_slack_ns=0.008909 hold_slack_ns=-0.001058 power_mw=352.09
                   cell_area_um2=4644.8 wire_length_um=3.9485e+05
   own checks:    drop split: VSS slice 0.470% + tile 1.479% = 1.949%, VDD 0.271% + 1.472%
                  = 1.743%, PASS
                  flat func SS setup WNS -0.6 ps (u_noc_tx.data[225] to noc_out_data[255]) FAIL
                  flat func SS hold WNS -23.3 ps (noc_in_data[179]), TNS -424.1 ps       FAIL
                  flat func FF hold WNS -11.3 ps (noc_in_data[215]), TNS -641.7 ps       FAIL
                  (shift mode alike for hold); flat paths into and out of the slices pass
                  scan shift simulation: 110 chains, 36,852 flops, PASS

.. list-table:: Tile run 7 against tile run 9, flow's final report
   :header-rows: 1

   * - Figure
     - Tile run 7
     - Tile run 9
   * - setup at SS
     - -16.3 ps (sign-off -19.0), network inputs
     - +8.9 ps
   * - hold at FF
     - +0.3 ps (sign-off -0.4)
     - -2.7 ps at 12 network inputs
   * - pins over the slew limit
     - 3
     - 0
   * - spine cells
     - 33,489
     - 33,359

Notes
-----

- The shorter delay cells moved the network inputs' window towards setup: setup at SS went from
  -16.3 to +8.9 ps, and hold at FF from +0.3 to -2.7 ps. The step from one delay cell to the
  next (about 8 ps at FF) is coarser than the window that is left, and 10 ps of hold kept by
  the estimate at each repair came out as -2.7 ps on the extracted wires.
- The tile's stages to GDS took 1 h 58 min in all, 47 min of them after its detailed
  route. The tile was started again from its floorplan twice in this run, for the delay-cell change
  and for a fault in its first version (a loop that never ended), so the build took 3 h 48 min
  of wall time. Run straight through, both levels would reach GDS in about
  2 h 50 min (an estimate from the stage times, not a measured run).
- The post-tree views balance the trunk less well than the routed slice's views did in tile run
  7: with the finished slice's views the slices' registers see the clock 32 to 65 ps before the
  spine's at SS, and within 18 ps of them at FF. Setup and hold on the slice ports pass, but the
  margin is spent there.
- The flavour-swap stage as committed at tile run 7 crashed at ``global_route
  -start_incremental`` on a fresh session, and a timing update after any master swap crashed
  too (``replace_cell`` or ``swapMaster``, with or without the router's incremental mode, with
  or without a placement estimate underneath the SPEF). The stage now swaps the slew drivers in
  one round and leaves its setup and hold loops out; the final report reads the result. Why a
  timing update crashes after a swap on this database was not found.
- The scan database of the first build of this run had 14 dangling ``BUFx2`` cells whose output
  nets were named ``scan_out[96]`` to ``scan_out[109]`` (the RTL's constant drivers of the spine's
  ``scan_out`` bits, left behind when the chains were stitched). A Verilog netlist written from
  that database drives those ports twice. They are gone by global route and are not in the final
  database.
- The finish step meant to give the slice exactly the finished abstract's blockages did not
  take: read back from the final database, the slice held the earlier blockages on M1 to M6 and
  the threshold layers, and of the finished ones only LVTN. The macros check failed as before.
  The step was taken out again (commit 85eca67), and the final database of this run,
  which sign-off read, is the one that step wrote. DRC and LVS on the merged GDS pass, so no
  tile wire lies on the slice's metal.
- Flat timing fails only on network ports, and every path into and out of the slices passes.
  Why the flat analysis reads these ports worse than sign-off does was not examined.
- Not done in this run: a fix of the hold misses on the routed database, and a study of why the
  flow's estimate of hold (+10 ps kept at each repair) came out 12 ps lower on extraction.
