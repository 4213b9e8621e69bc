Fireweed-FDP integration notes
==============================

Fireweed-FDP is a hard tile of six solver slices around a central spine, built in ASAP7 for
900 MHz. The accelerator carries twelve of these tiles on its network-on-chip and reaches each
through one 256-bit network port pair, an APB port and an interrupt. These notes give what the chip
must provide at the tile's edges and what we hand over. The ports, packets and registers are in the
interface note, and the outline, budgets and results so far are in the specification.

Figures below name the run they come from. The release databases are slice run 13 and tile run
14 (base) and slice ECO run 2 and tile ECO run 2, all from one ``make signoff`` on a clean
checkout; figures that name older runs were not measured again on them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Pin
     - ``func``
     - ``shift``
   * - ``clk``
     - LPDDR5X-7200 data rate divided by eight, from the chip
     - north edge, M5, at the head of the spine
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
   * - ``pclk``
     - the chip's APB clock
     - west edge, M4
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

- The tile has no clock divider. It builds its own trees from the two pins, with ICG clock gates
  inside the slices and the spine.
- Our constraints carry 33 ps of setup and 8 ps of hold uncertainty on both clocks in both modes.
  These must cover the chip clocks' jitter at our pins.
- No timing relation between ``clk`` and ``pclk`` is assumed. Every crossing is synchronized
  inside the tile and bounded by one ``clk`` period without clock latency.
- The mean clock arrival at the spine's registers, which the port budgets count from, is given
  below. The tile's timing models also carry the shortest and longest clock path from each clock
  pin.

.. list-table:: Mean clock arrival at the spine's registers (sign-off, tile run 14)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 525.0 ps
     - 394.8 ps
     - 323.1 ps
   * - ``pclk``
     - 136.8 ps
     - 105.2 ps
     - 88.8 ps

Resets
------

- ``rst_n`` (core) and ``presetn`` (APB) are active low, asynchronous, and enter the tile on the
  west edge. Each is synchronized by ``fdp_sync`` into both clock domains, so they may be
  asserted and released at any time.
- ``rst_n`` must be held low for at least four ``clk`` cycles and ``presetn`` for at least 20 ns
  (two ``pclk`` periods).
- No order between the two resets is required, and either can be used alone.
- Inside the tile the reset wires are bounded by 1,111 ps without clock latency and have no hold
  check. The chip needs no timing relation between a reset and either clock.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Logic
     - ``rst_n``
     - ``presetn``
   * - network ports, receiver, dispatcher, factorization engine, collector
     - reset
     - untouched
   * - every slice, with every queued and running batch
     - reset, batches lost
     - untouched
   * - core registers (``CTRL``, ``STATUS``, ``ERROR``, counters)
     - reset
     - untouched
   * - ``IRQ_EN`` and the ``irq`` register
     - untouched (``irq`` falls as ``ERROR`` clears)
     - reset
   * - request and acknowledge handshake
     - both halves cleared
     - both halves cleared
   * - APB access to a core register during the reset
     - completes in its access phase with ``apb_pslverr``, no effect
     - none completes

What is seen at the ports, including cut packets and cut accesses, is in the interface note
("Resets").

Port budgets
------------

The budgets below are those of ``constraints/fdp_tile.func.sdc`` and
``constraints/fdp_tile.shift.sdc``, held by sign-off's port entries in
``signoff/fdp_tile.toml`` and its limits. Every input is constrained as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded by 5 fF. Minimum delays are 0 ps throughout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the tile, ``func``
     - Outside the tile, ``shift``
   * - network
     - ``noc_*``
     - ``clk``
     - 722 ps (65%) in and out, 389 ps left inside
     - 6.5 ns (65%)
   * - APB and interrupt
     - ``apb_*``, ``irq``
     - ``pclk``
     - 4.5 ns in and out
     - 4.5 ns
   * - scan, ``clk`` chains
     - ``scan_in`` and ``scan_out`` bits 0 to 108
     - ``clk``
     - 111 ps (10%)
     - 5 ns (50%)
   * - scan, ``pclk`` chain
     - ``scan_in[109]``, ``scan_out[109]``
     - ``pclk``
     - 1 ns (10%)
     - 5 ns (50%)
   * - resets
     - ``rst_n``, ``presetn``
     - none
     - 1,111 ps inside, no hold check
     - as ``func``
   * - test controls
     - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

- Every budget counts from the mean clock arrival at the spine's registers of its clock (table
  above), not from the clock pin. The slices, which sign-off times by their models, take no part
  in that mean. The chip's clock tree must balance the router's registers against that arrival.
