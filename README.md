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

The routed tile of tile run 17 in [runs/runs.rst](runs/runs.rst), 457.272 x 341.550 um: six
slices in two rows, the west row mirrored so that every slice's pin edge faces the spine, the
network ports at the head of the spine (north), the scan ports at its foot and APB on the west
edge. The slice, 198.8 x 100.4 um, holds six SRAMs side by side with the logic in the channels
between them and its pin edge on the west; the routed pictures of slice run 13 (the same
database as slice run 15) and of its ECO
revision are [runs/fdp_slice_final.png](runs/fdp_slice_final.png) and
[runs/fdp_slice_eco_final.png](runs/fdp_slice_eco_final.png).

## Targets and results

Every figure below comes from `make signoff` on a clean checkout of commit 64e04a7 with an
empty build folder, which made slice run 15, tile run 17, slice ECO run 4 and tile ECO run 5
([runs/make-signoff-64e04a7.rst](runs/make-signoff-64e04a7.rst)). Every step of the design and
every own check passed in it, but its two tile sign-offs failed on the routing check alone:
the kernel killed that check's router for memory, taken by release runs of the slices that had
been started beside them. The tile rows marked sign-off therefore come from `signoff run
--release` on the same tile databases, run afterwards in the same checkout; every other figure
is the target's own. Rows marked sign-off come from `signoff run` on extracted wires; the
others are from the flow's own reports or the project's own checks on the same databases. The
row of the hand-off models alone comes from the databases of the run of 79f27ce (below).

