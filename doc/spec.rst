Fireweed-FDP specification
==========================

Fireweed-FDP is one tile of an option-pricing accelerator. It prices batches of four American or
barrier options on one underlying by Crank-Nicolson time stepping on a 256-node log-price grid
in FP32. Solver slices do the time stepping, and a spine between two rows of slices holds the
network ports, the dispatcher, the factorization engine, the result collector and the APB
register block. The tile is built in ASAP7 at 900 MHz and closed hierarchically, with the slice
hardened once and placed ``SLICES`` times.

What is seen at the ports is given in the interface note. This note gives the arithmetic, the
schedule, the units, the floorplan and the clocking behind it.

Numerics
--------

System
~~~~~~

Each time step solves, for every option, the tridiagonal system

.. math::

   a V_{i-1} + b V_i + c V_{i+1} = d_i, \qquad
   d_i = \alpha V^{old}_{i-1} + \beta V^{old}_i + \gamma V^{old}_{i+1}

for nodes 1 to 254. Nodes 0 and 255 are boundary rows: their row is the identity and ``d = V``,
so they keep the value they start the step with. The six coefficients are constant for a batch
and signed (``a`` and ``c`` are negative for Crank-Nicolson).

Sweep order
~~~~~~~~~~~

Both engines work in sweep order ``k`` = 0 to 255, mapped to a node address by ``i = k`` for
calls and ``i = 255 - k`` for puts. In sweep order every batch is a call: for a put the
coefficients are exchanged, ``a' = c``, ``c' = a``, ``alpha' = gamma``, ``gamma' = alpha``, and
``a' = a``, ``c' = c``, ``alpha' = alpha``, ``gamma' = gamma`` for a call. The factorization
engine and the slice make the same exchange. Elimination runs from ``k = 0`` up, and
back-substitution from ``k = 255`` down, so for a put the projected sweep meets the exercise
region first and the projection is exact (Brennan and Schwartz).

Arithmetic
~~~~~~~~~~

Values are IEEE 754 binary32. Every operation below is defined on exact values and rounded once:

1. An input whose exponent field is 0 (zero or subnormal) is taken as a zero of its sign.
2. The exact result is rounded to 24 significant bits, to nearest with ties to even, with no
   limit on the exponent.
3. If the rounded magnitude is below ``2^-126`` the result is a zero of the exact result's sign.
   If it is ``2^128`` or more the result is an infinity of that sign.
4. A result that is NaN is always ``0x7FC00000``. An exact zero sum takes the sign that IEEE 754
   gives under round to nearest (``+0`` unless both addends are ``-0``).

The operations are:

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
   * - ``mul(x, y)``
     - ``x * y``; ``0 * inf`` is NaN
   * - ``add(x, y)``
     - ``x + y``; ``inf - inf`` is NaN; ``sub(x, y)`` is ``add(x, -y)``
   * - ``fms(x, y, z)``
     - ``x - y * z`` rounded once; NaN if any input is NaN, if ``y * z`` is ``0 * inf``, or if
       ``x`` and ``y * z`` are infinities of the same sign
   * - ``rcp(x)``
     - ``1 / x`` correctly rounded; ``rcp(±0) = ±inf``, ``rcp(±inf) = ±0``
   * - ``max(x, y)``
     - NaN if either is NaN, else ``y`` if ``y > x``, else ``x`` (so ``max(-0, +0) = -0``)

Negation flips the sign bit and never rounds.

Factorization
~~~~~~~~~~~~~

For each batch the factorization engine computes, in sweep order,

