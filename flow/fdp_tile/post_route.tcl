source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_retry.tcl
source [file dirname [info script]]/../common/eco_reroute.tcl
read_stage detail_route
read_corner_libraries
set block [ord::get_db_block]

# SLICE ABSTRACT
# The tile may have been routed against the abstract of an earlier slice database, whose
# blockages stop short of where the routed slice's own wires reach (0.517 um against 0.031 um
# from the slice's north and south edges, tile run 6). Every blockage of the abstract in
# SLICE_VIEWS that the database's slice lacks is added to it, so that detailed routing below
# moves any tile wire out of it. The pins must be the same.
set slice [[ord::get_db] findMaster $slice_master]
set lef [open $slice_views/fdp_slice.lef]
set lef_text [read $lef]
close $lef
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef_text -> obs_text]} {
  error "no OBS section in $slice_views/fdp_slice.lef"
}
set have {}
foreach box [$slice getObstructions] {
  lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set dbu [$block getDbUnitsPerMicron]
set added 0
set layer ""
foreach line [split $obs_text \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    if {[list $layer {*}$rect] in $have} continue
    odb::dbBox_create $slice [[ord::get_db_tech] findLayer $layer] {*}$rect
    incr added
    continue
  }
  if {[string trim $line] ne ""} { error "unread line in the slice abstract's OBS: $line" }
}
puts "slice abstract: $added blockages added"

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# EXTRACTED TIMING
# As in the slice, coupling on the routed wires adds slew that the global-route estimate did not
# show, and moves setup and hold by a few ps. The slices are timed by the views in SLICE_VIEWS,
# which may be newer than the ones the tile was placed with.
# The placement estimate is set up first, although the SPEF overrides it, so that a net the
# repair changes is estimated again. Without it the net keeps its extracted load: a buffer put
# in the slice went unseen by hold repair, and two paths lost 20 ps of hold.
# The global-route estimate can't serve, as the router's guides no longer build a tree
# (RSZ-0074).
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/detail_route.spef
}
read_constraints_on_tree
puts [corner_slacks]
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Every net whose pins change or move loses its wires, and is routed again below.
global_route -start_incremental
eco_snapshot

# As at global route, both scan controls are freed for repair_design and scan_mode alone for
# hold repair, which may use the delay cells. Setup is repaired again after hold.
set scan_controls [get_ports {scan_en scan_mode}]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis $scan_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_controls
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
unset_case_analysis [get_ports scan_mode]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 10
puts "network input delay cells: [shorten_network_delay_cells 10]"
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
detailed_placement
check_placement -verbose

set changed [eco_reroute]

# DETAILED ROUTE
# With no net changed the routing stands as it was, and so do the markers of the last route.
file delete $build_dir/post_route_drc.rpt
if {$changed || $added} {
  detailed_route_retrying $build_dir/post_route_drc.rpt $build_dir/logs/post_route_router.log -verbose 1
} elseif {[file exists $build_dir/route_drc.rpt]} {
  file copy $build_dir/route_drc.rpt $build_dir/post_route_drc.rpt
}
set markers 0
if {[file exists $build_dir/post_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build_dir/post_route_drc.rpt]]
}
puts "router markers: $markers"

eco_check_routed
check_antennas
write_stage post_route
