source [file dirname [info script]]/setup.tcl
read_stage detail_place
read_corner_libraries
read_sdc $project_root/constraints/fdp_tile.func.sdc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set db [ord::get_db]

# SLICE CLOCK PINS
# The tree builder would put the slices on one macro tree with the clock gates and balance it
# against the registers by its own estimate of their insertion delay. Their clock pins are taken
# off the root here and get a trunk of their own below.
set slice_pins {}
foreach slice [find_slices] {
  set pin [$slice findITerm clk]
  lappend slice_pins $pin
  $pin disconnect
}

# SPINE TREE
# Clock wires are estimated on M5 rather than at the platform's average, which is nearly three
# times as resistive. Dummy loads are left out, because the tree builder picks them from the
# fast corner's library, which has no physical cells behind it.
set_wire_rc -clock -layer M5
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# LONG LEAVES
# The tree builder can hang a small gated branch on one leaf net that spans much of the spine: in
# tile run 6 six registers of a result queue entry sat on a leaf 92 um tall, and the farthest saw
# 89.6 ps of clock slew at TT against the limit of 60. A leaf net whose driver and sinks spread over
# more than 50 um in x or y is split: its sinks, in order along the longer side, are cut into runs
# of at most 40 um, and each run gets a leaf buffer of its own at its centre, so that all of the
# leaf's sinks still see the same number of buffers.
set leaf_buffer BUFx4f_ASAP7_75t_L
set leaf_span [expr {50 * [$block getDbUnitsPerMicron]}]
set run_span [expr {40 * [$block getDbUnitsPerMicron]}]
set split_leaves 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
  set xs {}
  set ys {}
  foreach iterm [list $driver {*}$sinks] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $leaf_span} continue
  set axis [expr {$dy > $dx ? 1 : 0}]
  set ordered [lsort -integer -index 0 [lmap iterm $sinks {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]]
  set runs {}
  set run {}
  set start ""
  foreach entry $ordered {
    lassign $entry position iterm
    if {$start ne "" && $position - $start > $run_span} {
      lappend runs $run
      set run {}
      set start ""
    }
    if {$start eq ""} { set start $position }
    lappend run $iterm
  }
  lappend runs $run
  set name [$net getName]
  foreach run $runs index [lsearch -all $runs *] {
    set x 0
    set y 0
    foreach iterm $run {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix / [llength $run]}]
      set y [expr {$y + $iy / [llength $run]}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_buffer] clk_leaf_split_${split_leaves}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block clk_leaf_split_${split_leaves}_${index}_y]
    $output setSigType CLOCK
    foreach iterm $run {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr leaf_buffers
  }
  puts [format "long leaf %s: %.1f x %.1f um, %d sinks in %d runs" $name [expr {$dx / double([$block getDbUnitsPerMicron])}] \
    [expr {$dy / double([$block getDbUnitsPerMicron])}] [llength $sinks] [llength $runs]]
  incr split_leaves
}
puts "long leaves split: $split_leaves, with $leaf_buffers leaf buffers"

# Puts a clock buffer between the driver of the loads' net and the loads, at x y (dbu). The
# buffer's output net takes the suffix _y: a net of the instance's own name stops Yosys from
# reading the written netlist.
proc buffer_loads {name loads x y} {
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc unbuffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Puts buffers ahead of a branch, at x y, while the command measure gives the branch a lead of
# more than half a buffer's delay and 2 ps. After the first, buffers go in by as many as the lead
# asks for, since every measure times the whole tile. Returns the count.
proc pad_branch {prefix loads x y measure} {
  set lead [{*}$measure]
  set count 0
  set step 0.0
  while {$lead > max($step / 2, 2.0)} {
    if {$count >= 40} { error "$prefix still leads by [format %.1f $lead] ps after 40 buffers" }
    set batch [expr {$step > 0 ? max(1, round($lead / $step)) : 1}]
    for {set i 0} {$i < $batch} {incr i} {
      set buffer [buffer_loads ${prefix}_$count $loads $x $y]
      set loads [list [$buffer findITerm A]]
      incr count
    }
    set previous $lead
    set lead [{*}$measure]
    set step [expr {($previous - $lead) / $batch}]
    if {$step <= 0} { error "a buffer ahead of $prefix gained no delay" }
  }
  if {$count > 0 && $lead < -$step / 2} {
    unbuffer $buffer
    incr count -1
  }
  return $count
}

# Clock arrival at each slice pin at the slow corner (ps), by odb pin.
proc slice_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::slice_master" *] -filter "name == clk"] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {$arrival * 1e12}]
  }
  return $arrivals
}

