source [file dirname [info script]]/setup.tcl
set from [expr {[info exists ::env(HOLD_SWAP_FROM)] ? $::env(HOLD_SWAP_FROM) : "last_repair"}]
read_stage $from
read_corner_libraries
set block [ord::get_db_block]

# HOLD AND SETUP BY FLAVOUR SWAPS
# The last repair's hold pass can leave an endpoint a little short: in tile run 13 the input
# noc_out_ready reached u_noc_tx.noc_out_valid 0.8 ps short of hold at FF, through a hold buffer
# that an earlier repair had made SLVT (hold7964, BUFx3_ASAP7_75t_SL), with 105.5 ps of setup
# left at SS, and repair_timing -hold left it (RSZ-0064). So, timed on the last stage's
# extraction, the buffers and delay cells on the path to each endpoint short of hold at FF go
# to the slowest flavour (RVT), where that endpoint keeps at least setup_reserve of
# setup at SS. Flavours share their layout, so no wire moves. As in the flavour swap stage,
# timing is not brought up to date after a swap in the session (tile run 9 crashed on it); the
# final report and sign-off read the result.
#
# The last repair's route can also cost setup: in tile run 15 it rerouted the 2,266 nets that
# the post-route router's markers named, and the SS setup slack went from +7.5 ps on the
# post-route wires to -2.8 ps on the new ones (u_factor_engine.fms_zero to
# u_factor_engine.u_fms.addend_q[20], nine RVT logic cells deep), which no stage after it
# looked at. So each endpoint within setup_margin of setup at SS gets the logic cells of its
# worst path in the next faster flavour (RVT to LVT, LVT to SLVT), where every pin of the cell
# keeps at least hold_reserve of hold at FF. Flops and clock cells are left as they are.
set setup_reserve 30.0   ;# ps at SS, far more than a flavour step costs
set setup_margin 3.0     ;# ps at SS: the final report has equalled sign-off's slack to 0.1 ps
set hold_reserve 15.0    ;# ps at FF, far more than a flavour step gains
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$from.spef
}
read_constraints_on_tree
puts "before: [corner_slacks]"

proc faster_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  if {$flavour eq "SL"} { return "" }
  set name $stem[dict get {R L L SL} $flavour]
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}
proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  if {$flavour eq "R"} { return "" }
  set name ${stem}R
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

# Every path is read before any swap, since a swap leaves the paths found before it stale.
set short {}
foreach path [find_timing_paths -path_delay min -corner FF -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  lappend short [list [get_full_name $endpoint] [get_property $path slack] [get_property $endpoint slack_max] $cells]
}
# The paths are read in full before any pin's hold slack is asked for, since that leaves the
# paths found before it stale (it crashed OpenROAD in the trial on tile run 15).
set late {}
foreach path [find_timing_paths -path_delay max -corner SS -slack_max [expr {$setup_margin / 1000.0}] -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $cell ref_name]]} continue
    if {[get_full_name $cell] ni $cells} { lappend cells [get_full_name $cell] }
  }
  lappend late [list [get_full_name $endpoint] [get_property $path slack] $cells]
}
set cell_hold {}
foreach entry $late {
  foreach cell [lindex $entry 2] {
    if {[dict exists $cell_hold $cell]} continue
    set hold inf
    foreach cell_pin [get_pins -of_objects [get_cells $cell]] {
      set pin_hold [get_property $cell_pin slack_min]
      if {[string is double -strict $pin_hold] && $pin_hold < $hold} { set hold $pin_hold }
    }
    dict set cell_hold $cell $hold
  }
}
puts "endpoints within $setup_margin ps of setup at SS: [llength $late]"

set swaps {}
set left {}
foreach entry $short {
  lassign $entry name hold setup cells
  if {$setup < $setup_reserve} {
    lappend left "$name: setup [format %.1f $setup] ps at SS is below the reserve"
    continue
  }
  set changed 0
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} continue
    if {[dict exists $swaps [$inst getName]]} continue
    set slower [slower_flavour $master]
    if {$slower eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $slower]
    dict set swaps [$inst getName] "$master to $slower, for $name (hold [format %.1f $hold] ps, setup [format %.1f $setup] ps)"
    incr changed
  }
  if {!$changed} { lappend left "$name: no buffer on the path has a slower flavour" }
}
puts "hold flavour swaps: [dict size $swaps]"
set hold_swaps [dict keys $swaps]
foreach entry $late {
  lassign $entry name setup cells
  set changed 0
  foreach cell $cells {
    set hold [dict get $cell_hold $cell]
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
    if {$hold < $hold_reserve} continue
    set master [[$inst getMaster] getName]
    set faster [faster_flavour $master]
    if {$faster eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    dict set swaps [$inst getName] "$master to $faster, for $name (setup [format %.1f $setup] ps, hold [format %.1f $hold] ps)"
    incr changed
  }
  if {!$changed} { lappend left "$name: setup [format %.1f $setup] ps, and no logic cell on the path may go faster" }
}
puts "setup flavour swaps: [expr {[dict size $swaps] - [llength $hold_swaps]}]"
dict for {name line} $swaps { puts "  $name: $line" }
puts "endpoints left: [llength $left]"
foreach line $left { puts "  $line" }

check_placement -verbose
# HOLD_SWAP_FROM names another stage for a trial, which writes nothing.
if {![info exists ::env(HOLD_SWAP_FROM)]} { write_stage hold_swap }
