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

# COVERAGE
# Each exclusion below was proved with yosys sat over every input of the unit, from any state.
[[coverage.exclude]]
module = "fdp_fp_add"
text = ["assign far_exponent = pick_plus_two", "assign far_overflow = pick_plus_two"]
reason = "no input sets pick_plus_two: the far path rounds up to 4 only from an exact sum of at least 4 - 2^-23, but two significands sum to at most 4 - 2^-22, which needs no rounding, and to less than 3 when they differ in exponent, while a difference never exceeds its larger operand"

[[coverage.exclude]]
module = "fdp_fp_mul"
text = ["assign biased = pick_plus_two", "assign underflow = pick_plus_two", "assign overflow = pick_plus_two"]
reason = "no input sets pick_plus_two: the product of two significands is at most 4 - 2^-21 + 2^-46, below the halfway point 4 - 2^-23, so rounding never carries it to 4"

[[coverage.exclude]]
module = "fdp_fp_fms"
text = ["assign right[74:48]", "assign upper_carry = wrap", "assign upper_carry_plus = wrap"]
reason = "no input sets wrap: the Booth tree's sum and carry never carry out of bit 47 when both significands have their leading one, so the arms taken with wrap high are unreachable"

[[coverage.exclude]]
module = "fdp_fp_fms"
text = ["if (normalized[74])"]
reason = "no input puts the leading one at bit 74 after normalization, so the exact power-of-two arm is unreachable"
