source [file dirname [info script]]/setup.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]

# TIMING
# Parasitics first and the SDC after them, as sign-off reads them, so that the port budgets
# count from the same register. The one SPEF is read for each corner.
set mode [expr {[info exists ::env(SLICE_MODE)] ? $::env(SLICE_MODE) : "func"}]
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

# CLOCK
# Registers only, as sign-off counts them: latency at each corner, the spread, the port registers
# farthest from the mean, and the clock-pin slew.
set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set inputs [lmap port [all_inputs] { if {[get_name $port] eq "clk"} continue; set port }]
set port_registers {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_registers [get_full_name $pin] 1
}
foreach corner $corners {
  set latencies [lmap {pin times} $sinks { dict get $times $corner }]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set farthest 0.0
  dict for {pin times} $sinks {
    if {[dict exists $port_registers [get_full_name $pin]]} {
      set farthest [expr {max($farthest, abs([dict get $times $corner] - $mean))}]
    }
  }
  note [format "clock at %s: insertion %.1f mean, %.1f to %.1f, skew %.1f; %d port registers within %.1f of the mean" \
    $corner [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$latencies] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$latencies] * 1e12}] \
    [expr {([tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]) * 1e12}] \
    [dict size $port_registers] [expr {$farthest * 1e12}]]
}
foreach corner {TT SS} {
  set scene [sta::find_scene $corner]
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $sram_master || [sta::is_ideal_clock $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
    }
  }
  note [format "clock-pin slew at %s: %.1f at most (60 at TT allowed)" $corner $slew]
}
foreach sram [find_srams] {
  set pin [get_pins [$sram getName]/clk]
  set vertex [lindex [$pin vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  note [format "%s clock at SS %.1f, FF %.1f" [$sram getName] \
    [expr {[dict get $arrival clk SS] * 1e12}] [expr {[dict get $arrival clk FF] * 1e12}]]
}

# CELLS
# Standard cells with logic, ties included, taps and fill not.
set cells 0
set area 0.0
set flavours {R 0 L 0 SL 0}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  dict incr flavours [lindex [split [$master getName] _] end]
  regexp {^[a-z]+} [$inst getName] kind
  if {[info exists kind]} { dict incr kinds $kind }
  unset -nocomplain kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set sram_area 0.0
foreach sram [find_srams] {
  set box [$sram getBBox]
  set sram_area [expr {$sram_area + [$box getDX] * [$box getDY] / 1e6}]
}
note [format "standard cells %d, area %.1f um2; RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of cells" $cells $area \
  {*}[lmap vt {R L SL} { expr {100.0 * [dict get $flavours $vt] / $cells} }]]
note [format "utilization %.1f%% (cells over core %.1f um2 less SRAMs %.1f um2)" \
  [expr {100 * $area / ($core_area - $sram_area)}] $core_area $sram_area]
note "added by name: [lsort -stride 2 -index 0 [dict filter $kinds key clk* delay* hold* load* input* output* place* rebuffer* split* wire* spare*]]"

# SPARES
foreach group {clamp descriptor} {
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    incr count
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  note [format "spares %s: %d cells in (%.1f %.1f) to (%.1f %.1f) um" $group $count \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] / 1e3}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] / 1e3}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] / 1e3}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] / 1e3}]]
}

# ROUTING
set markers 0
if {[file exists $build_dir/route_clean_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build_dir/route_clean_drc.rpt]]
}
note "router markers after the last detailed route: $markers"

# IMAGE
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final.png

close $report
