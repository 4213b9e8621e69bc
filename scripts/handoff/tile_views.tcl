set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_root [file normalize [file dirname [info script]]/../..]
set views $::env(TILE_VIEWS)
set view $::env(TILE_VIEW)
set slice_views $::env(TILE_SLICE_VIEWS)
file mkdir $views

source $project_root/flow/common/timing_model.tcl
read_db $::env(TILE_DB)

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/fdp_tile.lef
  exit
}

# TIMING MODEL
# One corner a session, as for the slice, with the slice's late and early models of the same corner
# as its macro.
set corner $view
if {$corner ni {SS TT FF}} {
  error "unknown view $view"
}
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set slice_model $slice_views/fdp_slice_$corner.lib
set slice_early $slice_views/fdp_slice_${corner}_min.lib
foreach model [list $slice_model $slice_early] {
  if {![file exists $model]} { error "no slice model $model" }
}
read_liberty -max $slice_model
read_liberty -min $slice_early

# The tile's functional SDC, less what the slice's model also leaves out: driving cells, derates
# and case analysis.
set source [open $project_root/constraints/fdp_tile.func.sdc]
set model_sdc $views/fdp_tile_$corner.sdc
set sdc [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_case_analysis)\M} $line]} continue
  puts $sdc $line
}
close $sdc
close $source
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform_dir/setRC.tcl
read_spef $::env(TILE_SPEF)
report_parasitic_annotation

set model $views/fdp_tile_$corner.lib
set text [write_slew_model fdp_tile_$corner fdp_tile $model]

# The supply nets come out as plain input pins. They go, since the abstract has them as supply pins.
set supplies [regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^{}]*\}} $text "" text]
if {$supplies ni {0 2}} {
  error "expected VDD and VSS pins in $model, removed $supplies"
}
set file [open $model w]
puts -nonewline $file $text
close $file
