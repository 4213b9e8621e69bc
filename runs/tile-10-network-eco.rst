Tile run 10: network input ECO and the finished slice abstract
==============================================================

The tile rebuilt by make from its floorplan on slice run 9's views (``SLICE_VIEW_STAGE=cts`` up
to detailed routing, the finished slice's from the repair on routed wires on), with the flow
scripts of commit d28a2b7. Three faults of tile run 9 were found by reading its results, and a
new stage fixes the last misses on the routed database.

Diagnosis
---------

- Sign-off's macros check compares the slice master in the tile's database with the finished
  slice's LEF, box by box. The tile is placed on the abstract of the slice after its tree, whose
  blockages stop 0.517 um from the north and south edges, and the repair on routed wires adds
  the finished ones (0.031 um), so the master held both. The finish step that destroyed the
  master's blockages did nothing: ``odb::dbBox_destroy`` on a master's obstruction leaves it in
  place (12 before and after, on a test database).
- ``shorten_network_delay_cells`` converted ``get_property``'s slack, already in ps, to ps
  again, so every trial read about 1e12 times its slack and any positive hold passed. The
  delay cells were shortened to the last positive slack, not to the 10 ps margin, which is why
  tile run 9's extraction read 2.7 ps under.
- The flat timing check's misses on network ports came from the SDC's port budgets: read flat,
  the slices' registers join the mean clock arrival that the budgets count from, and they see
  the clock 32 to 65 ps before the spine's.

Fix
---

- The finish stage moves the slices onto a master read from the finished slice's abstract, in a
  library of its own, and destroys the old master and library. On tile run 9's database,
  finished this way, sign-off's macros check passed 7 of 7 items.
- The delay-cell shortening compares the slack in ps. At the repair on routed wires it kept
  166 of 227 network inputs at HB4xp67, against 126 in tile run 9.
- A new stage, ``network_eco``, after ``flavour_swap``: on the swapped database's own
  extraction, every network input short of 3 ps of hold at FF takes the cell change, among the
  next longer delay cell and a delay cell in place of the input buffer, that reaches 3 ps with
  the most setup at SS left (at least 5 ps); an input short of setup goes one delay cell shorter.
  The changed cells alone are legalized, and their nets and their neighbours' are routed again.
- The flat timing check leaves the slices' registers out of the mean while the SDC is read, as
  sign-off's tile run does with the slices as macros. On slice run 9 with tile run 9 it then
  read setup +6.9 ps at SS and hold -1.1 ps at FF, at the same two network inputs as sign-off.

What the tools said
-------------------

