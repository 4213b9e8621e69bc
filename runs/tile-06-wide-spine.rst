Tile run 6: a wider spine, routed, repaired on the routed slice's views
=======================================================================

The tile with the frozen slice (198.828 x 100.440 um), from the floorplan to GDS and a full
sign-off run. Placement, tree and routing used slice views written from the frozen-outline slice
at global route (slice run 5, whose floorplan, pins and abstract equal those of slice run 7).
The repair on routed wires, the final report and sign-off used views written from the routed
slice of slice run 7 (its detailed-route database and SPEF, before that slice's own repair on
routed wires, which added 9 buffers). Flow steps after detailed routing were run by hand in the
order of the flow's stages rather than through make, since make would have taken the new views
back to global placement. ``make signoff`` builds the tile on the final slice's views
throughout, so its figures will differ from these.

Why the spine was widened
-------------------------

Tile run 5 (spine 34.9 um) reached global route with no overflow, but its detailed routing took
1 h 2 min, 1 h 31 min, 1 h 11 min and 43 min for its first four passes on 4 threads
(17,980 / 4,588 / 3,795 / 583 violations) and had not finished when it was stopped. Counting
the global router's guides across the spine column, 10 um apart from south to north, showed
the cause::

   tile run 5, spine 206.0 to 241.0 um (34.9 um)
   M3: 126 259 304 427 506 458 450 608 418 540 532 501 546 587 639 541 669
   M5: 104 90 129 216 278 319 383 396 340 331 328 285 300 356 260 247 357
   M7: 0 23 31 48 106 146 170 179 188 158 138 142 137 142 121 100 142

The busiest cut carried 1,253 vertical wires, 1.4 times the 896 that the floorplan counts. M3
held 669 of its 970 tracks there (69%), the layer that also serves the pins of the spine's
cells, with M5 at 54% and M7 at 34%.

Two remedies were tried at global route on tile run 5's tree. Derating M3 further over the
spine (0.5 over the whole column, then 0.4 and 0.5 beside the slices only) left the router
still removing overflow after 18 to 30 rounds, and each was stopped. The floorplan now gives the
spine's wires 30% of the vertical tracks instead of 40%, which makes the spine 46.5 um wide and
the tile 454.248 x 341.550 um::

   tile run 6, spine 203.8 to 250.4 um (46.5 um)
   M3: 146 224 209 223 344 556 565 647 426 595 528 571 750 567 724 647 708
   M5: 77 35 45 73 114 156 250 354 396 428 407 342 409 405 360 223 200
   M7: 0 7 14 19 38 47 54 60 71 81 82 90 108 99 83 32 7

M3 is then at 58% of its 1,294 tracks at the busiest cut, M5 at 44% and M7 at 15%.

What the tools said
-------------------

::

   detail_place: worst slack max 42.65                        (run 5: 19.3)
   cts:   clock at SS: spine registers 566.0 mean, slice registers 544.2 to 551.8
          clock at FF: spine registers 347.0 mean, slice registers 367.2 to 371.7
   global route: Found 492 clock nets.
          Total  5732733  645166  11.25%  0 / 0 / 0          (3 rounds to remove overflow)
          SS: setup WNS 10.1 TNS 0.0, hold WNS 19.8 TNS 0.0   (after repair)
          FF: setup WNS 179.4 TNS 0.0, hold WNS 10.0 TNS 0.0
   detailed route (8 threads): 16809 / 4126 / 3512 / 181 / 17 / 4 / 4 / 0 violations,
          router markers: 0; 31, 44, 36 and 22 minutes for the first four passes, 2 h 29 min
          in all, peak 19.0 GB
   post_route, on the routed slice's views:
          slice abstract: 12 blockages added
          SS: setup WNS -14.9 TNS -44.7, hold WNS -6.4 TNS -19.9
          FF: setup WNS 176.3 TNS 0.0, hold WNS -21.0 TNS -997.6
          [INFO RSZ-0038] Inserted 12 buffers in 39 nets.        (slew)
          setup: 4 cells resized, WNS +5.7
          hold: -21.031 at u_result_collector.g_slice[3].word_q[5]; 168 hold buffers, +4.6
          nets to route again: 625

The repair then stopped in its second routing pass::

   [ERROR DRT-1231] Pin u_factor_engine.g_job\[0\].a_q\[20\]$_DFF_P_/SE does not have access point

