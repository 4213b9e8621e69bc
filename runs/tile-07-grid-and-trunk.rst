Tile run 7: the grid over the slice columns, the trunk on the routed slice, flavour swaps
========================================================================================

The tile from the floorplan to GDS and a full sign-off run, with the fixes that tile run 6's
sign-off called for, and three tries at a last repair by flavour swaps. Placement, tree, global
and detailed routing used views written from the routed slice of slice run 7 (final database
and SPEF, one session a corner). The repair on routed wires and everything after it used views
written from slice run 8, the signed-off slice (its abstract is the same as slice run 7's; port
timing moved by up to 13 ps on ``ld_valid``). Stages up to ``post_route`` ran through make on 8
threads; finish, final report, GDS and the flavour swaps ran by hand in the order of the flow's
stages, since make would have taken the newer slice views back to global placement.

What changed against tile run 6, and why
----------------------------------------

- Drop. Sign-off feeds a slice's supply pins at their centres, all on the slice's vertical centre
  line, and tile run 6's drop (2.68% VDD, 2.09% VSS) sat at those lines in the east column.
  Turning the resistance of one layer at a time to nearly zero in sign-off's own analysis of tile
  run 6 showed where the 18.7 mV went::

     all layers 2.68%; M9 at zero 2.13%; M8 at zero 1.53%; M7 at zero 2.20%;
     V6 to V8 at zero 2.27%; M8 and M9 1.5 times as wide 2.32%

  M8 carried the current sideways from the line to bump columns 25 um away, and in the east
  column the current also ran along the slice's M6 pins to M7 straps 2.3 and 3.1 um from the
  line. With bumps over the centre lines alone, the same database read 2.02% and 2.17%. Tile
  run 7 therefore puts the slice columns' centres a whole number of M7 pitches apart (spine
  49.572 um, tile 457.272 x 341.550 um), sets the M7 offset so that a VDD/VSS pair straddles
  each centre line, and assumes bump columns over those lines with VDD and VSS alternating in
  each column. With tile run 6's power, the grid of tile run 7 read 1.46% and 1.48% at its
  power-grid stage.
- DRC. Sign-off's deck asks 1 um between M8 wires and between M9 wires with edges over 1 um long
  (M8.S.8, M9.S.8); tile run 6's straps stood 0.4 um apart (142 and 144 markers in the windows
  its DRC had reached). The straps are now 1.7 um wide with 1 um between them.
- Clock slew. Six result-queue registers sat on one leaf net 92 um tall and saw 89.6 ps of clock
  slew at TT. Leaf nets over 50 um are now cut into runs of at most 40 um, each with its own
  leaf buffer (13 leaves, 27 buffers in this run).
- Trunk and hold. The trunk is balanced on the routed slice's views. Padding the trunk's levels
  stopped on a Tcl error when a branch was already late and no buffer had been added; that is
  mended.

What the tools said
-------------------

