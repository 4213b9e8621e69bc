Fireweed-FDP integration notes
==============================

Fireweed-FDP is a hard tile of six solver slices around a central spine, built in ASAP7 for
900 MHz. The accelerator carries twelve of these tiles on its network-on-chip and reaches each
through one 256-bit network port pair, an APB port and an interrupt. These notes give what the chip
must provide at the tile's edges and what we hand over. The ports, packets and registers are in the
interface note, and the outline, budgets and results so far are in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Functional
     - Scan shift
   * - ``clk``
     - north, at the head of the spine
     - 900 MHz (1.111 ns)
     - 100 MHz
   * - ``pclk``
     - west
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

- ``clk`` is the LPDDR5X-7200 data rate divided by eight. The tile takes the divided clock
  itself at its ``clk`` pin and has no divider or clock enable of its own.
- Our constraints carry 33 ps of setup and 8 ps of hold uncertainty on both clocks, and these
  must cover the chip clocks' jitter at our pins.
- No timing relation between ``clk`` and ``pclk`` is assumed. Every crossing is synchronized
  inside the tile.

Resets
------

- ``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted and released at any
  time. Both are synchronized inside the tile.
- ``rst_n`` must be held low for at least four ``clk`` cycles and ``presetn`` for at least 20 ns.
- Either can be used alone. ``rst_n`` clears the network ports and every batch but leaves the
  APB side, and ``presetn`` clears the APB side and leaves the batches. The interface note
  ("Resets") gives what is seen at the ports.
- No order between the two resets is required.

Network port
------------

The router sits across the neighbouring tile, so it takes most of the cycle.

- Input and output delays of 722 ps (65% of the period) are the router's share, and the tile
  keeps the remaining 389 ps.
- Both budgets count from the mean clock arrival at our port registers, not from our ``clk`` pin.
  The chip's clock tree must therefore balance the router's registers against that arrival,
  which is later than the ``clk`` pin by our clock insertion delay.
- Minimum input and output delays are 0 ps from the same reference.
- Our port registers arrive within 30 ps of their mean, and this spread is inside our 389 ps.
- Inputs are constrained as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as loaded by 5 fF.
- ``noc_in_ready`` and ``noc_out_valid`` come straight from registers. ``noc_out_valid`` does not
  depend on ``noc_out_ready``.
- The pins are on the north edge, centred on the spine, with ``noc_in_*`` to the west of ``clk``
  and ``noc_out_*`` to the east. Valid and ready are next to ``clk``, and data bit 0 is nearest
  to it.

APB and interrupt
-----------------

- APB and ``irq`` are on the west edge, with 4.5 ns of input and output delay against ``pclk``.
- ``irq`` is an active-high level from a ``pclk`` register.
- An access to a core register takes up to about ten ``pclk`` cycles, and the chip's APB
  interconnect must allow ``apb_pready`` to be held low that long.

Scan
----

- ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` are on the south edge at the foot of
  the spine. In functional use ``scan_en`` and ``scan_mode`` are held low.
- Every chain stays within one slice, within the spine's ``clk`` logic or within the ``pclk``
  domain, and holds at most 400 flops. ``scan_in`` and ``scan_out`` have one bit per chain. The
  chain count and the chain map are in the specification ("Scan").
- Shift runs at 100 MHz. The ``pclk`` chains shift on ``pclk`` and all others on ``clk``.
- ``scan_mode`` holds the reset synchronizers released and the clock gates open.
- ASAP7's scan flop has only an inverted output, so a chain can invert its data. The length and
  the inversion of every chain come with the chain map.

Power
-----

- The tile's supply is a mesh on M8 and M9, with M7 straps over the slices down to the slices'
  own M5 and M6 straps. The chip connects its bumps to our M9.
- We assume bumps in columns 50 um apart, placed symmetrically about the spine's centre line so
  that a column runs within 1 um of the centre line of each slice column. In each column VDD
  and VSS alternate every 25 um, so each rail has a bump every 50 um in both directions, VDD on
  rows 25 um above a multiple of 50 um and VSS on the multiples. Each bump feeds the M9 straps
  under a 16 um pad. A different bump map must be
  checked against our static drop before it is accepted.
- The static drop limit is 3% of the supply on each rail, counted from the bumps. We give 1% to
  the slices and 2% to the tile. The drop in the package and bumps is the chip's. With the
  assumed bumps the tile is within its share at placement, with estimated power (specification,
  "Power").
- Each SRAM is counted at 4 mW, 36 SRAMs in all.
- No power domains or retention are used. The whole tile is on one VDD and one VSS.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Scope
   * - GDS
     - tile with its slices, and the slice alone
   * - LEF
     - abstract of the tile and of the slice
   * - Liberty
     - timing model of the tile and of the slice at SS, TT and FF, each written with that corner
       alone
   * - netlist
     - gate-level Verilog of the tile and of the slice
   * - SPEF
     - parasitics of the routed tile and slice, one set since ASAP7 has one set of extraction
       rules
   * - SDC
     - one per mode (``func`` and ``shift``) for the tile and for the slice
   * - pin order
     - the network port's pins along the north edge, in order with their layer and position

The views of the base revision are built from the repository by the Makefile (``make
slice-final``, ``make tile-final``, or ``make signoff`` for both levels with sign-off). The ECO
revision is not yet built to GDS.

Still to be completed
---------------------

Both levels reach GDS through make. The slice is signed off. The tile's sign-off is open on its
rtl check alone, which we take to be the check's register pairing, since a lockstep simulation of
the RTL against the netlist finds no difference. Flat timing across the hierarchy still fails on
two slice boundary paths that the tile's sign-off, which times the slice by its model, passes.
The README and the run records give the figures. The following are also still open.

- The chain map with every chain's length and inversion, as a hand-off file.
- The network pin order file and a Makefile target that collects the hand-off views.
- The ECO revision, built on the routed base and signed off at slice and tile level.
