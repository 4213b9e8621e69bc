source [file dirname [info script]]/../fdp_slice/setup.tcl
source [file dirname [info script]]/../common/eco_reroute.tcl
read_db $::env(ECO_BASE_DB)
read_corner_libraries
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# BASE TIMING
# The base keeps its own extraction. New and changed nets are estimated from placement, as the
# estimate is set up before the SPEF is read.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
read_constraints_on_tree
puts "base: [corner_slacks]"

proc clock_pin_slews {} {
  set worst 0.0
  foreach pin [get_pins */CLK] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set base_clock_slew [clock_pin_slews]
set base_arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
  get_property $pin arrival_max_rise
}]
set base_earliest [tcl::mathfunc::min {*}$base_arrivals]
set base_latest [tcl::mathfunc::max {*}$base_arrivals]
puts [format "base clock pins: worst slew %.1f ps, flop arrivals %.1f to %.1f ps" $base_clock_slew $base_earliest $base_latest]

# NAMES
# The patch names nets and cells as the netlists write them; the database escapes the brackets
# of names that are not ports.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string trimleft $name \\]
}
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet [string trimleft $name \\]] }
  if {$net eq "NULL"} { error "net $name is not in the base" }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "instance $name is not in the base" }
  return $inst
}
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has neither a driver nor a port"
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# FILL
# The fillers make room for the patch, and the finish stage fills again.
remove_fillers

global_route -start_incremental
eco_snapshot

# PATCH
# eco_flops: name, master, data, output, clock source; eco_cells: name, master, pins;
# eco_rewired: base register, pin, reference. A reference is a patch net, a list of base nets
# of equal function, or an open pin.
source $::env(ECO_PATCH)
set members {}
foreach flop $eco_flops {
  lassign $flop name master data output clock
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} { error "flop $name is a $master" }
  dict set members $name [dict create master SDFHx${drive}_ASAP7_75t_$vt pins [list D $data QN $output] clock $clock]
}
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set members $name [dict create master $master pins $pins]
}
puts "patch: [llength $eco_flops] flops, [llength $eco_cells] cells, [llength $eco_rewired] base registers rewired"

# TARGETS
# A new cell goes to the mean of what it connects to: the first base net of each of its base
# references, the rewired registers and the other patch cells on its nets. The patch cells'
# places are found together, by repeated averaging.
set fixed {}
set on_net {}
dict for {name member} $members {
  foreach {pin reference} [dict get $member pins] {
    lassign $reference kind value
    switch $kind {
      base { dict lappend fixed $name [net_point [find_net [lindex $value 0]]] }
      net { dict lappend on_net $value $name }
      const { error "$name/$pin needs a constant, which the patch does not provide" }
    }
  }
}
foreach rewire $eco_rewired {
  lassign $rewire register pin reference
  lassign $reference kind value
  if {$kind eq "net"} {
    dict lappend on_net $value [list register $register]
  }
}
set targets {}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name member} $members {
    set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
    foreach {pin reference} [dict get $member pins] {
      lassign $reference kind value
      if {$kind ne "net"} continue
      foreach other [dict get $on_net $value] {
        if {$other eq $name} continue
        if {[lindex $other 0] eq "register"} {
          lappend points [center [find_inst [lindex $other 1]]]
        } elseif {[dict exists $targets $other]} {
          lappend points [dict get $targets $other]
        }
      }
    }
    if {[llength $points]} {
      dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    }
  }
  set targets $next
}
dict for {name member} $members {
  if {![dict exists $targets $name]} { error "patch cell $name has no placed neighbour" }
}

# BASE NETS
# Of the base nets of equal function, each pin takes the one whose driver is nearest its cell.
proc choose {value target} {
  set best ""
  foreach name $value {
    set net [find_net $name]
    set far [distance [net_point $net] $target]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $net] }
  }
  return [lindex $best 1]
}

# SPARES
# A patch gate takes an unused spare of the same function within spare_reach of its target. The
# spare's inputs leave its tie cell, and it loses dont_touch so that repair may size it.
set spare_reach [expr {10 * $microns}]
proc family {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master {} family
  return $family
}
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] || [[$inst getMaster] isSequential]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend spares [family $master] $inst }
}
set spare_of {}
foreach cell $eco_cells {
  set name [lindex $cell 0]
  set family [family [dict get $members $name master]]
  if {![dict exists $spares $family]} continue
  set best ""
  foreach spare [dict get $spares $family] {
    set far [distance [center $spare] [dict get $targets $name]]
    if {$far <= $spare_reach && ($best eq "" || $far < [lindex $best 0])} { set best [list $far $spare] }
  }
  if {$best eq ""} continue
  lassign $best far spare
  dict set spares $family [lsearch -all -inline -not -exact [dict get $spares $family] $spare]
  dict set spare_of $name $spare
  puts [format "spare %s serves as %s, %.1f um from its target" [$spare getName] $name [expr {$far / double($microns)}]]
}