::

   floorplan: spine width by wiring 46.50 um; spine width 49.572, set by wiring, then widened
              to a whole M7 pitch between the slice columns' centres; outline 457.272 x 341.550
   cts:   long leaves split: 13, with 27 leaf buffers
          pass 0: spine registers -182.4 ps after the slices' registers
          pass 0: spine branch padded with 14 buffers
          pass 1: offset after padding 4.7 ps
          network registers: 455 on 10 leaves, 13 pads, 0.3 ps before the spine's mean
          hold repair added 1176 cells
          SS: setup WNS 0.8 TNS 0.0, hold WNS 19.2 TNS 0.0
          FF: setup WNS 173.1 TNS 0.0, hold WNS 4.3 TNS 0.0
   global route: Total 5708329 658528 11.54% 0 / 0 / 0
          SS: setup WNS -27.1 TNS -193.3, hold WNS 1.1 TNS 0.0    (before repair)
          SS: setup WNS 10.0 TNS 0.0, hold WNS 16.3 TNS 0.0       (after repair)
          FF: setup WNS 171.4 TNS 0.0, hold WNS 4.7 TNS 0.0
   detailed route (8 threads): 16537 / 5649 / 4900 / 377 / 100 / 8 / 7 / 7 / 0 violations,
          28, 40, 25, 17, 5, 2, 1, 1 and 6 minutes, 2 h 4 min in all, peak 20.1 GB
   post_route (slice run 8's views):
          slice abstract: 0 blockages added
          SS: setup WNS -8.0 TNS -24.6, hold WNS 13.1 TNS 0.0
          FF: setup WNS 171.1 TNS 0.0, hold WNS 2.1 TNS 0.0
          [INFO RSZ-0034] Found 58 slew violations.  (18 pins over 320 ps, 379.8 ps at worst)
          [INFO RSZ-0038] Inserted 17 buffers in 44 nets.
          [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
          [INFO RSZ-0032] Inserted 3 hold buffers.
          cells new or moved: 328; nets to route again: 3738, 3059 of them beside those cells
          detailed route: 9255 / 1180 / 777 / 50 / 15 / 5 / 5 / 0 violations, 1 h 22 min,
          peak 23.2 GB; detailed route: attempt 1 finished; router markers: 0
   final report (before the flavour swaps):
          SS: setup WNS -15.9 TNS -16.3, hold WNS 13.9 TNS 0.0
          FF: setup WNS 164.2 TNS 0.0, hold WNS 2.1 TNS 0.0
          TT: setup WNS 100.2 TNS 0.0, hold WNS 5.7 TNS 0.0
          slices at SS: registers at 560.7 561.6 551.7 552.7 544.1 544.2 against the spine's 560.2
          slices at FF: registers at 372.1 373.0 353.7 354.7 358.0 358.0 against the spine's 344.4
          clock-pin slew at TT: 45.7 at most (60 at TT allowed)
          spine standard cells 33489, area 4656.2 um2; RVT 79.8%, LVT 19.7%, SLVT 0.5% of cells
   sign-off (before the flavour swaps, --record):
          OPEN  electrical   fail slew/func/SS: 3 pins over; worst _40079_/Y 0.3451 ns
          OPEN  slack        fail setup/func/SS: -0.019016 ns, noc_in_data[255] to
                             u_noc_rx.pin_beat[225]; 4 of 10003 endpoints miss
                             fail hold/func/FF: -0.000374 ns, noc_in_data[217] to
                             u_noc_rx.pin_beat[217]; 1 of 9993 endpoints miss (shift alike)
          PASS  structure, crossings, placement, design, equiv, grid, parasitics, bench,
                corners, gatesim, power, coverage, constrained, exceptions, sdc, routing
          PASS but failed on their pending rows from tile run 6, now removed: macros,
                clocks, lvs, ir
   flavour_swap, first try (the resizer's vt_swap move for setup, an own loop for hold):
          before: SS: setup WNS -15.9 TNS -16.3, hold WNS 13.9 TNS 0.0
                  FF: setup WNS 164.2 TNS 0.0, hold WNS 2.1 TNS 0.0
          slew: _40079_, _40091_, _40075_: INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L
          setup: 21 cells to a faster flavour
          hold: 8 hold buffers on network inputs from SL to L, 4 of them on to R
          after, in the session:  SS: setup WNS 8.5, FF: hold WNS 3.1
          after, on the extraction read again: FF hold -6.5
   flavour_swap, second try (own loops for setup and hold, no resizer move):
          after, in the session: SS setup +4.4, FF hold +3.7
          global_route -end_incremental then took the wires off 22 nets of swapped cells;
          the final report showed FF hold -4.6 at noc_in_data[217]
   flavour_swap, third try (the stage as committed: the incremental mode left open, and
          a check that every signal net still carries its wires): its result was not read
          before the build folder was lost, so it has no figures here

Diagnosis
---------

- The drop, the clock slew, the abstract and the short of tile run 6 are gone in the sign-off
  run of tile run 7: ir, clocks, macros, lvs, drc and levels pass (the last failed only on
  pending rows left from tile run 6, now removed).
- Balancing the trunk on the routed slice's views needed 14 pads on the spine's branch: before
  padding, the spine's registers saw the clock 182 ps before the slices' registers. At FF the
  slices' registers still come 10 to 29 ps after the spine's; hold on the slices' outputs
  passes.
- The network inputs are the binding paths: each has 722 ps outside, and hold repair put delay
  cells on some of them, so setup at SS and hold at FF leave a window of a few ps there. The
  flow's final report read setup 3.1 ps better and hold 2.5 ps better than sign-off on them.
- The resizer's own moves estimate the nets they touch: in the first try its figures for hold
  at FF were 10 ps better than the extracted wires gave. The second try's swaps held on the
  extraction, but closing the router's incremental mode routed the swapped cells' nets globally
  again and took their detailed wires off.
- The rtl check fails on 2408 of the spine's 4512 registers and on the slices' ``res_ready``
  inputs, with 35 RTL and 19 netlist registers left without a partner, while equivalence with
  the synthesized netlist and the gate-level bench pass. The check's points list was not
  examined; the cause is open.

Fix
---

- The flavour-swap stage (``flavour_swap``, between ``post_route`` and ``finish``) swaps slew
  drivers to the next faster flavour, then runs its own loops for setup and hold on the
  extracted wires, one cell a round, aiming at 4 ps of setup at SS and 3 ps of hold at FF and
  taking a swap back when the other check falls. It leaves the router's incremental mode open
  and stops with an error if any signal net has lost its wires.
- Open: a run of that stage through a final database and sign-off, the rtl check's cause, and
  the own flat timing and drop split on this run's databases.
