# Fireweed-FDP

Fireweed-FDP is one tile of an option-pricing accelerator. It prices batches of four American or
barrier options on one underlying by Crank-Nicolson time stepping on a 256-node log-price grid in
FP32, with Thomas elimination and early-exercise projection in four-cycle loops. Six solver
slices, each with six 256x128 SRAMs, sit in two rows around a spine that holds the 256-bit
network ports, the dispatcher, a factorization engine with an FP32 reciprocal, the result
collector and the APB registers. It is built in ASAP7 at 900 MHz and closed hierarchically: the
slice is hardened once and placed six times.

![Routed slice](runs/fdp_slice_final.png)

The routed slice of slice run 7 in [runs/runs.rst](runs/runs.rst), 198.8 x 100.4 um: six SRAMs
side by side, the logic in the channels between them, the pin edge on the west (it faces the
spine). The placed tile (tile run 4, before
the freeze) is in [runs/fdp_tile_placed.png](runs/fdp_tile_placed.png): six slices as
abstracts in two rows, the west row mirrored so that every slice's pin edge faces the spine, the
network ports at the head of the spine (north), the scan ports at its foot and APB on the west
edge.

## Targets and results

Figures come from the RTL frozen at commit 4549a49, the flow scripts of commit ee0b4fb up to
detailed routing, and the runs named in the last column. Both levels were then finished by hand
from their detailed-route databases, without the repair on routed wires (see Status); the
tile was placed and routed on views of the slice at global route and signed off with views of
the routed slice. Rows marked sign-off come from `signoff run` on extracted wires; the others
are from the flow's own analysis.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 33 ps uncertainty | 1.111 ns | slice +14.3 ps (sign-off); tile -14.9 ps at 6 endpoints (sign-off, without its repair on routed wires) | slice run 7, tile run 6 |
| Hold at FF, 8 ps uncertainty | met | slice +1.4 ps (sign-off); tile -21.0 ps at FF (-6.4 at SS, -16.4 at TT) on the slices' result outputs (sign-off) | slice run 7, tile run 6 |
| Sustained rate, 32-step batches, every slot fed | 0.495 node updates per slice per cycle | 0.500 (2,999.9 per 1,000 cycles, 6 slices) | bench `+test=workload` |
| Slices | 6 to 8, nearest 238,000 cells | 6 | first synthesis |
| Cells | about 28,000 a slice, 14,000 top | 44,142 a slice and 31,185 spine synthesized, about 296,000 in all; 45,175 in the routed slice | first synthesis, slice run 7 |
| Slice outline | rectangle, aspect 1.5 to 2, 53% routed | 198.8 x 100.4 um, aspect 1.98: 53.9% routed (`make own-utilization`) | slice run 7 |
| Tile outline | two rows on a spine, channels at most 12 um | 454.2 x 341.6 um, channels 10.01 um, spine 46.5 um | tile run 6 |
| Global-route overflow | none before detailed routing | slice 0, tile 0 | slice run 7, tile run 6 |
| Detailed routing | no violations | slice 0 (2 h 48 min), tile 0 (2 h 29 min) | slice run 7, tile run 6 |
| Scan | chains within a slice, at most 400 flops | 16 x 337 a slice, 13 spine clk chains of up to 343, 1 pclk chain of 49; every chain shifts in simulation | `make scan-sim` |
| SLVT share | at most 28% a level | slice 0.0% (8 cells), tile 0.1% of the spine (21 cells) | slice run 7, tile run 6 |
| Static drop | 1% slice, 2% tile | slice 0.47% (sign-off, TT); tile 2.68% (sign-off, fails) | slice run 7, tile run 6 |
| Clock tree, slice | reported | insertion 347.4 ps mean at SS, skew 108.5 ps; 209.9 ps and 78.7 ps at FF | slice run 7 |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, slice 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 control | tile 26/30 and 17/20, slice 29/30 and 18/20 | CI, slice run 7 |
| ECO | at most 150 cells and 1% of instances moved a slice | trial: 98 cells, none moved with the base locked | `make eco-trial` |
| Sign-off, slice | SIGNOFF PASS | OPEN on its own: every check passes but slew at 11 scan-enable pins (323 ps against 320); DRC, LVS, drop, clocks, equivalence, gate-level bench, coverage and mutants pass | slice run 7 |
| Sign-off, tile | SIGNOFF PASS | not complete at this commit (DRC, RTL, mutants and levels were still running). So far: open structure (constant outputs and unread inputs to be listed), electrical (18 slew pins), slack, macros (abstract), LVS (one short), clocks (6 pins over the clock slew limit) and drop (2.68%); gatesim, equivalence, crossings, placement, grid, parasitics, corners, power and routing passed but failed on stale pending rows, now removed; size, design, bench, coverage, SDC and exceptions pass | tile run 6 |

