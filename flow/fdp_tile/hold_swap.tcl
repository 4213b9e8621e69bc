source [file dirname [info script]]/setup.tcl
set from [expr {[info exists ::env(HOLD_SWAP_FROM)] ? $::env(HOLD_SWAP_FROM) : "last_repair"}]
read_stage $from
read_corner_libraries
set block [ord::get_db_block]

# HOLD BY FLAVOUR SWAPS
# The last repair's hold pass can leave an endpoint a little short: in tile run 13 the input
# noc_out_ready reached u_noc_tx.noc_out_valid 0.8 ps short of hold at FF, through a hold buffer
# that an earlier repair had made SLVT (hold7964, BUFx3_ASAP7_75t_SL), with 105.5 ps of setup
# left at SS, and repair_timing -hold left it (RSZ-0064). So, timed on the last stage's
# extraction, the buffers and delay cells on the path to each endpoint short of hold at FF go
# to the slowest flavour (RVT), where that endpoint keeps at least setup_reserve of
# setup at SS. Flavours share their layout, so no wire moves. As in the flavour swap stage,
# timing is not brought up to date after a swap in the session (tile run 9 crashed on it); the
# final report and sign-off read the result.
set setup_reserve 30.0   ;# ps at SS, far more than a flavour step costs
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$from.spef
}
read_constraints_on_tree
puts "before: [corner_slacks]"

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
dict for {name line} $swaps { puts "  $name: $line" }
puts "endpoints left: [llength $left]"
foreach line $left { puts "  $line" }

check_placement -verbose
# HOLD_SWAP_FROM names another stage for a trial, which writes nothing.
if {![info exists ::env(HOLD_SWAP_FROM)]} { write_stage hold_swap }
