# Fireweed-FDP

Fireweed-FDP is one tile of an option-pricing accelerator. It prices batches of four American or
barrier options on one underlying by Crank-Nicolson time stepping on a 256-node log-price grid in
FP32, with Thomas elimination and early-exercise projection in four-cycle loops. Six solver
slices, each with six 256x128 SRAMs, sit in two rows around a spine that holds the 256-bit
network ports, the dispatcher, a factorization engine with an FP32 reciprocal, the result
collector and the APB registers. It is built in ASAP7 at 900 MHz and closed hierarchically: the
slice is hardened once and placed six times.

![Routed tile](runs/fdp_tile_final.png)

The routed tile of tile run 10 in [runs/runs.rst](runs/runs.rst), 457.272 x 341.550 um: six
slices in two rows, the west row mirrored so that every slice's pin edge faces the spine, the
network ports at the head of the spine (north), the scan ports at its foot and APB on the west
edge. The slice, 198.8 x 100.4 um, holds six SRAMs side by side with the logic in the channels
between them and its pin edge on the west; its routed picture is
[runs/fdp_slice_final.png](runs/fdp_slice_final.png).

## Targets and results

Figures come from the RTL frozen at commit 4549a49 and the flow scripts of commits 00d3ddb
(slice run 9) and d28a2b7 (tile run 10), both built by make, the tile placed, given its tree and
routed on the slice's views after its tree, and repaired and signed off with the finished
slice's views. Rows marked sign-off come from `signoff run` on extracted wires; the others are
from the flow's own analysis or the project's own checks.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 33 ps uncertainty | 1.111 ns | slice +22.1 ps; tile +5.7 ps | sign-off, slice run 9, tile run 10 |
| Hold at FF, 8 ps uncertainty | met | slice +7.9 ps; tile +4.0 ps | sign-off, slice run 9, tile run 10 |
| Sustained rate, 32-step batches, every slot fed | 0.495 node updates per slice per cycle | 0.49998 (2,999.9 per 1,000 cycles, 6 slices) | sign-off's bench figure, slice run 9 |
| Slices | 6 to 8, nearest 238,000 cells | 6 | first synthesis |
| Cells | about 28,000 a slice, 14,000 top | 44,142 a slice and 31,194 spine synthesized, about 296,000 in all; 45,221 in the routed slice, 33,418 in the routed spine | sign-off, slice run 9, tile run 10 |
| Slice outline | rectangle, aspect 1.5 to 2, 53% routed; die 19,770 to 20,170 um2 | 198.828 x 100.440 um, die 19,970.3 um2, aspect 1.98: 54.0% routed (`make own-utilization`) | sign-off, slice run 9 |
| Tile outline | two rows on a spine, channels at most 12 um; die 154,620 to 157,740 um2 | 457.272 x 341.550 um, die 156,181.3 um2, channels 10.008 um, spine 49.572 um | sign-off, tile run 10 |
| Global-route overflow | none before detailed routing | slice 0, tile 0 | slice run 9, tile run 10 |
| Detailed routing | no violations | slice 0 (59 min, then 46 min after the repair on routed wires), tile 0 (65 min, then 45 min after the repair and 35 min after the network ECO) | slice run 9, tile run 10 |
| Scan | chains within a slice, at most 400 flops | 16 x 337 a slice, 13 spine clk chains of up to 343, 1 pclk chain of 49, 36,852 flops on 110 chains; every chain shifts in simulation | `make scan-sim` on slice run 9 and tile run 10 |
| SLVT share | at most 28% a level | slice 0.0%, spine 0.1% of cells | `make own-slvt`, slice run 9, tile run 10 |
| Static drop | 3% a rail: 1% slice, 2% tile | slice 0.470% VSS, 0.271% VDD; tile at the slices 1.479% VSS, 1.472% VDD; together 1.949% VSS, 1.743% VDD | sign-off and `make own-ir-split`, slice run 9, tile run 10 |
| Clock tree, slice | reported | insertion 347.8 ps mean at SS, skew 109.8 ps, port registers within 37.1 ps; 210.3 ps mean at FF | slice run 9 |
| Power, workload at TT | reported | slice 57.8 mW, tile 352.1 mW | sign-off, slice run 9, tile run 10 |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, slice 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 control | slice 26/30 and 16/20; tile 26/30 and 17/20; every survivor explained in doc/verification.rst | sign-off, slice run 9, tile run 10 |
| ECO | at most 150 cells and 1% of instances moved a slice | trial: 98 cells, none moved with the base locked | `make eco-trial` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice run 9 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, DRC, LVS, slack and macros among them; rtl is open (below) | tile run 10 |

## Status

Not signed off: the slice is, the tile is open on one check that we take to be the tool's.

- Slice (slice run 9): rebuilt by `make slice-final` alone in 2 h 2 min. SIGNOFF PASS, with the
  figures recorded in [runs/signoff.csv](runs/signoff.csv).
