include = ["signoff/fdp_tile.limits.toml", "signoff/fdp_tile.bumps.toml"]
design = "eco/fdp_tile_eco.json"
patience = 4

[files]
synth = "build/fdp_tile/synth.v"
odb = "build/eco/fdp_tile/final.odb"
gds = "build/eco/fdp_tile/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fdp_slice"
lef = "build/eco/fdp_tile/slice_final_views/fdp_slice.lef"
gds = "build/eco/fdp_slice/final.gds"
lib = { slow = "build/eco/fdp_tile/slice_final_views/fdp_slice_SS.lib", typical = "build/eco/fdp_tile/slice_final_views/fdp_slice_TT.lib", fast = "build/eco/fdp_tile/slice_final_views/fdp_slice_FF.lib" }
report = "build/signoff/fdp_slice_eco/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fdp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdp_tile.shift.sdc"]

# SCAN PORTS
# The chains run straight from the south pins to the slices and spine registers. In shift, half
# of each clock's period is left to the tester's side. In functional operation the chains do not
# shift, and a tenth of the period outside keeps their wires timed without binding them.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# CROSSINGS
# clk and pclk are asynchronous. Single bits pass fdp_sync; buses are held by the APB handshake.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core_sync.meta", "u_reset_sync.u_core_sync_pclk.meta"]
reason = "asynchronous core reset, synchronized into clk and pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync.u_apb_sync.meta", "u_reset_sync.u_apb_sync_clk.meta"]
reason = "asynchronous APB reset, synchronized into pclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.issued", "u_apb_bridge.acknowledge_q", "u_core_regs.error"]
reason = "handshake request into clk, acknowledge into pclk, and the error summary for irq into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_write", "u_apb_bridge.core_write_data", "u_apb_bridge.core_index"]
reason = "address, direction and write data are held by the APB half from before the request until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data", "u_apb_bridge.error"]
reason = "read data and error response are held by the core half from before the acknowledge until the request falls"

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

# ECO
# Only the slices change inside, so the spine's netlist, placement and clock tree stay as they are.
[frozen]
start = "build/fdp_tile/final.odb"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO revision changes the slices inside their frozen abstracts"
