set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_root [file normalize [file dirname [info script]]/../..]
set views $::env(SLICE_VIEWS)
set view $::env(SLICE_VIEW)
file mkdir $views

source $project_root/flow/common/timing_model.tcl
read_db $::env(SLICE_DB)
set block [ord::get_db_block]

# ABSTRACT
# M1 to M6 are the slice's own, so they are blocked whole; M7 stays free over the slice.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/fdp_slice.lef
  exit
}

# TIMING MODEL
# One corner a session, since with several loaded every view takes the slow clock-to-output.
set corner $view
if {$corner ni {SS TT FF}} {
  error "unknown view $view"
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# The model is written from the slice's functional SDC without its driving cells, which
# write_timing_model would count into every arc, without derates, which the tile applies to the
# model once, and without case analysis, so that the scan arcs are in the one view for both modes.
set source [open $project_root/constraints/fdp_slice.func.sdc]
set model_sdc $views/fdp_slice_$corner.sdc
set sdc [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_case_analysis)\M} $line]} continue
  puts $sdc $line
}
close $sdc
close $source
read_sdc $model_sdc

# A placed slice is timed with ideal clocks, a slice with its tree with propagated ones.
set tree [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]] > 0}]
if {$tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed slice comes with the SPEF of its own extraction; a placed one is estimated.
source $platform_dir/setRC.tcl
set spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
} elseif {$routed} {
  error "the slice database is routed but no SPEF was given"
} else {
  estimate_parasitics -placement
}

set model $views/fdp_slice_$corner.lib
set text [write_slew_model fdp_slice_$corner fdp_slice $model]

# The supply nets come out as plain input pins. They go, since the abstract has them as supply pins.
set supplies [regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^{}]*\}} $text "" text]
if {$supplies ni {0 2}} {
  error "expected VDD and VSS pins in $model, removed $supplies"
}

# Without a tree the model still gives the clock pin the delay of the unbuffered clock net as its
# clock tree path (several ns), which the tile would take off every output arc. An ideal slice
# has no insertion delay, so those arcs go.
if {!$tree} {
  set paths [regsub -all {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;(\s*cell_(rise|fall)\(scalar\) \{[^{}]*\})+\s*\}} $text "" text]
  if {$paths != 2} {
    error "expected the clock pin's two clock tree paths in $model, removed $paths"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file
