# Fireweed-FDP

Fireweed-FDP is one tile of an option-pricing accelerator. It prices batches of four American or
barrier options on one underlying by Crank-Nicolson time stepping on a 256-node log-price grid in
FP32, with Thomas elimination and early-exercise projection in four-cycle loops. Six solver
slices, each with six 256x128 SRAMs, sit in two rows around a spine that holds the 256-bit
network ports, the dispatcher, a factorization engine with an FP32 reciprocal, the result
collector and the APB registers. It is built in ASAP7 at 900 MHz and closed hierarchically: the
slice is hardened once and placed six times.

![Routed slice](runs/fdp_slice_final.png)

The routed and signed-off slice of slice run 8 in [runs/runs.rst](runs/runs.rst),
198.8 x 100.4 um: six SRAMs side by side, the logic in the channels between them, the pin edge
on the west (it faces the spine). The tile, 457.272 x 341.550 um, holds six slices in two rows,
the west row mirrored so that every slice's pin edge faces the spine, the network ports at the
head of the spine (north), the scan ports at its foot and APB on the west edge; its placed
picture, from tile run 8, is [runs/fdp_tile_placed.png](runs/fdp_tile_placed.png).

## Targets and results

Figures come from the RTL frozen at commit 4549a49 and the flow scripts of commits a2ff2da
(slice) and dfe130c (tile), in the runs named in the last column. Slice run 8 is slice run 7's routed database taken
through the repair on routed wires. Tile run 7 was placed and routed on the views of slice run 7
and repaired and signed off with the views of slice run 8; its stages after the repair on routed
wires ran by hand in the flow's order (see its record). Rows marked sign-off come from
`signoff run` on extracted wires; the others are from the flow's own analysis.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 33 ps uncertainty | 1.111 ns | slice +22.1 ps; tile -19.0 ps at 4 of 10,003 endpoints, all network inputs | sign-off, slice run 8, tile run 7 |
| Hold at FF, 8 ps uncertainty | met | slice +7.9 ps; tile -0.4 ps at 1 endpoint (`noc_in_data[217]`) | sign-off, slice run 8, tile run 7 |
| Sustained rate, 32-step batches, every slot fed | 0.495 node updates per slice per cycle | 0.49998 (2,999.9 per 1,000 cycles, 6 slices) | sign-off's bench figure, tile run 7 |
| Slices | 6 to 8, nearest 238,000 cells | 6 | first synthesis |
| Cells | about 28,000 a slice, 14,000 top | 44,142 a slice and 31,194 spine synthesized, about 296,000 in all; 45,221 in the routed slice, 33,489 in the routed spine | sign-off, slice run 8, tile run 7 |
| Slice outline | rectangle, aspect 1.5 to 2, 53% routed | 198.8 x 100.4 um, aspect 1.98: 54.0% routed (`make own-utilization`) | slice run 8 |
| Tile outline | two rows on a spine, channels at most 12 um | 457.272 x 341.550 um, channels 10.008 um, spine 49.572 um | tile run 7 |
| Global-route overflow | none before detailed routing | slice 0, tile 0 | slice run 7, tile run 7 |
| Detailed routing | no violations | slice 0 (2 h 48 min, then 1 h 47 min after the repair on routed wires), tile 0 (2 h 4 min, then 1 h 22 min) | slice runs 7 and 8, tile run 7 |
| Scan | chains within a slice, at most 400 flops | 16 x 337 a slice, 13 spine clk chains of up to 343, 1 pclk chain of 49; every chain shifts in simulation | `make scan-sim` on slice run 7 and tile run 6 |
| SLVT share | at most 28% a level | slice 0.0%, spine 0.5% of cells | slice run 8, tile run 7 |
| Static drop | 3% a rail: 1% slice, 2% tile | slice 0.470% VSS, 0.271% VDD; tile within 2% (the ir check passes; its figure was not kept in the record) | sign-off, slice run 8, tile run 7 |
| Clock tree, slice | reported | insertion 347.8 ps mean at SS, skew 109.8 ps, port registers within 37.1 ps; 210.3 ps mean at FF | slice run 8 |
| Power, workload at TT | reported | slice 57.8 mW, tile 352.1 mW | sign-off, slice run 8, tile run 7 |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, slice 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 control | slice 26/30 and 16/20; tile 26/30 and 17/20 | sign-off, slice run 8, tile run 6 |
| ECO | at most 150 cells and 1% of instances moved a slice | trial: 98 cells, none moved with the base locked | `make eco-trial` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice run 8 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL on three checks: electrical (3 pins over the slew limit, 345.1 ps against 320), slack (the two rows above) and rtl (see Status); the other checks pass, DRC and LVS among them | tile run 7 |

## Status

Not signed off: the slice is, the tile is not.

- Slice (slice run 8): slice run 7's routed database taken through the repair on routed wires,
  which reroutes the nets beside new or moved cells and takes off the wires of a pin's nets where
  the router stops on a pin without an access point. SIGNOFF PASS, with the figures recorded in
  [runs/signoff.csv](runs/signoff.csv).
- Tile (tile run 7): the grid puts an M7 VDD/VSS pair over each slice column's centre line and
  assumes the bumps over those lines, the M8 and M9 straps keep the deck's wide-metal spacing,
  long clock leaves are split, and the trunk is balanced on the routed slice's views. Drop, clock
  slew, abstract, LVS and DRC, open in tile run 6, now pass. Sign-off fails on slew at 3 pins,
  on setup (-19.0 ps) and hold (-0.4 ps) at the network inputs, where 722 ps outside and a hold
  delay cell inside leave a window of a few ps between SS and FF, and on the rtl check.
- A last tile stage swaps threshold flavours on the routed wires (`flavour_swap`, before
  `finish`). Of its three tries on tile run 7, the first read hold 10 ps too well through the
  resizer's estimates and the second lost the wires of 22 nets when the router's incremental
  mode was closed; the third, the stage as committed, has no result on record.
- The project's own checks on slice run 8: utilization 54.0%, SLVT 0.0% and the clock tree
  pass. Flat timing and the drop split have not run on slice run 8 with tile run 7.
- The benches, coverage and mutants pass in CI at both levels, and the scan shift simulation
  passes through all 110 chains (slice run 7, tile run 6).

Open (each sign-off item has its row in [signoff/pending](signoff/pending)):

- the tile's last misses: 3 slew pins, setup and hold at the network inputs; the flavour-swap
  stage is to be run through sign-off;
- the tile's rtl check: 2408 of the spine's 4512 registers' next states and the slices'
  `res_ready` inputs differ from the RTL, with 35 RTL and 19 netlist registers left without a
  partner, while equivalence with the synthesized netlist and the gate-level bench pass. The
  same failure shows on tile run 8's placed database, so it comes before layout; whether the
  function or the check's register matching is at fault is not yet settled;
- flat timing across the hierarchy and the drop split on the current final databases;
- the ECO on the routed database, whose RTL patch, benches and trial are in `eco/`;
- gates in the FP units that no input reaches (specification, "RTL freeze");
- the cell counts, which exceed the requirements' estimates because of the FP32 units (the
  specification gives the breakdown), and the locked limits, which state twice those estimates.
- A full `make signoff` from a clean checkout takes longer than one working day on this machine
  (each level about 5 hours to GDS, about 3 of them in detailed routing), so the figures above
  come from runs that reused routed databases, as each record says.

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
