include = "signoff/fdp_slice.limits.toml"
design = "eco/fdp_slice_eco.json"

[files]
synth = "build/eco/slice/synth.v"
odb = "build/eco/fdp_slice/final.odb"
gds = "build/eco/fdp_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fdp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdp_slice.shift.sdc"]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SLICE PORT BUDGETS
# Every slice port is registered next to its pin, so the slice keeps 40% of the period and the
# spine's load bus and result stream get 60%.
[[timing.port]]
name = ["ld_*", "res_*", "sts_*", "rst_n", "scan_*"]
input_pct = [0, 60]
output_pct = [0, 60]

# SLICE BENCH
[[extra_bench]]
top = "fdp_slice_tb"
files = ["build/eco/tree/tb/fdp_slice_tb.sv"]
plusargs = ["+run=call_put +cases=build/eco/tree/tests/cases", "+run=american +cases=build/eco/tree/tests/cases",
            "+run=stall +cases=build/eco/tree/tests/cases", "+run=turnaround +cases=build/eco/tree/tests/cases",
            "+run=flags +cases=build/eco/tree/tests/cases", "+run=reset +cases=build/eco/tree/tests/cases",
            "+run=interleave +cases=build/eco/tree/tests/cases", "+run=held +cases=build/eco/tree/tests/cases",
            "+run=reset_last +cases=build/eco/tree/tests/cases", "+run=monitor +cases=build/eco/tree/tests/cases"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ECO
# The ECO is made in the base's routed database, so outline, pins, pin order and the clock tree
# stay, and so does every base cell's place, the SRAMs' among them. The new flops are the only
# change to the clock tree, since each joins a leaf of its clock. The grid's layers are not kept
# here. Signals are routed on every layer that holds the grid's rails and straps (M1, M2, M5 and
# M6), and the router rewires thousands of unchanged nets on them when it routes the changed
# database, which no list of names can cover. The grid's own wiring is compared with the base's
# by make eco-limits instead.
[frozen]
start = "build/fdp_slice/final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["u_load_port.g_bank*.g_word[1].g_control.monitor_field*", "u_sequencer.monitor_count*", "u_backward.token[0][13]*"]
reason = "the ECO revision's 25 flops (the monitoring fields of the four banks, the two step counters and the token's monitoring bit) are added sinks of existing clock leaves"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_moved_pct"
value = "cells_moved * 100.0 / placed_cells"
max = 1.0
