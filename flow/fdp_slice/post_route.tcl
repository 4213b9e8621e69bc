source [file dirname [info script]]/setup.tcl
read_stage detail_route
read_corner_libraries
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# EXTRACTED TIMING
# Coupling on the routed wires adds slew that the global-route estimate did not show (375 ps
# against the 320 ps limit on a few long nets), and moves setup and hold by a few ps.
# The placement estimate is set up first, although the SPEF overrides it, so that a net the
# repair changes is estimated again. Without it the net keeps its extracted load: a buffer put
# on ld_data_q[114] for slew went unseen by hold repair, and two paths lost 20 ps of hold.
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
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# As at global route, both scan controls are freed for repair_design and scan_mode alone for
# hold repair, which may use the delay cells.
global_route -start_incremental
set scan_controls [get_ports {scan_en scan_mode}]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis $scan_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_controls
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
unset_case_analysis [get_ports scan_mode]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 10
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
puts "nets to route again: $changed"
global_route -end_incremental
global_connect

# DETAILED ROUTE
file delete $build_dir/post_route_drc.rpt
detailed_route -output_drc $build_dir/post_route_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/post_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build_dir/post_route_drc.rpt]]
}
puts "router markers: $markers"

# Every signal net with more than one pin must carry wires.
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    if {$open <= 10} { puts "net [$net getName] has no wires" }
  }
}
if {$open} { error "$open nets are not routed" }

check_antennas
write_stage post_route
