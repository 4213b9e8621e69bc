Slice run 7: the frozen outline to GDS, repaired on routed wires
================================================================

The slice in the outline of the RTL freeze (198.828 x 100.440 um), from the floorplan through
detailed routing, the new repair on extracted parasitics, fill, GDS and a full sign-off run with
``--record``. Flow scripts are those of the commit that carries this record; the clock tree is
that of slice run 4 (every column its own buffer). Global route now repairs with 20% of slew
margin and 10 ps of setup margin (see below). Detailed routing ran on 6 threads beside the
tile's router on 8, on a 15-core machine.

Repair on routed wires, tried first on slice run 4
--------------------------------------------------

The stage (``post_route``) extracts in a session of its own, reads the routed database and that
SPEF, repairs slew, setup and hold, legalises, takes the wires off every net whose pins changed
or moved, and routes again incrementally. On the routed database of slice run 4 (the sign-off of
slice run 6 left -4.4 ps and 24 slew pins there) it gave::

   SS: setup WNS -4.4 TNS -4.4, hold WNS 24.6 TNS 0.0
   FF: setup WNS 181.6 TNS 0.0, hold WNS 2.2 TNS 0.0
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 8 nets.
   final |  0 |  2 |  0 |  0 |  0 | +0.0% |  7.807 | ...      (setup, 2 cells to a faster flavour)
   [INFO RSZ-0032] Inserted 40 hold buffers.
   nets to route again: 317
   [INFO DRT-0199]   Number of violations = 1434.     (first pass, 24.5 minutes)
   [INFO DRT-0199]   Number of violations = 185.
   [INFO DRT-0199]   Number of violations = 141.

That trial was stopped after its third pass, since its router (17.2 GB) and the two other
routers running beside it had filled the machine's memory; it showed the stage converging and
was not finished or signed off.

What the tools said (slice run 7)
---------------------------------

::

   global route:  Total  1612274  551535  34.21%  0 / 0 / 0     (overflow none)
                  SS: setup WNS 12.0 TNS 0.0, hold WNS 31.8 TNS 0.0   (after repair)
                  FF: setup WNS 192.6 TNS 0.0, hold WNS 8.1 TNS 0.0
   detailed route: 17602 / 2843 / 2342 / 51 / 9 / 9 / 0 violations, router markers: 0
                  2 h 48 min, peak 17.9 GB; 319,306 um of wire, 511,507 vias
   extracted:     SS: setup WNS 14.3 TNS 0.0, hold WNS 23.0 TNS 0.0
                  FF: setup WNS 193.5 TNS 0.0, hold WNS 1.4 TNS 0.0
                  11 pins over the 320 ps slew limit, 323.3 ps at worst (scan enables)
   post_route:    [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
                  [INFO RSZ-0032] Inserted 3 hold buffers.
                  nets to route again: 488

The repair on routed wires then stopped half an hour into its detailed route::

   [ERROR DRT-1231] Pin u_load_port.g_bank\[3\].g_word\[2\].g_strikes.word\[97\]$_DFF_P_/SE does not have access point

so the slice was finished from its detailed-route database without that repair (fill, final
database, netlist, SPEF, GDS, by hand in the order of the flow's stages), and signed off::

   final report:  SS: setup WNS 14.3 TNS 0.0, hold WNS 23.0 TNS 0.0
                  FF: setup WNS 193.5 TNS 0.0, hold WNS 1.4 TNS 0.0
                  clock at SS: insertion 347.5 mean, 288.5 to 397.1, skew 108.5;
                    187 port registers within 36.9 of the mean
                  standard cells 45175, area 6086.5 um2; RVT 85.8%, LVT 14.2%, SLVT 0.0% of cells
                  utilization 53.9% (cells over core 19712.6 um2 less SRAMs 8426.9 um2)
   sign-off:      OPEN  electrical   11 of 13 items passed
                    fail slew/func/FF: 11 pins over; worst u_forward.factor_delay[37]$_DFFE_PP_/SE
                    0.3233 ns (at most 0.32)
                  FAIL  slack        36 of 37 items passed
                    fail pending/*: nothing fails under the pending row fdp_slice:slack: remove the row
                  SIGNOFF FAIL fdp_slice (not signed off): 25 passed; failed: slack; open:
                    electrical
                  figures: setup 0.01434 ns, hold 0.001395 ns, power 57.79 mW, drop 0.468%
                    (3.3 mV), clock skew 0.109 ns, port skew 0.037 ns, clock slew 41.3 ps,
                    DRC 0 (27,189 markers in the 13 rules that stock blocks break, not judged)

The one failure is the pending row for setup, which this run no longer needs: setup passes. The
row is removed, and a second run with the pending list as committed (``--out`` of its own,
without ``--record``) was still running when this record was written (no failure by then). The run with ``--record`` wrote this
run's figures to runs/signoff.csv.

Own checks on the final database: utilization 53.9% (at least 53%) PASS; SLVT 0.0% (8 of 45,175
cells) PASS; clock tree reported at SS and FF (insertion 347.4 / 209.9 ps mean, skew 108.5 /
78.7 ps) PASS.

Diagnosis
---------

- The margins at global route did what slice run 6 asked for: setup came out of detailed
  routing 2.3 ps better than at global route (+14.3 against +12.0) instead of 4.8 ps worse, and
  the slew misses on extracted wires fell from 24 pins up to 372 ps to 11 pins up to 323 ps,
  all on the scan enable's tree.
- Hold at FF came out at +1.4 ps on extracted wires, 6.7 ps below the global-route estimate;
  the repair on routed wires brings it back to its 10 ps margin with 3 buffers.
- The repair stage's router stopped on a scan flop's SE pin beside the cells that the repair
  had moved or added; the tile's repair stopped the same way (tile run 6). The stage now also
  takes the wires off the nets of every cell within a micron of a moved or new cell (2,402 nets
  here, against 488); that was checked as far as the reroute list and has not run through
  detailed routing yet. Until it does, the 11 slew pins stay open.
- The port registers sit within 36.9 ps of their mean at SS (11.0 ps in slice run 6), within
  the sign-off's bound; the tree builder's result moved with the new outline.