| Target | Required | Base revision | ECO revision | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 33 ps uncertainty | 1.111 ns | slice +2.4 ps, tile +5.1 ps, flat +2.4 ps | slice +6.9 ps, tile +5.1 ps, flat +5.1 ps | sign-off; `make own-flat-timing` |
| Hold at FF, 8 ps uncertainty | met | slice +3.4 ps, tile +3.6 ps, flat +3.4 ps (slices into the spine +8.4 ps) | slice +3.4 ps, tile +3.6 ps, flat +3.4 ps | sign-off; `make own-flat-timing` |
| Sustained rate, 32-step batches, every slot fed | 0.495 node updates per slice per cycle | 0.49998 (2,999.9 per 1,000 cycles, 6 slices) | the same | sign-off's bench figure |
| Slices | 6 to 8, nearest 238,000 cells | 6 | 6 | first synthesis |
| Cells | about 28,000 a slice, 14,000 top | slice 44,266 synthesized, 44,773 routed; spine 30,653 synthesized, 33,561 routed; 267,156 in all levels | slice 44,872 routed (99 added) | sign-off |
| Slice outline | rectangle, aspect 1.5 to 2, 53% routed; die 19,770 to 20,170 um2 | 198.828 x 100.440 um, die 19,970.3 um2, aspect 1.98, 53.5% routed | the same outline, 53.7% | sign-off's goals; `make own-utilization` |
| Tile outline | two rows on a spine, channels at most 12 um; die 154,620 to 157,740 um2 | 457.272 x 341.550 um, die 156,181.3 um2, channels 10.008 um, spine 49.572 um | the same | sign-off's goals |
| Global-route overflow | none before detailed routing | slice 0, tile 0 | no new global route but the ECO's nets | flow |
| Detailed routing | no violations | slice 0 (63 min; the repair with its route, 39 min); tile 0 (58 min, then 48 and 44 min in the two repair stages that routed; no router stall in this run) | slice 0 (the ECO's route, 51 min); tile: the base's wires | flow and sign-off's drc |
| Scan | chains within a slice, at most 400 flops | 16 chains of 336 or 337 a slice; the tile 110 chains of 49 to 343 flops, 36,777 in all; every chain shifts in simulation, and a cut or swapped chain fails alone | 336 to 347 a slice; the tile 110 chains, 36,927 flops; every chain shifts | `make scan-sim` on the final databases |
| SLVT share | at most 28% a level | slice 0.0% of cells, spine 0.1% | slice 0.0%, spine 0.1% | `make own-slvt` |
| Static drop | 3% a rail: 1% slice, 2% tile | slice 0.243% VDD, 0.235% VSS; tile at the slices 1.466% VDD, 1.473% VSS; together 1.709% VDD, 1.708% VSS | slice 0.243% VDD; tile at the slices 1.467% VDD, 1.474% VSS | sign-off; `make own-ir-split` |
| Clock tree | reported | slice 301.8 ps mean at SS, skew 71.6 ps; tile clk 527.1 ps mean at SS, port registers within 43.4 ps | slice 303.0 ps, skew 71.9 ps | flow and sign-off |
| Power, workload at TT | reported | slice 57.6 mW, tile 350.5 mW | slice 57.6 mW, tile 350.8 mW | sign-off |
| Coverage | 90% of lines and branches | slice 100% and 100%, tile 99.7% and 99.7% | slice 100% and 100%, tile 99.7% and 99.7% | sign-off |
| Mutants | 26 of 30, 14 of 20 control | slice 29/30 and 19/20, tile 26/30 and 17/20; every survivor explained in doc/verification.rst | slice 29/30 and 19/20, tile 26/30 and 17/20 | sign-off |
| ECO | at most 150 cells added and 1% of instances moved a slice | | slice: 99 added, 0 removed, 3 resized, 0 moved, grid unchanged; tile: nothing changed | sign-off's frozen check and goals, `make eco-limits` |
| Sign-off | SIGNOFF PASS | slice PASS (29 checks), tile FAIL in the target on routing alone (router killed for memory), PASS with `--release` (30 checks) | slice PASS (30 checks), tile FAIL in the target on routing alone, PASS with `--release` (31 checks, frozen among them) | `signoff run` in the target; the tiles' `signoff run --release` afterwards |
| Own checks | pass | all pass: flat timing, drop split, utilization, SLVT, clock trees, RTL lockstep (2 runs of 5,000,000 cycles); each check fails on its bad inputs | all pass: flat timing, drop split (1.710% VDD, 1.708% VSS), utilization 53.7%, SLVT, clock trees | `make own-checks`, `own-checks-eco`, `own-checks-tests` |
| Hand-off timing models | no port kinder than the flat netlist with sign-off's 5% OCV | slice and tile at SS, TT and FF: at most 0.003 ps kinder; the models written before read up to 65.7 ps kinder | the same, at most 0.003 ps | `make handoff-models-check` on slice run 17 and tile run 19 |
| Wall-clock | about 20 minutes for CI | 5 h 58 min in all, beside release runs of the slices and then of the tiles: layout of both levels 3 h 35 min (slice and tile to detailed routing 115 min, tile to GDS 100 min), ECO slice 66 min, ECO tile 11 min; sign-off 24 and 25 min for the slices, 53 and 53 min for the tiles; own checks 31 and 21 min; scan shift 3 and 3 min; hand-off views 4 and 3 min | | the target's step times |

## Status

Signed off (SIGNOFF PASS, record check included, against the locked targets unchanged), all
four on the databases of `make signoff` of commit 64e04a7:

- `fdp_slice`, slice run 15: 29 checks, in the target and again with `--release`. It repeats
  slice runs 12 to 14 exactly (same DEF and netlist).
- `fdp_tile`, tile run 17: 30 checks with `--release`, after the target's own sign-off had
  failed on its routing check alone, whose router the kernel killed for memory (see below);
  setup +5.1 ps at SS, hold +3.6 ps at FF.
- `fdp_slice_eco`, slice ECO run 4: 30 checks, frozen among them (99 cells added, none moved;
  outline, pins, pin order, clock tree and grid unchanged), in the target and with
  `--release`. The ECO is a scripted stage in the routed base database, not a new
  implementation.
- `fdp_tile_eco`, tile ECO run 5: 31 checks with `--release`, frozen among them, after the
  target's own sign-off had failed on its routing check alone as the tile's did. On the ECO
  slice's models no tile path fails, so the tile's cells, places and wires are the base's, and the frozen check finds no
  change.

The run of 79f27ce made new databases of every level, and its sign-offs pass too: slice run 17
(29 checks) and slice ECO run 6 (30 checks), with the same sign-off figures as slice runs 15
and 16 and slice ECO runs 4 and 5; tile run 19 (30 checks; setup +6.4 ps at SS, hold +4.0 ps at FF);
and tile ECO run 6 (31 checks, frozen among them; no tile cell changed), signed off outside
the target after it was stopped. The own checks and the scan shift simulations have not run on
tile run 19 and tile ECO run 6 ([runs/make-signoff-79f27ce.rst](runs/make-signoff-79f27ce.rst)).

The hand-off views of both revisions come from those databases, made by `make handoff` of
commit 910caa6 (nothing that it reads changed after it). Their timing models now carry sign-off's 5% OCV in every input's setup and
hold value, and a late and an early model give each output's delay as measured at its pin. The
model check (`make handoff-models-check`) times every port of each level's models against the
level's flat netlist with sign-off's derates, and passes at SS, TT and FF for both levels of
both revisions, with no port more than 0.003 ps kinder. On the models handed off before, on
the same databases, it fails at every port group that it times: at SS the slice's inputs read
up to 29.9 ps kinder (119.3 ps at `scan_en`) and its outputs up to 27.6 ps in hold, and the
tile's inputs up to 65.7 ps and its outputs up to 50.3 ps
([runs/handoff-models.rst](runs/handoff-models.rst); doc/integration.rst, "Timing models and
abstracts", says which derates the user applies to which arcs).

Own checks on the databases of the run of 64e04a7, in the target: flat timing across the hierarchy passes in
both modes at SS and FF (setup +2.4 ps, hold +3.4 ps), as do the drop split (1.709% VDD, 1.708%
VSS of 3%), utilization (53.5%), the SLVT share and the clock trees. The RTL lockstep
simulation (two runs of 5,000,000 cycles) and the scan shift simulation through every chain
pass too, and every own check fails on its bad inputs (`make own-checks-tests`). The own
checks of the ECO revision (`make own-checks-eco`: flat setup +5.1 ps, hold +3.4 ps, drop
1.710% and 1.708%, utilization 53.7%) and its scan shift simulation (110 chains, 36,927
flops) pass on its databases, and the hand-off views of both revisions build.
The RTL lockstep is the base's alone, since it stubs the slices and the ECO changes no spine
file.

Open:

- No `make signoff` has yet passed every step uninterrupted. The release run of cffb884 was
  stopped after its layout and finished by hand; the run of b46f564 failed at the tile (setup
  -2.8 ps after the last repair's route, and EST-0104 in the ECO tile's repair), fixed in
  bd66169; the run of 64e04a7 passed every step of the design and every own check, but its two
  tile sign-offs failed on the routing check, killed for memory by release runs of the slices
  started beside them; the run of 07060de, with nothing beside it, stopped tile run 18 in its
  repair on routed wires on GRT-0232 (3 overflowed gcell edges in an incremental global
  route), fixed in d46ffde ([runs/make-signoff-07060de.rst](runs/make-signoff-07060de.rst));
  the run of 79f27ce built every layout of both revisions with both slices signed off, and was
  stopped by hand after 5 h 36 min so that the hand-off models could be rebuilt on its
  databases within the session ([runs/make-signoff-79f27ce.rst](runs/make-signoff-79f27ce.rst)).
- Each clean build gave a slightly different tile (0.3 to 1 um of 321,000 um HPWL at detailed
  placement), so tile runs 13 to 18 came out differently from the same flow: tile run 15 at
  -2.8 ps where tile run 14 had +3.8 ps, and tile run 17 at -20.2 ps after the post-route
  route (repaired to +5.1 ps). The cause was the order in which the network ports' cells joined
  their placement group, taken from their odb handles' addresses; it is name order since commit
  6a2471d. Two runs of the tile's placement stages now write the same databases, and tile run
  19 went through `post_route` exactly as the earlier build of 6a2471d did (the same DRT-1231
  pin, 1,006 markers, setup +4.7 ps and hold -6.3 ps after it). The final databases of two
  whole builds have not been compared. The slice repeats exactly.
- In tile runs 14 and 15 the router of the repair on routed wires stalled at about 4,500
  markers (4,516 and 4,559); the last repair stage routes the marker nets again and ends at 0,
  and that reroute is where tile run 15 lost its setup. In those runs a tile routing pass met
  DRT-1231 on one scan flop's enable pin (in `u_noc_tx`, in `u_factor_engine.u_fms`) and
  needed a second attempt. Tile run 17 met neither; the cause of the stall is not known. The
  tile of 6a2471d, built once after the run of 07060de, met both in `post_route` (DRT-1231
  on one dispatcher flop's D pin, then 1,006 markers), and so did tile run 19, whose
  `network_eco` route then took the markers to 0
  ([runs/make-signoff-79f27ce.rst](runs/make-signoff-79f27ce.rst)).
- Margins are thin: slice setup +2.4 ps at SS, flat hold +3.4 ps at FF, and the
  slice's worst hold path ends at an SRAM input, whose view is typical only (doc/integration.rst,
  "Estimates").
- The cell counts exceed the requirements' estimates because of the FP32 units (the
  specification gives the breakdown); the size check passes against the planned figures.
- The hand-off models take the clock at their clock pins with no transition, so the chip's
  clock transition at a pin, which lengthens the block's first clock buffer, is in neither the
  models nor the model check (doc/integration.rst, "Timing models and abstracts"). The check
  compares the models at the SDC's output load of 5 fF only.
- The tile flow and the tile's sign-off time the slices on the slice models that the tile flow
  writes for itself, whose setup and hold values carry no derates; only flat timing across the
  hierarchy times that boundary with sign-off's derates.
- The tile testbench expects `BATCHES_IN` to count every batch whose tail moved 64 cycles
  before the register access began, which is tighter than the interface note's bound of 128
  cycles. It passes because a core register access takes further cycles to reach the core, and
  it does not check the bound of 128 cycles itself.

## Release 1.0

Release 1.0 is the commit that adds this section; its figures are those of the release run,
made from commit cffb884 ([runs/release-make-signoff.rst](runs/release-make-signoff.rst)). The
table above has since been taken from the run of commit 64e04a7. Between the two, nothing that the flow reads changed but the
`make signoff` recipe, which now builds the ECO benches itself (commit a967c5c), and the record
rows of the ECO tile in runs/signoff.csv, which the release run read.

`signoff run --release` on the release run's databases, one run a configuration:

| Configuration | Verdict |
|---|---|
| `signoff/fdp_slice.toml` | SIGNOFF PASS, 29 checks |
| `signoff/fdp_slice_eco.toml` | SIGNOFF PASS, 30 checks |
| `signoff/fdp_tile.toml` | SIGNOFF PASS, 30 checks |
| `signoff/fdp_tile_eco.toml` | SIGNOFF PASS, 31 checks |

signoff/pending is empty. What stays open is listed under "Status": above all, one
uninterrupted `make signoff` of the current target.

## After release 1.0

`make signoff` of commit b46f564 on a clean checkout ran uninterrupted and ended `SIGNOFF
STEPS FAIL` after 278 minutes ([runs/make-signoff-b46f564.rst](runs/make-signoff-b46f564.rst)):

- Slice run 14 and slice ECO run 3 repeat slice runs 12 and 13 and slice ECO runs 1 and 2
  exactly, and pass sign-off (29 and 30 checks).
- Tile run 15 failed sign-off on setup alone: -2.8 ps at SS, after the last repair's route
  (+7.5 ps before it). The ECO tile then needed a repair and stopped on EST-0104.
- Commit bd66169 adds setup repair by flavour swaps to the tile's last stage and re-reads the
  parasitics in the ECO tile's repair. Tile run 16 (tile run 15's stages from the swap stage
  on, in the same checkout) made 29 swaps; the flow's final report reads setup +4.8 ps at SS.
  Tile run 16 passes sign-off (30 checks; setup +4.8 ps at SS, hold +2.3 ps at FF), and tile
  ECO run 4 on it needed no repair and passes too (31 checks, frozen among them). The own
  checks, scan shift simulations and hand-off views of both revisions pass on these databases.
  These steps were run by hand in the checkout after the target had ended, and a first
  sign-off of tile run 16 failed on a folder that had been moved aside; the record gives both.

