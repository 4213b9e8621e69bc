Tile run 8: the whole flow from a clean build folder, on views of the slice after its tree
=========================================================================================

Both levels were rebuilt from an empty build folder with make: the slice with
``make slice-final`` on 6 threads and, beside it, the tile with ``make tile-final
SLICE_VIEW_STAGE=cts TILE_SLICE_DEPEND=`` on 8 threads, on views written from the slice's
database after its clock tree (no routed slice existed yet). Flow scripts are those of commit
f399a8d. This record was written while both detailed routes were still running.

What the tools said
-------------------

::

   slice (rebuilt; same settings as slice run 7)
     global route: Total 1612274 551535 34.21% 0 / 0 / 0
                   SS: setup WNS 12.0 TNS 0.0, hold WNS 31.8 TNS 0.0
                   FF: setup WNS 192.6 TNS 0.0, hold WNS 8.1 TNS 0.0
     detailed route: 17602 / 2843 / 2342 / 51 / 9 / 9 / 0 violations, 2 h 15 min, peak 17.9 GB
   tile (slice views after the slice's tree)
     cts:  long leaves split: 9, with 20 leaf buffers
           pass 0: spine registers -221.8 ps after the slices' registers
           pass 0: spine branch padded with 17 buffers
           pass 1: offset after padding 4.1 ps
           network registers: 455 on 10 leaves, 15 pads, -0.1 ps before the spine's mean
           hold repair added 1179 cells
           SS: setup WNS 11.0 TNS 0.0, hold WNS 12.6 TNS 0.0
           FF: setup WNS 184.8 TNS 0.0, hold WNS 3.3 TNS 0.0
     global route: Total 5887848 667234 11.33% 0 / 0 / 0
           SS: setup WNS 11.4 TNS 0.0, hold WNS 18.0 TNS 0.0
           FF: setup WNS 183.6 TNS 0.0, hold WNS 3.3 TNS 0.0

Notes
-----

- The slice's global route gives exactly the figures of slice run 7. Its detailed route gives
  other pass counts and 511,345 vias against 511,507, so it does not repeat slice run 7's
  wires exactly; the cause was not looked into.
- The tile's placement and tree on views of the slice after its tree come out close to tile run
  7, which used the routed slice's views: 17 pads on the spine's branch against 14, and FF hold
  3.3 ps against 4.7 at global route.
- The tile built here is not the sign-off configuration, which takes the views of the final
  slice. Its placed picture is runs/fdp_tile_placed.png.
- The rtl check, run alone on this run's detailed placement (8 minutes), gives the same failure
  as tile run 7's final database: 2408 of 4512 registers and the slices' ``res_ready`` inputs.
  Its points list names ``u_dispatcher.prices_done[0]`` to ``[11]``,
  ``u_result_collector.header_valid[0]`` to ``[5]`` and ``res_ready[0]`` to ``[5]`` both as
  only in the RTL and only in the netlist, under the same names. The failure therefore comes
  before layout. Whether the netlist's function differs or the check's matching is at fault is
  not yet settled.
