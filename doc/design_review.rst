Fireweed-FDP design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and worked only from
the requirements and the plan. Each finding below was shown with a concrete failing case, and the
plan was fixed before the RTL was written. The last column names the testbench run, model check or
flow run that covers the case. Slice runs are ``tb/fdp_slice_tb.sv +run=NAME``, tile runs are
``tb/fdp_tile_tb.sv +test=NAME``, numbered runs are flow runs recorded in ``runs/``, and "planned"
marks a test that is not written yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The row was written as ``-a V[i-1] + b V[i] - c V[i+1] = d[i]`` but solved with the
       recurrences for ``+a`` and ``+c``. Three nodes with a = c = 1, b = 4 and d = 1 gave
       (0.214, 0.143, 0.214) against the exact (0.357, 0.429, 0.357).
     - high
     - The system is stated in signed form with the textbook recurrences (specification,
       "System").
     - ``model/check_numerics.py``: three-node systems against exact fractions, one step against
       a dense float64 solve with a ≠ c in both directions, European puts and calls after 100
       steps against Black-Scholes
   * - DR-2
     - A put eliminates from node 255, where ``a`` and ``c`` change roles. Without the exchange,
       a = 1, b = 4, c = 2, d = (1, 2, 3) gave (0.521, 1.083, 1.292) against (0.875, 1.25,
       1.0625), and an at-the-money European put read 6.78 instead of 5.62 after 100 steps.
     - high
     - Both engines work in sweep order, and the coefficients are exchanged for puts
       (specification, "Sweep order").
     - - ``model/check_numerics.py`` (fails with ``--unswapped``): put steps against the dense
         solve, American puts against projected SOR
       - slice run ``call_put``
       - tile run ``options``
   * - DR-3
     - F held only the running batch's factors, so a slot's next batch began two to four phases
       after the last one ended (8,192 cycles, 2% of a 100-step batch).
     - medium
     - F words hold two batches in alternating halves, descriptors are double-buffered, and
       results stream out while the next batch's first step reads ``S`` (specification,
       "Batch turnaround").
     - - slice run ``turnaround``
       - tile run ``mixed`` (one slot runs 3, 2 and 3 steps, and neither turnaround loses a phase)
       - tile run ``workload`` (rate measured with turnarounds included)
   * - DR-4
     - With prices packed beside the factors, a put's first factor word (node 255) needed the last
       price of the packet, so the top had to buffer 8 kbit of prices (about 16,000 cells) or
       stall the input for 4,000 cycles a batch.
     - medium
     - Prices go straight to the slice's idle F half, and the factorization engine needs only the
       coefficients and the direction.
     - - slice run ``american`` (American put, prices in shuffled order)
       - tile run ``options`` (two packets loaded back to back into an idle tile, each packet's
         time from head to tail printed and held to the range of the interface note)
   * - DR-5
     - The identity rows at nodes 0 and 255 need ``m = 1`` and ``d = V``, which the batch
       constants do not give, and an 8-bit counter wrapped ``V[-1]`` to ``V[255]``. A European
       down-and-out call read 147.7 at node 255 instead of the held 200.
     - medium
     - The sequencer flags the first and last node, the stencil selects ``d = V`` there without a
       neighbour read, and the factorization writes identity rows.
     - - tile runs ``options`` (barriers at and beyond both grid edges, 1 step), ``specials`` (the
         same in the clean batches, 2 steps) and ``workload`` (the same over 32 steps)
       - slice run ``american``
       - the stencil-read assertions bound into the forward engine of both benches
         (``tb/fdp_slice_asserts.sv``), which hold every neighbour read to the adjacent node of
         its own sweep inside the grid. ``make test-stencil`` runs every run of both benches with
         them and shows them firing on two copies whose node address wraps from 0 to 255 and
         from 255 to 0. Sign-off's bench runs without them, because its design check refuses a
         bind.
   * - DR-6
     - A network packet had no framing sideband. ``noc_in_ready`` was still high on the edge where
       the logic reset, so a beat was taken and lost, and after reset the parser read the rest of
       the packet as a header.
     - high
     - Every beat carries its type, the receiver discards to the next head and sets
       ``ERROR.RESYNC``, and ``noc_in_ready`` and ``noc_out_valid`` are low by the reset edge.
     - - tile run ``reset_core`` (``rst_n`` at the first, second, a middle and the last beat of a
         batch and of a result packet, the next batch waiting at the port)
       - tile run ``malformed``
       - slice run ``reset``
   * - DR-7
     - A core-register access during ``rst_n`` never got its acknowledge, so ``apb_pready`` stayed
       low without limit. An acknowledge cut by reset was missed two times in three, and a request
       still high at release replayed a write into the reset core.
     - high
     - Each reset is synchronized into both domains and clears both halves of the handshake,
       accesses during core reset end at once with ``apb_pslverr``, and a new request waits for
       the acknowledge to be seen low.
     - - tile run ``reset_core`` (accesses while ``rst_n`` is held for 500 ``pclk`` cycles,
         ``rst_n`` swept across the handshake)
       - tile run ``reset_apb`` (``presetn`` of two ``pclk`` periods across core reads and writes,
         a core access at once after it)
       - both runs with the phase between the clocks set by ``+seed``
   * - DR-8
     - A monitoring field per option, ignored in the base, would be removed by synthesis, so the
       ECO would add 64 field flops and 32 counter flops, well over 150 cells.
     - high
     - The field is one per batch. The ECO adds 25 flops a slice and gates the knock-out select
       before its register, beside spare cells (specification, "Late change").
     - - ECO trial synthesis and placement (``make eco-trial``): 98 cells added, none of the
         base's moved with its cells locked, 124 (0.27%) with them free
       - ECO tile run ``eco_monitor`` and slice run ``monitor`` (``make eco-bench``: N = 1
         against the base, N = 16 at 1, 15, 17 and 33 steps, a different N in each slot), which
         fail on the base RTL
   * - DR-9
     - One factorization engine at 17 to 18 cycles a node (4,600 cycles a batch) needed batches
       of about 18 steps to feed 16 slots, and gave 0.25 node updates a cycle at one step.
     - medium
     - The engine interleaves four batches, and full rate is claimed for batches of 32 steps or
       more (specification, "Factorization throughput").
     - - tile run ``workload`` (32 steps, fails under 0.495 node updates per slice and cycle)
       - ``tests/throughput.sh`` (1, 2, 16 and 100 steps): full rate from 16 steps, limited by the
         input port at 1 and 2 (specification, "Measured rate")
   * - DR-10
     - At a sweep's first node the loop multiplied a zero factor by a register that could hold
       NaN from another option or batch, so ``0 × NaN`` poisoned an unrelated batch and
       ``max(NaN, g)`` returned a plausible ``g``.
     - medium
     - The product term is forced to ``+0`` by a registered select at the boundary nodes, and
       each batch has sticky invalid and overflow flags.
     - - slice run ``flags`` (NaN and infinite strikes, zero pivot, clean batches beside them)
       - tile run ``specials`` (special and clean 2-step batches in turn in each of two slots)
       - tile run ``workload`` (zero pivot, infinite strikes, a NaN option among three and stencil
         overflow, each beside a clean batch in the other slot)
   * - DR-11
     - With the engines in a band below the SRAM row, a slice at most about 101 um tall had a
       14 um band for about 1,100 um² of cells against 2,600 to 2,900 um² of engines, ports and
       descriptors.
     - high
     - The engines fill full-height columns between the SRAM pairs, and the slices stand in two
       rows on a vertical spine (specification, "Floorplan").
     - - slice runs 2 and 3 (``make slice-place``), which place the slice in the outline that its
         floorplan script derives, and tile run 1 (``make tile-place``), which places six slices
         and the spine in the tile outline (specification, "Floorplan")
       - ``scripts/check_floorplan.tcl`` (``make slice-check``), which holds the placed slice to
         its SRAM orientations, aspect, utilization, keep-outs, pin edge, routing layers and
         chains
       - the slice's placement report, with the density per column and channel and a global
         route for overflow

