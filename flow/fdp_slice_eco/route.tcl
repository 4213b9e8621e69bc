source [file dirname [info script]]/../fdp_slice/setup.tcl
source [file dirname [info script]]/../common/route_retry.tcl
source [file dirname [info script]]/../common/eco_reroute.tcl
read_stage eco_patch
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
# The patch stage left the wires of every changed net and of their neighbours destroyed, with
# new guides; every other net keeps its routing.
detailed_route_retrying $build_dir/route_drc.rpt $build_dir/logs/route_router.log -verbose 1
set markers [regexp -all -line {^\s*violation type:} [exec cat $build_dir/route_drc.rpt]]
puts "router markers: $markers"
eco_check_routed
check_antennas
write_stage detail_route
