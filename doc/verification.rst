Fireweed-FDP verification notes
===============================

The tile bench drives the network and APB ports from generated cases and compares every result
packet with the bit-exact model. The slice bench drives one slice's load bus and result stream
in the same way. Both run under sign-off's bench, coverage and mutation checks in CI.

Mutants that survive
--------------------

Sign-off's mutation check draws 30 mutants from all of a level's logic and 20 from its control
logic. We ran every survivor through each bench test, built from sign-off's mutated netlist.
The tile's survivors were also run in lockstep with the unmutated RTL, every output compared on
each clock edge, and none changed an output. The tables give the reason for each survivor from
the RTL and, where a proof was run, its result (``make test-mutant-proofs``, SymbiYosys, each
proof with a deliberately broken control that must fail). A survivor that no port can see has
no test and is listed here as a weakness of the mutation figure rather than of the bench.

.. list-table:: Tile survivors (tile run 9's draw)
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port sees it
   * - 3
     - backward engine, ``busy`` reads ``token[3]`` for ``token[1]``
     - The tokens are always contiguous: one issues on every ``frame_hot[3]`` while ``armed``
       is high, and ``armed`` clears only after token 511. ``busy`` differs only when
       ``token[1]`` is the one valid token with ``armed`` low, which never occurs, and it
       only drives the engine's clock-gate enable. Proved equal after reset for every input
       sequence.
   * - 12
     - sequencer, ``forward_go`` is ``phase_start`` alone
     - The forward engine then also sweeps an idle slot. It writes only that slot's D, which
       the slot's next forward phase rewrites before any backward read, and its step flags
       land in a finished batch's bank after the result header has taken its flags. Such
       sweeps occurred 13 to 43 times a test.
   * - 21
     - slice 1, backward clock gate's test enable inverted, so its clock always runs
     - The extra edges move only invalid tokens and refresh registers that every valid token
       reloads in its own pipeline, and the first node of each sweep is a boundary that masks
       the loop registers. The gate was closed for up to about 60,000 cycles a test.
   * - 23
     - slice 2, projection ``max``, ``a[25]`` stuck at 0 in its NaN test
     - The operand is the exercise value from the shared adder, whose only NaN is
       ``0x7FC00000``, and for that value the comparison path gives the same result. Proved
       for every adder output.
   * - 90
     - slice 3, backward engine, ``frame_hot[1]`` inverted on ``g <= g_a``
     - ``g`` then differs in frame 1 only, and ``max(u, g)`` is used only in frames 2 and 0,
       where the mutant holds the same values. ``g`` differed up to 23,568 times a test.
   * - 99
     - result collector, ``tail_given`` never set
     - It only blocks the data phase after the tail has been taken, when the queue is already
       empty, since a slice's ``ready`` falls with its stream's end.
   * - 108
     - dispatcher slot 1, ``alloc_first`` tests ``batches == 0`` for ``== 1``
     - It differs only for an allocation in the same cycle as the slot's result tail, where
       the first tag still loads through ``alloc`` and only the second changes, which is
       rewritten before it is read. Proved for the tag that the collector can look up while
       the slot holds a batch, assuming results come only from started batches, with the two
       gated tag registers modelled as registers with a load enable on both sides. No bench
       test reaches that cycle.

.. list-table:: Slice survivors (slice run 9's draw)
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port sees it, or the test that now fails on it
   * - 29
     - forward engine, ``lower_a[27]`` inverted at its register's output
     - The inverted output also feeds the register's hold path, so the bit flips on every
       edge where it holds. ``lower_a`` is loaded in frame 1 and read in frame 3, one hold
       edge later, which flips it back. Proved for every valid node that is not a boundary,
       under any inputs, reset pattern and clock gating (``m29``, with a control that keeps
       the stored bit and fails). That a product from an empty slot reaches no output is
       argued from the RTL, not proved.
   * - 91
     - forward engine, the reset's clear of ``token[7]`` loses to a frame-3 shift
     - The frame counter is held at 0 in reset, so only the first one or two reset edges can
       shift, and the next edge clears the bit again, while every reader of ``token[7]`` is
       held in reset. Proved for resets of at least 2 cycles (the interface note asks for
       4); a control with a 1-cycle reset fails.
   * - 94
     - slice, ``res_last`` not reset
     - Killed by the slice run ``reset_last``, which drops ``rst_n`` two cycles before the
       last result word and checks every output through the reset. The bench now also checks
       that ``res_last`` is low in every checked cycle without a word.

ECO revision
~~~~~~~~~~~~

The ECO revision's patched copy (``make eco-benches``) was run through sign-off's coverage and
mutation checks with the ECO configurations of both levels. Their benches are the frozen runs on
the copy's cases, with the tile run ``eco_monitor`` and the slice run ``monitor``. ``make
eco-bench`` runs these too, and also the slice run ``period16`` and the tile's workload with every
monitoring field zero, checked against the base revision's results. ``make eco-bench-base``
builds the ECO runs on the unpatched RTL, where ``eco_monitor``, ``monitor`` and ``period16`` fail
on results and the N = 1 workload passes.

.. list-table:: ECO revision, coverage and mutants
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all
     - Mutants caught, control
   * - Slice
     - 714 of 714
     - 385 of 385
     - 29 of 30
     - 19 of 20
   * - Tile
     - 1,419 of 1,423
     - 695 of 697
     - 26 of 30
     - 17 of 20

These figures come from ``signoff run --only design,bench,coverage,mutants`` on both ECO
configurations at commit 9209181, with the FP arms out of the RTL and no coverage exclusions left;
all four checks passed at both levels. The slice configuration runs the frozen runs with
``reset_last`` and ``monitor``; ``period16`` runs in ``make eco-bench`` only. The tile misses the
same four lines and two branches as the base (the carries into the upper halves of the batch and
result counters).

The draw follows the text of each expression, so it is mostly the base's own. Every survivor
makes the same change as one in the base tables above, and their reasons hold for the ECO
revision with these additions:

- Tile 3: the backward engine now carries a monitoring bit in each token. The proof was run
  once more on the patched engine, with the monitoring input added to its harness, and holds,
  while its control fails. This run is not part of ``make test-mutant-proofs``.
- Tile 12: the extra start in an idle or finishing slot also moves that slot's monitoring count.
  It moves after the last token of the slot's batch has issued, and the count is loaded anew
  when the slot's next batch begins.
- Tile 21: the monitoring bit rides in the tokens, so the extra edges move it only with invalid
  tokens.
- Slice 30 and 91 are the base's slice mutants 29 and 91 in the forward engine, which the patch
  does not change, so the proofs of ``make test-mutant-proofs`` cover them.
- Slice 94 (``res_last`` not reset) is caught by the slice run ``reset_last``, which the ECO's
  slice configuration runs, so the slice's survivors are 30 and 91 alone.
