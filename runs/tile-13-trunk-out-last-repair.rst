Tile run 13: the trunk balanced by taking pads out, and a last repair
======================================================================

Tile run 12's routed database (clean ``make signoff`` of commit 9209181), taken on from its
repair on routed wires by ``make tile-final`` with the trunk step of commits bec5651 and
13a1726, on the finished views of slice run 12 (8 threads). The stages up to detailed routing
were found up to date by their content keys and not run again.

What the tools said
-------------------

::

   post_route (3,476 s):
                   SS: setup WNS -3.5 TNS -3.5, hold WNS -8.3 TNS -62.0    (finished slice's views)
                   FF: setup WNS 184.2 TNS 0.0, hold WNS -19.0 TNS -835.2
                   trunk before: spine registers 62.6 ps after the slices' registers at SS, 25.0 ps at FF
                   trunk pads taken out ahead of the spine: 3 of 17
                   trunk after: spine registers 11.5 ps after the slices' registers at SS, -7.5 ps at FF
                   after the trunk, on the wires read again:
                     SS: setup WNS -3.5 TNS -3.5, hold WNS 18.0 TNS 0.0
                     FF: setup WNS 189.3 TNS 0.0, hold WNS 0.3 TNS 0.0
                   [INFO RSZ-0032] Inserted 49 hold buffers.
                   cells new or moved: 290; nets to route again: 3220
                   [ERROR DRT-1231] Pin u_noc_tx.data[134]$_SDFF_PP0_/SE does not have access point
                   detailed route: attempt 2 finished; router markers: 4 (shorts on M2 and M3
                   along slice 3's south edge, y 215.8 um, nets net6984, net6998, net7016)
                   router: 49 min, peak 23.5 GB
   flavour_swap (74 s):
                   before: SS: setup WNS -15.4 TNS -30.6, hold WNS 19.0 TNS 0.0
                           FF: setup WNS 191.4 TNS 0.0, hold WNS 0.1 TNS 0.0
                   10 pins over the slew limit at SS (321.99 ps at worst), all loads of place6399
                   flavour swaps: 1 (place6399: BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL)
   network_eco:    before: SS: setup WNS -4.6 TNS -10.8, hold WNS 19.0 TNS 0.0
                   network input ECO: 1 cells replaced (noc_in_data[254], hold 1.87 to 5.95 ps)
                   detailed route: attempt 1 stopped on DRT-1231 at 2 pin(s)

Diagnosis
---------

- Taking three pads out of the spine's branch balanced the trunk with no cell added, and the
  incremental global route that stalled in tile run 12 ended at once. Hold at FF went from
  -19.0 ps to +0.3 ps before any hold buffer.
- The repair's setup pass ended at +7.4 ps at SS on its estimates (three endpoints repaired by
  flavour); extraction after its routing read -15.4 ps on the same endpoints. The worst path runs from ``u_factor_engine.fms_zero`` through place6400 and
  place6399 (BUFx10, 70 loads, 62.7 fF) into the factor engine's multiply-subtract; the far
  loads of place6399 see 322 ps of slew, and the first of them (``_38610_``, OA211x2) then takes
  238 ps. The flavour swap made the driver SLVT and gained 10.8 ps, leaving 4.6 ps short at
  three endpoints and two pins 0.1 ps over the slew limit. The flavour swap cannot move cells
  or reroute, so it can do no more.
- The four router markers lie where tile wires run along slice 3's south edge on M2, inside
  the blockage that the finished slice's abstract adds (0.031 um from the edge, against 0.517
  um in the abstract the tile was routed with).

Fix
---

- A ``last_repair`` stage after the network ECO (commit 2193e91), timed on the network ECO's
  extraction: whatever still fails is repaired as in the repair on routed wires, the changed
  cells alone are legalized, and their nets, their neighbours' and the nets that router
  markers name are routed again. The final report counts that stage's markers.

The last repair and the hold swap
---------------------------------

