# Fireweed-FDP

Fireweed-FDP is one tile of an option-pricing accelerator. It prices batches of four American or
barrier options on one underlying by Crank-Nicolson time stepping on a 256-node log-price grid in
FP32, with Thomas elimination and early-exercise projection in four-cycle loops. Six solver
slices, each with six 256x128 SRAMs, sit in two rows around a spine that holds the 256-bit
network ports, the dispatcher, a factorization engine with an FP32 reciprocal, the result
collector and the APB registers. It is built in ASAP7 at 900 MHz and closed hierarchically: the
slice is hardened once and placed six times. An ECO revision, made in the routed slice
database, applies the knock-out clamp only on monitoring steps.

![Routed tile](runs/fdp_tile_final.png)

The routed tile of tile run 13 in [runs/runs.rst](runs/runs.rst), 457.272 x 341.550 um: six
slices in two rows, the west row mirrored so that every slice's pin edge faces the spine, the
network ports at the head of the spine (north), the scan ports at its foot and APB on the west
edge. The slice, 198.8 x 100.4 um, holds six SRAMs side by side with the logic in the channels
between them and its pin edge on the west; the routed picture of slice run 12 is
[runs/fdp_slice_final.png](runs/fdp_slice_final.png), and that of its ECO revision
[runs/fdp_slice_eco_final.png](runs/fdp_slice_eco_final.png).

## Targets and results

Slice figures come from slice run 12, built from a clean checkout of commit 9209181 by
`make signoff`, and its ECO revision from slice ECO run 1 in that run's routed database (flow
of commit 1b3dee5, scripts unchanged since). Tile figures come from tile run 13: the tile of
the same `make signoff` (tile run 12) routed without a marker and stopped in its repair on
routed wires, and was taken on from its routed database with the flow of commit 95c4e02.
Sign-off of the tile ran with --record on tile run 13. Rows marked sign-off come from `signoff run` on extracted wires; the others are
from the flow's own analysis or the project's own checks.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 33 ps uncertainty | 1.111 ns | slice +2.4 ps, ECO slice +6.9 ps; tile +5.5 ps; flat +2.4 ps | sign-off, `make own-flat-timing`; slice run 12, slice ECO run 1, tile run 13 |
| Hold at FF, 8 ps uncertainty | met | slice +3.4 ps, ECO slice +3.4 ps; tile +1.3 ps; flat +1.3 ps, slices into the spine +4.8 ps | sign-off, `make own-flat-timing`; slice run 12, slice ECO run 1, tile run 13 |
| Sustained rate, 32-step batches, every slot fed | 0.495 node updates per slice per cycle | 0.49998 (2,999.9 per 1,000 cycles, 6 slices), both revisions | sign-off's bench figure, slice run 12, slice ECO run 1 |
| Slices | 6 to 8, nearest 238,000 cells | 6 | first synthesis |
| Cells | about 28,000 a slice, 14,000 top | 44,266 a slice synthesized, 44,773 routed; spine 30,653 synthesized, 33,579 routed | sign-off, slice run 12, tile run 13 |
| Slice outline | rectangle, aspect 1.5 to 2, 53% routed; die 19,770 to 20,170 um2 | 198.828 x 100.440 um, die 19,970.3 um2, aspect 1.98: 53.5% routed, ECO slice 53.7% (`make own-utilization`) | sign-off and own check, slice run 12, slice ECO run 1 |
| Tile outline | two rows on a spine, channels at most 12 um; die 154,620 to 157,740 um2 | 457.272 x 341.550 um, die 156,181.3 um2, channels 10.008 um, spine 49.572 um | sign-off, tile run 10 |
| Global-route overflow | none before detailed routing | slice 0 (after slice run 11 overflowed by 32 on M5), tile 0 | slice runs 11 and 12, tile runs 12 and 13 |
| Detailed routing | no violations | slice 0 (61 min; the repair on routed wires with its route, 40 min); tile 0 after the last repair (54 min, then 58, 44 and 52 min for the three repair stages) | slice run 12, tile runs 12 and 13 |
| Scan | chains within a slice, at most 400 flops | 16 chains of 336 or 337 a slice, 336 to 347 in the ECO slice; the tile 110 chains of 49 to 343 flops, 36,777 flops; every chain shifts in simulation | `make scan-sim-slice` on slice run 12 and slice ECO run 1; `make scan-sim-tile` on tile run 13 with slice run 12 |
| SLVT share | at most 28% a level | slice 0.0% of cells (13 of 44,773), ECO slice 0.0% (16); spine 0.1% (31 of 33,579) | `make own-slvt`, slice run 12, slice ECO run 1, tile run 13 |
| Static drop | 3% a rail: 1% slice, 2% tile | slice 0.243% VDD, 0.235% VSS; tile at the slices 1.466% VDD, 1.473% VSS; together 1.709% VDD, 1.708% VSS | sign-off and `make own-ir-split`, slice run 12, tile run 13 |
| Clock tree, slice | reported | insertion 301.8 ps mean at SS, skew 71.6 ps, port registers within 16.8 ps; 177.9 ps mean at FF | slice run 12 |
| Power, workload at TT | reported | slice 57.6 mW (both revisions), tile 350.5 mW | sign-off, slice run 12, slice ECO run 1, tile run 13 |
| Coverage | 90% of lines and branches | slice 100% and 100%, tile 99.7% and 99.7%, the same in the ECO revision | sign-off, slice run 12, tile run 13; ECO function runs (doc/verification.rst) |
| Mutants | 26 of 30, 14 of 20 control | slice 29/30 and 19/20; tile 26/30 and 17/20; the same in the ECO revision; every survivor explained in doc/verification.rst | sign-off, slice run 12, tile run 13, ECO function runs |
| ECO | at most 150 cells added and 1% of instances moved a slice | 99 added, 0 removed, 3 resized, 0 moved; grid unchanged | sign-off's frozen check and `make eco-limits`, slice ECO run 1 |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (28 checks) on slice run 12, once its record was renewed; inside `make signoff` it failed on the record alone | slice run 12 |
| Sign-off, ECO slice | SIGNOFF PASS | SIGNOFF PASS (29 checks, frozen among them), with its first record | slice ECO run 1 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL on tile run 13 with 28 checks passing (slack, DRC, LVS, drop, mutants, levels among them): its rtl check passed, and failed only on the pending row that was still listed; with the row gone, rtl alone passes (`--only rtl`); the full run has not been repeated | tile run 13 |
| Sign-off, ECO tile | SIGNOFF PASS | not run | |

