# TIMING MODEL WITH INPUT SLEW
# write_timing_model gives each input pin's setup and hold as a single value at the slew of
# set_input_transition, and no slew limit. Written at zero slew, the slice's model passed a scan
# input driven over 260 um of tile wire at 907 ps, where the slice's own delay cell then took
# 673 ps (tile run 10). The model is therefore written at several slews, and its checks become
# tables over the pin's transition up to the library's limit, which every data input gets as
# max_transition. Every output gets the load at which its transition reaches the same limit,
# read from its own transition tables. Returns the model's text; the caller writes it.
set model_slews {5 40 160 320}

# Setup and hold values of every input pin, in file order.
proc model_constraint_values {text} {
  regexp -all -inline {timing_type : (?:setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.e]+)"\);} $text
}

# The load at which one output pin's transition tables reach max_slew.
proc model_load_limit {pin_text max_slew} {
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

proc write_slew_model {library cell model} {
  set slews $::model_slews
  set max_slew [lindex $slews end]
  set data_inputs [all_inputs -no_clocks]
  set slew_texts {}
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    set slew_model [file rootname $model]_slew$slew.lib
    write_timing_model -library_name $library -cell_name $cell $slew_model
    set file [open $slew_model]
    lappend slew_texts [read $file]
    close $file
    file delete $slew_model
  }
  set text [lindex $slew_texts 0]

  # CHECKS AS TABLES
  set columns [lmap slew_text $slew_texts { model_constraint_values $slew_text }]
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

  # LIMITS
  set limited [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\s*direction : input;)(?!\s*clock)} $text "\\1\n\\2  max_transition : $max_slew;" text]
  # A netlist read from Verilog has no supply ports, a database has two.
  set supplies [regexp -all {\n\s*pin\("(?:VDD|VSS)"\) \{\s*direction : input;} $text]
  if {$supplies ni {0 2} || $limited != [llength [get_ports $data_inputs]] + $supplies} {
    error "expected [llength [get_ports $data_inputs]] data inputs and $supplies supplies in the model, limited $limited"
  }
  # An output tied to a constant has no arc, and so no limit.
  set starts [regexp -all -inline -indices {\n\s*pin\("[^"]+"\) \{\s*direction : output;} $text]
  set outputs 0
  set constants 0
  foreach start [lreverse $starts] {
    lassign $start first last
    set next [string first "\n    pin(" $text $last]
    if {$next < 0} { set next [string length $text] }
    set pin_text [string range $text $last $next]
    set limit [model_load_limit $pin_text $max_slew]
    if {$limit eq ""} {
      if {[string first "timing()" $pin_text] >= 0} {
        error "an output of the model has arcs but no transition table: [string range $text $first $last]"
      }
      incr constants
      continue
    }
    set text [string replace $text $last $last [format ";\n      max_capacitance : %.3f;" $limit]]
    incr outputs
  }
  if {$outputs == 0 || $outputs + $constants != [llength [all_outputs]]} {
    error "expected [llength [all_outputs]] outputs in the model, limited $outputs with $constants constant"
  }
  return $text
}
