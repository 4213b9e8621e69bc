# The kit's libraries put timing groups on some output pins; the reader skips them.
suppress_msg 1212

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set project_root [file normalize [file dirname [info script]]/../..]
set level $::env(MODEL_LEVEL)
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set table $::env(MODEL_TABLE)
if {$level ni {fdp_slice fdp_tile} || $side ni {flat model} || $corner ni {SS TT FF}} {
  error "unknown level, side or corner: $level $side $corner"
}
file mkdir [file dirname $table]

# INPUTS
# The flat side reads the hand-off netlists and parasitics, the model side the level's models.
# Every file is looked for before the long reads.
set sdc $project_root/constraints/$level.func.sdc
set slice_sdc $project_root/constraints/fdp_slice.func.sdc
set wanted [list $sdc $slice_sdc $lib_dir/fakeram_256x128.lib]
if {$side eq "flat"} {
  set netlists [list $views/fdp_slice/fdp_slice.v]
  set spefs [list $views/fdp_slice/fdp_slice_$corner.spef]
  if {$level eq "fdp_tile"} {
    lappend netlists $views/fdp_tile/fdp_tile.v
    lappend spefs $views/fdp_tile/fdp_tile_$corner.spef
  }
  set wanted [concat $wanted $netlists $spefs]
} else {
  set late $::env(MODEL_LATE)
  set early $::env(MODEL_EARLY)
  lappend wanted $late $early
}
foreach file $wanted {
  if {![file isfile $file]} { error "missing input $file" }
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
# The model side is a wrapper with the level's ports around one instance of its model.
if {$side eq "flat"} {
  foreach netlist $netlists { read_verilog $netlist }
  link_design $level
} else {
  read_liberty -max $late
  read_liberty -min $early
  set ports {}
  set declarations {}
  set stream [open $views/$level/$level.v]
  set inside 0
  foreach line [split [read $stream] \n] {
    if {[regexp "^\\s*module\\s+$level\\M" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z_0-9]*);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend ports $name
    }
  }
  close $stream
  if {![llength $ports]} { error "no port declarations in $views/$level/$level.v" }
  set wrapper [file rootname $table]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_model_wrapper ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $level model ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${level}_model_wrapper
}

# PARASITICS
# The slice's SPEF goes to each of its instances in the flat tile.
if {$side eq "flat"} {
  if {$level eq "fdp_slice"} {
    read_spef [lindex $spefs 0]
  } else {
    read_spef [lindex $spefs 1]
    set slices [get_cells -filter "ref_name == fdp_slice" *]
    if {![llength $slices]} { error "no fdp_slice instance in the flat tile" }
    foreach slice $slices {
      read_spef -path [get_full_name $slice] [lindex $spefs 0]
    }
  }
}

# CONSTRAINTS
# The level's functional SDC, less what the model leaves out: driving cells, case analysis,
# derates and exceptions from ports. It is read with ideal clocks, so that its port budgets are
# plain delays and the same on both sides. The flat side then takes sign-off's derates, the model
# side the derates that the integration notes give the user.
set filtered [file rootname $table].sdc
set source [open $sdc]
set stream [open $filtered w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_case_analysis)\M} $line]} continue
  if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\M.*get_ports} $line]} continue
  puts $stream $line
}
close $stream
close $source
read_sdc $filtered
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$side eq "flat"} {
  foreach file [lsort -unique [list $slice_sdc $sdc]] {
    set source [open $file]
    foreach line [split [read $source] \n] {
      if {[regexp {^\s*set_timing_derate\M} $line]} { eval $line }
    }
    close $source
  }
} else {
  set_timing_derate -early -cell_delay -net_delay 0.95
  set_timing_derate -late -cell_delay -net_delay 1.05
}

# PORT SLACKS
# At each slew of the model's tables, so that no interpolation enters. A port's slack is that of
# its worst path, the input's as a startpoint and the output's as an endpoint. The timer gave an
# input without a path the negative of its input delay as its setup slack, so whether a port is
# timed at all is looked up as a path first, and an untimed port reads as none.
set data_inputs [all_inputs -no_clocks]
set inputs [lsort [lmap port [get_ports $data_inputs] { get_full_name $port }]]
set outputs [lsort [lmap port [get_ports [all_outputs]] { get_full_name $port }]]
set timed {}
foreach {direction ports} [list from $inputs to $outputs] {
  foreach port $ports {
    foreach path_side {max min} {
      dict set timed $port $path_side [expr {[find_timing_paths -path_delay $path_side -$direction [get_ports $port]] ne ""}]
    }
  }
}
set stream [open $table w]
puts $stream "port\tdirection\tslew\tcheck\tedge\tslack"
foreach slew {5 40 160 320} {
  set_input_transition $slew $data_inputs
  sta::find_requireds
  foreach {direction ports} [list input $inputs output $outputs] {
    foreach port $ports {
      foreach {path_side check} {max setup min hold} {
        foreach edge {rise fall} {
          set slack [get_property [get_ports $port] slack_${path_side}_$edge]
          if {![dict get $timed $port $path_side] || abs($slack) > 1e6} {
            set slack none
          } else {
            set slack [format %.3f $slack]
          }
          puts $stream [join [list $port $direction $slew $check $edge $slack] \t]
        }
      }
    }
  }
}
close $stream
puts "$level $side $corner: [llength $inputs] inputs and [llength $outputs] outputs timed into $table"
