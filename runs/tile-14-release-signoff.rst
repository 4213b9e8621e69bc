Tile run 14: the tile of the release ``make signoff``
=====================================================

The tile of the third ``make signoff`` from a clean checkout (commit cffb884, empty build
folder, 8 threads), placed, given its tree and routed on the views of slice run 13 after its
tree while the slice was routed beside it, then taken through the repair on routed wires and
every later stage on the finished slice's views, with no stop and nothing done by hand.

What the tools said
-------------------

::

   stage times (s): slice_views 61, synth 91, floorplan to scan 114, global_place 206,
                    detail_place 23, cts 355, global_route 164, detail_route 3351,
                    slice_final_views 133, post_route 4314, flavour_swap 65, network_eco 91,
                    last_repair 2959, hold_swap 68, finish 38, final_report 84, stream 30
   post_route:     SS: setup WNS -7.2 TNS -16.4, hold WNS -4.1; FF: hold WNS -14.0 TNS -501.8
                   trunk before: spine registers 59.9 ps after the slices' registers at SS,
                                 22.5 ps at FF
                   trunk pads taken out ahead of the spine: 3 of 17
                   trunk after: spine registers 9.4 ps after the slices' registers at SS,
                                -9.5 ps at FF
                   cells new or moved: 269; nets to route again: 3191, 2591 of them beside
                   detailed route: attempt 1 stopped on DRT-1231 at 1 pin(s)
                                   (u_noc_tx.data\[121\]$_SDFF_PP0_/SE)
                                   attempt 2: 22671 / 8552 / 8190 / 4816 / 4547 / 4521 /
                                   4519 / 4516 ... 4516 violations (iterations 7 to 64 unchanged)
                   router markers: 4516
   flavour_swap:   SS: setup WNS -13.2 TNS -39.9; flavour swaps: 0
   network_eco:    0 inputs left short of 3.0 ps hold or 5.0 ps setup; nothing routed
   last_repair:    failing: 5 setup and 0 hold endpoints; nets named by router markers: 2212
                   repair: 1 resized, 1 buffer added
                   after repair: SS: setup WNS 5.1, hold WNS 16.6; FF: hold WNS 3.7
                   detailed route: 11077 / 1779 / 1300 / 150 / 28 / 20 / 7 / 5 ... 0
                   router markers: 0
   hold_swap:      FF: hold WNS 2.1; hold flavour swaps: 0
   final report (func):
                   SS: setup WNS 3.8 TNS 0.0, hold WNS 16.1 TNS 0.0
                   FF: setup WNS 204.2 TNS 0.0, hold WNS 2.1 TNS 0.0
                   clk at SS: insertion 525.0 mean, skew 82.5; 481 port registers within 35.0
                   slices at FF: registers at 323.6 to 342.5 against the spine's 323.1
                   clock-pin slew at SS: 59.8 at most
                   spine standard cells 33561, area 4630.7 um2; RVT 82.1%, LVT 17.8%, SLVT 0.1%
                   router markers after the last detailed routing: 0

Diagnosis
---------

- The tile does not repeat tile run 13 exactly, although every input is the same and the
  thread count pinned: the stage databases agree up to scan insertion, and global placement
  then differs by about 1 um of HPWL in 321,000 (its log is the same line for line; the
  legalized HPWL is 321,427.2 against 321,428.2 um). At 8 threads the tile's global placement
  is not exactly repeatable, while the slice's at 6 is. Everything after follows from that
  difference, and the figures stay within sign-off's 2% of tile run 13's record.
- The repair on routed wires' router stalled: from its 7th iteration to its 64th it held 4,516
  markers and spent no time on them, and the stage ended with them (mostly M2 and M3 shorts and
  spacing). The network ECO found nothing to change and routed nothing. The last repair stage
  routes again every net that a router marker names (2,212), and its router ended at 0 markers
  after 10 iterations. So that stage, added in tile run 13 for the last timing misses, also
  closes routing here. The same stall was not seen in tile run 13, whose repair ended at 4
  markers.
- DRT-1231 on a scan flop's enable pin in ``u_noc_tx`` stopped the first routing attempt again
  (another bit than in tile run 13); the retry destroyed the five nets of that cell and routed.
- Hold at FF ends at +2.1 ps in the flow (sign-off below). The slices' registers are clocked
  0.5 to 19.4 ps after the spine's at FF and 1.2 to 20.0 ps before them at SS, after three of
  the trunk's 17 pads came out.

Sign-off
--------

::

   signoff run signoff/fdp_tile.toml (7 cores, 36 min, beside the ECO tile's):
   SIGNOFF PASS fdp_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   setup +3.8 ps at SS, hold +2.5 ps at FF, 350.5 mW, drop 1.466% VDD and 1.473% VSS,
   wire 368,078 um, port registers within 41.4 ps of the mean; record 20 of 20 against
   tile run 13's rows

Own checks on it with slice run 13: flat timing passes (func: setup +2.4 ps at SS, hold +2.5 ps
at FF, slices into the spine +12.1 ps of hold at FF, scan into the slices +303.3 ps of setup at
SS), and the drop split gives 1.709% VDD and 1.708% VSS together.
