set_units -time ps -capacitance fF

# CORE CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB CLOCK
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the reset synchronizers released and every clock gate open.
set_case_analysis 1 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# NETWORK PORTS
# The router takes 65% of the period, counted from the mean clock arrival over the spine's
# registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set network_delay [expr {0.65 * $clk_period}]
set network_inputs [get_ports {noc_in_valid noc_in_data[*] noc_out_ready}]
set network_outputs [get_ports {noc_in_ready noc_out_valid noc_out_data[*]}]
set_input_delay {*}$outside -max $network_delay $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs
set_output_delay {*}$outside -max $network_delay $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs

# APB PORT AND INTERRUPT
set apb_outside [at_mean_arrival pclk]
set apb_delay 4500
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# The tester takes half of the shift period on either side. The last chain is the pclk one.
set scan_delay [expr {0.5 * $clk_period}]
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend clk_scan_inputs scan_in\[$chain\]
  lappend clk_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$outside -max $scan_delay [get_ports $clk_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$outside -max $scan_delay [get_ports $clk_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_outputs]
set pclk_scan_delay [expr {0.5 * $pclk_period}]
set_input_delay {*}$apb_outside -max $pclk_scan_delay [get_ports scan_in\[$last_chain\]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in\[$last_chain\]]
set_output_delay {*}$apb_outside -max $pclk_scan_delay [get_ports scan_out\[$last_chain\]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out\[$last_chain\]]

# RESETS
# rst_n and presetn are asynchronous and enter only fdp_sync first stages, in both clock domains,
# so their wires are bounded by one clk period without latency.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
# The synchronizers take the resets at any time, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Each crossing enters an fdp_sync synchronizer or is a bus held
# steady by the handshake that one qualifies, so it is bounded by one clk period without latency.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# Crossings from clk to pclk are bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# A synchronizer or a held bus takes its data at any phase of the other clock, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Crossings from clk to pclk have no hold check either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
