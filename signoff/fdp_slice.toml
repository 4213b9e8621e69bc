include = "signoff/fdp_slice.limits.toml"
design = "designs/fdp_slice.json"

[files]
synth = "build/fdp_slice/synth.v"
odb = "build/fdp_slice/final.odb"
gds = "build/fdp_slice/final.gds"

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
files = ["tb/fdp_slice_tb.sv"]
plusargs = ["+run=call_put", "+run=american", "+run=stall", "+run=turnaround", "+run=flags", "+run=reset", "+run=interleave", "+run=held", "+run=reset_last"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