Second review
-------------

The fixed plan was reviewed again in the same way. Each case below is stated as found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A finished batch's results that could not leave within one phase, for example with
       ``noc_out_ready`` held low, were overwritten by the backward engine in the next phase.
     - high
     - The next phase waits until four cycles after the last result word (interface note,
       "Result stream").
     - - slice runs ``stall`` and ``held``
       - tile runs ``stall`` and ``backpressure``
   * - SR-2
     - For puts the factorization engine exchanged the coefficients but the slice used ``a``,
       ``c``, ``alpha`` and ``gamma`` as sent, so put prices were wrong.
     - high
     - The slice makes the same exchange for puts (specification, "Sweep order").
     - - slice run ``call_put``
       - tile run ``options``
   * - SR-3
     - With ``res_ready`` registered as an acknowledgement, words sent while the collector was full
       were lost or the stream stalled.
     - high
     - ``res_ready`` is a permission that the slice acts on two cycles later, and the collector
       takes every valid word.
     - - slice runs ``american``, ``flags`` and ``stall`` (random and held ``res_ready``)
       - tile run ``backpressure``
   * - SR-4
     - The first monitoring step was not defined, nor whether the payoff is clamped, so the model
       and the ECO could differ by one step.
     - medium
     - Fixed in the specification. Steps are numbered from 1 at maturity, the clamp applies on
       multiples of N and to the payoff, and the ECO revision is built so.
     - - tile run ``options`` (the base ignores monitoring fields 3, 5 and 15)
       - ECO tile run ``eco_monitor`` and slice runs ``monitor`` and ``period16`` against the
         reference model with the monitoring rule (``make eco-bench``), which fail on the base RTL
         (``make eco-bench-base``)
   * - SR-5
     - The network output budget of 389 ps did not include the tile's clock insertion delay.
     - medium
     - Port budgets count from the mean clock arrival over all of the spine's registers, which
       is how sign-off measures them, and sign-off times each port path with its register's own
       clock. Sign-off's clocks check holds every port register's clock arrival no further than
       5% of the period from that mean (55.6 ps for ``clk``). The port registers lie within
       41.4 ps of it (tile run 14) and 43.4 ps (tile run 17).
     - tile runs 14 and 17: sign-off's slack and clocks checks (port budgets and port-register
       spread)
