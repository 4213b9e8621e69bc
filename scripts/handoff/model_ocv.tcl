set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(OCV_LEVEL)
set corner $::env(OCV_CORNER)
set table $::env(OCV_TABLE)
if {$level ni {fdp_slice fdp_tile} || $corner ni {SS TT FF}} {
  error "unknown level or corner: $level $corner"
}
source [file dirname [info script]]/../../flow/common/timing_model.tcl

# LIBRARIES
# The corner's libraries, as the model's own session read them. The tile reads the slice's two
# models, the early one for min analysis.
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
if {$level eq "fdp_tile"} {
  read_liberty -max $::env(OCV_SLICE_LATE)
  read_liberty -min $::env(OCV_SLICE_EARLY)
}
read_db $::env(OCV_DB)

# CONSTRAINTS
# The model's own SDC, less what write_timing_model sets aside while it works: port delays and
# port loads. The derates are taken from the level's functional SDC.
set source [open $::env(OCV_MODEL_SDC)]
set sdc_text [read $source]
close $source
set filtered $table.sdc
set sdc [open $filtered w]
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_load)\M} $line]} continue
  puts $sdc $line
}
close $sdc
read_sdc $filtered
set_propagated_clock [all_clocks]

set source [open $::env(OCV_SDC)]
set derates [lsearch -all -inline -regexp [split [read $source] \n] {^\s*set_timing_derate\M}]
close $source
if {[llength $derates] == 0} { error "no set_timing_derate in $::env(OCV_SDC)" }

# PARASITICS
source $platform_dir/setRC.tcl
read_spef $::env(OCV_SPEF)
set_operating_conditions -analysis_type on_chip_variation

# CHECKS AT THE INPUTS
# write_timing_model times each input from an arrival without a clock and drops the derates.
# Here each input gets a zero input delay on one clock at a time, and the change in slack when the
# derates are applied is the change in the model's setup or hold value for that clock, since the
# input's arrival carries no latency.
set data_inputs [all_inputs -no_clocks]
set input_pins [lsort [lmap port [get_ports $data_inputs] { get_full_name $port }]]
set output_pins [lsort [lmap port [get_ports [all_outputs]] { get_full_name $port }]]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set rows {}
foreach clock $clocks {
  set_input_delay 0 -clock $clock $data_inputs
  foreach slew $model_slews {
    set_input_transition $slew $data_inputs
    foreach derated {0 1} {
      unset_timing_derate
      if {$derated} {
        foreach line $derates { eval $line }
      }
      foreach pin $input_pins {
        foreach {side check} {max setup min hold} {
          foreach edge {rise fall} {
            set path [find_timing_paths -path_delay $side -${edge}_from [get_ports $pin] -to [get_clocks $clock]]
            if {$path eq ""} continue
            dict set slacks $clock $pin $check $edge $slew $derated [get_property $path slack]
          }
        }
      }
    }
    foreach pin $input_pins {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          if {![dict exists $slacks $clock $pin $check $edge $slew]} continue
          set pair [dict get $slacks $clock $pin $check $edge $slew]
          if {[dict size $pair] != 2} {
            error "$pin $check $edge to $clock at $slew ps is timed with the derates or without them, not both"
          }
          lappend rows [list check $pin $clock $check $edge $slew \
            [format %.5f [expr {[dict get $pair 0] - [dict get $pair 1]}]]]
        }
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
}

# CLOCK TO OUTPUT
# write_timing_model gives each output one clock-to-output arc per edge, the late one for min and
# max analysis alike, and takes the load's effect from the driving cell alone, without the wire
# from the cell to the pin. The output tables are therefore measured at the pin: the block's late
# and early arrival and transition at each load, without derates. The late model takes the late
# ones, the early model the early ones.
unset_timing_derate
set output_rows {}
foreach load {0 2.5 5 10 20 40 80 160} {
  # The timer keeps each net's reduced parasitics after set_load, and then gave one output a
  # delay that fell as its load rose. The SPEF is therefore read again at every load.
  set_load $load [all_outputs]
  read_spef $::env(OCV_SPEF)
  foreach clock $clocks {
    foreach pin $output_pins {
      foreach edge {rise fall} {
        set arrivals {}
        foreach side {max min} {
          set path [find_timing_paths -unconstrained -path_delay $side -from [get_clocks $clock] -${edge}_to [get_ports $pin]]
          if {$path eq ""} continue
          lappend arrivals [format %.5f [get_property [lindex [get_property $path points] end] arrival]]
        }
        if {[llength $arrivals] == 0} continue
        if {[llength $arrivals] == 1} { error "$pin $edge from $clock has only one of its early and late paths" }
        set slews [lmap side {max min} { format %.5f [get_property [get_ports $pin] slew_${side}_$edge] }]
        lappend output_rows [list $pin $clock $edge $load {*}$arrivals {*}$slews]
      }
    }
  }
}
set_load 0 [all_outputs]

set file [open [file rootname $table]_outputs.tsv w]
puts $file "pin\tclock\tedge\tload\tlate\tearly\tlate_slew\tearly_slew"
foreach row $output_rows { puts $file [join $row \t] }
close $file

set file [open $table w]
puts $file "kind\tpin\tclock\tcheck\tedge\tslew\tchange"
foreach row $rows { puts $file [join $row \t] }
close $file
puts "$level $corner: [llength $rows] check changes in $table, [llength $output_rows] output rows beside it"