## Status

Not signed off. Both levels now reach GDS with a full sign-off run each.

- Slice (slice run 7): the frozen outline routes with no violations and comes out at 53.9%
  utilization. Sign-off passes everything but slew at 11 scan-enable pins (323 ps against 320 ps),
  in the pending list; the first run also failed on the pending row for setup, which now passes, and
  a second run with that row removed was still running at this commit. The repair on routed wires,
  meant for those pins, stopped on a pin without an access point (DRT-1231), so this slice was
  finished without it; the stage is mended (nets beside moved cells are rerouted too) but has not
  run through yet.
- Tile (tile run 6): with the spine widened to 46.5 um, detailed routing finished with no violations
  in 2 h 29 min (tile run 5 had not finished in 4.7 hours). The tile was placed and routed on views
  of the slice at global route and signed off with views of the routed slice; its own repair on
  routed wires stopped on the same router error, so it too was finished without it. Sign-off leaves
  structure, slew, timing, the abstract, one short, clock slew and drop open; its DRC, RTL, mutants
  and levels checks were still running at this commit (tile run 6).
- The project's own checks on the final databases: utilization 53.9% and SLVT (slice 0.0%, spine
  0.1%) pass, the clock trees are reported for the slice, the tile and the flat hierarchy (flat skew
  131.5 ps at SS), flat timing fails at SS (setup -14.9 ps, hold -22.3 ps out of the slices), and
  the drop split waits for the tile's sign-off report.
- The benches, coverage and mutants pass in CI at both levels, and the scan shift simulation passes
  through all 110 chains.

Open (each sign-off item has its row in [signoff/pending](signoff/pending)):

- the repair on routed wires at both levels, then the slice's 11 slew pins and the tile's timing:
  setup -14.9 ps at 6 endpoints, hold -21.0 ps at FF on the slices' result outputs, and 18 slew pins
  up to 397 ps;
- the tile's clock trunk, to be balanced on the final slice's views (the slices' registers sit 19 to
  36 ps before the spine's at SS), and 6 clock pins over the 60 ps slew limit;
- the tile's abstract of the slice: the tile was routed against the unrouted slice's blockages, and
  sign-off finds the difference and one short (LVS);
- the tile's static drop, 2.68% on VDD and 2.09% on VSS against 2%;
- the tile's structure check: outputs held constant and inputs left unread by design (APB address
  bits, unused write-data bits and others), to be listed with their reasons;
- the ECO on the routed database, whose RTL patch, benches and trial are in `eco/`;
- gates in the FP units that no input reaches (specification, "RTL freeze");
- the cell counts, which exceed the requirements' estimates because of the FP32 units (the
  specification gives the breakdown), and the locked limits, which state twice those estimates.

## Use

The project needs the machine's EDA tools where they are installed: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with its built-in
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing test, 26 minutes on a loaded 15-core machine (`.ci/run` calls it with `make -j 6`): sign-off's lock, design, bench, mutant and coverage checks at both levels, the numerics check of the model, the FP unit regression, the four-state check, the slice flow through placement with its early sign-off and floorplan check, the slice's scan shift simulation with its broken-chain cases, and the tile's early sign-off on its synthesized netlist |
| `make signoff` | both levels from the sources to GDS, sign-off at each, the own checks and the scan shift simulation on the final databases (hours) |
| `make slice-final`, `make tile-final` | one level to its final database, netlist, parasitics, GDS and report |
| `make own-checks` | utilization, SLVT share, clock trees, flat timing across the hierarchy and the drop split; `own-checks-tests` shows each failing on a bad input |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make eco-rtl`, `eco-bench`, `eco-trial` | the ECO revision's patched copy, its benches and the trial synthesis and placement |
| `tests/throughput.sh` | throughput at 1, 2, 16 and 100 steps (several minutes) |

The slice flow runs on 6 threads (`SLICE_THREADS`) and the tile flow on 8 (`TILE_THREADS`);
results repeat exactly only at a given count. A stage reruns when the content of its inputs
changes.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its numerics check |
| `tb/`, `tests/` | top-level and slice testbenches, generated cases, unit, four-state, scan and own-check tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the scripted OpenROAD stages |
| `scripts/` | floorplan check, own sign-off checks, bump feed points |
| `eco/` | the ECO revision's patches and trial scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
