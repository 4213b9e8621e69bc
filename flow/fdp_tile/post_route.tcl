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
# Every net whose pins change or move loses its wires, and is routed again below. The
# incremental global route may leave a few overflowed gcells to the detailed router (see
# eco_reroute.tcl).
global_route -start_incremental -allow_congestion
eco_snapshot

# TRUNK BALANCE
# The trunk is balanced at the tree on the views of the slice after its tree, whose clock
# reaches the registers 30 to 50 ps later than the finished slice's: in tile run 10 the slices'
# registers then saw the clock 61 to 80 ps before the spine's at SS and 13 to 30 ps at FF. Here,
# on the finished slice's views and the extracted wires, the late branch first loses pads of
# the chain that the tree put ahead of it (clk_spine_delay_* or clk_slice_delay_*, from the clock
# port on), one at a time while that brings the mean of the two corners' offsets nearer to zero.
# Only if that chain runs out do pads go in ahead of the early branch. Taking pads out moves no
# cell: in tile run 12, four pads added at the trunk's root among the 17 of the spine's chain and
# the result collector's word-clock tree made the incremental global route run for over 90
# minutes without ending. The nets that change are estimated, not extracted.
proc trunk_offsets {} {
  set offsets {}
  dict for {corner entry} [clock_balance] {
    lassign $entry registers slices
    dict set offsets $corner [expr {$registers - [tcl::mathop::+ {*}$slices] / [llength $slices]}]
  }
  return $offsets
}
proc mean_offset {offsets} {
  expr {([dict get $offsets SS] + [dict get $offsets FF]) / 2}
}
proc trunk_line {when offsets} {
  format "trunk %s: spine registers %.1f ps after the slices' registers at SS, %.1f ps at FF" $when \
    [dict get $offsets SS] [dict get $offsets FF]
}

set trunk_buffer BUFx12f_ASAP7_75t_L
set offsets [trunk_offsets]
puts [trunk_line before $offsets]
set lead [mean_offset $offsets]
set root [$block findInst clk_slice_root]
set root_x [expr {[lindex [$root getLocation] 0] / double($dbu)}]
set root_y [expr {[lindex [$root getLocation] 1] / double($dbu)}]
set trunk_pads 0
proc add_trunk_pad {} {
  set name clk_trunk_pad_$::trunk_pads
  set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trunk_buffer -load_pins $::loads \
    -location [list $::root_x $::root_y] -buffer_name $name -net_name ${name}_y]]
  [[$pad findITerm Y] getNet] setSigType CLOCK
  set ::loads [get_pins [$pad getName]/A]
  incr ::trunk_pads
}
# The pads of the chain ahead of a branch, from the clock port on.
proc pad_chain {prefix} {
  set net [[$::block findBTerm clk] getNet]
  set chain {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${prefix}* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}
# A pad's loads go onto its input net, and the pad and its output net go.
proc remove_pad {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
set late_chain [pad_chain [expr {$lead > 0 ? {clk_spine_delay_} : {clk_slice_delay_}}]]
set pads_removed 0
set step 0.0
foreach pad $late_chain {
  set residual [expr {[mean_offset $offsets] * ($lead > 0 ? 1 : -1)}]
  if {$residual <= max(8.0, $step / 2)} break
  remove_pad $pad
  incr pads_removed
  set before [mean_offset $offsets]
  set offsets [trunk_offsets]
  set step [expr {abs($before - [mean_offset $offsets])}]
  if {$step <= 0} { error "taking a trunk pad out gained no time" }
}
puts "trunk pads taken out ahead of the [expr {$lead > 0 ? {spine} : {slices}}]: $pads_removed of [llength $late_chain]"
set lead [mean_offset $offsets]
if {abs($lead) > 8.0} {
  if {$lead > 0} {
    set loads [get_pins clk_slice_root/A]
  } else {
    set loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $root} continue
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
  }
  add_trunk_pad
  set offsets [trunk_offsets]
  set step [expr {abs($lead - [mean_offset $offsets])}]
  if {$step <= 0} { error "a trunk pad gained no delay" }
  set wanted [expr {max(1, round(abs($lead) / $step))}]
  if {$wanted > 20} { error "the trunk wants $wanted pads of [format %.1f $step] ps" }
  while {$trunk_pads < $wanted} { add_trunk_pad }
  set offsets [trunk_offsets]
}
puts "trunk pads ahead of the [expr {$lead > 0 ? {slices} : {spine}}]: $trunk_pads"
puts [trunk_line after $offsets]
# Pads taken out by odb leave the parasitics estimator with nets it no longer finds (EST-0104 in
# repair_design), so the estimate and the extracted wires are read again.
if {$pads_removed} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/detail_route.spef
  }
  puts "after the trunk, on the wires read again: [corner_slacks]"
}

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

set changed [eco_reroute -allow_congestion -verbose]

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