- Tile (tile run 10): rebuilt from its floorplan by make. SIGNOFF OPEN with 28 checks passing
  (slack, macros, DRC, LVS, drop, clocks, electrical, mutants and levels among them) and the rtl
  check open; figures recorded. Three faults of tile run 9 were fixed: the delay cells on the
  network inputs are now sized with the 10 ps hold margin they are given (a unit error had made
  it any positive slack), a new `network_eco` stage on the routed database sizes each network
  input's delay cells once more on the extracted wires (16 input buffers became delay cells,
  hold at FF from -4.3 to +3.3 ps in the flow), and the finish stage moves the slices onto a
  master read from the finished slice's abstract, which the macros check now finds identical.
- The tile's rtl check fails on the check's own register pairing, as far as we can tell: it
  does not pair `res_ready[s]` with the register that synthesis merged it into, leaves
  registers of one name unpartnered on both sides, and counts 2408 of 4512 registers as
  different on the final databases of tile runs 7, 9 and 10 alike. Its row in
  [signoff/pending](signoff/pending) starts with `tool:`. The project's own lockstep simulation
  of the RTL against the synthesized netlist stands in for it (`make own-rtl-lockstep`): no
  difference in 40 million clk cycles over two stimulus styles and four seeds, and it fails on
  two damaged netlists (`make own-test-rtl-lockstep`). It is a simulation with the slices
  stubbed and zero delay, not a proof.
- The project's own checks on slice run 9 and tile run 10: utilization 54.0%, SLVT share
  (slice 0.0%, spine 0.1%), the clock trees and the drop split pass, and the scan shift
  simulation passes through all 110 chains. Flat timing across the hierarchy now counts the
  port budgets from the spine's registers, as the tile's sign-off does, and its worst paths are
  no longer on network ports. It fails on two slice boundary paths that the tile's sign-off passes with the
  slice's timing model: setup at SS -19.5 ps in func mode from `scan_in[2]` into slice 0's scan
  input, and hold at FF -2.2 ps (both modes) from slice 2's `res_data[14]` to the result
  collector. The trunk, balanced on the slice's post-tree views, clocks the slices' registers
  13 to 30 ps before the spine's at FF and 61 to 80 ps at SS.
- The benches, coverage and mutants pass in CI at both levels. The mutants that survive
  sign-off's draw are explained one by one in [doc/verification.rst](doc/verification.rst):
  one slice survivor now fails a new slice test (shown on sign-off's mutated netlist; the
  slice's sign-off was not run again), and five are shown by SymbiYosys proofs to change
  nothing that is read (`make test-mutant-proofs`, about 22 minutes, not in CI).

Open (each sign-off item has its row in [signoff/pending](signoff/pending)):

- the tile's rtl check (above);
- the two flat timing failures on slice boundary paths, and the trunk's balance against the
  finished slice;
- the ECO on the routed database, whose RTL patch, benches and trial are in `eco/`;
- gates in the FP units that no input reaches (specification, "RTL freeze");
- the cell counts, which exceed the requirements' estimates because of the FP32 units (the
  specification gives the breakdown), and the locked limits, which state twice those estimates.
- `make signoff` runs both levels side by side. From an empty build folder we estimate about
  3 h to both GDS on this machine (the tile's stages add up to 2 h 50 min in tile run 10) and
  about another hour for the two sign-off runs and the own checks; no uninterrupted run of the
  whole target has been timed.

## Use

The project needs the machine's EDA tools where they are installed: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with its built-in
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing test, 18 minutes on the 15-core machine beside a tile route (commit 00d3ddb) (`.ci/run` calls it with `make -j 6`): sign-off's lock, design, bench, mutant and coverage checks at both levels, the numerics check of the model, the FP unit regression, the four-state check, the slice flow through placement with its early sign-off and floorplan check, the slice's scan shift simulation with its broken-chain cases, and the tile's early sign-off on its synthesized netlist |
| `make signoff` | both levels from the sources to GDS side by side, sign-off at each, the own checks and the scan shift simulation on the final databases (hours) |
| `make slice-final`, `make tile-final` | one level to its final database, netlist, parasitics, GDS and report |
| `make own-checks` | utilization, SLVT share, clock trees, flat timing across the hierarchy, the drop split and the RTL lockstep simulation (`own-rtl-lockstep`); `own-checks-tests` shows each failing on a bad input |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make test-mutant-proofs` | SymbiYosys proofs for the surviving mutants that no port can see, each with a control that must fail (about 22 minutes) |
| `make eco-rtl`, `eco-bench`, `eco-trial` | the ECO revision's patched copy, its benches and the trial synthesis and placement |
| `tests/throughput.sh` | throughput at 1, 2, 16 and 100 steps (several minutes) |

The slice flow runs on 6 threads (`SLICE_THREADS`) and the tile flow on 8 (`TILE_THREADS`);
results repeat exactly only at a given count. A stage reruns when the content of its inputs
changes.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration and verification notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its numerics check |
| `tb/`, `tests/` | top-level and slice testbenches, generated cases, unit, four-state, scan and own-check tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the scripted OpenROAD stages |
| `scripts/` | floorplan check, own sign-off checks, bump feed points |
| `eco/` | the ECO revision's patches and trial scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
