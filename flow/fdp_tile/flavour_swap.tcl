source [file dirname [info script]]/setup.tcl
read_stage post_route
read_corner_libraries
set block [ord::get_db_block]

# LAST REPAIR BY FLAVOUR SWAPS
# After the repair on routed wires, the last misses are fixed on the routed database by swapping
# cells between threshold flavours alone. The flavours of a cell share its layout, so the wires
# stay as they are and no routing is needed. In tile run 7 the repair on routed wires left 4
# setup endpoints at the network inputs (-19.0 ps), one hold endpoint there (-0.4 ps at FF) and
# 3 pins over the slew limit at SS (345.1 ps at worst).
# Timing is on the SPEF of the repaired database, extracted in a session of its own.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/post_route.spef
}
read_constraints_on_tree
puts "before: [corner_slacks]"
report_check_types -max_slew -violators

# The global router's incremental mode must be open while cells change masters: without it the
# router's callback on a master swap crashed the session (tile run 7).
global_route -start_incremental

set flavours {R L SL}
# The same cell in the next faster (step 1) or slower (step -1) flavour, or "".
proc other_flavour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set name $stem[lindex $::flavours $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

set swaps {}
proc swap {inst master} {
  set old [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] $master
  lappend ::swaps "[$inst getName]: $old to $master"
}

# SLEW
# The driver of each pin over the limit at SS goes to the next faster flavour, at most twice.
proc slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { error "slew report names $name, whose cell is not in the database" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set inst [$other getInst] }
      }
    }
    dict set drivers [$inst getName] $inst
  }
  return $drivers
}
foreach round {1 2} {
  set drivers [slew_drivers]
  if {![dict size $drivers]} break
  dict for {name inst} $drivers {
    set faster [other_flavour [[$inst getMaster] getName] 1]
    if {$faster ne ""} { swap $inst $faster }
  }
}

# SETUP AND HOLD
# One cell a round: the first cell along the worst failing path that has a flavour to go to is
# swapped, and swapped back if the other check then falls below its target or below where it
# was. Setup aims at 4 ps at SS and hold at 3 ps at FF, since sign-off read the network inputs
# 3.1 ps worse for setup and 2.5 ps worse for hold than this flow did (tile run 7). The resizer
# is left out: its own moves estimate the nets they touch, and in tile run 7 they read hold at
# FF 10 ps better than the extracted wires gave.
set setup_target 4.0
set hold_target 3.0
proc worst {check} {
  if {$check eq "setup"} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  }
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
}
proc failing_paths {check} {
  if {$check eq "setup"} {
    return [find_timing_paths -path_delay max -scenes SS -slack_max $::setup_target -group_path_count 200 \
      -endpoint_path_count 1]
  }
  return [find_timing_paths -path_delay min -scenes FF -slack_max $::hold_target -group_path_count 200 \
    -endpoint_path_count 1]
}
proc repair {check} {
  set step [expr {$check eq "setup" ? 1 : -1}]
  set other [expr {$check eq "setup" ? "hold" : "setup"}]
  set target [expr {$check eq "setup" ? $::setup_target : $::hold_target}]
  set other_target [expr {$check eq "setup" ? $::hold_target : $::setup_target}]
  set given_up {}
  for {set round 0} {$round < 200} {incr round} {
    set path_end ""
    foreach candidate [failing_paths $check] {
      set endpoint [get_full_name [[$candidate path] pin]]
      if {![dict exists $given_up $endpoint]} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} return
    set endpoint [get_full_name [[$path_end path] pin]]
    set floor [expr {min($other_target, [worst $other])}]
    set changed 0
    foreach pin [[$path_end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      set old [[$inst getMaster] getName]
      set new [other_flavour $old $step]
      if {$new eq ""} continue
      swap $inst $new
      if {[worst $other] < $floor} {
        replace_cell [get_cells [$inst getName]] $old
        set ::swaps [lrange $::swaps 0 end-1]
        continue
      }
      set changed 1
      break
    }
    if {!$changed} {
      puts "$check at $endpoint: [format %.1f [sta::time_sta_ui [$path_end slack]]] ps, and no cell on its path can change flavour without the $other check falling"
      dict set given_up $endpoint 1
    }
  }
}
repair setup
repair hold

puts "flavour swaps: [llength $swaps]"
foreach line $swaps { puts "  $line" }
puts "after: [corner_slacks]"
# The wires are unchanged, so the extraction still holds: read again, it shows the timing that
# the final report will show.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/post_route.spef
}
puts "after, extraction read again: [corner_slacks]"
report_check_types -max_slew -max_capacitance -violators

# The incremental mode is not closed: closing it routes the nets of swapped cells globally again
# and takes their wires off (22 nets in the first try of tile run 7), which would need a
# detailed route. Every signal net must still carry its wires.
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    if {$open <= 10} { puts "net [$net getName] has no wires" }
  }
}
if {$open} { error "$open nets lost their wires" }

# Every cell must still stand where it stood.
check_placement -verbose
write_stage flavour_swap
