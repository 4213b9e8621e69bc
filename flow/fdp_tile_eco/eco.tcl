source [file dirname [info script]]/../fdp_tile/setup.tcl
source [file dirname [info script]]/../common/route_retry.tcl
source [file dirname [info script]]/../common/eco_reroute.tcl
read_db $::env(ECO_TILE_BASE_DB)
file delete $build_dir/eco_drc.rpt
set block [ord::get_db_block]
set db [ord::get_db]

# SLICE ABSTRACT
# As in the tile's finish stage, the slices move onto a master read from the ECO slice's
# abstract, in a library of its own, and the old master and its library go. The ECO keeps the
# slice's outline, pins and layers, so the tile's wires stand as they were routed.
set old_master [$db findMaster $slice_master]
set old_library [$old_master getLib]
file mkdir $build_dir/eco_abstract
set copy $build_dir/eco_abstract/fdp_slice_eco.lef
file copy -force $slice_views/fdp_slice.lef $copy
read_lef -library $copy
set master [[$db findLib [file rootname [file tail $copy]]] findMaster $slice_master]
if {$master eq "NULL"} { error "$slice_views/fdp_slice.lef has no MACRO $slice_master" }
proc connections {inst} {
  lsort [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
}
proc outline {master} {
  list [$master getWidth] [$master getHeight] [lsort [lmap mterm [$master getMTerms] {
    list [$mterm getName] {*}[lmap pin [$mterm getMPins] { lmap box [$pin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
  }]]
}
if {[outline $master] ne [outline $old_master]} { error "the ECO slice's abstract differs from the base's in size or pins" }
foreach inst [find_slices] {
  set before [connections $inst]
  if {![$inst swapMaster $master]} { error "[$inst getName] does not take the ECO slice's abstract" }
  if {[connections $inst] ne $before} { error "[$inst getName] changed its connections on the new abstract" }
}
odb::dbMaster_destroy $old_master
if {[llength [$old_library getMasters]] == 0} { odb::dbLib_destroy $old_library }
puts "slice abstract: [llength [find_slices]] slices on the ECO slice's abstract, [llength [$master getObstructions]] blockages"

# TIMING ON THE ECO SLICE'S VIEWS
read_corner_libraries
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_TILE_BASE_SPEF)
}
read_constraints_on_tree
puts "on the ECO slice's views: [corner_slacks]"
report_checks -path_delay max -corner SS -group_path_count 10 -format end
report_checks -path_delay min -corner FF -group_path_count 10 -format end

# Repair only for a negative slack, or a slew or capacitance over its limit.
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [string trim [sta::redirect_string_end]]
puts "failing: $setup_failing setup and $hold_failing hold endpoints, electrical violations [expr {$electrical eq {} ? {none} : {below}}]"
puts $electrical

if {$setup_failing || $hold_failing || $electrical ne ""} {
  # REPAIR
  # As on the tile's routed wires, with the fillers taken out to make room and the base's cells
  # locked around legalization. Every cell that repair adds or changes is listed.
  # Taking the fillers out leaves the parasitics estimator inconsistent with the database
  # (EST-0104 in repair_design, tile ECO run 3, the first that needed a repair), so the
  # estimate and the extracted wires are read again after it.
  remove_fillers
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_TILE_BASE_SPEF)
  }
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
  global_connect
  puts "legalized with [eco_legalize] cells locked"
  puts "after repair: [corner_slacks]"
  if {[eco_reroute -allow_congestion -verbose]} {
    detailed_route_retrying $build_dir/eco_drc.rpt $build_dir/logs/eco_router.log -verbose 1
    puts "router markers: [regexp -all -line {^\s*violation type:} [exec cat $build_dir/eco_drc.rpt]]"
  }
  eco_check_routed
  check_antennas
  filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
} else {
  puts "no repair needed: the tile's cells and wires stay as they are"
}
# Where nothing was routed again, the wires are the base tile's, and its last router report
# stands for them.
if {![file exists $build_dir/eco_drc.rpt]} {
  file copy [file dirname $::env(ECO_TILE_BASE_DB)]/last_repair_drc.rpt $build_dir/eco_drc.rpt
}
check_placement -verbose
global_connect
check_supplies
write_stage eco

# HAND-OFF VIEWS
# As in the tile's finish stage, the database and DEF ahead of extraction, every view under a
# temporary name and the database renamed last.
write_db $build_dir/final.odb.part
write_def $build_dir/final.def.part
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/final.v.part

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef.part

foreach view {spef v def odb} {
  file rename -force $build_dir/final.$view.part $build_dir/final.$view
}
