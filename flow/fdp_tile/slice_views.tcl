set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_root [file normalize [file dirname [info script]]/../..]
set views $::env(SLICE_VIEWS)
set view $::env(SLICE_VIEW)
file mkdir $views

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

# INPUT SLEW
# write_timing_model gives each input pin's setup and hold as a single value at the slew of
# set_input_transition, and no slew limit. Written at zero slew, the model passed a scan input
# driven over 260 um of tile wire at 907 ps, where the slice's own delay cell then took 673 ps
# (tile run 10). The model is written at several slews and its checks become tables over the
# pin's transition, up to the library's limit, which every data input gets as max_transition.
set slews {5 40 160 320}
set max_slew [lindex $slews end]
set data_inputs [all_inputs -no_clocks]
set slew_texts {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set slew_model $views/fdp_slice_${corner}_slew$slew.lib
  write_timing_model -library_name fdp_slice_$corner -cell_name fdp_slice $slew_model
  set file [open $slew_model]
  lappend slew_texts [read $file]
  close $file
  file delete $slew_model
}
set text [lindex $slew_texts 0]
set model $views/fdp_slice_$corner.lib

# Setup and hold values of every input pin at each slew, in file order.
proc constraint_values {text} {
  regexp -all -inline {timing_type : (?:setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.e]+)"\);} $text
}
set columns [lmap slew_text $slew_texts { constraint_values $slew_text }]
set count [llength [lindex $columns 0]]
if {$count == 0} { error "no setup or hold values in the model at [lindex $slews 0] ps" }
foreach column $columns slew $slews {
  if {[llength $column] != $count} { error "the model at $slew ps has other checks than at [lindex $slews 0] ps" }
}
set index [join $slews ", "]
set pieces [regexp -all -inline -indices {rise_constraint\(scalar\) \{\s*values\("[-0-9.e]+"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("[-0-9.e]+"\);\s*\}} $text]
if {[llength $pieces] != $count / 3} { error "expected [expr {$count / 3}] setup and hold tables, found [llength $pieces]" }
set tables {}
for {set check 0} {$check < $count / 3} {incr check} {
  set rise [lmap column $columns { lindex $column [expr {3 * $check + 1}] }]
  set fall [lmap column $columns { lindex $column [expr {3 * $check + 2}] }]
  lappend tables "rise_constraint(input_slew) \{\n          index_1(\"$index\");\n          values(\"[join $rise ", "]\");\n        \}\n        fall_constraint(input_slew) \{\n          index_1(\"$index\");\n          values(\"[join $fall ", "]\");\n        \}"
}
foreach piece [lreverse $pieces] table [lreverse $tables] {
  set text [string replace $text {*}$piece $table]
}
set templates [regsub {\n(\s*)lu_table_template\(} $text "\n\\1lu_table_template(input_slew) \{\n\\1  variable_1 : constrained_pin_transition;\n\\1  index_1(\"$index\");\n\\1\}\n\\1lu_table_template(" text]
if {$templates != 1} { error "no table template to put the slew template beside" }
set limited [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\s*direction : input;)(?!\s*clock)} $text "\\1\n\\2  max_transition : $max_slew;" text]
if {$limited != [llength [get_ports $data_inputs]] + 2} {
  error "expected [llength [get_ports $data_inputs]] data inputs and two supplies in the model, limited $limited"
}

# Every output gets the load at which its transition reaches the same limit, read from its own
# transition tables.
proc load_limit {pin_text max_slew} {
  set limit ""
  foreach {- loads slews} [regexp -all -inline {_transition\(template_\d+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $pin_text] {
    set loads [split [string map {" " ""} $loads] ,]
    set slews [split [string map {" " ""} $slews] ,]
    set load [lindex $loads end]
    for {set i 1} {$i < [llength $loads]} {incr i} {
      lassign [lrange $loads $i-1 $i] load0 load1
      lassign [lrange $slews $i-1 $i] slew0 slew1
      if {$slew1 >= $max_slew} {
        set load [expr {$load0 + ($load1 - $load0) * ($max_slew - $slew0) / ($slew1 - $slew0)}]
        break
      }
    }
    if {$limit eq "" || $load < $limit} { set limit $load }
  }
  return $limit
}
set starts [regexp -all -inline -indices {\n\s*pin\("[^"]+"\) \{\s*direction : output;} $text]
set outputs 0
foreach start [lreverse $starts] {
  lassign $start first last
  set next [string first "\n    pin(" $text $last]
  if {$next < 0} { set next [string length $text] }
  set limit [load_limit [string range $text $last $next] $max_slew]
  if {$limit eq ""} { error "an output of the model has no transition table: [string range $text $first $last]" }
  set text [string replace $text $last $last [format ";\n      max_capacitance : %.3f;" $limit]]
  incr outputs
}
if {$outputs == 0 || $outputs != [llength [all_outputs]]} {
  error "expected [llength [all_outputs]] outputs in the model, limited $outputs"
}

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
