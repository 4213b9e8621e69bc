Fireweed-FDP interface
======================

Fireweed-FDP is seen from outside through its network ports, its APB port, two resets, the
interrupt and the scan ports. This note gives everything that a host, a verification engineer
or the chip integrator needs at those pins: the packet formats, the batch descriptor, the
register map, what each reset does, and the outcome wherever two requests meet on one
resource. The slice ports, which the tile uses internally and which the slice-level testbench
drives, are given at the end.

Numbers are little-endian within a word. Bit 0 of a 256-bit beat is bit 0 of word 0, and word
``w`` of a beat occupies bits ``32*w+31`` to ``32*w``.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``noc_in_valid``, ``noc_in_ready``
     - in, out
     - 1
     - ``clk``
     - north
     - input beat handshake
   * - ``noc_in_data``
     - in
     - 256
     - ``clk``
     - north
     - input beat
   * - ``noc_out_valid``, ``noc_out_ready``
     - out, in
     - 1
     - ``clk``
     - north
     - output beat handshake
   * - ``noc_out_data``
     - out
     - 256
     - ``clk``
     - north
     - output beat
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - west
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - west
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - APB completion and error
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - west
     - interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - south
     - shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``clk`` or ``pclk``
     - south
     - one bit per scan chain

Both network ports follow the usual valid/ready rule. A beat moves on a rising edge of ``clk``
where valid and ready are both high. Valid must not depend on ready, and once a sender raises
valid it keeps the beat unchanged until it moves. ``noc_in_ready`` and ``noc_out_valid`` come
straight from registers.

In functional use ``scan_en`` and ``scan_mode`` are held low.

Beats and packets
-----------------

Every beat carries its own type in bits 255:254, so that a receiver can find the start of the
next packet after an error or a reset.

.. list-table::
   :header-rows: 1

   * - Bits 255:254
     - Beat
   * - ``01``
     - head, first beat of a packet
   * - ``00``
     - body
   * - ``10``
     - tail, last beat of a packet
   * - ``11``
     - not used; an input beat of this type is malformed

Bits 253:224 of every beat are reserved. The tile writes them as zero and ignores them on input.
Bits 223:0 hold seven 32-bit words, ``w0`` to ``w6``.

Batch packet
~~~~~~~~~~~~

A batch packet brings one batch of four options to the tile. It is exactly 39 beats long: a head
beat and one body beat with the descriptor, then 37 beats with the 256 node prices, of which the
last is the tail.

.. list-table:: Head beat
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``w0``
     - 31:24
     - packet kind, ``0x01`` for a batch
   * -
     - 15:0
     - tag, returned in the result packet
   * - ``w1``
     - 15:0
     - step count, 1 to 65,535
   * -
     - 16
     - direction: 0 call, 1 put
   * -
     - 23:20
     - monitoring field ``k`` (see below)
   * - ``w2`` to ``w6``
     -
     - ``alpha``, ``beta``, ``gamma``, ``a``, ``b`` (FP32)

.. list-table:: Second beat
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``w0``
     -
     - ``c`` (FP32)
   * - ``w1`` to ``w4``
     -
     - strike of options 0 to 3 (FP32)
   * - ``w5``
     - 15:0, 31:16
     - option word of options 0 and 1
   * - ``w6``
     - 15:0, 31:16
     - option word of options 2 and 3

