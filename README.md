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
| Sign-off, tile | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, DRC, LVS, slack and macros among them; rtl is open on a fault of our synthesis, since fixed (below) | tile run 10 |

## Status

The figures above are those of the base revision's last complete runs, slice run 9 and tile run
10. The slice is signed off; the tile is open on its rtl check. Later changes, listed below, are
committed and partly built, but no slice or tile has yet been rebuilt through sign-off with them.

- Slice (slice run 9): rebuilt by `make slice-final` alone in 2 h 2 min. SIGNOFF PASS, with the
  figures recorded in [runs/signoff.csv](runs/signoff.csv).
- Tile (tile run 10): rebuilt from its floorplan by make. SIGNOFF OPEN with 28 checks passing
  (slack, macros, DRC, LVS, drop, clocks, electrical, mutants and levels among them) and the rtl
  check open.
- The rtl check failed on our synthesis, not on the check: Yosys merged twin registers, recoded
  the dispatcher's state and dropped a constant bit of the reciprocal's seed, and the check could
  not pair the registers that read them. The tile's synthesis now keeps every register under its
  own name and encoding, and the seed is stored without its constant bit. On a tile placed so,
  the check passes (4563 of 4567 registers proved, the rest and all 966 macro inputs on random
  runs). Its row in [signoff/pending](signoff/pending) stays until a tile routed from that
  netlist is signed off; it no longer starts with `tool:`.
- Flat timing across the hierarchy fails on slice run 9 with tile run 10 on two slice boundary
  paths. Both causes are found and fixed in the flow, but not yet shown on a rebuilt tile
  ([runs/tile-11-slew-model-and-trunk.rst](runs/tile-11-slew-model-and-trunk.rst)). The slice's
  timing model gave each input's setup and hold at zero slew with no slew limit, so the tile
  drove a scan input over 260 um at 907 ps and its sign-off passed what flat timing missed by
  19.5 ps; the model now holds tables over the input slew and the library's limits. The trunk
  was balanced on the slice's views after its tree, so the slices' registers came 61 to 80 ps
  before the spine's at SS and 13 to 30 at FF; the tile's repair on routed wires now pads the
  trunk on the finished slice's views.
- The FP units' arms that no input reaches are taken out of the RTL, with SAT proofs that they
  were unreachable and that the units are unchanged without them (`make test-fp-arms`); their
  coverage exclusions are gone.
- The stencil-read assertion of the design review (DR-5) runs in `make test`, and fires on two
  damaged address counters. Sign-off's own bench cannot carry it (its design check refuses a
  bind into the design).
- Slice run 10 (the RTL without the FP arms) reached GDS and SIGNOFF PASS (setup +5.1 ps at SS,
  hold +6.6 ps at FF), but its floorplan had computed the outline from the netlist's area and
  made it two rows taller than the frozen one, so it is not the base
  ([runs/slice-10-fp-arms.rst](runs/slice-10-fp-arms.rst)). The floorplan now takes the frozen
  outline. Its router left 447 markers, where sign-off's DRC found none; a new stage reroutes
  the nets they name.
  Tile run 11 reached detailed routing with no markers and its repair was killed by the
  machine's memory limit, with four routers running.
- The benches, coverage and mutants pass in CI at both levels. The mutants that survive
  sign-off's draw are explained one by one in [doc/verification.rst](doc/verification.rst).

Open (each sign-off item has its row in [signoff/pending](signoff/pending)):

- a slice and a tile rebuilt with this session's RTL and flow, through sign-off, flat timing and
  the own checks, from one uninterrupted `make signoff`; its wall-clock time is not yet known
  (the stages of slice run 10 and tile run 11 add up to about 3 h 10 min to the slice's GDS and
  the tile's detailed routing, at the pinned thread counts);
- the tile's rtl check and flat timing, until that rebuild;
- the ECO on the routed database, whose stage is being written (`eco/`, `flow/fdp_slice_eco/`);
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
| `make test-fp-arms`, `make test-stencil` | the SAT proofs for the arms taken out of the FP units, and the benches with the stencil-read assertions and their two damaged copies (both part of `make test`) |
| `make handoff` | every hand-off view of both levels of a revision (`HANDOFF_REVISION=base` or `eco`) into `build/handoff/`; `make handoff-check` compares the committed pin order and chain map with the database |
| `make eco-rtl`, `eco-bench`, `eco-bench-base`, `eco-trial` | the ECO revision's patched copy, its benches, its own runs on the base RTL (which must fail) and the trial synthesis and placement |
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