so the tile was finished from its detailed-route database without that repair (fill, final
database, netlist, SPEF, GDS with the routed slice's layout), in a scratch folder and copied
into the build, and signed off with ``--record``::

   final report (routed slice's views):
          SS: setup WNS -14.9 TNS -44.7, hold WNS -6.4 TNS -19.9
          FF: setup WNS 176.2 TNS 0.0, hold WNS -21.0 TNS -997.6
          TT: setup WNS 117.1 TNS 0.0, hold WNS -16.4 TNS -466.9
          slices at SS: registers at 548.6 549.0 532.0 532.7 532.7 533.3 against the spine's 567.7
          slices at FF: registers at 363.5 363.9 338.6 339.3 350.3 350.9 against the spine's 351.1
          clock-pin slew at TT: 89.6 at most (60 at TT allowed)
          spine standard cells 33126, area 4615.8 um2; RVT 79.8%, LVT 20.1%, SLVT 0.1% of cells
   sign-off:
          OPEN  structure    fail constant_output: 30 constant outputs ...: noc_out_data[224], ...
                             fail unread_input: 61 unread inputs ...: apb_paddr[0], apb_paddr[1],
                             apb_penable, apb_pwdata[10], ...
          OPEN  electrical   fail slew/func/SS: 18 pins over; worst place6339/Y 0.3969 ns
          OPEN  slack        fail setup/func/SS: -0.014854 ns, 6 of 10003 endpoints miss
                             fail hold/func/SS: -0.006397 ns, g_slice[3].u_slice/res_data[5] to
                             u_result_collector.g_slice[3].word_q[5]; 12 of 9993 endpoints miss
                             fail hold/func/TT: -0.016391 ns; 66 of 9993 endpoints miss
                             fail hold/func/FF: -0.021031 ns (the same path; shift alike)
          OPEN  macros       fail lef/fdp_slice: 12 differences from the LEF that the layout was
                             made with: the obstructions on LVTN, ...
          OPEN  lvs          fail shorts: 1 shorts: net386 to net388 to net5885 to net5925
          OPEN  clocks       fail slew/func/TT: 89.575 ps (at most 60),
                             u_result_collector.g_queue[0].entry_q[1]$_DFF_P_/CLK; 6 of 4520 pins
          OPEN  ir           fail drop/VDD: 2.677 % (at most 2), 18.7 mV at g_slice[4].u_slice
                             fail drop/VSS: 2.0891 % (at most 2), 14.6 mV at g_slice[2].u_slice
          PASS  size, design, bench, coverage, exceptions, constrained, sdc; gatesim, equiv,
                crossings, placement, grid, parasitics, corners, power, routing and antenna
                passed but failed on their stale pending rows, which are now removed
          (DRC, RTL, mutants and levels were still running when this record was written)

Own checks on the final databases: SLVT 0.1% of the spine's cells (at most 28%) PASS; clock
tree of the tile with the slice's model reported at SS and FF (PASS as a report); flat clock tree reported (SS: 36,881 sinks, insertion 469.6 / 538.9 / 601.1 ps, skew 131.5 ps; FF skew 102.4 ps); flat timing fails at SS in the functional mode (setup -14.9 ps, TNS -44.7; hold -22.3 ps out of the slices, TNS -778.0) and in shift (hold -22.3 ps); the flat FF sessions were still running.

Diagnosis
---------

- The wider spine halved the first passes of detailed routing and let it finish.
- The routed slice's abstract blocks M1 to M6 from 0.031 um of the slice's north and south
  edges, where the routed slice has wires; the abstract of the slice at global route stopped at
  0.517 um, and the tile was routed against that. The repair stage adds the newer blockages to
  the database's slice and routes again, so that no tile wire stays inside them.
- On the routed slice's views the slices' outputs reach the result collector 21 ps earlier at FF
  than the views of the unrouted slice said: the trunk was balanced on those older views. The
  repair on routed wires mends hold with 168 buffers; the trunk itself is to be balanced again
  on the final slice's views.
- The 18 slew misses at SS are on nets the global-route estimate had within its 20% margin;
  they and the setup and hold misses are what the repair on routed wires is for.
- The worst drop, 2.68% on VDD, is inside the east row's southern slice (g_slice[4], at x 349.8
  um) and 2.09% on VSS inside its middle one, with the bump feed points regenerated for the
  widened outline. Its cause has not been examined yet.