# SLICE TRUNK
# A root buffer below the clock pin sends the clock down the spine's centre line, through a
# repeater every 120 um or so, to a centre buffer at the middle of the slice stack. The centre
# buffer drives one level buffer for each level of slices, which drives the level's two pins
# across the spine. The roots and their pads stand at the head of the spine column rather than
# in the north strip, which the network port registers fill.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set stack_top 0
foreach slice [find_slices] {
  set stack_top [expr {max($stack_top, [[$slice getBBox] yMax])}]
}
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {$stack_top - 3000}]
set levels {}
set trunk_x 0
foreach pin $slice_pins {
  set box [$pin getBBox]
  dict lappend levels [$box yMin] $pin
  set trunk_x [expr {$trunk_x + [$box xMin] / [llength $slice_pins]}]
}
set level_ys [lsort -integer -decreasing [dict keys $levels]]
set centre_y [expr {([lindex $level_ys 0] + [lindex $level_ys end]) / 2}]

set slice_root [odb::dbInst_create $block [$db findMaster $tree_buffer] clk_slice_root]
$slice_root setLocation $root_x $root_y
$slice_root setPlacementStatus PLACED
$slice_root setSourceType TIMING
[$slice_root findITerm A] connect [$clock_port getNet]
set feed [odb::dbNet_create $block clk_slices]
$feed setSigType CLOCK
[$slice_root findITerm Y] connect $feed
foreach pin $slice_pins { $pin connect $feed }

set level_heads {}
foreach y $level_ys level [lsearch -all $level_ys *] {
  set level_buffer [buffer_loads clk_slice_level_$level [dict get $levels $y] $trunk_x $y]
  lappend level_heads [list $level [$level_buffer findITerm A] [dict get $levels $y] $y]
}
set head [buffer_loads clk_slice_centre [lmap entry $level_heads { lindex $entry 1 }] $trunk_x $centre_y]
set repeaters [expr {int(($root_y - $centre_y) / 120000)}]
for {set i 1} {$i <= $repeaters} {incr i} {
  set y [expr {$centre_y + ($root_y - $centre_y) * $i / ($repeaters + 1)}]
  set x [expr {$trunk_x + ($root_x - $trunk_x) * $i / ($repeaters + 1)}]
  set head [buffer_loads clk_slice_repeater_$i [list [$head findITerm A]] $x $y]
}
set_propagated_clock [all_clocks]

# BALANCE
# Levels nearer to the centre see the clock earlier, so they are padded to the latest. Then the
# spine's registers must see the clock when the slices' own registers do, at a slice pin's
# arrival plus the slice's insertion delay: the branch that is early, on the mean of the slow and
# fast corners, is padded at the clock pin. Legalization moves the pads, so both steps run again
# on the legal placement.
# The lead of a level's pins over the reference level's (ps).
proc level_lead {pins reference} {
  set arrivals [slice_arrivals]
  set lead 0.0
  foreach pin $reference { set lead [expr {$lead + [dict get $arrivals $pin] / [llength $reference]}] }
  foreach pin $pins { set lead [expr {$lead - [dict get $arrivals $pin] / [llength $pins]}] }
  return $lead
}

# Spine registers after the slices' registers, on the mean of the corners (ps).
proc clock_offset {} {
  estimate_parasitics -placement
  set offsets {}
  dict for {corner entry} [clock_balance] {
    lassign $entry registers slices
    lappend offsets [expr {$registers - [tcl::mathop::+ {*}$slices] / [llength $slices]}]
  }
  expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}
}

