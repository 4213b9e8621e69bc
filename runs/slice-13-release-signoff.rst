Slice run 13: the slice of the release ``make signoff``
=======================================================

The third ``make signoff`` from a clean checkout, and the first that builds and signs off both
revisions: a clean clone of commit cffb884 on an empty build folder, slice on 6 threads and
tile on 8, the slice and the tile's first stages side by side (``make -j 2``). The slice's
flow, RTL and constraints are those of slice run 12.

What the tools said
-------------------

::

   stage times (s): synth 107, floorplan to detail_place 317, cts 81, global_route 147,
                    detail_route 3434, post_route 2674, route_clean 13, finish 30,
                    final_report 160, gds 11; 6,974 s (1 h 56 min) from sources to GDS
   final report (func):
                   SS: setup WNS 2.4 TNS 0.0, hold WNS 27.9 TNS 0.0
                   FF: setup WNS 240.3 TNS 0.0, hold WNS 3.4 TNS 0.0
                   standard cells 44773, area 6042.2 um2; RVT 85.3%, LVT 14.7%, SLVT 0.0%
                   clock at SS: insertion 301.8 mean, 263.9 to 335.5, skew 71.6;
                                188 port registers within 16.8 of the mean
   sign-off in make signoff (4 cores, 28 min):
                   SIGNOFF PASS fdp_slice: 29 passed; not applicable: frozen, antenna,
                   rebuilt, levels, faults
                   setup +2.4 ps, hold +3.4 ps, wire 306,050 um, 57.55 mW, drop 0.243%

Diagnosis
---------

- The run repeats slice run 12 exactly: every stage database up to detailed routing and the
  final DEF and netlist have the same checksums (only the GDS differs, in its date). The flow
  repeats at a pinned thread count, so the record check, renewed on slice run 12, passes here
  with every figure equal.
- This is the first sign-off of the slice inside ``make signoff`` that passes: 29 checks,
  record among them.

Clock tree at SS, by branch
---------------------------

The closure asked for the cause of the slice's clock insertion (301.8 ps mean at SS, skew
71.6 ps, in a 199 x 100 um block). ``scripts/clock_tree_groups.tcl`` on this database (the
same as slice run 12's) groups every clock pin by the clock gate above it and counts the
buffer levels between. Its arrivals carry the 5% late derate, so they read about 5% above the
report's.

::

   branch                                  sinks   mean    min    max  buffer levels
   registers under the port (ungated)        913  317.0  290.3  328.2  11
   SRAMs under the port                        6  330.6  322.7  337.4  11
   registers under u_forward_gate           1337  330.6  299.4  354.3  4 below the gate
   registers under u_shared_gate             916  324.0  286.0  343.3  4 below the gate
   registers under u_result_gate             427  316.2  294.4  323.9  3 below the gate
   registers under u_backward_gate           365  326.0  291.0  348.1  3 below the gate
   registers under the 16 load-port gates  49-128 312.5 to 351.2 (means)  2 or 3 below

- Insertion: the ungated registers and the SRAMs are 11 buffer levels from ``clk``, and the
  gated registers 2 to 4 levels below their gate. The tree uses BUFx12f alone (root and sink
  buffer), so 11 levels at SS come to about 300 ps. The tree spans the whole block, since the
  six SRAMs stand side by side across its width and their clock pins are sinks of it.
- Skew: the branches' means lie within 39 ps of each other (312.5 to 351.2 ps), and inside one
  branch the sinks spread by up to 55 ps (the forward engine's 1,337 registers, 299 to 354 ps).
  The tree builder balances gated against free branches only coarsely, and the 20 gates split
  the registers into 21 branches.
- The cause lies in the structure (21 register branches behind 20 clock gates, SRAM clock pins
  across the whole block) more than in the tree's settings; the slice was not rebuilt with other
  settings, since the frozen ECO base and its record are this database. The ports' registers
  lie within 16.8 ps of the mean, which the port budgets need, and sign-off's clock checks pass.
