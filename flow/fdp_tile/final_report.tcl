source [file dirname [info script]]/setup.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]

# TIMING
# Parasitics first and the SDC after them, as sign-off reads them, so that the port budgets
# count from the same register. The one SPEF is read for each corner.
set mode [expr {[info exists ::env(TILE_MODE)] ? $::env(TILE_MODE) : "func"}]
set corners {SS FF TT}
read_corner_libraries $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints_on_tree $mode

set report [open $build_dir/final_$mode.rpt w]
proc note {line} {
  puts $::report $line
  puts $line
}
proc note_output {args} {
  utl::teeStringBegin
  uplevel 1 $args
  puts $::report [utl::teeStringEnd]
}

note "mode $mode, 5% derate, routed and extracted (ps)"
note [corner_slacks $corners]
note "[sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
note_output report_checks -path_delay max -scenes SS -format summary -group_path_count 10 -endpoint_path_count 1
note_output report_checks -path_delay min -scenes FF -format summary -group_path_count 10 -endpoint_path_count 1
note_output report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$mode ne "func"} {
  close $report
  exit
}
note_output report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1
note_output report_checks -path_delay min -scenes FF -fields {fanout cap slew} -digits 1

# By interface at SS: the load bus into the slices and the result streams out of them.
set slice_cells [get_cells -filter "ref_name == $slice_master" *]
note "worst setup path into a slice and out of one, at SS"
note_output report_checks -path_delay max -scenes SS -format end \
  -to [get_pins -of_objects $slice_cells -filter "direction == input && name !~ scan* && name != clk"]
note_output report_checks -path_delay max -scenes SS -format end \
  -through [get_pins -of_objects $slice_cells -filter "direction == output && name !~ scan*"]
note "worst hold path into a slice and out of one, at FF"
note_output report_checks -path_delay min -scenes FF -format end \
  -to [get_pins -of_objects $slice_cells -filter "direction == input && name != clk"]
note_output report_checks -path_delay min -scenes FF -format end \
  -through [get_pins -of_objects $slice_cells -filter "direction == output"]

# CLOCK
# The spine's registers, as sign-off counts them: latency at each corner, the spread, and the
# port registers farthest from the mean. Then the slices' registers against the spine's, each
# at its pin's arrival plus the slice's insertion delay.
set all_sinks [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_ports {clk pclk}
set inputs [lmap port [all_inputs] { if {[get_name $port] in $clock_ports} continue; set port }]
set port_registers {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_registers [get_full_name $pin] 1
}
foreach clock $clock_ports {
  set sinks [dict get $all_sinks $clock]
  foreach corner $corners {
    set latencies [lmap {pin times} $sinks { dict get $times $corner }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set farthest 0.0
    set count 0
    dict for {pin times} $sinks {
      if {[dict exists $port_registers [get_full_name $pin]]} {
        incr count
        set farthest [expr {max($farthest, abs([dict get $times $corner] - $mean))}]
      }
    }
    note [format "%s at %s: insertion %.1f mean, %.1f to %.1f, skew %.1f; %d port registers within %.1f of the mean" \
      $clock $corner [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$latencies] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$latencies] * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]) * 1e12}] \
      $count [expr {$farthest * 1e12}]]
  }
}
dict for {corner entry} [clock_balance $corners] {
  lassign $entry registers slices
  note [format "slices at %s: insertion %.1f in the model, registers at %s against the spine's %.1f" $corner \
    [slice_insertion $corner] [join [lmap slice $slices { format %.1f $slice }] " "] $registers]
}
foreach corner {TT SS} {
  set scene [sta::find_scene $corner]
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $slice_master || [sta::is_ideal_clock $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
    }
  }
  note [format "clock-pin slew at %s: %.1f at most (60 at TT allowed)" $corner $slew]
}

# CELLS
# Standard cells with logic, ties included, taps and fill not.
set cells 0
set area 0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  dict incr flavours [lindex [split [$master getName] _] end]
}
note [format "spine standard cells %d, area %.1f um2; RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of cells" $cells $area \
  {*}[lmap vt {R L SL} { expr {100.0 * [dict get $flavours $vt] / $cells} }]]

# ROUTING
# The last routing stage's report: the last repair copies the network ECO's when it routes nothing,
# and the ECO tile's stage the base tile's (TILE_ROUTER_REPORT names it there).
set markers 0
set router_report $build_dir/[expr {[info exists ::env(TILE_ROUTER_REPORT)] ? $::env(TILE_ROUTER_REPORT) : "last_repair_drc.rpt"}]
if {![file exists $router_report]} { error "no router report from the last routing stage: $router_report" }
set markers [regexp -all -line {^\s*violation type:} [exec cat $router_report]]
note "router markers after the last detailed routing: $markers"

# IMAGE
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final.png

close $report