foreach pass {0 1} {
  set arrivals [slice_arrivals]
  set latest {}
  foreach entry $level_heads {
    lassign $entry level head pins y
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $arrivals $pin }]] / [llength $pins]}]
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $pins] }
  }
  set reference [lindex $latest 1]
  foreach entry $level_heads {
    lassign $entry level head pins y
    if {$pins eq $reference} continue
    set count [pad_branch clk_slice_pad_${pass}_$level [list $head] $trunk_x $y [list level_lead $pins $reference]]
    puts [format "pass %d, slice level %d: %d pad buffers, %.1f ps ahead of the latest" $pass $level $count \
      [level_lead $pins $reference]]
  }
  set offset [clock_offset]
  puts [format "pass %d: spine registers %.1f ps after the slices' registers" $pass $offset]
  if {$offset > 0} {
    set count [pad_branch clk_slice_delay_$pass [list [$slice_root findITerm A]] $root_x $root_y clock_offset]
    puts "pass $pass: slice branch padded with $count buffers"
  } else {
    set loads [lmap iterm [[$clock_port getNet] getITerms] {
      if {![$iterm isInputSignal] || $iterm eq [$slice_root findITerm A]} continue
      set iterm
    }]
    set count [pad_branch clk_spine_delay_$pass $loads $root_x $root_y {apply {{} { expr {-[clock_offset]} }}}]
    puts "pass $pass: spine branch padded with $count buffers"
  }
  puts [format "pass %d: offset after padding %.1f ps" $pass [clock_offset]]
  detailed_placement
}
estimate_parasitics -placement

# NETWORK PORT REGISTERS
# The tree reaches the north strip from the spine over long leaf nets, so the network port
# registers came 15 to 40 ps after the spine's mean. With the derates on a budget that counts
# from the mean register, that shut the window between input hold at FF and setup at SS. Their
# leaf buffers are taken off the tree and fed from the end of the spine's padding, through pads
# up to the spine's mean.
set network_registers {}
foreach bterm [$block getBTerms] {
  if {![string match noc_* [$bterm getName]]} continue
  foreach register [lindex [port_registers $bterm] 0] { dict set network_registers $register 1 }
}

# The driver of a clock net, if it is a buffer that reaches the clock pin through buffers alone,
# so that no clock gate is passed over.
proc ungated_buffer {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
  set upstream [[$driver findITerm A] getNet]
  while {![llength [$upstream getBTerms]]} {
    set previous ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
    }
    if {$previous eq "" || ![string match BUF* [[$previous getMaster] getName]]} { return "" }
    set upstream [[$previous findITerm A] getNet]
  }
  return $driver
}
set leaves {}
dict for {register -} $network_registers {
  set leaf [ungated_buffer [[$register findITerm CLK] getNet]]
  if {$leaf ne ""} { dict set leaves $leaf 1 }
}
set tap [$clock_port getNet]
while {1} {
  set next ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [string match clk_spine_delay_* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} break
  set tap $next
}
set network_root [odb::dbInst_create $block [$db findMaster $tree_buffer] clk_network_root]
$network_root setLocation $root_x $root_y
$network_root setPlacementStatus PLACED
$network_root setSourceType TIMING
[$network_root findITerm A] connect $tap
set network_net [odb::dbNet_create $block clk_network]
$network_net setSigType CLOCK
[$network_root findITerm Y] connect $network_net
dict for {leaf -} $leaves {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $network_net
}

# Spine mean less the network registers' mean, over both corners (ps).
proc network_lead {} {
  estimate_parasitics -placement
  set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set all {}
  set network {}
  dict for {pin times} $sinks {
    set latency [expr {([dict get $times SS] + [dict get $times FF]) / 2 * 1e12}]
    lappend all $latency
    if {[dict exists $::network_registers [sta::sta_to_db_inst [$pin instance]]]} { lappend network $latency }
  }
  expr {[tcl::mathop::+ {*}$all] / [llength $all] - [tcl::mathop::+ {*}$network] / [llength $network]}
}
set count [pad_branch clk_network_pad [list [$network_root findITerm A]] $root_x $root_y network_lead]
puts [format "network registers: %d on %d leaves, %d pads, %.1f ps before the spine's mean" \
  [dict size $network_registers] [dict size $leaves] $count [network_lead]]
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
read_constraints_on_tree
puts [corner_slacks]

# SETUP AND HOLD REPAIR
# As in the slice, scan_mode is freed for hold repair, which may use the delay cells, and setup
# is repaired again afterwards without removing buffers.
repair_timing -setup -repair_tns 100
set cells_before [llength [$block getInsts]]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis [get_ports scan_mode]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
puts "network input delay cells: [shorten_network_delay_cells 10]"
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_mode]
puts "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# SLEW AND CAPACITANCE
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design
set_case_analysis 0 $scan_controls
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts [corner_slacks]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK
dict for {corner entry} [clock_balance] {
  lassign $entry registers slices
  puts [format "clock at %s: spine registers %.1f mean, slice registers %s" $corner $registers \
    [join [lmap slice $slices { format %.1f $slice }] " "]]
}
report_clock_skew

# Buffers from the tree and repair join the supply nets.
global_connect
check_supplies

write_stage cts
