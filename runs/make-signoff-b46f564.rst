``make signoff`` of commit b46f564, and tile run 16
===================================================

The fourth ``make signoff`` from a clean checkout: a clean clone of commit b46f564 (release 1.0
and its record) on an empty build folder, slice on 6 threads, tile on 8, the ECO on 4, sign-off
on 4 cores for the slices and 7 for each tile. Nothing was stopped or run by hand while it
ran: the target went through its whole recipe in 278 minutes and ended ``SIGNOFF STEPS FAIL``.
It made slice run 14, slice ECO run 3, tile run 15 and tile ECO run 3. The two faults that it
found were fixed in commit bd66169, and the tile's last stages and the ECO tile were run again
in the same checkout from that commit (tile run 16, tile ECO run 4).

Steps of the target
-------------------

The target's own step list (``scripts/signoff_step.sh --summary``):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - layout (slice to GDS, tile to detailed routing)
     - 105
     - pass
   * - slice-signoff
     - 20
     - SIGNOFF PASS, 29 checks (slice run 14)
   * - eco-slice-layout (ECO, limits and their negative tests)
     - 47
     - pass
   * - eco-slice-signoff
     - 20
     - SIGNOFF PASS, 30 checks (slice ECO run 3)
   * - tile-layout (repair on routed wires to GDS)
     - 95
     - pass
   * - tile-signoff
     - 39
     - SIGNOFF FAIL: ``slack`` alone, 29 checks pass (tile run 15)
   * - eco-tile-layout
     - 6
     - FAIL: EST-0104 in the ECO tile's repair (tile ECO run 3)
   * - eco-tile-signoff
     - 11
     - FAIL: no ECO tile database
   * - own-checks
     - 30
     - FAIL: flat timing in func mode at SS alone
   * - own-checks-eco, scan-sim-eco, handoff-eco
     - 1, 1, 0
     - FAIL: no ECO tile database
   * - scan-sim, handoff
     - 3, 4
     - pass

Slice run 14 and slice ECO run 3 have the same final DEF and netlist as slice runs 12 and 13
and slice ECO runs 1 and 2, and sign-off's figures are equal to the last digit.

Tile run 15: setup lost in the last repair's route
--------------------------------------------------

Tile run 15 is not tile run 14. The tile's global placement logs agree to the last printed
digit, and detailed placement then starts from a total displacement of 8,914.1 um against
8,914.4 um, and ends at an HPWL of 317,246.3 um against 317,247.2 um: the global placement at 8
threads does not repeat exactly, as listed since tile run 14. From there the runs part:

- The post-route router stalled at 4,559 markers (tile run 14: 4,516). DRT-1231 stopped its
  first attempt once, on ``u_factor_engine.u_fms.addend_q[40]$_DFF_P_/SE``; the retry went on.
- The last repair found nothing failing on the post-route wires (``before: SS: setup WNS 7.5
  TNS 0.0, hold WNS 17.7``, FF hold +1.7 ps), added two buffers for one slew violation, and
  routed the 2,266 nets that the router's markers named, with their neighbours, to 0 markers.
- On that route's extraction, setup at SS was -2.8 ps (TNS -3.3 ps, 2 endpoints), from
  ``u_factor_engine.fms_zero$_DFF_P_/QN`` to ``u_factor_engine.u_fms.addend_q[20]$_DFF_P_/D``,
  nine RVT logic cells behind the high-fanout buffers place4945/place4946. The stage after it
  (hold swaps) looked at hold alone, so nothing repaired it. The final report, sign-off
  (``fail setup/func/SS: -0.002803 ns``) and the project's flat timing (func SS, -2.8 ps) agree.

So 10.3 ps of setup went in a route that the flow made after its last setup check. Tile run 14
had kept +3.8 ps through the same stage by chance.

Tile ECO run 3: the ECO tile's repair had never run
---------------------------------------------------

On the ECO slice's views, tile run 15 has the same 2 setup endpoints failing, so the ECO tile
went into its repair for the first time (tile ECO runs 1 and 2 needed none). It stopped in
``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``. A replay on tile
run 15's database, step by step: with ``remove_fillers`` after the estimate and the SPEF were
read, ``repair_design`` fails; without it, or with the estimate and the SPEF read again after
it, ``repair_design`` runs (1 slew violation, 1 buffer). The slice's ECO reads them again after
taking its fillers out, and the tile's last repair takes none out.