# SCAN ENABLE
# scan_en reaches the flops through its input buffer and the buffers that repair gave it. A new
# flop's SE joins the net of that tree, among those that drive SE pins, whose driver is nearest.
set enable_nets {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE" && [llength [$net getBTerms]] == 0} {
        dict set enable_nets $net 1
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}
if {![dict size $enable_nets]} { error "no buffered scan_en net drives an SE pin" }
proc nearest_enable {point} {
  set best ""
  foreach net [dict keys $::enable_nets] {
    set far [distance [net_point $net] $point]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $net] }
  }
  return [lindex $best 1]
}

# NEW CELLS
set added {}
set connected {}
dict for {name member} $members {
  if {[dict exists $spare_of $name]} {
    set inst [dict get $spare_of $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
      }
    }
  } else {
    set master [$db findMaster [dict get $member master]]
    if {$master eq "NULL"} { error "no master [dict get $member master]" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lassign [dict get $targets $name] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  if {[dict exists $member clock]} {
    [$inst findITerm SE] connect [nearest_enable [dict get $targets $name]]
  }
  foreach {pin reference} [dict get $member pins] {
    lassign $reference kind value
    switch $kind {
      net { [$inst findITerm $pin] connect [patch_net $value] }
      base { [$inst findITerm $pin] connect [choose $value [dict get $targets $name]] }
    }
  }
  dict set connected $name $inst
}
foreach rewire $eco_rewired {
  lassign $rewire register pin reference
  set iterm [[find_inst $register] findITerm $pin]
  $iterm disconnect
  lassign $reference kind value
  switch $kind {
    net { $iterm connect [patch_net $value] }
    base { $iterm connect [choose $value [center [find_inst $register]]] }
  }
}
puts "patch in the database: [llength $added] cells added, [dict size $spare_of] spares used"

# CLOCK LEAVES
# A new flop joins the nearest leaf of its clock's tree that has room: a leaf holds at most as
# many flops as the largest leaf that the tree builder made for that clock. A leaf is a net
# below the clock gate or port, through clock buffers, that drives flops alone.
proc tree_leaves {source} {
  set leaves {}
  set front [list $source]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set flops 0
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          incr flops
        } elseif {[regexp {^BUF} [$master getName]]} {
          incr others
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          incr others
        }
      }
      if {$flops && !$others} { lappend leaves $net }
    }
    set front $next
  }
  return $leaves
}
proc sinks {net} {
  llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

set joined {}
foreach flop $eco_flops {
  set name [lindex $flop 0]
  lassign [lindex $flop 4] kind source
  if {$kind eq "gate"} {
    set root [[[find_inst $source] findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $source] getNet]
  }
  set leaves [tree_leaves $root]
  if {![llength $leaves]} { error "the clock of $name has no leaf" }
  set room [tcl::mathfunc::max {*}[lmap leaf $leaves { sinks $leaf }]]
  set inst [dict get $connected $name]
  set best ""
  foreach leaf $leaves {
    if {[sinks $leaf] >= $room} continue
    set far [distance [net_point $leaf] [center $inst]]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $leaf] }
  }
  if {$best eq ""} { error "no leaf of [$root getName] has room for $name" }
  lassign $best far leaf
  [$inst findITerm CLK] connect $leaf
  dict lappend joined [$leaf getName] $name
  puts [format "%s on %s (%d flops, at most %d), %.1f um from its driver" $name [$leaf getName] [sinks $leaf] $room \
    [expr {$far / double($microns)}]]
}

# SCAN CHAINS
# As in the scan stage: SDF flops, SE on scan_en, and each flop's QN drives the next SI, so
# every flop inverts the shifted data. A chain is traced from its scan_in pin through any
# buffers to the SI pin that its net reaches. Each new flop goes into the link between two
# chained flops where it adds the least wire, in a chain with room under chain_limit.
set chain_limit 400
proc next_si {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach current $front {
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} $master]} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    set front $next
  }
  return ""
}
proc trace_chains {} {
  set chains {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set flops {}
    set si [next_si [$bterm getNet]]
    while {$si ne ""} {
      set inst [$si getInst]
      lappend flops $inst
      if {[llength $flops] > 1000} { error "chain $chain does not end" }
      set si [next_si [[$inst findITerm QN] getNet]]
    }
    dict set chains $chain $flops
  }
  return $chains
}
set chains [trace_chains]
set flops_before [tcl::mathop::+ {*}[lmap {chain flops} $chains { llength $flops }]]
puts "scan chains before: [dict size $chains], [join [lsort -unique [lmap {chain flops} $chains { llength $flops }]] /] flops, $flops_before in all"

