source [file dirname [info script]]/setup.tcl
read_stage scan
read_slow_timing

# PORT BUFFERS
# Synthesis buffers go, and every port that switches gets its own buffer. buffer_ports
# passes over the inputs held by case analysis, so those are buffered by hand.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer
}

# NETWORK PORT REGION
# The registers behind the network pins, and their port buffers, stay in the north strip over
# the pins' span and 20 um either side, so that each is close to its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set stack_top 0
foreach slice [find_slices] {
  set stack_top [expr {max($stack_top, [[$slice getBBox] yMax])}]
}
set span {}
set members {}
foreach bterm [$block getBTerms] {
  if {![string match noc_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend span [$box xMin] [$box xMax]
  lassign [port_registers $bterm] registers buffers
  lappend members {*}$registers {*}$buffers
}
set reach 20000
set region [odb::dbRegion_create $block network_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {max([$core xMin], [tcl::mathfunc::min {*}$span] - $reach)}] \
  [expr {$stack_top + round($slice_halo * 1000)}] \
  [expr {min([$core xMax], [tcl::mathfunc::max {*}$span] + $reach)}] [$core yMax]
# The members join the group in the order of their names. Sorted as odb handles, whose text
# is the object's address, the group's order changed from one process to the next, and the
# detailed placer, which takes the group's cells in that order, legalized the same global
# placement differently each time (tile runs 13 to 18 never repeated; two runs of this stage on
# one input gave the same places but another group order, and detailed placement then 321,901.7
# and 321,901.2 um of HPWL).
set by_name {}
foreach inst $members {
  dict set by_name [$inst getName] $inst
}
set group [odb::dbGroup_create $region network_ports]
foreach name [lsort [dict keys $by_name]] {
  $group addInst [dict get $by_name $name]
}
puts "network port region: [dict size $by_name] registers and buffers"

# GLOBAL PLACEMENT
# The scan enables are held by case analysis, which hides their loads from repair_design. They
# are freed until the design is repaired, so that their nets, which reach every scan flop, get
# buffer trees, and held at their functional values again for timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

write_stage global_place
