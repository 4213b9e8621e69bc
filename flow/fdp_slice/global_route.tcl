source [file dirname [info script]]/setup.tcl
read_stage cts
read_corner_libraries
set block [ord::get_db_block]

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so detailed routing never starts on
# a congested slice.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# M2 to M4 keep a quarter of their tracks for the detailed router. M5 and M6 keep less: on the
# frozen outline the first global route overflowed by two M5 tracks in one gcell at the south
# edge (x 56.4 um, under a packed multiplier tree), with M5 18% and M6 27% used over the block,
# and the router itself asked for less reserve there (GRT-0704).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15
global_route -congestion_report_file $build_dir/congestion_route.rpt -verbose
estimate_parasitics -global_routing
read_constraints_on_tree
puts [corner_slacks]

# REPAIR ON ROUTED WIRES
# As in placement, both scan controls are freed for repair_design. As after the tree, scan_mode
# alone is freed for hold repair, which may use the delay cells.
set scan_controls [get_ports {scan_en scan_mode}]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
# Extraction after detailed routing read up to 16% more slew on long nets than this estimate
# (372 ps against the 320 ps limit, slice run 6), so repair leaves 20% of margin.
unset_case_analysis $scan_controls
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $scan_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup read 4.8 ps worse extracted than at global route (slice runs 4 and 6), so the setup
# repairs here keep 10 ps in hand.
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
unset_case_analysis [get_ports scan_mode]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 20
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts [corner_slacks]
report_check_types -max_slew -max_capacitance -violators

# ANTENNAS
# The technology LEF states no antenna rules, so this check has nothing to find.
check_antennas

global_connect
check_supplies

write_stage global_route