- The SDCs take the reference from sign-off's ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``), which
  they source. A chip-level SDC must replace those lines with its own clock reference.
- The spine's port registers arrive within 41.4 ps of their clock's mean (sign-off's port skew,
  tile run 14), inside the 389 ps that the network ports keep in the tile.
- ``noc_in_ready`` and ``noc_out_valid`` come straight from registers, and ``noc_out_valid`` does
  not depend on ``noc_out_ready``.
- An access to a core register has at most four wait states, and at most two more if it starts
  before the APB side leaves reset. The chip's APB interconnect must allow ``apb_pready`` to be
  held low that long. ``irq`` is an active-high level from a ``pclk`` register.

Network pin order
-----------------

The network pins and ``clk`` are on the north edge on M5, centred on the spine, with
``noc_in_*`` to the west of ``clk`` and ``noc_out_*`` to the east. Each pin is a 0.024 x
0.192 um shape whose centre lies 0.096 um south of the north edge. Pins stand 0.096 um apart,
with 30 gaps of 0.576 um where they step over an M5 strap column.

The full order, with each pin's bit, direction, layer and offset from the tile's north-west
corner, is ``doc/generated/fdp_tile_network_pins.csv``, read from the tile database by
``scripts/handoff/pin_order.tcl``. ``make handoff-check`` compares it with a fresh query of the
database and fails on any difference.

.. list-table:: North edge, west to east (tile run 10; ``make handoff-check`` finds the same order in tile run 14)
   :header-rows: 1

   * - Positions
     - Pins
     - Direction
     - x from the north-west corner
   * - 1 to 256
     - ``noc_in_data[255]`` to ``noc_in_data[0]``
     - in
     - 196.668 to 228.348 um
   * - 257
     - ``noc_in_valid``
     - in
     - 228.444 um
   * - 258
     - ``noc_in_ready``
     - out
     - 228.540 um
   * - 259
     - ``clk``
     - in
     - 228.636 um
   * - 260
     - ``noc_out_ready``
     - in
     - 228.732 um
   * - 261
     - ``noc_out_valid``
     - out
     - 228.828 um
   * - 262 to 517
     - ``noc_out_data[0]`` to ``noc_out_data[255]``
     - out
     - 228.924 to 260.604 um

APB, ``irq``, the resets and ``pclk`` are on the west edge on M4, 116.6 to 124.7 um south of
the north-west corner. The scan ports are on the south edge on M5 at the foot of the spine. The
east edge has no pins.

Scan
----

- In functional use ``scan_en`` and ``scan_mode`` are held low. Shift runs at 100 MHz with both
  high. The ``pclk`` chain shifts on ``pclk`` and all others on ``clk``.
- ``scan_mode`` holds the reset synchronizers released and the clock gates open.
- Bit ``16s + j`` of ``scan_in`` and ``scan_out`` is chain ``j`` of slice ``s``. The spine's
  ``clk`` chains follow, and the ``pclk`` chain comes last.
- ASAP7's scan flop has only an inverted output, so a chain with an odd number of flops delivers
  its stream inverted at ``scan_out``.

The chain map, with every chain's clock, length, inversion and first and last flop, is
``doc/generated/fdp_tile_scan_chains.csv``. It is traced by ``scripts/handoff/scan_chains.py``
through the scan inputs of the tile and slice databases, buffers, delay cells and inverters
included. It agrees with the scan shift simulation of slice run 13 and tile run 14 in every
chain's length and inversion, and ``make handoff-check`` compares it with a fresh trace.

.. list-table:: Chains (slice run 13, tile run 14)
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops each
     - Inverted at ``scan_out``
   * - 0 to 95
     - 16 in each slice: 12 of them
     - ``clk``
     - 336
     - no
   * - 0 to 95
     - 16 in each slice: the other 4
     - ``clk``
     - 337
     - yes
   * - 96 to 97
     - spine
     - ``clk``
     - 343
     - yes
   * - 98 to 108
     - spine
     - ``clk``
     - 342
     - no
   * - 109
     - spine
     - ``pclk``
     - 49
     - yes

The 110 chains hold 36,777 flops (36,927 in the ECO revision). Which chains of a slice are the
longer ones is in the chain map. The synchronizer stages are not on any chain.

Power
-----

- The tile's supply is a mesh of M8 (horizontal) and M9 (vertical) straps, 1.7 um wide, 1 um
  apart and every 5.4 um, with M7 straps over the slices down to the slices' own M6 supply
  pins. The M9 straps are the tile's supply pins (85 VDD and 86 VSS straps in the abstract).
