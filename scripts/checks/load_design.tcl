# The kit's libraries put timing groups on some output pins; the reader skips them.
suppress_msg 1212

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set project_root [file normalize [file dirname [info script]]/../..]
set level $::env(CHECKS_LEVEL)
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set parasitics $::env(CHECKS_PARASITICS)
set clocks $::env(CHECKS_CLOCKS)
set out $::env(CHECKS_OUT)
if {$level ni {slice tile flat} || $corner ni {SS FF TT} || $mode ni {func shift}
    || $parasitics ni {spef none} || $clocks ni {propagated ideal}} {
  error "unknown level, corner, mode, parasitics or clocks: $level $corner $mode $parasitics $clocks"
}
file mkdir $out

# INPUTS
# Every file is looked for before the long reads, so a missing one stops the run at once.
set top [expr {$level eq "slice" ? "fdp_slice" : "fdp_tile"}]
set sdc $project_root/constraints/$top.$mode.sdc
set netlists {}
set spefs {}
if {$level ne "tile"} {
  lappend netlists $::env(CHECKS_SLICE_NETLIST)
  lappend spefs $::env(CHECKS_SLICE_SPEF)
}
if {$level ne "slice"} {
  lappend netlists $::env(CHECKS_TILE_NETLIST)
  lappend spefs $::env(CHECKS_TILE_SPEF)
}
set model ""
if {$level eq "tile"} {
  set model $::env(CHECKS_SLICE_VIEWS)/fdp_slice_$corner.lib
}
set wanted [concat $sdc $netlists $model]
if {$parasitics eq "spef"} {
  set wanted [concat $wanted $spefs]
}
foreach file $wanted {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# LIBRARIES
# A clock gate whose ENA or SE is held at 1, as in shift, passes no rising edge in OpenSTA because
# the falling arc's condition disables the default arc. The condition is taken out of a copy.
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set stream [open $lib_dir/$sequential]
  set text [read $stream]
  close $stream
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    error "no clock gate condition found in $sequential"
  }
  file mkdir $out/liberty
  set stream [open $out/liberty/$sequential w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $out/liberty/$sequential
}
read_liberty $lib_dir/fakeram_256x128.lib
if {$model ne ""} {
  read_liberty $model
}

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set slices [get_cells -quiet -filter "ref_name == fdp_slice" *]
if {$level ne "slice" && [llength $slices] == 0} {
  error "no fdp_slice instance in $top"
}

# PARASITICS
# The slice's SPEF goes to each of its instances.
if {$parasitics eq "spef"} {
  if {$level eq "slice"} {
    read_spef $::env(CHECKS_SLICE_SPEF)
  }
  if {$level ne "slice"} {
    read_spef $::env(CHECKS_TILE_SPEF)
  }
  if {$level eq "flat"} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(CHECKS_SLICE_SPEF)
    }
  }

  # A SPEF that names other nets, or a slice path that matches no instance, leaves nets bare
  # with no more than a warning. Only drivers without loads may go without parasitics, and a port
  # is looked up by its net's name.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set bare {}
  foreach line [split $unannotated \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] loaded nets have no parasitics, such as [lrange $bare 0 4]"
  }
} else {
  puts "    no parasitics were read (CHECKS_PARASITICS=none), so wire delays are missing"
}

# CONSTRAINTS
# With a tree, the port budgets count from the mean arrival at the registers, as in sign-off.
# Sign-off's tile run reads the slices as macros and so counts the spine's registers alone. Read
# flat, the slices' registers would join the mean (they see the clock 32 to 65 ps earlier at SS
# in tile run 9) and move every network port's budget, so they are left out of the register list
# while the SDC is read.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {$level eq "flat"} {
  set ::slice_prefixes [lmap slice $slices { string cat [get_full_name $slice] / }]
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    set kept {}
    foreach pin $found {
      set name [get_full_name $pin]
      set inside 0
      foreach prefix $::slice_prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} { set inside 1; break }
      }
      if {!$inside} { lappend kept $pin }
    }
    if {![llength $kept] || [llength $kept] == [llength $found]} {
      error "the slices' registers could not be told from the spine's ([llength $kept] of [llength $found] kept)"
    }
    return $kept
  }
}
read_sdc $sdc
if {$level eq "flat"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The tile's SDC sees no SRAM, so the slice's derate on its typical-only view is repeated here.
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}