::

   network_eco:    router markers: 0 (the four shorts of the repair were routed away)
   last_repair:    before: SS: setup WNS -4.7 TNS -10.3, hold WNS 19.1 TNS 0.0
                           FF: setup WNS 192.8 TNS 0.0, hold WNS -0.8 TNS -0.8
                   repair resized _47767_ and _47794_ (OA211x2, R to SL), hold8806 (HB4xp67_R to
                   BUFx4_SL); repair added wire8855, wire8856 (BUFx4f) and load_slew8857 (BUFx16f)
                   after repair: SS: setup WNS 8.0 TNS 0.0; FF: hold WNS -0.8 TNS -0.8 (RSZ-0064)
                   cells new or moved: 6; nets to route again: 230
                   detailed route: attempt 1 stopped on DRT-1231 at 2 pin(s); attempt 2 finished
                   router markers: 0
   hold_swap (trial on the network ECO's database, commit 95c4e02):
                   hold7964: BUFx3_ASAP7_75t_SL to BUFx3_ASAP7_75t_R, for
                   u_noc_tx.noc_out_valid$_SDFF_PN0_/D (hold -0.8 ps, setup 105.5 ps)

- The hold miss left by the last repair is the input ``noc_out_ready`` into
  ``u_noc_tx.noc_out_valid``: its hold buffer had been made SLVT by an earlier repair, setup at
  SS has 105.5 ps, and repair_timing -hold left it (RSZ-0064). A ``hold_swap`` stage after the
  last repair turns the buffers on such paths RVT where setup keeps 30 ps, with no wire moved.

Finished tile
-------------

::

   hold_swap:      before: SS: setup WNS 5.5 TNS 0.0, hold WNS 18.7 TNS 0.0
                   hold flavour swaps: 0; endpoints left: 0 (the last repair's routing had
                   already brought noc_out_ready's path above zero)
   final report (func):
                   SS: setup WNS 5.5 TNS 0.0, hold WNS 18.7 TNS 0.0
                   FF: setup WNS 194.4 TNS 0.0, hold WNS 0.8 TNS 0.0
                   TT: setup WNS 138.0 TNS 0.0, hold WNS 10.0 TNS 0.0
                   spine standard cells 33579, area 4633.3 um2; RVT 82.1%, LVT 17.8%, SLVT 0.1%
                   router markers after the last detailed routing: 0
   stage times (s): hold_swap 54, finish 32, final_report 75,
                   stream 24

The routed picture is runs/fdp_tile_final.png.

Flat timing and the boundary paths
----------------------------------

``make own-flat-timing`` on slice run 12 with this tile, on sign-off's netlists and SPEF, passed
in both modes at SS and FF:

::

   flat func SS setup WNS +2.4 ps, hold WNS +18.7 ps                        PASS
   flat func SS setup scan into slices +295.4 ps                            PASS
   flat func FF setup WNS +195.2 ps, hold WNS +1.3 ps                       PASS
   flat func FF hold out of slices +4.8 ps
       g_slice[1].u_slice/res_data[13]$_SDFF_PP0_/QN -> u_result_collector.g_slice[1].word_q[13]$_DFF_P_/D
   flat func FF hold at slice registers and SRAMs +3.4 ps                   PASS
   flat shift FF hold WNS +1.3 ps                                           PASS

.. list-table:: The two boundary paths of the closure
   :header-rows: 1

   * - Figure
     - Before (slice run 9, tile run 10)
     - After (slice run 12, tile run 13)
   * - setup at SS from the scan inputs into the slices, flat
     - -19.5 ps (``scan_in[2]`` into slice 0)
     - +295.4 ps (worst of all, ``scan_in[24]`` into slice 1)
   * - hold at FF out of the slices into the spine, flat
     - -2.2 ps (slice 2's ``res_data[14]``)
     - +4.8 ps (slice 1's ``res_data[13]``)
   * - spine registers after the slices' registers, SS / FF
     - +67.1 / +22.1 ps (tile run 10); +62.6 / +25.0 ps before the trunk step here
     - +11.5 / -7.5 ps after three pads out

Sign-off's rtl check now passes on the tile (the kept register names), and fails only because
its pending row was still listed; the row and the flat-timing row are taken out of
signoff/pending. The DRT-1231
  stop (a scan flop's SE pin without an access point) came back in every routing stage of this
  run and cost a second routing attempt each time (stage times: post_route 58 min, network ECO
  44 min, last repair 52 min).

Sign-off and own checks
-----------------------

::

   signoff run signoff/fdp_tile.toml -j 14 --record (21 min):
                   PASS  slack 30 of 30, electrical 13 of 13, clocks 16 of 16, drc 3 of 3,
                         lvs 7 of 7, routing 6 of 6, ir 2 of 2, mutants 2 of 2, levels 1 of 1
                   FAIL  rtl  7 of 8 items passed
                         fail pending/*: nothing fails under the pending row fdp_tile:rtl: remove the row
                         note: not a full proof: 3 of 14851 compare points rest on 20000 random cycles
                   SIGNOFF FAIL fdp_tile (not signed off): 28 passed; failed: rtl
                   setup +5.5 ps at SS, hold +1.3 ps at FF, power 350.5 mW, drop 1.473%
   make own-ir-split:   VDD together 1.709%, VSS 1.708% (at most 3%)             PASS
   make own-slvt-tile:  spine SLVT 0.1% of cells                                 PASS
   make own-clock-tree: slice, tile and flat at SS and FF                        PASS
   make scan-sim-tile:  110 chains, 36777 flops, lengths 49 to 343               SCAN PASS
   make own-rtl-lockstep: 2 runs of 5000000 cycles                               PASS

The one failing item is the pending row of the rtl check, which the run itself asks to remove.
The row is taken out, and the rtl check run again alone (``--only rtl``) passed: 1 passed,
with the same three compare points resting on random cycles. The full sign-off has not been
run again on this database.