- The chip connects its bumps to our M9. We assume bumps in ten columns 50 um apart, placed
  symmetrically about the spine's centre line, so that a column runs within 1 um of the centre
  line of each slice column. In each column VDD and VSS alternate every 25 um, VDD on rows
  25 um above a multiple of 50 um and VSS on the multiples, so each rail has 70 bumps. Each bump
  feeds the M9 straps under a 16 um pad.
- Sign-off feeds the grid at those straps: 210 VDD and 217 VSS points on M9 in
  ``signoff/fdp_tile.bumps.toml``, written from the tile's power grid by
  ``scripts/bump_sources.tcl`` (``make tile-bumps``). A different bump map must be run through
  that script and checked against our static drop before it is accepted.
- The static drop limit is 3% of the supply on each rail, counted from the bumps. We give 1% to
  the slices, from their M6 pins, and 2% to the tile, from the bumps to the slice pins. The drop
  in the package and bumps is the chip's.
- No power domains or retention are used. The whole tile is on one VDD and one VSS.

.. list-table:: Static drop at TT with the workload's power (sign-off and ``make own-ir-split``, slice run 13, tile run 14)
   :header-rows: 1

   * - Rail
     - Slice
     - Tile, bumps to slice pins
     - Together
     - Limit
   * - VDD
     - 0.243%
     - 1.466%
     - 1.709%
     - 3%
   * - VSS
     - 0.235%
     - 1.473%
     - 1.708%
     - 3%

The tile's share of 2% is met with 0.53 points to spare on VSS (tile run 14). These drops follow the power
estimate below and are estimates too.

Estimates
---------

The kit's SRAM (``fakeram_256x128``) has one timing and power view, at typical (0.7 V, 25 C).
It serves every corner, with a 10% derate on its own arcs, and each SRAM is counted at 4 mW on
top of the view's own power, 36 SRAMs in all. The following rest on it and are estimates.

