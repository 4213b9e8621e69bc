# RTL lockstep check

The tile's RTL (`rtl/*.sv`, top `fdp_tile`) and its gate netlist run side by side in one Verilator testbench (`lockstep_tb.sv`). Both copies share the clocks, the resets and every input, and the testbench compares every output port of the two on each falling edge of clk, half a cycle after the inputs moved. It also compares the handshake registers of the result collector and the dispatcher that `prepare.py` names (94 flops in either netlist), among them `header_valid` and `res_ready`. The first cycle with a difference prints one line per differing port or register and ends the run as a failure.

The six slices are black boxes in the netlist, so both copies get the same behavioural slice (`fdp_slice_stub.sv`) in their place. What is compared is therefore the tile's own logic: receiver, dispatcher, factorization engine, load bus, result collector, transmitter and the APB side.

## Running

```
make own-rtl-lockstep                  # build/fdp_tile/synth.v
make own-rtl-lockstep LOCKSTEP_NETLIST=<final.v> LOCKSTEP_SCAN_OUT=0 LOCKSTEP_BUILD=build/checks/lockstep/final
make own-test-rtl-lockstep             # must fail on two damaged netlists
```

| Variable | Default | Meaning |
|---|---|---|
| `LOCKSTEP_NETLIST` | `build/fdp_tile/synth.v` | flat netlist whose only module is `fdp_tile` |
| `LOCKSTEP_CYCLES` | 5,000,000 | clk cycles per run |
| `LOCKSTEP_STYLES` | `packets random` | stimulus styles, one run each |
| `LOCKSTEP_SEEDS` | 1 | seeds, one run each |
| `LOCKSTEP_CASES` | `tests/cases/mixed.hex` | batch cases that the packets are made from |
| `LOCKSTEP_THREADS` | 1 | Verilator threads (at most 4) |
| `LOCKSTEP_SCAN_OUT` | 1 | 0 leaves `scan_out` out of the comparison |

`run_lockstep.sh` does the work. `prepare.py` checks the netlist's module and ports, renames its top to `fdp_tile_gate`, writes zero-delay models of the cells that it uses from the TT Liberty files of the kit (`function` and `ff` groups, threshold from the name suffix) and lists the named registers. The clock gate takes `tb/models/ICGx1_ASAP7_75t_R.v` in both copies. Everything it writes, and the executable, goes under the build folder. The executable is rebuilt only when a source or an option changes.

A run passes only if every cycle was equal and the RTL copy moved result beats, slice words and APB accesses. A missing or malformed netlist, a failed build, a crash or a run without a verdict fails. One thread runs faster than four on this design. On `synth.v` a run makes about 50,000 cycles a second with packets and 90,000 with random stimulus, and the build takes about a minute.

## Stimulus

| Style | Network input | Network output | APB | Slice stub |
|---|---|---|---|---|
| `packets` | batch packets from `LOCKSTEP_CASES` with fresh tags and random gaps, one in 32 broken | `noc_out_ready` high, low or in random bursts, changed every 5,000 cycles | legal accesses to the register map | 1,025-word streams after each start load, 5 % of permissions unused |
| `random` | new random beat and `noc_in_valid` every cycle | as for packets | every input new on every pclk edge | streams of random length, also unasked, 25 % of permissions unused |

Both styles pulse `rst_n` and `presetn` now and then after power-on. The stub folds every load into a CRC, and the CRC goes into its result words, so that a wrong load bit reaches `noc_out_data`.

## Limits

A pass means equal behaviour under these conditions and no more.

- Zero delay. Cells are Boolean functions and flops sample on the edge, so the check says nothing about timing, glitches or clock skew.
- clk (1.111 ns) and pclk (10 ns) run with one fixed phase per seed, and a synchronizer can never go metastable. The crossings are exercised but not stressed.
- `scan_en` and `scan_mode` are held at 0 and `scan_in` at 0. Scan paths, the test mode of the clock gates and scan-only logic are not compared.
- The slices are stubbed. Their own logic, their timing and their real result protocol are outside the check.
- Both copies start from all-zero registers (Verilator `--x-initial 0`, and each cell flop starts in the state that it would load from all-zero inputs). Synthesis that relies on X values is therefore not examined.
- Only the named registers are compared directly. The rest are seen only through the ports.
- The check reads the Verilog view of the netlist. Where the written Verilog differs from the database, the check sees the Verilog.
- Random stimulus hardly reaches the dispatcher and the factorization engine, which need legal packets. A fault before a dispatcher register took about 257,000 cycles of packets to reach the ports.