foreach flop $eco_flops {
  set name [lindex $flop 0]
  set inst [dict get $connected $name]
  set here [center $inst]
  set best ""
  dict for {chain flops} $chains {
    if {[llength $flops] >= $chain_limit} continue
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before [center [lindex $flops [expr {$index - 1}]]]
      set after [center [lindex $flops $index]]
      set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $index] }
    }
  }
  if {$best eq ""} { error "no chain has room for $name" }
  lassign $best cost chain index
  set successor [[lindex [dict get $chains $chain] $index] findITerm SI]
  set link [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $link
  $successor connect [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $index $inst]
}
set traced [trace_chains]
set flops_after [tcl::mathop::+ {*}[lmap {chain flops} $traced { llength $flops }]]
if {$flops_after != $flops_before + [llength $eco_flops]} {
  error "the chains hold $flops_after flops after stitching, expected [expr {$flops_before + [llength $eco_flops]}]"
}
set report [open $build_dir/scan_chains.rpt w]
set order [open $build_dir/scan_chains.txt w]
set longest 0
foreach chain [lsort -integer [dict keys $traced]] {
  set flops [dict get $traced $chain]
  set longest [expr {max($longest, [llength $flops])}]
  foreach flop $flops { puts $order "$chain [$flop getName]" }
  puts $report [format "chain %2d  %3d flops  %s -> %s" $chain [llength $flops] [[lindex $flops 0] getName] \
    [[lindex $flops end] getName]]
}
puts $report "flops $flops_after, chains [dict size $traced] (at most $chain_limit flops a chain), longest $longest"
close $report
close $order
puts [exec cat $build_dir/scan_chains.rpt]

# LEGALIZATION
global_connect
set locked [eco_legalize]
set distances [lsort -real [lmap inst $added {
  set name [string map {\\ {}} [$inst getName]]
  expr {[distance [center $inst] [dict get $targets $name]] / double($microns)}
}]]
puts [format "legalized with %d cells locked; patch cells from their targets: median %.2f um, largest %.2f um" \
  $locked [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]

# PARASITICS
# The edits leave the estimate of every touched net out of date, which repair refuses
# (EST-0104). So every net is estimated again, the base's extraction is read over the estimate,
# and the nets whose pins changed are estimated once more, since their extraction lacks the new
# pins.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
set estimated 0
dict for {name pins} [eco_net_signatures] {
  if {[dict exists $::eco_signatures_before $name] && [dict get $::eco_signatures_before $name] eq $pins} continue
  if {[[$block findNet $name] getSigType] in {POWER GROUND}} continue
  est::estimate_parasitic_net [get_nets $name]
  incr estimated
}
puts "nets estimated from placement: $estimated"

# TIMING REPAIR
# As on routed wires in the slice flow, with the hold margin kept under the base's worst hold
# slack at FF (7.9 ps in slice run 9), so that repair goes to the new paths rather than to base
# paths that sign-off passed.
puts "after the patch: [corner_slacks]"
report_checks -path_delay min -corner FF -group_path_count 30 -format end
report_checks -path_delay max -corner SS -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
set cells_before [llength [$block getInsts]]
set scan_controls [get_ports {scan_en scan_mode}]
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis $scan_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_controls
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
unset_case_analysis [get_ports scan_mode]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 10
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_mode]
puts "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# SLEW ON CHANGED NETS
# The placement estimate reads short the wires of a base net that gains patch loads: in the
# first ECO run such a net came out of routing at 332 ps against the 320 ps limit, and its repair
# cost a second detailed route. So the driver of every changed net whose estimated slew passes
# slew_target is sized up, one drive at a time.
set slew_target 200.0   ;# ps, 62% of the limit
proc next_drive {master} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive flavour suffix]} { return "" }
  for {set size [expr {$drive + 1}]} {$size <= 16} {incr size} {
    foreach form [list $flavour f ""] {
      if {[$::db findMaster $stem$size$form$suffix] ne "NULL"} { return $stem$size$form$suffix }
    }
  }
  return ""
}
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set slews {}
dict for {name pins} [eco_net_signatures] {
  if {[dict exists $::eco_signatures_before $name] && [dict get $::eco_signatures_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  lappend slews [list [net_slew $net] $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  for {set step 0} {$step < 3} {incr step} {
    set slew [net_slew $net]
    if {$slew <= $slew_target} break
    set bigger [next_drive [[$driver getMaster] getName]]
    if {$bigger eq ""} break
    puts [format "%s: slew %.1f ps, %s sized up to %s" $name $slew [$driver getName] $bigger]
    replace_cell [get_cells [$driver getName]] $bigger
  }
}
puts "changed nets with the highest estimated slew (ps): [lrange [lsort -real -decreasing -index 0 $slews] 0 9]"
global_connect
puts "legalized again with [eco_legalize] cells locked"
puts "after repair: [corner_slacks]"
report_check_types -max_slew -max_capacitance -violators

# CLOCK CHECK
# Each leaf that took new flops keeps the base's worst clock-pin slew, and the new flops see the
# clock within the base flops' spread of arrivals.
set clock_slew [clock_pin_slews]
puts [format "clock pins: worst slew %.1f ps (base %.1f ps)" $clock_slew $base_clock_slew]
if {$clock_slew > $base_clock_slew + 0.05} { error "the new flops raise the worst clock-pin slew" }
foreach flop $eco_flops {
  set name [lindex $flop 0]
  set arrival [get_property [get_pins "[[dict get $connected $name] getName]/CLK"] arrival_max_rise]
  puts [format "%s: clock arrival %.1f ps" $name $arrival]
  if {$arrival < $base_earliest || $arrival > $base_latest} {
    error "$name sees the clock outside the base flops' arrivals"
  }
}

# GLOBAL ROUTE
set changed [eco_reroute]
puts "nets to route: $changed"
write_stage eco_patch