- Timing to and from the SRAMs inside the slice at SS and FF. On slice run 13's final database
  (``scripts/sram_paths.tcl``: the flow's corner libraries and the final SPEF) the worst setup
  path from an SRAM output has +316.0 ps at SS and the worst into an SRAM input +637.3 ps. The
  worst hold path at FF ends at an SRAM input (``u_memory.u_f0.u_macro/wd_in[111]``, +3.4 ps),
  and it is the slice's worst hold path in sign-off too, so the slice's hold margin at FF rests
  on the SRAM's typical view. The slice's worst setup path (+2.4 ps at SS) does not pass an SRAM.
- Power: 57.6 mW a slice, 39.4 mW of it in its six SRAMs, and 350.5 mW for the tile, 345.3 mW
  of it in the slices (sign-off at TT on the workload, slice run 13 and tile run 14; the ECO
  revision 57.6 and 350.8 mW).
- The static drop figures above, which follow that power.

Hand-off views
--------------

``make handoff`` writes every view of one revision into one folder, each level in a folder of
its own (``HANDOFF_OUT``, by default ``build/handoff/base/fdp_slice`` and
``build/handoff/base/fdp_tile``). It reads the final databases of the revision as they stand
(``HANDOFF_REVISION=base``, the default, reads ``build/fdp_slice`` and ``build/fdp_tile``, and
``HANDOFF_REVISION=eco`` reads ``build/eco/fdp_slice`` and ``build/eco/fdp_tile``). It fails,
naming the file, when a final database, GDS, SPEF or netlist is missing or when a view was not
written. Nothing of it is committed, and each run writes every view again.

.. list-table::
   :header-rows: 1

   * - View
     - Files, for LEVEL ``fdp_slice`` and ``fdp_tile``
     - Written from
   * - GDS
     - ``LEVEL.gds``
     - the finished layout. The tile's GDS holds the slices' layout, and the SRAM cell is empty
       in both, since the kit ships no layout for it.
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib`` (late) and ``LEVEL_SS_min.lib``,
       ``LEVEL_TT_min.lib``, ``LEVEL_FF_min.lib`` (early)
     - ``write_timing_model`` with that corner's libraries alone, on the final SPEF, the tile's
       on the flat tile, then timed again with sign-off's derates ("Timing models and
       abstracts")
   * - netlist
     - ``LEVEL.v``
     - the finish stage's gate-level Verilog, without filler and tap cells
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the finish stage's extraction. ASAP7 has one set of extraction rules, so the three are
       the same file. On slice run 9 and tile run 10 it differed from sign-off's own extraction
       of each corner in its date line alone.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints of each mode
   * - pin order
     - ``fdp_tile_network_pins.csv``
     - the tile database, as in "Network pin order"
   * - chain map
     - ``fdp_tile_scan_chains.csv``
     - both databases, as in "Scan"

``SHA256SUMS`` in the folder lists every view. The slice's abstract and its models come from
the tile flow's own view script, the one that wrote the views on which the tile was built and
signed off, and its models are then timed again with the derates ("Timing models and
abstracts"). The tile flow and the tile's sign-off therefore time the slices on models whose
setup and hold values carry no derates. Flat timing across the hierarchy (``make
own-flat-timing``) times that boundary with sign-off's derates.

- ``make handoff-generated`` writes the committed pin order and chain map again from the
  revision's databases (``doc/generated``, with ``_eco`` in the names for the ECO revision).
- ``make handoff-check`` compares both committed files with a fresh query and fails on any
  difference. ``make handoff-check-tests`` shows it failing on a copy with two pins exchanged
  and on a copy with one chain's inversion flipped.

``make handoff`` writes 30 views of each revision. On slice run 17 with tile run 19, and on their
ECO revision, it took 53 minutes each, the two revisions side by side on 3 jobs each, most of it
in timing the flat tile again for its models and for the model check. On the same databases
``make handoff-check`` found every row of the committed pin orders and chain maps of both
revisions equal to a fresh query. It failed on their header lines alone, which name the database
that they were read from, since that query read the databases of another checkout.

Timing models and abstracts
---------------------------

Each model is written in a session with one corner loaded, from the level's functional SDC less
``set_driving_cell``, ``set_timing_derate`` and ``set_case_analysis``, so both modes' arcs are in
the one view. The tile's SDC also loses its two exceptions from ports. They bound the resets
without clock latency, which is the chip's rule as well ("Resets"), and the models give
``rst_n`` and ``presetn`` the ordinary setup and hold of the paths into their synchronizers.
The slice's model is written on its database, the tile's on the flat tile with every slice's
netlist and SPEF. A slice model takes its clock with no transition, so a tile model built on
slice models missed part of the slices' own clock latency inside the tile.

``write_timing_model`` sets the derates aside, writes one clock-to-output arc per edge, the late
one, for min and max analysis alike, and takes an output's load from its driving cell alone,
without the wire to the pin. Each model is therefore timed again in a session of its own, on the
hand-off netlists and SPEF (``scripts/handoff/model_ocv.tcl``):

- Each input's setup and hold value carries sign-off's OCV. With a zero input delay on each
  clock in turn, the change in the input's slack when the functional SDCs' derates are applied
  is added to the value, for each clock, edge and slew of the table. The value then holds the
  derated data path from the pin to the register and the derated clock latency to it.
- Each output's delay and transition tables are measured at the pin, at 0 to 160 fF beyond the
  pin's own capacitance: the late arrival and transition go into the late model
  (``LEVEL_CORNER.lib``), the early ones into the early model (``LEVEL_CORNER_min.lib``). Each
  output's max_capacitance is the load at which its late transition at the pin reaches 320 ps.

The user reads the late model for max analysis and the early one for min analysis, one corner a
session (``read_liberty -max fdp_tile_SS.lib`` and ``read_liberty -min fdp_tile_SS_min.lib`` in
OpenSTA), and applies the chip's own 5% OCV on cell and net delays
(``set_timing_derate -early -cell_delay -net_delay 0.95`` and ``-late`` with 1.05). Those derates
act on the models' clock-to-output arcs as on any cell. They do not act on the setup and hold
values, which already carry them, and no ``-cell_check`` derate may be applied. The shortest and
longest clock path given at each clock pin are the block's own, without derates.

``make handoff`` ends with the model check (``make handoff-models-check``). At each corner and
at each slew of the tables it times every port of each level twice: the level's flat netlist and
SPEF with sign-off's derates, and a wrapper around the level's late and early models with the
derates above. Both sides read the level's functional SDC as the model did, with ideal clocks so
that the port budgets are plain delays, and the SDC's load of 5 fF on every output. For the
tile, the flat netlist holds every slice's netlist and SPEF. The check fails on any port, edge
and slew at which a model's setup or hold slack is more than 0.05 ps above the flat netlist's,
or at which the flat netlist has a check and the model none. ``make handoff-models-check-tests``
shows it failing on the slice model that the tile flow writes for itself, which carries no
derates on its checks, and on a missing table.

The check passes on the views of both revisions at SS, TT and FF (slice run 17 with tile run 19,
slice ECO run 6 with tile ECO run 6, ``make handoff`` of commit 910caa6): no port, edge or slew
of either level reads more than 0.003 ps kinder than the flat netlist. ``rst_n`` and
``presetn`` have no input delay in the tile's SDC and so are untimed on both sides of the tile's
check. On the models written before, on the same databases, the check fails at every port
group that it times. The worst figures over the four slews are below. The network inputs read up to 40.1 ps
kinder in setup and 41.1 ps in hold at SS, and 24.0 and 24.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - Models written before
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - slice at SS
     - 29.9 ps (119.3 ps at ``scan_en``)
     - 30.7 ps
     - 2.8 ps
     - 27.6 ps
   * - slice at FF
     - 17.7 ps (86.1 ps at ``scan_en``)
     - 18.1 ps
     - 3.9 ps
     - 13.1 ps
   * - tile at SS
     - 49.2 ps
     - 65.7 ps
     - 37.5 ps
     - 50.3 ps
   * - tile at FF
     - 34.0 ps
     - 40.7 ps
     - 38.7 ps
     - 31.5 ps

- A model holds only arcs at the pins: setup and hold at each input, clock to output, and the
  shortest and longest clock path from each clock pin. Paths between registers inside the level
  are not in it and are signed off at that level.
- The models take the clock at their clock pins with no transition. The chip's clock transition
  at the pin adds to the delay of the block's first clock buffer, which the models do not carry,
  and the model check, which times both sides with the same ideal clock edge, does not measure
  it.
- Every slice port is registered next to its pin, so no SRAM arc reaches the slice's model.
- Each input's setup and hold is a table over the input's transition, from models written at
  5, 40, 160 and 320 ps of input slew. Every data input carries the library's max_transition of
  320 ps, so that the user's repair sees a slow pin. Outputs held constant have no arcs. The
  models carry no power.
- Flat timing across the hierarchy (``make own-flat-timing``) passes on slice run 12 with tile
  run 13 in both modes at SS and FF, with the same paths that failed on slice run 9 with tile
  run 10 now at +295.4 ps of setup (scan inputs into the slices) and +4.8 ps of hold at FF
  (slice outputs into the result collector). The tile's repair pads or unpads the clock trunk
  on the finished slice's views, so a top that rebalances the trunk must time it on them too.
- The slice's abstract blocks M1 to M6 whole and leaves M7 free, since a tile wire may cross a
  slice on M7 alone. Its signal pins are on M4 along the west edge and its supply pins on M6.
- The tile's abstract blocks M1 to M9 over all of the tile but a 0.744 um strip along the east
  edge. The chip reaches the tile only at its pins, with the supply on the M9 straps.
- Neither abstract carries antenna data.

ECO revision
------------

The ECO revision applies the knock-out clamp only on monitoring steps (specification, "Late
change"). It changes the slices alone, inside their frozen outlines.

- The tile's ports, pins and pin order are unchanged, and so are the slice's ports. The spine's
  netlist, placement and clock tree are frozen, as are the power grid and the bump feed points.
- The monitoring field ``k`` (the batch packet's first beat, ``w1`` bits 23:20, interface note
  "Batch packet") is read by the ECO revision and ignored by the base. ``k = 0`` gives the base
  revision's results bit for bit.
- No APB register changes, so no register tells the two revisions apart.
- Each slice gains 25 flops: a 4-bit field register in each of the four descriptor banks, a 4-bit
  step counter for each of the two slots and a monitoring bit in the backward engine's token.
  They join existing scan chains, so the chain map changes, and the ECO revision's own is
  written from its databases.
- The slice's views must be written again from the ECO slice. The tile's netlist, placement and
  wires are the base's: on the ECO slice's models no tile path fails (tile ECO run 1: setup
  +5.5 ps at SS and hold +0.8 ps at FF, the base's own worst paths), so the ECO stage changed no
  tile cell, and sign-off's frozen check holds the spine's netlist, placement and clock tree.
- The chain map differs in the slices' chains alone: their lengths (336 to 347 flops against
  336 or 337) and, where a chain gained an odd number of flops, its inversion (each scan flop
  inverts). ``doc/generated/fdp_tile_eco_scan_chains.csv`` is the ECO revision's. The pin order is
  the base's (``doc/generated/fdp_tile_eco_network_pins.csv``, the same rows).
