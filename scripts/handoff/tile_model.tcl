set project_root [file normalize [file dirname [info script]]/../..]
set level fdp_tile
set corner $::env(TILE_VIEW)
set views $::env(TILE_HANDOFF_VIEWS)
set work $::env(TILE_VIEWS)
if {$corner ni {SS TT FF}} {
  error "unknown view $corner"
}
file mkdir $work
source $project_root/flow/common/timing_model.tcl
source [file dirname [info script]]/load_level.tcl

# CONSTRAINTS
# The tile's functional SDC, less what the slice's model also leaves out: driving cells, derates
# and case analysis. The exceptions from ports go too. They bound the resets without clock
# latency, which write_timing_model does not follow, so that the values at rst_n and presetn are
# the ordinary setup and hold of the paths into their synchronizers.
set source [open $project_root/constraints/fdp_tile.func.sdc]
set model_sdc $work/fdp_tile_$corner.sdc
set sdc [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_case_analysis)\M} $line]} continue
  if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\M.*get_ports} $line]} continue
  puts $sdc $line
}
close $sdc
close $source
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# Written from the flat tile, since a slice model takes its clock with no transition and so
# misses the slice's own clock latency inside the tile by up to 18 ps.
set model $work/fdp_tile_$corner.lib
set text [write_slew_model fdp_tile_$corner fdp_tile $model]
set file [open $model w]
puts -nonewline $file $text
close $file
