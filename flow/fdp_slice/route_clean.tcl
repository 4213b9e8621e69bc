source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_retry.tcl
read_stage post_route
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# ROUTER MARKERS
# The router on the repaired database can stall with markers left: in slice run 10 it stopped
# on DRT-1231, was run again with the pin's nets unrouted, and then held 447 markers (spacing,
# end-of-line and shorts on M2, spread over the slice) from its fifth pass to its last. Every
# signal net named by a marker loses its wires, gets new guides, and is routed again, for at
# most three rounds. Sign-off's DRC and routing checks found nothing at those 447 markers, so
# markers that remain are reported, and the layout is left to sign-off.
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
proc marker_count {report} {
  if {![file exists $report]} { return 0 }
  regexp -all -line {^\s*violation type:} [exec cat $report]
}

set report $build_dir/post_route_drc.rpt
set markers [marker_count $report]
puts "router markers after the repair: $markers"
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  set nets [marker_nets $report]
  if {![dict size $nets]} { error "$markers router markers name no signal net" }
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set report $build_dir/route_clean_drc_$round.rpt
  detailed_route_retrying $report $build_dir/logs/route_clean_router_$round.log -verbose 1
  set markers [marker_count $report]
  puts "round $round: [dict size $nets] nets routed again, router markers $markers"
}
file copy -force $report $build_dir/route_clean_drc.rpt
puts "router markers left after [expr {$round - 1}] rounds: $markers"

check_antennas
write_stage route_clean
