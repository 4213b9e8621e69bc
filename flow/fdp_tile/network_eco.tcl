source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/route_retry.tcl
source [file dirname [info script]]/../common/eco_reroute.tcl
read_stage flavour_swap
read_corner_libraries
set block [ord::get_db_block]

# NETWORK INPUT ECO
# Each network input runs from the pin through a delay cell to an input buffer and one register.
# Its hold at FF and setup at SS are set by the delay cell, which the repair on routed wires sizes
# on its estimate of the nets it changes, and extraction can read a few ps off that (tile run 9:
# 2.7 ps less hold at twelve inputs, 1.1 ps under at sign-off). So on the routed database,
# timed on its own extraction, an input short of hold_target at FF gets its delay cell one size
# up, as long as setup at SS keeps setup_target, and an input short of setup_target one size
# down, as long as hold keeps hold_target. An input whose delay cells are all the longest
# already can have its input buffer replaced by a delay cell. The changed cells alone are legalized, and their nets
# and their neighbours' are routed again. The flow read 1.6 ps less hold than sign-off at
# noc_in_data[215] (tile run 9), so the targets keep a margin over sign-off's bars as well.
set hold_target 3.0   ;# ps, FF
set setup_target 5.0  ;# ps, SS
set max_steps 3

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The placement estimate serves the nets that the edit changes; the rest keep their extraction.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/flavour_swap.spef
}
read_constraints_on_tree
puts "before: [corner_slacks]"

# Hold and setup of the paths through a port, in ps.
proc port_slacks {port} {
  list [get_property $port slack_min] [get_property $port slack_max]
}

set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# The cells that may take a path's place: a delay cell one size longer or shorter, and, for
# hold, a delay cell of any size in place of the input buffer, which sits beside the register.
# Where every delay cell is the longest already, only the buffer is left to change. A delay cell
# added at the register's pin instead lost 42 ps of setup at SS between this estimate and
# extraction (tile run 10), since its new net had no parasitics here, whereas a replaced cell
# keeps its extracted wires.
proc candidates {buffers direction} {
  set found {}
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    if {[regexp {^(HB[1-4]xp67)(_ASAP7_75t_\w+)$} $master -> size suffix]} {
      set index [expr {[lsearch $::sizes $size] + $direction}]
      if {$index >= 0 && $index < [llength $::sizes]} {
        lappend found [list $inst [lindex $::sizes $index]$suffix]
      }
    } elseif {$direction > 0 && [regexp {^BUFx\d+f?(_ASAP7_75t_\w+)$} $master -> suffix]} {
      foreach size $::sizes { lappend found [list $inst $size$suffix] }
    }
  }
  return $found
}

global_route -start_incremental -allow_congestion
eco_snapshot
set steps {}
set misses {}
foreach bterm [$block getBTerms] {
  if {![string match noc_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set port [get_ports [$bterm getName]]
  lassign [port_slacks $port] hold setup
  if {$hold >= $hold_target && $setup >= $setup_target} continue
  lassign [port_registers $bterm] registers buffers
  if {![llength $registers]} continue
  set start "[$bterm getName]: hold [format %.2f $hold], setup [format %.2f $setup]"
  for {set step 0} {$step < $max_steps && ($hold < $hold_target || $setup < $setup_target)} {incr step} {
    set direction [expr {$hold < $hold_target ? 1 : -1}]

    # Each candidate is tried and undone; the one kept reaches the target with the most of the
    # other side left, or else comes nearest to it.
    set best ""
    foreach candidate [candidates $buffers $direction] {
      lassign $candidate inst other
      set master [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] $other
      lassign [port_slacks $port] new_hold new_setup
      replace_cell [get_cells [$inst getName]] $master
      if {$direction > 0} {
        if {$new_setup < $setup_target || $new_hold <= $hold} continue
        set score [expr {$new_hold >= $hold_target ? 1e6 + $new_setup : $new_hold}]
      } else {
        if {$new_hold < $hold_target || $new_setup <= $setup} continue
        set score [expr {$new_setup >= $setup_target ? 1e6 + $new_hold : $new_setup}]
      }
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $inst $master $other $new_hold $new_setup]
      }
    }
    if {$best eq ""} break

    lassign $best score inst master other hold setup
    replace_cell [get_cells [$inst getName]] $other
    lappend steps "$start; [$inst getName] $master to $other: hold [format %.2f $hold], setup [format %.2f $setup]"
  }
  if {$hold < $hold_target || $setup < $setup_target} {
    lappend misses "$start; left at hold [format %.2f $hold], setup [format %.2f $setup]"
  }
}
puts "network input ECO: [llength $steps] cells replaced"
foreach line $steps { puts "  $line" }
puts "network input ECO: [llength $misses] inputs left short of $hold_target ps hold or $setup_target ps setup"
foreach line $misses { puts "  $line" }
puts "after the edit: [corner_slacks]"
report_checks -path_delay min -corner FF -group_path_count 20 -format end
report_checks -path_delay max -corner SS -group_path_count 20 -format end

# LEGALIZATION AND ROUTING
puts "cells held in place: [eco_legalize]"
set changed [eco_reroute -allow_congestion -verbose]
file delete $build_dir/network_eco_drc.rpt
if {$changed} {
  detailed_route_retrying $build_dir/network_eco_drc.rpt $build_dir/logs/network_eco_router.log -verbose 1
} elseif {[file exists $build_dir/post_route_drc.rpt]} {
  file copy $build_dir/post_route_drc.rpt $build_dir/network_eco_drc.rpt
}
set markers 0
if {[file exists $build_dir/network_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build_dir/network_eco_drc.rpt]]
}
puts "router markers: $markers"
eco_check_routed
check_antennas
write_stage network_eco
