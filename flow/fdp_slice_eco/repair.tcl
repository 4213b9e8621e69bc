source [file dirname [info script]]/../fdp_slice/setup.tcl
source [file dirname [info script]]/../common/route_retry.tcl
source [file dirname [info script]]/../common/eco_reroute.tcl
read_stage detail_route
read_corner_libraries
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# EXTRACTED TIMING
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/detail_route.spef
}
read_constraints_on_tree
puts "routed: [corner_slacks]"
report_check_types -max_slew -max_capacitance -violators

# Repair is needed only for a negative slack, or a slew or capacitance over its limit.
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [string trim [sta::redirect_string_end]]
puts "failing: $setup_failing setup and $hold_failing hold endpoints, electrical violations [expr {$electrical eq {} ? {none} : {listed above}}]"
file delete $build_dir/post_route_drc.rpt
if {!$setup_failing && !$hold_failing && $electrical eq ""} {
  puts "no repair needed"
  file copy $build_dir/route_drc.rpt $build_dir/post_route_drc.rpt
  write_stage post_route
  exit
}

# REPAIR
# As in the patch stage, with the base's cells locked around legalization.
global_route -start_incremental
eco_snapshot
set cells_before [llength [$block getInsts]]
set scan_controls [get_ports {scan_en scan_mode}]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis $scan_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_controls
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
unset_case_analysis [get_ports scan_mode]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 10
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_mode]
puts "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
global_connect
puts "legalized with [eco_legalize] cells locked"
puts "after repair: [corner_slacks]"

set changed [eco_reroute]
if {$changed} {
  detailed_route_retrying $build_dir/post_route_drc.rpt $build_dir/logs/post_route_router.log -verbose 1
} else {
  file copy $build_dir/route_drc.rpt $build_dir/post_route_drc.rpt
}
puts "router markers: [regexp -all -line {^\s*violation type:} [exec cat $build_dir/post_route_drc.rpt]]"
eco_check_routed
check_antennas
write_stage post_route