## Status

- `make signoff` from a clean checkout was run twice this closure, and has not yet given
  SIGNOFF PASS at both levels in one run. The first stopped at the slice's global route (32
  overflows in one M5 gcell on the frozen outline, slice run 11); M5 and M6 now keep less
  reserve. The second built the slice to GDS in 1 h 56 min (slice run 12); its sign-off failed
  only on the record check, whose figures were slice run 9's (wire 4.1% shorter). The record is
  renewed, and sign-off on the same database passes. Its tile (tile run 12) routed with no
  marker in 54 min, and its repair on routed wires stalled in the incremental global route
  after four trunk pads went in at the clock root, in the densest part of the spine.
- Tile run 13 took tile run 12's routed database on with three fixes: the trunk step now takes
  pads out of the late branch (three of the spine's 17; the offset went from 62.6 / 25.0 ps to
  11.5 / -7.5 ps at SS / FF, and hold at FF from -19.0 to +0.3 ps before repair), a last repair
  stage after the network ECO mends what extraction still fails (a 70-load net at 322 ps of
  slew, setup -4.6 ps), and a hold stage swaps flavours where a hold buffer was made SLVT. Its
  flow reads setup +5.5 ps at SS and hold +0.8 ps at FF with no router marker
  ([runs/tile-13-trunk-out-last-repair.rst](runs/tile-13-trunk-out-last-repair.rst)).
