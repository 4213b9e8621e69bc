set level $::env(OCV_LEVEL)
set corner $::env(OCV_CORNER)
set views $::env(OCV_VIEWS)
set table $::env(OCV_TABLE)
file mkdir [file dirname $table]
if {$level ni {fdp_slice fdp_tile} || $corner ni {SS TT FF}} {
  error "unknown level or corner: $level $corner"
}
source [file dirname [info script]]/../../flow/common/timing_model.tcl
source [file dirname [info script]]/load_level.tcl

# CONSTRAINTS
# The model's own SDC, less what write_timing_model sets aside while it works: port delays and
# port loads. The derates are those of the functional SDCs of the level and of the slice, whose
# SRAM derate the tile's SDC does not repeat.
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

set derates {}
foreach file [lsort -unique $::env(OCV_SDC)] {
  set source [open $file]
  lappend derates {*}[lsearch -all -inline -regexp [split [read $source] \n] {^\s*set_timing_derate\M}]
  close $source
}
if {[llength $derates] == 0} { error "no set_timing_derate in $::env(OCV_SDC)" }

set_operating_conditions -analysis_type on_chip_variation

# CHECKS AT THE INPUTS
# write_timing_model times each input from an arrival without a clock and drops the derates.
# Here each input gets a zero input delay on one clock at a time, and the change in its slack
# when the derates are applied is the change in the model's setup or hold value for that clock,
# since the input's arrival carries no latency. Paths between clocks are set false for this, so
# that a port's slack is that of its worst path within the one clock.
set data_inputs [all_inputs -no_clocks]
set input_pins [lsort [lmap port [get_ports $data_inputs] { get_full_name $port }]]
set output_pins [lsort [lmap port [get_ports [all_outputs]] { get_full_name $port }]]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} { set_false_path -from [get_clocks $from] -to [get_clocks $to] }
  }
}

# port_slack PIN SIDE EDGE DIRECTION: the slack, or none for an untimed port. Once the required
# times are found the timer gives an untimed port a slack of 0, so a zero is looked up as a path.
proc port_slack {pin side edge direction} {
  set slack [get_property [get_ports $pin] slack_${side}_$edge]
  if {$slack == 0} {
    set key [list $::clock $pin $side $edge $direction]
    if {![dict exists $::untimed $key]} {
      dict set ::untimed $key [expr {[find_timing_paths -path_delay $side -${edge}_$direction [get_ports $pin]] eq ""}]
    }
    if {[dict get $::untimed $key]} { return none }
  }
  return [expr {abs($slack) > 1e6 ? "none" : $slack}]
}
set untimed {}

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
      sta::find_requireds
      foreach pin $input_pins {
        foreach {side check} {max setup min hold} {
          foreach edge {rise fall} {
            dict set slacks $pin $check $edge $derated [port_slack $pin $side $edge from]
          }
        }
      }
    }
    puts "inputs on $clock at $slew ps: [clock format [clock seconds] -format %T]"
    foreach pin $input_pins {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          lassign [dict values [dict get $slacks $pin $check $edge]] plain derated
          if {$plain eq "none" && $derated eq "none"} continue
          if {$plain eq "none" || $derated eq "none"} {
            error "$pin $check $edge to $clock at $slew ps is timed with the derates or without them, not both"
          }
          lappend rows [list check $pin $clock $check $edge $slew [format %.5f [expr {$plain - $derated}]]]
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
# ones, the early model the early ones. With a zero output delay and no uncertainty, the late
# arrival is the period less the setup slack and the early arrival is the hold slack.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set output_rows {}
foreach load {0 2.5 5 10 20 40 80 160} {
  # The timer keeps each net's reduced parasitics after set_load, and then gave one output a
  # delay that fell as its load rose. Every SPEF is therefore read again at every load. Read
  # again alone, even as an increment, the tile's SPEF left the slices' nets without wires.
  puts "outputs at $load fF: [clock format [clock seconds] -format %T]"
  set_load $load [all_outputs]
  read_level_parasitics
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_output_delay 0 -clock $clock [all_outputs]
    sta::find_requireds
    foreach pin $output_pins {
      foreach edge {rise fall} {
        set late [port_slack $pin max $edge to]
        set early [port_slack $pin min $edge to]
        if {$late eq "none" && $early eq "none"} continue
        if {$late eq "none" || $early eq "none"} { error "$pin $edge from $clock has only one of its early and late paths" }
        set arrivals [list [format %.5f [expr {$period - $late}]] [format %.5f $early]]
        set slews [lmap side {max min} { format %.5f [get_property [get_ports $pin] slew_${side}_$edge] }]
        lappend output_rows [list $pin $clock $edge $load {*}$arrivals {*}$slews]
      }
    }
    unset_output_delay -clock $clock [all_outputs]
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
