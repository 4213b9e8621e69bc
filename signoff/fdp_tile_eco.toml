include = ["signoff/fdp_tile.limits.toml", "signoff/fdp_tile.bumps.toml"]
design = "eco/fdp_tile_eco.json"
patience = 4

[files]
synth = "build/eco/tile/synth.v"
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

# PORTS LEFT CONSTANT OR UNREAD BY DESIGN
[[allow]]
what = "constant_output"
names = ["noc_out_data[224]", "noc_out_data[225]", "noc_out_data[226]", "noc_out_data[227]", "noc_out_data[228]", "noc_out_data[229]", "noc_out_data[230]", "noc_out_data[231]", "noc_out_data[232]", "noc_out_data[233]", "noc_out_data[234]", "noc_out_data[235]", "noc_out_data[236]", "noc_out_data[237]", "noc_out_data[238]", "noc_out_data[239]", "noc_out_data[240]", "noc_out_data[241]", "noc_out_data[242]", "noc_out_data[243]", "noc_out_data[244]", "noc_out_data[245]", "noc_out_data[246]", "noc_out_data[247]", "noc_out_data[248]", "noc_out_data[249]", "noc_out_data[250]", "noc_out_data[251]", "noc_out_data[252]", "noc_out_data[253]"]
reason = "bits 253:224 of every network beat are reserved, and the tile writes them as zero (interface, 'Beats and packets')"

[[allow]]
what = "unread_input"
names = ["noc_in_data[224]", "noc_in_data[225]", "noc_in_data[226]", "noc_in_data[227]", "noc_in_data[228]", "noc_in_data[229]", "noc_in_data[230]", "noc_in_data[231]", "noc_in_data[232]", "noc_in_data[233]", "noc_in_data[234]", "noc_in_data[235]", "noc_in_data[236]", "noc_in_data[237]", "noc_in_data[238]", "noc_in_data[239]", "noc_in_data[240]", "noc_in_data[241]", "noc_in_data[242]", "noc_in_data[243]", "noc_in_data[244]", "noc_in_data[245]", "noc_in_data[246]", "noc_in_data[247]", "noc_in_data[248]", "noc_in_data[249]", "noc_in_data[250]", "noc_in_data[251]", "noc_in_data[252]", "noc_in_data[253]"]
reason = "bits 253:224 of every network beat are reserved, and the tile ignores them on input (interface, 'Beats and packets')"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers decode only the word index, paddr 11:2, and the defined data bits, at most 3:0, and track a transfer from its first selected cycle, so penable is not needed (interface, ports table, and the APB register block)"

# ECO
# Only the slices change inside, so the spine's netlist, placement and clock tree stay as they are.
[frozen]
start = "build/fdp_tile/final.odb"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO revision changes the slices inside their frozen abstracts"