- Flat timing across the hierarchy passes on slice run 12 with tile run 13 in both modes at SS
  and FF: the scan inputs into the slices have +295.4 ps of setup (-19.5 ps before) and the
  slices' outputs into the spine +4.8 ps of hold at FF (-2.2 ps before).
- Sign-off's rtl check passes on tile run 13 (the registers keep their names through the
  tile's synthesis), so its pending row is gone, as is the flat-timing row.
- The ECO revision is made in slice run 12's routed database by `make eco-slice`: 25 flops and
  their logic, 99 cells in all, no base cell moved, the clock tree, outline, pins and grid
  unchanged, and SIGNOFF PASS ([runs/slice-eco-01-monitoring.rst](runs/slice-eco-01-monitoring.rst)).
  Its benches pass on the patched RTL and fail on the base RTL as they must.
- The FP units' unreachable arms are out of the RTL, with SAT proofs (`make test-fp-arms`), and
  the stencil-read assertion of the design review (DR-5) runs in `make test`.

Open:

- one uninterrupted `make signoff` from a clean checkout that passes at both levels, with the
  fixes of tile runs 12 and 13 in it; the routing stages of tile run 13 each met DRT-1231 on a
  scan flop's SE pin and needed a second attempt;
- a full tile sign-off giving SIGNOFF PASS: tile run 13's failed only on the stale pending row
  of its rtl check, which passes alone; every own check (flat timing, drop split, clock trees,
  SLVT, utilization, RTL lockstep, scan shift) passes on slice run 12 with tile run 13, and
  `make own-checks-tests` was not run again on them;
- the ECO revision's tile, its sign-off and the hand-off views of both revisions, and release
  1.0;
- the cell counts exceed the requirements' estimates because of the FP32 units (the
  specification gives the breakdown); the size check passes against the planned figures.

## Use

The project needs the machine's EDA tools where they are installed: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with its built-in
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing test, 22 minutes on the 15-core machine beside other runs (commit 0efd981) (`.ci/run` calls it with `make -j 6`): sign-off's lock, design, bench, mutant and coverage checks at both levels, the numerics check of the model, the FP unit regression, the stencil-read assertions with their two damaged counters, the four-state check, the slice flow through placement with its early sign-off and floorplan check, the slice's scan shift simulation with its broken-chain cases, and the tile's early sign-off on its synthesized netlist |
| `make signoff` | both levels from the sources to GDS side by side, sign-off at each, the own checks and the scan shift simulation on the final databases (hours) |
| `make slice-final`, `make tile-final` | one level to its final database, netlist, parasitics, GDS and report |
| `make own-checks` | utilization, SLVT share, clock trees, flat timing across the hierarchy, the drop split and the RTL lockstep simulation (`own-rtl-lockstep`); `own-checks-tests` shows each failing on a bad input |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make test-mutant-proofs` | SymbiYosys proofs for the surviving mutants that no port can see, each with a control that must fail (about 22 minutes) |
| `make test-fp-arms`, `make test-stencil` | the SAT proofs for the arms taken out of the FP units (about 100 s, not part of `make test`), and the benches with the stencil-read assertions and their two damaged copies (part of `make test`) |
| `make handoff` | every hand-off view of both levels of a revision (`HANDOFF_REVISION=base` or `eco`) into `build/handoff/`; `make handoff-check` compares the committed pin order and chain map with the database |
| `make eco-rtl`, `eco-bench`, `eco-bench-base`, `eco-trial` | the ECO revision's patched copy, its benches, its own runs on the base RTL (which must fail) and the trial synthesis and placement |
| `make eco-slice`, `eco-limits`, `eco-checks-tests`, `eco-tile` | the ECO in the routed slice database to GDS, the 150-cell and 1% limits and the unchanged grid (and that check failing on three bad inputs), and the ECO revision's tile |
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
| `scripts/` | floorplan check, own sign-off checks, bump feed points, hand-off views |
| `doc/generated/` | network pin order and scan chain map, generated from the tile's database |
| `eco/` | the ECO revision's patches and trial scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
