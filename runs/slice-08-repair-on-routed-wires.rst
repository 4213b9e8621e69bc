Slice run 8: slice run 7 repaired on routed wires, signed off
=============================================================

Slice run 7's routed database (detailed route, no violations) taken through the repair on
routed wires (``post_route``), fill, final database, GDS and a full sign-off run with
``--record``. The floorplan, placement, tree and detailed routing are those of slice run 7. The
stages from ``post_route`` on ran by hand in a copy of the build folder, with the commands and
scripts of the flow's stages at this commit, on 6 threads beside the tile's detailed router on
8; their results and stage keys were then put into the build folder, so that make takes them as
built. The repair's router now runs through ``detailed_route_retrying`` (flow/common), which
mends a stop on DRT-1231 by taking the wires off the nets of the named pin's cell and routing
again; in this run it was not needed.

What the tools said
-------------------

::

   extracted (before repair):
          SS: setup WNS 14.3 TNS 0.0, hold WNS 23.0 TNS 0.0
          FF: setup WNS 193.5 TNS 0.0, hold WNS 1.4 TNS 0.0
          u_forward.factor_delay[37]$_DFFE_PP_/SE  320.00  323.29  -3.29 (VIOLATED)   (11 pins)
   repair: [INFO RSZ-0034] Found 5 slew violations.
           [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
           [INFO RSZ-0098] No setup violations found
           [INFO RSZ-0046] Found 45 endpoints with hold violations.    (within the 10 ps margin)
           [INFO RSZ-0032] Inserted 3 hold buffers.
           cells new or moved: 226; nets to route again: 2402, 1914 of them beside those cells
   detailed route (6 threads): 5626 / 522 / 298 / 12 / 3 / 3 / 0 violations,
           33, 36, 17, 7, 2, 1 and 10 minutes, 1 h 47 min in all, peak 17.6 GB
           detailed route: attempt 1 finished
           router markers: 0
   final report (func):
           SS: setup WNS 22.1 TNS 0.0, hold WNS 32.6 TNS 0.0
           FF: setup WNS 180.3 TNS 0.0, hold WNS 7.9 TNS 0.0
           TT: setup WNS 133.1 TNS 0.0, hold WNS 19.2 TNS 0.0
           clock at SS: insertion 347.8 mean, 288.3 to 398.2, skew 109.8;
             187 port registers within 37.1 of the mean
           clock-pin slew at TT: 48.7 at most (60 at TT allowed)
           standard cells 45221, area 6092.0 um2; RVT 85.8%, LVT 14.2%, SLVT 0.0% of cells
           utilization 54.0% (cells over core 19712.6 um2 less SRAMs 8426.9 um2)
   sign-off (--record, -j 4):
           PASS  electrical   13 of 13 items passed     (worst slew 282.3 ps, place4177/A)
           PASS  slack        36 of 36 items passed
           PASS  ir           2 of 2 items passed       (VSS 0.470%, VDD 0.271%)
           PASS  drc          3 of 3 items passed
           PASS  mutants      2 of 2 items passed       (all 86.7%, control 80.0%)
           SIGNOFF PASS fdp_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
             levels, goals, faults, record
           figures: setup 0.022105 ns, hold 0.007854 ns, power 57.789 mW, clock skew
             0.110 ns, port skew 0.037 ns, clock slew 48.7 ps, 319,037 um of wire

Diagnosis
---------

- The 11 slew pins of slice run 7 were on the scan enable's tree; six buffers on five nets
  took them from 323.3 ps to below the limit, the worst pin in the slice now at 282.3 ps.
- Taking the wires off the nets of every cell within a micron of a moved or new cell (2,402
  nets, against 488 for the changed nets alone in slice run 7's attempt) let the router finish
  without the stop on a pin with no access point. The retry in ``detailed_route_retrying`` was
  not exercised by this run; a mock router that stops twice on DRT-1231 showed it taking the
  wires off the named cell's nets and running a third time, and another error stopping it.
- Setup came out 7.8 ps better than on slice run 7's extracted wires although the repair
  changed no setup path (its worst path now runs from ``u_forward.token[0][12]`` to
  ``u_forward.strike_next[3]``); which rerouted nets gave the gain was not examined.
- Hold at FF rose from +1.4 to +7.9 ps with the 3 hold buffers and the rerouted nets.

The slice is signed off (SIGNOFF PASS). Its views for the tile were written again from this
database (one session a corner); the LEF abstract is unchanged, and port timing moved by up to
13 ps on ``ld_valid`` and 24 ps on the shift path out of ``scan_out[6]``.
