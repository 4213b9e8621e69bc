Tile run 11: the slice model's input slew, the trunk on the finished slice, and kept names
==========================================================================================

The tile rebuilt by make on slice run 10's views after its tree, with the flow of commit
77d9296, the register-keeping synthesis of commit 23d2b4c (then uncommitted; the committed script differs by one comment)
and the reciprocal's 11-bit seed. It reached detailed routing with no markers; its repair on
routed wires was killed by the machine's memory limit (a slice reroute and an ECO run beside it
took the rest), after its trunk step had run. Nothing after that stage was run. The slice it
was placed around had the outline of slice run 10, two rows taller than the frozen one.

Diagnosis from tile run 10
--------------------------

- Flat timing missed setup by 19.5 ps at SS in func mode from ``scan_in[2]`` into slice 0's
  scan input, where the tile's sign-off, timing the slice by its model, passed. The spine's
  input buffer drives 260 um of wire (53.4 fF) to the slice pin, which sees 907 ps of slew. The
  model gave the pin's setup as one value at zero slew (-110.2 ps), and no slew limit, so the
  tile's repair never saw the slew, and the slice's own hold cell on that pin (HB4xp67) then
  took 374 ps for itself and 299 ps of wire ahead of it. At SS, 184 slice input pins were above
  the library's 320 ps limit.
- The hold cell itself is right for the slice alone: the pin's minimum input budget is zero
  from the registers' mean clock, and the chain's first flop is clocked up to 50 ps after the
  mean. The spine gives more than zero, since the tile's own scan port budget, its input
  buffer and the wire come first, so the cell is pessimism at the tile, and costs setup only
  when the slew is out of range.
- The trunk was balanced at the tree on the views of the slice after its tree, whose registers
  see the clock 30 to 50 ps later than the finished slice's. On the finished views the slices'
  registers then came 61 to 80 ps before the spine's at SS and 13 to 30 ps at FF, and the flat
  hold miss of 2.2 ps at FF (slice 2's ``res_data[14]`` into the result collector) sat on it.

Fix
---

- The slice's model is written at 5, 40, 160 and 320 ps of input slew, and its setup and hold
  become tables over the pin's transition; every data input gets max_transition 320 ps and every
  output the load at which its transition reaches 320 ps (commits 77d9296 and 922a97c).
- The tile's repair on routed wires measures the offset between the spine's registers and the
  slices' on the finished views and extracted wires, and puts pads ahead of the slices' root
  buffer until the mean of the two corners' offsets is nearest zero.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - setup slack, ``scan_in[2]`` into slice 0 at SS, tile timed with the model
     - +287.1 ps
     - +10.1 ps (the slew read from the table beyond its last point)
     - tile run 10's routed database, model from slice run 9 old and new
   * - the same path, flat
     - -19.5 ps
     - not run on a rebuilt tile
     - flat timing
   * - slew violations found by the first repair in global placement
     - 656
     - 712 (1,611 buffers in 728 nets, against 1,260 in 587)
     - tile run 10, tile run 11
   * - spine registers after the slices' registers, SS / FF
     - +67.1 / +22.1 ps
     - +5.2 / -15.3 ps (4 pads)
     - trunk step alone on tile run 10's routed database
   * - the same, in tile run 11's repair
     - +46.7 / +4.4 ps
     - +15.6 / -14.5 ps (2 pads)
     - tile run 11, post_route log

What the tools said
-------------------

::

   stage times (s): slice_views 57, synth 95, floorplan to detail_place 257, cts 296,
                    global_route 163, detail_route 4128
   synthesis:      standard cells 31,057, 3,954.2 um2 (tile run 10: 31,194, 3,968.3 um2)
   cts:            clock at SS: spine registers 570.9 mean, slice registers 539.4 to 546.8
                   clock at FF: spine registers 348.3 mean, slice registers 366.6 to 371.3
   global route:   Total 5944939 619514 10.42% 0 / 0 / 0
                   SS: setup WNS 10.0 TNS 0.0, hold WNS 2.8 TNS 0.0
                   FF: setup WNS 188.3 TNS 0.0, hold WNS -4.9 TNS -10.6
   detailed route: 18393 / 4199 / 3718 / 208 / 26 / 7 / 7 / 0 violations, 66 min, peak 20.7 GB
   post_route:     trunk before: spine registers 46.7 ps after the slices' registers at SS, 4.4 ps at FF
                   trunk pads ahead of the slices: 2
                   trunk after: spine registers 15.6 ps after the slices' registers at SS, -14.5 ps at FF
                   detailed route, pass 0 at 30%: Killed

Open
----

- The rest of the tile's stages, its sign-off and flat timing on a rebuilt tile; sign-off's
  rtl check has passed on a tile placed with the kept names (4563 of 4567 registers proved, the
  rest and all 966 macro inputs on random runs), not yet on a final one.
- The tile's router peaked at 20.7 GB in detailed routing, beside the slice's router (about
  15 GB), which fits in 47 GB. The repair's router was killed when a third and a fourth router
  (the slice's ``route_clean`` round and a slice ECO run, 13 and 17 GB) ran beside it: no more
  than two routers may run at once on this machine.