`make signoff` of commit 64e04a7 on a clean checkout ([runs/make-signoff-64e04a7.rst](runs/make-signoff-64e04a7.rst)),
358 minutes, `SIGNOFF STEPS FAIL` on the two tile sign-offs alone:

- Slice run 15 and slice ECO run 4 repeat the earlier slices exactly and pass sign-off.
- Tile run 17's post-route route left setup at -20.2 ps at SS; the last repair took it to
  +6.6 ps with one flavour swap, and its route of 114 nets to +5.1 ps. Tile ECO run 5 needed no
  repair.
- Both tile sign-offs failed on the routing check alone (`openroad exited with -9`): the
  kernel's out-of-memory handler killed its router while two `signoff run --release` of the
  slices ran beside them. Every other check passed. `signoff run --release` on the same tile
  databases afterwards: fdp_tile SIGNOFF PASS (30 checks), fdp_tile_eco SIGNOFF PASS (31 checks, frozen among them); the slices' release runs
  pass (29 and 30 checks).

`make signoff` of commit 07060de on a clean checkout, with nothing beside it, ended `SIGNOFF
STEPS FAIL` after 263 minutes ([runs/make-signoff-07060de.rst](runs/make-signoff-07060de.rst)):
slice run 16 and slice ECO run 5 repeat the earlier slices exactly and pass sign-off, but tile
run 18 stopped in `post_route` on `GRT-0232`, where the incremental global route after the
repair left 3 gcell edges overflowed by one track. The tile's stages on routed wires now end
that route with `-allow_congestion` and leave those gcells to the detailed router (commit
d46ffde), and the tile's detailed placement no longer depends on the order of odb handles'
addresses, which had made every clean build's tile a different one (commit 6a2471d). The
figures above stay those of the run of 64e04a7.