::

   tree:          [INFO RSZ-0032] Inserted 644 hold buffers.
                  network input delay cells: of 227 kept 225 HB3xp67 2
                  SS: setup WNS 11.2 TNS 0.0, hold WNS 12.6 TNS 0.0
                  FF: setup WNS 185.0 TNS 0.0, hold WNS 3.4 TNS 0.0
   global route:  Total 5887849 667219 11.33% 0 / 0 / 0
                  [INFO RSZ-0032] Inserted 73 hold buffers.
                  network input delay cells: of 227 kept 211 HB2xp67 2 HB3xp67 14
                  SS: setup WNS 12.8 TNS 0.0, hold WNS 18.6 TNS 0.0
                  FF: setup WNS 188.2 TNS 0.0, hold WNS 2.9 TNS 0.0
   detailed route: 15560 / 5108 / 4503 / 380 / 70 / 1 / 1 / 0 violations, 65 min, peak 19.8 GB
   repair on routed wires:
                  slice abstract: 12 blockages added
                  SS: setup WNS -32.3 TNS -43.9, hold WNS 9.4 TNS 0.0
                  FF: setup WNS 189.0 TNS 0.0, hold WNS -9.7 TNS -61.7
                  [INFO RSZ-0038] Inserted 16 buffers in 33 nets.
                  [INFO RSZ-0032] Inserted 137 hold buffers.
                  network input delay cells: of 227 kept 166 HB1xp67 1 HB2xp67 4 HB3xp67 56
                  cells new or moved: 359; nets to route again: 3688
                  detailed route: 8174 / 1125 / 722 / 112 / 75 / 1 / 1 / 0 violations, 45 min,
                  peak 23.4 GB
   flavour swap:  before: SS setup WNS 5.7, FF hold WNS -4.3 TNS -10.7
                  3 pins over the slew limit at SS (330.8 ps at worst); flavour swaps: 3
   network ECO, first version (commit 60120db, a delay cell added at the register where the
   input's cells were all HB4xp67):
                  16 changes, 14 of them added HB1xp67 cells; estimate after the edit:
                  FF hold WNS 3.4, SS setup WNS 5.7
                  final report: SS setup WNS -6.8 (noc_in_data[153]), FF hold WNS 2.9
                  sign-off on that database (copy, run stopped after 20 checks):
                  fail setup/func/SS: -0.005992 ns, noc_in_data[153] to u_noc_rx.pin_beat[153]
                  macros: only the pending row failed ("nothing fails under the pending row")
   network ECO (commit d28a2b7):
                  before: FF hold WNS -4.3 TNS -10.7, SS setup WNS 5.7
                  network input ECO: 16 cells replaced
                    noc_in_data[181]: hold -4.30, setup 83.18; input107 BUFx4_ASAP7_75t_R to
                    HB2xp67_ASAP7_75t_R: hold 9.96, setup 55.86   (and 15 more, 7 to HB2xp67)
                  network input ECO: 0 inputs left short of 3.0 ps hold or 5.0 ps setup
                  cells new or moved: 16; nets to route again: 122
                  detailed route: 196 / 111 / 111 / 0 violations, 35 min, peak 24.6 GB
   finish:        slice abstract: 6 slices on the finished abstract, 12 blockages
   final report (func):
                  SS: setup WNS 5.7 TNS 0.0, hold WNS 15.9 TNS 0.0
                  FF: setup WNS 193.4 TNS 0.0, hold WNS 3.3 TNS 0.0
                  TT: setup WNS 135.0 TNS 0.0, hold WNS 12.2 TNS 0.0
                  0 setup and 0 hold endpoints failing
                  slices at SS: registers at 540.8 541.3 535.2 536.1 521.4 521.5 against the
                  spine's 602.0 (insertion 313.4 in the model)
                  spine standard cells 33418, area 4652.2 um2; RVT 80.3%, LVT 19.7%, SLVT 0.1%

   sign-off (--record, -j 8, 36 min):
          PASS  slack        30 of 30 items; setup_slack_ns=0.005741 hold_slack_ns=0.004031
          PASS  macros       7 of 7 items
          PASS  drc          3 of 3 items (322 of the die's 1610 windows)
          PASS  mutants      26 of 30 and 17 of 20 caught (the same 7 survivors as tile run 9)
          OPEN  rtl          fail registers: 2408 of 4512 registers' next states differ;
                             fail macros: 6 of 966 macro inputs (res_ready) differ
          PASS  lvs, ir, routing, electrical, clocks, levels, goals, power and 17 more
          SIGNOFF OPEN fdp_tile: 28 passed; open: rtl
          figures: power_mw=352.084 cell_area_um2=4652.23 wire_length_um=394884
   own checks:    drop split: VSS slice 0.470% + tile 1.479% = 1.949%, VDD 0.271% + 1.472%
                  = 1.743%, PASS; utilization, SLVT, clock trees PASS
                  flat func SS setup WNS -19.5 ps (scan_in[2] to g_slice[0].u_slice/
                  res_data[30] SI), TNS -25.5 ps                                          FAIL
                  flat func FF hold WNS -2.2 ps (g_slice[2].u_slice/res_data[14] to
                  u_result_collector.g_slice[2].word_q[14]), TNS -14.3 ps (shift alike)  FAIL
                  flat shift SS: PASS; the worst failing paths are no longer on network
                  ports (the other endpoints behind the TNS figures were not listed)
                  scan shift simulation: 110 chains, 36,852 flops, PASS

.. list-table:: Tile run 9 against tile run 10
   :header-rows: 1

   * - Figure
     - Tile run 9
     - Tile run 10
   * - setup at SS, flow's final report
     - +8.9 ps
     - +5.7 ps
   * - hold at FF, flow's final report
     - -2.7 ps at 12 network inputs
     - +3.3 ps
   * - network inputs kept at HB4xp67 by the repair on routed wires
     - 126 of 227
     - 166 of 227
   * - spine cells
     - 33,359
     - 33,418
   * - sign-off macros check
     - fail, 12 differences
     - pass, 7 of 7 items

Notes
-----

- The network ECO's first version added a delay cell at the register where every delay cell
  was HB4xp67. Its new net had no parasitics in the estimate, so the five inputs that took one
  lost 30 to 42 ps of setup at SS against the estimate, and ``noc_in_data[153]`` missed by
  6.8 ps in the final report (6.0 ps at sign-off, on a copy of that database). The stage was
  changed to replace cells only, and run again from the swapped database. Replaced cells keep
  their extracted wires, and the final report then read within 0.1 ps of the stage's estimate.
- The first attempt at this stage, under its earlier name, lost its 40-minute detailed route:
  its script had been edited while it ran, and OpenROAD reads a script as it goes, so it
  stopped on ``STA-0341 incomplete command at end of file`` before writing its database.
- The trunk is balanced on the slice's post-tree views, and with the finished slice's views the
  slices' registers see the clock 61 to 80 ps before the spine's at SS (32 to 65 ps in tile run
  9) and 13 to 30 ps before at FF.
- Flat timing (``make own-flat-timing``) on slice run 9 with this tile no longer has its worst
  paths on the network ports, but it fails on two slice boundary paths that the tile's sign-off passes with
  the slice's model: setup at SS -19.5 ps in func mode from ``scan_in[2]`` to the SI pin of
  ``g_slice[0].u_slice/res_data[30]``, where one BUFx4 drives the slice's scan input across the
  tile and the slice's own HB4xp67 on that pin then takes 673 ps, and hold at FF -2.2 ps (TNS
  -14.3 ps, both modes) from ``g_slice[2].u_slice/res_data[14]`` to the result collector. Why
  the model and the flat netlist differ on the first path was not examined. Both stay open.
- The tile's stages from the floorplan to GDS add up to 2 h 50 min (the sum of the stage times
  of the final pass), 38 min of it in the network ECO. The ECO stage and the finish stage were
  run twice more on the way, for the first ECO version and for the GDS writer's duplicate
  LEF.