.. list-table:: Option word (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - barrier node, two's complement, -512 to 511
   * - 13:12
     - barrier side: 0 none, 1 down-and-out, 2 up-and-out, 3 none
   * - 15
     - American (1) or European (0)

Other bits of ``w0``, ``w1`` and the option words are reserved and ignored.

Price beat ``j`` (``j`` = 0 to 36) carries the node prices ``S[7j]`` to ``S[7j+6]`` in ``w0`` to
``w6``, in FP32. The last price beat carries ``S[252]`` to ``S[255]`` in ``w0`` to ``w3`` and
ignores ``w4`` to ``w6``. Node 0 is the lowest price on the grid. Only the first price beat may
follow the descriptor beats, and only the last may be a tail.

The six coefficients are those of the system in the specification, written for elimination from
node 0 (calls). For a put the tile exchanges ``a`` with ``c`` and ``alpha`` with ``gamma``
itself, so the host sends the same coefficients for a put as for a call on the same grid.

A node ``i`` of an option is knocked out when the barrier side is down-and-out and
``i <= barrier``, or up-and-out and ``i >= barrier``. A barrier below 0 or above 255 therefore
knocks out either no node or every node.

The monitoring field is ignored by the base revision, which clamps knocked-out nodes on every
step. In the ECO revision, ``N = k + 1``. Steps are numbered from 1 at maturity to the step
count at the valuation date. The knock-out clamp is applied to the payoff and to the result of
every step whose number is a multiple of ``N``. ``k = 0`` gives the base revision's results bit
for bit.

Result packet
~~~~~~~~~~~~~

A result packet returns the prices of one batch. It is exactly 148 beats long: a head beat and
147 beats with 1,024 result words, seven to a beat, of which the last is the tail and holds two.

.. list-table:: Head beat
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``w0``
     - 31:24
     - packet kind, ``0x81`` for a result
   * -
     - 23:20
     - slice that priced the batch
   * -
     - 16
     - slot that priced the batch
   * -
     - 15:0
     - tag of the batch
   * - ``w1``
     - 0
     - invalid: some value of the batch was a NaN
   * -
     - 1
     - overflow: some value of the batch was an infinity
   * - ``w2`` to ``w6``
     -
     - zero

Other bits of ``w0`` and ``w1`` are zero.

Result word ``n`` (``n`` = 0 to 1,023) is the price of option ``n mod 4`` at node ``n / 4`` at the
valuation date, in FP32. Result beat ``j`` carries words ``7j`` to ``7j+6``, and the tail carries
words 1,022 and 1,023 in ``w0`` and ``w1`` with ``w2`` to ``w6`` zero. Node order is ascending for
puts and calls alike.

The slice and slot fields are for diagnosis only. Results leave in the order in which batches
finish, which need not be the order in which they arrived, so the host matches them by tag.

Malformed and cut packets
~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver discards, and reports in ``ERROR.MALFORMED``, a packet that:

- has a packet kind other than ``0x01``;
- has a step count of 0;
- ends with a tail before its 39th beat, or has no tail at its 39th beat;
- contains a head beat after its first beat, or a beat of type ``11``.

A head beat that arrives inside a packet ends the broken packet and starts a new one. The other
beats of a malformed packet are discarded up to its tail or the next head and count only as
``MALFORMED``. Body and tail beats that arrive outside a packet, for example after a reset cut a
packet in two, are discarded until the next head and reported in ``ERROR.RESYNC``. A discarded
packet leaves no trace in any slot. While the receiver discards, beats move at two in every three
cycles, so a broken packet never blocks the port.

Flow control
~~~~~~~~~~~~

The tile holds ``noc_in_ready`` low while it cannot take a beat. The receiver has a two-beat
input queue behind the pin register, and ``noc_in_ready`` is registered. While ``CTRL.HOLD`` is
set, or no slot is free, a head beat and the beat after it can still move into the queue, and
the port then stops until the batch can go to a slot. While ``HOLD`` is set, a waiting head is
not checked, so a packet broken in its first two beats is discarded, and ``MALFORMED`` set, only
once ``HOLD`` clears. With only the slots full, such a packet is discarded at once.

Price beats move at the rate at which the slice takes loads, which is one load every four
cycles, shared between the node prices and the factors of the batches that it is being loaded
with. A batch packet into an idle tile therefore takes between 1,024 and 2,048 cycles from head
to tail. ``noc_out_ready`` may be held low for any time. A stalled output holds the slices'
result streams, and a slice that cannot deliver a finished batch holds its schedule until it
can, so no result is lost or overwritten.

Batches, slots and ordering
---------------------------

The tile has two slots in each slice, ``2 * SLICES`` in all. Each slot runs one batch and can
hold one more, loaded while the first runs. A slot holds a batch from the cycle in which the
batch is given to it until the tail of its result packet has moved, so a slot that holds a
finished batch and its successor takes a new one only after the finished batch's results have
left.

The receiver gives a new batch to the first slot, in the order slot 0 of slices 0 to
``SLICES-1``, then slot 1 of slices 0 to ``SLICES-1``, that holds no batch or one batch that has
begun to run, as the slots stood in the cycle before. A slot whose one batch is still being
loaded or waits for its first phase is passed over, and so can be a slot that frees in that
cycle, such as the one whose broken packet the new head ends. The order of result packets
follows from the schedule and is not otherwise guaranteed.

Registers
---------

The register block is in the ``pclk`` domain. Registers marked *core* live in the ``clk``
domain and are reached by a request and acknowledge handshake. An access to one has at most
four wait states, and at most two more if it starts before the APB side leaves reset. Registers
marked *local* answer in the first cycle of the access phase, with no wait state.
Unused addresses read zero and answer with ``apb_pslverr``. Writes to read-only registers are
ignored without an error. Bits that the table does not name read as zero, and writes to them
are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - local
     - ``0x46445031``
     - block identifier
   * - ``0x004``
     - ``SLICES``
     - RO
     - local
     - ``SLICES``
     - number of solver slices
   * - ``0x008``
     - ``CTRL``
     - RW
     - core
     - 0
     - bit 0 ``HOLD``: no batch is given a slot, including one whose first two beats already
       wait in the queue
   * - ``0x00C``
     - ``STATUS``
     - RO
     - core
     - 0
     - - bits 4:0, slots holding a batch
       - bit 8, receiver inside a packet: from the cycle in which a batch is given a slot
         until its last price has been handed to its slice, and while the receiver discards a
         broken packet. A head that waits in the queue for ``HOLD`` or a slot does not set it.
       - bit 9, factorization busy: from the cycle in which a batch is given a slot until its
         last factor has been loaded or its packet has been discarded
       - bit 10, result packet in progress: from the cycle in which a result head beat is
         presented on ``noc_out_data`` until its tail moves
   * - ``0x010``
     - ``ERROR``
     - W1C
     - core
     - 0
     - - bit 0 ``INVALID``, bit 1 ``OVERFLOW``: set at the ``clk`` edge after the head of a
         result packet that carries the flag moves
       - bit 2 ``MALFORMED``, bit 3 ``RESYNC``
   * - ``0x014``
     - ``IRQ_EN``
     - RW
     - local
     - 0
     - bits 3:0 enable the ``ERROR`` bits of the same position
   * - ``0x018``
     - ``BATCHES_IN``
     - RO
     - core
     - 0
     - batch packets accepted, modulo 2^32. A packet counts once its last price has been
       handed to its slice, at most 128 cycles after its tail beat moved.
   * - ``0x01C``
     - ``RESULTS_OUT``
     - RO
     - core
     - 0
     - result packets sent, counted at the ``clk`` edge after the tail moves, modulo 2^32

``irq`` is high while any ``ERROR`` bit and its enable are both set. It follows ``ERROR`` within
four ``pclk`` cycles.

When the core logic updates a register in the same ``clk`` cycle in which an APB write reaches
it, the core update and the write both act. For ``ERROR`` a bit set by the core in that cycle
stays set, whatever the write clears.

Resets
------

``rst_n`` resets the core: the network ports, the receiver, dispatcher, factorization engine,
collector and every slice, with every batch, queued or running, and the core registers. It does
not reset the APB side. ``presetn`` resets the APB side: ``IRQ_EN``, ``irq`` and the APB half of
the handshake. It does not touch the core or any batch. Either reset clears both halves of the
handshake.

- ``rst_n`` is synchronized into ``clk``. The core logic is in reset from the fourth rising
  edge of ``clk`` after ``rst_n`` falls until the fourth after it rises, so ``rst_n`` must be low
  for at least four ``clk`` cycles.
- ``noc_in_ready`` and ``noc_out_valid`` are low no later than the first ``clk`` edge at which
  the core logic is in reset, and stay low until after it has left reset. No beat moves on the
  edge where the core enters reset, nor while it is in reset.
- A result packet cut by ``rst_n`` is not finished. The beats sent before the reset have moved,
  and the receiver on the network must discard the partial packet.
- A batch packet cut by ``rst_n`` is lost. After the reset, the receiver discards to the next
  head beat and sets ``ERROR.RESYNC`` if it discarded anything.
- The first batch packet whose head arrives after ``noc_in_ready`` rises is taken normally.
- ``presetn`` is synchronized into ``pclk`` and into ``clk``, and must be low for at least two
  ``pclk`` cycles. The APB side leaves reset on the second rising edge of ``pclk`` after
  ``presetn`` rises. An access that starts earlier is held with
  ``apb_pready`` low until then, so it has at most two wait states more than usual.
- An access to a core register whose setup phase is sampled at a rising edge of ``pclk`` after
  the second one after ``rst_n`` falls, up to and including the second one after it rises,
  completes in its access phase with ``apb_pslverr`` and has no effect. Local registers work as
  usual. Any other access to a core register completes without ``apb_pslverr``, including the
  first after ``presetn``, unless a reset cuts it.
- An access to a core register cut by ``rst_n`` completes with ``apb_pslverr``. It has no lasting
  effect, since the core register is reset. An access cut by ``presetn`` may or may not have
  reached the core, but it is never performed after the reset. After ``presetn``, the first
  access to a core register waits until the core half of the handshake has been seen idle.

Scan
----

``scan_en`` selects shift. ``scan_mode`` holds every reset synchronizer's output released and
every clock gate open. Each bit of ``scan_in`` starts one chain and the same bit of ``scan_out``
ends it. Chains stay within one slice or within the spine and hold at most 400 flops; the
``pclk`` domain has chains of its own. The chain map is given in the specification.

Slice ports
-----------

The slice is used only inside the tile. Every slice input and output is registered inside the
slice, next to its pin. Cycle numbers below count rising edges of ``clk`` as seen at the slice's
pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a spine register
   * - ``ld_valid``
     - in
     - 1
     - load strobe, one per slice
   * - ``ld_slot``
     - in
     - 1
     - slot that the load is for
   * - ``ld_kind``
     - in
     - 2
     - 0 descriptor, 1 price, 2 factor, 3 start
   * - ``ld_addr``
     - in
     - 8
     - descriptor word or node
   * - ``ld_data``
     - in
     - 128
     - load data
   * - ``res_valid``
     - out
     - 1
     - result word present
   * - ``res_ready``
     - in
     - 1
     - permission to send
   * - ``res_data``
     - out
     - 32
     - result word
   * - ``res_last``
     - out
     - 1
     - last word of a batch
   * - ``sts_free``
     - out
     - 2
     - per slot: can take a new batch
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the tile
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - slice scan chains

Loads
~~~~~

A load is taken in every cycle in which ``ld_valid`` is high. Two loads to one slice are at least
four cycles apart. Each load is for the queued half of its slot: the descriptor bank and the
half of every F word that the running batch does not use.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``ld_addr``
     - ``ld_data``
   * - 0 descriptor
     - 0
     - ``alpha`` (127:96), ``beta`` (95:64), ``gamma`` (63:32), ``a`` (31:0)
   * -
     - 1
     - ``c`` (127:96), step count (79:64), direction (80), monitoring field (87:84)
   * -
     - 2
     - strikes of options 3, 2, 1, 0 (127:96 down to 31:0)
   * -
     - 3
     - option words of options 3, 2, 1, 0 in bits 111:96, 79:64, 47:32 and 15:0
   * - 1 price
     - node
     - ``S[node]`` (31:0)
   * - 2 factor
     - node
     - ``m[node]`` (31:0)
   * - 3 start
     - 0
     - factorization invalid (0) and overflow (1) flags

A start load commits the queued batch. Before it, the tile has sent all four descriptor words,
256 prices and 256 factors for that slot, in any order. ``sts_free[s]`` is low from the third
cycle after a start load for slot ``s`` until the third cycle after that batch begins to run,
and the tile does not load slot ``s`` while it is low or within four cycles of its own start
load.

Schedule
~~~~~~~~

Cycle 0 is the first cycle in which ``rst_n`` is high at the pin after a reset. Phase 0 begins at
cycle 16, and each phase lasts 2,048 cycles unless the result rule below stretches it. In even
phases the forward engine serves slot 0 and the backward engine slot 1, and in odd phases the
reverse.

A batch whose start load is at cycle ``t`` is ready for every phase that begins at ``t + 16`` or
later. At the start of a phase in which the forward engine serves slot ``s``, if slot ``s`` has
no running batch and its queued batch is ready, that batch begins to run. A batch of ``K`` steps
then takes ``2K`` phases, forward and backward alternately, and finishes at the end of its last
backward phase.

Result stream
~~~~~~~~~~~~~

A batch that finishes at the start of phase ``p``, at cycle ``B``, is sent in phase ``p`` as
1,025 words: a header and then result words 0 to 1,023 in the order of the result packet. The
header has the slot in bit 31 and the batch's invalid and overflow flags in bits 0 and 1, with
the factorization flags of its start load included. ``res_last`` marks word 1,023.

``res_ready`` is a permission, not an acknowledgement. The slice sends a word in cycle ``u`` if
and only if it has words left of a stream whose first cycle ``B + 64`` is at most ``u``, and
``res_ready`` was high in cycle ``u - 2``. The receiver takes every word that is valid, so it
lowers ``res_ready`` while it could not store every word in flight.

Phase ``p + 1`` does not begin before four cycles after the cycle in which ``res_last`` was sent.
It begins at ``max(B + 2048, t_last + 4)``, both slots' schedules wait with it, and loads are
taken as usual meanwhile.