`make signoff` of commit 79f27ce on a clean checkout built every layout of both revisions and
was stopped by hand after 5 h 36 min, once both tiles had their final databases
([runs/make-signoff-79f27ce.rst](runs/make-signoff-79f27ce.rst)). Slice run 17 and slice ECO
run 6 repeat the earlier slices' sign-off figures and pass, tile run 19 passes sign-off (30 checks,
setup +6.4 ps at SS, hold +4.0 ps at FF) and tile ECO run 6 needed no repair
and passes sign-off (31 checks, frozen among them), run on its own after the target was
stopped. Tile run 19 met the router's stall of the earlier build of 6a2471d exactly,
and its later routes cleared it.

The hand-off models of release 1.0 and of every run since lacked sign-off's OCV in their setup
and hold values and gave every output its late delay for min analysis too. Against flat timing
with sign-off's derates they read up to 65.7 ps kinder at the tile's ports. The commits from
24f352c to 910caa6 mend the model writing and add the model check, and the views of both
revisions were rebuilt with them on the databases of the run of 79f27ce
([runs/handoff-models.rst](runs/handoff-models.rst)).

## Use

The project needs the machine's EDA tools where they are installed: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with its built-in
`read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | the landing test, 22 minutes on the 15-core machine beside other runs (commit 0efd981) (`.ci/run` calls it with `make -j 6`): sign-off's lock, design, bench, mutant and coverage checks at both levels, the numerics check of the model, the FP unit regression, the stencil-read assertions with their two damaged counters, the four-state check, the slice flow through placement with its early sign-off and floorplan check, the slice's scan shift simulation with its broken-chain cases, and the tile's early sign-off on its synthesized netlist |
| `make signoff` | both revisions and both levels from the sources to GDS, sign-off at each, the own checks, the scan shift simulations and the hand-off views on the final databases, with each step's minutes (about 6 hours) |
| `make slice-final`, `make tile-final` | one level to its final database, netlist, parasitics, GDS and report |
| `make own-checks` | utilization, SLVT share, clock trees, flat timing across the hierarchy, the drop split and the RTL lockstep simulation (`own-rtl-lockstep`); `own-checks-tests` shows each failing on a bad input |
| `make scan-sim` | the scan shift simulation through every chain of both levels |
| `make test-mutant-proofs` | SymbiYosys proofs for the surviving mutants that no port can see, each with a control that must fail (about 22 minutes) |
| `make test-fp-arms`, `make test-stencil` | the SAT proofs for the arms taken out of the FP units (about 100 s, not part of `make test`), and the benches with the stencil-read assertions and their two damaged copies (part of `make test`) |
| `make handoff` | every hand-off view of both levels of a revision (`HANDOFF_REVISION=base` or `eco`) into `build/handoff/`, the timing models with sign-off's OCV in their setup and hold values and with late and early tables measured at each output, then the model check (`handoff-models-check`: every port of each level's models against its flat netlist at SS, TT and FF, failing where a model reads kinder) and its negative tests; `make handoff-check` compares the committed pin order and chain map with the database |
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
