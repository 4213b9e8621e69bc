Slice run 9: the whole slice flow from an empty build folder with make
======================================================================

The slice rebuilt with ``make slice-final`` on 6 threads from an empty build folder, beside the
tile's own runs on 8 threads, with the flow scripts of commit 00d3ddb. Nothing was run by hand.
It is the first slice to reach GDS through make alone. It gives the views of the finished slice
that tile run 9 is repaired and signed off with.

What the tools said
-------------------

::

   stage times (s): synth 90, floorplan to detail_place 233, cts 63, global_route 158,
                    detail_route 3544, post_route 3051, finish 20, final_report 142, gds 9
   global route:   Total 1612274 551535 34.21% 0 / 0 / 0
   detailed route: 17602 / 2843 / 2342 / 51 / 9 / 9 / 0 violations, 59 min, peak 17.9 GB
   post_route:     [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
                   [INFO RSZ-0032] Inserted 3 hold buffers.
                   cells new or moved: 226; nets to route again: 2402
                   detailed route: 7288 / 662 / 405 / 12 / 3 / 3 / 0 violations, 46 min
   final report (func):
                   SS: setup WNS 22.1 TNS 0.0, hold WNS 32.6 TNS 0.0
                   FF: setup WNS 180.3 TNS 0.0, hold WNS 7.9 TNS 0.0
                   TT: setup WNS 133.1 TNS 0.0, hold WNS 19.2 TNS 0.0
   final report (shift):
                   FF: setup WNS 3761.6 TNS 0.0, hold WNS -0.4 TNS -0.4
                   ld_valid (input) to ld_addr_q[6]$_DFFE_PP_/D   -0.45

Notes
-----

- Every figure of the functional report equals slice run 8's: setup +22.1 ps at SS, hold
  +7.9 ps at FF, 45,221 cells, 54.0% utilization, 347.8 ps mean insertion at SS with 109.8 ps
  of skew. The detailed router's passes also repeat slice run 8's rebuild (tile run 8's record).
- The whole slice took 2 h 2 min, against about 5 hours in earlier sessions, where three
  routers shared the machine.
- The flow's shift-mode report had never run through make: the script ended its shift session
  with ``return`` outside a procedure, which failed the stage after the functional report. It
  now ends with ``exit``. Its first result shows one hold endpoint at -0.45 ps at FF in shift
  mode (``ld_valid`` to ``ld_addr_q[6]``), which the repair on routed wires does not see because
  it repairs in the functional mode alone.
