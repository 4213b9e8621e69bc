Hand-off timing models with sign-off's OCV
==========================================

The hand-off models of both levels were rebuilt on the final databases of ``make signoff`` of
commit 79f27ce (slice run 17, slice ECO run 6, tile run 19 and tile ECO run 6, record
make-signoff-79f27ce.rst), by ``make handoff`` of commit 910caa6 in a second checkout that read
those databases. Nothing that the layout reads changed between the two commits. The two
revisions ran side by side on 3 jobs each, 53 minutes each, beside the ECO tile's sign-off.

Cause
-----

``write_timing_model`` sets the derates aside while it works, so a model's setup and hold
values hold the data path into the block and the clock latency to its register without the 5%
OCV that sign-off applies. At the top, ``set_timing_derate`` acts on a model's delay arcs but not
on those values. Three more faults came out of the model check written for this:

- The model has one clock-to-output arc per edge, the late one, so min analysis at the top read
  every output as late as setup does.
- An output's load was taken from its driving cell alone, without the wire from the cell to the
  pin, so a long output wire read faster than it is.
- The tile's models were built on the slice's models, which take their clock with no
  transition. Inside the tile the slices' own clock latency is longer than that.

Fix
---

- Each model is timed again in a session of its own on the hand-off netlists and SPEF
  (``scripts/handoff/model_ocv.tcl``). With a zero input delay on one clock at a time, the change
  in each input's slack when the functional SDCs' derates are applied goes into its setup and
  hold tables, for each clock, edge and slew (``scripts/handoff/model_ocv.py``).
- Each output's delay and transition tables are measured at the pin at 0 to 160 fF, the late
  values into the late model (``LEVEL_CORNER.lib``) and the early ones into a new early model
  (``LEVEL_CORNER_min.lib``), which the user reads with ``read_liberty -min``.
- The tile's models are written from the flat tile, with every slice's netlist and SPEF.
- The models' SDC leaves out the tile's two exceptions from ports, which bound the resets
  without clock latency, so that ``rst_n`` and ``presetn`` get the ordinary setup and hold.

Two timer behaviours were met on the way. After ``set_load`` the timer kept each net's reduced
parasitics, and one slice output then read a delay that fell as its load rose, so the SPEF is
read again at each load. An input without a path read the negative of its input delay as its
setup slack, so the check looks up whether a port is timed as a path.

Model check
-----------

``make handoff-models-check`` times every port of each level at each corner and at each slew of
the tables, on the flat netlist with sign-off's derates and on a wrapper around the late and
early models with the derates that the integration notes give the user. It fails where a model
reads more than 0.05 ps kinder, or where the flat netlist has a check and the model none.

The check passes at SS, TT and FF for both levels of both revisions, and its negative tests
fail as they should. The worst figure of each run, from ``build/handoff/REVISION/model_check``:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Base: most kinder
     - ECO: most kinder
   * - slice
     - SS, TT, FF
     - +0.001, +0.001, +0.001 ps
     - +0.001, +0.001, +0.001 ps
   * - tile
     - SS, TT, FF
     - +0.002, +0.003, +0.002 ps
     - +0.002, +0.003, +0.002 ps

::

  fdp_tile SS noc inputs setup                 model kinder by at most +0.001 ps over 258 pins (at most 0.05) PASS
  fdp_tile SS scan inputs hold                 model kinder by at most +0.001 ps over 112 pins (at most 0.05) PASS
  fdp_tile SS scan outputs setup               model kinder by at most +0.001 ps over 110 pins (at most 0.05) PASS
  fdp_tile SS: PASS
  flow model fdp_slice SS scan inputs setup    model kinder by at most +119.256 ps over 18 pins (at most 0.05) FAIL
  TEST PASS: failed as expected (model kinder by .* FAIL)
  TEST PASS: failed as expected (cannot run: .*absent.tsv)

``rst_n`` and ``presetn`` have no input delay in the tile's SDC, so they are untimed on both
sides of the tile's check, and their models' values are not compared.

Before the fix
--------------

The models written by commit 79f27ce on the same databases (the tile flow's slice models, and
the tile's model from its script of that commit), timed against the same flat tables. The
worst figure over the four slews, base revision:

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

The network inputs read up to 40.1 ps kinder in setup and 41.1 ps in hold at SS, and 24.0 and
24.6 ps at FF, all at 320 ps of input slew. The check was run by hand for these figures; it
fails at every port group that it times.

During development the same check, on the slice's routed database before its repair and on a
tile built from it, found each fault in turn: the inputs without the derates (the first figures
above), the outputs' early arrival, the output wire (2.8 ps at ``scan_out[15]``), the slices'
clock transition in a tile model built on slice models (18 ps at the tile's scan outputs) and
the SPEF read again alone (213 ps at the tile's scan outputs).

Unchecked
---------

- The models, and the check on both of its sides, take the clock at the clock pin with no
  transition. The chip's clock transition adds to the delay of the block's first clock buffer,
  which the models do not carry.
- The check times the models at the SDC's output load of 5 fF only. The tables at other loads
  are measured the same way but are not compared.
- The tile flow and the tile's sign-off still time the slices on the slice models that the tile
  flow writes for itself, without the derates on their checks. Flat timing across the
  hierarchy (``make own-flat-timing``) covers that boundary with sign-off's derates.
