source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_retry.tcl
source [file dirname [info script]]/../common/eco_reroute.tcl
read_stage network_eco
read_corner_libraries
set block [ord::get_db_block]

# LAST REPAIR ON THE ROUTED TILE
# The repair on routed wires sizes its changes on estimates, and its router then rewires the
# nets beside them. In tile run 13 that left a control net of the factor engine with 70 loads
# (place6399) at 322 ps of slew at its far pins against the 320 ps limit, and its loads 4.6 ps
# short of setup at SS; the flavour swap helped by 11 ps and could do no more without moving a
# cell. So, timed on the network ECO's own extraction, anything that still fails is repaired
# here as in the repair on routed wires, the changed cells alone are legalized, and their nets,
# their neighbours' and every net that a router marker names are routed again. A tile with
# nothing failing and no marker passes through unchanged.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/network_eco.spef
}
read_constraints_on_tree
puts "before: [corner_slacks]"

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [string trim [sta::redirect_string_end]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts "failing: $setup_failing setup and $hold_failing hold endpoints, electrical violations [expr {$electrical eq {} ? {none} : {below}}]"
puts $electrical

# The nets that the last router markers name.
set last_report $build_dir/network_eco_drc.rpt
set marker_nets {}
if {[file exists $last_report]} {
  set file [open $last_report]
  set text [read $file]
  close $file
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set marker_nets [$net getName] $net
    }
  }
}
puts "nets named by router markers: [dict size $marker_nets]"

file delete $build_dir/last_repair_drc.rpt
if {$setup_failing || $hold_failing || $electrical ne "" || [dict size $marker_nets]} {
  global_route -start_incremental -allow_congestion
  eco_snapshot
  set scan_controls [get_ports {scan_en scan_mode}]
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_case_analysis $scan_controls
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $scan_controls
  repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
  unset_case_analysis [get_ports scan_mode]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 3 -setup_margin 5
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_mode]
  dict for {name place} [eco_instance_places] {
    if {![dict exists $::eco_places_before $name]} {
      puts "repair added $name ([lindex $place 0])"
    } elseif {[lindex [dict get $::eco_places_before $name] 0] ne [lindex $place 0]} {
      puts "repair resized $name from [lindex [dict get $::eco_places_before $name] 0] to [lindex $place 0]"
    }
  }
  puts "after repair: [corner_slacks]"
  puts "cells held in place: [eco_legalize]"
  dict for {name net} $marker_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  eco_reroute -allow_congestion -verbose
  detailed_route_retrying $build_dir/last_repair_drc.rpt $build_dir/logs/last_repair_router.log -verbose 1
} else {
  puts "nothing to repair: the tile's cells and wires stay as they are"
  if {[file exists $last_report]} { file copy $last_report $build_dir/last_repair_drc.rpt }
}
set markers 0
if {[file exists $build_dir/last_repair_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build_dir/last_repair_drc.rpt]]
}
puts "router markers: $markers"
eco_check_routed
check_antennas
write_stage last_repair