- ``m[0] = 1`` and ``m[255] = 1`` (identity rows);
- ``q[0] = +0``;
- for ``k`` = 1 to 254: ``m[k] = rcp(fms(b, a', q[k-1]))`` and ``q[k] = mul(c', m[k])``.

``q`` is the factor ``c'`` of textbook Thomas, kept only inside the engine. Each ``m[k]`` goes to
address ``i(k)``. The batch's factorization flags are set if any ``m[k]`` is a NaN (invalid) or
an infinity (overflow).

Payoff and exercise value
~~~~~~~~~~~~~~~~~~~~~~~~~

For option ``o`` with strike ``K`` at node address ``i`` with price ``S = S[i]``:

- exercise value ``g = sub(S, K)`` for calls and ``g = sub(K, S)`` for puts;
- payoff ``P = max(g, +0)``, then ``+0`` if the node is knocked out.

The payoff is the starting vector ``V^{old}`` of step 1 for every option. The knock-out test is
given with the option word in the interface note.

One step
~~~~~~~~

For each option, with ``V^{old}`` the previous step's result (or the payoff) and all indices in
sweep order, a step computes:

1. stencil: ``d[k] = V^{old}[k]`` for ``k`` = 0 and 255, and otherwise
   ``d[k] = add(add(mul(alpha', V^{old}[k-1]), mul(beta, V^{old}[k])), mul(gamma', V^{old}[k+1]))``;
2. forward products: ``t[k] = mul(m[k], d[k])`` and ``e[k] = mul(a', m[k])``;
3. forward recurrence: ``r[k] = fms(t[k], e[k], r[k-1])`` for ``k`` = 1 to 254, and
   ``r[k] = fms(t[k], +0, +0)`` (that is, ``t[k]``) for ``k`` = 0 and 255;
4. backward products: ``h[k] = mul(c', m[k])``;
5. backward recurrence, for ``k`` = 255 down to 0: ``u[k] = fms(r[k], h[k], V[k+1])`` for ``k`` = 1
   to 254, and ``u[k] = fms(r[k], +0, +0)`` for ``k`` = 0 and 255;
6. projection: ``w[k] = max(u[k], g[k])`` for American options and ``w[k] = u[k]`` for European;
7. clamp: ``V[k] = +0`` if node ``i(k)`` is knocked out and the step is a monitoring step, else
   ``w[k]``.

In the base revision every step is a monitoring step. In the ECO revision step ``s`` is a
monitoring step when ``s`` is a multiple of ``N``, as the interface note gives.

At the boundary nodes both operands of the product are replaced by ``+0`` by a registered select,
so a NaN or infinity left in a loop register by another option or batch cannot reach the result.
The boundary stencil is made by the same kind of select, and no read leaves the grid.

Flags
~~~~~

A batch's invalid flag is set if any ``P``, ``r[k]`` or ``w[k]`` of any option and step is a NaN,
or its factorization invalid flag is set. Its overflow flag is set if any of them is an infinity,
or its factorization overflow flag is set. The flags are sticky for the batch, go out in its
result packet and set the ``ERROR`` register's bits.

Throughput and schedule
-----------------------

Phases and pairs
~~~~~~~~~~~~~~~~

A slice holds two batches, one in each of its two slots, and each slot has its own V, D and F
macros. The slice runs in phases. In every phase the forward engine sweeps one slot while the
backward engine sweeps the other, and at the next phase they change slots (interface note,
"Schedule"). One time step of a batch is a forward phase followed by a backward phase.

Within a phase an engine takes the batch's options in two pairs, options 0 and 1 and then
options 2 and 3, in the same order in both passes. It alternates between the two options of the
pair and accepts a node every other cycle, so each option's recurrence has exactly four cycles
from one node to the next. Interleaving independent options to cover the arithmetic latency
follows *Exploring Reconfigurable Architectures for Explicit Finite Difference Option Pricing
Models*, section 4. The loop length is tied to the batch format of four options in two pairs,
so the pipelines are cut around the four cycles and never lengthen them.

Because both passes use the same pair order, an engine never reads a pair's field of a V or D
word before the other engine has finished writing it. Only the other pair's merge into the same
word can still be in flight.

.. list-table:: Node update rate
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - pair
     - 256 nodes at four cycles each
     - 1,024 cycles
   * - phase
     - two pairs
     - 2,048 cycles
   * - time step of one batch
     - a forward and a backward phase over 4 options and 256 nodes
     - 1,024 node updates in 4,096 cycles
   * - slice
     - both slots take a step in the same 4,096 cycles
     - 0.5 node updates a cycle
   * - tile of six slices
     - 6 × 0.5
     - 3 node updates a cycle, 2.7 × 10\ :sup:`9` a second at 900 MHz

The tile's rate scales with ``SLICES``. The workload run of the top-level testbench prints
``FIGURE node_updates_per_kcycle`` and ``FIGURE slices``, and sign-off requires at least 0.495
node updates per slice per cycle (1% under the schedule) over a stream of batches of 32 steps or
more, with every slot fed, turnarounds included and only the first fill and the last drain left
out.

Batch turnaround
~~~~~~~~~~~~~~~~

A batch's successor in the same slot is loaded while the batch runs, so a turnaround costs no
phase.

- Each F word holds ``m`` and ``S`` for two batches, in two halves that alternate from batch to
  batch. The successor's prices and factors are written into the idle half by
  read-modify-write.
- The descriptor registers are double-buffered per slot in the same way, in two banks that
  alternate with the F halves.
- The start load commits the successor, which is then ready for any phase that begins 16 or
  more cycles later.
- A batch finishes at the end of its last backward phase. The next phase is a forward phase for
  the same slot, and the successor begins in it.
- The successor's first step reads its payoff from ``S``, not from V. V still holds the finished
  batch's results, which stream out during this phase, and the backward engine writes that V
  again only in the phase after.

Result stream and phase stretch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A finished batch leaves as a stream of 1,025 words that starts 64 cycles into the phase and
moves at most one word a cycle (interface note, "Result stream"). With ``res_ready`` held high it
ends 1,089 cycles into the phase. If the collector holds it back, the next phase begins only
four cycles after the last word, and both slots' schedules wait with it. Without this rule the
backward engine would overwrite results that had not yet left.

The collector sends one result packet at a time, and a packet is fed by one 32-bit stream, so it
holds the output port for at least 1,025 cycles. Two slices that finish in the same phase need
64 + 2 × 1,025 = 2,114 cycles of stream time, which stretches the second one's phase by about 70
cycles. Four that finish together stretch the last one's phase by about 2,100 cycles. A stretch
moves only that slice's later phases.

Factorization throughput
~~~~~~~~~~~~~~~~~~~~~~~~

The factorization loop runs ``fms``, ``rcp`` and ``mul`` in 3, 9 and 2 cycles, 14 cycles a node,
so one batch takes 3,584 cycles. The engine interleaves four batches on the one pipeline and so
delivers a batch about every 900 cycles.

With ``K`` steps a batch holds its slot for ``2K`` phases, and the 12 slots of six slices need
a new batch every 4,096 ``K`` / 12 cycles on average, about 341 ``K``. Besides its share of the
factorization engine, a batch holds the input port for 1,024 to 2,048 cycles, because its
256 prices go to one slice and share that slice's one load every four cycles with factors. It
also holds the output port for at least 1,025 cycles. The tile can therefore stay fed in steady
state from about six steps.

Full rate also needs every successor loaded before its slot's batch ends. A batch of 32 steps runs
for 131,072 cycles. Even if all 12 slots needed successors at once, the finished batches' results
would leave and the 12 successors would pass the input port and the factorization engine in at most
about 27,000 cycles. At 32 steps each shared unit is busy less than a fifth of the time, so we
claim three node updates per cycle for batches of 32 steps or more.

Measured rate
~~~~~~~~~~~~~

The tile bench measures the rate of the six-slice tile with ``tests/throughput.sh``. At each step
count it sends a stream of six batches per slot as fast as the tile takes them and leaves out the
first fill and the last drain. A turnaround is the time by which a slot's next result comes later
than ``2K`` phases after the one before.

.. list-table:: Rate by step count (tile bench)
   :header-rows: 1

   * - Steps
     - Node updates per 1,000 cycles
     - Turnaround, mean and max (cycles)
   * - 1
     - 523.8
     - 4,429 and 12,289
   * - 2
     - 1,138.0
     - 468 and 5,131
   * - 16
     - 3,000.0
     - 0 and 4
   * - 100
     - 3,000.0
     - 0 and 1

At 1 and 2 steps the input port limits the rate. From 16 steps the tile runs at full rate. The
workload run, with 32-step batches on every slot and the turnarounds included, prints 2,999.9
node updates per 1,000 cycles.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - sequencer
     - slot state, phase and pair order, node and step counters, first and last node flags,
       sweep direction, knock-out selects registered a stage ahead of the loop
   * - forward engine
     - payoff, stencil, product ``t``, merge into D
   * - backward engine
     - exercise value, knock-out select, merge into V
   * - shared arithmetic
     - one fused multiply-subtract for both recurrences, products ``e`` and ``h``, exercise sums,
       projection and clamp
   * - memory interface
     - six ``fdp_sram`` wrappers, slot multiplexers, read-modify-write merges
   * - load port
     - ``ld_*`` pin registers, descriptor banks (two per slot), writes into the idle F half
   * - result port
     - streams a finished slot's V on ``res_*``, drives ``sts_free``

Every macro is a ``fakeram_256x128`` (single port, one access a cycle, one-cycle read, no write
mask) addressed by node address. V and D words hold one node of all four options, option ``o``
in bits ``32o+31`` to ``32o``.

.. list-table:: Memories and their accesses in any four cycles
   :header-rows: 1

   * - Macro
     - Contents
     - Forward-swept slot
     - Backward-swept slot
   * - V0, V1
     - solution vector of slot 0 or 1
     - 1 read for the stencil, or 1 read for the result stream
     - 1 read and 1 write (merge)
   * - D0, D1
     - forward-pass vector ``r`` of slot 0 or 1
     - 1 read and 1 write (merge)
     - 1 read
   * - F0, F1
     - ``m`` (lower 32 bits) and ``S`` (upper 32 bits) in each 64-bit half, half ``h`` in bits
       ``64h+63`` to ``64h``
     - 1 read, and 1 read and 1 write for a load
     - 1 read, and 1 read and 1 write for a load

An engine handles two options of a four-option word, so its writes merge by read-modify-write.
The result stream reads the V of a slot whose new batch takes its payoff from ``S``, so it never
meets a stencil read. In mid-phase V and D see at most two accesses in four cycles and F three.
At a phase boundary the outgoing engine's last merges overlap the incoming engine's first reads,
and a macro then sees three. Every macro keeps at least one free cycle in four.

A slice takes at most one load every four cycles, which leaves room for the read-modify-write in
F. A batch needs 517 loads (four descriptor words, 256 prices, 256 factors and the start load),
so loading a slot takes at least 2,068 cycles. In practice the factors set the pace, at one a
loop period for a given batch, and the prices go in between.

The kit's SRAM model ORs writes, so every simulation uses the corrected model in ``tb/models``.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - network receive
     - pin register and two-beat input queue at the north edge, beat types, packet parser,
       discard to the next head
   * - dispatcher
     - slot choice in the order of the interface note, tags per slot, descriptor and price
       loads, factorization start, start load with the factorization flags
   * - factorization engine
     - ``m`` for every node by ``fms``, ``rcp`` and ``mul``, up to four batches interleaved,
       factor loads
   * - load bus
     - ``ld_*`` from the dispatcher and the factorization engine to every slice
   * - result collector
     - ``res_*`` of every slice, packet assembly, one packet at a time
   * - network transmit
     - output register at the north pins
   * - APB register block
     - ``pclk`` domain, local registers, handshake to the core registers, ``irq``
   * - reset and test
     - reset synchronizers and reset pipeline, ``scan_mode`` on resets and clock gates

The factorization engine needs only ``b``, ``a'``, ``c'`` and the direction, so it starts when
the batch is given a slot, which needs ``CTRL.HOLD`` clear, a free slot and a free engine
context.
Prices go from the network straight to the slice, and the top holds no price buffer.

Load bus
~~~~~~~~

The dispatcher and the factorization engine share one bus (``ld_slot``, ``ld_kind``,
``ld_addr`` and ``ld_data``, 139 bits) that fans out to every slice, and each slice has its own
``ld_valid``. The bus is registered at the centre of the spine, again at a repeater register in
each half, and again at each slice's pin registers, so no segment is longer than about 100 um
and each repeater drives the pins of half the slices. The bus carries one load a cycle, and the
dispatcher keeps every slice's loads four cycles apart.

Result collector
~~~~~~~~~~~~~~~~

A slice that is not streaming gets one permission at a time, so the next word it sends is the
header of its next stream, which the collector holds. The collector takes the held headers in
round-robin order and sends one packet at a time. For the slice whose packet is being sent it
keeps ``res_ready`` high only while its queue of six words can take every word in flight (the
two cycles of the result rule and the spine's register stages), and it takes every word that
arrives valid. It packs seven words to a beat, and a packet runs to its tail once it has
started.

The slice's stream header carries only the slot and the flags, so the dispatcher keeps two tags
per slot, of the batch whose results come next and of the batch after it. A slot takes a new
batch only while it holds no batch, or one batch that has begun to run, as the interface note
gives ("Batches, slots and ordering"). A slot's next batch is therefore loaded only once the
results of the batch before the running one have left, which costs nothing at 32 steps or more.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - north edge
     - 1.111 ns
     - 10 ns
   * - ``pclk``
     - west edge
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks in both modes. The slow
corner is ASAP7 SS (0.63 V, 100 C), the fast corner FF and the typical TT.

Every crossing between ``clk`` and ``pclk`` passes an ``fdp_sync`` two-flop synchronizer, or is a
bus held steady by the handshake that such a synchronizer qualifies. These paths are bounded by
``set_max_delay`` of one ``clk`` period without clock latency, and their hold checks are
removed.

Resets
~~~~~~

- ``rst_n`` and ``presetn`` are asynchronous, active low, and each is synchronized by
  ``fdp_sync`` into both clock domains. Every other register resets synchronously, because no
  ASAP7 scan flop has an asynchronous reset.
- ``rst_n`` must be low for at least four ``clk`` cycles (interface note, "Resets"). A pulse that
  short can pass the ``pclk`` synchronizer unseen, and the core half's rule in "APB handshake"
  then still refuses any request left from before it.
- ``presetn`` must be low for at least 20 ns (two ``pclk`` periods), so that the ``pclk``
  synchronizer is sure to see it.
- In ``clk`` the synchronized ``rst_n`` passes one more register, whose output resets the spine
  logic. The reset goes on to the slices through the load bus's centre and repeater registers
  and the slices' pin registers, so a slice enters and leaves reset three cycles after the
  spine, in step with the loads.
- The registers behind ``noc_in_ready`` and ``noc_out_valid`` take the synchronizer's output
  directly, so they enter reset a cycle ahead of the logic behind them and leave it together
  with that logic. No beat therefore moves on the edge where the logic enters reset.
- The spine's copy of ``sts_free`` is low in reset, so the dispatcher loads no slice before the
  slice itself reports a free slot.
- In ``pclk`` the synchronized ``presetn`` resets ``IRQ_EN``, the ``irq`` register and the APB
  half of the handshake, and holds ``apb_pready`` low. The synchronized ``rst_n`` tells the APB
  half that the core is in reset and clears that half of the handshake.
- In ``clk`` the synchronized ``presetn`` clears the core half of the handshake and nothing else.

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

What is seen at the ports, including cut packets and cut accesses, is given in the interface
note ("Resets").

APB handshake
~~~~~~~~~~~~~

Local registers answer with no wait state. An access to a core register uses a four-phase
handshake.

1. The APB half holds the address, write data and direction and raises the request.
2. The core half sees the request through ``fdp_sync``, performs the access in one ``clk``
   cycle, holds the read data and raises the acknowledge.
3. The APB half sees the acknowledge through ``fdp_sync``, completes the access with
   ``apb_pready`` and lowers the request.
4. The core half sees the request low and lowers the acknowledge.

A new request waits until the APB half has seen the acknowledge low, after an access and after
either reset. After either reset the core half serves a request only once it has seen the
request low, so a request still high from before the reset is acknowledged with an error and
not performed. While the synchronized ``rst_n`` shows the core in reset, an access to a core
register completes in its access phase with ``apb_pslverr`` and no effect. A read cut by a reset
is dropped, and a write cut by ``rst_n`` leaves no trace because the core reset clears every core
register. A write cut by ``presetn`` is performed if the core half took the request before the
reset reached that half, which the bus cannot show.

Modes and clock gates
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``constraints/fdp_slice.func.sdc``, ``constraints/fdp_tile.func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``constraints/fdp_slice.shift.sdc``, ``constraints/fdp_tile.shift.sdc``

``scan_mode`` holds every reset synchronizer's output released. The test enable of every clock gate
is ``scan_en`` or ``scan_mode``, so all gates are open in shift and in test mode. Clock gates are
ICG cells behind ``fdp_clock_gate``. The slice has 20, one for each engine, the shared arithmetic
and the result port, and one for every word of its four descriptor banks. The SRAMs are idled by
``ce_in`` and are not gated.

Scan
----

- Every flop except the synchronizer stages is a scan flop.
- A chain stays within one slice, within the spine's ``clk`` logic, or within the ``pclk``
  domain, so no chain crosses a block boundary or mixes clocks.
- A chain holds at most 400 flops. The spare places take the flops that the late change adds
  to existing chains.
- Each level declares its chain count as ``SCAN_CHAINS``. The slice has 16 chains of 337 flops
  each (slice run 2). The spine has 13 ``clk`` chains for its 4,451 ``clk`` scan flops and one
  ``pclk`` chain (tile run 1).
- The tile's ``SCAN_CHAINS`` is ``SLICES × 16 + 14``, so 6 × 16 + 13 + 1 = 110 ports each way.
  Bit ``16s + j`` of its ``scan_in`` and ``scan_out`` is chain ``j`` of slice ``s``. The spine's
  ``clk`` chains follow, and the ``pclk`` chain comes last.
- The tile's scan ports are on the south edge at the foot of the spine. Their wires run along the
  spine to the slices' pins without registers, since shift runs at 10 ns.
- The ``pclk`` chains shift on ``pclk`` and the others on ``clk``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
     - Clock
   * - ``noc_*``
     - 722 ps (65%)
     - 389 ps
     - ``clk``
   * - ``apb_*``, ``irq``
     - 4.5 ns
     - 5.5 ns
     - ``pclk``
   * - slice ports
     - 667 ps (60%)
     - 444 ps (40%)
     - ``clk``

Every port budget counts from the mean arrival of its clock over all of the block's own
registers, which is how sign-off measures it. At the tile these are the spine's registers, and
the slices take no part in the mean (integration notes, "Port budgets"). The block's own clock
insertion delay is therefore not part of the inside budget. What is part of it is how far each
port register's clock lies from that mean, and sign-off times every port path with its
register's own clock. Sign-off's clocks check requires, at every corner, that every register on
a port path sees its clock no further from that mean than 5% of the period, which is 55.6 ps for
``clk``. In tile run 14 the tile's port registers lie within 41.4 ps of their clock's mean, and
in tile run 17 within 43.4 ps.

- The network router sits across the neighbouring tile and takes 722 ps of the 1,111 ps period.
  That leaves 389 ps inside the tile for the path and the port register's clock offset from the
  mean. Each ``noc_in_*`` input goes to a register within about 40 um of its pin, and
  each ``noc_*`` output comes straight from a register. ``noc_in_ready`` is registered, and the
  two-beat queue behind the pin register absorbs the beats that can arrive after it falls.
- The network inputs are also where hold at FF binds. The input delay counts from a reference
  register near the mean, no clock pessimism is removed between that register's clock path and the
  port register's, and the 5% derates act on the two in opposite directions. Hold repair fixes
  every path with its longest delay cell (HB4xp67), which on a network input sits near the pin and
  drives the wire to the input buffer, 147 ps at SS for 47 ps at FF. After each hold repair the
  tile flow steps every delay cell on a network input down to the shortest (HB1xp67 to HB3xp67)
  that keeps 10 ps of hold on the flow's estimate. On the routed database the network ECO stage
  (see "Repair after routing") then sizes each input's delay cell once more on the extracted
  wires.
- The APB ports and ``irq`` have 4.5 ns outside against ``pclk``, and ``irq`` comes from a
  ``pclk`` register.
- The slice keeps 444 ps inside, which is ample because every slice port is registered next to
  its pin. The 667 ps outside cover the spine register, buffering and up to 200 um of wire. The
  tile's clock tree must reach each slice's clock pin early by the slice's own insertion delay,
  taken from the slice's timing model.

Register to register
~~~~~~~~~~~~~~~~~~~~

At SS with 5% OCV the budget for one register-to-register path is derived as follows.

- The period of 1,111 ps less 33 ps of setup uncertainty leaves 1,078 ps.
- The 5% derate on the clock branches that launch and capture do not share costs about 17 ps,
  for about 170 ps of such branches (estimate), which leaves 1,061 ps.
- The 5% late derate on the data path leaves 1,061 / 1.05, about 1,010 ps of nominal delay for
  clock-to-output, logic, wires and setup.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must come within 5%
of the period (56 ps) before a floorplan is taken to routing. Long paths are fixed in the RTL
while that is cheap. Both levels meet setup after placement, with an ideal clock; the table
below is from those runs, and the routed figures are in the run records.

Clock trees
~~~~~~~~~~~

- Slice: the tree builder's tree with the SRAMs' clock pins on the register tree, wires
  estimated on M5. Slice run 8 reaches 347.8 ps of mean insertion at SS, with 109.8 ps of skew
  and the 187 port registers within 37.1 ps of their mean.
- Tile: the slices' clock pins are taken off the root ahead of the tree builder and get a trunk
  of their own down the spine's centre line (a root buffer at the head of the spine, repeaters
  every 120 um or so, a centre buffer and one buffer a level of slices). Levels are padded to
  the latest, and then either branch is padded until the spine's registers see the clock when
  the slices' own registers do, by the slices' timing models at SS and FF. The network port
  registers get a branch of their own from the end of that padding.
- The tree builder can hang a small gated branch on one long leaf net along the spine: in tile
  run 6 six result-queue registers sat on a leaf 92 um tall and saw 89.6 ps of clock slew at TT
  against 60 ps. From tile run 7 on, every leaf net whose driver and sinks spread over more than
  50 um is cut into runs of at most 40 um, each with a leaf buffer of its own.

.. list-table:: Setup slack at SS after placement
   :header-rows: 1

   * - Level and paths
     - Run
     - WNS
   * - slice, all paths
     - slice run 2
     - +48.0 ps
   * - slice, all paths, with the stage checks
     - slice run 3
     - +46.2 ps
   * - tile, register to register (the factorization engine's ``fms`` and multiplier)
     - tile run 1
     - +2.2 ps
   * - tile, network outputs
     - tile run 1
     - +74 ps
   * - tile, network inputs
     - tile run 1
     - +208 ps
   * - tile, load bus
     - tile run 1
     - +548 ps
   * - tile, result streams
     - tile run 1
     - +658 ps

Repair after routing
~~~~~~~~~~~~~~~~~~~~

- At both levels the routed database is extracted in a session of its own, and the
  ``post_route`` stage repairs slew, setup and hold on those wires: new and moved cells are
  legalized, the nets beside them are routed again, and the detailed router runs once more
  (again with the wires of a pin's nets taken off where it stops on a pin without an access
  point). Slice run 8 took this stage to sign-off.
- The tile is placed, given its tree and routed on the slice's views after the slice's tree,
  so that it can be built while the slice is routed. From the repair on routed wires on, and at
  sign-off, it takes the views of the finished slice. The repair first adds every blockage of the
  finished slice's abstract that the earlier abstract lacked, so that the detailed router moves
  any tile wire out of it.
- The tile has two more stages on the repaired database. ``flavour_swap`` changes only the
  threshold flavours of cells, which share their layout, so the wires stay as they are. Each
  driver of a pin over the slew limit at SS goes to the next faster flavour, in one round and
  without a timing update, since updates after a master swap crashed OpenROAD in that stage on
  tile run 9's extracted database. In tile run 9 six swaps cleared the six slew pins.
- ``network_eco`` times the swapped database on its own extraction, with the placement estimate
  set up ahead of the SPEF so that a changed net is estimated again. Every network input with
  less than 3 ps of hold at FF gets its delay cell one size up, as long as setup at SS keeps
  5 ps, and every one with less than 5 ps of setup one size down, as long as hold keeps 3 ps.
  Each step keeps, among the next longer delay cell and a delay cell of any size in place of
  the input buffer beside the register, the change that reaches the hold margin with the most
  setup left, so an input whose delay cells are all HB4xp67 already can still be fixed. No net
  is added, because a new net has no extracted wires to be timed on: a delay cell added at the
  register in a first version lost up to 42 ps of setup between the estimate and extraction.
  In tile run 10 16 input buffers became HB1xp67 or HB2xp67. The changed cells alone are
  legalized, and their nets and the nets beside them are routed
  again. The margins cover the 1.6 ps by which the flow read less hold than sign-off at
  ``noc_in_data[215]`` in tile run 9.
- In the finish stage the slices are moved onto a master read from the finished slice's
  abstract, and the master they were placed on goes. That master held the blockages of both
  abstracts, and OpenDB keeps a master's blockages when they are destroyed one by one. The wires
  stand clear of the finished blockages, which are part of that union.

Four-cycle loops
~~~~~~~~~~~~~~~~

Each loop has four register stages, about 4 × 1,010 ps of nominal delay, from one node of an
option to the next.

- One fused multiply-subtract serves both loops. The forward engine issues to it in two cycles
  of every four and the backward engine in the other two, each cycle for one option of its pair.
- Backward loop: three cycles for the fused multiply-subtract and one for the compare with the
  exercise value and the clamp select.
- Forward loop: three cycles for the fused multiply-subtract. The fourth cycle holds only the
  boundary select and the wire back to the unit's input.
- The boundary and knock-out selects depend only on the node, the option and the step. Their
  controls are registered a stage ahead, so each select adds one multiplexer level to the loop.

Floorplan
---------

The floorplan scripts derive both outlines from the first synthesis. The figures below are
those of slice run 2 and tile run 1.

Slice outline
~~~~~~~~~~~~~

- The six SRAMs take 6 × 16.72 × 84 = 8,427 um².
- Utilization is the standard-cell area (sign-off's ``cell_area_um2``: logic, buffers and clock
  tree, without fill, decap or taps) over the core less the SRAM footprints. It must be 53% in
  the routed slice.
- The core is the synthesized cell area ("Levels and names") plus the 393 um² that the scan swap
  adds, grown by 4% for the clock tree, hold buffers and repair on the way to routing, taken at
  53%, plus the SRAMs. That gives 19,713 um². The growth is the 4.6% measured from the scan
  netlist to global route in slice run 4, taken a little low so that the routed slice stays at
  53% or above.
- The height is the square root of half the core, rounded up to two rows, and the width follows
  from the area. The core is 198.396 × 99.360 um, with an aspect ratio of 2.00 (the limits are
  1.5 and 2). A margin of two rows and four sites on every side keeps the outer rails inside the
  die, which is 198.828 × 100.440 um.
- Slice run 5 reached 53.7% at global route with this outline. Slice runs 1 to 4 were made
  with an allowance of 8% (core 200.610 × 100.440 um), which gave 48.5% at placement and 51.3%
  at global route.

The long axis runs away from the spine. The columns share the width that the pairs leave in
proportion to their cell area. From the edge that faces the spine, they are:

1. the port column with the port registers, sequencer and descriptor banks, 16.3 um wide
2. the V pair
3. the forward engine column, 33.8 um
4. the F pair
5. the backward engine column, 20.1 um
6. the D pair

A pair is two SRAMs that face a 10 um channel holding their interface registers and slot
multiplexers, so a pair is 43.44 um wide. The SRAM nearer the spine is placed MY and the other R0,
so both pin edges face the channel. The SRAMs stand upright in R0 and MY only, so their M4 pins
keep the preferred direction. M1 to M4 are blocked over the SRAMs, and M5 and M6 carry the wires
between columns and pairs that are not adjacent.

All signal pins are on M4 along the short edge that faces the spine, with ``clk`` in the middle
of the edge. With 16 chains there are 213 of them, 0.432 um apart. Signal routing stops
at M6.

Tile outline
~~~~~~~~~~~~

- The slices stand in two rows of three on either side of a vertical spine, stacked north to
  south. The east row is placed R0 and the west row MY, so every slice faces the spine.
- Channels between neighbouring slices may be at most 12 um wide. We plan 10 um, and the slices
  stand on the M4 track pitch so that their pins meet the tile's tracks, which makes the
  channels 10.008 um.
- The spine is the top's own placement area. By cell area (the spine's cells and scan swap, grown
  by 15%, at 53% over the height of the slice stack) it would be 28.7 um wide. The busiest cut
  across it carries 896 wires (network, load bus, one half's result streams and the scan wires),
  and at 30% of the vertical tracks on M3, M5 and M7 they set the width to 46.548 um. Tile run 5
  gave them 40% (34.9 um): the global router then put 1,253 vertical wires across the busiest
  cut, M3 at 69% of its tracks where it also serves the spine cells' pins, and detailed routing
  took 1 to 1.5 hours an iteration (tile run 6 widens the spine).
- The slice columns' centre lines then stand a whole number of M7 strap pitches apart, so that
  every slice sees the same M7 straps relative to its own outline ("Power"). That rounds
  198.828 + 46.548 = 245.376 um up to 46 × 5.4 = 248.4 um, and the spine to 49.572 um (tile
  run 7). Tile run 6, at 46.548 um, dropped 18.7 mV at the east column's supply pins against
  12.5 mV at the west column's, whose centre line fell on a VDD strap.
- The width is 2 × (198.828 + 5) + 49.572 = 457.228 um, with 5 um margins east and west,
  rounded up to 457.272 um on the site grid; the east margin takes the 0.044 um. The height is
  341.550 um: three slices of
  100.440 um with two channels of 10.008 um, a 15 um strip along the north edge for the network
  registers and 5 um on the track grid along the south edge. Tile runs 1 to 5 used the slice of
  slice runs 1 to 4, which made the tile 447.012 × 344.520 um with channels of 9.984 um.
- ``clk`` and the network pins are on the north edge, centred on the spine. ``noc_in_*`` lie to
  the west of ``clk`` and ``noc_out_*`` to the east, valid and ready next to ``clk`` and data
  bit 0 nearest to it.
- APB, ``irq``, the resets and ``pclk`` are on the west edge. With three slices a row there is no
  middle channel, so they reach the spine through the northern channel of the west row. The scan
  ports are on the south edge at the foot of the spine. The east edge has no pins.
- Signal routing goes up to M7. A top-level wire can cross a slice only on M7, north to south,
  and M8 and M9 carry power.
- Macro, pin and strap placement are scripts that find objects by query.

.. list-table:: Metal use
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - slice
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6, supply pins on M6
   * - tile
     - M1 to M7
     - M7 straps over the slices, mesh on M8 and M9

Power
-----

- Each SRAM counts 4 mW, so 24 mW for a slice. With the flow's estimate of the cells' power at
  SS, a slice draws 41 mW in all.
- The static drop is at most 3% of the supply on each rail. Drops at the two levels add, so we
  give 1% to the slice, from its M6 supply pins, and 2% to the tile, from the bumps on M9 to the
  slice pins.
- The slice's M5 straps are every 2.16 um. The platform's 5.4 um pitch gave a drop of 1.2%, over
  the slice's share.
- The tile's sources are the bumps assumed in the integration notes ("Power"). Sign-off feeds a
  slice's supply pins at their centres, all on the slice's vertical centre line, so a slice's
  whole current enters the tile's grid along that line. The bump columns stand over those
  lines, and the M7 strap pairs straddle them, 0.336 um either side. In tile run 6, with a
  checkerboard of bumps 25 um from the east column's centre line and M8 carrying the current
  sideways to them, the drop was 2.68% on VDD and 2.09% on VSS. The same grid and power with
  bumps over the centre lines read 2.02% and 2.17%, and the grid of tile run 7 1.46% and 1.48%
  with the power of tile run 6 (the spine's cells not yet placed).
- The tile's M8 and M9 straps are 1.7 um wide with 1 um between them, every 5.4 um. The deck
  asks 1 um between wires with edges over 1 um long, and tile run 6 had 0.4 um.
- RVT is the default flavour. LVT and SLVT are used only where paths need them, and SLVT cells
  are at most 28% of the cells at each level.

.. list-table:: Static drop at placement
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - Share
   * - slice
     - slice run 2
     - 0.45%
     - 0.48%
     - 1%
   * - tile
     - tile run 1
     - 1.61%
     - 1.43%
     - 2%

These drops come from the flow's own analysis at placement with estimated power, not from
sign-off.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off configuration
     - Cells, requirements' estimate
     - Cells, first synthesis
     - Cell area
     - Flops
   * - slice
     - ``fdp_slice``
     - ``signoff/fdp_slice.toml``
     - 28,000
     - 44,142
     - 5,357 um²
     - 5,392
   * - tile
     - ``fdp_tile``
     - ``signoff/fdp_tile.toml``
     - 14,000 own
     - 31,185 own
     - 3,968 um²
     - 4,520

The first synthesis is Yosys in the ORFS flow (slice run 2 and tile run 1). Both levels exceed
the estimates because of the FP32 units, which were built with hand-made compressor trees and
prefix adders to meet 1.111 ns at SS. In their own synthesis the fused multiply-subtract has
8,303 cells, the reciprocal 8,183, the multiplier 3,929 and the adder 2,736. The slice already
shares one fused multiply-subtract, one multiplier and one adder between its two engines, in
complementary cycles of the four-cycle frame, which saved about 10,900 cells. Of the spine's own
cells, 3,072 are buffers inserted by synthesis.

- ``SLICES`` is a parameter of ``fdp_tile``, even and from 6 to 8, and is set to 6. Six slices
  give about 296,000 cells in all and eight about 384,000, so six comes nearest the planned
  238,000.
- SRAMs, clock gates and synchronizers are used only through ``fdp_sram``,
  ``fdp_clock_gate`` and ``fdp_sync``.

RTL freeze
----------

The RTL is frozen at commit 4549a49, together with the outlines above: the slice die
198.828 × 100.440 um and the tile 457.272 × 341.550 um (442.584 um wide when first frozen; the
spine was widened by 11.7 um for detailed routing in tile run 6, and by 3.0 um in tile run 7 to
put the slice columns a whole M7 strap pitch apart). A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded with it. Before the
freeze the following were settled:

- Coverage is 99.7% of lines and branches at the tile and 100% at the slice, and joins CI.
- The trial synthesis and placement of the late change fit its limits ("Late change").
- Clock tree and global route of the slice (slice run 4) and of the tile (tile run 5) asked for
  no RTL change.

After the freeze, the arms of the FP units that no input reaches were taken out: the round-up
to 4 in the adder and the multiplier, and the wrap and exact-power-of-two arms of the fused
multiply-subtract. The reason is a set of SAT proofs. They show that no input sequence takes
these arms in the frozen units, and that the units give the same outputs without them once
their pipelines have filled. ``make test-fp-arms`` reruns the proofs, each with a control that
must fail. The coverage exclusions of the arms were dropped with them.

One thing is known and left as it is. The routed utilization of the frozen outline is not yet
shown, since slice run 5 stopped after global route.

Late change
-----------

The ECO revision applies the knock-out clamp only on monitoring steps. As the interface note
gives, ``N = k + 1`` for the monitoring field ``k``, steps are numbered from 1 at maturity, and the
clamp applies to the payoff and to every step whose number is a multiple of ``N``. ``N = 1``
gives the base revision bit for bit.

- Each slot gains a 4-bit field register in each of its two descriptor banks and a 4-bit step
  counter, and every backward-engine token carries a monitoring bit, 25 flops a slice. The base
  keeps no register for the field, since it would have no load.
- The token's bit is taken when the token issues. The last tokens of a phase are read up to four
  cycles after the next phase has begun, when the slot's counter has already moved on, so a gate
  driven by the counter itself would clamp the sweep's last nodes by the next step's rule.
- The counter is loaded with ``k`` when a batch begins. A step is a monitoring step when the
  counter is zero, and after each step the counter is reloaded with ``k`` if it was zero and
  decremented otherwise.
- The monitoring bit gates the knock-out select before the register that feeds the loop's clamp
  select, so the change stays off the four-cycle path.
- The base layout leaves spare cells and placement room beside the clamp-select logic and the
  descriptor registers.
- The ECO may add at most 150 cells and move at most 1% of the instances in a slice. New flops
  join existing clock leaves and scan chains.
- Outlines, pins, SRAM placement, the power grid and the clock tree of the base are frozen.
- A trial synthesis of the changed RTL is made before RTL freeze to check these limits.

.. list-table:: Spare cells of each slice
   :header-rows: 1

   * - Group
     - Placed beside
     - Cells
   * - clamp select
     - the backward engine's knock-out registers (about x = 79 to 84 um, y = 42 to 45 um)
     - 24 gates, 3 flops, 5 tie cells
   * - descriptor
     - the middle of the 1,444 descriptor registers (about x = 61 to 65 um, y = 61 to 66 um)
     - 24 gates, 3 flops, 5 tie cells

Each group holds four NAND2, four NOR2, four inverters, two each of AOI21, OAI21, AOI22 and
OAI22, two AO22 (the kit's only two-way select outside the barred cells) and two buffers, with
three DFFHQNx1 flops. The spares stage adds them after global placement with their inputs
tied low. The gates and ties are dont_touch, and the flops are left free and on ``clk``, since
the tree builder stops on a dont_touch flop. Places are those of the placed slice of slice
run 4, from its lower left corner.

The change is kept as patches in ``eco/``, which ``make eco-rtl`` applies to a copy of the RTL,
benches and cases. In the trial (``make eco-trial``) the changed slice synthesizes to 25 more
flops, every base register keeping its name. The new flops and the 71 gates that feed only
them, with the two AND gates on the knock-out select, come to 98 cells against the limit of 150.
Placed into a copy of the placed base slice, the 98 cells are legal within 8.1 um of their
targets with every base cell locked, and 124 base instances (0.27%) move when they are free.
The trial was not timed, and 48 patch inputs stayed unconnected because the new synthesis
restructured the logic that drives them, so the routed ECO must find or rebuild those signals.
