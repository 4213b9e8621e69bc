# Fireweed-FDP

Fireweed-FDP is one tile of an option-pricing accelerator. It prices batches of four American or
barrier options on one underlying by Crank-Nicolson time stepping on a 256-node log-price grid in
FP32, with Thomas elimination and early-exercise projection in four-cycle loops. Six solver
slices, each with six 256x128 SRAMs, sit in two rows around a spine that holds the 256-bit
network ports, the dispatcher, a factorization engine with an FP32 reciprocal, the result
collector and the APB registers. It is built in ASAP7 at 900 MHz and closed hierarchically: the
slice is hardened once and placed six times.

![Routed tile](runs/fdp_tile_final.png)

The routed tile of tile run 9 in [runs/runs.rst](runs/runs.rst), 457.272 x 341.550 um: six
slices in two rows, the west row mirrored so that every slice's pin edge faces the spine, the
network ports at the head of the spine (north), the scan ports at its foot and APB on the west
edge. The slice, 198.8 x 100.4 um, holds six SRAMs side by side with the logic in the channels
between them and its pin edge on the west; its routed picture is
[runs/fdp_slice_final.png](runs/fdp_slice_final.png).

## Targets and results

Figures come from the RTL frozen at commit 4549a49 and the flow scripts of commits 00d3ddb
(slice run 9) and dd6c721 (tile run 9), both built by make from an empty build folder, the tile
beside the slice: placed, given its tree and routed on the slice's views after its tree, and
repaired and signed off with the finished slice's views. The finish step of dd6c721 that
replaced the slice's blockages was taken out afterwards (see Status). Rows marked sign-off come
from `signoff run` on extracted wires; the others are from the flow's own analysis or the
project's own checks.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 33 ps uncertainty | 1.111 ns | slice +22.1 ps; tile +8.9 ps | sign-off, slice run 9, tile run 9 |
| Hold at FF, 8 ps uncertainty | met | slice +7.9 ps; tile -1.1 ps at 2 network inputs (`noc_in_data[215]`) | sign-off, slice run 9, tile run 9 |
| Sustained rate, 32-step batches, every slot fed | 0.495 node updates per slice per cycle | 0.49998 (2,999.9 per 1,000 cycles, 6 slices) | sign-off's bench figure, slice run 9 |
| Slices | 6 to 8, nearest 238,000 cells | 6 | first synthesis |
| Cells | about 28,000 a slice, 14,000 top | 44,142 a slice and 31,194 spine synthesized, about 296,000 in all; 45,221 in the routed slice, 33,359 in the routed spine | sign-off, slice run 9, tile run 9 |
| Slice outline | rectangle, aspect 1.5 to 2, 53% routed | 198.8 x 100.4 um, aspect 1.98: 54.0% routed (`make own-utilization`) | slice run 9 |
| Tile outline | two rows on a spine, channels at most 12 um | 457.272 x 341.550 um, channels 10.008 um, spine 49.572 um | tile run 9 |
| Global-route overflow | none before detailed routing | slice 0, tile 0 | slice run 9, tile run 9 |
| Detailed routing | no violations | slice 0 (59 min, then 46 min after the repair on routed wires), tile 0 (59 min, then 40 min) | slice run 9, tile run 9 |
| Scan | chains within a slice, at most 400 flops | 16 x 337 a slice, 13 spine clk chains of up to 343, 1 pclk chain of 49, 36,852 flops on 110 chains; every chain shifts in simulation | `make scan-sim` on slice run 9 and tile run 9 |
| SLVT share | at most 28% a level | slice 0.0%, spine 0.1% of cells | `make own-slvt`, slice run 9, tile run 9 |
| Static drop | 3% a rail: 1% slice, 2% tile | slice 0.470% VSS, 0.271% VDD; tile at the slices 1.479% VSS, 1.472% VDD; together 1.949% VSS, 1.743% VDD | sign-off and `make own-ir-split`, slice run 9, tile run 9 |
| Clock tree, slice | reported | insertion 347.8 ps mean at SS, skew 109.8 ps, port registers within 37.1 ps; 210.3 ps mean at FF | slice run 9 |
| Power, workload at TT | reported | slice 57.8 mW, tile 352.1 mW | sign-off, slice run 9, tile run 9 |
| Coverage | 90% of lines and branches | tile 99.7% and 99.7%, slice 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 control | slice 26/30 and 16/20; tile 26/30 and 17/20 | sign-off, slice run 9, tile run 9 |
| ECO | at most 150 cells and 1% of instances moved a slice | trial: 98 cells, none moved with the base locked | `make eco-trial` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice run 9 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL: macros fails (the slice abstract in the database is the union of the early and the finished abstracts), slack (hold, above) and rtl (below) are open; the other 26 checks pass, DRC and LVS among them | tile run 9 |

## Status

Not signed off: the slice is, the tile is not.

- Slice (slice run 9): rebuilt by `make slice-final` alone in 2 h 2 min, with every figure of
  slice run 8. SIGNOFF PASS, with the figures recorded in [runs/signoff.csv](runs/signoff.csv).
- Tile (tile run 9): built beside the slice, with each delay cell on a network input stepped
  down to the shortest that keeps 10 ps of hold after each hold repair. That moved the network
  inputs' window from setup (-19.0 ps at SS in tile run 7) to hold, where sign-off reads -1.1 ps at FF on 2 inputs (the flow reads -2.7 ps at 12).
  Slew, DRC, LVS, drop, clocks and levels pass. The macros check fails because the slice in
  the tile's database carries the blockages of both slice abstracts; a finish step that
  replaced them did not take and was taken out again.
- The tile's rtl check fails on the check's own register pairing, as far as we can tell: it
  lists `u_result_collector.header_valid[0]` to `[5]` both as only in the RTL and as only in the
  netlist, and does not pair `res_ready[s]` with the register that synthesis merged it into.
  Its row in [signoff/pending](signoff/pending) starts with `tool:`. The project's own lockstep
  simulation of the RTL against the synthesized netlist stands in for it (`make
  own-rtl-lockstep`): no difference in 40 million clk cycles over two stimulus styles and four
  seeds, and it fails on two damaged netlists (`make own-test-rtl-lockstep`). It is a
  simulation with the slices stubbed and zero delay, not a proof.
- The project's own checks on slice run 9 and tile run 9: utilization 54.0%, SLVT share
  (slice 0.0%, spine 0.1%), the clock trees and the drop split pass, and the scan shift
  simulation passes through all 110 chains. Flat timing across the hierarchy fails: setup
  -0.6 ps at SS on `noc_out_data[255]`, hold -23.3 ps at SS and -11.3 ps at FF on network
  inputs, in both modes. Why it reads these ports worse than sign-off does was not examined.
- The benches, coverage and mutants pass in CI at both levels.

Open (each sign-off item has its row in [signoff/pending](signoff/pending)):

- hold at FF on the network inputs, to be fixed on the routed database, and the flat timing
  failures on the same ports;
- the slice abstract in the tile's database (macros check);
- the tile's rtl check (above);
- the ECO on the routed database, whose RTL patch, benches and trial are in `eco/`;
- gates in the FP units that no input reaches (specification, "RTL freeze");
- the cell counts, which exceed the requirements' estimates because of the FP32 units (the
  specification gives the breakdown), and the locked limits, which state twice those estimates.
- `make signoff` runs both levels side by side. From an empty build folder we estimate about
  2 h 50 min to both GDS on this machine, and about another hour for the two sign-off runs and
  the own checks; tile run 9 was started again twice on the way, so no uninterrupted run of the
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