Fixes (commit bd66169)
----------------------

- The tile's last stage (``hold_swap.tcl``) now also repairs setup by flavour swaps: each
  endpoint within 3 ps of setup at SS gets the logic cells of its worst path in the next faster
  flavour (RVT to LVT, LVT to SLVT), where every pin of the cell keeps at least 15 ps of hold at
  FF. Flavours share their layout, so no wire moves. All paths are read before any pin's hold
  slack is asked for: asking first left the paths stale and crashed OpenROAD in the trial.
- The ECO tile reads the estimate and the SPEF again after taking the fillers out.

Tile run 16 and tile ECO run 4
------------------------------

In the same checkout, after pulling bd66169 (the earlier sign-off folder kept aside), the
tile's stages up to the last repair were up to date and the swap stage and those after it ran
again (4 minutes): 29 swaps on the two endpoints' paths (17 RVT to LVT, 12 LVT to SLVT), no
hold swap, no endpoint left; the final report reads setup +4.8 ps at SS and hold +1.7 ps at FF.
On the ECO slice's views nothing failed (setup +4.8 ps), so tile ECO run 4 needed no repair, and
its repair path with the fix has run only in the replay above.

The rest of the target's recipe then ran with its own commands (``tile-signoff``,
``eco-tile-layout`` and ``eco-tile-signoff``, the own checks, scan shift and hand-off views of
both revisions). The first own-checks run of this restart failed on a missing file: the flat
timing reads the slice's netlist from the slice sign-off's folder, which had been moved aside
with the tile's; the two slice sign-off folders were copied back and the own checks run again.

Results of the restart
~~~~~~~~~~~~~~~~~~~~~~

- Tile ECO run 4: SIGNOFF PASS, 31 checks, frozen among them (no change against tile run 16):
  setup +4.8 ps at SS, hold +2.3 ps at FF, 350.8 mW, drop 1.474%.
- Tile run 16, first sign-off: the same file fault. Its power, ir and levels checks read the
  slice's ``report.json`` from the slice sign-off's folder before it had been copied back
  (``error run: macro.report: there is no file build/signoff/fdp_slice/report.json``), and the
  record check then missed ``power_mw``; the other 26 checks passed, slack among them, with
  setup +4.8 ps at SS and hold +2.3 ps at FF.
  A second sign-off of tile run 16, with the slice's folder in place (``--out`` of its own,
  then moved to the tile's folder), gave SIGNOFF PASS, 30 checks, record among them: setup
  +4.8 ps at SS, hold +2.3 ps at FF, 33,556 spine cells, 350.5 mW, drop 1.473%, 0 markers.
- Own checks on tile run 16: flat timing passes in both modes at SS and FF (setup +2.4 ps,
  hold +2.3 ps), as do utilization, the SLVT share (spine 0.1%: 36 SLVT cells of 33,556),
  the clock trees and the RTL lockstep. The drop split failed to run, since it was started
  beside the tile's sign-off and found no ``build/signoff/fdp_tile/report.json``.
  ``make own-ir-split`` alone, on that sign-off: VDD 1.466% at the slices and 1.709% with the
  slice, VSS 1.473% and 1.708%, all within their budgets.
- Scan shift simulation and hand-off views of the base revision: pass.
- The ECO revision's own checks pass (flat setup +4.8 ps at SS, hold +2.3 ps at FF, drop
  1.710% and 1.708%, utilization 53.7%), as do its scan shift simulation (110 chains, 36,927
  flops) and hand-off views.

So on tile run 16 every sign-off and own check passes at both revisions, but not from one
uninterrupted target: the tile's last stages, the ECO tile and the steps after them were run
by hand after the target ended, with its own commands.

What this leaves open
---------------------

- One uninterrupted ``make signoff`` that passes every step is still to be run, now of a commit
  with bd66169 in it.
- The tile's global placement is not repeatable at 8 threads, and this run shows what that
  costs: the same commit gave +3.8 ps (tile run 14) and -2.8 ps (tile run 15) before the fix.
- The post-route router of the tile stalls at about 4,500 markers in every run, and the last
  repair's reroute of those nets is where timing moved.
