source [file dirname [info script]]/setup.tcl
read_stage cts
read_corner_libraries
set block [ord::get_db_block]

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so detailed routing never starts on
# a congested tile. The SDC is read once ahead of the router, so that it knows the clock nets
# and keeps them on M4 and up; unknown, they went down to M2 and M3 and the spine's tree came
# 18 ps later at SS than the tree stage had balanced it. The SDC is read again on the routed
# wires, for the port budgets.
# With the clocks on M4 to M7 and every layer derated by a quarter, 57 gcells overflowed where
# the north strip's wires enter the head of the spine. M4 to M7 carry a sixth of their capacity
# or less, so they are derated by a tenth.
read_sdc $project_root/constraints/fdp_tile.func.sdc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.1
global_route -congestion_report_file $build_dir/congestion_route.rpt -verbose
estimate_parasitics -global_routing
read_constraints_on_tree
puts [corner_slacks]

# REPAIR ON ROUTED WIRES
# Both scan controls are freed for repair_design, and scan_mode alone for hold repair, which
# may use the delay cells.
set scan_controls [get_ports {scan_en scan_mode}]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
# On the routed slice, extraction read up to 16% more slew on long nets than this estimate and
# setup 4.8 ps worse (slice runs 4 and 6), so repair leaves 20% of slew and 10 ps of setup in hand.
unset_case_analysis $scan_controls
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $scan_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
unset_case_analysis [get_ports scan_mode]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
puts "network input delay cells: [shorten_network_delay_cells 10]"
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Legalizing the hold buffers lengthened some network input wires, so setup is repaired once
# more. The scan enable's tree, which the repairs and legalization moved about, is then brought
# back under the slew limit.
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
unset_case_analysis $scan_controls
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $scan_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts [corner_slacks]
report_check_types -max_slew -max_capacitance -violators

# ANTENNAS
# The technology LEF states no antenna rules and the platform has no diode cell, so there is
# nothing to repair; the check stays to show it.
check_antennas

global_connect
check_supplies

write_stage global_route
