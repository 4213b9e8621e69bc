# CLOCK INSERTION BY BRANCH
# Breaks the slice's clock insertion at SS down by the clock gate that each register sits under,
# with the buffer levels from the gate (or the clock port) to the register and the SRAM clock
# pins as a branch of their own. An analysis for run records, not a check.
#   SLICE_BUILD=build/fdp_slice FLOW_HOME=... openroad -no_init -exit scripts/clock_tree_groups.tcl
source [file dirname [info script]]/../flow/fdp_slice/setup.tcl
read_db $build_dir/final.odb
read_corner_libraries SS
read_spef -corner SS $build_dir/final.spef
read_constraints_on_tree func

# The branch of a clock pin: the first clock gate or the clock port on the way back, and the
# buffers and inverters passed on the way.
proc branch_of {iterm} {
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return [list port $levels] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return [list undriven $levels] }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { return [list [$inst getName] $levels] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} { return [list "driver $cell" $levels] }
    incr levels
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet]; break }
    }
  }
  return [list unconnected $levels]
}

set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {CLK clk}} { set clock_pin $iterm; break }
  }
  if {$clock_pin eq "" || [string match ICG* [$master getName]]} continue
  set kind [expr {[$master isBlock] ? "SRAM" : "register"}]
  lassign [branch_of $clock_pin] gate levels
  set pin [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend groups "$kind under $gate" [list $arrival $levels]
}

puts [format "%-60s %6s %8s %8s %8s %7s" branch sinks mean min max levels]
dict for {group members} $groups {
  set arrivals [lmap member $members { lindex $member 0 }]
  set levels [lsort -integer -unique [lmap member $members { lindex $member 1 }]]
  puts [format "%-60s %6d %8.1f %8.1f %8.1f %7s" $group [llength $members] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [join $levels ,]]
}
